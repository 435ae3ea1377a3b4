# wga_top, scan shift mode
create_clock -name clk -period 10000 [get_ports clk]

# Scan shift is on in this mode: scan_en is 1 at every scan flop's SE pin.
# The constant goes on those pins, not on the port. The kit's clock gate has
# conditional CLK to GCLK arcs, and OpenSTA disables them when the gate's SE
# is held at 1, which would leave every flop behind a gate without a clock.
# The gates' SE pins stay free, so each gate is timed as open, which it is
# while scan_en is 1, and the paths from scan_en to the gates keep the shift
# budget below. No timing exception comes with this. A netlist read before
# scan insertion (the early check's synthesis netlist) has no scan flop, and
# then nothing is held.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

source [file join [file dirname [info script]] wga_top.sdc]

# Tester budgets, 40% of the period on every port
set tester_budget 4000
set_input_delay {*}$outside -max $tester_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $tester_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
