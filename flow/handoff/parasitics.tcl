# Annotation of the parasitics just read, judged on loaded drivers only
#
# A driver whose net has no load has no parasitics in the SPEF. These are the open outputs of the
# spare cells and the history memory's unused read bits, and they pass. Any other driver that is
# listed, fully or partly unannotated, fails. A listed name that sta cannot find counts as loaded.
proc check_driver_parasitics {label} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "$label: cannot read the annotation report"
  }
  set names [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {set name}]
  if {[llength $names] != $unannotated + $partial} {
    error "$label: the annotation report lists [llength $names] drivers against [expr {$unannotated + $partial}]"
  }

  set loaded {}
  set open 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      # An input port's net carries the port's name
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        lappend loaded $name
        continue
      }
    } else {
      lappend loaded $name
      continue
    }
    if {$net eq ""} {
      incr open
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
              || [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]} {
      lappend loaded $name
    } else {
      incr open
    }
  }
  puts "$label: [llength $names] drivers without parasitics, $open of them drive no load"
  if {[llength $loaded]} {
    error "$label: [llength $loaded] loaded drivers without full parasitics, [lrange $loaded 0 9]"
  }
}
