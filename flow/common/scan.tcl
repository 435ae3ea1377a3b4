# Scan insertion in odb: swap after the floorplan, stitch after global placement

# Swap every DFFHQNx* for the SDFHx* of the same drive and Vt, with SE on the
# enable port. SDFH has only QN, and with SE low its QN is !D as in DFFHQN, so
# D and QN keep their nets and the function is unchanged.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
  }

  foreach entry $flops {
    lassign $entry inst scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }
  return [llength $flops]
}

# Sequential cells that no chain can hold
proc unscanned_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match scan_lockup* [$inst getName]]} {
      lappend found "[$inst getName] $master"
    }
  }
  return $found
}

# Remove the cells that drove a net and now drive nothing, back through their
# inputs. The RTL ties scan_out low until scan is inserted.
proc drop_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    set inputs {}
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$other isOutputSignal]} {
        set used 1
      } else {
        lappend inputs $other_net
      }
    }
    if {$used} continue
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {![has_loads $input]} {
        drop_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch the scan flops into one chain per scan_in/scan_out pair. The core is
# cut into vertical strips that hold equal numbers of flops, one per chain, so
# the chains are as long as each other. Each chain starts at the south edge,
# snakes up the west half of its strip in bands and back down the east half,
# so both of its ends lie by its pins on the south edge.
#
# The last QN of a chain leaves through a lockup latch on the last flop's own
# clock. The latch is open while the clock is low, so a next chain clocked
# up to half a period later still captures this edge's value.
proc scan_stitch {in_ports out_ports latch_master band_um report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set chains [llength $in_ports]
  set band [ord::microns_to_dbu $band_um]

  # Flops from west to east
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[cell_center $inst] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chains} {
    error "$total scan flops for $chains chains"
  }

  # A strip's flops by half, band and the snake's direction in the band
  set members {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
    set keyed {}
    foreach entry $strip {
      lassign $entry x y inst
      set row [expr {($y - [$core yMin]) / $band}]
      if {$x < $middle} {
        lappend keyed [list 0 $row [expr {$row % 2 ? -$x : $x}] $inst]
      } else {
        lappend keyed [list 1 [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $inst]
      }
    }
    lappend members $keyed
  }

  set out [open $report w]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered [lsort -integer -index 2 [lindex $members $chain]]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    if {![llength $ordered]} {
      error "scan chain $chain has no flops"
    }

    set previous [[$block findBTerm [lindex $in_ports $chain]] getNet]
    set length 0
    set last_center {}
    set names {}
    foreach entry $ordered {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $names]"]
        [$inst findITerm QN] connect $previous
      }
      set center [cell_center $inst]
      if {[llength $last_center]} {
        incr length [expr {abs([lindex $center 0] - [lindex $last_center 0]) + abs([lindex $center 1] - [lindex $last_center 1])}]
      }
      set last_center $center
      lappend names [$inst getName]
    }

    # Lockup latch beside the last flop, legalised later. With no latch master
    # the last flop drives the port itself.
    set last [lindex $ordered end 3]
    set port [$block findBTerm [lindex $out_ports $chain]]
    set scan_out [$port getNet]
    drop_drivers $scan_out
    if {$latch_master eq ""} {
      $port disconnect
      $port connect $previous
      odb::dbNet_destroy $scan_out
      set through [$last getName]
    } else {
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm Q] connect $scan_out
      lassign [$last getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set through [$latch getName]
    }

    puts $out [format "chain %d: %d flops, %s to %s through %s, %.0f um between flops" $chain [llength $names] \
      [lindex $in_ports $chain] [lindex $out_ports $chain] $through [ord::dbu_to_microns $length]]
    lappend orders $names
  }
  foreach entry [unscanned_registers] {
    puts $out "unscanned: $entry"
  }
  set chain 0
  foreach names $orders {
    puts $out "\nchain $chain, from [lindex $in_ports $chain]"
    puts $out [join $names "\n"]
    incr chain
  }
  close $out
}
