# Session setup shared by the top's stages
set top_flow [file dirname [info script]]
source $top_flow/../common/kit.tcl
source $top_flow/../common/scan.tcl
source $top_flow/../common/spares.tcl
set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)
file mkdir $top_build/reports
set memory_libs [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $platform_dir/lib/NLDM/fakeram_256x128.lib]

# Corners
# Up to global route the top is timed at SS alone. A stage that sets top_corners before
# this file is sourced gets the slow corner for setup and the fast one for hold, each with
# the tile's own view. The memories have one typical view, read into both.
if {[info exists top_corners]} {
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$top_corners
  foreach {corner kit_corner tile_lib} [list slow SS $::env(TILE_LIB) fast FF $::env(TILE_FAST_LIB)] {
    foreach vt {L R SL} {
      dict for {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$release
      }
    }
    foreach lib [concat [list $tile_lib] $memory_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_kit_liberty SS [concat [list $::env(TILE_LIB)] $memory_libs]
}

# The flow's SDC leaves scan_en free. After the tree, set ::clock_tree_built first, so
# that the port budgets count from the registers' mean arrival.
proc load_stage {odb} {
  read_db $odb
  read_sdc $::env(FLOW_SDC)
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
  set register_pins {}
  foreach pin [all_registers -data_pins] {
    if {![string match wga_tile [get_property [get_cells -of_objects $pin] ref_name]]} { lappend register_pins $pin }
  }
  set endpoints [list \
    "top registers" $register_pins \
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

# Nets that the tree stages create share their names with the buffers that drive them.
# A netlist reader takes that as a redeclaration, and a SPEF reader reads such a net's
# internal nodes (NAME:12) as pins of the instance NAME, so the net loses its parasitics
# (route-stage timing read the tile trunk's wires as 0 ps). They are renamed NAME_net.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "Nets renamed for sharing an instance's name: $renamed"
}

# Spare cells (flow/common/spares.tcl) are placed and sized for a later metal-only change,
# so no swap, padding or repair of the flow may pick one
proc is_spare {name} {
  return [string match spare_* $name]
}
