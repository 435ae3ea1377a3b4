# Own checks on a placed database

# Every placed cell has a well tap in its own row within the limit, which
# covers both of its wells. Fails when the database holds no taps at all.
proc check_tap_distance {limit_um report} {
  set block [ord::get_db_block]
  set taps {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set center [expr {$x + [$master getWidth] / 2}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict lappend taps $y $center
    } elseif {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      lappend cells [list [$inst getName] $y $center]
    }
  }
  if {![dict size $taps]} {
    error "no well taps in the database"
  }
  if {![llength $cells]} {
    error "no placed cells in the database"
  }

  set limit [ord::microns_to_dbu $limit_um]
  set worst 0
  set worst_cell ""
  set failures {}
  foreach cell $cells {
    lassign $cell name y center
    set distance Inf
    if {[dict exists $taps $y]} {
      foreach tap [dict get $taps $y] {
        set distance [expr {min($distance, abs($tap - $center))}]
      }
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $name
    }
    if {$distance > $limit} {
      lappend failures $name
    }
  }

  set out [open $report w]
  puts $out [format "taps %d in %d rows, cells %d" [llength [concat {*}[dict values $taps]]] [dict size $taps] [llength $cells]]
  puts $out [format "farthest cell from a tap in its row: %s at %.2f um, limit %.1f um" $worst_cell \
    [expr {$worst eq "Inf" ? -1 : [ord::dbu_to_microns $worst]}] $limit_um]
  puts $out "cells beyond the limit: [llength $failures]"
  foreach name [lrange $failures 0 99] {
    puts $out "  $name"
  }
  close $out
  if {[llength $failures]} {
    error "[llength $failures] cells lie farther than $limit_um um from a tap, see $report"
  }
}
