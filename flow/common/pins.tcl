# Edge pins placed by port query

# Port names that match a glob pattern, a bus in bit order
proc ports_in_order {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set bit -1
    regexp {\[(\d+)\]$} $name -> bit
    lappend found [list $name $bit]
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Spread ports evenly along a die edge, between two fractions of its length
# counted from the south (west and east edges) or the west (north and south)
proc spread_pins {names side layer first last} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set y0 [ord::dbu_to_microns [$die yMin]]
  set x1 [ord::dbu_to_microns [$die xMax]]
  set y1 [ord::dbu_to_microns [$die yMax]]

  # A stub of the layer's width, deep enough for its minimum area
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth 0.2
  if {$side in {west east}} {
    set size [list $depth $width]
  } else {
    set size [list $width $depth]
  }

  set count [llength $names]
  set index 0
  foreach name $names {
    set along [expr {$first + ($last - $first) * ($index + 0.5) / $count}]
    switch $side {
      west  { set location [list $x0 [expr {$y0 + $along * ($y1 - $y0)}]] }
      east  { set location [list $x1 [expr {$y0 + $along * ($y1 - $y0)}]] }
      south { set location [list [expr {$x0 + $along * ($x1 - $x0)}] $y0] }
      north { set location [list [expr {$x0 + $along * ($x1 - $x0)}] $y1] }
      default { error "unknown edge $side" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
