# wga_top flat-timing allowances and the fixes that use them, shared by the regroute and ECO stages
#
# Sign-off times each tile by its timing model, and the project's flat timing reads the tiles'
# netlists; the fixes keep room for both, since these differences bind:
# - The port budgets count from the register nearest the mean clock arrival. Flat, that mean
#   takes in the tiles' flops as well, 46,332 of 50,721, so the reference moves from the
#   register chosen here to the whole mean: flat hold read -3.4 ps at FF from w_valid into
#   u_ingress.blocks_left_q[1], which met by 9.8 ps here (fourth run, reference 13.2 ps apart).
# - The tile's timing model is written at a step on clk, but the tile trunk gives the clk pin
#   49 to 81 ps of transition, which delays the tile's flops by its clock insertion model's
#   difference (flow/tile/clock_model.tcl): 14 ps at SS, so tile outputs launch that much
#   later (flat setup read -5.2 ps out of a tile), and at FF the tile's inputs capture later.
# - The model folds the tile's own clock insertion and first cells into a setup constraint
#   without the derates, which flat timing applies: the capture clock inside the tile comes
#   5% early, and the path from the tile's pin to its first flop 5% late. On the fifth run's
#   final, flat timing read scan_in[0] into tile 0_0 27 ps worse than the model did; that path
#   ran 178 ps inside the tile (five hold buffers on the tile's scan input).
# Each allowance takes flat_spare more than its model, which fell short on the fourth run's
# final: 9.0 ps predicted where the two timings read 13.2 ps apart (hold from w_type), and
# 15.9 ps where they read 20.1 ps apart (setup from tile 0_2's scan_out).
#
# Needs tree.tcl and balance.tcl, a loaded design with the SDC read, and a report channel.

set flat_spare 5.0
# The derates of flow/constraints/wga_top.sdc, and the longest path inside a tile from an input
# pin to its first flop that flat timing read (178 ps, above), rounded up
set derate_early 0.95
set derate_late 1.05
set tile_input_path 200.0

proc tile_flops {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {over (\d+) flop clock pins} $text -> count]} { error "no flop count in $file" }
  return $count
}

# port_shift(corner): the budget reference against the flat mean of every flop; tile_late(corner):
# how much later the tiles' flops are than their model; tile_into: the room a path into a tile
# needs at SS for the derates that the model leaves out
proc flat_allowances {report} {
  global port_shift tile_late tile_into
  set tile_flop_count [expr {12 * [tile_flops $::env(TILE_CLOCK_SLOW)]}]
  set top_flop_pins [concat {*}[dict values [clock_leaves]]]
  set references [array names ::clock_arrival::chosen]
  if {[llength $references] != 1} { error "expected one port budget reference register, found [llength $references]" }
  set reference_pin [get_full_name $::clock_arrival::chosen([lindex $references 0])]
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $top_flop_pins { set sum [expr {$sum + [pin_arrival $pin $corner]}] }
    set top_mean [expr {$sum / [llength $top_flop_pins]}]
    set tiles_mean [tile_reference $corner]
    set flat_mean [expr {($sum + $tile_flop_count * $tiles_mean) / ([llength $top_flop_pins] + $tile_flop_count)}]
    set port_shift($corner) [expr {[pin_arrival $reference_pin $corner] - $flat_mean}]
    set launch 0.0
    set insertion 0.0
    foreach pin [tile_pins] {
      set slew [pin_transition $pin $corner]
      set launch [expr {$launch + [tile_insertion_at $corner $slew] - [tile_insertion_at $corner 0]}]
      set insertion [expr {$insertion + [tile_insertion_at $corner $slew]}]
    }
    set tile_late($corner) [expr {$launch / [llength [tile_pins]]}]
    if {$corner eq "slow"} {
      set tile_into [expr {(1.0 - $::derate_early) * $insertion / [llength [tile_pins]]
                           + ($::derate_late - 1.0) * $::tile_input_path}]
    }
    puts $report [format "allowance %s: top flops' mean %.1f ps, tiles' flops %.1f ps, flat mean %.1f ps, budget reference %s %.1f ps; tile clock %.1f ps later than its model" \
      $corner $top_mean $tiles_mean $flat_mean $reference_pin [pin_arrival $reference_pin $corner] $tile_late($corner)]
  }
  puts $report [format "allowance slow: %.1f ps for the derates inside a tile on a path into it" $tile_into]
}

