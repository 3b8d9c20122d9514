set block [ord::get_db_block]
set core [$block getCoreArea]
set port_net [$block findNet clk]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# partition pins, off the clock for the tree builder
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    lappend pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMax]] $iterm]
  }
}
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 4} {
  error "expected four partition clock pins, found [llength $pins]"
}
set waiting [odb::dbNet_create $block clock_partitions_waiting]
move_sinks [lmap pin $pins {lindex $pin 2}] $waiting
set partition_top [lindex $pins 0 1]
set partition_west [um [[[[lindex $pins 0 2] getInst] getBBox] xMin]]
set partition_east [um [[[[lindex $pins end 2] getInst] getBBox] xMax]]

# SRAM clock pins, off their gates for the tree builder
# Each gate stays a sink of the register tree, so that the flops behind it
# get a subtree of their own, the log's read-data flops among them. The
# SRAM pin goes back on the gate's output once the tree is built, so that
# the SRAM is clocked ahead of the flops that drive its inputs.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  set gate NULL
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate ahead of [$inst getName]"
  }
  lappend sram_pins [list $iterm [[$gate findITerm GCLK] getNet]]
}
set sram_waiting [odb::dbNet_create $block clock_srams_waiting]
move_sinks [lmap pair $sram_pins {lindex $pair 0}] $sram_waiting

# spine
# Repeaters run along the north channel from the west pin, about 60 um
# apart, and the last one turns down the channel east of port 3 to the east
# column. Every root wire therefore lies over rows, where repair can put a
# buffer, and none crosses the keep-out.
set spine_y [expr {$partition_top + 3.0}]
set spine [clock_buffer clock_spine_0 BUFx12f_ASAP7_75t_L [expr {[um [$core xMin]] + 2.0}] $spine_y $port_net]
set spine_nets [list [list [expr {[um [$core xMin]] + 2.0}] $spine_y $spine]]
set steps [expr {int(ceil(($partition_east - $partition_west) / 60.0))}]
for {set index 1} {$index <= $steps} {incr index} {
  set x [expr {$partition_west + ($partition_east + 2.0 - $partition_west) * $index / $steps}]
  set spine [clock_buffer clock_spine_$index BUFx12f_ASAP7_75t_L $x $spine_y $spine]
  lappend spine_nets [list $x $spine_y $spine]
}
set channel_x [expr {$partition_east + 1.0}]
set column_top [expr {[um [$core yMax]] - [lindex $keepout_size 1]}]
set branch $spine
foreach y [list [expr {($spine_y + $column_top) / 2}] $column_top] {
  set branch [clock_buffer clock_branch_[expr {int($y)}] BUFx12f_ASAP7_75t_L $channel_x $y $branch]
  lappend spine_nets [list $channel_x $y $branch]
}

proc nearest_spine {x y} {
  set best {}
  set distance 1e9
  foreach entry $::spine_nets {
    lassign $entry spine_x spine_y net
    set d [expr {abs($spine_x - $x) + abs($spine_y - $y)}]
    if {$d < $distance} {
      set best $net
      set distance $d
    }
  }
  return $best
}

# register taps
# The north channel's flops get a tap above each partition, and the east
# column one for its free flops and one for its clock gates. A tap that
# mixed both left the east column's free flops 190 ps ahead of the gated
# ones (trial-6), and balancing, which only adds delay, could not part them.
# A flop in a channel or the south strip joins the east column's tap within
# half a partition of it, and the tap above it otherwise. With a tap of
# their own, the 32 such flops of one trial were fed by 100 um of unbuffered
# wire down a channel, at 566 ps of slew. Flops in the channel east of port 3
# that stand nearer the north channel than the east column's top take the
# tap above them, because on the east tap a leaf 100 um south of them gave
# 133 ps of clock slew at TT (trial-11).
proc register_group {inst} {
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set pitch [expr {$::partition_channel + 85.968}]
  if {$x < $::partition_west} {
    set group west
  } elseif {$x >= $::partition_east - $pitch / 2 && $y < ($::column_top + $::partition_top) / 2} {
    set group east
  } else {
    set group north_[expr {max(0, min(3, int(($x - $::partition_west) / $pitch)))}]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    append group _gates
  }
  return $group
}

set sinks [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match clock_spine_* [$inst getName]]} {
    dict lappend sinks [register_group $inst] $iterm
  }
}
set tap_nets {}
dict for {group iterms} $sinks {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + [um $inst_x]}]
    set y [expr {$y + [um $inst_y]}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set tap_net [clock_buffer clock_tap_$group BUFx12f_ASAP7_75t_L $x $y [nearest_spine $x $y]]
  move_sinks $iterms $tap_net
  lappend tap_nets [$tap_net getName]
  puts "clock: [llength $iterms] sinks on the $group tap"
}

