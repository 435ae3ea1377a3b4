# Layout figures of one level at one corner, read by checks/layout/layout_check.py
# Environment: LAYOUT_ODB, LAYOUT_SPEF (or "estimate"), LAYOUT_SDC, LAYOUT_CORNER (SS or FF),
# LAYOUT_LIBS (extra Liberty files for the macros) and LAYOUT_OUT (the figure file).
source [file join [file dirname [info script]] .. .. flow common kit.tcl]

foreach name {LAYOUT_ODB LAYOUT_SPEF LAYOUT_SDC LAYOUT_CORNER LAYOUT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(LAYOUT_CORNER)
set macro_libs {}
if {[info exists ::env(LAYOUT_LIBS)]} {
  set macro_libs $::env(LAYOUT_LIBS)
}
foreach path [concat [list $::env(LAYOUT_ODB) $::env(LAYOUT_SDC)] $macro_libs] {
  if {![file isfile $path]} {
    error "missing file $path"
  }
}

read_kit_liberty $corner $macro_libs
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_OUT) w]
puts $out "LEVEL [$block getName] $corner"

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_line {kind name rect} {
  puts $::out [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [microns [$rect xMin]] [microns [$rect yMin]] \
    [microns [$rect xMax]] [microns [$rect yMax]]]
}

# Cells by threshold voltage
# Taps, fillers, decaps and end caps are physical only and are left out, as are macros.
set counts [dict create SL 0 L 0 R 0 other 0]
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set core [$block getCoreArea]
box_line DIE die [$block getDieArea]
box_line CORE core $core
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + [microns $width] * [microns $height]}]
    }
    box_line MACRO "[$inst getName] $name" $box
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match ENDCAP* [$master getType]] || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  set logic_area [expr {$logic_area + $area}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
dict for {vt count} $counts {
  puts $out "FIGURE cells_$vt $count"
}
puts $out [format "FIGURE cell_area_um2 %.3f" $logic_area]
puts $out [format "FIGURE tap_area_um2 %.3f" $tap_area]
puts $out [format "FIGURE core_area_um2 %.3f" $core_area]
puts $out [format "FIGURE macro_area_um2 %.3f" $macro_area]

# Clock tree at this corner
read_sdc $::env(LAYOUT_SDC)
if {$::env(LAYOUT_SPEF) eq "estimate"} {
  set_kit_parasitics
  estimate_parasitics -placement
  puts $out "PARASITICS estimated from placement"
} else {
  if {![file isfile $::env(LAYOUT_SPEF)]} {
    error "missing file $::env(LAYOUT_SPEF)"
  }
  read_spef $::env(LAYOUT_SPEF)
  puts $out "PARASITICS $::env(LAYOUT_SPEF)"
}
set_propagated_clock [all_clocks]

# Late arrival of the rising clock edge at every flop's clock pin. The tiles' pins are listed
# apart, and the memories' clock pins are kept out of the flop figures.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master getName] eq "wga_tile"} {
    puts $out [format "TILE_CLOCK %s %.2f" [get_full_name $pin] $arrival]
  } elseif {[$master isBlock]} {
    continue
  } else {
    lappend arrivals $arrival
  }
}

# Memory clock pins by name, since a register file's write clock has only setup and hold arcs
# and is no register clock pin to sta
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    puts $out [format "MEMORY_CLOCK %s %.2f" [get_full_name $pin] $arrival]
  }
}
if {![llength $arrivals]} {
  error "no flops"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $out "FIGURE flops [llength $arrivals]"
puts $out [format "FIGURE latency_min_ps %.2f" [lindex $arrivals 0]]
puts $out [format "FIGURE latency_mean_ps %.2f" $mean]
puts $out [format "FIGURE latency_max_ps %.2f" [lindex $arrivals end]]

# OpenSTA's own reports, kept whole below the figures
set sta_file "$::env(LAYOUT_OUT).sta"
report_clock_skew -setup -digits 2 > $sta_file
report_clock_skew -hold -digits 2 >> $sta_file
report_clock_latency -digits 2 >> $sta_file
set sta [open $sta_file]
set sta_text [read $sta]
close $sta
if {![regexp {([-0-9.]+) setup skew} $sta_text -> setup_skew]
    || ![regexp {([-0-9.]+) hold skew} $sta_text -> hold_skew]
    || ![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $sta_text -> \
           sta_min sta_max sta_skew]} {
  error "cannot read the skew and latency reports in $sta_file"
}
puts $out "FIGURE sta_setup_skew_ps $setup_skew"
puts $out "FIGURE sta_hold_skew_ps $hold_skew"
puts $out "FIGURE sta_latency_min_ps $sta_min"
puts $out "FIGURE sta_latency_max_ps $sta_max"
puts $out "FIGURE sta_latency_skew_ps $sta_skew"
puts $out "END"
close $out
