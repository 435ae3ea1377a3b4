# wga_top placement: timing-driven global placement, scan stitch, repeaters, legalisation, spare groups
source [file join [file dirname [info script]] setup.tcl]
load_stage $top_build/floorplan.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
# Fences keep the logic of each strip in its strip through global placement. Hard copies of
# the channels' soft blockages then push what is left in a channel out to the nearest strip
# in a first legalisation, and are taken away for the repeaters. No blockage may exist
# during global placement, not even the soft ones: it counts their area into every fence
# and then diverges (GPL-0304). The channels' soft blockages are therefore lifted for it
# and put back. A target density of 0.6 lets the W0 banks spread along the west pins.
# Placement is not timing driven: with fences, the virtual repair of the timing-driven
# passes stops on a buffer it has just made (RSZ-2008), and the fences already decide what
# the timing-driven passes did.

# Fences
# The ingress and the configuration go to the west strip, the collection, slots, amax and
# egress to the east strip and the status to the east end of the north band, where its pins
# are. Unfenced, the placer pulled five op_valid flops east to the slots' logic (-99 ps).
# Flops and clock gates keep their module's name, the logic between them does not. A gate
# joins the strip of the named cells and ports around its cone. Cones are built by joining
# each gate to the gates it drives, but not through buffers, inverters or nets of more than
# eight loads, since the reset and the enables branch to every strip. A cone that touches
# two strips stays free, and so does one with no strip of its own or of its neighbours.
set module_strip {u_ingress west u_config west u_collect east u_slots east u_amax east u_egress east u_status north}

proc cone_root {name} {
  upvar #0 cone_parent parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

proc named_strip {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "wga_tile" ? "" : "east"}]
  }
  if {[regexp {^(u_[a-z]+)\.} [$inst getName] -> module] && [dict exists $::module_strip $module]} {
    return [dict get $::module_strip $module]
  }
  return ""
}

proc port_strip {name} {
  foreach {pattern strip} {w_* west e_* east st_* north} {
    if {[string match $pattern $name]} { return $strip }
  }
  return ""
}

array unset cone_parent
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^u_[a-z]+\.} [$inst getName]] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TAP)} [$master getName]]} continue
  set cone_parent([$inst getName]) [$inst getName]
  lappend gates $inst
}

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND CLOCK}} { lappend signal_nets $net }
}
foreach net $signal_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![info exists cone_parent($name)]} continue
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $name }
  }
  if {$driver eq "" || [llength $loads] > 8 || [regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} continue
  foreach load $loads {
    set a [cone_root [$driver getName]]
    set b [cone_root $load]
    if {$a ne $b} { set cone_parent($a) $b }
  }
}

# Strips that each cone touches, and the cones that share a net with it
set cone_strips {}
set cone_neighbours {}
foreach net $signal_nets {
  set strips {}
  set roots {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists cone_parent([$inst getName])]} {
      lappend roots [cone_root [$inst getName]]
    } else {
      set strip [named_strip $inst]
      if {$strip ne ""} { lappend strips $strip }
    }
  }
  foreach bterm [$net getBTerms] {
    set strip [port_strip [$bterm getName]]
    if {$strip ne ""} { lappend strips $strip }
  }
  set roots [lsort -unique $roots]
  foreach root $roots {
    foreach strip $strips { dict set cone_strips $root $strip 1 }
    foreach other $roots { if {$other ne $root} { dict set cone_neighbours $root $other 1 } }
  }
}
set cone_strip {}
dict for {root strips} $cone_strips {
  if {[dict size $strips] == 1} { dict set cone_strip $root [lindex [dict keys $strips] 0] }
}
foreach pass {1 2} {
  foreach inst $gates {
    set root [cone_root [$inst getName]]
    if {[dict exists $cone_strip $root] || [dict exists $cone_strips $root] || ![dict exists $cone_neighbours $root]} continue
    set strips {}
    foreach other [dict keys [dict get $cone_neighbours $root]] {
      if {[dict exists $cone_strip $other]} { dict set strips [dict get $cone_strip $other] 1 }
    }
    if {[dict size $strips] == 1} { dict set cone_strip $root [lindex [dict keys $strips] 0] }
  }
}

set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wga_tile"} { lappend tile_boxes [$inst getBBox] }
}
set tile_left [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box xMin}]]
set tile_right [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]]
set tile_top [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]
set die [$block getDieArea]

