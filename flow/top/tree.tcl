# wga_top register tree: arrivals, leaves and the delay padding shared by the tree and global-route stages

# Arrivals
# The tiles' flops are clocked at the tile pin's arrival plus the tile's insertion, taken
# as the middle of the min and max clock tree paths of its view at each corner.
proc tile_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "No ${kind}_clock_tree_path rise on clk in $lib"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2}]
}
set insertion(slow) [tile_insertion $::env(TILE_LIB)]
set insertion(fast) [tile_insertion $::env(TILE_FAST_LIB)]

# Correlation offset of the tree against the tiles' trunk
# The tree stage pads on the placement estimate, which reads the tiles' trunk (200 um nets with
# few neighbours, on M4 to M6 once routed) slower than extraction does, and more so than the
# register tree's leaves. flow/top/tree_correlation.tcl measures, on a routed top, each leaf's
# arrival less the tiles' flops on the estimate against the same extracted with the tiles' clock
# model. On the release 1.2 top (flow 325daab, no offset) the estimate read 13.4 ps (SS) and
# 20.2 ps (FF) low on the mean, the leaves left routing late, the trim's Vt swaps left 166 of 505
# leaves outside 20 ps, and the registers ran 16.4 ps early to 55.7 ps late around the tiles'
# flops, timed flat at SS. With those two figures as the offset (flow 371245b) the tree came out
# with fewer pads and the estimate read 18.6 ps and 24.4 ps low (standard deviations 16.5 and
# 12.8 ps); the offset is now that second measurement. The tree aims each leaf that much before
# the tiles' flops on the estimate.
set tree_correlation(slow) -18.6
set tree_correlation(fast) -24.4
proc tree_target {corner} {
  return [expr {[tile_flop_mean $corner] + $::tree_correlation($corner)}]
}

# Arrival of the rising edge at a pin, in ps, at one corner
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc tile_pins {} {
  return [lmap inst [get_cells -filter "ref_name == wga_tile" *] {get_full_name [get_pins [get_full_name $inst]/clk]}]
}

# Mean over the tiles' flops, and over the top's registers, at one corner
proc tile_flop_mean {corner} {
  set sum 0.0
  set pins [tile_pins]
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins] + $::insertion($corner)}]
}

# Every buffer, inverter and clock gate below the clock port
proc clock_tree_cells {} {
  set cells {}
  set pending [list [[$::block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        BUF* - INV* { set output [$inst findITerm Y] }
        ICG* { set output [$inst findITerm GCLK] }
        default { continue }
      }
      if {[dict exists $cells $inst] || [$output getNet] eq "NULL"} continue
      dict set cells $inst 1
      lappend pending [$output getNet]
    }
  }
  return [dict keys $cells]
}
# Register tree root
# The driver, closest to the clock pin, of the tree that reaches every register and no
# tile. Each register's clock path is traced back to the port; the root is the deepest
# driver common to all of them.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc clock_path_up {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set input [clock_input $inst]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $path
}

proc register_root {} {
  set common ""
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set path [clock_path_up $iterm]
    if {$common eq ""} {
      set common $path
      continue
    }
    set depth 0
    while {$depth < [llength $common] && $depth < [llength $path]
           && [lindex $common $depth] eq [lindex $path $depth]} {
      incr depth
    }
    set common [lrange $common 0 [expr {$depth - 1}]]
  }
  if {$common eq ""} { error "The registers share no clock buffer" }
  set root [lindex $common end]
  foreach pin [tile_pins] {
    set path [clock_path_up [sta::sta_to_db_pin [get_pins $pin]]]
    if {$root in $path} {
      error "Buffer [$root getName] drives registers and tiles alike"
    }
  }
  return $root
}

# Leaves
# A leaf is the buffer or clock gate that drives register clock pins, or a gated memory's
# clock pins. Its arrival is the mean over those pins at SS, and its target is the tiles'
# flops, 10 ps earlier for a memory.
proc clock_leaves {} {
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [$driver getInst] [get_full_name $pin]
  }
  return $leaves
}

proc memory_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || [$iterm getNet] eq [[$::block findBTerm clk] getNet]} continue
      dict lappend leaves [$driver getInst] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $leaves
}

