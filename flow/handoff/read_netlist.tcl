# wga_top netlist, parasitics and one mode's SDC from the hand-off, read by OpenSTA
set views $::env(VIEWS_DIR)
set mode $::env(HANDOFF_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] constraints.tcl]
set corners {slow SS fast FF typical TT}

# Cells, tile models and memories at every corner
# The memories have only a typical view, read into each corner. The kit's timing
# groups on output ports (STA-1212) are silenced as in the flow.
suppress_msg 1212
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
  foreach vt {L R SL} {
    dict for {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$release
    }
  }
  read_liberty -corner $corner $views/wga_tile_$corner.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
}

# Netlist
read_verilog $views/wga_top.v
link_design -no_black_boxes wga_top
set tiles [get_cells -filter "ref_name == wga_tile" *]
set memories [get_cells -filter "ref_name =~ fake*" -hierarchical *]
puts "wga_top.v: [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles, [llength $memories] memories, [llength [get_ports *]] ports"
if {[llength $tiles] != 12 || [llength $memories] != 7} {
  error "wga_top.v: expected 12 tiles and 7 memories"
}

# Parasitics
# One extraction serves every corner, because the kit has a single rule set.
read_spef $views/wga_top.spef
check_driver_parasitics wga_top.spef

# Constraints
# The port budgets count from the registers' mean clock arrival, which the SDC takes
# from the extracted tree only after this flag is set.
set ::clock_tree_built 1
read_sdc $views/sdc/wga_top.$mode.sdc
check_constraint_coverage wga_top.$mode.sdc

# Timing at each corner
foreach corner [dict keys $corners] {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
    puts [format "%s %s %s: worst slack %.1f ps, %s to %s" $mode $corner $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "read_netlist $mode: passed"
