# wga_tile global route, to judge congestion and timing with routed wires
source flow/common/kit.tcl
set build $::env(TILE_BUILD)
set_thread_count 4

read_db $build/place.odb
read_kit_liberty SS
read_sdc flow/constraints/wga_tile.flow.sdc
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5

# Global route
#
# The platform's 25% track reduction on every layer leaves room for the
# detours of detailed routing. With -allow_congestion the run still ends with
# a report and a map when the tile is too small.
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $build/reports/grt_congestion.rpt \
  -guide_file $build/grt.guide

# Timing with global-route parasitics
estimate_parasitics -global_routing
report_stage_timing $build/reports/grt_timing.txt
write_db $build/grt.odb
