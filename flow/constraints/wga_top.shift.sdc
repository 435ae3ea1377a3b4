# wga_top, scan shift mode
create_clock -name clk -period 10000 [get_ports clk]

# Scan shift is on in this mode
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wga_top.sdc]

# Tester budgets, 40% of the period on every port
set tester_budget 4000
set_input_delay {*}$outside -max $tester_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $tester_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
