# wga_tile hand-off views: one corner's timing model, and the abstract LEF
source flow/common/kit.tcl
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set_thread_count 4

read_db $build/final.odb

# One corner in the session, because with several loaded every model gets the
# slow corner's clock-to-output, which hides hold misses at the top
read_kit_liberty [dict get {slow SS fast FF typical TT} $corner]
read_sdc flow/constraints/wga_tile.views.sdc
read_spef $build/final.spef
set_propagated_clock [all_clocks]

# Timing model
file mkdir $build/views
write_timing_model -library_name wga_tile_$corner -cell_name wga_tile $build/views/wga_tile_$corner.lib

# Clock figures of this corner, from the extracted tree
set slew 0
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
set figures [open $build/reports/views_$corner.txt w]
puts $figures [format "clock_pin_slew_max_ps %.1f" $slew]
puts $figures [format "clock_latency_min_ps %.1f" [lindex $latencies 0]]
puts $figures [format "clock_latency_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
puts $figures [format "clock_latency_max_ps %.1f" [lindex $latencies end]]
close $figures

# Abstract LEF, written once after the last model. Its supply pins are the final database's pin
# boxes where the top's M6 straps cross the M5 straps.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build/views/wga_tile.lef
}