proc endpoint_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} { return port }
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [get_property $cell ref_name] eq "wga_tile"} { return tile }
  return other
}

# Room a path needs beyond the plain margin, in ps
proc allowance {path check} {
  set from [endpoint_kind [get_property $path startpoint]]
  set to [endpoint_kind [get_property $path endpoint]]
  set extra 0.0
  set spare $::flat_spare
  if {$check eq "max"} {
    if {$from eq "port"} { set extra [expr {$extra + max(0.0, -$::port_shift(slow)) + $spare}] }
    if {$to eq "port"} { set extra [expr {$extra + max(0.0, $::port_shift(slow)) + $spare}] }
    if {$from eq "tile"} { set extra [expr {$extra + $::tile_late(slow) + $spare}] }
    if {$to eq "tile"} { set extra [expr {$extra + $::tile_into + $spare}] }
  } else {
    if {$from eq "port"} { set extra [expr {$extra + max(0.0, $::port_shift(fast)) + $spare}] }
    if {$to eq "port"} { set extra [expr {$extra + max(0.0, -$::port_shift(fast)) + $spare}] }
    if {$to eq "tile"} { set extra [expr {$extra + $::tile_late(fast) + $spare}] }
  }
  return $extra
}

# The path with the least slack after its allowance, and that slack: {path slack}; paths to the
# endpoints named in skip are passed over
proc worst_allowed {check margin {skip {}}} {
  set reach [expr {$margin + 50.0}]
  set worst ""
  set worst_slack 1e9
  foreach path [find_timing_paths -path_delay $check -slack_max $reach -group_path_count 3000 -endpoint_path_count 1] {
    if {[llength $skip] && [get_full_name [get_property $path endpoint]] in $skip} continue
    set slack [expr {[get_property $path slack] - [allowance $path $check]}]
    if {$slack < $worst_slack} {
      set worst $path
      set worst_slack $slack
    }
  }
  return [list $worst $worst_slack]
}

# The port budgets that the repair before routing works to: each input's hold budget less the
# allowance of a path from a port at FF, and the scan inputs' setup budget (500 ps, the
# specification's) plus the allowance of a path from a port into a tile at SS, since each scan
# input feeds a tile's chain or the top's first scan flop. Only the flow's session changes;
# the SDC and sign-off keep the specification's budgets.
proc flat_port_budgets {report} {
  set references [array names ::clock_arrival::chosen]
  set reference_pin $::clock_arrival::chosen([lindex $references 0])
  set outside [list -clock clk -reference_pin $reference_pin]
  set hold [expr {max(0.0, $::port_shift(fast)) + $::flat_spare}]
  set setup [expr {max(0.0, -$::port_shift(slow)) + $::tile_into + 2 * $::flat_spare}]
  set_input_delay {*}$outside -min [expr {-$hold}] [get_ports {w_valid w_type w_data* e_ready rst_n scan_in*}]
  set_input_delay {*}$outside -max [expr {500.0 + $setup}] [get_ports scan_in*]
  puts $report [format "budgets: inputs' hold budget -%.1f ps, scan inputs' setup budget %.1f ps, in this session" \
    $hold [expr {500.0 + $setup}]]
}

