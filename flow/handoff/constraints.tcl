# Coverage of a mode SDC just read, judged by check_setup and by the clock gates
#
# check_setup must print nothing: any unconstrained endpoint, unclocked register or other warning
# fails. A clock gate whose CLK to GCLK arc a constant disables passes no clock, which leaves every
# flop behind it untimed, so one such gate fails too. The kit's gate has conditional arcs, and
# OpenSTA disables them when the gate's SE pin is held at 1.
proc check_constraint_coverage {label} {
  sta::redirect_string_begin
  check_setup -verbose
  set setup_text [sta::redirect_string_end]
  puts -nonewline $setup_text
  sta::redirect_string_begin
  report_disabled_edges
  set disabled [sta::redirect_string_end]
  set stopped [regexp -all -line {^\S+ CLK GCLK constant} $disabled]
  set gates [llength [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]]
  puts "$label: check_setup printed [llength [split [string trim $setup_text] "\n"]] lines; $stopped of $gates clock gates pass no clock"
  set problems {}
  if {[string trim $setup_text] ne ""} {
    lappend problems "check_setup reports: [lindex [split [string trim $setup_text] "\n"] 0]"
  }
  if {$stopped > 0} {
    lappend problems "$stopped clock gates pass no clock"
  }
  if {[llength $problems]} {
    error "$label: [join $problems {; }]"
  }
}
