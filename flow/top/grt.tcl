# wga_top global route, to judge congestion and timing with routed wires
source [file join [file dirname [info script]] setup.tcl]
load_stage $top_build/place.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# 25% of M2 to M5 and 10% of M6 and M7 are left for the detours of detailed routing, as in
# the route stage. With -allow_congestion the run still ends with reports and a map. Each
# extra iteration takes over a minute here, so the search stops after 20; what overflow is
# left then is reported, not hidden, in the log and the congestion report. Resistance-aware
# layer assignment of the 20% most critical nets lifts the long broadcast and control wires
# off the thin M2/M3 (-138 ps to -8 ps at the top's registers), for about four times the
# run time.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $top_build/reports/grt_congestion.rpt

estimate_parasitics -global_routing
report_top_timing grt

# Track use at vertical cuts
# A net crosses a cut on a layer when one of its guides on that layer spans the cut. The
# tracks are the layer's tracks over the band, less those under the supply straps that
# cross the cut. The west cut is the west edge of tile column 0, where the broadcast
# leaves the W0 banks; over a tile only M6 is open to horizontal wires, so the cuts over
# the middle of each column show the M6 load that R7 limits.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wga_tile"} { lappend tile_boxes [$inst getBBox] }
}
set tile_left [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box xMin}]]
set tile_right [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]]
set column_edges [lsort -integer -unique [lmap box $tile_boxes {$box xMin}]]
set tile_width [expr {[[lindex $tile_boxes 0] xMax] - [[lindex $tile_boxes 0] xMin]}]
set cuts [list "west edge" [expr {$tile_left + 100}]]
set column 0
foreach left $column_edges {
  if {$column > 0} {
    lappend cuts "channel $column" [expr {$left - [dbu 4.0]}]
  }
  lappend cuts "over column $column" [expr {$left + $tile_width / 2}]
  incr column
}
lappend cuts "east edge" [expr {$tile_right - 100}]

# Bands: the tile rows with half a channel on either side, the south channel and the north band
set row_edges [lsort -integer -unique [lmap box $tile_boxes {$box yMin}]]
set row_height [expr {[[lindex $tile_boxes 0] yMax] - [[lindex $tile_boxes 0] yMin]}]
set half_channel [expr {([lindex $row_edges 1] - [lindex $row_edges 0] - $row_height) / 2}]
set die [$block getDieArea]
set bands [list south [$die yMin] [expr {[lindex $row_edges 0] - $half_channel}]]
set row [llength $row_edges]
foreach bottom $row_edges {
  incr row -1
  lappend bands "row $row" [expr {$bottom - $half_channel}] [expr {$bottom + $row_height + $half_channel}]
}
lappend bands north [expr {[lindex $row_edges end] + $row_height + $half_channel}] [$die yMax]

proc cut_usage {layer_name x bands} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$::block findTrackGrid $tech_layer] getGridY]
  set keepout [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        lappend blocked [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
      }
    }
  }
  set crossings {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $tech_layer} continue
      set box [$guide getBox]
      if {[$box xMin] < $x && [$box xMax] > $x} {
        lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  set result {}
  foreach {name low high} $bands {
    set free 0
    set total 0
    foreach track $tracks {
      if {$track < $low || $track >= $high} continue
      incr total
      set open 1
      foreach strap $blocked {
        if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} { set open 0; break }
      }
      incr free $open
    }
    set used 0
    foreach y $crossings { if {$y >= $low && $y < $high} { incr used } }
    lappend result $name $used $free $total
  }
  return $result
}

set out [open $top_build/reports/grt_cuts.rpt w]
puts $out [format "%-22s %-8s %-6s %6s %6s %6s %7s" cut band layer used free tracks "used %"]
set worst_m6 0.0
foreach {cut_name x} $cuts {
  foreach layer_name {M6 M4 M2} {
    foreach {band used free total} [cut_usage $layer_name $x $bands] {
      set share [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
      if {$layer_name eq "M6"} { set worst_m6 [expr {max($worst_m6, $share)}] }
      puts $out [format "%-22s %-8s %-6s %6d %6d %6d %6.1f" "$cut_name ([format %.1f [um $x]])" $band $layer_name $used $free $total $share]
    }
  }
}
close $out
puts [format "Highest M6 use at a cut: %.1f%% of the free tracks, see grt_cuts.rpt" $worst_m6]

write_db $top_build/grt.odb

# Pictures with the congestion map of this run
set ::env(PICTURE_STAGE) grt
set ::env(PICTURE_CONGESTION) 1
source $top_flow/picture.tcl
