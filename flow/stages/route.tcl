source [file join [file dirname [info script]] .. lib flow.tcl]

set ::clock_tree_built 1
read_stage 4_groute
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc [file join $report_dir 5_route_drc.rpt]

# The kit's technology LEF gives no antenna rules, so this check has none to
# apply and the flow carries no diode repair.
check_antennas -report_file [file join $report_dir 5_route_antenna.rpt]

save_stage 5_route
