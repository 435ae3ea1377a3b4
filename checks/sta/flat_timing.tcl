# Flat timing of wga_top with every tile copy as its routed netlist, one mode and corner a session

set check_dir [file dirname [file normalize [info script]]]
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set check_name flat-timing-$mode-$corner
source $check_dir/flat_design.tcl

# Any Tcl error below ends the check as a failure
try {
  # Setup at the slow corner, hold at the fast one
  switch $corner {
    SS { set check max }
    FF { set check min }
    default { fail "corner $corner is neither SS nor FF" }
  }
  set path_type [expr {$check eq "max" ? "setup" : "hold"}]
  file mkdir $::env(STA_REPORTS)
  set out [open $::env(STA_REPORTS)/flat_timing_$mode\_$corner.txt w]
  puts $out "flat timing of wga_top, mode $mode, corner $corner, $path_type"
  set problems [read_flat_design $corner $out]
  set top_clock [read_mode_constraints $mode $out]

  # Slack over the whole design
  set worst [sta::worst_slack -$check]
  set total [sta::total_negative_slack -$check]
  if {![string is double -strict $worst] || ![string is double -strict $total]} { fail "no timed path" }
  set figures [format "%s WNS %.1f ps, TNS %.1f ps" $path_type $worst $total]
  puts $out $figures

  # Endpoints without a constraint
  set setup_text [capture check_setup -verbose -unconstrained_endpoints]
  set unconstrained 0
  if {[regexp {(\d+) unconstrained endpoints?} $setup_text -> count]} {
    set unconstrained $count
  } elseif {[string trim $setup_text] ne ""} {
    fail "cannot read the check_setup report"
  }
  puts $out "unconstrained endpoints: $unconstrained"

  # With scan_en at 1, sta takes the kit clock gates' output as constant and stops the clock
  # there, which leaves every gated flop without a clock. Count those gates so that a failing
  # shift run names its cause.
  set stopped_gates 0
  foreach line [split [capture report_disabled_edges] "\n"] {
    if {[regexp {^\S+ CLK GCLK constant} $line]} { incr stopped_gates }
  }
  puts $out "clock gates whose CLK to GCLK arc is disabled by a constant: $stopped_gates"

  # Worst paths across a tile boundary, into the tiles and out of them
  set tile_cells [get_cells -filter "ref_name == wga_tile" *]
  set boundaries [list \
    "into a tile" [get_pins -of_objects $tile_cells -filter "direction == input && name != clk"] \
    "out of a tile" [get_pins -of_objects $tile_cells -filter "direction == output"]]
  foreach {label pins} $boundaries {
    set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
    if {![llength $paths]} { fail "no timed path $label" }
    set slack [get_property [lindex $paths 0] slack]
    puts $out [format "worst %s path %s: %.1f ps" $path_type $label $slack]
  }
  puts $out ""
  foreach {label pins} $boundaries {
    puts $out "worst $path_type paths $label"
    puts $out [capture report_checks -through $pins -path_delay $check -group_path_count 3 \
      -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1]
  }
  puts $out "worst $path_type paths over the design"
  puts $out [capture report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1]
  if {$unconstrained > 0} {
    puts $out $setup_text
  }

  # Transition limits over the flat design
  # Sign-off checks the Liberty limits at the top's cells, and inside each tile on its own, but
  # a tile's timing model carries no limit at its pins, so a slow transition that the top
  # delivers into a tile reaches the tile's first cell unchecked. Timed flat, that cell's own
  # limit applies.
  set slew_text [capture report_check_types -max_slew -violators -digits 1]
  set slew_violators 0
  foreach line [split $slew_text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin|-+|Pin\s+Limit\s+Slew\s+Slack)} $line]} continue
    if {[regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line]} {
      incr slew_violators
      continue
    }
    fail "cannot read the line '$line' of the transition report"
  }
  set slew_figure "pins over their transition limit: $slew_violators"
  puts $out $slew_figure
  if {$slew_violators} {
    puts $out $slew_text
    lappend problems $slew_figure
  }

  # Scan enable switching
  # The flow constraints of both levels cut the paths from scan_en, because it changes only
  # with the scan clock. That holds when every path from it, through the top and into each
  # tile, to flops and clock gates alike, meets the scan clock with the shift budget once the
  # shift SDC's constants on the scan flops' SE pins are taken off.
  if {$mode eq "shift"} {
    unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1]
    if {![llength $paths]} { fail "no timed path from scan_en" }
    set scan_en_slack [get_property [lindex $paths 0] slack]
    set scan_en_figure [format "worst %s path from scan_en, case analysis lifted: %.1f ps" $path_type $scan_en_slack]
    puts $out $scan_en_figure
    puts $out [capture report_checks -from [get_ports scan_en] -path_delay $check -fields {slew capacitance fanout} -digits 1]
    if {$scan_en_slack < 0} {
      lappend problems $scan_en_figure
    }
  }
  close $out

  # Verdict
  if {$unconstrained > 0} {
    lappend problems "$unconstrained unconstrained endpoints"
  }
  if {$stopped_gates > 0} {
    lappend problems "$stopped_gates clock gates pass no clock"
  }
  if {$worst < 0} {
    lappend problems $figures
  }
  if {$top_clock ne "propagated"} {
    lappend problems "the top's clock is ideal"
  }
  if {[llength $problems]} {
    fail [join $problems "; "]
  }
  puts $figures
  puts "CHECK PASS $check_name"
} on error {message} {
  fail $message
}
