# wga_tile timing ECO on the routed tile: repair on extracted parasitics, then route again
source flow/common/kit.tcl
set build $::env(TILE_BUILD)
set_thread_count 8

read_db $build/route.odb

# Slow and fast corners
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
read_sdc flow/constraints/wga_tile.func.sdc
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_stage_timing $build/reports/eco_before_timing.txt

# Repair
#
# Setup is repaired by sizing alone, so that every net keeps the wire that
# the SPEF describes. The margin of 10 ps covers the new route below, which
# moves slack by a few ps on paths that the ECO leaves alone. Hold buffers
# add new nets, which the repair sees without wires, so hold is read again
# after extraction. The global router must be started before any cell
# changes, or its callbacks crash on the first resized cell.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route again
#
# Guides from the incremental route count the old wires as blockages, and
# detailed routing from them did not converge (4,300 markers after seven
# passes). Every signal wire is removed, and the tile is routed again as in
# the route stage.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/eco_congestion.rpt

detailed_route -verbose 1 \
  -output_drc $build/reports/eco_drc.rpt \
  -drc_report_iter_step 5
check_antennas -report_file $build/reports/eco_antennas.txt
write_db $build/eco.odb

# Extracted timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

report_stage_timing $build/reports/eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $build/reports/eco_hold.txt
report_worst_slack -min >> $build/reports/eco_hold.txt
report_design_area
