source [file join [file dirname [info script]] .. lib flow.tcl]

# The top's ECO on its routed layout, in two steps.
# 1. Cells on the failing setup paths at SS are swapped for their SLVT twins,
#    which have the same footprint and pins, so their wires stay. A swap that
#    makes the worst hold slack or the total hold miss worse is taken back.
# 2. Slew and hold are repaired with new or larger cells: the driver of each
#    pin over the slew limit (less a margin) on the extracted wires is sized
#    up, a net whose loads are still over it is split by a buffer halfway
#    along its way, and the hold misses get buffers. Every cell that was there is
#    locked while the new and resized ones are legalized, and only the nets
#    on those cells lose their wires and are routed again.
# The extraction runs in a session of its own, which only writes the SPEF.
# Extraction rewrites the wires of the database it reads: the first ECO
# layout of trial-13, saved from the session that had extracted it, had
# 28,000 minimum-area and corner-spacing errors and five M2 shapes missing
# from its GDS, as the rerouted ECO layout of trial-5 had.
set ::clock_tree_built 1
# free sites each side of a new or resized cell while it is legalized
if {![info exists eco_padding_sites]} {
  set eco_padding_sites 2
}
set spef [file join $build_dir 5_route.spef]
if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
  read_stage 5_route
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  exit
}
file delete $spef
exec env ECO_EXTRACT_ONLY=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  -log [file join $build_dir logs 5_eco_extract.log] [info script] >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "eco: the extraction session wrote no $spef"
}
read_stage 5_route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}
report_stage 5_route_extracted

# slacks in ps
proc worst {kind} {
  return [expr {1e12 * [sta::worst_slack_cmd [expr {$kind eq "setup" ? "max" : "min"}]]}]
}
proc hold_miss {} {
  return [expr {1e12 * [sta::total_negative_slack_cmd min]}]
}
proc twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$cell ne {}} {
      return [lindex $cell 0]
    }
  }
  return {}
}

# 1. setup by Vt swaps
set hold_floor [expr {min(0.0, [worst hold])}]
set miss_floor [hold_miss]
set swapped 0
set refused 0
set tried [dict create]
for {set round 0} {$round < 40} {incr round} {
  if {[worst setup] >= 0} {
    break
  }
  # The paths are read first: a swap invalidates the timer's path objects.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"
          || [catch {get_full_name [get_cells -of_objects $pin]} name] || $name eq {}} {
        continue
      }
      if {![dict exists $tried $name]} {
        dict set tried $name 1
        lappend candidates $name
      }
    }
  }
  set changed 0
  foreach name $candidates {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set target [twin $master]
    if {$target eq {}} {
      continue
    }
    replace_cell $inst $target
    if {[worst hold] < $hold_floor - 0.01 || [hold_miss] < $miss_floor - 0.01} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      incr refused
    } else {
      incr swapped
      incr changed
    }
  }
  puts [format "eco: round %d, %d swapped, %d taken back, setup %.1f ps, hold %.1f ps" \
    $round $swapped $refused [worst setup] [worst hold]]
  if {$changed == 0} {
    break
  }
}

# 2. slew and hold with new and larger cells, unless the block's setup turns
# them off (eco_cell_edits 0)
if {[info exists eco_cell_edits] && !$eco_cell_edits} {
  puts "eco: cell edits are off for $block, the Vt swaps alone are saved"
  report_stage 5_eco
  save_stage 5_eco
  exit
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# The driver of each pin over the limit less the margin is sized up one
# step a round, on the extracted wires, which the new cell keeps: the same
# net drives the same pins.
set slew_margin_ps 10
# the cells' limit at the slow corner, from the library
foreach corner $flow_corners {
  if {$corner_role($corner) eq "slow"} {
    set slow_corner $corner
  }
}
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} \
    [exec sh -c {zcat -f "$0" | grep -m1 default_max_transition} [lindex $corner_libs($slow_corner) 0]] \
    -> slew_limit_ps]} {
  error "eco: no default_max_transition in [lindex $corner_libs($slow_corner) 0]"
}
proc next_size {cell} {
  if {![regexp {^(.*?)x(p?[0-9][0-9a-z]*)_ASAP7_75t_([A-Z]+)$} [get_name $cell] -> family size flavour]} {
    return {}
  }
  set area [get_property $cell area]
  set next {}
  foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set candidate_name [get_name $candidate]
    set candidate_area [get_property $candidate area]
    if {[lsearch -glob $::dont_use $candidate_name] < 0 && $candidate_area > $area
        && [regexp "^${family}x(p?\[0-9\]\[0-9a-z\]*)_" $candidate_name]
        && ($next eq {} || $candidate_area < [get_property $next area])} {
      set next $candidate
    }
  }
  return $next
}
set resized 0
for {set round 1} {$round <= 3} {incr round} {
  set violators [file join $report_dir 5_eco_slew_$round.rpt]
  # The functional constraints hold the scan enables, as sign-off's
  # functional mode does.
  set_max_transition [expr {$slew_limit_ps - $slew_margin_ps}] [current_design]
  report_check_types -max_slew -violators > $violators
  set_max_transition $slew_limit_ps [current_design]
  set stream [open $violators]
  set drivers [dict create]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    # The limit less the margin is set on the design, which also puts it on
    # the ports and the partitions' pins, whose views carry no limit and
    # which sign-off does not judge: the partitions' configuration inputs
    # read up to 720 ps in trial-14. Only cell pins with a limit of their
    # own are taken.
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {} || [get_property [get_cells -of_objects $pin] ref_name] in $partitions} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne {}} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $stream
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set next [next_size [get_lib_cells -of_objects $inst]]
    if {$next ne {}} {
      puts "eco: $name [get_property $inst ref_name] -> [get_name $next] for slew"
      replace_cell $inst $next
      incr changed
      incr resized
    }
  }
  puts "eco: slew round $round, [dict size $drivers] drivers over the limit less $slew_margin_ps ps, $changed sized up"
  if {$changed == 0} {
    break
  }
}

