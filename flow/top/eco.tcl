# wga_top timing ECO on the routed and trimmed top: Vt swaps for setup, hold (with hold trades on
# cells shared with setup paths, then on the clock cells of the two registers) and slew on the
# extracted routes; repeaters, delay cells and a new
# route of the die only with TOP_ECO_CELLS=1
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] incremental.tcl]
set ::clock_tree_built 1

# The SPEF goes in before the SDC, because the port budgets take their reference register
# from the tree's arrivals when the SDC is read. Picked on the placement estimate of the third
# run's tree, it moved the west budget by 31 ps: the stage read +5.8 ps where sign-off read
# -25.1 ps. Read in this order, that run's final database gives -25.2 ps.
read_db $top_build/trim.odb
read_spef -corner slow $top_build/trim.spef
read_spef -corner fast $top_build/trim.spef
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# New cells (repeaters on tile inputs, delay cells for hold) only with TOP_ECO_CELLS=1, since they
# need an incremental route, and the first such route at the top (the trim stage's, flow d7fd5df)
# stopped after 80 minutes on pins without access points (DRT-1231) far from any new cell. With 0
# the ECO keeps to Vt swaps and moves no wire.
set new_cells [expr {[info exists ::env(TOP_ECO_CELLS)] ? $::env(TOP_ECO_CELLS) : 0}]
if {$new_cells} {
  global_route -start_incremental
}
report_top_timing eco_before
puts [format "eco_before: worst hold slack %.1f ps" [sta::worst_slack -min]]
set report [open $top_build/reports/eco_changes.txt w]

# Flat-timing allowances and the swaps that use them (flow/top/flatfix.tcl)
source [file join [file dirname [info script]] tree.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] flatfix.tcl]
source [file join [file dirname [info script]] clock_trades.tcl]
flat_allowances $report

set setup_margin 3
set hold_target 2
set hold_floor [expr {min([sta::worst_slack -min], $hold_target)}]
set swaps [flat_setup_swaps $report $setup_margin $hold_floor]
puts "eco: $swaps Vt swaps for setup, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
set setup_floor [expr {min([sta::worst_slack -max], $setup_margin)}]
set hold_swaps [flat_hold_swaps $report $hold_target $setup_floor]
puts "eco: $hold_swaps Vt swaps for hold, worst hold slack [format %.1f [sta::worst_slack -min]] ps"
set trades [flat_hold_trades $report $hold_target $setup_margin]
puts "eco: $trades Vt swaps in hold trades, worst hold slack [format %.1f [sta::worst_slack -min]] ps, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
set clock_trades [clock_hold_trades $report $hold_target $setup_margin]
puts "eco: $clock_trades Vt swaps in clock trades, worst hold slack [format %.1f [sta::worst_slack -min]] ps, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
set slew_swaps [flat_slew_swaps $report $hold_floor]
puts "eco: $slew_swaps Vt swaps for slew, [llength [slew_violators]] pins over the slew limit left"

# Repeaters on tile inputs over 240 ps at SS (flow/top/flatfix.tcl), with TOP_ECO_CELLS=1; the
# global-route stages place them before routing
set inserted {}
set touched {}
set repeaters 0
if {$new_cells} {
  lassign [tile_repeaters $report eco] inserted touched
  set repeaters [llength $inserted]
}
puts "eco: $repeaters repeaters on tile inputs"

# Delay cells for hold (flow/top/flatfix.tcl), with TOP_ECO_CELLS=1
if {$new_cells} {
  lassign [flat_hold_cells $report eco $hold_target $setup_margin $hold_floor 1] cells nets left
  lappend inserted {*}$cells
  lappend touched {*}$nets
  puts "eco: [llength $cells] delay cells, [llength $left] hold endpoints left"
} else {
  puts $report "hold: no repeaters and no delay cells, since TOP_ECO_CELLS is 0"
  puts "eco: no repeaters and no delay cells, since TOP_ECO_CELLS is 0"
}
close $report

# Incremental route (flow/top/incremental.tcl)
# The whole die is routed again from its guides: an incremental detailed route at the top reroutes
# it anyway (35 minutes for the first pass) and stopped on pins without access points (DRT-1231)
# that it had not touched, which a route from guides alone did not meet in the route stage.
if {[llength $inserted]} {
  incremental_route $inserted $touched $top_build/reports/eco_drc.rpt 1
}
write_db $top_build/eco.odb

# Extracted timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/eco.spef
read_spef -corner slow $top_build/eco.spef
read_spef -corner fast $top_build/eco.spef
report_top_timing eco
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $top_build/reports/eco_hold.txt
report_worst_slack -min >> $top_build/reports/eco_hold.txt
puts [format "eco: worst hold slack %.1f ps" [sta::worst_slack -min]]
report_design_area
