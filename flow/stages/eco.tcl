source [file join [file dirname [info script]] .. lib flow.tcl]

set ::clock_tree_built 1
read_stage 5_route
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_to_timer [file join $build_dir 5_route.spef]
report_stage 5_route_extracted

# cells before the edits
# Every placed cell is locked around the legalization, so that only new
# and resized cells move. Unlocked, the legalizer shifted the neighbours of
# 53 hold buffers, and rerouting their 2,394 nets left 2.3 million
# violations after the first pass.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
source [file join $block_dir eco.tcl]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Every signal net loses its wires, and keeps its guides. Rerouting only the
# nets on edited cells and their neighbours left the router without an
# access point on an untouched routed pin (DRT-1231), and once that net was
# cleared too, with 903,250 violations a third of the way through its first
# pass. A fresh session's pin access does not match the existing wires.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file [file join $report_dir 5_eco_congestion.rpt]
detailed_route -output_drc [file join $report_dir 5_eco_drc.rpt]

extract_to_timer [file join $build_dir 5_eco.spef]
report_stage 5_eco
save_stage 5_eco
