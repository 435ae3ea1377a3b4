# wga_top, for the implementation flow
#
# The functional constraints with scan_en left free, so that repair buffers
# the scan enable to every flop, clock gate and tile, and the shift paths get
# hold repair. Sign-off holds scan_en constant in each mode. It only changes
# with the scan clock, ten times slower, so it has no input delay here and
# two cycles to reach the far corners of the die.
source [file join [file dirname [info script]] wga_top.func.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
