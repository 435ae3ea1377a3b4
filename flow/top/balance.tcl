# wga_top clock trim on the extracted routes: the procedures of the trim stage (flow/top/trim.tcl)
#
# The tree stage pads the register tree on the placement estimate. Extracted, the fourth run's
# leaves read 25.7 to 91.8 ps faster than that estimate at SS and the tile trunk 50 to 80 ps
# faster, and neither the global-route estimate nor any single wire setting brought the
# leaf-to-leaf error under a 9 ps standard deviation. So the top's flops spread over 78 ps at
# SS where the placement estimate showed 32. The trim reads each leaf's arrival from the
# extraction at SS and FF and moves every leaf that lies more than trim_limit from the tiles'
# flops by Vt swaps, which keep the layout: first on the cells that clock that leaf alone, then
# on the cells above them, where every leaf below must come out no worse than the window.
# Delay buffers would need an incremental route, and the first trim run's route stopped after
# 80 minutes on pins without access points (DRT-1231) far from any new cell.
#
# The tiles' flops are at the tile's clk pin plus the tile's clock insertion at that pin's
# transition (flow/tile/clock_model.tcl), not at the timing model's step-input figure.

set trim_limit 20.0

# Cells above a leaf's own chain that the trim may swap. Two levels left leaves 50 and 51 (the
# east strip's tile_reset flops and a spare group) at -41 ps at SS on flow ffe859a, with the
# third cell above them, which clocks those two leaves alone, still at LVT; the flat balance at
# SS then failed on its early end at -39.9 ps.
set trim_levels 4

# Piecewise-linear look-up of the tile's mean insertion against its clk pin transition
proc read_tile_clock {file} {
  set table {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    if {![regexp {^(\d+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> slew mean low high]} {
      close $channel
      error "cannot read the line '$line' of $file"
    }
    lappend table [list $slew $mean]
  }
  close $channel
  if {[llength $table] < 2} { error "no clock insertion table in $file" }
  return $table
}
set tile_clock(slow) [read_tile_clock $::env(TILE_CLOCK_SLOW)]
set tile_clock(fast) [read_tile_clock $::env(TILE_CLOCK_FAST)]

proc tile_insertion_at {corner slew} {
  set table $::tile_clock($corner)
  if {$slew > [lindex $table end 0]} { error "clk pin transition of $slew ps beyond the tile's table" }
  foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
    lassign $low x0 y0
    lassign $high x1 y1
    if {$slew <= $x1} { return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}] }
  }
}

# Transition at a pin: the slow corner's is the latest over the corners, the fast one's the earliest
proc pin_transition {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[sta::Vertex_slew $vertex rise [expr {$corner eq "slow" ? "max" : "min"}]] * 1e12}]
}

proc tile_reference {corner} {
  set sum 0.0
  set pins [tile_pins]
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner] + [tile_insertion_at $corner [pin_transition $pin $corner]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Earliest and latest clock pin below each leaf, against the tiles' flops (memories aim 10 ps
# early, as the tree stage pads them): {driver {SS low, SS high, FF low, FF high}}
proc leaf_errors {} {
  set ::trim_leaves [clock_leaves]
  set ::trim_memories [memory_leaves]
  foreach corner {slow fast} { set ::trim_reference($corner) [tile_reference $corner] }
  set errors {}
  foreach driver [concat [dict keys $::trim_leaves] [dict keys $::trim_memories]] {
    dict set errors $driver [leaf_entry $driver]
  }
  return $errors
}

# How far a leaf lies outside the trim window: negative when early, positive when late, 0 inside
proc leaf_excess {entry} {
  lassign $entry slow_low slow_high fast_low fast_high
  set early [expr {min($slow_low, $fast_low)}]
  set late [expr {max($slow_high, $fast_high)}]
  if {$late > $::trim_limit && $late - $::trim_limit >= -$early - $::trim_limit} { return [expr {$late - $::trim_limit}] }
  if {$early < -$::trim_limit} { return [expr {$early + $::trim_limit}] }
  return 0.0
}

proc leaf_worst {entry} {
  lassign $entry slow_low slow_high fast_low fast_high
  return [expr {max(abs($slow_low), abs($slow_high), abs($fast_low), abs($fast_high))}]
}

# The cells that clock this leaf alone: the leaf's driver and each buffer above it whose
# output drives nothing else. A memory's clock gate with one sink belongs to the chain too, so
# that the padding buffers above it can be trimmed: in the third release 1.2 top the history
# memory's leaf stopped at its gate at +37.4 ps at FF, and hold into the memory missed by 14.2 ps.
proc leaf_chain {driver} {
  set chain [list $driver]
  set inst $driver
  while 1 {
    set input [clock_input $inst]
    if {$input eq ""} break
    set net [$input getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    set source [$net getFirstOutput]
    if {$sinks != 1 || $source eq "NULL"} break
    set above [$source getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$above getMaster] getName]] || [is_spare [$above getName]]} break
    lappend chain $above
    set inst $above
  }
  return $chain
}

