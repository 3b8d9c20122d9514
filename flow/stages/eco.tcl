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

# Every net on a new, resized or moved cell loses its wires, because the
# router keeps a routed net as it is even where a pin under it has changed.
# So do the nets of the cells beside them in their row and the rows above
# and below: the router found no access point on a neighbour's routed pin
# (DRT-1231) until that pin's net was cleared too.
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set reach [dbu 1.0]
set touched {}
proc clear_nets {inst} {
  upvar touched touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $changed {
  clear_nets $inst
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry x_min x_max neighbour
      if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
        clear_nets $neighbour
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file [file join $report_dir 5_eco_congestion.rpt]
# A pin that still has no access point has its net cleared, and the route
# is run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc [file join $report_dir 5_eco_drc.rpt]} message]} {
    break
  }
  if {$attempt >= 6 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $message -> inst_name pin_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for the pin without access point"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "eco: no access point on $inst_name/$pin_name, clearing [$net getName] and routing again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

extract_to_timer [file join $build_dir 5_eco.spef]
report_stage 5_eco
save_stage 5_eco
