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
