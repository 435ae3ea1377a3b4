# wga_top global route on the tree and repair on its wires
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $top_build/cts.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# The stock router assigns layers from the bottom up, so the long broadcast and scan_en
# nets ran on M2 and M3 (a 307 um net had 301 um there) and the tile inputs read -192 ps
# before repair, against +47 ps with CUGR, which spreads them over M3 to M6 and took under
# a minute instead of eleven. A second CUGR run in one session counts the first one's wires
# again (49,000 overflows), so the repaired placement is routed afresh in the next stage.
# 25% of M2 to M5 is left for the detours of detailed routing, and 10%
# of M6 and M7, which are the only layers open over the tiles.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_top_timing groute_before_repair

# Repair on global-route parasitics
repair_design -verbose
repair_timing -setup -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
check_placement -verbose
report_top_timing groute
puts [format "groute: worst hold slack %.1f ps" [sta::worst_slack -min]]
write_db $top_build/groute.odb
