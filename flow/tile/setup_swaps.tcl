# Setup swaps on extracted wires

# Cells and SLVT cells, without taps, decaps and fillers
proc cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} continue
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# The slowest cell of a failing path goes to its SLVT twin, which has the same layout, so every
# routed wire stays valid. A swap that takes hold below the floor is taken back. The paths are taken
# in order of slack, and a path with no cell left to swap passes the turn to the next one. Where a
# path ends on a clock gate's enable, the gate itself goes first: its setup time (47 ps at SS for
# the LVT ICGx1) is the largest term of such a path, and the port budgets put these paths among the
# worst. The gate's clock-to-output gets faster too, so its registers' clock comes a few
# picoseconds earlier; the hold floor and the sign-off's clock checks judge that.
proc swap_candidate {path tried} {
  set endpoint [get_property $path endpoint]
  set end_cell [get_cells -of_objects $endpoint]
  set end_master [get_property $end_cell ref_name]
  if {[regexp {^(ICG.*)_ASAP7_75t_[LR]$} $end_master -> base]
      && [get_full_name $end_cell] ni $tried && [get_lib_cells -quiet ${base}_ASAP7_75t_SL] ne ""} {
    return [list $end_cell $end_master $base 0.0]
  }
  set candidate ""
  set candidate_delay 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]
        && [get_lib_cells -quiet ${base}_ASAP7_75t_SL] ne ""
        && ![regexp {^(SDF|DLL|ICG|DFF)} $master]
        && ![string match spare_* [get_full_name $cell]]
        && [get_full_name $cell] ni $tried
        && $arrival - $previous > $candidate_delay} {
      set candidate [list $cell $master $base [expr {$arrival - $previous}]]
      set candidate_delay [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $candidate
}

proc setup_swaps {report setup_margin hold_floor slvt_limit} {
  lassign [cell_counts] cells slvt

  set tried {}
  set exhausted {}
  set swaps 0
  while {$slvt < $slvt_limit * $cells} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
                 -endpoint_path_count 1 -slack_max [expr {$setup_margin - 0.001}]]
    if {![llength $paths]} break
    set candidate ""
    foreach path $paths {
      set candidate [swap_candidate $path $tried]
      set path_slack [get_property $path slack]
      if {$candidate ne ""} break
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$endpoint ni $exhausted} {
        lappend exhausted $endpoint
        puts $report [format "no cell left to swap on the path to %s, slack %.1f ps" $endpoint $path_slack]
      }
    }
    if {$candidate eq ""} {
      puts $report [format "no cell left to swap on any path under %.1f ps" $setup_margin]
      break
    }

    lassign $candidate cell master base delay
    set name [get_full_name $cell]
    lappend tried $name
    replace_cell $cell ${base}_ASAP7_75t_SL
    if {[sta::worst_slack -min] < $hold_floor} {
      replace_cell $cell $master
      puts $report "$name kept as $master for hold"
      continue
    }
    incr slvt
    incr swaps
    if {[string match ICG* $master]} {
      puts $report [format "%s %s to SL, the clock gate at the end of a path of slack %.1f ps" $name $master $path_slack]
    } else {
      puts $report [format "%s %s to SL, %.1f ps on a path of slack %.1f ps" $name $master $delay $path_slack]
    }
  }
  puts $report [format "setup %.1f ps, hold %.1f ps after %d swaps; SLVT %d of %d cells (%.1f%%)" \
    [sta::worst_slack -max] [sta::worst_slack -min] $swaps $slvt $cells [expr {100.0 * $slvt / $cells}]]
  return $swaps
}
