set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set role [setting CORNER_ROLE slow]
set top_netlist [setting TOP_NETLIST build/privet_tlc/6_final.v]
set top_spef [setting TOP_SPEF build/privet_tlc/6_final.spef]
set partition_netlist [setting PARTITION_NETLIST build/tlc_port/6_final.v]
set partition_spef [setting PARTITION_SPEF build/tlc_port/6_final.spef]
set top_sdc [setting TOP_SDC build/privet_tlc/6_final.sdc]
set derate_sdc [setting DERATE_SDC constraints/privet_tlc.ports.sdc]
set parasitics [setting PARASITICS extracted]
set out_dir [setting OUT_DIR build/checks/flat_timing]
set partitions {u_port0 u_port1 u_port2 u_port3}

switch $role {
  slow {set delay max}
  fast {set delay min}
  default {error "CORNER_ROLE is slow or fast, not $role"}
}
if {$parasitics ni {extracted estimated}} {
  error "PARASITICS is extracted or estimated, not $parasitics"
}
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $top_sdc $derate_sdc] {
  if {![file readable $file]} {
    puts "FAIL  flat timing: no $file"
    exit 1
  }
}
file mkdir $out_dir

# libraries of one corner
# The partition's own Liberty view is left out, so that each copy links to
# its netlist.
source build/tech/tech.tcl
suppress_msg 1212
set corner {}
foreach name $corners {
  if {$corner_role($name) eq $role} {
    set corner $name
  }
}
foreach lib [concat $corner_libs($corner) $macro_libs] {
  read_liberty $lib
}

read_verilog $partition_netlist
read_verilog $top_netlist
link_design privet_tlc
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    puts "FAIL  flat timing: $instance has no cells, its netlist did not link"
    exit 1
  }
}

read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# The constraints are those that the top's final stage wrote from its
# database (write_sdc), with every port budget's reference register spelled
# out: the register nearest the mean clock arrival over the top's own
# registers, as sign-off and the hand-off SDC count the budgets. Read here
# from constraints/privet_tlc.func.sdc, the mean would take the partitions'
# flops as well, which the flat netlist holds and the sign-off session's
# views do not, and in trial-21 its register was clocked 27.3 ps earlier at
# FF. write_sdc leaves out the derates, so each set_timing_derate line of
# the top's constraints is applied after it. Each reference register that
# the budgets name must be in the flat netlist.
set channel [open $top_sdc r]
set text [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {$references eq {}} {
  puts "FAIL  flat timing: no port budget in $top_sdc names a reference register"
  exit 1
}
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  if {[llength [get_pins -quiet $name]] != 1} {
    puts "FAIL  flat timing: reference register pin $name is not in the flat netlist"
    exit 1
  }
  puts "port budgets count from $name"
}

set ::clock_tree_built 1
read_sdc $top_sdc
set derates 0
set channel [open $derate_sdc r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
    incr derates
  }
}
close $channel
if {$derates == 0} {
  puts "FAIL  flat timing: no set_timing_derate line in $derate_sdc"
  exit 1
}
# The top's constraints derate only its own SRAMs. The partition's SRAM
# views are typical only as well, and take the partition's 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

set report [file join $out_dir flat_$role.rpt]
set channel [open $report w]
puts $channel "flat timing of privet_tlc at $corner ($role), $delay paths, parasitics $parasitics"
puts $channel "netlists $top_netlist $partition_netlist"
puts $channel "parasitics $top_spef $partition_spef"
close $channel

source scripts/annotation.tcl
set unannotated [unannotated_loaded_drivers]

# worst paths, and those that cross a partition's edge
set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
set worst [worst_slack -$delay]
set crossing_paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]
set crossing none
if {$crossing_paths ne {}} {
  set crossing [tcl::mathfunc::min {*}[lmap path $crossing_paths {get_property $path slack}]]
}
sta::redirect_file_append_begin $report
report_tns -$delay -digits 1
report_worst_slack -$delay -digits 1
sta::report_line "\nworst paths"
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
sta::report_line "\nworst paths crossing a partition's edge"
report_checks -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1
foreach instance $partitions {
  report_checks -path_delay $delay -through [get_pins $instance/*] -digits 1 -fields {slew capacitance fanout}
}
sta::redirect_file_end

set kind [expr {$delay eq "max" ? "setup" : "hold"}]
set label [expr {$parasitics eq "estimated" ? " (parasitics estimated)" : ""}]
puts "flat timing at $corner, report in $report"
set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "ok   " : "FAIL "}] flat timing: $text$::label"
  if {!$ok} {
    incr ::failures
  }
}
verdict [expr {$unannotated == 0}] "$unannotated drivers without parasitics"
verdict [expr {$worst >= 0}] [format "worst %s slack %.1f ps" $kind $worst]
if {$crossing eq "none"} {
  verdict 0 "no $kind path crosses a partition's edge"
} else {
  verdict [expr {$crossing >= 0}] [format "worst %s slack across a partition's edge %.1f ps" $kind $crossing]
}
exit [expr {$failures > 0}]
