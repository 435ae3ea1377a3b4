# Power of wga_top at the typical corner from the activity of three top testbench runs

set check_dir [file dirname [file normalize [info script]]]
set check_name power-ratios
source $check_dir/flat_design.tcl

# The specification's limits
set idle_limit 0.15
set half_limit 0.58
set gated_limit 0.90

set runs {workload idle half}

# Internal, switching and leakage power summed over instances
proc power_of {cells} {
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  }
  return [list $internal $switching $leakage]
}

proc minus {power args} {
  foreach part $args {
    set power [lmap value $power taken $part {expr {$value - $taken}}]
  }
  return $power
}

proc plus {power args} {
  foreach part $args {
    set power [lmap value $power added $part {expr {$value + $added}}]
  }
  return $power
}

proc total_of {power} { tcl::mathop::+ {*}$power }

# Differences of equal parts can come out a rounding step below zero
proc milliwatts {watts} { format %.3f [expr {abs($watts) < 5e-7 ? 0.0 : $watts * 1e3}] }

proc power_row {label power total} {
  lassign $power internal switching leakage
  format "%-46s %9s %9s %9s %9s %6.1f%%" $label [milliwatts $internal] [milliwatts $switching] \
    [milliwatts $leakage] [milliwatts [total_of $power]] [expr {100 * [total_of $power] / $total}]
}

proc verdict {passed} { expr {$passed ? "PASS" : "FAIL"} }