# New cells by odb: insert_buffer refuses extracted parasitics (EST-0104)
proc insert_delay {cell iterm x y name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [$iterm getNet]
  set output [odb::dbNet_create $::block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
}

proc undo_insert {buffer} {
  set inst [$::block findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Repeaters on long wires into the tiles
# The tile's timing models carry no transition limits on their pins, so a slow transition at a
# tile pin is seen only by flat timing: scan_in[1] reached tile 0_0's scan_in[2] through about
# 250 um from its port buffer at 332 ps (359 ps at its worst edge, against the cells' 320 ps),
# and read -36.1 ps flat (fifth run). The tile inputs over 240 ps at SS, which leaves the tile's
# own wire room under the limit, each get a buffer midway between driver and pin. The tiles' scan
# inputs take a tighter limit, 100 ps: the first cell behind each is one of the tile's hold
# buffers, whose delay grows steeply with its input's transition. In flow 535d232 scan_in[1]
# reached tile 0_0's scan_in[2] at 293 ps, under the 240 ps limit before routing; the buffer
# behind it took 176 ps and flat timing missed setup by 9.3 ps at SS. Returns {names nets} of the
# new cells and the nets that they touch.
proc tile_repeaters {report prefix {limit 240.0} {scan_limit 100.0}} {
  set inserted {}
  set touched {}
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == wga_tile" *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set pin_limit [expr {[regexp {/scan_in\[\d+\]$} [get_full_name $pin]] ? $scan_limit : $limit}]
    if {![string is double -strict $slew] || $slew <= $pin_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts $report [format "repeater: none for %s (%.0f ps), driven by a port" [get_full_name $pin] $slew]
      continue
    }
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]
    set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]
    # A midpoint over a tile would be legalised to the tile's nearest edge, which may be the far
    # one, so it goes just outside the edge nearest the pin (rst_n of tiles 0_1 and 0_2 runs from
    # the north band round to the tiles' south pins)
    foreach macro [$::block getInsts] {
      if {![[$macro getMaster] isBlock]} continue
      set box [$macro getBBox]
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
      set pin_y [expr {([$to yMin] + [$to yMax]) / 2}]
      set pin_x [expr {([$to xMin] + [$to xMax]) / 2}]
      set margin [dbu 2.0]
      set sides [list \
        south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}] \
        west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}]]
      set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
      switch $side {
        south { set y [expr {[$box yMin] - $margin}] }
        north { set y [expr {[$box yMax] + $margin}] }
        west { set x [expr {[$box xMin] - $margin}] }
        east { set x [expr {[$box xMax] + $margin}] }
      }
    }
    set name ${prefix}_repeater_$count
    insert_delay BUFx8_ASAP7_75t_L $iterm $x $y $name
    lappend inserted $name
    lappend touched [$net getName] ${name}_net
    incr count
    puts $report [format "repeater: %s for %s, %.0f ps at SS, driven by %s" $name [get_full_name $pin] $slew \
      [[$driver getInst] getName]]
  }
  return [list $inserted $touched]
}

