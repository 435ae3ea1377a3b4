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

# Setup slack at the slow corner, kept in the stage's report and printed in the log, in
# total and for each kind of endpoint
proc report_top_timing {stage} {
  set report $::top_build/reports/$stage.timing.rpt
  report_stage_timing $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]

  set tiles [get_cells -filter "ref_name == wga_tile" *]
  set memories [get_cells -filter "ref_name =~ fake*" -hierarchical *]
  set endpoints [list \
    "top registers" [all_registers -data_pins] \
    "tile inputs" [get_pins -of_objects $tiles -filter "direction == input"] \
    "memory inputs" [get_pins -of_objects $memories -filter "direction == input"] \
    "output ports" [get_ports {w_ready e_* st_*}] \
    "scan_out ports" [get_ports scan_out*]]
  set out [open $report a]
  foreach {name pins} $endpoints {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $out "worst setup slack to $name: $slack ps"
    puts "$stage: worst setup slack to $name: $slack ps"
  }
  close $out
  foreach {name pins} $endpoints {
    report_checks -to $pins -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
  }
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
