# wga_tile, for the timing views written from the routed tile

# The top drives clk through its own trunk, so the port has no driving cell
# here. write_timing_model would count one into every arc (25 ps at SS).
create_clock -name clk -period 943 [get_ports clk]

# Derates, uncertainty and the port budgets of the func SDC leave the models
# unchanged, and the top applies its own, so they are left out. scan_en stays
# free, which keeps the arcs of both modes in each view.
