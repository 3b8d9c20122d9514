proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

# The functional constraints hold the scan enables at 0, which leaves the
# enable nets and the shift paths untimed. Buffering and hold repair run with
# them free, so that they mend those too. Setup repair keeps them held,
# because scan_en only has to reach its flops within a shift cycle.
proc with_scan_enables_free {script} {
  foreach port {scan_en scan_mode} {
    if {[get_ports -quiet $port] ne {}} {
      unset_case_analysis [get_ports $port]
    }
  }
  uplevel 1 $script
  read_constraints
}

# Hold repair keeps the kit's exclusions, so it inserts buffers and not the
# kit's delay cells, which are xp cells. Freed, the enable paths show the
# setup miss of a 1 GHz shift, which no mode has, so hold repair is allowed
# to cost setup slack.
proc repair_hold {} {
  with_scan_enables_free {repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations}
}

# extract_parasitics alone leaves the timer without wire parasitics in this
# OpenROAD (80,339 drivers unannotated on a routed partition), so the result
# goes through a SPEF file and is read back for every corner.
proc extract_to_timer {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

proc read_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
  set_dont_use [get_lib_cells $::dont_use]
  read_constraints
}

proc read_stage {name} {
  read_libraries
  read_db [file join $::build_dir $name.odb]
  set_dont_use [get_lib_cells $::dont_use]
  read_constraints
  set_tech_rc
}

proc save_stage {name} {
  set path [file join $::build_dir $name.odb]
  write_db $path.partial
  file rename -force $path.partial $path
}

proc timing_summary {} {
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -digits 1
}

# With no estimate named, the report uses the parasitics already annotated.
proc report_stage {name {estimate {}}} {
  if {$estimate ne {}} {
    estimate_parasitics $estimate
  }
  set path [file join $::report_dir $name.rpt]
  tee -file $path -quiet timing_summary
  puts "report written to $path"
}
