# wga_tile routing: global and detailed route, then timing on extracted parasitics
source flow/common/kit.tcl
source flow/common/spares.tcl
set build $::env(TILE_BUILD)
set_thread_count 8

read_db $build/cts.odb

# Slow and fast corners
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    dict for {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$release
    }
  }
}

set ::clock_tree_built 1
read_sdc flow/constraints/wga_tile.flow.sdc
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# Global route
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build/reports/route_grt_before_repair_timing.txt

# Repair on global-route parasitics
#
# The gate enables of T0 (op_valid and op_en) fan out from the west pins to
# the operand gates along the west and north edges. Routed, that net reads
# 90 ps slower than estimated at placement, and the gates' clock arrives
# about 100 ps ahead of the registers, so it is buffered again here. Each
# repair is legalised and its nets rerouted incrementally.
#
# Slew is repaired to 80% of the limit. Extracted, the x1 scan flops that
# drive 8 to 12 loads read up to 23% slower than on global-route wires, and
# broke the 320 ps limit at SS by up to 74 ps.
#
# Hold is repaired with 10 ps in hand. Extracted hold came out 4 ps below
# the global-route figure, and flat timing of the chip can read a tile's
# hold paths a few ps worse than the tile alone.
repair_design -slew_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing $build/reports/route_grt_timing.txt

# Decaps in the free sites, after the last placement change (flow/common/spares.tcl)
insert_decaps $build/reports/route_decaps.txt
check_placement -verbose

# Detailed route
#
# The router keeps to M2 to M5 as set above, which leaves M6 and M7 to the top
detailed_route -verbose 1 \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 5

# ASAP7 has no antenna rules, so this check can find nothing; it stays to
# show that in the log.
check_antennas -report_file $build/reports/route_antennas.txt

# The router's patches are lost in extraction, so the database is written first
write_db $build/route.odb

# Extracted timing
#
# The platform has one set of extraction rules. Each corner reads the SPEF
# on its own, since one read for both left fast-corner hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef

report_stage_timing $build/reports/route_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $build/reports/route_hold.txt
report_worst_slack -min >> $build/reports/route_hold.txt
report_clock_skew -scenes slow > $build/reports/route_clock.txt
report_clock_skew -scenes fast >> $build/reports/route_clock.txt
report_clock_latency -scenes slow >> $build/reports/route_clock.txt
report_clock_latency -scenes fast >> $build/reports/route_clock.txt
report_design_area
