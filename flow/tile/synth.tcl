# wga_tile: ORFS netlist into the stage database, with the synthesis figures
source flow/common/kit.tcl
set build $::env(TILE_BUILD)
set_thread_count 4

read_kit_lefs
read_kit_liberty SS
read_verilog $build/orfs/results/asap7/wga_tile/base/1_2_yosys.v
link_design wga_tile
read_sdc flow/constraints/wga_tile.func.sdc

# Cell figures
set cells 0
set area 0.0
set flops 0
set slvt 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_SL $name]} { incr slvt }
}
if {$cells == 0} { error "the netlist has no cells" }
set figures [open $build/reports/synth.txt w]
puts $figures "cells $cells"
puts $figures [format "cell_area_um2 %.1f" $area]
puts $figures "flops $flops"
puts $figures "clock_gates $gates"
puts $figures [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $figures

# Timing before placement, ideal clocks and no wires
report_stage_timing $build/reports/synth_timing.txt

write_db $build/synth.odb
write_verilog $build/synth.v
