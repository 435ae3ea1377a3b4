`verilator_config
// Only the netlists' own nets are counted
coverage_off -file "*tb/wga_tb.sv"
coverage_off -file "*sim/*.sv"
coverage_off -file "*checks/sta/power_bench.sv"
coverage_off -file "*asap7_cells.sv"
