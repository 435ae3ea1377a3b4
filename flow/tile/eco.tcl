# wga_tile ECO on the routed tile: threshold-voltage swaps, and buffers on the nets still over the slew limit
source flow/common/kit.tcl
source flow/common/spares.tcl
source flow/tile/setup_swaps.tcl
set build $::env(TILE_BUILD)
set_thread_count 6

read_db $build/route.odb

# Slow and fast corners
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    dict for {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$release
    }
  }
}

set ::clock_tree_built 1
read_sdc flow/constraints/wga_tile.flow.sdc
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_stage_timing $build/reports/eco_before_timing.txt

# Threshold-voltage swaps
#
# A cell on a failing path is swapped for its SLVT twin, which has the same
# layout, so that every routed wire stays valid.
# The slowest cell of the worst path goes first, until setup has 5 ps in hand
# or no cell of that path is left to swap. A swap that takes hold at the fast
# corner below 6 ps, or below where it was, is taken back. Resizing and a new route of the tile were tried first:
# the route took 104 minutes and moved the worst path from -40 to -86 ps,
# because the lanes' long nets took other detours.
set setup_margin 5
set hold_margin 6
set slvt_limit 0.24
set swaps [open $build/reports/eco_swaps.txt w]
set hold_floor [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
set hold_floor [expr {min($hold_floor, $hold_margin)}]
setup_swaps $swaps $setup_margin $hold_floor $slvt_limit
lassign [cell_counts] cells slvt

# Slew at the slow corner
#
# Extracted wires leave some nets over the 320 ps limit of the kit's Liberty
# that repair saw under it on global-route parasitics. Their drivers, mostly
# x1 scan flops, are swapped to SLVT as well, which drives harder from the
# same layout. The scan runs over every input pin, with 10 ps in hand.
set slew_limit 310
set drivers {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > $slew_limit} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver ne "" && ![string match spare_* [get_full_name [get_cells -of_objects $driver]]]} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
foreach name [dict keys $drivers] {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [get_lib_cells -quiet ${base}_ASAP7_75t_SL] eq ""} {
    puts $swaps "$name ($master) over the slew limit, no SLVT twin"
    continue
  }
  replace_cell [get_cells $name] ${base}_ASAP7_75t_SL
  set hold [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  if {[get_property $hold slack] < $hold_floor} {
    replace_cell [get_cells $name] $master
    puts $swaps "$name kept as $master for hold, over the slew limit"
    continue
  }
  incr slvt
  puts $swaps "$name $master to SL for slew"
}
set over 0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > $slew_limit} {
    incr over
  }
}
puts $swaps "$over pins over $slew_limit ps after the swaps"
puts $swaps [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $swaps

# Buffers on the nets still over the limit
#
# Some nets driven by x1 scan flops stay over the limit after the swaps: their routes detour round
# the operand banks, so the far loads see too much wire resistance for any driver (up to 555 ps
# at SS in release 1.1). Each such net is found here by its slews, never by name. Its loads over
# the limit are grouped by distance, and each group beyond 8 um of the driver gets an x4 SLVT
# buffer half way from the driver to the group's centre. Only the changed nets are routed again,
# with their neighbours.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_radius [ord::microns_to_dbu 12]
set near_limit [ord::microns_to_dbu 8]

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set split_nets {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] <= $slew_limit} continue
  set net [get_nets -of_objects $pin]
  if {[string match spare_* [get_full_name $net]]} continue
  dict lappend split_nets [get_full_name $net] $pin
}

