# Floorplan picture of the top's final database: tile and memory outlines, the standard cells of the
# strips and channels, no wires. Written for the README (runs/wga_top_floorplan.png).
read_db $::env(TOP_BUILD)/final.odb

proc save_floorplan {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1200 $::env(PICTURE_FILE)
}
gui::show save_floorplan false
