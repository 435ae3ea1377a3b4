# wga_top placement: timing-driven global placement, scan stitch, repeaters, legalisation
source [file join [file dirname [info script]] setup.tcl]
load_stage $top_build/floorplan.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
# Hard copies of the channels' soft blockages keep the logic in the west strip, the north
# band and the east strip through global placement and a first legalisation, and are
# then taken away for the repeaters. A target density of 0.6 lets the W0 banks spread
# along the west pins. The virtual repairs of the timing-driven passes are not kept: the
# real ones follow the scan stitch.
set channel_holds {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channel_holds [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1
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
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement

# Setup repair on the placed wires, sizing and rebuffering the repeater chains
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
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

estimate_parasitics -placement
report_top_timing place
report_design_area
write_db $top_build/place.odb
