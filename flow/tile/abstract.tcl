# wga_tile abstract from the placed database, for the top's trial placement
#
# The top can be floorplanned and placed before the tile is routed. Its LEF
# and a slow-corner timing model come from the placed tile with estimated
# wires, so the top's timing at this stage is an estimate.
source flow/common/kit.tcl
set build $::env(TILE_BUILD)

read_kit_lefs
read_db $build/place.odb
read_kit_liberty SS
read_sdc flow/constraints/wga_tile.func.sdc
set_kit_parasitics
estimate_parasitics -placement

write_abstract_lef $build/wga_tile.lef
write_timing_model -library_name wga_tile_place_ss $build/wga_tile.lib
