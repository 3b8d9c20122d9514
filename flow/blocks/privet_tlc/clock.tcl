# Each partition's flops sit behind its own tree, some 265 ps after its clock
# pin at SS (the views' clock-tree paths). The tree builder reaches the
# partition pins at its leaves and then delays whole branches to make up the
# difference, which put the partitions' flops 600 ps late. So the register
# trees are built without the partitions, the partition pins then hang on a
# trunk of their own from the clock port, and delay cells go in ahead of
# whichever side is early.
set block [ord::get_db_block]
set port_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [expr {[um [[$block getCoreArea] xMin]] + 2.0}]
set entry_y [um [$port_box yMin]]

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
foreach pin $pins {
  [lindex $pin 2] disconnect
  [lindex $pin 2] connect $waiting
}

# SRAM clock gates, off the clock for the tree builder
# Left on, the tree builder put the SRAMs on a macro tree of their own and
# delayed it to the registers' mean, about 200 ps after the flops that drive
# the SRAM inputs. Hold repair then slowed those inputs past setup.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set gate NULL
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate ahead of [$inst getName]"
  }
  lappend sram_gates [list $inst $gate]
}
set sram_waiting [odb::dbNet_create $block clock_srams_waiting]
foreach pair $sram_gates {
  set iterm [[lindex $pair 1] findITerm CLK]
  $iterm disconnect
  $iterm connect $sram_waiting
}

# register trees, one a region
# The top's flops lie in a strip along the north edge, a column on the east
# side and a few in the west and south channels, all around the partitions.
# One tree over them all put its branch points over the partitions, from
# where legalization pulled them to the die's edge, and left leaf wires of
# 200 um and flops spread over 400 ps. So each region gets a tree of its own
# from a tap at the centre of its sinks.
set partition_box {}
foreach pin $pins {
  set box [[[lindex $pin 2] getInst] getBBox]
  if {$partition_box eq {}} {
    set partition_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $partition_box x_min y_min x_max y_max
  set partition_box [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
    [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
}
proc region_of {inst} {
  lassign $::partition_box x_min y_min x_max y_max
  lassign [$inst getLocation] x y
  if {$y >= $y_max} {
    return north
  } elseif {$x >= $x_max} {
    return east
  } elseif {$x < $x_min} {
    return west
  }
  return south
}

set sinks [dict create]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend sinks [region_of [$iterm getInst]] $iterm
  }
}
set tap_nets {}
dict for {region iterms} $sinks {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_tap_$region]
  $tap setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clock_tap_${region}_net]
  $tap_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $port_net
  [$tap findITerm Y] connect $tap_net
  lappend tap_nets [$tap_net getName]
  puts "clock: [llength $iterms] sinks in the $region region"
}

# Behind a clock gate, a net gets its tree only if it is named.
set clock_nets [concat $tap_nets [list [[$block findNet csr_clk] getName]]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  if {$input ne "NULL" && $input ne $sram_waiting && $output ne "NULL"} {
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

# partition trunk
# An H of three levels: a buffer at the port, one above the middle of the
# partitions, and one between each pair, each pin then 47 um from its driver.
set trunk_y [expr {[lindex $pins 0 1] + 2.0}]
set middle_x [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2}]
set trunk [clock_buffer clock_trunk_entry BUFx12f_ASAP7_75t_L $entry_x $entry_y $port_net]
set trunk [clock_buffer clock_trunk_middle BUFx12f_ASAP7_75t_L $middle_x $trunk_y $trunk]
foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set branch [clock_buffer clock_trunk_$side BUFx8_ASAP7_75t_L $x $trunk_y $trunk]
  foreach pin $pair {
    [lindex $pin 2] disconnect
    [lindex $pin 2] connect $branch
  }
}
odb::dbNet_destroy $waiting

set ::clock_tree_built 1
read_constraints

