include = "signoff/wga_tile.limits.toml"
design = "designs/wga_tile.json"

# Another build of the tile is judged with -D tile_build=build/FOLDER
[vars]
tile_build = "build/wga_tile"

[files]
synth = "$tile_build/synth.v"
odb = "$tile_build/final.odb"
gds = "$tile_build/final.gds"

# Power at sustained full load: the workload run's window from its first beat to its last
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["flow/constraints/wga_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wga_tile.shift.sdc"]

# Port budgets of the hardened tile, derived in its SDC from the broadcast
# budget: operands and control arrive 600 ps into the cycle, results leave
# 600 ps before the top's collect register, and each scan_out launches from
# a lockup latch at the falling edge.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after floorplan by the project's own scripts"

# Each scan chain leaves the tile through a DLLx1 lockup latch, open while
# clk is low, so that the next chain, clocked up to half a period later at
# the top, still captures this edge's bit.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each of the four scan chains (DLLx1)"

# Gated clocks must stop in an idle or disabled tile and run during traffic
[[extra_bench]]
top = "wga_tile_gate_tb"
files = ["tb/wga_gate_probe.sv", "tb/wga_tile_gate_tb.sv"]
plusargs = ["+test=idle", "+test=disable"]
