# Power of wga_top at the typical corner from the activity of three top testbench runs

set check_dir [file dirname [file normalize [info script]]]
set check_name power-ratios
source $check_dir/flat_design.tcl

# The specification's limits
set idle_limit 0.15
set half_limit 0.58

proc milliwatts {watts} { format %.3f [expr {$watts * 1e3}] }

proc total_power {cells} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return $sum
}

# Any Tcl error below ends the check as a failure
try {
  file mkdir $::env(STA_REPORTS)
  set out [open $::env(STA_REPORTS)/power.txt w]
  puts $out "power of wga_top at TT from the activity of the workload, idle and half runs"
  set problems [read_flat_design TT $out]
  set top_clock [read_mode_constraints func $out]
  if {$top_clock ne "propagated"} {
    lappend problems "the top's clock is ideal"
  }

  set tiles [get_cells -filter "ref_name == wga_tile" *]
  set memories [get_cells -filter "ref_name =~ fake*" *]
  if {[llength $memories] != 7} { fail "[llength $memories] SRAM macros, 7 expected" }

  # One SAIF a run, each cut to its steady-state window
  foreach run {workload idle half} {
    set saif $::env(POWER_ACTIVITY)/$run.saif
    if {![file readable $saif]} { fail "$saif is missing" }
    if {[catch {read_saif -scope $::env(POWER_SCOPE) $saif} message]} { fail "SAIF of $run: $message" }
    set annotation [capture report_activity_annotation]
    if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
      fail "cannot read the activity annotation report of $run"
    }
    set annotated 0
    regexp -line {^\s*saif\s+(\d+)} $annotation -> annotated

    # Most pins must carry activity from the simulation, not the tool's defaults
    if {$annotated < 0.9 * ($annotated + $unannotated)} {
      fail [join [concat $problems [list "the $run SAIF annotates $annotated of [expr {$annotated + $unannotated}] pins (scope $::env(POWER_SCOPE))"]] "; "]
    }
    set design [sta::design_power [sta::cmd_scene]]
    set total [lindex $design 3]
    set tile [total_power $tiles]
    set memory [total_power $memories]
    dict set power $run total $total
    dict set power $run cells [expr {$total - $memory}]
    dict set power $run tiles $tile
    dict set power $run top [expr {$total - $tile - $memory}]
    dict set power $run memories $memory
    dict set power $run annotated $annotated
    dict set power $run unannotated $unannotated
    puts $out "$run: $saif"
    puts $out [capture report_power -digits 3]
  }

  # Results
  puts $out [format "%-10s %10s %10s %10s %10s %10s %12s" run "total mW" "cells mW" "tiles mW" \
    "top mW" "SRAM mW" "SAIF pins"]
  foreach run {workload idle half} {
    set values [dict get $power $run]
    puts $out [format "%-10s %10s %10s %10s %10s %10s %12s" $run \
      [milliwatts [dict get $values total]] [milliwatts [dict get $values cells]] \
      [milliwatts [dict get $values tiles]] [milliwatts [dict get $values top]] \
      [milliwatts [dict get $values memories]] \
      "[dict get $values annotated] of [expr {[dict get $values annotated] + [dict get $values unannotated]}]"]
  }
  set full [dict get $power workload]
  set idle_ratio [expr {[dict get $power idle cells] / [dict get $full cells]}]
  set half_ratio [expr {[dict get $power half total] / [dict get $full total]}]
  set half_cells_ratio [expr {[dict get $power half cells] / [dict get $full cells]}]
  set figures [format "idle standard cells %.1f%% of full load (limit %.0f%%), half load %.1f%% of full load (limit %.0f%%)" \
    [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}] [expr {100 * $half_ratio}] [expr {100 * $half_limit}]]
  puts $out ""
  puts $out $figures
  puts $out [format "half load in standard cells alone: %.1f%% of full load" [expr {100 * $half_cells_ratio}]]
  close $out

  # Verdict
  if {$idle_ratio > $idle_limit || $half_ratio > $half_limit} {
    lappend problems $figures
  }
  if {[llength $problems]} {
    fail [join $problems "; "]
  }
  puts $figures
  puts "CHECK PASS $check_name"
} on error {message} {
  fail $message
}
