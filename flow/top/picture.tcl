# Layout pictures of a stage's database, with and without the supply nets and with the spare groups marked
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(TOP_BUILD)/$::env(PICTURE_STAGE).odb
}
set ::picture_base $::env(TOP_BUILD)/reports/$::env(PICTURE_STAGE)
set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]

# Spare groups at the mean centre of their cells. A proc keeps its variables out of the
# stage script that sources this file.
source [file join [file dirname [info script]] .. common spares.tcl]
proc spare_group_centres {} {
  set roles [join [lmap {role base tie} $::spares::contents {set role}] |]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_(.+)_($roles)\$" [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend points $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set centres {}
  dict for {group coordinates} $points {
    set count [expr {[llength $coordinates] / 2}]
    dict set centres $group [list [expr {[tcl::mathop::+ {*}[lmap {x y} $coordinates {set x}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap {x y} $coordinates {set y}]] / $count}]]
  }
  return $centres
}
set ::spare_groups [spare_group_centres]
puts "spare groups marked: [dict size $::spare_groups]"

proc save_pictures {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $::picture_width $::picture_base.power.png
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width $::picture_width $::picture_base.png

  gui::set_display_controls "Misc/Labels" visible true
  select -type Inst -name spare_* -highlight 0
  dict for {group centre} $::spare_groups {
    lassign $centre x y
    add_label -position [list $x [expr {$y + 4.0}]] -anchor center -color yellow -size 14 $group
  }
  save_image -width $::picture_width $::picture_base.spares.png
  gui::clear_highlights -1
  gui::clear_labels
  gui::set_display_controls "Misc/Labels" visible false

  if {[info exists ::env(PICTURE_CONGESTION)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    foreach layer {M6 M7} {
      gui::set_heatmap Routing Layer $layer
      gui::set_heatmap Routing ShowLegend 1
      save_image -width $::picture_width $::picture_base.congestion_$layer.png
    }
  }
}
gui::show save_pictures false
