source [file join [file dirname [info script]] .. lib flow.tcl]

read_stage 2_place
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join $block_dir clock.tcl]

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $setup_margin cts] {*}$setup_repair
repair_hold
detailed_placement
check_placement

report_clock_skew -setup
report_clock_skew -hold
report_stage 3_cts -placement
save_stage 3_cts
