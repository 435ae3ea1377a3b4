# Spare cells, registers and decaps of one level's database, read by checks/layout/spare_check.py
# Environment: SPARE_ODB (the database) and SPARE_OUT (the figure file).
foreach name {SPARE_ODB SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file isfile $::env(SPARE_ODB)]} {
  error "missing file $::env(SPARE_ODB)"
}

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SPARE_OUT) w]
puts $out "LEVEL [$block getName] $dbu"

proc center {inst} {
  set box [$inst getBBox]
  return [format "%d %d" [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock net is typed CLOCK, or reaches the clock pin of a cell other than a spare. Before the
# tree is built, the top's clk net is still typed SIGNAL.
proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return CLOCK
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match spare_* [[$iterm getInst] getName]]} {
      return CLOCK
    }
  }
  return [$net getSigType]
}

# Spare cells with their pins
# A pin line gives the net and its kind, or "-" for an open pin.
set decaps 0
set decap_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match DECAP* $master_name]} {
    incr decaps
    set decap_area [expr {$decap_area + wide([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {[string match spare_* $name]} {
    lassign [$inst getLocation] x y
    puts $out [format "SPARE %s %s %d %d %s %s %d %s" $name $master_name $x $y [$inst getOrient] \
      [$inst getPlacementStatus] [$inst isDoNotTouch] [center $inst]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts $out "PIN $name [$mterm getName] [$mterm getIoType] - -"
      } else {
        puts $out "PIN $name [$mterm getName] [$mterm getIoType] [$net getName] [net_kind $net]"
      }
    }
    continue
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    puts $out "REGISTER $name [center $inst]"
  }
}

# Tie nets of the groups, with every pin and port on them
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^spare_.*_(hi|lo)$} $name]} continue
  set members [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  puts $out "TIENET $name [$net isDoNotTouch] [llength [$net getBTerms]] [join $members { }]"
}

# Decaps against the area of the core rows
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
puts $out "DECAPS $decaps $decap_area $row_area"
puts $out "END"
close $out
