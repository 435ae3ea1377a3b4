# wga_top timing ECO on the routed and trimmed top: Vt swaps for setup, delay cells for hold, incremental route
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

# Flat-timing allowances
# Sign-off times each tile by its timing model, and the project's flat timing reads the
# tiles' netlists; the ECO keeps room for both, since two differences bind (fourth run):
# - The port budgets count from the register nearest the mean clock arrival. Flat, that mean
#   takes in the tiles' flops as well, 46,332 of 50,721, so the reference moves from the
#   register chosen here to the whole mean: flat hold read -3.4 ps at FF from w_valid into
#   u_ingress.blocks_left_q[1], which met by 9.8 ps here (reference 13.2 ps apart).
# - The tile's timing model is written at a step on clk, but the tile trunk gives the clk pin
#   49 to 81 ps of transition, which delays the tile's flops by its clock insertion model's
#   difference (flow/tile/clock_model.tcl): 14 ps at SS, so tile outputs launch that much
#   later (flat setup read -5.2 ps out of a tile), and at FF the tile's inputs capture later.
# Each allowance takes 5 ps more than its model, which fell short on the fourth run's final:
# 9.0 ps predicted where the two timings read 13.2 ps apart (hold from w_type), and 15.9 ps
# where they read 20.1 ps apart (setup from tile 0_2's scan_out).
set flat_spare 5.0
source [file join [file dirname [info script]] tree.tcl]
source [file join [file dirname [info script]] balance.tcl]
proc tile_flops {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {over (\d+) flop clock pins} $text -> count]} { error "no flop count in $file" }
  return $count
}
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
  foreach pin [tile_pins] {
    set slew [pin_transition $pin $corner]
    set launch [expr {$launch + [tile_insertion_at $corner $slew] - [tile_insertion_at $corner 0]}]
  }
  set tile_late($corner) [expr {$launch / [llength [tile_pins]]}]
  puts $report [format "allowance %s: top flops' mean %.1f ps, tiles' flops %.1f ps, flat mean %.1f ps, budget reference %s %.1f ps; tile clock %.1f ps later than its model" \
    $corner $top_mean $tiles_mean $flat_mean $reference_pin [pin_arrival $reference_pin $corner] $tile_late($corner)]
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
  } else {
    if {$from eq "port"} { set extra [expr {$extra + max(0.0, $::port_shift(fast)) + $spare}] }
    if {$to eq "port"} { set extra [expr {$extra + max(0.0, -$::port_shift(fast)) + $spare}] }
    if {$to eq "tile"} { set extra [expr {$extra + $::tile_late(fast) + $spare}] }
  }
  return $extra
}

# The path with the least slack after its allowance, and that slack: {path slack}
proc worst_allowed {check margin} {
  set reach [expr {$margin + 40.0}]
  set worst ""
  set worst_slack 1e9
  foreach path [find_timing_paths -path_delay $check -slack_max $reach -group_path_count 3000 -endpoint_path_count 1] {
    set slack [expr {[get_property $path slack] - [allowance $path $check]}]
    if {$slack < $worst_slack} {
      set worst $path
      set worst_slack $slack
    }
  }
  return [list $worst $worst_slack]
}

# Threshold-voltage swaps
# The slowest cell of the worst path goes to its SLVT twin, which has the same layout, so no
# wire moves. A swap that takes hold below its floor is taken back.
set setup_margin 3
set hold_target 2
set hold_floor [expr {min([sta::worst_slack -min], $hold_target)}]
set tried {}
for {set swaps 0} {$swaps < 200} {incr swaps} {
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
    puts $report "setup: no cell left to swap on the path to [get_full_name [get_property $worst endpoint]]"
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
  puts $report [format "setup: %s %s to SL, %.1f ps on a path of %.1f ps after its allowance" $name $candidate_master \
    $candidate_delay $worst_slack]
}

# Threshold-voltage swaps for hold
# A cell on a hold miss, the launching flop included, goes to its slower twin (SLVT to LVT, LVT
# to RVT), which has the same layout, so no wire moves and no route is needed. A swap that does
# not help or takes setup below its margin is taken back. Delay cells follow only for what is left.
set hold_tried {}
set hold_swaps 0
set setup_floor [expr {min([sta::worst_slack -max], $setup_margin)}]
for {set round 0} {$round < 50} {incr round} {
  lassign [worst_allowed min $hold_target] worst before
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
    if {$name in $hold_tried || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
    set slower ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
    if {[get_lib_cells -quiet */$slower] eq ""} continue
    lappend hold_tried $name
    replace_cell $cell $slower
    set after [get_property $endpoint slack_min]
    if {[string is double -strict $after]} { set after [expr {$after - $extra}] }
    if {![string is double -strict $after] || $after <= $before + 0.2 || [sta::worst_slack -max] < $setup_floor} {
      replace_cell $cell $master
      continue
    }
    puts $report [format "hold: %s %s to %s, %.1f ps to %.1f ps at %s" $name $master $slower \
      $before $after [get_full_name $endpoint]]
    incr hold_swaps
    set swapped_one 1
    break
  }
  if {!$swapped_one} break
}
puts "eco: $hold_swaps Vt swaps for hold, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Threshold-voltage swaps for slew
# The driver of each pin over its slew limit goes to its faster twin (RVT to LVT, LVT to SLVT),
# which drives harder from the same layout; the fourth run's sign-off found six pins at 322 to
# 339 ps against 320 ps at SS. A swap that takes hold below its floor is taken back.
proc slew_violators {} {
  set file [file join $::top_build reports eco_slew.txt]
  report_check_types -max_slew -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  close $channel
  return [lsort -unique $pins]
}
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
    if {$cell_name in $slew_tried || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
    set faster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]
    if {[get_lib_cells -quiet */$faster] eq ""} continue
    lappend slew_tried $cell_name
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
puts "eco: $slew_swaps Vt swaps for slew, [llength [slew_violators]] pins over the slew limit left"

