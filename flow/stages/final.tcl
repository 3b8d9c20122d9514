source [file join [file dirname [info script]] .. lib flow.tcl]

set ::clock_tree_built 1
read_stage $::env(FINAL_FROM)

filler_placement $filler_cells
global_connect
check_placement

save_stage 6_final
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file join $build_dir 6_final.v]
write_sdc [file join $build_dir 6_final.sdc]

extract_to_timer [file join $build_dir 6_final.spef]
report_stage 6_final

# GDS, with the SRAM stand-ins, which have no layout of their own
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs [lmap partition $partitions {partition_view $partition .lef}]]
set gds_files [concat $cell_gds [lmap partition $partitions {file join $root build $partition 6_final.gds}]]
exec klayout -zz -rd design=$design -rd tech_file=[file join $platform_dir KLayout asap7.lyt] \
  -rd def_file=[file join $build_dir 6_final.def] -rd lef_files=$lefs -rd gds_files=$gds_files \
  -rd allow_empty=fake.* -rd gds_file=[file join $build_dir 6_final.gds] \
  -r [file join $root flow stages gds.py] >@ stdout 2>@ stderr
