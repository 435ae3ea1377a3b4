# wga_tile placement: global placement, scan stitch, repair and legalisation
source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
set build $::env(TILE_BUILD)
set_thread_count 4

read_db $build/floorplan.odb
read_kit_liberty SS
read_sdc flow/constraints/wga_tile.flow.sdc
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
# The cells that synthesis left out stay out of repair too
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# Global placement
#
# A target density of 0.60 over the 0.52 start leaves the placer room to
# spread cells where routing demand is high
global_placement -timing_driven -routability_driven -density 0.60
write_db $build/place_global.odb

# Scan chains by location, snaking through quarters of the core
scan_stitch [ports_in_order scan_in*] [ports_in_order scan_out*] \
  DLLx1_ASAP7_75t_L 1.35 $build/reports/scan_chains.txt
global_connect

# Port buffers, electrical repair and legalisation
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Spare groups, one at the middle of each square of a 4 x 4 grid over the core (22 um squares),
# legalised with every other cell locked (flow/common/spares.tcl). Their flops join clk here, so
# the tree is built and balanced with them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set points {}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {([$core xMin] + ([$core dx] * (2 * $column + 1)) / 8.0) / [$block getDbUnitsPerMicron]}]
    set y [expr {([$core yMin] + ([$core dy] * (2 * $row + 1)) / 8.0) / [$block getDbUnitsPerMicron]}]
    lappend points [list r${row}c${column} $x $y]
  }
}
set spare_cells [insert_spare_groups $points [[$block findBTerm clk] getNet] $build/reports/spares.txt]
puts "spares: $spare_cells cells in [llength $points] groups"

# Placement figures
estimate_parasitics -placement
report_stage_timing $build/reports/place_timing.txt
report_design_area
write_db $build/place.odb
