# Clock arrival at every flop of wga_top and its twelve tile copies, timed flat at one corner in
# functional mode, for the balance judged by layout_check.py: the top's flops and memory clock
# pins against the mean over the tiles' flops (late rising arrival, SDC derates applied)

set check_dir [file join [file dirname [file normalize [info script]]] .. sta]
set check_name layout
set corner $::env(STA_CORNER)
source $check_dir/flat_design.tcl

set out [open $::env(BALANCE_OUT) w]
foreach problem [read_flat_design $corner $out] {
  puts $out "PROBLEM $problem"
}
read_mode_constraints func $out

set tile_sum 0.0
set tile_count 0
set top_count 0
set top_sum 0.0
set top_min 1e9
set top_max -1e9
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts $out "PROBLEM no clock arrival at $name"
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^u_tile_\d+_\d+/} $name]} {
    set tile_sum [expr {$tile_sum + $arrival}]
    incr tile_count
  } elseif {[string match fake* $master]} {
    continue
  } else {
    set top_sum [expr {$top_sum + $arrival}]
    incr top_count
    set top_min [expr {min($top_min, $arrival)}]
    set top_max [expr {max($top_max, $arrival)}]
  }
}
# Memory clock pins by name, since a register file's write clock has only setup and hold arcs
# and is no register clock pin to sta
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name =~ *clk"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts $out "PROBLEM no clock arrival at [get_full_name $pin]"
    continue
  }
  puts $out [format "FLAT_MEMORY %s %.2f" [get_full_name $pin] $arrival]
}

if {!$tile_count || !$top_count} {
  puts $out "PROBLEM $tile_count tile flops and $top_count top flops found"
} else {
  puts $out [format "FLAT_TILE_FLOPS %d %.2f" $tile_count [expr {$tile_sum / $tile_count}]]
  puts $out [format "FLAT_TOP_FLOPS %d %.2f %.2f %.2f" $top_count $top_min $top_max [expr {$top_sum / $top_count}]]
}
puts $out "END"
close $out
