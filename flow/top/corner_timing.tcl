# wga_top final timing at one corner, as sign-off times it: one corner in the session, the
# functional SDC (scan_en held at 0), the port budgets' reference register picked at that
# corner alone, and the final SPEF
source [file join [file dirname [info script]] ../common/kit.tcl]
set top_build $::env(TOP_BUILD)
set corner $::env(TOP_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tile_lib [dict get [list SS $::env(TILE_LIB) FF $::env(TILE_FAST_LIB) TT $::env(TILE_TYPICAL_LIB)] $corner]
set_thread_count 4

read_db $top_build/final.odb
read_kit_liberty $corner [list $tile_lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib $platform_dir/lib/NLDM/fakeram_256x128.lib]
read_spef $top_build/final.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

set report [open $top_build/reports/final_$corner.timing.txt w]
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts $report "budget reference $name: [get_full_name $pin]"
}
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold worst %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary >> $top_build/reports/final_$corner.timing.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary >> $top_build/reports/final_$corner.timing.txt
puts [format "final %s: setup WNS %.1f ps, hold worst %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $top_build/reports/final_$corner.timing.txt
