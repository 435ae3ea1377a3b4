# wga_top, functional mode
create_clock -name clk -period 943 [get_ports clk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wga_top.sdc]

# West operand stream from the feeder buffer
set_input_delay {*}$outside -max 425 [get_ports {w_valid w_type w_data*}]
set_input_delay {*}$outside -min 0 [get_ports {w_valid w_type w_data*}]
set_output_delay {*}$outside -max 425 [get_ports w_ready]
set_output_delay {*}$outside -min 0 [get_ports w_ready]

# East result stream
set_input_delay {*}$outside -max 375 [get_ports e_ready]
set_input_delay {*}$outside -min 0 [get_ports e_ready]
set_output_delay {*}$outside -max 375 [get_ports {e_valid e_last e_data*}]
set_output_delay {*}$outside -min 0 [get_ports {e_valid e_last e_data*}]

# North status to the cluster sequencer
set_output_delay {*}$outside -max 500 [get_ports st_*]
set_output_delay {*}$outside -min 0 [get_ports st_*]

# South reset and scan, as the sequencer's interface
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
