include = "signoff/wga_tile.limits.toml"
design = "designs/wga_tile.json"

[files]
synth = "build/wga_tile/synth.v"
odb = "build/wga_tile/final.odb"
gds = "build/wga_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/wga_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wga_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after floorplan by the project's own scripts"