# Behind a clock gate, a net gets its tree only if it is named.
set clock_nets [concat $tap_nets [list [[$block findNet csr_clk] getName]]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    lappend clock_nets [$output getName]
  }
}

# Only the roots take the wide-spaced rule. On the partition, spacing every
# gated branch crowded global routing until it dropped the rule net by net.
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr root_only
repair_clock_nets

# The tree builder leaves buffers over the partitions and the SRAMs, and
# legalizing them only after timing repair stretched a gated leaf wire to
# 130 ps and 400 ps of slew at FF, which the repair had not seen.
detailed_placement

# partition trunk
# An H from the spine's middle: one buffer between each pair of partitions,
# each pin then 45 um from its driver.
set middle_x [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2}]
set trunk [clock_buffer clock_trunk_middle BUFx12f_ASAP7_75t_L $middle_x [expr {$spine_y + 1.0}] \
  [nearest_spine $middle_x $spine_y]]
foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set branch [clock_buffer clock_trunk_$side BUFx8_ASAP7_75t_L $x [expr {$spine_y + 1.0}] $trunk]
  move_sinks [lmap pin $pair {lindex $pin 2}] $branch
}
odb::dbNet_destroy $waiting

# SRAM pins, back on their gates
foreach pair $sram_pins {
  lassign $pair iterm net
  $iterm disconnect
  $iterm connect $net
}
odb::dbNet_destroy $sram_waiting

set ::clock_tree_built 1
read_constraints

# balance
# Delay buffers go in one at a time, ahead of the partition trunk, a tap or
# a clock gate, until the flops of each group are on average within half a
# buffer (some 13 ps) of the target at SS. The partitions' flops are their
# pins plus the routed partition's own mean clock arrival at its flops,
# which the views' clock-tree paths understate by 55 to 65 ps (trial-7).
# The buffers are of the kind that the partition's own tree is built from,
# so that the two sides scale alike from SS to FF. The target is the latest
# group of 64 flops or more at the start. The taps come first, each gate tap
# with the mean of all the flops behind its gates, and then each gate.
set insertion_file [partition_view [lindex $partitions 0] _slow.clock]
set channel [open $insertion_file]
set text [read $channel]
close $channel
if {![regexp {mean_ps\s+([0-9.]+)} $text -> insertion]} {
  error "no mean clock arrival in $insertion_file"
}
puts "clock: partition flops at $insertion ps after the partition's clock pin at SS"

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# a flop's tap, and the clock gate between them if there is one
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate {}
  for {set level 0} {$level < 40} {incr level} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp {^(clone_[0-9]+_)?(clock_tap_.*)$} [$driver getName] -> clone tap]} {
      return [list $tap $gate]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq {}} {
        set gate $driver
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "no clock tap above [[$iterm getInst] getName]"
}

set partition_pins [lmap pin $pins {get_pins [[[lindex $pin 2] getInst] getName]/clk}]
set tap_flops [dict create]
set gate_flops [dict create]
# The tree builder clones a tap whose load is large, so a tap's entry is the
# inputs of the tap and of its clones.
set entries [dict create partitions [list [[$block findInst clock_trunk_middle] findITerm A]]]
foreach inst [$block getInsts] {
  if {[regexp {^(clone_[0-9]+_)?(clock_tap_.*)$} [$inst getName] -> clone tap]} {
    dict lappend entries $tap [$inst findITerm A]
  }
}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]
      && [get_property $pin clocks] eq [get_clocks clk]} {
    lassign [clock_source [[sta::sta_to_db_inst $cell] findITerm CLK]] tap gate
    dict lappend tap_flops $tap $pin
    if {$gate ne {}} {
      dict lappend gate_flops [$gate getName] $pin
      dict set entries [$gate getName] [list [$gate findITerm CLK]]
    }
  }
}

proc group_arrival {group pins} {
  if {$group eq "partitions"} {
    return [expr {[mean_arrival $::partition_pins] + $::insertion}]
  }
  return [mean_arrival $pins]
}

set delays 0
proc balance {groups target} {
  set block [ord::get_db_block]
  while {1} {
    estimate_parasitics $::balance_estimate
    set early {}
    set arrivals {}
    dict for {group pins} $groups {
      set arrival [group_arrival $group $pins]
      lappend arrivals $arrival
      if {$arrival < $target - 13.0} {
        lappend early $group
      }
    }
    puts [format "clock: %d delay buffers, %d of %d groups early, %.1f to %.1f ps against %.1f" \
      $::delays [llength $early] [dict size $groups] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $target]
    if {$early eq {}} {
      return
    }
    if {$::delays >= 400} {
      error "clock: [join $early {, }] still over 13 ps early"
    }

    # a new delay buffer goes in just ahead of each early group's entry
    foreach group $early {
      delay_group $group
    }
  }
}

