# wga_top abstract and timing models, read into a test design that places one copy
set views $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corners {slow fast typical}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/wga_top.lef

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/wga_top_$corner.lib
}
read_verilog $::env(TEST_VERILOG)
link_design handoff_test

# Placement
set master [[ord::get_db] findMaster wga_top]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "LEF: wga_top %.3f x %.3f um, %d pins" $width $height [llength [$master getMTerms]]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_top -location {20 20} -orientation R0
set inst [[ord::get_db_block] findInst u_top]
puts "placed u_top at [lmap dbu [$inst getLocation] {ord::dbu_to_microns $dbu}], [$inst getPlacementStatus]"

# Pins
# Every pin of the abstract, supplies included, must be a port of each model, bit for
# bit, and the reverse
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
foreach corner $corners {
  set cell [get_lib_cells wga_top_$corner/wga_top]
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {![$port is_bus]} { lappend lib_pins [get_name $port]; continue }
    set bits [$port member_iterator]
    while {[$bits has_next]} { lappend lib_pins [get_name [$bits next]] }
    $bits finish
  }
  $ports finish
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    set missing [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
    set extra [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
    error "wga_top_$corner: pins differ from the LEF, missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
  puts [format "%s: %d pins as in the LEF, area %.1f um2" wga_top_$corner [llength $lib_pins] [get_property $cell area]]
}

# Timing through the model
# One input with its setup and hold checks, and one output from the clock, at every
# corner. The external delays are zero, so the hold slack at w_valid comes out negative
# by about the insertion delay, which the chip takes up by driving clk early.
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports {w_valid e_ready}]
set_output_delay -clock clk 0 [get_ports {w_ready e_valid}]
foreach corner $corners {
  foreach {name through} {input u_top/w_valid output u_top/w_ready} {
    foreach side {max min} {
      set paths [find_timing_paths -through [get_pins $through] -path_delay $side -scenes $corner]
      if {![llength $paths]} { error "wga_top_$corner: no $side path through $through" }
      set path [lindex $paths 0]
      puts [format "%s: %s %s, %s to %s, slack %.1f ps" wga_top_$corner $name $side \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}
puts "read_views: passed"