# balance
# Delay cells go in one at a time, ahead of the partition trunk or of a
# region's tap, until the partitions' flops (their pins plus the views'
# insertion) and each region's flops are on average within half a delay
# cell (some 13 ps) of the group that was latest at the start, at SS.
set view [open [partition_view [lindex $partitions 0] _slow.lib]]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  error "no clock-tree path in the partition's slow view"
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set partition_pins [lmap pin $pins {get_pins [[[lindex $pin 2] getInst] getName]/clk}]
set group_flops [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]
      && [get_property $pin clocks] eq [get_clocks clk]} {
    dict lappend group_flops [region_of [sta::sta_to_db_inst $cell]] $pin
  }
}
set group_entry [dict create partitions [[$block findInst clock_trunk_entry] findITerm A]]
foreach region [dict keys $group_flops] {
  dict set group_entry $region [[$block findInst clock_tap_$region] findITerm A]
}

set delays 0
set target {}
while {1} {
  estimate_parasitics -placement
  set arrivals [dict create partitions [expr {[mean_arrival $partition_pins] + $insertion}]]
  foreach region [dict keys $group_flops] {
    dict set arrivals $region [mean_arrival [dict get $group_flops $region]]
  }
  if {$target eq {}} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set early {}
  set line "clock: $delays delay cells,"
  dict for {group arrival} $arrivals {
    append line [format " %s %.1f" $group $arrival]
    if {$arrival < $target - 13.0} {
      lappend early $group
    }
  }
  puts "$line ps"
  if {$early eq {}} {
    break
  }
  if {$delays >= 60} {
    error "clock: [join $early {, }] still over 13 ps early"
  }
  # a new delay cell goes in just ahead of each early group's entry
  foreach group $early {
    set entry [dict get $group_entry $group]
    set input [$entry getNet]
    lassign [[$entry getInst] getLocation] x y
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay_$delays]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_delay_${delays}_net]
    $output setSigType CLOCK
    $entry disconnect
    $entry connect $output
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    incr delays
  }
}

# SRAM clock gates, onto the register tree
# Each gate goes on the tree net, within reach, at which its SRAM's clock
# then arrives closest to 30 ps ahead of the mean of the flops that drive
# the SRAM's inputs. The SRAM's 50 ps hold then needs no delay on those
# inputs, and the read path gains the 30 ps.
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
}
# Only nets that no other gate can stop are candidates: the tree from the
# port through buffers, short of the partition trunk.
set free_nets {}
set frontier [list $port_net]
while {$frontier ne {}} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![string match clock_trunk_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend free_nets $output
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}

foreach pair $sram_gates {
  lassign $pair sram gate
  set sram_name [$sram getName]
  set inputs [get_pins -of_objects [get_cells $sram_name] -filter "direction == input"]
  set launch_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {$clock_pin ne {}} {
      lappend launch_pins $clock_pin
    }
  }
  set launch_pins [lsort -unique $launch_pins]
  if {$launch_pins eq {}} {
    error "no launching flops found for $sram_name"
  }
  set target [expr {[mean_arrival $launch_pins] - 30.0}]

  lassign [$gate getLocation] gate_x gate_y
  set candidates {}
  foreach net $free_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) < [dbu 80]} {
          lappend candidates $net
        }
      }
    }
  }
  if {$candidates eq {}} {
    error "no clock tree net near the clock gate of $sram_name"
  }

  # gate delay, from a first connection
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect [lindex $candidates 0]
  estimate_parasitics -placement
  set sram_clock [get_pins $sram_name/clk]
  set gate_delay [expr {[get_property $sram_clock arrival_max_rise] - [net_arrival [lindex $candidates 0]]}]

  set best {}
  set best_miss 1e9
  foreach net $candidates {
    set miss [expr {abs([net_arrival $net] + $gate_delay - $target)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  puts [format "clock: %s on %s, clock at %.1f ps, its launching flops at %.1f ps" \
    $sram_name [$best getName] [get_property $sram_clock arrival_max_rise] [expr {$target + 30.0}]]
}
odb::dbNet_destroy $sram_waiting

# trunk, taps and delay cells, legal before timing repair
detailed_placement