proc leaf_arrivals {leaves {corner slow}} {
  set arrivals {}
  dict for {driver pins} $leaves {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    dict set arrivals $driver [expr {$sum / [llength $pins]}]
  }
  return $arrivals
}

# Chain of delay buffers in front of a leaf's clock input
proc pad_leaf {driver count tag} {
  set input [clock_input $driver]
  lassign [$driver getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$input getNet] getName] \
      -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"] \
      -location [list [um $x] [um $y]] -buffer_name clk_pad_${tag}_$k -net_name clk_pad_$tag
  }
}


# Pads a leaf needs: the first round pads to just short of the tiles' flops at SS; later
# rounds take the number, none to most, that leaves the smaller of the errors at SS and FF
# (each against the tiles' flops with the correlation offset above),
# since a leaf's own cells and wires scale otherwise from SS to FF than the pads (about
# 22 ps at SS and 13.6 ps at FF each). The memories aim 10 ps early, which gives their
# reads more time and stays inside the 30 ps window at both corners.
proc leaf_needs {round most} {
  set target(slow) [tree_target slow]
  set target(fast) [tree_target fast]
  set needs {}
  foreach {group offset} [list [clock_leaves] 0.0 [memory_leaves] -10.0] {
    set fast_arrivals [leaf_arrivals $group fast]
    dict for {driver arrival} [leaf_arrivals $group slow] {
      set fast_arrival [dict get $fast_arrivals $driver]
      if {$round == 0} {
        set count [expr {max(0, int(floor(($target(slow) + $offset - $arrival) / 22.0)))}]
      } else {
        set count 0
        set best 1e9
        for {set try 0} {$try <= $most} {incr try} {
          set error [expr {max(abs($arrival + 22.0 * $try - $target(slow) - $offset),
                               abs($fast_arrival + 13.6 * $try - $target(fast) - $offset))}]
          if {$error < $best - 0.5} {
            set best $error
            set count $try
          }
        }
      }
      dict set needs $driver $count
    }
  }
  return $needs
}

# The pads that a cell's whole branch needs go in front of the cell rather than in front of
# each leaf below it. Clock gates then move with their registers, so their enables keep the
# time that the registers have (pads below the W0 banks' gates took 100 ps from the w_valid
# gating checks), and fewer pads are needed.
proc branch_need {inst} {
  if {[dict exists $::branch_needs $inst]} { return [dict get $::branch_needs $inst] }
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set least 1000
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
      set least [expr {min($least, [branch_need $load])}]
    } else {
      set least 0
    }
  }
  if {$least == 1000} { set least 0 }
  dict set ::branch_needs $inst $least
  return $least
}

proc place_pads {inst above tag} {
  if {[is_spare [$inst getName]]} return
  set need [branch_need $inst]
  if {$need > $above} {
    pad_leaf $inst [expr {$need - $above}] ${tag}_[incr ::pad_index]
    incr ::pads_placed [expr {$need - $above}]
  }
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  foreach load $loads {
    place_pads $load $need $tag
  }
}

# One round: the leaves' needs, pushed up from the register tree's root; returns the pads added
proc pad_round {round tag {most 2}} {
  set ::branch_needs [leaf_needs $round $most]
  set ::pads_placed 0
  set ::pad_index 0
  place_pads [register_root] 0 $tag
  return $::pads_placed
}

# Registers' and memories' arrivals against the tiles' flops, for the reports
proc leaf_spread {} {
  set lines {}
  foreach corner {slow fast} {
    set target [tile_flop_mean $corner]
    set arrivals [dict values [leaf_arrivals [clock_leaves] $corner]]
    set memories [dict values [leaf_arrivals [memory_leaves] $corner]]
    lappend lines [format "%s: leaves %+.1f to %+.1f ps, memories %+.1f to %+.1f ps from the tiles' flops at %.1f ps" \
      $corner [expr {[tcl::mathfunc::min {*}$arrivals] - $target}] [expr {[tcl::mathfunc::max {*}$arrivals] - $target}] \
      [expr {[tcl::mathfunc::min {*}$memories] - $target}] [expr {[tcl::mathfunc::max {*}$memories] - $target}] $target]
  }
  return $lines
}
