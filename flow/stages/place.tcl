source [file join [file dirname [info script]] .. lib flow.tcl]

read_stage 1_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_ports

# one tie cell for each load, placed beside it
foreach tie $tie_ports {
  repair_tie_fanout -separation 1.0 $tie
}

# Timing-driven placement rebuffers every driver at each of its timing
# events, which took 25 minutes at 80,000 cells. Placement is therefore
# routability-driven alone, and timing is repaired once the tree is built.
global_placement -routability_driven -density $place_density

# chains by location
source [file join $root flow scan stitch.tcl]
stitch_scan_chains [file join $report_dir scan_chains.txt]

estimate_parasitics -placement
# Legalization and routing add to the slew that repair sees here: the routed
# partition of trial-4 had 54 pins up to 359.5 ps against the 320 ps limit at
# sign-off, and the placed one pins at 329 ps after legalization. Repair
# therefore aims 15% under the slew limits and 10% under the load limits.
with_scan_enables_free {repair_design -slew_margin 15 -cap_margin 10}
repair_timing -setup -setup_margin [dict get $setup_margin place] {*}$setup_repair

detailed_placement
optimize_mirroring
check_placement

report_stage 2_place -placement
save_stage 2_place
