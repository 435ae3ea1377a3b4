# Orangelotus-WGA tile: the specification's limits for the hardened tile level.
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the planned 28,000 cells

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% static drop; the top has 2.5%

[routing]
top_layer = "M5"               # M6 and M7 are left to the top for crossings
top_supply_layer = "M5"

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

[[goal]]
figure = "die_aspect"          # the tile is square
value = "die_width_um / die_height_um"
min = 0.99
max = 1.01

# Outline at RTL freeze: 52% starting utilization gave 88.83 x 88.83 um (7,890.8 um2)
[[goal]]
figure = "die_area_um2"
min = 7800
max = 7950