# Delay cells for hold
# Most misses are inputs into the ingress control registers, which the tree clocks up to
# 100 ps after the port budget's reference at FF. Each gets delay cells in front of the
# latest pin of its path whose setup slack can pay for them, the endpoint first.
proc pin_slack {pin check} {
  set slack [get_property $pin slack_$check]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# insert_buffer refuses extracted parasitics (EST-0104), so the cell goes in by odb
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
# The tile's timing models hold scalar constraints, written at a step input, so a slow
# transition at a tile pin costs time that only flat timing sees: scan_in[1] reached tile
# 0_0's scan_in[2] through about 250 um from its port buffer at 332 ps (359 ps at its worst
# edge) and read +34.3 ps here but -35.6 ps flat, where the tile's first cell took 192 ps
# (fourth run, flow eaeed48). The tile inputs over 240 ps at SS, which leaves the tile's own
# wire room under the cells' 320 ps limit, each get a buffer midway between driver and pin
# (with TOP_ECO_CELLS=1).
set repeater_limit 240.0
set inserted {}
set touched {}
set repeaters 0
set tile_inputs {}
if {$new_cells} {
  set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == wga_tile" *] -filter "direction == input"]
}
foreach pin $tile_inputs {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $repeater_limit} continue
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
  foreach macro [$block getInsts] {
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
  set name eco_repeater_$repeaters
  insert_delay BUFx8_ASAP7_75t_L $iterm $x $y $name
  lappend inserted $name
  lappend touched [$net getName] ${name}_net
  incr repeaters
  puts $report [format "repeater: %s for %s, %.0f ps at SS, driven by %s" $name [get_full_name $pin] $slew \
    [[$driver getInst] getName]]
}
puts "eco: $repeaters repeaters on tile inputs"

if {$new_cells} {
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set left {}

# The paths are read before any edit, since an edit frees them
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_target + 40.0}] -group_path_count 3000 -endpoint_path_count 1] {
  set target [expr {$hold_target + [allowance $path min]}]
  if {[get_property $path slack] >= $target} continue
  # A delay cell on a path from a port also keeps the setup room that flat timing needs there
  set setup_room $setup_margin
  if {[endpoint_kind [get_property $path startpoint]] eq "port"} {
    set setup_room [expr {$setup_margin + max(0.0, -$port_shift(slow)) + $flat_spare}]
  }
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm isInputSignal]
        && ![[[$iterm getInst] getMaster] isBlock]} {
      set pins [linsert $pins 0 [get_full_name $pin]]
    }
  }
  lappend misses [list [get_full_name [get_property $path endpoint]] $pins $target $setup_room]
}

foreach miss $misses {
  lassign $miss endpoint_name pin_names target setup_room
  set endpoint [get_pins $endpoint_name]
  foreach pin_name $pin_names {
    if {[pin_slack $endpoint min] >= $target} break
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [[$iterm getInst] getLocation] x y
    for {set count 0} {$count < 4 && [pin_slack $endpoint min] < $target} {incr count} {
      set need [expr {$target - [pin_slack $endpoint min]}]
      set cell [lindex $delay_cells [expr {min(3, int($need / 12.0))}]]
      set name eco_hold_[llength $inserted]
      set net [$iterm getNet]
      insert_delay $cell $iterm $x $y $name
      if {[pin_slack [get_pins $pin_name] max] < $setup_room || [sta::worst_slack -min] < $hold_floor - 0.5} {
        undo_insert $name
        break
      }
      lappend inserted $name
      lappend touched [$net getName] ${name}_net
    }
  }
  set slack [pin_slack $endpoint min]
  if {$slack < $target} {
    lappend left [format "%s %.1f ps against %.1f ps" $endpoint_name $slack $target]
  }
}
puts $report "hold: [expr {[llength $inserted] - $repeaters}] delay cells"
foreach line $left { puts $report "hold: left $line" }
puts "eco: [expr {[llength $inserted] - $repeaters}] delay cells, [llength $left] hold endpoints left"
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
