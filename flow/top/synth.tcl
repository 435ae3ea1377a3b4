# wga_top: ORFS netlist into the stage database, with the synthesis figures
source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs [list $::env(TILE_LEF) $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeram_256x128.lef]
read_verilog $top_build/orfs/results/asap7/wga_top/base/1_2_yosys.v
link_design wga_top
read_sdc $::env(FUNC_SDC)

# Macros must keep their abstract's pins
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is an unconnected macro input"
    }
  }
}

# Cell figures
set cells 0
set area 0.0
set flops 0
set gates 0
set slvt 0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { dict incr macros $name; continue }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_SL $name]} { incr slvt }
}
if {$cells == 0} { error "the netlist has no cells" }
set figures [open $top_build/reports/synth.txt w]
puts $figures "cells $cells"
puts $figures [format "cell_area_um2 %.1f" $area]
puts $figures "flops $flops"
puts $figures "clock_gates $gates"
puts $figures [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
dict for {name count} $macros { puts $figures "macro $name $count" }
close $figures

report_stage_timing $top_build/reports/synth.timing.rpt
write_db $top_build/synth.odb
write_verilog $top_build/synth.v
