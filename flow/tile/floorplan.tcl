# wga_tile floorplan: die, rows and taps, scan swap, pins and power grid
source flow/common/pins.tcl
source flow/common/scan.tcl
set build $::env(TILE_BUILD)
set_thread_count 4

read_db $build/synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Core size
#
# The core holds the synthesized cells plus the growth of every flop into its
# scan twin at 52% utilization. The die is square, and its margin holds the
# edge pins clear of the strap ends with room to turn into the core tracks.
set cell_area 0
set scan_growth 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [$scan getWidth] * [$scan getHeight] - $area}]
  }
}
set cell_area [expr {$cell_area / 1e6}]
set scan_growth [expr {$scan_growth / 1e6}]
set utilization 0.52
set row_height 0.27
set margin [expr {4 * $row_height}]
set core_side [expr {ceil(sqrt(($cell_area + $scan_growth) / $utilization) / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * $margin}]
puts [format "core sizing: %.1f um2 of cells, %.1f um2 of scan growth, core %.2f um, die %.2f um" \
  $cell_area $scan_growth $core_side $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Well taps at the row ends and every 50 um between, offset by half in
# alternate rows, so that no cell is more than 25 um from a tap in its row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Scan flops
set swapped [scan_swap scan_en]
puts "scan swap: $swapped flops"

# Pins
#
# West and east pins are on M4 and north and south pins on M5, the horizontal
# and vertical layers just below the top's M6 and M7. The top reaches them
# along their own direction from the channel beside the tile.
spread_pins [concat [ports_in_order op_valid] [ports_in_order op_first] [ports_in_order op_last] \
  [ports_in_order op_acc*] [ports_in_order op_en]] west M4 0.02 0.10
spread_pins [ports_in_order op_grad*] west M4 0.12 0.98
spread_pins [ports_in_order op_act*] north M5 0.02 0.98
spread_pins [concat [ports_in_order res_valid] [ports_in_order res_acc*] [ports_in_order res_data*]] east M4 0.30 0.70

# Each chain starts and ends at the south edge of its quarter of the flops,
# which lies roughly under its quarter of the die
spread_pins clk south M5 0.495 0.505
spread_pins rst_n south M5 0.465 0.475
spread_pins scan_en south M5 0.525 0.535
set chains [llength [ports_in_order scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {($chain + 0.25) / $chains}]
  set end [expr {($chain + 0.75) / $chains}]
  spread_pins "scan_in\[$chain\]" south M5 [expr {$start - 0.005}] [expr {$start + 0.005}]
  spread_pins "scan_out\[$chain\]" south M5 [expr {$end - 0.005}] [expr {$end + 0.005}]
}

# Power grid
#
# M1 and M2 follow the rails and reach the M5 straps, every 5.4 um, through
# stacked vias. The M5 straps are the tile's supply pins for the top.
#
# The M5 straps are 0.216 um wide. With the supply pins at the crossings of the
# top's M6 straps, the tile's own drop counts each strap from a crossing inward,
# and 0.12 um straps read 0.526% on VSS against the tile's 0.5% (0.469% at 0.216).
#
# Each M4 strap lies right over a rail of its own net. Next to a rail of the
# other net, a wide M4 strap (72 nm spacing) would block that rail's stacked
# vias. The rail under a strap loses its own stacks too, so the M3 straps,
# every 5.4 um halfway between the M5 straps, feed it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.09 -pitch 5.4 -offset 4.05
add_pdn_stripe -grid core -layer M4 -width 0.12 -spacing 0.15 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Floorplan figures
set figures [open $build/reports/floorplan.txt w]
puts $figures [format "die_side_um %.2f" $die_side]
puts $figures [format "core_side_um %.2f" $core_side]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "scan_growth_um2 %.1f" $scan_growth]
puts $figures "scan_flops $swapped"
close $figures
report_design_area

write_db $build/floorplan.odb
