# wga_top hold trades on clock cells, the ECO stage's last hold fix (flow/top/eco.tcl)
#
# Flow ffe859a left one hold miss after every data-path swap: -1.4 ps at FF on the scan link
# u_collect.mask_q[0]/QN straight into u_collect.gen_tile[2].data_q[0]/SI. Both flops were at
# their slowest twins and no cell lay between them, while the capturing register's clock came
# 62 ps after the launching one's. So for each hold miss still under the target after its
# allowance, this step tries the clock cells that the two registers do not share: a cell of the
# launching register's clock path to its slower twin, or one of the capturing register's path to
# its faster twin, from the register upwards while a cell clocks at most clock_trade_pins
# register and memory clock pins. A Vt twin has the same layout, so no wire moves.
#
# A swap stands only where
# - the endpoint gains more than 0.2 ps after its allowance,
# - no other hold path after its allowance falls below the smaller of the target and this
#   endpoint's slack before, and no set-aside endpoint loses its slack,
# - every leaf below the cell lies within the trim's window (flow/top/balance.tcl) or no
#   farther out than before, so that the flops' balance to the tiles' flops is kept,
# - setup after its allowance comes back to its floor, by the SLVT twins of recover_setup on
#   cells off the hold path (flow/top/flatfix.tcl); if it does not, the swap is taken back.
#
# Needs tree.tcl, balance.tcl and flatfix.tcl, with flat_allowances run.

set clock_trade_pins 64

# Register and memory clock pins below a clock cell
proc clock_pins_below {inst} {
  set count 0
  foreach leaf [leaves_below $inst] {
    if {[dict exists $::trim_leaves $leaf]} {
      incr count [llength [dict get $::trim_leaves $leaf]]
    } else {
      incr count [llength [dict get $::trim_memories $leaf]]
    }
  }
  return $count
}

# The clock path from the clock port to the register of a pin, or empty for a port or a tile
proc register_clock_path {pin} {
  if {[endpoint_kind $pin] ne "other"} { return {} }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set input [clock_input $inst]
  if {$input eq ""} { return {} }
  return [clock_path_up $input]
}

# {cell new_master ...}: the launching path's own cells slower, then the capturing path's faster,
# each from the register upwards
proc clock_trade_candidates {path} {
  set launch [register_clock_path [get_property $path startpoint]]
  set capture [register_clock_path [get_property $path endpoint]]
  set depth 0
  while {$depth < [llength $launch] && $depth < [llength $capture]
         && [lindex $launch $depth] eq [lindex $capture $depth]} {
    incr depth
  }
  set candidates {}
  foreach {cells direction} [list [lrange $launch $depth end] slower [lrange $capture $depth end] faster] {
    foreach inst [lreverse $cells] {
      if {[clock_pins_below $inst] > $::clock_trade_pins} break
      if {[is_spare [$inst getName]]} continue
      set other [vt_step [[$inst getMaster] getName] $direction]
      if {$other ne ""} { lappend candidates $inst $other }
    }
  }
  return $candidates
}

proc clock_hold_trades {report hold_target setup_margin} {
  leaf_errors
  set setup_floor [expr {min([worst_allowed_slack max $setup_margin], $setup_margin)}]
  set moves 0
  set tried {}
  set given_up {}
  for {set round 0} {$round < 20} {incr round} {
    lassign [worst_allowed min $hold_target [dict keys $given_up]] worst before
    if {$worst eq "" || $before >= $hold_target} break
    set extra [allowance $worst min]
    set endpoint [get_property $worst endpoint]
    set endpoint_name [get_full_name $endpoint]
    set keep [path_cells $worst]
    set moved 0
    foreach {inst new} [clock_trade_candidates $worst] {
      set name [$inst getName]
      if {"$name $new" in $tried} continue
      lappend tried "$name $new"
      set master [[$inst getMaster] getName]
      set balance {}
      foreach leaf [leaves_below $inst] { dict set balance $leaf [leaf_worst [leaf_entry $leaf]] }
      $inst swapMaster [[ord::get_db] findMaster $new]
      set after [get_property $endpoint slack_min]
      set fits [expr {[string is double -strict $after] && $after - $extra > $before + 0.2}]
      if {$fits} {
        dict for {leaf worst_before} $balance {
          if {[leaf_worst [leaf_entry $leaf]] > max($::trim_limit, $worst_before) + 0.05} {
            set fits 0
            puts $report "clock trade: $name kept as $master, leaf [$leaf getName] would leave the trim's window"
            break
          }
        }
      }
      if {$fits} {
        set hold_floor [expr {min([lindex [worst_allowed min $hold_target [concat [dict keys $given_up] [list $endpoint_name]]] 1], $hold_target, $before)}]
        set fits [expr {$hold_floor >= min($hold_target, $before) - 0.05 && [set_aside_holds $given_up]}]
      }
      if {!$fits} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      lassign [recover_setup $report $keep $setup_margin $setup_floor [expr {min($hold_target, $before)}] $given_up] verdict recovery
      if {$verdict ne "ok"} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts $report "clock trade: $name kept as $master, setup after its allowance not restored"
        continue
      }
      puts $report [format "clock trade: %s %s to %s, %.1f ps to %.1f ps at %s, with %d setup swaps" \
        $name $master $new $before [expr {[get_property $endpoint slack_min] - $extra}] $endpoint_name \
        [expr {[llength $recovery] / 2}]]
      incr moves [expr {1 + [llength $recovery] / 2}]
      set moved 1
      break
    }
    if {!$moved} {
      puts $report [format "clock trade: nothing left on the clock paths to %s, %.1f ps after its allowance" $endpoint_name $before]
      dict set given_up $endpoint_name [list $before $extra]
    }
  }
  return $moves
}
