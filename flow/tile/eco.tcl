# wga_tile timing ECO on the routed tile: threshold-voltage swaps on extracted parasitics
source flow/common/kit.tcl
set build $::env(TILE_BUILD)
set_thread_count 8

read_db $build/route.odb

# Slow and fast corners
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    dict for {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$release
    }
  }
}

set ::clock_tree_built 1
read_sdc flow/constraints/wga_tile.flow.sdc
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_stage_timing $build/reports/eco_before_timing.txt

# Threshold-voltage swaps
#
# A cell on a failing path is swapped for its SLVT twin, which has the same
# layout, so that every routed wire stays valid and nothing is routed again.
# The slowest cell of the worst path goes first, until setup has 5 ps in hand
# or no cell of that path is left to swap. A swap that takes hold at the fast
# corner below 6 ps, or below where it was, is taken back. Resizing and a new route of the tile were tried first:
# the route took 104 minutes and moved the worst path from -40 to -86 ps,
# because the lanes' long nets took other detours.
set setup_margin 5
set hold_margin 6
set slvt_limit 0.24
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}

set swaps [open $build/reports/eco_swaps.txt w]
set tried {}
set hold_floor [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
set hold_floor [expr {min($hold_floor, $hold_margin)}]
while {$slvt < $slvt_limit * $cells} {
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} break
  set worst_slack [get_property $worst slack]
  if {$worst_slack >= $setup_margin} break

  set candidate ""
  set candidate_delay 0
  set previous ""
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]
        && [get_lib_cells -quiet ${base}_ASAP7_75t_SL] ne ""
        && ![regexp {^(SDF|DLL|ICG|DFF)} $master]
        && [get_full_name $cell] ni $tried
        && $arrival - $previous > $candidate_delay} {
      set candidate $cell
      set candidate_master $master
      set candidate_base $base
      set candidate_delay [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  if {$candidate eq ""} {
    puts $swaps "no cell left to swap on the path to [get_full_name [get_property $worst endpoint]]"
    break
  }

  set name [get_full_name $candidate]
  lappend tried $name
  replace_cell $candidate ${candidate_base}_ASAP7_75t_SL
  set hold [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  if {[get_property $hold slack] < $hold_floor} {
    replace_cell $candidate $candidate_master
    puts $swaps "$name kept as $candidate_master for hold"
    continue
  }
  incr slvt
  puts $swaps [format "%s %s to SL, %.1f ps on the path of slack %.1f ps" $name $candidate_master \
    $candidate_delay $worst_slack]
}

# Slew at the slow corner
#
# Extracted wires leave some nets over the 320 ps limit of the kit's Liberty
# that repair saw under it on global-route parasitics. Their drivers, mostly
# x1 scan flops, are swapped to SLVT as well, which drives harder from the
# same layout. The scan runs over every input pin, with 10 ps in hand.
set slew_limit 310
set drivers {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > $slew_limit} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver ne ""} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
foreach name [dict keys $drivers] {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [get_lib_cells -quiet ${base}_ASAP7_75t_SL] eq ""} {
    puts $swaps "$name ($master) over the slew limit, no SLVT twin"
    continue
  }
  replace_cell [get_cells $name] ${base}_ASAP7_75t_SL
  set hold [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  if {[get_property $hold slack] < $hold_floor} {
    replace_cell [get_cells $name] $master
    puts $swaps "$name kept as $master for hold, over the slew limit"
    continue
  }
  incr slvt
  puts $swaps "$name $master to SL for slew"
}
set over 0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > $slew_limit} {
    incr over
  }
}
puts $swaps "$over pins over $slew_limit ps after the swaps"
puts $swaps [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $swaps
write_db $build/eco.odb

# Extracted timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

report_stage_timing $build/reports/eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $build/reports/eco_hold.txt
report_worst_slack -min >> $build/reports/eco_hold.txt
report_design_area
