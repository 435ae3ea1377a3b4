# wga_top incremental route of new cells on a routed database, shared by the trim and ECO stages
#
# global_route -start_incremental must have run before the edits. Only the new cells move:
# every other instance is locked while they are legalised. With everything set, every signal
# wire is destroyed and the die is routed again from the guides.
proc incremental_route {inserted touched drc_report {everything 0}} {
  set block [ord::get_db_block]

  # The route stage filled the free sites with decaps, so those within 2 um of a new cell go
  # first to leave it room beside its place; the final stage's fillers take what stays empty.
  set points {}
  foreach name $inserted {
    set box [[$block findInst $name] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  puts "Decaps removed beside new cells: [remove_decaps_near $points 2.0]"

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
  if {$everything} {
    set touched {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -verbose 1 -output_drc $drc_report
}