# Long wires that sizing cannot carry: a load whose way from its driver is
# longer than eco_split_um and whose slew is over the limit less
# eco_split_margin_ps after sizing is driven by a buffer halfway along the
# way the router can take. In trial-17 the bridge's result registers in the
# north channel drove the west strip's gates through some 210 um of wire
# from BUFx16f and BUFx24 repeaters; eight inputs kept up to 420.7 ps
# against 320 after three rounds of sizing, and once those were split and
# every signal net routed again, two of their neighbours rose from 273.0
# and 275.5 ps to 417.1 and 350.2 ps on new wires. The margin is therefore
# global route's own (slew repaired to 75% of the limit), and the length
# keeps the split to wires, where a buffer halfway also shortens the delay,
# away from short nets whose slew comes from their load. No horizontal layer
# crosses a partition, so between two points beside different partitions
# the way runs through the north channel or the south strip, whichever is
# shorter, as the top's repeater moves count it.
if {![info exists eco_split_um]} {
  set eco_split_um 100.0
}
if {![info exists eco_split_margin_ps]} {
  set eco_split_margin_ps 80
}
proc eco_partition_corridors {} {
  set edges {}
  set band {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::partitions} {
      set box [$inst getBBox]
      lappend edges [$box xMax]
      set band [list [$box yMin] [$box yMax]]
    }
  }
  return [list [lsort -integer $edges] $band]
}
proc eco_column {edges x} {
  set column -1
  foreach edge $edges {
    if {$x >= $edge} {
      incr column
    }
  }
  return $column
}
# the corners of the way from a to b, both points {x y} in database units
proc eco_way {a b} {
  lassign $a xa ya
  lassign $b xb yb
  lassign [eco_partition_corridors] edges band
  if {$band ne {}} {
    lassign $band bottom top
    set inside_a [expr {$ya > $bottom && $ya < $top}]
    set inside_b [expr {$yb > $bottom && $yb < $top}]
    if {$inside_a && $inside_b && [eco_column $edges $xa] != [eco_column $edges $xb]} {
      set north [expr {$top + [dbu 1.5]}]
      set south [expr {$bottom - [dbu 3.0]}]
      set level [expr {abs($ya - $north) + abs($yb - $north) <= abs($ya - $south) + abs($yb - $south)
                       ? $north : $south}]
      return [list $a [list $xa $level] [list $xb $level] $b]
    }
    if {$inside_a} {
      # down or up a channel first, then along the row of b
      return [list $a [list $xa $yb] $b]
    }
  }
  return [list $a [list $xb $ya] $b]
}
proc eco_halfway {a b} {
  set way [eco_way $a $b]
  set length 0
  foreach p [lrange $way 0 end-1] q [lrange $way 1 end] {
    set length [expr {$length + abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
  }
  set left [expr {$length / 2}]
  foreach p [lrange $way 0 end-1] q [lrange $way 1 end] {
    lassign $p px py
    lassign $q qx qy
    set step [expr {abs($qx - $px) + abs($qy - $py)}]
    if {$step >= $left && $step > 0} {
      set f [expr {double($left) / $step}]
      return [list [expr {round($px + $f * ($qx - $px))}] [expr {round($py + $f * ($qy - $py))}]]
    }
    set left [expr {$left - $step}]
  }
  return $b
}
proc eco_pin_point {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slew_buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set violators [file join $report_dir 5_eco_slew_split.rpt]
set_max_transition [expr {$slew_limit_ps - $eco_split_margin_ps}] [current_design]
report_check_types -max_slew -violators > $violators
set_max_transition $slew_limit_ps [current_design]
set split_loads [dict create]
set stream [open $violators]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  # ports and the partitions' pins are left out, as in the sizing above
  set pin [get_pins -quiet $pin_name]
  if {$pin eq {} || [get_property $pin direction] ne "input"
      || [get_property [get_cells -of_objects $pin] ref_name] in $partitions} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq {} || [get_property [get_cells -of_objects $driver] ref_name] in $partitions} {
    continue
  }
  set way [eco_way [eco_pin_point $driver] [eco_pin_point $pin]]
  set length 0
  foreach p [lrange $way 0 end-1] q [lrange $way 1 end] {
    set length [expr {$length + abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
  }
  if {$length <= [dbu $eco_split_um]} {
    continue
  }
  dict lappend split_loads [get_full_name $net] $pin_name
}
close $stream
set split 0
foreach net_name [dict keys $split_loads] {
  set loads [lsort -unique [dict get $split_loads $net_name]]
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [eco_pin_point [get_pins $load]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  lassign [eco_halfway [eco_pin_point $driver] $target] x y
  incr split
  insert_buffer -buffer_cell $slew_buffer_cell -net $net -load_pins [get_pins $loads] \
    -location [list [expr {$x / double([dbu 1.0])}] [expr {$y / double([dbu 1.0])}]] \
    -buffer_name eco_slew_buffer_$split -net_name eco_slew_net_$split
  puts [format "eco: %s split for %d loads over the limit less %d ps, buffer at (%.2f, %.2f)" \
    $net_name [llength $loads] $eco_split_margin_ps [expr {$x / double([dbu 1.0])}] [expr {$y / double([dbu 1.0])}]]
}
puts "eco: $split nets split by a buffer for slew"

repair_hold
puts [format "eco: after the edits, setup %.1f ps, hold %.1f ps" [worst setup] [worst hold]]

# legalize the new and resized cells alone, each with two free sites on
# either side: in trial-14b a delay cell legalized against a log flop left
# that flop's scan input without an access point, and the router stopped in
# its third pass (DRT-1231). A Vt twin keeps its footprint, its place and
# its wires.
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    set old [lindex [dict get $before $name] 0]
    if {$old eq $master || ([twin $old] ne {} && [get_name [twin $old]] eq $master)} {
      continue
    }
  }
  $inst setPlacementStatus PLACED
  lappend padded [get_cells $name]
}
if {$padded ne {}} {
  set_placement_padding -instances $padded -left $eco_padding_sites -right $eco_padding_sites
}
detailed_placement
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend edited $inst
  }
}
check_placement

