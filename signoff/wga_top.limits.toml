# Orangelotus-WGA top: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop; the tile has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeregfile_64x64 = 1.2
fakeram_256x128 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# West operands; the feeder buffer abuts
[[timing.port]]
name = ["w_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# East results
[[timing.port]]
name = ["e_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Status to the cluster sequencer
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Reset and any other functional port, as the sequencer's interface
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan shift at 100 MHz from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_macs_per_cycle"
min = 384

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "die_aspect"          # 1.3:1, long side west to east
value = "die_width_um / die_height_um"
min = 1.29
max = 1.31

# Outline at RTL freeze: twelve tiles, channels of at most 10 um and the three strips
# gave 450.144 x 345.6 um (155,570 um2)
[[goal]]
figure = "die_area_um2"
min = 154000
max = 157000
