# wga_tile final database: fill, supply connections, netlist, parasitics and GDS
set build $::env(TILE_BUILD)
set_thread_count 4

read_db $build/eco.odb

source flow/common/kit.tcl
source flow/common/spares.tcl
source flow/tile/setup_swaps.tcl

# Setup swaps on the ECO's extracted wires
#
# The ECO swaps to 5 ps of setup on the route's wires and then routes its new cells and their
# neighbours again, which moved the worst path by up to 7 ps. Vt swaps need no new wire.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    dict for {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$release
    }
  }
}
set ::clock_tree_built 1
read_sdc flow/constraints/wga_tile.flow.sdc
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
set swap_report [open $build/reports/final_swaps.txt w]
setup_swaps $swap_report 3 [expr {min([sta::worst_slack -min], 2.0)}] 0.24
close $swap_report

# Fill
#
# The decaps went in before detailed routing (route stage); plain fillers take the gaps left,
# because the decap cells carry M1 shapes that can break spacing to the wires that are already
# routed beside them. The placer fills each gap with the threshold voltage of its neighbours, so
# all three are given.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area
decap_report $build/reports/final_decaps.txt

# Supply pins
source flow/tile/supply_pins.tcl

# Database, DEF and netlist
write_db $build/final.odb
write_def $build/final.def
# Decaps, fillers and taps are physical-only and stay out of the netlist
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers [decap_masters]] $build/final.v

# Parasitics for the views
set platform $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# GDS
#
# KLayout finds the technology's LEF files relative to the DEF, so the layer
# setup is written next to final.def. From anywhere else the signal vias drop
# out of the stream with only a warning. The DEF's cells are then replaced by
# the kit's own layouts and kept as instances.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build >@ stdout 2>@ stderr
exec klayout -zz \
  -rd design_name=wga_tile \
  -rd in_def=$build/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
