# wga_tile floorplan and scan targets on a placed database
#
# Holds the database to the plan: square outline, 52% starting utilization,
# pins on the edges that the data flow gives them, every flop on one of the
# four chains with a lockup latch at each scan_out, and nothing on a layer
# above M5. Prints one line per target and fails on the first miss.
source flow/common/kit.tcl
set database $::env(TARGETS_DB)
set failures 0

proc target {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

read_kit_lefs
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Outline and utilization
set width [um [$die dx]]
set height [um [$die dy]]
target outline [expr {abs($width / $height - 1.0) <= 0.01}] [format "%.2f x %.2f um" $width $height]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
target utilization [expr {$utilization >= 48.0 && $utilization <= 60.0}] \
  [format "%.1f%% of the core, planned 52%% at the start" $utilization]

# Pin sides
set sides {
  op_grad* west op_valid west op_first west op_last west op_acc* west op_en west
  op_act* north
  res_* east
  clk south rst_n south scan_en south scan_in* south scan_out* south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set found ""
  if {[$box xMin] <= [$die xMin]} { set found west }
  if {[$box xMax] >= [$die xMax]} { set found east }
  if {[$box yMin] <= [$die yMin]} { set found south }
  if {[$box yMax] >= [$die yMax]} { set found north }
  incr counted
  if {$wanted eq "" || $found ne $wanted} {
    lappend misplaced "$name on '$found', planned '$wanted'"
  }
}
target pin_sides [expr {$counted > 0 && ![llength $misplaced]}] \
  "$counted signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
target clock_pin [expr {[um $clock_offset] <= 2.0}] [format "clk %.2f um from the middle of the south edge" [um $clock_offset]]

# Layers: pins and supply wires stay at or below M5
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
target layers [expr {![llength $high]}] "[llength [lsort -unique $high]] pins or supply nets above M5"

# Scan: every sequential cell is a scan flop, and each chain runs from its
# scan_in port through SI pins to a lockup latch that drives its scan_out.
# Spare flops are in no chain, by design.
set scan_flops {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match SDFH* $master]
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[regexp {^(DFF|SDFL|DHL)} $master]} {
    lappend plain [$inst getName]
  }
}
target scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain]}] \
  "[llength $scan_flops] scan flops, [llength $plain] flops off scan, $spare_flops spare flops left out"

# Port and repair buffers may sit on a chain: the trace passes through
# buffers and inverters (input A, output Y), looking first for a scan input
# or a lockup latch on the net itself, then behind each buffer in turn.
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop [$iterm getInst]] }
    if {[string match DLL* $master] && $pin eq "D"} { return [list latch [$iterm getInst]] }
  }
  if {$depth >= 6} { return {} }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set found [scan_next [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}
proc scan_port {net depth} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  if {$depth >= 6} { return "" }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set port [scan_port [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      if {$port ne ""} { return $port }
    }
  }
  return ""
}

set on_chain 0
set chains 0
set broken {}
foreach port [lsort [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? [$b getName] : [continue]}}]] {
  incr chains
  set net [[$block findBTerm $port] getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $length <= 100000} {
    set found [scan_next $net 0]
    if {![llength $found]} break
    lassign $found kind inst
    if {$kind eq "latch"} {
      set ended [scan_port [[$inst findITerm Q] getNet] 0]
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended eq "" || ![regexp {scan_out} $ended]} {
    lappend broken "$port ends nowhere after $length flops"
  }
  incr on_chain $length
}
target chains [expr {$chains == 4 && ![llength $broken] && $on_chain == [llength $scan_flops]}] \
  "$chains chains hold $on_chain of [llength $scan_flops] scan flops [lrange $broken 0 3]"

if {$failures} {
  puts "targets: $failures failed"
  exit 1
}
puts "targets: all passed"
exit 0
