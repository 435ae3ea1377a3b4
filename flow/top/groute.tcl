# wga_top global route on the tree and repair on its wires
#
# Two passes, each in a session of its own: this stage repairs the tree's database, and the
# regroute stage routes the repaired placement afresh and repairs what that shows. In the
# run of flow 4bce1cf a single pass read hold as met where a fresh route of its own result
# read -42 ps (w_type into the ingress control registers), -23 to -30 ps (bottom-row tiles'
# res_data into the collection registers, collection registers into the memories): the
# repair's own view of the nets that it had changed was an estimate without routes.
if {![info exists groute_stage]} {
  set groute_stage groute
  set groute_input cts
}
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $top_build/$groute_input.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# The stock router assigns layers from the bottom up, so the long broadcast and scan_en
# nets ran on M2 and M3 (a 307 um net had 301 um there) and the tile inputs read -192 ps
# before repair, against +47 ps with CUGR, which spreads them over M3 to M6 and took under
# a minute instead of eleven. A second CUGR run in one session counts the first one's wires
# again (49,000 overflows), so each pass runs in its own session.
# 25% of M2 to M5 is left for the detours of detailed routing, and 10%
# of M6 and M7, which are the only layers open over the tiles.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing

# Tree balance on global-route parasitics, for the log only. The tree stage pads on the
# placement estimate: in the third run the long tree wires read slower here than extracted,
# so padding on these figures would overshoot.
source [file join [file dirname [info script]] tree.tcl]
foreach line [leaf_spread] { puts "$groute_stage tree, $line" }
report_top_timing ${groute_stage}_before_repair
puts [format "%s_before_repair: worst hold slack %.1f ps" $groute_stage [sta::worst_slack -min]]

# Flat-timing allowances (flow/top/flatfix.tcl)
# The fifth run's flat timing missed by -1.3 ps at FF from w_type, where the ECO's Vt swaps ran
# out, and by -1.3 ps at SS from scan_in[0] into tile 0_0. The repair below works to budgets
# that carry the allowances, so that the routed top starts with that room.
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] flatfix.tcl]
set flat_report [open $top_build/reports/${groute_stage}_flat.txt w]
flat_allowances $flat_report
flat_port_budgets $flat_report
report_top_timing ${groute_stage}_flat_budgets
puts [format "%s_flat_budgets: worst hold slack %.1f ps" $groute_stage [sta::worst_slack -min]]

# Repair on global-route parasitics
# Setup and hold both keep 15 ps in hand. From global route to extraction, setup on the
# w_valid paths fell by 20 ps and hold on scan paths in the east strip by up to 55 ps (the
# register tree's long leaf wires read faster extracted), while hold on the tiles' res_data
# paths rose by 12 ps. Hold repair leaves setup its 15 ps, so a path that cannot meet both
# stays a hold miss in the report instead of becoming a setup miss after routing.
# Slew and capacitance keep 10% in hand: one pin read 328 ps against 320 ps after extraction
# in flow 2560199
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 15 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The second pass keeps 25 ps of hold in hand: in flow 2560199 scan links and w_type lost up
# to 36 ps of hold from this stage to extraction, and the ECO's delay cells are the costly fix.
set hold_margin [expr {$groute_stage eq "regroute" ? 25 : 15}]
# The memories' clock pins keep 40 ps more: their clocks came out of routing later against
# their registers than this stage reads them. In flow 325daab the history memory's clock read
# 39 ps later against the tiles' flops after routing than the tree stage had padded it, and its
# ce_in, left here with its 25 ps, read -22.5 ps of hold at FF after routing and -6.0 ps after
# the trim. The extra margin is a clock uncertainty on those pins for this repair alone. A pin's
# uncertainty stands in for the clock's, so the clock's own setup and hold uncertainties are read
# from the SDC and set on the pins as well.
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
if {[llength $memory_clock_pins] != 13} { error "expected 13 memory clock pins, found [llength $memory_clock_pins]" }
set sdc_channel [open [file join [file dirname $::env(FLOW_SDC)] wga_top.sdc]]
set sdc_text [read $sdc_channel]
close $sdc_channel
foreach kind {setup hold} {
  if {![regexp "set_clock_uncertainty -$kind (\[0-9.\]+) \\\[get_clocks clk\\\]" $sdc_text -> clock_uncertainty($kind)]} {
    error "no $kind uncertainty on clk in wga_top.sdc"
  }
}
set_clock_uncertainty -setup $clock_uncertainty(setup) $memory_clock_pins
set_clock_uncertainty -hold [expr {$clock_uncertainty(hold) + 40.0}] $memory_clock_pins
repair_timing -hold -hold_margin $hold_margin -setup_margin 15 -verbose
unset_clock_uncertainty -setup -hold $memory_clock_pins

# Repeaters on tile inputs over 240 ps (flow/top/flatfix.tcl), legalised below. Their nets have
# no global route in this session; the next global route takes them in.
# The project's own delay cells stay out of these stages: a net that a new cell splits loses its
# global-route parasitics in the session, so the next cell's slack is read on a bare wire. On the
# fourth run's tree they put seven delay cells on the w_type path into the ingress control
# registers and the route stage read -28.6 ps of setup there at global route.
lassign [tile_repeaters $flat_report $groute_stage] repeaters touched
puts "$groute_stage: [llength $repeaters] repeaters on tile inputs"
close $flat_report
detailed_placement
check_placement -verbose
report_top_timing $groute_stage
puts [format "%s: worst hold slack %.1f ps" $groute_stage [sta::worst_slack -min]]
write_db $top_build/$groute_stage.odb
