# ASAP7 views for the project's own OpenROAD stages

proc read_kit_lefs {{extra_lefs {}}} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Cell Liberty of one corner (SS, TT or FF), in the releases that ORFS lists
proc read_kit_liberty {corner {extra_libs {}}} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  source $platform/liberty_suppressions.tcl
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach vt {L R SL} {
    dict for {group release} $releases {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# The platform's wire parasitics, with clock nets on M5 as the tree will be
proc set_kit_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Setup timing at the current stage: summary, the worst paths and the totals
proc report_stage_timing {file {paths 10}} {
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format summary > $file
  report_wns >> $file
  report_tns >> $file
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $file
}
