source [file join [file dirname [info script]] .. flow lib flow.tcl]

set ::clock_tree_built 1
read_libraries [lindex $flow_corners 0]
read_db $::env(STAGE_DB)
read_constraints
set_tech_rc

# netlist, constraints and parasitics estimated from placement, for flat
# timing before routing
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
write_sdc [file join $out_dir $design.sdc]
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file join $out_dir $design.v]
estimate_parasitics -placement -spef_file [file join $out_dir $design.spef]
