# wga_top floorplan: outline, tiles, memories, rows, power grid, pins and scan flops
source [file join [file dirname [info script]] setup.tcl]
load_stage $top_build/synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# Tile side from the abstract
set tile_master [$db findMaster wga_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# Origins of tiles and memories sit on a 0.432 x 2.16 um grid, the common multiple of the
# site (0.054 x 0.27) and the M1 to M5 track pitches (0.036, 0.048), so every tile pin
# lands on a top-level track and every tile row lines up with the top's rows.
set grid_x 0.432
set grid_y 2.16

# Outline, derived from the tile side s (s = 88.83 gives 450.1 x 345.6 um):
#   tile pitch      s + 10 snapped down to the grid, so no channel exceeds 10 um
#   west strip      about 20 um for the ingress and the W0 banks
#   array           4s + 3 channels wide, 3s + 2 channels tall
#   east strip      about 45 um for the memories, collect and egress
#   width           west + array + east = 4s + 95
#   south channel   about 10 um under row 2 for the clock trunk, reset and scan wiring
#   height          width / 1.3; the north band takes what is left above row 0
#                   (height - 3s - two channels - south channel, 51.6 um at s = 88.83)
set pitch_x [snap_down [expr {$tile_width + 10.0}] $grid_x]
set pitch_y [snap_down [expr {$tile_height + 10.0}] $grid_y]
set west_strip [snap 20.0 $grid_x]
set south_channel [snap 10.0 $grid_y]
set die_width [snap [expr {4 * $tile_width + 95.0}] $grid_x]
set die_height [snap [expr {$die_width / 1.3}] $grid_y]
set array_east [expr {$west_strip + 3 * $pitch_x + $tile_width}]
set array_north [expr {$south_channel + 2 * $pitch_y + $tile_height}]
set north_band [expr {$die_height - $array_north}]
set east_strip [expr {$die_width - $array_east}]
puts [format "Outline %.3f x %.3f um (ratio %.4f), tile %.3f x %.3f, channels %.3f x %.3f, \
  west %.3f, east %.3f, north %.3f, south %.3f" $die_width $die_height \
  [expr {$die_width / $die_height}] $tile_width $tile_height \
  [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}] \
  $west_strip $east_strip $north_band $south_channel]
if {$north_band < 30.0 || $east_strip < 35.0} {
  error "Outline leaves too little room: north band $north_band um, east strip $east_strip um"
}

# The core keeps two rows and eight sites off the die edge, so the outer rails and their
# vias stay inside the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {$die_height - 0.54}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Tiles
# Row 0 lies under the north band. Result memory m holds tiles 2m and 2m + 1, which is
# row m div 2, and the memories stack from the north-east corner down, so each row's
# drain wires run straight east to their own memories. Column c counts west to east.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wga_tile"} { lappend tiles $inst }
}
if {[llength $tiles] != 12} { error "Expected 12 wga_tile instances, found [llength $tiles]" }

array set tile_at {}
foreach inst $tiles {
  set index [tile_index $inst]
  if {[info exists tile_at($index)] || $index > 11} { error "Tile index $index repeated or out of range" }
  set tile_at($index) $inst
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  set x [expr {$west_strip + $column * $pitch_x}]
  set y [expr {$south_channel + (2 - $row) * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set tile_x($column) $x
  set tile_y($row) $y
  puts [format "Tile %2d (row %d, column %d) %-28s at %.3f %.3f" $index $row $column [$inst getName] $x $y]
}

# Routing obstructions over the tiles on M1 to M5, 0.3 um inside their edges to leave the
# edge pins open. The placed abstract shows only the tile's present shapes (about 5 to 9%
# of M3 to M5), while the tile's own routing will take those layers, so the top keeps to
# M6 and M7 over the tiles whatever the abstract says.
foreach inst $tiles {
  set box [$inst getBBox]
  set inset [dbu 0.3]
  foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# Memories
# The east strip from the north-east corner down: the history memory, result memories 0 to 2,
# the egress window with the east pins, result memories 3 to 5. All are flush with the east
# edge at R0, so their pins (west edge, M4) face the collect and egress logic.
set history {}
set results {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend history $inst }
    fakeregfile_64x64 { lappend results $inst }
  }
}
if {[llength $history] != 1 || [llength $results] != 6} {
  error "Expected one fakeram_256x128 and six fakeregfile_64x64, found [llength $history] and [llength $results]"
}

# Result memory m (u_result_mem_<m>) holds tiles 2m and 2m + 1
proc memory_number {inst} {
  if {![regexp {u_result_mem_(\d+)} [$inst getName] -> number]} {
    error "Cannot tell the number of result memory [$inst getName]"
  }
  return $number
}

proc place_memory {inst y} {
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {$::die_width - $width}]
  # flush with the die edge, which is outside the core, so placed by odb
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Memory %-12s %-32s at %.3f %.3f" [[$inst getMaster] getName] [$inst getName] $x $y]
}

