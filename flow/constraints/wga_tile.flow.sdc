# wga_tile, for the implementation flow
#
# The functional constraints with scan_en left free, so that repair buffers
# the scan enable to every flop and clock gate. scan_en changes only with the
# scan clock, ten times slower: the func mode holds it at 0, the shift mode
# times its paths to the clock gates against the shift budget, and the flow
# cuts its paths rather than repair them.
source [file join [file dirname [info script]] wga_tile.func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
