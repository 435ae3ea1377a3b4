# wga_tile netlist and parasitics from the hand-off, read by OpenSTA at the slow corner
set views $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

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
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "wga_tile.spef: some drivers have no parasitics"
}
puts "read_tile_netlist: passed"
