source [file join [file dirname [info script]] .. lib flow.tcl]

# A last pass on the routed layout after the ECO, for the level whose final
# stage takes it (the top). The top's ECO routes every signal net again, and
# the new wires can leave a pin over the slew limit or a path short of setup
# that the ECO's repair, on the wires before them, did not see: in trial-21
# one pin, _17841_/A, a single load 202 um from its BUFx16f driver, read
# 321.3 ps against 320 at SS after the ECO, and no pin had been over the
# limit less 10 ps before it; in trial-22 the ECO's edits left setup at
# +5.5 ps (u_bridge.acknowledge) on the wires before its reroute, and the
# rerouted layout read -7.5 ps there, in the flow and in sign-off alike.
# Only Vt swaps are made: each cell swapped for its SLVT twin keeps its
# footprint and pins, so no wire changes and nothing is routed again.
# 1. The driver of each pin over the slew limit less the ECO's 10 ps margin,
#    on an extraction of the ECO's layout, is swapped.
# 2. Cells on the paths under the route stage's setup margin at SS are
#    swapped, as in the ECO's first step, until the worst setup slack reaches
#    that margin or a round swaps nothing.
# A swap that takes the worst hold slack under zero or makes the total hold
# miss worse is taken back. Pins still over the limit and the setup slack
# left are given in the log, and sign-off judges them.
# The extraction runs in a session of its own, which only writes the SPEF,
# as in the ECO stage: extraction rewrites the wires of the database it
# reads.
set ::clock_tree_built 1
set spef [file join $build_dir 5_eco.spef]
if {[info exists ::env(ECO_VT_EXTRACT_ONLY)]} {
  read_stage 5_eco
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  exit
}
file delete $spef
exec env ECO_VT_EXTRACT_ONLY=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  -log [file join $build_dir logs 5_eco_vt_extract.log] [info script] >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "eco_vt: the extraction session wrote no $spef"
}
read_stage 5_eco
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}

proc worst_hold {} {
  return [expr {1e12 * [sta::worst_slack_cmd min]}]
}
proc worst_setup {} {
  return [expr {1e12 * [sta::worst_slack_cmd max]}]
}
proc hold_miss {} {
  return [expr {1e12 * [sta::total_negative_slack_cmd min]}]
}
proc twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$cell ne {}} {
      return [lindex $cell 0]
    }
  }
  return {}
}

# the cells' limit at the slow corner, from the library
foreach corner $flow_corners {
  if {$corner_role($corner) eq "slow"} {
    set slow_corner $corner
  }
}
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} \
    [exec sh -c {zcat -f "$0" | grep -m1 default_max_transition} [lindex $corner_libs($slow_corner) 0]] \
    -> slew_limit_ps]} {
  error "eco_vt: no default_max_transition in [lindex $corner_libs($slow_corner) 0]"
}
set slew_margin_ps 10

# 1. slew
# pins of cells with a limit of their own over the limit, less a margin; the
# partitions' pins, whose views carry no limit and which sign-off does not
# judge, are left out
proc slew_violators {margin_ps file} {
  set_max_transition [expr {$::slew_limit_ps - $margin_ps}] [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $::slew_limit_ps [current_design]
  set stream [open $file]
  set pins {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {} || [get_property [get_cells -of_objects $pin] ref_name] in $::partitions} {
      continue
    }
    lappend pins $pin_name
  }
  close $stream
  return $pins
}

set hold_floor [expr {min(0.0, [worst_hold])}]
set miss_floor [hold_miss]
set pins [slew_violators $slew_margin_ps [file join $report_dir 5_eco_vt_slew.rpt]]
set swapped 0
set refused 0
foreach pin_name $pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  if {$driver eq {}} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set target [twin $master]
  if {$target eq {}} {
    puts "eco_vt: $pin_name, driver [get_full_name $inst] $master has no SLVT twin"
    continue
  }
  replace_cell $inst $target
  if {[worst_hold] < $hold_floor - 0.01 || [hold_miss] < $miss_floor - 0.01} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    puts "eco_vt: $pin_name, driver [get_full_name $inst] $master kept, its twin cost hold"
    incr refused
  } else {
    puts "eco_vt: $pin_name, driver [get_full_name $inst] $master -> [get_name $target]"
    incr swapped
  }
}
set left [slew_violators 0 [file join $report_dir 5_eco_vt_slew_left.rpt]]
puts [format "eco_vt: %d pins over the limit less %d ps, %d drivers swapped, %d taken back, %d pins over the limit left, hold %.1f ps" \
  [llength $pins] $slew_margin_ps $swapped $refused [llength $left] [worst_hold]]

# 2. setup to the route stage's margin
set setup_target_ps [dict get $setup_margin route]
set setup_before [worst_setup]
set swapped 0
set refused 0
set tried [dict create]
for {set round 0} {$round < 40 && [worst_setup] < $setup_target_ps} {incr round} {
  # The paths are read first: a swap invalidates the timer's path objects.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_target_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"
          || [catch {get_full_name [get_cells -of_objects $pin]} name] || $name eq {}} {
        continue
      }
      if {![dict exists $tried $name]} {
        dict set tried $name 1
        lappend candidates $name
      }
    }
  }
  set changed 0
  foreach name $candidates {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set target [twin $master]
    if {$target eq {}} {
      continue
    }
    replace_cell $inst $target
    if {[worst_hold] < $hold_floor - 0.01 || [hold_miss] < $miss_floor - 0.01} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      incr refused
    } else {
      puts "eco_vt: $name $master -> [get_name $target] for setup"
      incr swapped
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
puts [format "eco_vt: setup %.1f ps before, margin %s ps, %d cells swapped, %d taken back, setup %.1f ps, hold %.1f ps" \
  $setup_before $setup_target_ps $swapped $refused [worst_setup] [worst_hold]]

report_stage 5_eco_vt
save_stage 5_eco_vt
