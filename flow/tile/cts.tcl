# wga_tile clock tree: tree through the clock gates, then setup and hold repair at both corners
source flow/common/kit.tcl
set build $::env(TILE_BUILD)
set_thread_count 4

read_db $build/place.odb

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

read_sdc flow/constraints/wga_tile.flow.sdc
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# Clock tree
#
# The tree starts at the clk pin in the middle of the south edge. The builder
# traces through the root gate and the leaf gates below it and gives each gated
# net a subtree of its own. Level balancing evens out the gates' depths, so the
# operand registers on clk, and the result registers two gates down, arrive
# close to the mean that the port budgets count from.
#
# With two corners loaded the builder picks its dummy loads from a library
# that has no link to the LEF cells and stops (CTS-0118), so it runs without.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree
#
# The SDC places the port budgets at the register nearest the mean clock
# arrival once the tree is built, so it is read again before repair.
set ::clock_tree_built 1
read_sdc flow/constraints/wga_tile.flow.sdc
estimate_parasitics -placement

# Lockup latches near the mean arrival
#
# Each lockup latch drives a scan_out port, so its clock must arrive within
# 5% of the period of the port registers' mean, but the builder clusters it
# with the last flop of its chain, often on a late leaf. It is moved to the
# tree net within 25 um whose driver output arrives closest to 10 ps before
# the mean, which leaves room for the new wire.
set mean [mean_clock_arrival clk slow]
set block [ord::get_db_block]
set lockups [open $build/reports/cts_lockup.txt w]
foreach latch [get_cells scan_lockup_*] {
  set name [get_full_name $latch]
  set clock_pin [get_pins $name/CLK]
  set before [get_property $clock_pin arrival_max_rise]
  set box [[$block findInst $name] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  set best_error [expr {abs($before - $mean)}]
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_box [[$driver getInst] getBBox]
    set driver_x [$driver_box xMin]
    set driver_y [$driver_box yMin]
    if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu 25]} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set error [expr {abs($arrival + 10 - $mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne ""} {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $best
  }
  estimate_parasitics -placement
  puts $lockups [format "%s mean %.1f before %.1f after %.1f ps" $name $mean $before \
    [get_property $clock_pin arrival_max_rise]]
}
close $lockups
detailed_placement
report_stage_timing $build/reports/cts_before_repair_timing.txt

# Setup and hold repair
#
# Hold is repaired with 6 ps in hand, because a tile's hold paths read 4 to
# 6 ps worse when the top times the whole chip flat. Most hold misses are on
# the operand inputs, whose minimum budget of 0 ps counts from the mean clock
# arrival while T0 is clocked up to 40 ps later. The kit's HB delay cells stay
# out: they are three times slower at SS than at FF, and the worst inputs then
# missed setup by 18 ps where plain buffers met both.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
check_placement -verbose

# Tree and timing figures
estimate_parasitics -placement
report_stage_timing $build/reports/cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $build/reports/cts_hold.txt
report_worst_slack -min >> $build/reports/cts_hold.txt
report_clock_skew -scenes slow > $build/reports/cts_clock.txt
report_clock_skew -scenes fast >> $build/reports/cts_clock.txt
report_clock_latency -scenes slow >> $build/reports/cts_clock.txt
report_clock_latency -scenes fast >> $build/reports/cts_clock.txt

set slew 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set figures [open $build/reports/cts.txt w]
puts $figures [format "clock_latency_mean_slow_ps %.1f" [mean_clock_arrival clk slow]]
puts $figures [format "clock_latency_mean_fast_ps %.1f" [mean_clock_arrival clk fast]]
puts $figures [format "clock_pin_slew_max_slow_ps %.1f" $slew]
set cells 0
set slvt 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} { incr buffers }
}
puts $figures "clock_buffers $buffers"
puts $figures "cells $cells"
puts $figures [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $figures
report_design_area
write_db $build/cts.odb
