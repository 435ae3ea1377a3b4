# wga_top clock trim stage: the register tree's leaves brought to the tiles' flops on the
# extracted routes by Vt swaps, before the timing ECO (procedures and reasons in flow/top/balance.tcl)
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# SPEF before SDC, as in the ECO stage, so that the port budgets' reference register is picked
# on the extracted tree
read_db $top_build/route.odb
read_spef -corner slow $top_build/route.spef
read_spef -corner fast $top_build/route.spef
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set block [ord::get_db_block]
source [file join [file dirname [info script]] tree.tcl]
source [file join [file dirname [info script]] balance.tcl]

set report [open $top_build/reports/trim_changes.txt w]
clock_trim $report
close $report
write_db $top_build/trim.odb

# A Vt swap keeps every wire, so the route's extraction stands
file copy -force $top_build/route.spef $top_build/trim.spef
