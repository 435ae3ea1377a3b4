# wga_top clock tree: the tiles' trunk, the registers and memories balanced to the tiles' flops, repair at both corners
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage $top_build/place.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] tree.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# Tile and memory clocks off the net
# With the tiles on the port's net, the builder puts them and the clock gates on one macro
# tree and pads every branch with delay buffers to the tiles' insertion: the registers
# came out at 814 ps at SS, 68 ps after the tiles' flops. The tiles therefore get a trunk
# of their own, and the memories, which the builder clocked about 150 ps before their
# registers, are hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set memory_clocks {}
set tile_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "wga_tile"} {
    lappend tile_clocks $iterm
  } else {
    lappend memory_clocks $iterm
  }
}
# Memories behind their own clock gates are sinks of the register tree like any register
if {[llength $memory_clocks] ni {0 13} || [llength $tile_clocks] != 12} {
  error "Expected 13 or no memory and 12 tile clock pins on clk, found [llength $memory_clocks] and [llength $tile_clocks]"
}
foreach iterm [concat $memory_clocks $tile_clocks] {
  $iterm disconnect
}

# Register tree
set tree_options {
  -root_buf BUFx12_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  -sink_clustering_enable
  -sink_clustering_size 16
  -sink_clustering_max_diameter 20
  -repair_clock_nets
  -dont_use_dummy_load
}
clock_tree_synthesis {*}$tree_options

# Tree cells in LVT
# repair_clock_nets puts SLVT and RVT repeaters on long tree nets. Their delay scales
# otherwise than the LVT buffers' from SS to FF, so branches drifted apart across corners
# (ingress control registers early at SS and late at FF). Each becomes its LVT twin.
set swapped 0
foreach inst [clock_tree_cells] {
  if {[is_spare [$inst getName]]} continue
  if {[regsub {_ASAP7_75t_(SL|R)$} [[$inst getMaster] getName] {_ASAP7_75t_L} lvt_name]} {
    $inst swapMaster [[ord::get_db] findMaster $lvt_name]
    incr swapped
  }
}
puts "Tree cells swapped to LVT: $swapped"