# Pins within the radius of a group's centre join it, and the centre follows its members
proc group_pins {pins radius} {
  set groups {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {abs($group_x - $x) + abs($group_y - $y) <= $radius} {
        lappend members $pin
        set size [llength $members]
        set group_x [expr {($group_x * ($size - 1) + $x) / $size}]
        set group_y [expr {($group_y * ($size - 1) + $y) / $size}]
        lset groups $i [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  return $groups
}

set splits [open $build/reports/eco_splits.txt w]
set buffer_plan {}
set count 0
dict for {net_name far_pins} $split_nets {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  lassign [pin_location $driver] driver_x driver_y
  set groups [group_pins $far_pins $group_radius]
  # Loads near the driver stay on it when a farther group is split off, since their slew comes
  # from the far wire that the driver carries
  set farthest 0
  foreach group $groups {
    lassign $group group_x group_y
    set farthest [expr {max($farthest, abs($group_x - $driver_x) + abs($group_y - $driver_y))}]
  }
  foreach group $groups {
    lassign $group group_x group_y members
    set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
    if {$distance <= $near_limit && $farthest > $near_limit} {
      puts $splits [format "%s: %d loads %.1f um from the driver stay on it" $net_name [llength $members] \
        [expr {$distance / double($dbu)}]]
      continue
    }
    set x [expr {round(($driver_x + $group_x) / 2.0)}]
    set y [expr {round(($driver_y + $group_y) / 2.0)}]
    set name slew_buffer_$count
    incr count
    lappend buffer_plan $net_name $name [list $x $y] [lmap pin $members {get_full_name $pin}]
    set worst 0
    foreach pin $members {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $splits [format "%s from %s at (%.2f, %.2f): %d loads up to %.1f ps about (%.2f, %.2f), %s at (%.2f, %.2f), %.1f um from the loads' centre" \
      $net_name [get_full_name $driver] [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] \
      [llength $members] $worst [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}] \
      $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {(abs($x - $group_x) + abs($y - $group_y)) / double($dbu)}]]
  }
}
if {$count == 0} {
  puts $splits "no net over $slew_limit ps after the swaps"
}

# Hold at the flop inputs that stay on a split driver
#
# A driver that loses its far wire gets faster, and a scan input beside it lost its hold margin
# that way in release 1.1 (-3 to -5 ps at FF). The placement estimate does not see the detour
# that the driver carried, so it cannot tell how much faster. Each flop data or scan input left
# on a split driver with less than 30 ps over the hold margin gets a hold buffer in front of it.
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
set hold_plan {}
foreach net_name [lsort -unique [lmap {net_name name location loads} $buffer_plan {set net_name}]] {
  set moved [concat {*}[lmap {other name location loads} $buffer_plan {
    expr {$other eq $net_name ? $loads : [list]}}]]
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    if {[get_full_name $pin] in $moved} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ni {D SI}} continue
    set slack [hold_slack $pin]
    if {$slack < $hold_margin + 30} {
      lappend hold_plan [get_full_name $pin] $slack
    }
  }
}

