# wga_tile netlist and parasitics from the hand-off and one mode's SDC from the flow, read by OpenSTA
# at the slow corner
set views $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] constraints.tcl]
set sdc $::env(TILE_SDC)

suppress_msg 1212
foreach vt {L R SL} {
  dict for {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
  }
}
read_verilog $views/wga_tile.v
link_design -no_black_boxes wga_tile
puts "wga_tile.v: [llength [get_cells -hierarchical *]] instances, [llength [get_ports *]] ports"

read_spef $views/wga_tile.spef
check_driver_parasitics wga_tile.spef

# The tile's SDC as sign-off reads it. It is not part of the hand-off, which times the tiles
# through the top's SDC, but the tile was signed off with it.
set ::clock_tree_built 1
read_sdc $sdc
check_constraint_coverage [file tail $sdc]
puts "read_tile_netlist [file tail $sdc]: passed"
