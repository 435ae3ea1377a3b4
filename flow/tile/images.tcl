# wga_tile pictures after global route: placement, pipeline stages, spare groups and routing congestion
set build $::env(TILE_BUILD)
read_db $build/grt.odb
file mkdir $build/images

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Placement, cells and pins without the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1000 $build/images/place.png

# Registers of each pipeline stage in their own colour, group 0 to 7 from T0
# to the accumulators and R
set stages {
  {operand_bank*}
  {product_bank*}
  {exponent_bank*}
  {aligned_bank*}
  {tree_bank* sum_bank*}
  {normalized_bank* rounded_bank*}
  {swap_bank* add_bank*}
  {accumulators* res_*}
}
set group 0
foreach patterns $stages {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
  incr group
}
save_image -area $area -width 1000 $build/images/stages.png
gui::clear_highlights -1

# Spare groups, highlighted and labelled just above their centres
source flow/common/spares.tcl
set roles [join [lmap {role base tie} $::spares::contents {set role}] |]
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp "^spare_(.+)_($roles)\$" [$inst getName] -> group]} continue
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::set_display_controls "Misc/Labels" visible true
select -type Inst -name spare_* -highlight 0
dict for {group centres} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres] / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres] / $dbu}]
  add_label -position [list $x [expr {$y + 2.5}]] -anchor center -color yellow -size 14 $group
}
puts "spare groups marked: [dict size $groups]"
save_image -area $area -width 1000 $build/images/spares.png
gui::clear_highlights -1
gui::clear_labels

# Congestion from the global route's grid, which the database keeps
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -width 1000 $build/images/congestion.png
