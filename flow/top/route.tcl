# wga_top routing: global route of the repaired placement, detailed route, extracted timing at both corners
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $top_build/regroute.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# CUGR with the layer adjustments of the repair stage
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_top_timing route_grt
puts [format "route_grt: worst hold slack %.1f ps" [sta::worst_slack -min]]

# Detailed routing starts only with setup nearly met
set limit [expr {[info exists ::env(TOP_ROUTE_WNS_LIMIT)] ? $::env(TOP_ROUTE_WNS_LIMIT) : -20}]
if {[sta::worst_slack -max] < $limit} {
  error [format "WNS %.1f ps at global route is below %s ps: no detailed route" [sta::worst_slack -max] $limit]
}

# Decaps in the free sites, after the last placement change (flow/common/spares.tcl)
insert_decaps $top_build/reports/route_decaps.txt
check_placement -verbose

# Detailed route
# M2 to M7 only (set_routing_layers above), since M8 and M9 carry the supply mesh
detailed_route -verbose 1 \
  -output_drc $top_build/reports/route_drc.rpt \
  -drc_report_iter_step 5

# ASAP7 has no antenna rules, so this finds nothing; it stays to show that in the log
check_antennas -report_file $top_build/reports/route_antennas.txt

# The router's patches are lost in extraction, so the database is written first
write_db $top_build/route.odb

# Extracted timing
# One set of extraction rules; each corner reads the SPEF on its own, since one read for
# both left fast-corner hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/route.spef
read_spef -corner slow $top_build/route.spef
read_spef -corner fast $top_build/route.spef

report_top_timing route
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $top_build/reports/route_hold.txt
report_worst_slack -min >> $top_build/reports/route_hold.txt
report_clock_skew >> $top_build/reports/route_hold.txt
puts [format "route: worst hold slack %.1f ps" [sta::worst_slack -min]]
report_design_area
