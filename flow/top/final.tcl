# wga_top final database: fill, supply connections, netlist, parasitics, timing and the merged GDS
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $top_build/eco.odb
set block [ord::get_db_block]

# Fill
# The decaps went in before detailed routing. Plain fillers take the gaps left, since the decap
# cells carry M1 shapes that can break spacing to the wires already routed beside them. The
# filler takes the threshold voltage of its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area
decap_report $top_build/reports/final_decaps.txt

# The tree stage renames its nets that share a buffer's name; the ECO's new nets are
# checked again here
rename_clashing_nets

# Database, DEF and netlist
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers [decap_masters]] $top_build/final.v

# Parasitics and timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/final.spef
read_spef -corner slow $top_build/final.spef
read_spef -corner fast $top_build/final.spef
report_top_timing final
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $top_build/reports/final_hold.txt
report_worst_slack -min >> $top_build/reports/final_hold.txt
puts [format "final: worst hold slack %.1f ps" [sta::worst_slack -min]]

# Static IR drop
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so
# they take the extraction rules' values. Each tile draws its power from its own run, and
# the memories the figures that the specification sets for this analysis. Bumps on a
# 50 um pitch stand for the chip's grid; sign-off's ir check, fed at its own points, is
# the figure that counts.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    wga_tile { set power [expr {$::env(TILE_POWER_MW) / 1000.0}] }
    fakeregfile_64x64 { set power 1.2e-3 }
    fakeram_256x128 { set power 3.0e-3 }
    default { continue }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 2
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS \
    -error_file $top_build/reports/final_ir_$net.rpt \
    -voltage_file $top_build/reports/final_ir_$net.csv
}

# GDS
# KLayout finds the LEF files relative to the DEF, so the layer setup is written next to
# final.def; from anywhere else the signal vias drop out of the stream with only a warning.
# The tiles come from their own GDS. The kit has no drawn layout for its fakeram and
# fakeregfile macros, so they stay empty cells, placed by name.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs $::env(TILE_LEF) $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeram_256x128.lef
lappend gds_files $::env(TILE_GDS)
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $top_build/final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $top_build >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile)_.*}
exec klayout -zz \
  -rd design_name=wga_top \
  -rd in_def=$top_build/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$top_build/final.gds \
  -rd tech_file=$top_build/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Pictures of the routed top, small enough for the run record
set ::env(PICTURE_STAGE) final
set ::env(PICTURE_WIDTH) 1000
source $top_flow/picture.tcl