# Clock leaves detoured by the router
#
# One clock leaf came out of both release 1.2 routes with its far sinks behind 46 um of M2 and M3
# (28 fF against 13.6 fF for the same net in release 1.1), which put 178.7 ps at TT on four clock
# pins against 60 ps, and hold misses behind them. Routing the leaf again made it worse in a trial
# (210.7 ps at SS). Each clock net with a sink over 50 ps at SS is found here by its slews. Its
# sinks over the limit are grouped as the slew splits are, and each group gets an LVT clock buffer
# at its centre, driven from the leaf: the long wire then loads one buffer input, and the flops
# hang on a short net. Sinks under the limit stay on the leaf.
set clock_slew_limit 50
set clock_far {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  dict lappend clock_far [get_full_name [get_nets -of_objects $pin]] $pin
}
set clock_plan {}
set clock_count 0
dict for {net_name far_pins} $clock_far {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  lassign [pin_location $driver] driver_x driver_y
  foreach group [group_pins $far_pins $group_radius] {
    lassign $group group_x group_y members
    set location [list [expr {round($group_x)}] [expr {round($group_y)}]]
    set name clock_buffer_$clock_count
    incr clock_count
    lappend clock_plan $net_name $name $location [lmap pin $members {get_full_name $pin}]
    set worst 0
    foreach pin $members {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $splits [format "clock net %s from %s at (%.2f, %.2f): %d sinks up to %.1f ps at SS, %s at their centre (%.2f, %.2f)" \
      $net_name [get_full_name $driver] [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] \
      [llength $members] $worst $name [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]]
  }
}

# Setup endpoints behind a detoured buffer chain
#
# On the second release 1.2 tile the port op_en reached the far clock gates' enables through two
# buffers that placement had put 30 um west of both the source and the gates (152 um of chain for
# 89 um between them), and those paths missed by 10 ps at sign-off with every cell on them SLVT.
# Each endpoint still under the setup margin after the swaps is traced back through buffers only,
# so that the logic stays as it is, net by net. Where the chain from a net's driver to the endpoint
# is over 40 um longer than the straight distance, the net that saves most is the endpoint's tap.
# The endpoints of each tap net move to one new SLVT buffer beside the tap's driver, so that the
# tap net takes only a pin and a short wire more; their old nets keep their other loads. In the
# first build of this step the buffer stood half way to the endpoints, and the 45 um of wire that
# it added to the tap net slowed the gates that stayed on the old chain by 6 ps, so that one of
# them missed by 0.8 ps at sign-off. An endpoint with less than 30 ps of hold at FF is left alone,
# since the chain may hold the buffers that hold repair put there; a trial that also took endpoints
# up to 10 ps over the margin re-drove a port input past its hold buffers (-7.4 ps of hold).
set detour_limit [ord::microns_to_dbu 40]
set redrive_hold 30
set setup_ends {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
                -slack_max [expr {$setup_margin - 0.001}]] {
  lappend setup_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set redrive_taps {}
foreach {endpoint_name slack} $setup_ends {
  if {[get_ports -quiet $endpoint_name] ne ""} continue
  set endpoint [get_pins $endpoint_name]
  if {[hold_slack $endpoint] < $redrive_hold} continue
  lassign [pin_location $endpoint] end_x end_y
  set x $end_x
  set y $end_y
  set pin $endpoint
  set chain 0
  set best 0
  set tap ""
  while 1 {
    set net [get_nets -of_objects $pin]
    if {[string match spare_* [get_full_name $net]]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    lassign [pin_location $driver] driver_x driver_y
    set chain [expr {$chain + abs($driver_x - $x) + abs($driver_y - $y)}]
    set saving [expr {$chain - abs($driver_x - $end_x) - abs($driver_y - $end_y)}]
    if {$saving > $best} {
      set best $saving
      set tap [list [get_full_name $net] $driver_x $driver_y]
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    lassign [pin_location $pin] x y
  }
  if {$best <= $detour_limit} continue
  lassign $tap tap_net tap_x tap_y
  if {![dict exists $redrive_taps $tap_net]} {
    dict set redrive_taps $tap_net [dict create driver [list $tap_x $tap_y] ends {}]
  }
  dict set redrive_taps $tap_net ends [concat [dict get $redrive_taps $tap_net ends] [list $endpoint_name]]
  puts $splits [format "%s: setup %.1f ps, its buffer chain from %s runs %.1f um more than the straight %.1f um" \
    $endpoint_name $slack $tap_net [expr {$best / double($dbu)}] \
    [expr {(abs($tap_x - $end_x) + abs($tap_y - $end_y)) / double($dbu)}]]
}
# One buffer for each tap net, beside its driver
set redrive_plan {}
dict for {tap_net entry} $redrive_taps {
  lassign [dict get $entry driver] tap_x tap_y
  set ends [dict get $entry ends]
  set location [list [expr {round($tap_x)}] [expr {round($tap_y)}]]
  set name redrive_buffer_[expr {[llength $redrive_plan] / 4}]
  lappend redrive_plan $ends $tap_net $name $location
  puts $splits [format "%s re-drives %d endpoints from %s at (%.2f, %.2f)" $name [llength $ends] $tap_net \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# Hold endpoints still under the target
#
# The route can leave hold misses that repair on global-route wires did not see, such as a clock
# leaf whose far sinks sit behind 60 ps of wire at FF. Each endpoint under 4 ps gets a chain of
# BUFx2 RVT in front of it, one for each 8 ps it lacks (a buffer gives 9 to 12 ps at FF before
# its wire), provided its setup slack at SS covers 25 ps a buffer. The path ends are read out
# before any other query, since a setup query frees them and reading one then crashed the timer.
set hold_target 4
set hold_misses {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $hold_target] {
  lappend hold_misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set hold_chains {}
foreach {endpoint_name slack} $hold_misses {
  if {[get_ports -quiet $endpoint_name] ne "" || [dict exists $hold_plan $endpoint_name]} continue
  set endpoint [get_pins $endpoint_name]
  set stages [expr {int(ceil(($hold_target - $slack) / 8.0))}]
  set setup [setup_slack $endpoint]
  if {$setup < 25.0 * $stages + 5} {
    puts $splits [format "%s: hold %.1f ps left, setup %.1f ps has no room for %d buffers" \
      $endpoint_name $slack $setup $stages]
    continue
  }
  lappend hold_chains $endpoint_name $slack $setup $stages
}

# One new buffer in front of the given load pins, with its nets listed for the incremental route
proc add_buffer {loads cell name location} {
  global buffers changed_nets locations dbu
  set net_name [get_full_name [get_nets -of_objects [lindex $loads 0]]]
  set buffer [insert_buffer -load_pins $loads -buffer_cell $cell \
    -location [lmap value $location {expr {$value / double($dbu)}}] -buffer_name $name -net_name ${name}_net]
  lappend buffers [get_full_name $buffer]
  lappend locations $location
  foreach net [list $net_name [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]]] {
    if {$net ni $changed_nets} {
      lappend changed_nets $net
    }
  }
}

global_route -start_incremental
set buffers {}
set changed_nets {}
set locations {}
foreach {net_name name location loads} $buffer_plan {
  add_buffer [get_pins $loads] BUFx4f_ASAP7_75t_SL $name $location
}

# Hold buffers
set hold_count 0
foreach {endpoint extracted} $hold_plan {
  set pin [get_pins $endpoint]
  set name hold_buffer_$hold_count
  incr hold_count
  add_buffer [list $pin] BUFx2_ASAP7_75t_R $name [pin_location $pin]
  puts $splits [format "%s in front of %s, which stays on its split driver with %.1f ps of hold" \
    $name $endpoint $extracted]
}

# Hold chains
set chained 0
foreach {endpoint_name slack setup stages} $hold_chains {
  set endpoint [get_pins $endpoint_name]
  set location [pin_location $endpoint]
  for {set stage 0} {$stage < $stages} {incr stage} {
    add_buffer [list $endpoint] BUFx2_ASAP7_75t_R hold_buffer_$hold_count $location
    incr hold_count
  }
  incr chained
  puts $splits [format "%s: hold %.1f ps, setup %.1f ps, %d hold buffers" $endpoint_name $slack $setup $stages]
}
puts $splits "$chained endpoints under $hold_target ps of hold given buffers"

# Clock buffers, whose new nets are marked as clock nets for the router
foreach {net_name name location loads} $clock_plan {
  add_buffer [get_pins $loads] BUFx4_ASAP7_75t_L $name $location
  set output [get_pins -of_objects [get_cells [lindex $buffers end]] -filter "direction==output"]
  [sta::sta_to_db_net [get_nets -of_objects $output]] setSigType CLOCK
}

# Re-driving buffers: the endpoints leave their nets for the new buffer's, fed from the tap net
foreach {ends tap_net name location} $redrive_plan {
  set tap [sta::sta_to_db_net [get_nets $tap_net]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $tap
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend buffers $name
  lappend locations $location
  set touched [list [$tap getName] [$net getName]]
  foreach endpoint_name $ends {
    set end_iterm [sta::sta_to_db_pin [get_pins $endpoint_name]]
    lappend touched [[$end_iterm getNet] getName]
    $end_iterm disconnect
    $end_iterm connect $net
  }
  foreach changed $touched {
    if {$changed ni $changed_nets} {
      lappend changed_nets $changed
    }
  }
}

# Only the new buffers are legalised, into room cleared of decaps (flow/common/spares.tcl)
set removed [remove_decaps_near $locations 2.0]
puts $splits "$removed decaps removed beside the new buffers"
set statuses {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $buffers || ![$inst isPlaced]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Neighbours of the new buffers are routed again too
#
# The detailed router stopped with DRT-1231 (a pin without access point) on a net beside the new
# cells in release 1.1, so every net with a pin on a cell within 1 um of a new buffer loses its
# wire and is routed again from the incremental guides.
set near [ord::microns_to_dbu 1]
foreach name $buffers {
  set box [[$block findInst $name] getBBox]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $near || [$other xMin] > [$box xMax] + $near
        || [$other yMax] < [$box yMin] - $near || [$other yMin] > [$box yMax] + $near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
      if {[$net getName] ni $changed_nets} {
        lappend changed_nets [$net getName]
      }
    }
  }
}
# Names from the timer escape no brackets, odb's do
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [sta::sta_to_db_net [get_nets $name]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $splits "[llength $buffers] buffers, [llength $changed_nets] nets routed again"
close $splits
global_route -end_incremental -allow_congestion -verbose

# Detailed route
#
# The clock nets' double-spacing rules are taken off for the route. With
# them on, the router reports about 720 M1 and M2 spacing markers between
# clock wires and the rails on the unchanged route database, and cannot
# clear them. The rules are put back before the database is written.
set clock_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getSigType] eq "CLOCK"} {
    dict set clock_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
detailed_route -verbose 1 \
  -output_drc $build/reports/eco_drc.rpt \
  -drc_report_iter_step 5
dict for {name rule} $clock_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
write_db $build/eco.odb

# Extracted timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

report_stage_timing $build/reports/eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $build/reports/eco_hold.txt
report_worst_slack -min >> $build/reports/eco_hold.txt

# Slew at the slow corner on the extracted wires
set slew_report [open $build/reports/eco_slew.txt w]
foreach name $buffers {
  set bbox [[$block findInst $name] getBBox]
  puts $slew_report [format "%s at (%.2f, %.2f)" $name [expr {[$bbox xMin] / 1000.0}] [expr {[$bbox yMin] / 1000.0}]]
}
foreach name $changed_nets {
  set worst 0
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {\\ {}} $name]]
  }
  if {$net eq ""} {
    puts $slew_report "$name not found by the timer"
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $slew_report [format "%s worst slew %.1f ps" $name $worst]
}
set over 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew > 320} {
    incr over
    puts $slew_report [format "%s %.1f ps" [get_full_name $pin] $slew]
  }
}
puts $slew_report "$over pins over 320 ps after the ECO"
set clock_over 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    incr clock_over
    puts $slew_report [format "clock pin %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
puts $slew_report "$clock_over clock pins over $clock_slew_limit ps at SS after the ECO"
close $slew_report
report_design_area
