# Supply pins at the crossings of the top's M6 straps
#
# The top's drop analysis draws the tile's current at the middle of each supply pin shape. With a
# whole M5 strap as the pin, that point lies up to 2.7 um of M5 from the nearest via of the top's
# grid, and this short piece of M5 held about half of the top's drop. So each strap is given one
# pin box under every M6 strap of the top's tile grid (5.4 um pitch, VSS centred 8.64 um and VDD
# 9.024 um above the tile's origin, 0.288 um wide), and the strap itself stays as special wiring.
# These figures must follow the tile grid in the top's power grid script.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set crossing_pitch [expr {round(5.4 * $dbu)}]
set crossing_half [expr {round(0.144 * $dbu)}]

foreach {name first} {VSS 8.64 VDD 9.024} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "No $name block pin" }
  set straps {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }

  set pin [odb::dbBPin_create $term]
  set total 0
  foreach strap $straps {
    lassign $strap layer x_low y_low x_high y_high
    if {[$layer getName] ne "M5"} { error "$name pin shape on [$layer getName], expected an M5 strap" }
    set count 0
    for {set y [expr {round($first * $dbu)}]} {$y + $crossing_half <= $y_high} {incr y $crossing_pitch} {
      if {$y - $crossing_half < $y_low} continue
      odb::dbBox_create $pin $layer $x_low [expr {$y - $crossing_half}] $x_high [expr {$y + $crossing_half}]
      incr count
    }
    if {$count == 0} { error "$name strap at x [expr {double($x_low) / $dbu}] um crosses no M6 strap of the top" }
    incr total $count
  }
  $pin setPlacementStatus FIRM
  puts "Supply pins: $name [llength $straps] straps, $total pin boxes"
}
