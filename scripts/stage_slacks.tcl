source [file join [file dirname [info script]] .. flow lib flow.tcl]

set stage $::env(STAGE)
set database $::env(STAGE_DB)

read_libraries [lindex $flow_corners 0]
read_db $database
set ::clock_tree_built [expr {$stage ne "2_place"}]

# Each stage is timed as the flow timed it when it was saved. The routed
# stages are read as sign-off reads them, parasitics ahead of the
# constraints. extract_parasitics leaves the timer without parasitics, so
# its result goes through a SPEF.
switch $stage {
  2_place - 3_cts {
    read_constraints
    set_tech_rc
    estimate_parasitics -placement
  }
  4_groute {
    read_constraints
    set_tech_rc
    estimate_parasitics -global_routing
  }
  5_route - 5_eco {
    extract_parasitics -ext_model_file $rcx_rules
    set spef [file rootname $::env(SLACK_FILE)].spef
    write_spef $spef
    read_spef $spef
    read_constraints
  }
  6_final {
    read_spef $::env(STAGE_SPEF)
    read_constraints
  }
  default {
    error "no parasitics known for stage $stage"
  }
}

# An estimate leaves ideal clock nets out, so only an extracted stage is held
# to annotate every loaded net.
source [file join $root scripts annotation.tcl]
if {$stage in {5_route 5_eco 6_final}} {
  set unannotated [unannotated_loaded_drivers]
  if {$unannotated > 0} {
    error "$unannotated loaded drivers have no parasitics at $stage"
  }
}
report_worst_slack -max -digits 1

set output [open $::env(SLACK_FILE).partial w]
set keys {2_place place 3_cts cts 4_groute groute 5_route route 5_eco route}
if {[dict exists $keys $stage]} {
  puts $output "margin [dict get $setup_margin [dict get $keys $stage]]"
}
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    puts $output "slack $slack [get_full_name $pin]"
    incr count
  }
}
close $output
file rename -force $::env(SLACK_FILE).partial $::env(SLACK_FILE)
puts "$count constrained endpoints written to $::env(SLACK_FILE)"
