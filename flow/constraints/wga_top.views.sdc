# wga_top, for the timing views written from the routed top

# The chip drives clk straight into the top's trunk, so the port has no driving
# cell here. write_timing_model would count one into every arc.
create_clock -name clk -period 943 [get_ports clk]

# Derates, uncertainty and the port budgets of the mode SDCs leave the models
# unchanged, and the chip applies its own, so they are left out. scan_en stays
# free, which keeps the arcs of both modes in each view.
