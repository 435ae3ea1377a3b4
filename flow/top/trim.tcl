# wga_top clock trim stage: the register tree's leaves brought to the tiles' flops on the
# extracted routes, before the timing ECO (procedures and reasons in flow/top/balance.tcl)
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] incremental.tcl]
set ::clock_tree_built 1

# SPEF before SDC, as in the ECO stage, so that the port budgets' reference register is picked
# on the extracted tree
read_db $top_build/route.odb
read_spef -corner slow $top_build/route.spef
read_spef -corner fast $top_build/route.spef
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
source [file join [file dirname [info script]] tree.tcl]
source [file join [file dirname [info script]] balance.tcl]
global_route -start_incremental

set report [open $top_build/reports/trim_changes.txt w]
set ::trim_touched {}
set buffers [clock_trim $report]
if {[llength $buffers]} {
  incremental_route $buffers $::trim_touched $top_build/reports/trim_drc.rpt
}
write_db $top_build/trim.odb

# The routes are extracted again only where buffers went in: a Vt swap keeps every wire
if {[llength $buffers]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_build/trim.spef
  read_spef -corner slow $top_build/trim.spef
  read_spef -corner fast $top_build/trim.spef
} else {
  file copy -force $top_build/route.spef $top_build/trim.spef
}

# The leaves on the trimmed routes
set errors [leaf_errors]
set left 0
set worst 0.0
set range {1e9 -1e9 1e9 -1e9}
dict for {driver entry} $errors {
  if {[leaf_excess $entry] != 0.0} {
    incr left
    puts $report [format "trim: leaf %s still outside: %s ps" [$driver getName] [join [lmap value $entry {format %+.1f $value}] " "]]
  }
  set worst [expr {max($worst, [leaf_worst $entry])}]
  lassign $entry slow_low slow_high fast_low fast_high
  set range [list [expr {min([lindex $range 0], $slow_low)}] [expr {max([lindex $range 1], $slow_high)}] \
    [expr {min([lindex $range 2], $fast_low)}] [expr {max([lindex $range 3], $fast_high)}]]
}
set line [format "trim, extracted: leaves %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF from the tiles' flops (nominal), %d outside %.0f ps" \
  {*}$range $left $trim_limit]
puts $report $line
puts $line
close $report
