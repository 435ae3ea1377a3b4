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

# The slowest cell of the worst path goes to its SLVT twin, which has the same layout, so every
# routed wire stays valid. A swap that takes hold below the floor is taken back.
proc setup_swaps {report setup_margin hold_floor slvt_limit} {
  lassign [cell_counts] cells slvt

  set tried {}
  set swaps 0
  while {$slvt < $slvt_limit * $cells} {
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$worst eq ""} break
    set worst_slack [get_property $worst slack]
    if {$worst_slack >= $setup_margin} break

    set candidate ""
    set candidate_delay 0
    set previous ""
    foreach point [get_property $worst points] {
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
        set candidate $cell
        set candidate_master $master
        set candidate_base $base
        set candidate_delay [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    if {$candidate eq ""} {
      puts $report [format "no cell left to swap on the worst path, slack %.1f ps" $worst_slack]
      break
    }

    set name [get_full_name $candidate]
    lappend tried $name
    replace_cell $candidate ${candidate_base}_ASAP7_75t_SL
    if {[sta::worst_slack -min] < $hold_floor} {
      replace_cell $candidate $candidate_master
      puts $report "$name kept as $candidate_master for hold"
      continue
    }
    incr slvt
    incr swaps
    puts $report [format "%s %s to SL, %.1f ps on the path of slack %.1f ps" $name $candidate_master \
      $candidate_delay $worst_slack]
  }
  puts $report [format "setup %.1f ps, hold %.1f ps after %d swaps; SLVT %d of %d cells (%.1f%%)" \
    [sta::worst_slack -max] [sta::worst_slack -min] $swaps $slvt $cells [expr {100.0 * $slvt / $cells}]]
  return $swaps
}