proc delay_group {group} {
  set block [ord::get_db_block]
  set entry [dict get $::entries $group]
  set input [[lindex $entry 0] getNet]
  lassign [[[lindex $entry 0] getInst] getLocation] x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay_$::delays]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_delay_${::delays}_net]
  $output setSigType CLOCK
  foreach iterm $entry {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  incr ::delays
}

proc balance_target {groups} {
  estimate_parasitics $::balance_estimate
  set target 0.0
  dict for {group pins} $groups {
    if {$group eq "partitions" || [llength $pins] >= 64} {
      set target [expr {max($target, [group_arrival $group $pins])}]
    }
  }
  return $target
}

proc report_groups {groups title} {
  estimate_parasitics $::balance_estimate
  puts "clock: $title"
  dict for {group pins} $groups {
    puts [format "clock:   %-40s %5d flops %7.1f ps" $group [llength $pins] [group_arrival $group $pins]]
  }
}

set taps [dict merge [dict create partitions {}] $tap_flops]
set balance_estimate -placement
set target [balance_target $taps]
balance $taps $target
balance $gate_flops $target

# The gated flops came up to 150 ps later on the global routes than on the
# placement's estimate (trial-7), so the balance is repeated on a global
# route of the legal tree, against the latest large group then.
detailed_placement
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0
set balance_estimate -global_routing
set target [balance_target $taps]
balance $taps $target
balance $gate_flops $target
report_groups $taps "taps at SS on global routes"
report_groups $gate_flops "clock gates at SS on global routes"

# input alignment
# The receive and request pins drive the partitions' inputs with no
# register at the top, and their budgets count from the mean clock arrival
# at the top's registers. The balance above is at SS. On trial-20's
# placement, balanced so, those 3,252 inputs had a worst hold slack of
# -51.9 ps at FF on the global routes (median +11.3 ps, 1,626 under 0), with
# the 29 ps of hold uncertainty at the partitions' clock pins. Hold repair
# without the kit's delay cells then put some four BUFx2 on each failing
# input, 8,431 of trial-20's 10,798 hold buffers in the 6 um south strip,
# and the strip's global route did not end. Every tap of the top's
# registers therefore takes one more delay buffer at a time, which moves
# the top's registers and the mean that the budgets count from alike, until
# the worst hold slack of those inputs at FF reaches the global route's
# hold margin, or one more buffer would take the worst setup slack of the
# paths into the partitions at SS below the alignment's setup floor, which
# setup.tcl sets. The paths
# from the partitions' outputs (some 370) to the top's registers lose as
# much hold, and their hold buffers stand in the north channel. On
# trial-20's placement four buffers a tap gave +2.3 ps and +125.4 ps, and
# the tree's hold repair put 3,424 buffers, none in the south strip
# (trial-20a).
set core_input_ports [get_ports {rx* req*}]
set partition_input_pins {}
foreach pin $partition_pins {
  set inst [get_cells -of_objects $pin]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_full_name $input] ne [get_full_name $pin]} {
      lappend partition_input_pins $input
    }
  }
}
proc alignment_slacks {} {
  estimate_parasitics $::balance_estimate
  set hold [find_timing_paths -path_delay min -from $::core_input_ports -corner FF \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set hold_slacks [lmap path $hold {get_property $path slack}]
  set setup [find_timing_paths -path_delay max -to $::partition_input_pins -corner SS \
    -group_path_count 1 -sort_by_slack]
  set setup_slack [expr {$setup eq {} ? 1e6 : [get_property [lindex $setup 0] slack]}]
  set count [llength $hold_slacks]
  if {$count == 0} {
    error "clock: no hold path from the receive and request pins"
  }
  set failing 0
  foreach slack $hold_slacks {
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "clock: inputs at FF: worst hold %.1f ps, median %.1f ps, %d of %d under 0; paths into the partitions at SS: worst setup %.1f ps" \
    [lindex $hold_slacks 0] [lindex $hold_slacks [expr {$count / 2}]] $failing $count $setup_slack]
  return [list [lindex $hold_slacks 0] $setup_slack]
}
set tap_groups [dict keys $tap_flops]
set step 0
set buffer_ss 23.0
lassign [alignment_slacks] hold_slack setup_slack
while {$hold_slack < $hold_margin_groute && $step < 10} {
  if {$setup_slack - $buffer_ss < $alignment_setup_floor} {
    puts "clock: input alignment stops: one more delay would leave the partitions' inputs under the alignment's setup floor at SS"
    break
  }
  foreach group $tap_groups {
    delay_group $group
  }
  incr step
  lassign [alignment_slacks] hold_slack setup_slack
}
puts "clock: input alignment added $step delay buffers ahead of each of [llength $tap_groups] taps"
report_groups $taps "taps at SS on global routes, aligned"

# spine, trunk, taps and delay buffers, legal before timing repair
detailed_placement
