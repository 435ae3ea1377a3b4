# wga_top register tree: placement estimate against extraction on a routed top
#
# Reads a routed database and its SPEF, and for each corner compares each register leaf's and
# memory leaf's arrival against the tiles' flops two ways: as the tree stage reads them (the
# placement estimate, the tile's clk pin plus the middle of its view's clock tree paths, see
# flow/top/tree.tcl) and as the trim stage reads them (extraction, the tile's clock model at its
# pin's transition, see flow/top/balance.tcl). The mean difference is the tree stage's
# correlation offset (tree_correlation in flow/top/tree.tcl). Run by `make top-tree-correlation`
# on build/wga_top/route.odb; it writes reports/tree_correlation.txt there.
set top_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $top_build/route.odb
read_spef -corner slow $top_build/route.spef
read_spef -corner fast $top_build/route.spef
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set block [ord::get_db_block]
source [file join [file dirname [info script]] tree.tcl]
source [file join [file dirname [info script]] balance.tcl]

set groups [list leaves [clock_leaves] memories [memory_leaves]]
set extracted {}
foreach corner {slow fast} {
  dict set extracted $corner reference [tile_reference $corner]
  foreach {kind leaves} $groups { dict set extracted $corner $kind [leaf_arrivals $leaves $corner] }
}
estimate_parasitics -placement
set report [open $top_build/reports/tree_correlation.txt w]
puts $report "# tree correlation of $top_build/route.odb, written by flow/top/tree_correlation.tcl"
foreach corner {slow fast} {
  set estimate [tile_flop_mean $corner]
  set reference [dict get $extracted $corner reference]
  puts $report [format "%s: tiles' flops %.1f ps on the estimate, %.1f ps extracted" $corner $estimate $reference]
  foreach {kind leaves} $groups {
    set errors {}
    dict for {driver arrival} [leaf_arrivals $leaves $corner] {
      lappend errors [expr {($arrival - $estimate) - ([dict get $extracted $corner $kind $driver] - $reference)}]
    }
    if {![llength $errors]} { error "no $kind found" }
    set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    set sum 0.0
    foreach value $errors { set sum [expr {$sum + ($value - $mean) ** 2}] }
    puts $report [format "%s %s: %d, arrival less the tiles' flops, estimate less extraction: mean %+.1f ps, standard deviation %.1f, %+.1f to %+.1f" \
      $corner $kind [llength $errors] $mean [expr {sqrt($sum / [llength $errors])}] \
      [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  }
}
close $report
puts "tree correlation written to $top_build/reports/tree_correlation.txt"