# Threshold-voltage swaps for setup with the allowances
# The slowest cell of the worst path goes to its SLVT twin, which has the same layout, so no
# wire moves. A swap that takes hold below its floor is taken back.
proc flat_setup_swaps {report setup_margin hold_floor} {
  set tried {}
  set swaps 0
  for {set round 0} {$round < 200} {incr round} {
    lassign [worst_allowed max $setup_margin] worst worst_slack
    if {$worst eq "" || $worst_slack >= $setup_margin} break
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
          && [get_lib_cells -quiet */${base}_ASAP7_75t_SL] ne ""
          && ![regexp {^(SDF|DLL|ICG|DFF)} $master]
          && [get_full_name $cell] ni $tried && ![is_spare [get_full_name $cell]]
          && $arrival - $previous > $candidate_delay} {
        set candidate $cell
        set candidate_master $master
        set candidate_base $base
        set candidate_delay [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    if {$candidate eq ""} {
      puts $report [format "setup: no cell left to swap on the path to %s, %.1f ps after its allowance" \
        [get_full_name [get_property $worst endpoint]] $worst_slack]
      break
    }
    set name [get_full_name $candidate]
    lappend tried $name
    replace_cell $candidate ${candidate_base}_ASAP7_75t_SL
    if {[sta::worst_slack -min] < $hold_floor} {
      replace_cell $candidate $candidate_master
      puts $report "setup: $name kept as $candidate_master for hold"
      continue
    }
    incr swaps
    puts $report [format "setup: %s %s to SL, %.1f ps on a path of %.1f ps after its allowance" $name $candidate_master \
      $candidate_delay $worst_slack]
  }
  return $swaps
}

# Threshold-voltage swaps for hold with the allowances
# A cell on a hold miss, the launching flop included, goes to its slower twin (SLVT to LVT, LVT
# to RVT), which has the same layout, so no wire moves and no route is needed. A swap that does
# not help or takes setup below its floor is taken back.
# An endpoint with no cell left to swap is set aside with its slack, and the swaps go on to the
# next worst path (in flow 371245b the stage stopped at an input path that needed a delay cell,
# -16.6 ps, and left four register paths at FF from -4.6 to -0.1 ps untouched). No swap may
# take a set-aside endpoint below the slack it was set aside with.
proc set_aside_holds {given_up} {
  dict for {name entry} $given_up {
    lassign $entry slack extra
    set now [get_property [get_pins $name] slack_min]
    if {![string is double -strict $now] || $now - $extra < $slack - 0.2} { return 0 }
  }
  return 1
}

proc flat_hold_swaps {report hold_target setup_floor} {
  set hold_tried {}
  set hold_swaps 0
  set given_up {}
  for {set round 0} {$round < 50} {incr round} {
    lassign [worst_allowed min $hold_target [dict keys $given_up]] worst before
    if {$worst eq "" || $before >= $hold_target} break
    set extra [allowance $worst min]
    set endpoint [get_property $worst endpoint]
    set swapped_one 0
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {$name in $hold_tried || [is_spare $name] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
      set slower ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
      if {[get_lib_cells -quiet */$slower] eq ""} continue
      lappend hold_tried $name
      replace_cell $cell $slower
      set after [get_property $endpoint slack_min]
      if {[string is double -strict $after]} { set after [expr {$after - $extra}] }
      if {![string is double -strict $after] || $after <= $before + 0.2 || [sta::worst_slack -max] < $setup_floor
          || ![set_aside_holds $given_up]} {
        replace_cell $cell $master
        continue
      }
      puts $report [format "hold: %s %s to %s, %.1f ps to %.1f ps at %s" $name $master $slower \
        $before $after [get_full_name $endpoint]]
      incr hold_swaps
      set swapped_one 1
      break
    }
    if {!$swapped_one} {
      puts $report [format "hold: no cell left to swap on the path to %s, %.1f ps after its allowance" \
        [get_full_name $endpoint] $before]
      dict set given_up [get_full_name $endpoint] [list $before $extra]
    }
  }
  return $hold_swaps
}

# Threshold-voltage swaps for slew
# The driver of each pin over its slew limit goes to its faster twin (RVT to LVT, LVT to SLVT),
# which drives harder from the same layout; the fourth run's sign-off found six pins at 322 to
# 339 ps against 320 ps at SS. A swap that takes hold below its floor is taken back.
proc slew_violators {} {
  set file [file join $::top_build reports slew_violators.txt]
  report_check_types -max_slew -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  close $channel
  return [lsort -unique $pins]
}

proc flat_slew_swaps {report hold_floor} {
  set slew_swaps 0
  set slew_tried {}
  for {set round 0} {$round < 5} {incr round} {
    set violators [slew_violators]
    if {![llength $violators]} break
    set swapped_one 0
    foreach name $violators {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[get_property $pin direction] ne "output"} {
        set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$pin eq ""} continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      # A cell may take a second step in a later round (RVT to LVT, then SLVT): in flow 535d232 two
      # pins stayed at 324 and 332 ps at SS after one step, timed flat
      if {"$cell_name $master" in $slew_tried || [is_spare $cell_name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
      set faster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]
      if {[get_lib_cells -quiet */$faster] eq ""} continue
      lappend slew_tried "$cell_name $master"
      replace_cell $cell $faster
      if {[sta::worst_slack -min] < $hold_floor} {
        replace_cell $cell $master
        puts $report "slew: $cell_name kept as $master for hold"
        continue
      }
      puts $report "slew: $cell_name $master to $faster, for $name"
      incr slew_swaps
      set swapped_one 1
    }
    if {!$swapped_one} break
  }
  return $slew_swaps
}

# Delay cells for hold
# Misses that Vt swaps and the stock repair leave: the stock repair buffers a driver's whole net
# where only one load needs the delay, and the fifth run's u_ingress.blocks_left_q[1] hold from
# w_type (its register clocked 58 ps after the port budget's reference at FF) shares its driver
# with the setup-critical w_type paths. Each miss gets delay cells in front of the latest pin of
# its path whose setup slack can pay for them, the endpoint first. With use_allowance the target
# takes each path's allowance; without, the session's budgets carry it. Returns
# {new cells, touched nets, endpoints left}.
proc pin_slack {pin check} {
  set slack [get_property $pin slack_$check]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

proc flat_hold_cells {report prefix hold_target setup_margin hold_floor use_allowance} {
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set inserted {}
  set touched {}
  set left {}
  # The paths are read before any edit, since an edit frees them
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_target + 40.0}] -group_path_count 3000 -endpoint_path_count 1] {
    set target $hold_target
    set setup_room $setup_margin
    if {$use_allowance} {
      set target [expr {$hold_target + [allowance $path min]}]
      # A delay cell on a path from a port also keeps the setup room that flat timing needs there
      if {[endpoint_kind [get_property $path startpoint]] eq "port"} {
        set setup_room [expr {$setup_margin + max(0.0, -$::port_shift(slow)) + $::flat_spare}]
      }
    }
    if {[get_property $path slack] >= $target} continue
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL" && [$iterm isInputSignal]
          && ![[[$iterm getInst] getMaster] isBlock] && ![is_spare [[$iterm getInst] getName]]} {
        set pins [linsert $pins 0 [get_full_name $pin]]
      }
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] $pins $target $setup_room]
  }

  set count 0
  foreach miss $misses {
    lassign $miss endpoint_name pin_names target setup_room
    set endpoint [get_pins $endpoint_name]
    set before [pin_slack $endpoint min]
    foreach pin_name $pin_names {
      if {[pin_slack $endpoint min] >= $target} break
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      lassign [[$iterm getInst] getLocation] x y
      for {set step 0} {$step < 4 && [pin_slack $endpoint min] < $target} {incr step} {
        set need [expr {$target - [pin_slack $endpoint min]}]
        set cell [lindex $delay_cells [expr {min(3, int($need / 12.0))}]]
        set name ${prefix}_hold_$count
        set net [$iterm getNet]
        insert_delay $cell $iterm $x $y $name
        if {[pin_slack [get_pins $pin_name] max] < $setup_room || [sta::worst_slack -min] < $hold_floor - 0.5} {
          undo_insert $name
          break
        }
        incr count
        lappend inserted $name
        lappend touched [$net getName] ${name}_net
      }
    }
    set slack [pin_slack $endpoint min]
    if {$slack < $target} {
      lappend left [format "%s %.1f ps against %.1f ps" $endpoint_name $slack $target]
    }
    if {$slack != $before} {
      puts $report [format "hold: %s from %.1f ps to %.1f ps against %.1f ps" $endpoint_name $before $slack $target]
    }
  }
  puts $report "hold: [llength $inserted] delay cells"
  foreach line $left { puts $report "hold: left $line" }
  return [list $inserted $touched $left]
}