set history_height [um [[$history getMaster] getHeight]]
set result_height [um [[[lindex $results 0] getMaster] getHeight]]
set history_y [expr {$die_height - $history_height}]
# Stack pitch on the M4 track pitch (0.048 um), so the memories' pins stay on tracks
set stack_pitch [expr {ceil($result_height / 0.048 - 1e-6) * 0.048}]
place_memory $history $history_y

set results [lsort -command {apply {{a b} { expr {[memory_number $a] - [memory_number $b]} }}} $results]
set upper_bottom [expr {$history_y - 3 * $stack_pitch}]
set lower_top [expr {2 * $stack_pitch + $result_height}]
foreach inst $results number {0 1 2 3 4 5} {
  if {$number < 3} {
    set y [expr {$history_y - ($number + 1) * $stack_pitch}]
  } else {
    set y [expr {(5 - $number) * $stack_pitch}]
  }
  place_memory $inst $y
}
set egress_low $lower_top
set egress_high $upper_bottom
puts [format "Egress window %.3f to %.3f um" $egress_low $egress_high]

# Every macro inside the die, on the manufacturing grid, and clear of the others (R9)
set macros [concat $tiles $history $results]
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] reaches outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Rows and taps
# A halo of 1.08 um (four rows) keeps cells off the macro edges and their pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Channels
# Soft blockages keep the logic out of the channels during global placement, while
# repair_design and legalisation may still put repeaters there.
set channels {}
for {set column 0} {$column < 3} {incr column} {
  lappend channels [list [expr {$tile_x($column) + $tile_width}] $tile_y(2) \
    $tile_x([expr {$column + 1}]) [expr {$tile_y(0) + $tile_height}]]
}
for {set row 0} {$row < 2} {incr row} {
  lappend channels [list $tile_x(0) [expr {$tile_y([expr {$row + 1}]) + $tile_height}] \
    [expr {$tile_x(3) + $tile_width}] $tile_y($row)]
}
lappend channels [list $tile_x(0) 0 [expr {$tile_x(3) + $tile_width}] $tile_y(2)]
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

source [file join [file dirname [info script]] pdn.tcl]

