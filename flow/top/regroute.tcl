# wga_top second global route and repair pass, on the first pass's database
set groute_stage regroute
set groute_input groute
source [file join [file dirname [info script]] groute.tcl]