# Tile trunk
# Built by hand, since the builder's tree over twelve sinks 100 um apart spread their
# arrivals over 170 ps. A root buffer beside the clk pin drives a centre buffer in the
# channel between columns 1 and 2 under the middle row, which drives one buffer for each
# tile row, in the channel below the row, so the outer rows are 97 um from it. Each row
# buffer drives two leaf buffers, which sit midway between two tile pins of the row, so
# every tile pin is 49 um from its leaf and every leaf 99 um from its row buffer. A row
# that still arrives early gets a delay buffer in front of its row buffer.
proc place_buffer {master name x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set rows {}
foreach iterm $tile_clocks {
  lassign [iterm_centre $iterm] x y
  dict lappend rows [format %.3f $y] [list $x $iterm]
}
if {[dict size $rows] != 3} { error "Expected the tile pins in 3 rows, found [dict size $rows]" }

lassign [iterm_centre [lindex [[$block findBTerm clk] getBPins] 0]] clock_x clock_y
set row_keys [lsort -real [dict keys $rows]]
set middle_pins [lsort -real -index 0 [dict get $rows [lindex $row_keys 1]]]
set centre_x [expr {([lindex $middle_pins 0 0] + [lindex $middle_pins 3 0]) / 2}]
set centre_y [expr {[lindex $row_keys 1] - 4.0}]
set trunk_net [new_clock_net clk_trunk]
set trunk_root [place_buffer BUFx16f_ASAP7_75t_L clk_trunk_root $clock_x [expr {$clock_y + 2.0}] \
  [[$block findBTerm clk] getNet] $trunk_net]
set centre_net [new_clock_net clk_trunk_centre]
place_buffer BUFx16f_ASAP7_75t_L clk_trunk_centre $centre_x $centre_y $trunk_net $centre_net
set row_buffers {}
set row 0
foreach y $row_keys {
  set pins [lsort -real -index 0 [dict get $rows $y]]
  if {[llength $pins] != 4} { error "Expected 4 tile pins in the row at $y um" }
  set row_x [expr {([lindex $pins 0 0] + [lindex $pins 3 0]) / 2}]
  set buffer_y [expr {$y - 4.0}]
  set row_net [new_clock_net clk_trunk_row$row]
  lappend row_buffers [place_buffer BUFx16f_ASAP7_75t_L clk_trunk_row$row [expr {$row_x + 2.0}] $buffer_y \
    $centre_net $row_net]
  foreach pair {{0 1} {2 3}} side {west east} {
    lassign $pair first second
    set leaf_x [expr {([lindex $pins $first 0] + [lindex $pins $second 0]) / 2}]
    set leaf_net [new_clock_net clk_trunk_row${row}_$side]
    place_buffer BUFx12_ASAP7_75t_L clk_trunk_row${row}_$side $leaf_x $buffer_y $row_net $leaf_net
    [lindex $pins $first 1] connect $leaf_net
    [lindex $pins $second 1] connect $leaf_net
  }
  incr row
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rows nearer the root get delay buffers in front of their row buffer
proc row_arrival {buffer} {
  set sum 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach pin [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[[[$pin getInst] getMaster] getName] ne "wga_tile"} continue
      set sum [expr {$sum + [pin_arrival "[[$pin getInst] getName]/clk" slow]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
for {set round 0} {$round < 4} {incr round} {
  set arrivals [lmap buffer $row_buffers {row_arrival $buffer}]
  puts "Tile rows at [lmap arrival $arrivals {format %.1f $arrival}] ps"
  set latest [tcl::mathfunc::max {*}$arrivals]
  set moved 0
  foreach buffer $row_buffers arrival $arrivals {
    if {$latest - $arrival < 8.0} continue
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$buffer findITerm A] getNet] getName] \
      -load_pins [get_pins [$buffer getName]/A] -location [list [um $x] [um $y]] \
      -buffer_name clk_trunk_delay_$round -net_name clk_trunk_delay
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

set report [open $top_build/reports/cts_balance.txt w]
proc balance_line {label} {
  set line [format "%-28s tile flops %6.1f / %6.1f ps, registers %6.1f / %6.1f ps (slow / fast)" $label \
    [tile_flop_mean slow] [tile_flop_mean fast] [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
  puts $::report $line
  puts $line
}
balance_line "as built"

# Registers on a net that also feeds other tree cells get a leaf buffer of their own, so
# that padding them does not delay the branch below, and their clock pins see a leaf's
# slew rather than a trunk wire's (u_amax.read_valid_q read 116 ps at TT on a repeater's
# 70 um net)
proc mixed_nets {} {
  set mixed {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set net [$iterm getNet]
    if {[$net getFirstOutput] eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT" && [regexp {^(BUF|INV|ICG)} [[[$other getInst] getMaster] getName]]} {
        dict lappend mixed [$net getName] [get_full_name $pin]
        break
      }
    }
  }
  return $mixed
}
set split 0
dict for {net_name registers} [mixed_nets] {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $registers {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  set count [llength $registers]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net_name -load_pins [get_pins $registers] \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name clk_leaf_split_$split -net_name clk_leaf_split_$split
  incr split
}
if {[dict size [mixed_nets]]} { error "Registers left on tree nets: [dict keys [mixed_nets]]" }
puts $report "leaf buffers split off tree nets: $split"
detailed_placement
estimate_parasitics -placement

# A memory clock gate that drives its macro's clock pins itself sees 25 fF a pin, which gave
# 256 ps of slew at SS on the history memory, so a buffer goes behind it
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  set gated {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend gated [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  dict for {net_name pins} $gated {
    lassign [iterm_centre [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net_name -load_pins [get_pins $pins] \
      -location [list [expr {$x - 3.0}] $y] -buffer_name clk_memory_$memory_buffers -net_name clk_memory_$memory_buffers
    incr memory_buffers
  }
}
puts $report "buffers behind memory clock gates: $memory_buffers"

set leaves [clock_leaves]
set memory_leaves [memory_leaves]
puts $report "register leaves [dict size $leaves], gated memory leaves [dict size $memory_leaves]"
set arrivals [lsort -real [dict values [leaf_arrivals $leaves]]]
set count [llength $arrivals]
puts $report [format "leaves at SS before padding: %.1f, quartiles %.1f %.1f %.1f, 95%% %.1f, latest %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 4}]] [lindex $arrivals [expr {$count / 2}]] \
  [lindex $arrivals [expr {3 * $count / 4}]] [lindex $arrivals [expr {95 * $count / 100}]] [lindex $arrivals end]]
proc latest_leaf {} {
  return [tcl::mathfunc::max {*}[dict values [leaf_arrivals $::leaves]]]
}

# Balance
# Delay buffers go in front of the early side's root, the register tree's or the tile
# trunk's, until the latest leaf is within half a buffer of the tiles' flops at SS, less the
# correlation offset (flow/top/tree.tcl).
# Every earlier leaf is then padded up to them, so the registers do not spread by the
# builder's skew (120 ps at SS before).
set root [register_root]
puts $report "register tree root [$root getName] ([[$root getMaster] getName])"
set delay_cell BUFx4_ASAP7_75t_L
set added 0
set pads 0
# The pads load the branches above them, so the latest leaf can end later than the balance left
# it: in flow 371245b it was 729.8 ps at SS before padding and 743.7 ps after, 18.7 ps after the
# aim, and those leaves (the amax block's gated subtrees) left routing 37 ps after the tiles'
# flops, where the trim's swaps could not reach. When the latest leaf ends more than half a
# buffer after the aim, a second pass balances and pads again.
for {set pass 0} {$pass < 2} {incr pass} {
  set step 20.0
  while {$added < 40} {
    set gap [expr {[tree_target slow] - [latest_leaf]}]
    if {abs($gap) < $step / 2} break
    set early [expr {$gap > 0 ? $root : $trunk_root}]
    set input [clock_input $early]
    lassign [$early getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] \
      -load_pins [get_pins "[$early getName]/[[$input getMTerm] getName]"] \
      -location [list [um $x] [um $y]] -buffer_name clk_balance_$added -net_name clk_balance
    incr added
    estimate_parasitics -placement
    set step [expr {max(5.0, abs($gap - ([tree_target slow] - [latest_leaf])))}]
  }
  puts $report "pass $pass: balance buffers: $added"
  detailed_placement
  estimate_parasitics -placement
  balance_line "pass $pass balanced"

  # Padding in rounds, since each pad also loads the net above it
  for {set round 0} {$round < 3} {incr round} {
    set padded [pad_round $round [expr {$pass ? "p${pass}c$round" : "c$round"}]]
    puts $report "pass $pass padding round $round: $padded buffers"
    incr pads $padded
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
  }
  set over [expr {[latest_leaf] - [tree_target slow]}]
  puts $report [format "pass %d: latest leaf %+.1f ps from the aim at SS" $pass $over]
  if {$over < 11.0} break
}
puts $report "padding buffers: $pads"
foreach corner {slow fast} {
  set arrivals [dict values [leaf_arrivals $leaves $corner]]
  set memory_arrivals [dict values [leaf_arrivals $memory_leaves $corner]]
  puts $report [format "leaves at %s: %.1f to %.1f ps, memories %.1f to %.1f ps, against the tiles' flops at %.1f ps, aimed at %.1f ps" \
    $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals] [tile_flop_mean $corner] [tree_target $corner]]
}
balance_line "padded"

# Memories on the register tree
# Each memory gets a clock buffer of its own beside its clock pins, fed from the nearest
# ungated net of the register tree that arrives at least 60 ps before the registers' mean.
# Delay buffers in front of it then bring the memory's pins to 25 ps before the mean at SS,
# inside the 30 ps window, which saves hold buffers on the memories' inputs (50 ps of hold)
# and gives the 218 ps read more time. Hung straight on a leaf net 100 um away, the pins
# arrived 120 to 190 ps late.
set memory_nets {}
set pending [list $root]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  lappend memory_nets [list $net $inst [pin_arrival "[$inst getName]/[[$output getMTerm] getName]" slow]]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} { lappend pending $load }
  }
}

set register_mean [mean_clock_arrival clk slow]
set memory_target [expr {$register_mean - 25.0}]
set memories {}
foreach iterm $memory_clocks {
  dict lappend memories [$iterm getInst] $iterm
}
set number 0
dict for {memory iterms} $memories {
  lassign [iterm_centre [lindex $iterms 0]] x y
  set best ""
  foreach entry $memory_nets {
    lassign $entry net inst arrival
    if {$arrival > $register_mean - 60.0} continue
    lassign [$inst getLocation] driver_x driver_y
    set distance [expr {abs([um $driver_x] - $x) + abs([um $driver_y] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "No register clock net 60 ps before the mean for [$memory getName]" }
  set memory_net [new_clock_net clk_memory_$number]
  set buffer [place_buffer BUFx8_ASAP7_75t_L clk_memory_$number [expr {$x - 3.0}] $y $best $memory_net]
  foreach iterm $iterms {
    $iterm connect $memory_net
  }
  estimate_parasitics -placement
  set pin "[$memory getName]/[[[lindex $iterms 0] getMTerm] getName]"
  for {set delay 0} {$delay < 10 && [pin_arrival $pin slow] < $memory_target - 10.0} {incr delay} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$buffer findITerm A] getNet] getName] \
      -load_pins [get_pins [$buffer getName]/A] -location [list [expr {$x - 3.0}] $y] \
      -buffer_name clk_memory_delay_${number}_$delay -net_name clk_memory_delay
    estimate_parasitics -placement
  }
  incr number
}
global_connect
estimate_parasitics -placement
foreach iterm $memory_clocks {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $report [format "%-40s on %-24s %6.1f / %6.1f ps" $pin [[$iterm getNet] getName] \
    [pin_arrival $pin slow] [pin_arrival $pin fast]]
}

# Tile pins
foreach pin [tile_pins] {
  puts $report [format "%-40s %6.1f / %6.1f ps" $pin [pin_arrival $pin slow] [pin_arrival $pin fast]]
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage_timing $top_build/reports/cts_before_repair_timing.txt

flush $report
rename_clashing_nets
write_db $top_build/cts_tree.odb

# Setup and hold repair
# Hold keeps 6 ps in hand, because hold at a block's edge reads a few ps worse when the
# whole chip is timed flat. The tree is about 400 ps deep at FF, balanced to the tiles'
# flops, so the 5% derates on both clock branches take up to 40 ps of every hold path
# whose branches part near the root. The repair needed more buffers than its default
# share of the cells (RSZ-0060 at 7,958): it may add up to 60%.
# Most of the hold endpoints are the 1,910 west inputs, whose budget starts at the registers'
# mean arrival, so each needs 50 to 130 ps at FF. The kit's delay cells (HB*xp67), which the
# platform's *xp* pattern bars, give that in one or two cells instead of three to six buffers.
repair_timing -setup -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 6 -max_buffer_percent 60 -verbose
detailed_placement
check_placement -verbose

# Tree and timing figures
estimate_parasitics -placement
balance_line "after repair"
set registers [sta::all_registers -clock_pins]
foreach corner {slow fast} {
  set low 1e9
  set high -1e9
  foreach pin $registers {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set arrival [pin_arrival [get_full_name $pin] $corner]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts $report [format "register arrival %s: %.1f to %.1f ps, mean %.1f ps" $corner $low $high [mean_clock_arrival clk $corner]]
}

# Spare flops
set spare_pins {}
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend spare_pins [$inst getName]/CLK
  }
}
set leaf_pins [concat {*}[dict values [clock_leaves]]]
foreach pin $spare_pins {
  if {$pin ni $leaf_pins} { error "Spare flop clock pin $pin is not on the register tree" }
}
if {[llength $spare_pins]} {
  foreach corner {slow fast} {
    set arrivals [lmap pin $spare_pins {pin_arrival $pin $corner}]
    puts $report [format "spare flops %s: %d at %.1f to %.1f ps" $corner [llength $spare_pins] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $report
report_top_timing cts
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $top_build/reports/cts_hold.txt
report_worst_slack -min >> $top_build/reports/cts_hold.txt
report_clock_skew >> $top_build/reports/cts_hold.txt
puts [format "cts: worst hold slack %.1f ps" [sta::worst_slack -min]]
report_design_area
rename_clashing_nets
write_db $top_build/cts.odb