# The east fence ends at the memories' west edge, where the history memory has its pins.
# Global placement takes a fence's bounding box and counts no fixed cell in it, so with the
# fence up to the die's edge the amax logic spread over the memory at the target density,
# and legalisation then packed it at full density into the 10 um in front of the pins
# (release 1.1: 126 of the 157 wire overflows at global route, on M4 and M6 there).
set memory_left [$die xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "wga_tile"} {
    set memory_left [expr {min($memory_left, [[$inst getBBox] xMin])}]
  }
}

# The north fence takes the band's east end, 60 um wide under the status pins, and leaves
# the rest of the band to the free cells.
set fence_boxes [list \
  west [list [$die xMin] [$die yMin] $tile_left [$die yMax]] \
  east [list $tile_right [$die yMin] $memory_left [$die yMax]] \
  north [list [expr {$tile_right - [dbu 60]}] $tile_top $tile_right [$die yMax]]]
set fence_groups {}
foreach {strip box} $fence_boxes {
  set region [odb::dbRegion_create $block $strip]
  odb::dbBox_create $region {*}$box
  dict set fence_groups $strip [odb::dbGroup_create $region $strip]
}
set fenced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAP* [$master getName]]} continue
  set name [$inst getName]
  if {[info exists cone_parent($name)]} {
    set root [cone_root $name]
    set strip [expr {[dict exists $cone_strip $root] ? [dict get $cone_strip $root] : ""}]
  } else {
    set strip [named_strip $inst]
  }
  if {$strip eq ""} { set strip free }
  dict incr fenced $strip
  if {$strip ne "free"} { [dict get $fence_groups $strip] addInst $inst }
}
dict for {strip count} $fenced { puts "Fence $strip: $count cells" }

set channel_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -density 0.6 -pad_left 1 -pad_right 1

# The fences go before legalisation, which takes many minutes over large groups, and
# the repair buffers later join no group and would be pushed out of the strips.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
set channel_holds {}
foreach box $channel_boxes {
  [odb::dbBlockage_create $block {*}$box] setSoft
  lappend channel_holds [odb::dbBlockage_create $block {*}$box]
}
# cells left in the middle of a long channel move up to a tile's width to the nearest strip
detailed_placement -max_displacement 200
foreach blockage $channel_holds {
  odb::dbBlockage_destroy $blockage
}
write_db $top_build/place_global.odb

# Scan chains
# Top chain i continues from chain 2(i mod 2) + 1 of tile i div 2, which the RTL ties
# straight to scan_out[i], through a share of the top's flops to scan_out[i]. The common
# scan_stitch starts each chain at a port, so for the stitch each tile pin drives a net of
# its own, lent to the port scan_in[i] and handed back afterwards. Chains are listed by
# tile column, so the stitch's strips from west to east follow the tiles they leave.
set chain_order {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend chain_order [list [expr {($chain / 2) % 4}] $chain]
}
set chain_starts {}
set chain_ends {}
set scan_in_nets {}
foreach entry [lsort -integer -index 0 $chain_order] {
  set chain [lindex $entry 1]
  set tile [expr {$chain / 2}]
  set tile_pin "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  set driver [lindex $drivers 0]
  if {[llength $drivers] != 1 || [[[$driver getInst] getMaster] getName] ne "wga_tile"
      || [[$driver getMTerm] getName] ne $tile_pin
      || [tile_index [$driver getInst]] != $tile} {
    error "scan_out\[$chain\] is not driven by $tile_pin of tile $tile alone"
  }
  set start_net [odb::dbNet_create $block "top_chain_start_$chain"]
  $driver disconnect
  $driver connect $start_net
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  dict set scan_in_nets $chain [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $start_net
  lappend chain_starts "scan_in\[$chain\]"
  lappend chain_ends "scan_out\[$chain\]"
}
# A top chain ends on a flop, not a lockup latch: a latch would launch scan_out at the
# falling edge, after the functional output budget. The tester samples the port directly.
scan_stitch $chain_starts $chain_ends "" 10.0 $top_build/reports/scan_chains.txt
dict for {chain net} $scan_in_nets {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  $scan_in disconnect
  $scan_in connect $net
}

# Each chain now runs from its tile pin into one scan flop and leaves from its last flop,
# and each scan_in port is back on its tile. The stitch report names the lent port as the
# start, so the real start is added to it.
set chain_report [open $top_build/reports/scan_chains.txt a]
puts $chain_report "\nchain starts (the stitch above names scan_in\[i\], lent for the stitch)"
for {set chain 0} {$chain < 24} {incr chain} {
  set start_net [$block findNet "top_chain_start_$chain"]
  set loads {}
  set drivers {}
  foreach iterm [$start_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
  }
  if {[llength $drivers] != 1 || [llength $loads] != 1 || [[$loads getMTerm] getName] ne "SI"
      || [llength [$start_net getBTerms]] != 0} {
    error "top chain $chain does not run from one tile pin into one scan flop"
  }
  set end_driver {}
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend end_driver [[[$iterm getInst] getMaster] getName] }
  }
  if {[llength $end_driver] != 1 || ![string match SDFH* [lindex $end_driver 0]]} {
    error "scan_out\[$chain\] is not driven by its last scan flop alone"
  }
  set tile_loads {}
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    lappend tile_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $tile_loads] != 1 || ![string match "u_tile_*/scan_in*" [lindex $tile_loads 0]]} {
    error "scan_in\[$chain\] does not reach its tile alone: $tile_loads"
  }
  set driver [lindex $drivers 0]
  puts $chain_report "top chain $chain: from [[$driver getInst] getName]/[[$driver getMTerm] getName] to scan_out\[$chain\]"
}
close $chain_report
global_connect

