# wga_tile clock insertion model: the mean, earliest and latest arrival at the tile's flops
# against the transition at its clk pin, at one corner, for the top's clock balance.
#
# The timing models carry the insertion delay as one number at a step input (min and max
# clock tree path), but inside the top the clk pin sees the transition of the tile trunk's
# leaf buffer. At SS the flops' mean arrival rises from 323.5 ps at a step to 337.8 ps at
# 60 ps (flow 257c1cd), so a top balanced on the timing model alone aims 21 ps early.
# The views' SDC has no derates, so the times are nominal, as the top's tree stages read
# theirs (midway between the early and late arrivals); the top applies its own derates.
source flow/common/kit.tcl
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set_thread_count 4

read_db $build/final.odb
read_kit_liberty [dict get {slow SS fast FF typical TT} $corner]
read_sdc flow/constraints/wga_tile.views.sdc
read_spef $build/final.spef
set_propagated_clock [all_clocks]

set pins [all_registers -edge_triggered -clock_pins]
if {[llength $pins] < 1000} { error "only [llength $pins] flop clock pins in wga_tile" }
set out [open $build/views/wga_tile_$corner.clock w]
puts $out "# wga_tile clock insertion at corner $corner against the clk pin's transition (ps),"
puts $out "# over [llength $pins] flop clock pins, nominal: written by flow/tile/clock_model.tcl"
puts $out "# slew_ps mean_ps earliest_ps latest_ps"
foreach slew {0 20 40 60 80 100 120} {
  set_input_transition $slew [get_ports clk]
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts $out [format "%d %.2f %.2f %.2f" $slew [expr {$sum / [llength $pins]}] $low $high]
}
close $out
puts "clock model $corner written"