# The leaves below a tree cell
proc leaves_below {inst} {
  set found {}
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return $found }
  if {[dict exists $::trim_leaves $inst] || [dict exists $::trim_memories $inst]} { lappend found $inst }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
      lappend found {*}[leaves_below $load]
    }
  }
  return $found
}

# The buffer that drives a cell's clock input, or empty
proc clock_parent {inst} {
  set input [clock_input $inst]
  if {$input eq ""} { return "" }
  set source [[$input getNet] getFirstOutput]
  if {$source eq "NULL"} { return "" }
  set above [$source getInst]
  if {[is_spare [$above getName]]} { return "" }
  return [expr {[regexp {^(BUF|INV)} [[$above getMaster] getName]] ? $above : ""}]
}

# The same cell one step slower (SLVT to LVT to RVT) or faster, or empty
proc vt_step {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return "" }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index > 2} { return "" }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

proc leaf_entry {driver} {
  set pins [expr {[dict exists $::trim_leaves $driver] ? [dict get $::trim_leaves $driver] : [dict get $::trim_memories $driver]}]
  set offset [expr {[dict exists $::trim_leaves $driver] ? 0.0 : -10.0}]
  set entry {}
  foreach corner {slow fast} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [expr {[pin_arrival $pin $corner] - $::trim_reference($corner) - $offset}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    lappend entry $low $high
  }
  return $entry
}

# Trim every leaf outside the window; returns the number of swaps
proc clock_trim {report} {
  set errors [leaf_errors]
  puts $report [format "trim: tiles' flops at %.1f ps (SS) and %.1f ps (FF), nominal" \
    $::trim_reference(slow) $::trim_reference(fast)]
  set swaps 0
  set outside 0
  dict for {driver entry} $errors {
    if {[leaf_excess $entry] != 0.0} { incr outside }
  }
  puts $report "trim: $outside of [dict size $errors] leaves more than $::trim_limit ps from the tiles' flops"
  dict for {driver entry} $errors {
    if {[leaf_excess $entry] == 0.0} continue
    set before $entry
    # Vt swaps along the leaf's own chain, the largest gain first, while they bring it closer
    set chain [leaf_chain $driver]
    while {[leaf_excess $entry] != 0.0} {
      set direction [expr {[leaf_excess $entry] > 0 ? "faster" : "slower"}]
      set best ""
      foreach inst $chain {
        if {[is_spare [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set other [vt_step $master $direction]
        if {$other eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $other]
        set trial [leaf_entry $driver]
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {$best eq "" || [leaf_worst $trial] < $best_worst} {
          set best $inst
          set best_master $other
          set best_worst [leaf_worst $trial]
        }
      }
      if {$best eq "" || $best_worst >= [leaf_worst $entry] - 0.5} break
      puts $report [format "trim: %s %s to %s for leaf %s" [$best getName] [[$best getMaster] getName] $best_master [$driver getName]]
      $best swapMaster [[ord::get_db] findMaster $best_master]
      incr swaps
      set entry [leaf_entry $driver]
    }
    # Then the cells above the chain, up to trim_levels levels, each only where every other leaf
    # below it stays within the window or no farther out than it was
    set above [clock_parent [lindex $chain end]]
    for {set level 0} {$level < $::trim_levels && $above ne "" && [leaf_excess $entry] != 0.0} {incr level} {
      set group [leaves_below $above]
      set old {}
      foreach leaf $group { dict set old $leaf [leaf_worst [leaf_entry $leaf]] }
      while {[leaf_excess $entry] != 0.0} {
        set master [[$above getMaster] getName]
        set other [vt_step $master [expr {[leaf_excess $entry] > 0 ? "faster" : "slower"}]]
        if {$other eq ""} break
        $above swapMaster [[ord::get_db] findMaster $other]
        set trial [leaf_entry $driver]
        set fits [expr {[leaf_worst $trial] < [leaf_worst $entry] - 0.5}]
        foreach leaf $group {
          if {$leaf eq $driver} continue
          if {[leaf_worst [leaf_entry $leaf]] > max($::trim_limit, [dict get $old $leaf])} { set fits 0 }
        }
        if {!$fits} {
          $above swapMaster [[ord::get_db] findMaster $master]
          break
        }
        puts $report [format "trim: %s %s to %s for leaf %s and %d others below it" [$above getName] $master $other \
          [$driver getName] [expr {[llength $group] - 1}]]
        incr swaps
        set entry $trial
      }
      set above [clock_parent $above]
    }
    puts $report [format "trim: leaf %s from %s to %s ps (SS low high, FF low high)" [$driver getName] \
      [join [lmap value $before {format %+.1f $value}] " "] [join [lmap value $entry {format %+.1f $value}] " "]]
  }

  # Every leaf after the swaps
  set left 0
  set worst 0.0
  dict for {driver entry} [leaf_errors] {
    if {[leaf_excess $entry] != 0.0} { incr left }
    set worst [expr {max($worst, [leaf_worst $entry])}]
  }
  set line [format "trim: %d Vt swaps, %d leaves left outside %.0f ps, worst %.1f ps" $swaps $left $::trim_limit $worst]
  puts $report $line
  puts $line
  return $swaps
}