# Repeaters
# The broadcast from W0 runs up to about 500 um to the tiles' inputs, so long nets get a
# repeater at least every 100 um. The channels' blockages are soft and take them.
set placed_logic {}
foreach inst [$block getInsts] { dict set placed_logic [$inst getName] 1 }
# Every port meets a buffer first, for the sign-off's electrical check
buffer_ports -inputs -outputs
set cells_before_repair {}
foreach inst [$block getInsts] { dict set cells_before_repair [$inst getName] 1 }
estimate_parasitics -placement
repair_design -max_wire_length 100

# Repeater chains over tile columns 0 and 1 and between the tile rows
# repair_design and repair_timing put the activation chains' repeaters on their Steiner
# trunks. These run just above the tiles in the north band, so in release 1.1 every wire
# there ran in its bottom 17 um and M4 overflowed where the vias of the M5 straps cut it.
# The trunks in the channels between the tile rows bunch in the same way. After each of the
# two repairs, every chain of repeaters in such an area moves, whole, to a row of its own,
# in the order of the chains' heights: in the band over columns 0 and 1 over its lower half,
# in a channel over its whole height. Port buffers stay where buffer_ports put them.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tile_columns [lsort -integer -unique [lmap box $tile_boxes {$box xMin}]]
set band_middle [expr {($tile_top + [$core yMax]) / 2 - $row_height}]
set spread_areas [list [list $tile_left $tile_top [lindex $tile_columns 2] [$core yMax] $tile_top $band_middle]]
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 > $y1 - $y0 && $y0 > [$core yMin]} {
    lappend spread_areas [list $x0 $y0 $x1 $y1 $y0 [expr {$y1 - $row_height}]]
  }
}

proc spread_chains {x0 y0 x1 y1 low high} {
  global block cells_before_repair core row_height
  set repeaters {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before_repair [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { dict set repeaters [$inst getName] $inst }
  }
  set chains {}
  set chained {}
  dict for {name inst} $repeaters {
    if {[dict exists $chained $name]} continue
    dict set chained $name 1
    set chain {}
    set queue [list $inst]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lappend chain $current
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $repeaters $other_name] && ![dict exists $chained $other_name]} {
            dict set chained $other_name 1
            lappend queue [$other getInst]
          }
        }
      }
    }
    set height [tcl::mathop::+ {*}[lmap inst $chain {lindex [$inst getLocation] 1}]]
    lappend chains [list [expr {double($height) / [llength $chain]}] [[lindex $chain 0] getName] $chain]
  }
  set chains [lsort -real -index 0 [lsort -index 1 $chains]]
  set first_row [expr {int(ceil(double($low - [$core yMin]) / $row_height))}]
  set level_rows [expr {int(($high - [$core yMin]) / $row_height) - $first_row + 1}]
  set levels [llength $chains]
  set rank 0
  foreach chain $chains {
    set row [expr {$first_row + round(double($rank) * ($level_rows - 1) / max(1, $levels - 1))}]
    foreach inst [lindex $chain 2] {
      $inst setLocation [lindex [$inst getLocation] 0] [expr {[$core yMin] + $row * $row_height}]
    }
    incr rank
  }
  puts [format "Repeaters in %.1f %.1f %.1f %.1f um: %d in %d chains, from %.2f to %.2f um" \
    [um $x0] [um $y0] [um $x1] [um $y1] [dict size $repeaters] $levels [um $low] [um $high]]
}