# Any Tcl error below ends the check as a failure
try {
  set reports $::env(STA_REPORTS)
  set activity $::env(POWER_ACTIVITY)
  file mkdir $reports

  # The design's own report goes to a side file and is appended to the power report at its end
  set detail_file $reports/.power_detail_[pid]
  set detail [open $detail_file w]
  set problems [read_flat_design TT $detail]
  set top_clock [read_mode_constraints func $detail]
  if {$top_clock ne "propagated"} {
    lappend problems "the top's clock is ideal"
  }
  set period_ps [get_property [get_clocks clk] period]

  # Run windows and the gated-flop share, both written before this session
  foreach file [list $activity/runs.txt $reports/gated_flops.txt] {
    if {![file readable $file]} { fail "$file is missing" }
  }
  set handle [open $activity/runs.txt]
  set windows [string trim [read $handle]]
  close $handle
  set handle [open $reports/gated_flops.txt]
  set gated_text [read $handle]
  close $handle
  if {![regexp -line {^wga_top with 12 tiles\s+(\d+)\s+(\d+)\s+[\d.]+%} $gated_text -> flops gated_flops]
      || ![regexp -line {^(CHECK (PASS|FAIL) gated-flops.*)$} $gated_text -> gated_verdict]} {
    fail "cannot read $reports/gated_flops.txt"
  }
  if {$flops == 0} { fail "the gated-flop report counts no flops" }
  if {![regexp -line {^spare flops \(spare_\*\) left out: .*, (\d+) in all$} $gated_text -> spare_flops]} {
    fail "no count of spare flops in $reports/gated_flops.txt"
  }
  set gated_share [expr {double($gated_flops) / $flops}]

  # Parts of the design
  set tile_names [lmap cell [get_cells -filter "ref_name == wga_tile" *] {get_full_name $cell}]
  set tiles [get_cells $tile_names]
  set memories [get_cells -filter "ref_name =~ fake*" *]
  if {[llength $memories] != 7} { fail "[llength $memories] SRAM macros, 7 expected" }
  set memory_names [lmap cell $memories {get_full_name $cell}]
  set registers {}
  foreach register [all_registers -cells] {
    if {[get_full_name $register] ni $memory_names} { lappend registers $register }
  }

  # Clock network: every standard cell that drives a pin of the clock network, which is the
  # tree's buffers and inverters and the clock gates, sorted by level
  foreach level {tile top} {
    foreach kind {tree gates} {
      set clock_cells($level,$kind) {}
    }
  }
  set seen [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![sta::is_clock $pin]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {[dict exists $seen $name] || $reference eq "wga_tile"} continue
    dict set seen $name 1
    if {$name in $memory_names || [regexp {^(DFF|SDF|DLL|DHL)} $reference]} {
      fail "$name ($reference) drives a clock net"
    }
    set level [expr {[lindex [split $name /] 0] in $tile_names ? "tile" : "top"}]
    set kind [expr {[string match ICG* $reference] ? "gates" : "tree"}]
    lappend clock_cells($level,$kind) $cell
  }
  foreach level {tile top} {
    foreach kind {tree gates} {
      if {![llength $clock_cells($level,$kind)]} { fail "no clock $kind found in the $level" }
    }
  }

  # Registers by level, with their clock pins apart from their other pins
  set register_cells [dict create tile {} top {}]
  foreach register $registers {
    set level [expr {[lindex [split [get_full_name $register] /] 0] in $tile_names ? "tile" : "top"}]
    dict lappend register_cells $level $register
  }
  set quiet_pins {}
  set register_clock_pins 0
  set register_pins [concat [get_pins -of_objects $registers -filter "direction == input"] \
    [get_pins -of_objects $registers -filter "direction == output"]]
  foreach pin $register_pins {
    if {[sta::is_clock $pin]} {
      incr register_clock_pins
    } else {
      lappend quiet_pins $pin
    }
  }
  if {$register_clock_pins < [llength $registers]} {
    fail "$register_clock_pins clock pins on [llength $registers] registers"
  }

  # Memory clock pins, to show how often each memory is clocked
  set memory_clock_pins {}
  foreach memory $memories {
    set pins {}
    foreach pin [get_pins -of_objects $memory] {
      if {[sta::is_clock $pin]} { lappend pins $pin }
    }
    if {![llength $pins]} { fail "no clock pin found on [get_full_name $memory]" }
    dict set memory_clock_pins [get_full_name $memory] $pins
  }

  # One SAIF a run, each cut to its steady-state window
  foreach run $runs {
    set saif $activity/$run.saif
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
    dict set annotation_counts $run [list $annotated [expr {$annotated + $unannotated}]]

    # The pins held still for the previous run's clock pin power must not keep that setting
    foreach pin [lrange $quiet_pins 0 99] {
      if {[string match *user [get_property $pin activity]]} {
        fail "[get_full_name $pin] keeps activity [get_property $pin activity] after the $run SAIF"
      }
    }

    set design [sta::design_power [sta::cmd_scene]]
    dict set power $run total [lrange $design 0 2]
    dict set power $run sta_clock [lrange $design 12 14]
    dict set power $run tiles [power_of $tiles]
    dict set power $run memories [power_of $memories]
    foreach level {tile top} {
      foreach kind {tree gates} {
        dict set power $run $level $kind [power_of $clock_cells($level,$kind)]
      }
    }
    foreach name $memory_names {
      dict set power $run memory $name [power_of [get_cells $name]]
      set rises {}
      foreach pin [dict get $memory_clock_pins $name] {
        if {![regexp {^(\S+)\s+\S+\s+(\S+)$} [get_property $pin activity] -> density origin]} {
          fail "cannot read the activity of [get_full_name $pin]"
        }
        lappend rises [format "%s %.2f %s" [get_property $pin lib_pin_name] [expr {$density * $period_ps * 1e-12 / 2}] \
          [expr {$origin eq "clock" ? "ungated" : $origin}]]
      }
      dict set power $run memory_rises $name $rises
    }
    dict set power $run report [capture report_power -digits 3]

    # Clock pin power of the registers: their internal power with every other pin held still.
    # The next run's SAIF sets every pin again.
    foreach level {tile top} {
      dict set power $run $level registers [power_of [dict get $register_cells $level]]
    }
    set_power_activity -pins $quiet_pins -density 0 -duty 0.5
    foreach level {tile top} {
      lassign [power_of [dict get $register_cells $level]] internal
      if {$internal <= 0 || $internal > [lindex [dict get $power $run $level registers] 0]} {
        fail "clock pin power of the $level registers in $run is $internal W"
      }
      dict set power $run $level pins [list $internal 0.0 0.0]
    }
  }

  # Parts that add up to the total
  foreach run $runs {
    set values [dict get $power $run]
    set total [dict get $values total]
    set memory [dict get $values memories]
    set top_cells [minus $total [dict get $values tiles] $memory]
    set clock_network {0.0 0.0 0.0}
    foreach level {tile top} {
      set level_clock [plus [dict get $values $level tree] [dict get $values $level gates] [dict get $values $level pins]]
      dict set power $run $level clock $level_clock
      set clock_network [plus $clock_network $level_clock]
    }
    dict set power $run clock $clock_network
    dict set power $run cells [minus $total $memory]
    dict set power $run top_cells $top_cells
    dict set power $run tile_logic [minus [dict get $values tiles] [dict get $power $run tile clock]]
    dict set power $run top_logic [minus $top_cells [dict get $power $run top clock]]

    # The tree and the gates must be what sta groups as clock power
    set found [total_of [plus [dict get $values tile tree] [dict get $values tile gates] \
      [dict get $values top tree] [dict get $values top gates]]]
    set grouped [total_of [dict get $values sta_clock]]
    if {abs($found - $grouped) > 1e-3 * $grouped} {
      fail "the clock cells found draw [milliwatts $found] mW in $run, sta's clock group [milliwatts $grouped] mW"
    }
    foreach part {tile_logic top_logic} {
      if {[total_of [dict get $power $run $part]] < 0} { fail "the $part part of $run is negative" }
    }
  }

  # Ratios
  set full [dict get $power workload]
  set idle_ratio [expr {[total_of [dict get $power idle cells]] / [total_of [dict get $full cells]]}]
  set half_ratio [expr {[total_of [dict get $power half total]] / [total_of [dict get $full total]]}]
  set half_cells_ratio [expr {[total_of [dict get $power half cells]] / [total_of [dict get $full cells]]}]
  set idle_pass [expr {$idle_ratio <= $idle_limit}]
  set half_pass [expr {$half_ratio <= $half_limit}]
  set gated_pass [expr {$gated_share >= $gated_limit && [string match "CHECK PASS*" $gated_verdict]}]

  # Report
  set out [open $reports/power.txt w]
  puts $out "Power of wga_top at TT, from the workload, idle and half runs of the top testbench"
  puts $out ""
  puts $out "top netlist $::env(TOP_NETLIST)"
  puts $out "top SPEF $::env(TOP_SPEF)"
  puts $out "tile netlist $::env(TILE_NETLIST)"
  puts $out "tile SPEF $::env(TILE_SPEF)"
  puts $out [format "activity %s, clock %s, period %.0f ps" $activity $top_clock $period_ps]
  puts $out ""
  puts $out $windows
  foreach run $runs {
    lassign [dict get $annotation_counts $run] annotated pins
    puts $out "$run: the SAIF annotates $annotated of $pins pins"
  }

  puts $out ""
  puts $out "Limits"
  puts $out ""
  set limit_rows [list \
    [list "idle standard cells / full-load standard cells" [expr {100 * $idle_ratio}] "at most [expr {round(100 * $idle_limit)}]%" $idle_pass] \
    [list "half load / full load, total" [expr {100 * $half_ratio}] "at most [expr {round(100 * $half_limit)}]%" $half_pass] \
    [list "flops behind clock gates ($gated_flops of $flops, $spare_flops spares out)" [expr {100 * $gated_share}] "at least [expr {round(100 * $gated_limit)}]%" $gated_pass]]
  puts $out [format "%-62s %8s  %-12s %s" figure value limit result]
  foreach row $limit_rows {
    lassign $row label value limit passed
    puts $out [format "%-62s %7.1f%%  %-12s %s" $label $value $limit [verdict $passed]]
  }
  puts $out [format "%-62s %7.1f%%  %-12s" "half load / full load, standard cells only" [expr {100 * $half_cells_ratio}] "(no limit)"]
  puts $out "the half-load total contains the memories' estimate, the idle ratio does not"
  puts $out "gated-flop check: $gated_verdict"

  puts $out ""
  puts $out "Summary in mW (memories are estimates)"
  puts $out ""
  puts $out [format "%-10s %9s %9s %9s %9s %9s %9s %9s" run total "std cells" tiles "top cells" "clock net" memories "mem share"]
  foreach run $runs {
    set total [total_of [dict get $power $run total]]
    puts $out [format "%-10s %9s %9s %9s %9s %9s %9s %8.1f%%" $run [milliwatts $total] \
      [milliwatts [total_of [dict get $power $run cells]]] [milliwatts [total_of [dict get $power $run tiles]]] \
      [milliwatts [total_of [dict get $power $run top_cells]]] [milliwatts [total_of [dict get $power $run clock]]] \
      [milliwatts [total_of [dict get $power $run memories]]] \
      [expr {100 * [total_of [dict get $power $run memories]] / $total}]]
  }
  puts $out "tiles and top cells include their own clock network, which is also shown on its own"

  foreach run $runs {
    set values [dict get $power $run]
    set total [total_of [dict get $values total]]
    puts $out ""
    puts $out "$run, power by part in mW"
    puts $out ""
    puts $out [format "%-46s %9s %9s %9s %9s %7s" part internal switching leakage total share]
    puts $out [power_row "twelve tiles, without their clock network" [dict get $values tile_logic] $total]
    puts $out [power_row "top standard cells, without the clock network" [dict get $values top_logic] $total]
    puts $out [power_row "clock network" [dict get $values clock] $total]
    foreach level {tile top} label {"twelve tiles" "top"} {
      puts $out [power_row "  $label, tree buffers and inverters" [dict get $values $level tree] $total]
      puts $out [power_row "  $label, clock gates" [dict get $values $level gates] $total]
      puts $out [power_row "  $label, register clock pins" [dict get $values $level pins] $total]
    }
    puts $out [power_row "memories, 7 macros (estimate)" [dict get $values memories] $total]
    puts $out [power_row "total" [dict get $values total] $total]
  }

  puts $out ""
  puts $out "Memories (estimates), mW and the clock rises per cycle at each clock pin"
  puts $out ""
  puts $out [format "%-24s %-18s %-44s %-44s %s" instance macro {*}$runs]
  foreach memory $memories {
    set name [get_full_name $memory]
    set cells {}
    foreach run $runs {
      lappend cells "[milliwatts [total_of [dict get $power $run memory $name]]], [join [dict get $power $run memory_rises $name] {, }]"
    }
    puts $out [format "%-24s %-18s %-44s %-44s %s" $name [get_property $memory ref_name] {*}$cells]
  }
  puts $out "A clock pin marked ungated runs at every edge, so sta takes the clock's own activity there."

  puts $out ""
  puts $out "What is counted"
  puts $out ""
  puts $out "- Clock network: the cells that drive clock nets, which are the tree's buffers, inverters and"
  puts $out "  delay cells and the clock gates, the same cells that sta puts in its clock group"
  puts $out "  ([llength $clock_cells(tile,tree)] tree cells and [llength $clock_cells(tile,gates)] gates in the twelve tiles, [llength $clock_cells(top,tree)] and [llength $clock_cells(top,gates)] in the top)."
  puts $out "  Their switching power holds the wire and pin load of every clock net, the registers' clock"
  puts $out "  pins included. The register clock pins are the internal power of the [llength $registers] flops and"
  puts $out "  latches with every other pin held still, which is taken out of the tiles' and the top's"
  puts $out "  own figures. The memories' clock pins stay with the memories."
  puts $out "- Spare flops: their clock pins are counted with the registers' above, but the $spare_flops of them"
  puts $out "  (spare_*) are left out of the gated-flop share by name, because they stay on the ungated clock."
  puts $out "- Memories: the kit's fake macro Liberty is typical-only and charges the macros' power to their"
  puts $out "  clock pins, so their figures are estimates that follow how often each clock runs."
  puts $out "- Activity: each SAIF holds toggle counts of one steady-state window with every duty at one half."
  puts $out "  A tile net holds the average over the twelve copies, so there is no figure for one copy."
  puts $out "  The simulation has no delays, so glitch power is left out."

  puts $out ""
  puts $out "Parasitics and constraints"
  puts $out ""
  close $detail
  set handle [open $detail_file]
  puts -nonewline $out [read $handle]
  close $handle
  file delete $detail_file
  foreach run $runs {
    puts $out "$run, as sta groups it"
    puts $out [dict get $power $run report]
  }
  close $out

  # Verdict
  set figures {}
  foreach row $limit_rows {
    lassign $row label value limit passed
    set line [format "%s %.1f%%, %s: %s" $label $value $limit [verdict $passed]]
    lappend figures $line
    if {!$passed} { lappend problems $line }
  }
  puts [join $figures "\n"]
  if {[llength $problems]} {
    fail [join $problems "; "]
  }
  puts "CHECK PASS $check_name"
} on error {message} {
  fail $message
}
