# wga_top with every tile copy as its routed netlist and parasitics, read into sta

proc fail {reason} {
  puts "CHECK FAIL $::check_name: $reason"
  exit 1
}

# A report's text, through a file because sta reports print rather than return
proc capture {args} {
  set file $::env(STA_REPORTS)/.capture_[pid]
  {*}$args > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  return $text
}

proc unannotated_drivers {} {
  if {![regexp {Found (\d+) unannotated drivers} [capture report_parasitic_annotation] -> count]} {
    fail "cannot read the parasitic annotation report"
  }
  return $count
}

# Reads Liberty of one corner, both netlists and every SPEF, writes the annotation table to
# the open report and returns the problems found
proc read_flat_design {corner out} {
  foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF)] {
    if {![file readable $file]} { fail "$file is missing" }
  }

  # Kit and memory views
  # The kit's list of Liberty warnings to silence uses an OpenROAD command that sta lacks.
  proc ::suppress_message {args} {}
  source [file join $::check_dir .. .. flow common kit.tcl]
  set platform $::env(FLOW_HOME)/platforms/asap7
  if {[catch {
    read_kit_liberty $corner [list $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram_256x128.lib]
  } message]} { fail "Liberty: $message" }

  # Both netlists, linked flat under wga_top
  if {[catch {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design wga_top
  } message]} { fail "netlist: $message" }
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == wga_tile" *] {get_full_name $cell}]]
  if {[llength $tiles] != 12} { fail "[llength $tiles] wga_tile instances, 12 expected" }

  # Parasitics
  # Each SPEF must annotate its own copy. We count the drivers left without parasitics after
  # every file, so a copy whose SPEF matched nothing shows as a step of zero.
  puts $out "top netlist $::env(TOP_NETLIST)"
  puts $out "top SPEF $::env(TOP_SPEF)"
  puts $out "tile netlist $::env(TILE_NETLIST)"
  puts $out "tile SPEF $::env(TILE_SPEF)"
  puts $out ""
  set tile_drivers [llength [get_pins -of_objects [get_cells [lindex $tiles 0]/*] -filter "direction == output"]]
  puts $out "parasitics: drivers annotated by each file, of $tile_drivers cell outputs in each tile copy"
  set before [unannotated_drivers]
  if {[catch {read_spef $::env(TOP_SPEF)} message]} { fail "top SPEF: $message" }
  set after [unannotated_drivers]
  puts $out [format "  %-12s %7d" wga_top [expr {$before - $after}]]
  set tile_steps {}
  foreach tile $tiles {
    set before $after
    if {[catch {read_spef -path $tile $::env(TILE_SPEF)} message]} { fail "SPEF of $tile: $message" }
    set after [unannotated_drivers]
    set step [expr {$before - $after}]
    puts $out [format "  %-12s %7d" $tile $step]
    lappend tile_steps $step
  }
  puts $out "  unannotated drivers left: $after"

  # Outputs that drive nothing carry no parasitics: the history read bits that drop out (a net
  # with the driver alone) and the spare cells' open outputs (no net at all). A net with an input
  # pin or an output port is loaded, and a name that sta cannot find counts as loaded.
  set dangling 0
  set missing {}
  foreach line [split [capture report_parasitic_annotation -report_unannotated] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      lappend missing $pin_name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                             && ![llength [get_ports -quiet -of_objects $net -filter "direction != input"]])} {
      incr dangling
    } else {
      lappend missing $pin_name
    }
  }
  puts $out "  drivers of unloaded nets: $dangling"
  puts $out "  loaded drivers without parasitics: [llength $missing]"
  foreach pin_name [lrange $missing 0 19] {
    puts $out "    $pin_name"
  }
  puts $out ""
  flush $out

  set problems {}
  set tile_steps [lsort -integer -unique $tile_steps]
  if {[llength $tile_steps] != 1 || [lindex $tile_steps 0] == 0} {
    lappend problems "the tile SPEF annotated unequal or zero drivers per copy ([join $tile_steps {, }])"
  }
  if {$after - $dangling != [llength $missing]} {
    lappend problems "the parasitic annotation report lists [expr {$after - $dangling}] of $after unannotated drivers"
  }
  if {[llength $missing]} {
    lappend problems "[llength $missing] loaded drivers have no parasitics"
  }
  return $problems
}

# Mode constraints, with the clocks propagated through both levels' trees. A top without its
# own tree yet (a placed database) can only be timed with an ideal clock, because its one
# clock net to thousands of pins gives no usable delay; such a run always fails.
proc read_mode_constraints {mode out} {
  set sdc [file join $::check_dir .. .. flow constraints wga_top.$mode.sdc]
  if {![file readable $sdc]} { fail "$sdc is missing" }
  set top_clock [expr {[info exists ::env(STA_TOP_CLOCK)] ? $::env(STA_TOP_CLOCK) : "propagated"}]
  if {$top_clock eq "propagated"} {
    set ::clock_tree_built 1
  } elseif {$top_clock ne "ideal"} {
    fail "STA_TOP_CLOCK is $top_clock, not propagated or ideal"
  }
  if {[catch {read_sdc $sdc} message]} { fail "SDC: $message" }
  if {$top_clock eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  puts $out "constraints $sdc, clock $top_clock"
  puts $out ""
  return $top_clock
}
