# wga_tile abstract from the placed database, for the top's trial placement
#
# The top can be floorplanned and placed before the tile is routed. Its LEF
# and one timing model per corner (ABSTRACT_CORNER: SS, FF or TT, one corner
# per session) come from the placed tile with estimated wires, so the top's
# timing at this stage is an estimate.
source flow/common/kit.tcl
set build $::env(TILE_BUILD)
set corner $::env(ABSTRACT_CORNER)
set names {SS wga_tile.lib FF wga_tile_fast.lib TT wga_tile_typical.lib}

read_kit_lefs
read_db $build/place.odb
read_kit_liberty $corner
read_sdc flow/constraints/wga_tile.func.sdc
set_kit_parasitics
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef $build/wga_tile.lef
}
write_timing_model -library_name wga_tile_place_[string tolower $corner] $build/[dict get $names $corner]