# Pins
# Horizontal pins on M6 (west and east edges) and vertical pins on M7 (north and south).
# Each pin takes a free track of its layer away from the supply straps, and keeps the
# tracks on either side empty.
proc edge_tracks {layer_name edge} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set track_grid [$::block findTrackGrid $tech_layer]
  set horizontal [expr {$edge eq "west" || $edge eq "east"}]
  set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
  set keepout [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
        if {$horizontal} {
          lappend straps [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
        } else {
          lappend straps [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set blocked 0
    foreach strap $straps {
      if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} { set blocked 1; break }
    }
    if {!$blocked} { lappend free $track }
  }
  return $free
}

foreach edge {west east south north} layer {M6 M6 M7 M7} {
  set track_pitch($edge) [[[ord::get_db_tech] findLayer $layer] getPitch]
  set free_tracks($edge) {}
  foreach track [edge_tracks $layer $edge] { dict set free_tracks($edge) $track 1 }
}

# Give each pin the free track nearest its target (um), in order
proc claim_pins {pins edge layer_name targets} {
  global free_tracks track_pitch
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set width [um [$tech_layer getWidth]]
  set depth 0.4
  set pitch $track_pitch($edge)
  foreach pin $pins target $targets {
    set best ""
    foreach track [dict keys $free_tracks($edge)] {
      set distance [expr {abs($track - [dbu $target])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $track
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "No free $layer_name track left on the $edge edge for $pin" }
    foreach neighbour [list [expr {$best - $pitch}] $best [expr {$best + $pitch}]] {
      dict unset free_tracks($edge) $neighbour
    }
    set track [um $best]
    switch $edge {
      west  { set location [list [expr {$depth / 2}] $track]; set size [list $depth $width] }
      east  { set location [list [expr {$::die_width - $depth / 2}] $track]; set size [list $depth $width] }
      south { set location [list $track [expr {$depth / 2}]]; set size [list $width $depth] }
      north { set location [list $track [expr {$::die_height - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -placed_status
  }
}

proc spread {count low high} {
  set targets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend targets [expr {$low + ($high - $low) * ($i + 0.5) / $count}]
  }
  return $targets
}

proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Centre of a tile pin, in tile coordinates
proc tile_pin_y {pin} {
  set box [[$::tile_master findMTerm $pin] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# West edge, following the design review R7
# Each tile row's band runs from the middle of the channel below it to the middle of the
# channel above it, and the north band holds the rest. Gradient block r (w_data block r)
# faces row r's op_grad pins, bit for bit, so its wires run straight east. The four
# activation blocks take one band each, the farthest columns the bands with the shortest
# run to their tiles' north edges:
#   column 3 in row band 1, column 2 in row band 0, column 1 in the north band,
#   column 0 in row band 2
# which keeps every W0 to T0 run under about 520 um (column 3: about 380 um east and
# 140 um north to row 0). Their pins fill the band
# between the gradient pins, bit 0 lowest.
set half_channel [expr {($pitch_y - $tile_height) / 2}]
foreach row {0 1 2} {
  set band_low($row) [expr {$row == 2 ? 1.0 : $tile_y($row) - $half_channel}]
  set band_high($row) [expr {$tile_y($row) + $tile_height + $half_channel}]
}
set band_low(north) $band_high(0)
set band_high(north) [expr {$die_height - 1.0}]
array set activation_band {0 2 1 north 2 0 3 1}

foreach row {0 1 2} {
  set targets {}
  for {set bit 0} {$bit < 264} {incr bit} {
    lappend targets [expr {$tile_y($row) + [tile_pin_y "op_grad\[$bit\]"]}]
  }
  claim_pins [bus_bits w_data [expr {264 * $row}] [expr {264 * $row + 263}]] west M6 $targets
}

# Beat control in the middle of the west edge, by the ingress
set middle_y [expr {$die_height / 2}]
claim_pins {w_valid w_type w_ready} west M6 [spread 3 [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}]]

foreach column {0 1 2 3} {
  set band $activation_band($column)
  set first [expr {264 * (3 + $column)}]
  claim_pins [bus_bits w_data $first [expr {$first + 263}]] west M6 \
    [spread 264 $band_low($band) $band_high($band)]
}

# East edge: the egress window, e_data[0] lowest
claim_pins [concat e_ready e_valid e_last [bus_bits e_data 0 63]] east M6 \
  [spread 67 [expr {$egress_low + 5.0}] [expr {$egress_high - 5.0}]]

# North edge: status at the east end of the north band, beside the slots and the amax unit
claim_pins {st_busy st_done st_error st_special} north M7 \
  [spread 4 [expr {$array_east - 10.0}] [expr {$array_east - 6.0}]]

# South edge: clk in the middle with reset and scan enable beside it, and each column's
# six chains (tiles c, c + 4 and c + 8) under their column
set middle_x [expr {$die_width / 2}]
claim_pins {rst_n clk scan_en} south M7 [list [expr {$middle_x - 3.0}] $middle_x [expr {$middle_x + 3.0}]]
foreach column {0 1 2 3} {
  set chain_pins {}
  foreach tile [list $column [expr {$column + 4}] [expr {$column + 8}]] {
    foreach chain [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
      lappend chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set low [expr {$tile_x($column) + 10.0}]
  set high [expr {$tile_x($column) + $tile_width - 10.0}]
  if {$column == 1} { set high [expr {min($high, $middle_x - 10.0)}] }
  if {$column == 2} { set low [expr {max($low, $middle_x + 10.0)}] }
  claim_pins $chain_pins south M7 [spread 12 $low $high]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} { error "Unplaced pins: [lrange $unplaced 0 9]" }

# Scan flops
puts "Scan swap: [scan_swap scan_en] flops"

report_top_timing floorplan
write_db $top_build/floorplan.odb
