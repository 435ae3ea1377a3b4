# wga_tile, functional mode
create_clock -name clk -period 943 [get_ports clk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wga_tile.sdc]

# West and north operands
#
# The top's W0 banks launch the broadcast with about 50 ps of clock-to-output,
# and the repeated wires of up to 600 um to the farthest tile take about 500 ps,
# so an operand reaches the tile pins 550 ps into the cycle. We add 50 ps for
# the late derate on that path and budget 600 ps, which leaves the tile 315 ps
# (less its own derate) to reach T0 after 28 ps of uncertainty.
set operand_ports [get_ports {op_valid op_first op_last op_acc* op_en op_grad* op_act*}]
set_input_delay {*}$outside -max 600 $operand_ports
set_input_delay {*}$outside -min 0 $operand_ports

# East results
#
# R drives the results back east over up to 600 um of repeated wire to the
# top's collect register C0, about 500 ps plus derate and C0 setup. We keep
# 600 ps outside, so R's clock-to-output and the port buffer get 315 ps.
set result_ports [get_ports {res_valid res_acc* res_data*}]
set_output_delay {*}$outside -max 600 $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# South control and scan
#
# The top registers rst_n and sends it as far as the operands, so it gets the
# operand budget, as do scan_en and scan_in from the neighbouring chains.
set control_ports [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $control_ports
set_input_delay {*}$outside -min 0 $control_ports

# Each scan_out leaves from a lockup latch that opens at the falling edge,
# so half the cycle is gone before it launches. We give the top 250 ps.
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
