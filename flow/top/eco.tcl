# wga_top timing ECO on the routed top: Vt swaps for setup, delay cells for hold, incremental route
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# The SPEF goes in before the SDC, because the port budgets take their reference register
# from the tree's arrivals when the SDC is read. Picked on the placement estimate of the third
# run's tree, it moved the west budget by 31 ps: the stage read +5.8 ps where sign-off read
# -25.1 ps. Read in this order, that run's final database gives -25.2 ps.
read_db $top_build/route.odb
read_spef -corner slow $top_build/route.spef
read_spef -corner fast $top_build/route.spef
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Delay cells for hold, unless TOP_ECO_HOLD=0, which leaves only the Vt swaps (no wire moves).
set hold_cells [expr {[info exists ::env(TOP_ECO_HOLD)] ? $::env(TOP_ECO_HOLD) : 1}]
if {$hold_cells} {
  global_route -start_incremental
}
report_top_timing eco_before
puts [format "eco_before: worst hold slack %.1f ps" [sta::worst_slack -min]]
set report [open $top_build/reports/eco_changes.txt w]

# Threshold-voltage swaps
# The slowest cell of the worst path goes to its SLVT twin, which has the same layout, so no
# wire moves. A swap that takes hold below its floor is taken back.
set setup_margin 3
set hold_target 2
set hold_floor [expr {min([sta::worst_slack -min], $hold_target)}]
set tried {}
for {set swaps 0} {$swaps < 200} {incr swaps} {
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
  puts $report [format "setup: %s %s to SL, %.1f ps on a path of %.1f ps" $name $candidate_master \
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
  set worst [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  if {$worst eq "" || [get_property $worst slack] >= $hold_target} break
  set before [get_property $worst slack]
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

if {$hold_cells} {
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set inserted {}
set touched {}
set left {}

# The paths are read before any edit, since an edit frees them
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1] {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm isInputSignal]
        && ![[[$iterm getInst] getMaster] isBlock]} {
      set pins [linsert $pins 0 [get_full_name $pin]]
    }
  }
  lappend misses [list [get_full_name [get_property $path endpoint]] $pins]
}

foreach miss $misses {
  lassign $miss endpoint_name pin_names
  set endpoint [get_pins $endpoint_name]
  foreach pin_name $pin_names {
    if {[pin_slack $endpoint min] >= $hold_target} break
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [[$iterm getInst] getLocation] x y
    for {set count 0} {$count < 4 && [pin_slack $endpoint min] < $hold_target} {incr count} {
      set need [expr {$hold_target - [pin_slack $endpoint min]}]
      set cell [lindex $delay_cells [expr {min(3, int($need / 12.0))}]]
      set name eco_hold_[llength $inserted]
      set net [$iterm getNet]
      insert_delay $cell $iterm $x $y $name
      if {[pin_slack [get_pins $pin_name] max] < $setup_margin || [sta::worst_slack -min] < $hold_floor - 0.5} {
        undo_insert $name
        break
      }
      lappend inserted $name
      lappend touched [$net getName] ${name}_net
    }
  }
  set slack [pin_slack $endpoint min]
  if {$slack < $hold_target} {
    lappend left [format "%s %.1f ps" $endpoint_name $slack]
  }
}
puts $report "hold: [llength $inserted] delay cells"
foreach line $left { puts $report "hold: left $line" }
puts "eco: [llength $inserted] delay cells, [llength $left] hold endpoints left"
} else {
  set inserted {}
  puts $report "hold: no delay cells, since TOP_ECO_HOLD is 0"
  puts "eco: no delay cells, since TOP_ECO_HOLD is 0"
}
close $report

# Incremental route
# The global router took the routed nets at the start. Only the new cells move: every other
# instance is locked while they are legalised.
if {[llength $inserted]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $inserted || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect

  # The router stopped with DRT-1231 (no access point) on an untouched pin beside a new cell
  # (u_egress.acc_q[0]/SE, flow 257c1cd). The wires of every net on the cells within 2 um of
  # a new cell are removed as well, so that the router finds those pins afresh.
  set reach [dbu 2.0]
  foreach name $inserted {
    set box [[$block findInst $name] getBBox]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
          || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -verbose 1 -output_drc $top_build/reports/eco_drc.rpt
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
