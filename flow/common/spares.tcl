# Spare-cell groups and decaps, for both levels

# A group's flops join the clock net before the tree is built, so the tree balances them like any
# other register. The flops are only fixed, because a dont-touch flop stops the tree builder
# (ODB-0370); every other spare cell and both tie nets are dont-touch.
namespace eval spares {
  # role, master, tie of its inputs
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

# One group at each point {label x_um y_um}, legalised with every other cell locked; the record
# lists each cell as: name master x_dbu y_dbu orientation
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
    # Rows of about 6 um from the point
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

# Decaps in each Vt, since the filler placer matches a gap's neighbours. They have no Liberty view,
# so they stay out of every netlist.
proc decap_masters {} {
  set masters {}
  foreach size {10 6 4 2 1} {
    foreach vt {L R SL} {
      lappend masters DECAPx${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# The filler placer stops on a gap that its cells can't fill exactly (DPL-0002), and the smallest
# decap takes four sites, so fillers close the gaps and are taken out again for the final stage.
proc insert_decaps {report_file} {
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement -prefix DECAP_ [concat [decap_masters] $fillers]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] && [string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  decap_report $report_file
}

# Decap area and share of the rows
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

# Room for an ECO's new cells at points {x_dbu y_dbu}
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
