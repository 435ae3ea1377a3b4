# Session setup shared by the top's stages
set top_flow [file dirname [info script]]
source $top_flow/../common/kit.tcl
source $top_flow/../common/scan.tcl
set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)
file mkdir $top_build/reports

read_kit_liberty SS [list $::env(TILE_LIB) $platform_dir/lib/NLDM/fakeregfile_64x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x128.lib]

proc load_stage {odb} {
  read_db $odb
  read_sdc $::env(FUNC_SDC)
  set_kit_parasitics
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Setup slack at the slow corner, kept in the stage's report and printed in the log
proc report_top_timing {stage} {
  report_stage_timing $::top_build/reports/$stage.timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $::top_build/reports/$stage.timing.rpt
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# Tile index 4r + c from the instance name u_tile_<r>_<c>
proc tile_index {inst} {
  if {![regexp {u_tile_(\d+)_(\d+)} [$inst getName] -> row column]} {
    error "Cannot tell the row and column of tile [$inst getName]"
  }
  return [expr {4 * $row + $column}]
}
