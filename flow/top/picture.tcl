# Layout pictures of a stage's database, with and without the supply nets
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(TOP_BUILD)/$::env(PICTURE_STAGE).odb
}
set ::picture_base $::env(TOP_BUILD)/reports/$::env(PICTURE_STAGE)
set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]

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
