# Spare-cell groups and decoupling capacitance, for both levels
#
# A spare group is the logic that a metal-only change after the base layers may need: two NAND2,
# two NOR2, two inverters, an AOI22, an OAI22, an AO22 with an inverter beside it (the kit has no
# MUX2), an XOR2, an x4 buffer and two scan flops, with a TIEHI and a TIELO that tie every input.
# All are LVT, as are the flops and clock buffers of the design. The flops' clock pins join the
# clock net before the tree is built, so the tree builder balances them as sinks like any other
# register and a later change moves data connections only. Their D, SE and SI pins are tied low.
# Outputs are left open.
#
# A group is legalised into the free sites nearest its point with every other cell locked, so
# its place follows from the point and the placement of this build only. Spare cells are then
# fixed, and all but the flops are marked dont-touch, as are their tie nets, so that no repair,
# Vt swap or buffering touches them; a dont-touch flop stops the tree builder (ODB-0370), so the
# flops are only fixed. Every spare instance is named spare_<group>_<role>, and the record that
# the layout check compares with the final database lists each one as
#   name master x_dbu y_dbu orientation

namespace eval spares {
  # role, master without the library suffix, supply of its tied inputs
  variable contents {
    nand2_0 NAND2x1 hi
    nand2_1 NAND2x1 hi
    nor2_0 NOR2x1 lo
    nor2_1 NOR2x1 lo
    inv_0 INVx1 lo
    inv_1 INVx1 lo
    aoi22 AOI22x1 hi
    oai22 OAI22x1 lo
    ao22 AO22x1 lo
    ao22_inv INVx1 lo
    xor2 XOR2x1 lo
    buf BUFx4 lo
    flop_0 SDFHx1 lo
    flop_1 SDFHx1 lo
    tiehi TIEHIx1 -
    tielo TIELOx1 -
  }
  variable suffix _ASAP7_75t_L
}

# Inserts one group at each point {label x_um y_um}. clock_net is the odb net that the spare flops'
# clock pins join. Writes the record to record_file and returns the number of cells.
proc insert_spare_groups {points clock_net record_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spare_insts {}

  foreach point $points {
    lassign $point label x y
    set hi [odb::dbNet_create $block spare_${label}_hi]
    set lo [odb::dbNet_create $block spare_${label}_lo]
    # Start the group as a block of cells about the point, two rows high, for the legaliser
    set x0 [expr {int(round($x * $dbu / $site_width)) * $site_width}]
    set y0 [expr {int(round($y * $dbu / $row_height)) * $row_height}]
    set offset 0
    set row 0
    foreach {role base tie} $::spares::contents {
      set master [$db findMaster ${base}$::spares::suffix]
      if {$master eq "NULL"} {
        error "spares: no master ${base}$::spares::suffix"
      }
      set inst [odb::dbInst_create $block $master spare_${label}_$role]
      $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      if {$offset > [ord::microns_to_dbu 6]} {
        set offset 0
        incr row
      }
      lappend spare_insts $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {$role eq "tiehi" && $pin eq "H"} {
          $iterm connect $hi
        } elseif {$role eq "tielo" && $pin eq "L"} {
          $iterm connect $lo
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$tie eq "hi"} {
            $iterm connect $hi
          } else {
            $iterm connect $lo
          }
        }
      }
    }
    $hi setDoNotTouch 1
    $lo setDoNotTouch 1
  }
  global_connect

  # Legalise the spare cells alone
  set statuses {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }

  set record [open $record_file w]
  puts $record "# spare cells as inserted: name master x_dbu y_dbu orientation (flow/common/spares.tcl)"
  foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] ix iy
    puts $record [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $ix $iy [$inst getOrient]]
  }
  close $record
  check_placement -verbose
  return [llength $spare_insts]
}

# Decap cells in every free site that one fits, after the last placement change before
# detailed routing; fillers take the gaps that are left at the final stage. The placer fills
# each gap with the threshold voltage of its neighbours, so all three are given. The kit's decaps
# have no Liberty view: they are physical-only, like the fillers, and are left out of netlists.
proc decap_masters {} {
  set masters {}
  foreach size {10 6 4 2 1} {
    foreach vt {L R SL} {
      lappend masters DECAPx${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

proc insert_decaps {report_file} {
  filler_placement -prefix DECAP_ [decap_masters]
  decap_report $report_file
}

# Decap area against the core's area and the standard cells' area
proc decap_report {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set decap_area 0.0
  set decaps 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match DECAP* [$master getName]]} {
      set decap_area [expr {$decap_area + $area}]
      incr decaps
    } elseif {[$master getType] eq "CORE" || [string match CORE* [$master getType]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set report [open $report_file w]
  puts $report [format "decap_cells %d" $decaps]
  puts $report [format "decap_area_um2 %.2f" $decap_area]
  puts $report [format "row_area_um2 %.2f" $core_area]
  puts $report [format "decap_share_of_rows_pct %.2f" [expr {100.0 * $decap_area / $core_area}]]
  puts $report [format "other_cell_area_um2 %.2f" $cell_area]
  close $report
}

# Decaps within half_um of each point {x_dbu y_dbu} are removed before an ECO legalises its new
# cells there, so that they find free sites beside the point. Returns the number removed.
proc remove_decaps_near {points half_um} {
  set block [ord::get_db_block]
  set half [ord::microns_to_dbu $half_um]
  set removed 0
  foreach other [$block getInsts] {
    if {![string match DECAP* [[$other getMaster] getName]]} continue
    set box [$other getBBox]
    foreach point $points {
      lassign $point x y
      if {[$box xMax] < $x - $half || [$box xMin] > $x + $half
          || [$box yMax] < $y - $half || [$box yMin] > $y + $half} continue
      odb::dbInst_destroy $other
      incr removed
      break
    }
  }
  return $removed
}
