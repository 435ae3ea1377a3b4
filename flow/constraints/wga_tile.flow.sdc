# wga_tile, for the implementation flow
#
# The functional constraints with scan_en left free, so that repair buffers
# the scan enable to every flop and clock gate. Both sign-off modes hold
# scan_en constant by case analysis, so no path from it is ever timed there,
# and the flow cuts its paths too rather than repair them.
source [file join [file dirname [info script]] wga_tile.func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
