# wga_top, for the implementation flow
#
# The functional constraints with scan_en left free, so that repair buffers
# the scan enable to every flop, clock gate and tile, and the shift paths get
# hold repair. scan_en changes only with the scan clock, ten times slower, so
# the flow cuts its paths as the tile's flow does. The shift run of the flat
# timing check times every path from it against the scan clock with the case
# analysis lifted.
source [file join [file dirname [info script]] wga_top.func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