# Hold swaps on cells shared with setup-critical paths
# flat_hold_swaps stops where the next slower cell of a hold path would take setup below its
# floor: the clean build of flow 4c7e899 left u_ingress.blocks_left_q[1] at -0.8 ps flat at FF
# from w_type, because its path shares _11768_ and _11769_ with the w_type setup paths into
# u_ingress.unready_q[3]. Two more moves need no wire: the capturing flop's own Vt (its hold
# time is shorter at SLVT, and its setup time too), and, where a slower cell on the hold path
# costs setup, faster twins for the cells of the setup path that are not on the hold path.
# Each move is judged after its allowance, a recovery swap is taken back when it takes hold
# below its floor, and a trade that cannot restore the setup floor is taken back whole.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { lappend cells [get_full_name [get_cells -of_objects $pin]] }
  }
  return $cells
}

proc worst_allowed_slack {check margin} {
  return [lindex [worst_allowed $check $margin] 1]
}

# Faster twins on the worst setup paths, off the cells in keep, until setup after its allowance
# is back at setup_floor; returns {swapped cells and their old masters} or "" when it falls short
proc recover_setup {report keep setup_margin setup_floor hold_floor {given_up {}}} {
  set undo {}
  set tried {}
  for {set step 0} {$step < 8} {incr step} {
    lassign [worst_allowed max $setup_margin] path slack
    if {$path eq "" || $slack >= $setup_floor} { return [list ok $undo] }
    set candidate ""
    set candidate_delay 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {$previous ne "" && [get_property $pin direction] eq "output" && $name ni $keep && $name ni $tried
          && ![is_spare $name]
          && [regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]
          && [get_lib_cells -quiet */${base}_ASAP7_75t_SL] ne ""
          && ![regexp {^(SDF|DLL|ICG|DFF)} $master]
          && $arrival - $previous > $candidate_delay} {
        set candidate $cell
        set candidate_master $master
        set candidate_base $base
        set candidate_delay [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    if {$candidate eq ""} break
    set name [get_full_name $candidate]
    lappend tried $name
    replace_cell $candidate ${candidate_base}_ASAP7_75t_SL
    if {[lindex [worst_allowed min $hold_floor [dict keys $given_up]] 1] < $hold_floor || ![set_aside_holds $given_up]} {
      replace_cell $candidate $candidate_master
      continue
    }
    lappend undo $name $candidate_master
    puts $report [format "hold trade: %s %s to SL for setup, %.1f ps on a path of %.1f ps after its allowance" \
      $name $candidate_master $candidate_delay $slack]
  }
  if {[worst_allowed_slack max $setup_margin] >= $setup_floor} { return [list ok $undo] }
  for {set i [expr {[llength $undo] - 2}]} {$i >= 0} {incr i -2} {
    replace_cell [get_cells [lindex $undo $i]] [lindex $undo [expr {$i + 1}]]
  }
  return [list short {}]
}

proc flat_hold_trades {report hold_target setup_margin} {
  set setup_floor [expr {min([worst_allowed_slack max $setup_margin], $setup_margin)}]
  set moves 0
  set tried {}
  set given_up {}
  for {set round 0} {$round < 20} {incr round} {
    lassign [worst_allowed min $hold_target [dict keys $given_up]] worst before
    if {$worst eq "" || $before >= $hold_target} break
    set extra [allowance $worst min]
    set endpoint [get_property $worst endpoint]
    set endpoint_name [get_full_name $endpoint]
    set keep [path_cells $worst]
    set flop [get_cells -of_objects $endpoint]
    lappend keep [get_full_name $flop]
    # Candidates: the capturing flop's other Vt twins, then each cell of the path to its slower twin
    set candidates {}
    set flop_master [get_property $flop ref_name]
    if {![is_spare [get_full_name $flop]] && [regexp {^((SDF|DFF)[^_]*_ASAP7_75t)_(SL|L|R)$} $flop_master -> base]} {
      foreach vt {SL L R} {
        if {"${base}_$vt" ne $flop_master && [get_lib_cells -quiet */${base}_$vt] ne ""} {
          lappend candidates [get_full_name $flop] ${base}_$vt
        }
      }
    }
    foreach name [lrange $keep 0 end-1] {
      if {[is_spare $name]} continue
      set master [get_property [get_cells $name] ref_name]
      if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        set slower ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
        if {[get_lib_cells -quiet */$slower] ne ""} { lappend candidates $name $slower }
      }
    }
    set moved 0
    foreach {name new} $candidates {
      if {"$name $new" in $tried} continue
      lappend tried "$name $new"
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      replace_cell $cell $new
      set after [get_property $endpoint slack_min]
      if {![string is double -strict $after] || $after - $extra <= $before + 0.2} {
        replace_cell $cell $master
        continue
      }
      set after [expr {$after - $extra}]
      set hold_floor [expr {min([lindex [worst_allowed min $hold_target [dict keys $given_up]] 1], $hold_target)}]
      if {$hold_floor < $before || ![set_aside_holds $given_up]} {
        replace_cell $cell $master
        continue
      }
      lassign [recover_setup $report $keep $setup_margin $setup_floor $hold_floor $given_up] verdict recovery
      if {$verdict ne "ok"} {
        replace_cell $cell $master
        puts $report "hold trade: $name kept as $master, setup after its allowance not restored"
        continue
      }
      puts $report [format "hold trade: %s %s to %s, %.1f ps to %.1f ps at %s, with %d setup swaps" \
        $name $master $new $before [expr {[get_property $endpoint slack_min] - $extra}] $endpoint_name \
        [expr {[llength $recovery] / 2}]]
      incr moves [expr {1 + [llength $recovery] / 2}]
      set moved 1
      break
    }
    if {!$moved} {
      puts $report [format "hold trade: nothing left on the path to %s, %.1f ps after its allowance" $endpoint_name $before]
      dict set given_up $endpoint_name [list $before $extra]
    }
  }
  return $moves
}