# Vt twins keep their footprint and pins; every other edited cell's nets are
# routed again, and so are the signal nets of the cells beside them. A block
# whose setup sets eco_reroute to "signal" has every signal net routed again
# on its global routes instead, its clock nets keeping their wires. On
# trial-14's routed top the local reroute stopped three times in the
# router's third pass with DRT-1231 (no access point) on the same log flop's
# scan input: first as it was, then with that flop's and its neighbours'
# nets routed again, then with two free sites padded round each new cell.
# The router raises the error when none of a pin's access points lies in the
# window it is working on; the likely cause is a kept wire that reaches the
# pin where the access points computed anew in the ECO's session do not, so
# there is no local cure to aim in advance.
if {![info exists eco_reroute]} {
  set eco_reroute edited
}
proc reroute_net {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [dict exists $::rerouted [$net getName]]} {
    return
  }
  dict set ::rerouted [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [dict create]
set moved {}
foreach inst $edited {
  set name [$inst getName]
  if {[dict exists $before $name] && [twin [lindex [dict get $before $name] 0]] ne {}
      && [get_name [twin [lindex [dict get $before $name] 0]]] eq [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    continue
  }
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    reroute_net [$iterm getNet]
  }
}
set neighbours 0
if {$eco_reroute eq "signal"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      reroute_net $net
    }
  }
} elseif {$eco_reroute eq "edited"} {
  # neighbours: within 1 um in x and one row in y of a moved or new cell
  set reach_x [dbu 1.0]
  set reach_y [dbu 0.27]
  set boxes [lmap inst $moved {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]
  }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        incr neighbours
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            reroute_net $net
          }
        }
        break
      }
    }
  }
} else {
  error "eco: eco_reroute is $eco_reroute, not edited or signal"
}
puts "eco: [llength $edited] cells edited ($resized sized up for slew), [llength $moved] new or moved with $neighbours beside them, [dict size $rerouted] nets routed again ($eco_reroute)"

global_route -end_incremental -congestion_report_file [file join $report_dir 5_eco_congestion.rpt]
detailed_route -output_drc [file join $report_dir 5_eco_drc.rpt]

report_stage 5_eco
save_stage 5_eco
