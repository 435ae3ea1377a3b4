include = "signoff/wga_top.limits.toml"
design = "design.json"
patience = 4

# The tile's views and the top's build; CI points the libraries at the placed abstract
[vars]
top_build = "build/wga_top"
tile_lef = "build/wga_tile/views/wga_tile.lef"
tile_gds = "build/wga_tile/final.gds"
tile_slow_lib = "build/wga_tile/views/wga_tile_slow.lib"
tile_fast_lib = "build/wga_tile/views/wga_tile_fast.lib"
tile_typical_lib = "build/wga_tile/views/wga_tile_typical.lib"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

# Feed points on M9, one per rail on a 50 um grid, as the chip's grid above reaches the block
[power.sources]
VDD = [
  ["M9", 5.0, 5.0], ["M9", 55.0, 5.0], ["M9", 105.0, 5.0], ["M9", 155.0, 5.0], ["M9", 205.0, 5.0], ["M9", 255.0, 5.0], ["M9", 305.0, 5.0], ["M9", 355.0, 5.0], ["M9", 405.0, 5.0],
  ["M9", 5.0, 55.0], ["M9", 55.0, 55.0], ["M9", 105.0, 55.0], ["M9", 155.0, 55.0], ["M9", 205.0, 55.0], ["M9", 255.0, 55.0], ["M9", 305.0, 55.0], ["M9", 355.0, 55.0], ["M9", 405.0, 55.0],
  ["M9", 5.0, 105.0], ["M9", 55.0, 105.0], ["M9", 105.0, 105.0], ["M9", 155.0, 105.0], ["M9", 205.0, 105.0], ["M9", 255.0, 105.0], ["M9", 305.0, 105.0], ["M9", 355.0, 105.0], ["M9", 405.0, 105.0],
  ["M9", 5.0, 155.0], ["M9", 55.0, 155.0], ["M9", 105.0, 155.0], ["M9", 155.0, 155.0], ["M9", 205.0, 155.0], ["M9", 255.0, 155.0], ["M9", 305.0, 155.0], ["M9", 355.0, 155.0], ["M9", 405.0, 155.0],
  ["M9", 5.0, 205.0], ["M9", 55.0, 205.0], ["M9", 105.0, 205.0], ["M9", 155.0, 205.0], ["M9", 205.0, 205.0], ["M9", 255.0, 205.0], ["M9", 305.0, 205.0], ["M9", 355.0, 205.0], ["M9", 405.0, 205.0],
  ["M9", 5.0, 255.0], ["M9", 55.0, 255.0], ["M9", 105.0, 255.0], ["M9", 155.0, 255.0], ["M9", 205.0, 255.0], ["M9", 255.0, 255.0], ["M9", 305.0, 255.0], ["M9", 355.0, 255.0], ["M9", 405.0, 255.0],
  ["M9", 5.0, 305.0], ["M9", 55.0, 305.0], ["M9", 105.0, 305.0], ["M9", 155.0, 305.0], ["M9", 205.0, 305.0], ["M9", 255.0, 305.0], ["M9", 305.0, 305.0], ["M9", 355.0, 305.0], ["M9", 405.0, 305.0]
]
VSS = [
  ["M9", 10.0, 10.0], ["M9", 60.0, 10.0], ["M9", 110.0, 10.0], ["M9", 160.0, 10.0], ["M9", 210.0, 10.0], ["M9", 260.0, 10.0], ["M9", 310.0, 10.0], ["M9", 360.0, 10.0], ["M9", 410.0, 10.0],
  ["M9", 10.0, 60.0], ["M9", 60.0, 60.0], ["M9", 110.0, 60.0], ["M9", 160.0, 60.0], ["M9", 210.0, 60.0], ["M9", 260.0, 60.0], ["M9", 310.0, 60.0], ["M9", 360.0, 60.0], ["M9", 410.0, 60.0],
  ["M9", 10.0, 110.0], ["M9", 60.0, 110.0], ["M9", 110.0, 110.0], ["M9", 160.0, 110.0], ["M9", 210.0, 110.0], ["M9", 260.0, 110.0], ["M9", 310.0, 110.0], ["M9", 360.0, 110.0], ["M9", 410.0, 110.0],
  ["M9", 10.0, 160.0], ["M9", 60.0, 160.0], ["M9", 110.0, 160.0], ["M9", 160.0, 160.0], ["M9", 210.0, 160.0], ["M9", 260.0, 160.0], ["M9", 310.0, 160.0], ["M9", 360.0, 160.0], ["M9", 410.0, 160.0],
  ["M9", 10.0, 210.0], ["M9", 60.0, 210.0], ["M9", 110.0, 210.0], ["M9", 160.0, 210.0], ["M9", 210.0, 210.0], ["M9", 260.0, 210.0], ["M9", 310.0, 210.0], ["M9", 360.0, 210.0], ["M9", 410.0, 210.0],
  ["M9", 10.0, 260.0], ["M9", 60.0, 260.0], ["M9", 110.0, 260.0], ["M9", 160.0, 260.0], ["M9", 210.0, 260.0], ["M9", 260.0, 260.0], ["M9", 310.0, 260.0], ["M9", 360.0, 260.0], ["M9", 410.0, 260.0],
  ["M9", 10.0, 310.0], ["M9", 60.0, 310.0], ["M9", 110.0, 310.0], ["M9", 160.0, 310.0], ["M9", 210.0, 310.0], ["M9", 260.0, 310.0], ["M9", 310.0, 310.0], ["M9", 360.0, 310.0], ["M9", 410.0, 310.0]
]

[[mode]]
name = "func"
sdc = ["flow/constraints/wga_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wga_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "wga_tile"
lef = "$tile_lef"
gds = "$tile_gds"
lib = { slow = "$tile_slow_lib", fast = "$tile_fast_lib", typical = "$tile_typical_lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan by the project's own scripts"
