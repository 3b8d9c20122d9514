set root [file normalize [file join [file dirname [info script]] .. ..]]
set block $::env(BLOCK)
set block_dir [file join $root flow blocks $block]
# a trial of one stage may run in a folder of its own
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir [file join $root build $block]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set_thread_count $::env(THREADS)

source [file join $root flow lib tech.tcl]
source [file join $root flow lib stage.tcl]
source [file join $root flow lib floorplan.tcl]
source [file join $block_dir setup.tcl]
