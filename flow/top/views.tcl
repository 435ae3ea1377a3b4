# wga_top hand-off views: one corner's timing model, and the abstract LEF
source [file join [file dirname [info script]] ../common/kit.tcl]
set top_build $::env(TOP_BUILD)
set views $::env(VIEWS_DIR)
set corner $::env(TOP_CORNER)
set_thread_count 4

read_db $top_build/final.odb

# One corner in the session, because with several loaded every model gets the
# slow corner's clock-to-output, which hides hold misses at the chip. The
# memories have only a typical view, read at every corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_kit_liberty [dict get {slow SS fast FF typical TT} $corner] [list \
  $::env(TILE_VIEWS)/wga_tile_$corner.lib \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x128.lib]
read_sdc [file join [file dirname [info script]] ../constraints/wga_top.views.sdc]
read_spef $top_build/final.spef
set_propagated_clock [all_clocks]

# Timing model
file mkdir $views
write_timing_model -library_name wga_top_$corner -cell_name wga_top $views/wga_top_$corner.lib

# Abstract LEF, written once after the last model
# The floorplan makes supply pins of the M9 straps alone. The M8 straps join them
# here, in this session only, so that the chip can reach the mesh on either layer.
if {$corner eq "typical"} {
  set block [ord::get_db_block]
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach supply {VDD VSS} {
    set pin [odb::dbBPin_create [$block findBTerm $supply]]
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m8} continue
        odb::dbBox_create $pin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
    $pin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $views/wga_top.lef
}