foreach area $spread_areas { spread_chains {*}$area }
detailed_placement

# Setup repair on the placed wires, sizing and rebuffering the repeater chains
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
foreach area $spread_areas { spread_chains {*}$area }
detailed_placement
check_placement -verbose

# Cells from the netlist that ended in a channel; repeaters may
set channel_cells 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![dict exists $placed_logic [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr channel_cells
      puts "Logic in a channel: [$inst getName] [$master getName]"
    }
  }
}
puts "Netlist cells in the channels: $channel_cells"

# Spare groups
# One group about every 40 um along the west strip, the north band and the east strip, each at
# the middle of the free rows across its strip. The channels get none, and neither does the
# north band over tile columns 0 and 1, where the activation wires turn down onto M7. The spare
# flops join clk here, so the tree stage clocks and pads them like the other registers.

# Middle of the longest stretch of row at height y between low and high (dbu)
proc free_middle {y low high} {
  set longest 0
  set middle ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set start [expr {max([$box xMin], $low)}]
    set end [expr {min([$box xMax], $high)}]
    if {$end - $start > $longest} {
      set longest [expr {$end - $start}]
      set middle [expr {($start + $end) / 2}]
    }
  }
  if {$middle eq ""} { error "No free row at [um $y] um between [um $low] and [um $high] um" }
  return $middle
}

set spare_points {}
foreach {strip low high} [list w [$core yMin] [$core yMax] n [lindex $tile_columns 2] $tile_right \
                            e [$core yMin] [$core yMax]] {
  set count [expr {max(1, round(double($high - $low) / [dbu 40.0]))}]
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {int(round($low + ($high - $low) * ($k + 0.5) / $count))}]
    switch $strip {
      w { set x [free_middle $along [$core xMin] $tile_left]; set y $along }
      n { set x $along; set y [expr {($tile_top + [$core yMax]) / 2}] }
      e { set x [free_middle $along $tile_right [$core xMax]]; set y $along }
    }
    lappend spare_points [list $strip$k [um $x] [um $y]]
  }
}

# Each point on a row, clear of the channels
foreach point $spare_points {
  lassign $point label x y
  set x [dbu $x]
  set y [dbu $y]
  set free 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set free 1 }
  }
  foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set free 0 }
  }
  if {!$free} { error "Spare group $label at [um $x] [um $y] um is not on a free row" }
}
set spare_cells [insert_spare_groups $spare_points [[$block findBTerm clk] getNet] $top_build/reports/spares.txt]

# Every spare cell near its point and out of the channels, and the register farthest from a group
set group_centres {}
foreach point $spare_points {
  lassign $point label x y
  set reach 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach {role master tie} $::spares::contents {
    set inst [$block findInst spare_${label}_$role]
    set box [$inst getBBox]
    set reach [expr {max($reach, abs([um [$box xMin]] - $x) + abs([um [$box yMin]] - $y))}]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    foreach channel $channel_boxes {
      lassign $channel x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        error "Spare cell [$inst getName] lies in a channel"
      }
    }
  }
  set count [expr {[llength $::spares::contents] / 3}]
  lappend group_centres [list $label [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "Spare group %-3s at %6.1f %6.1f um, its cells up to %.1f um away" $label $x $y $reach]
  if {$reach > 15.0} { error "Spare group $label spread over more than 15 um from its point" }
}
set farthest 0.0
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]] || ![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set nearest 1e9
  foreach centre $group_centres {
    lassign $centre label x y
    set nearest [expr {min($nearest, abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x)
                                     + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_register [$inst getName]
  }
}
puts [format "Spares: %d cells in %d groups, farthest register %s %.1f um from a group (x + y)" \
  $spare_cells [llength $spare_points] $farthest_register $farthest]

estimate_parasitics -placement
report_top_timing place
report_design_area
write_db $top_build/place.odb
