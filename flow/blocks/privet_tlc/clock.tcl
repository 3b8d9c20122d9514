# Each partition's flops sit behind its own tree, some 265 ps after its clock
# pin at SS (the views' clock-tree paths). The tree builder reaches the
# partition pins at its leaves and then delays whole branches to make up the
# difference, which put the partitions' flops 600 ps late. So the register
# tree is built without the partitions, the partition pins then hang on a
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

# register tree
# Only the root takes the wide-spaced rule. The gated branches add some two
# thousand clock nets, and spacing them all crowded global routing until it
# dropped the rule net by net.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr root_only
repair_clock_nets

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
# Delay cells go in one at a time, ahead of the trunk or of the register
# tree's root, until the partitions' flops (their pins plus the views'
# insertion) and the top's flops are within 20 ps on average at SS.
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
set core_flops {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]
      && [get_property $pin clocks] eq [get_clocks clk]} {
    lappend core_flops $pin
  }
}

set trunk_loads [list [[$block findInst clock_trunk_entry] findITerm A]]
set core_loads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_trunk_entry"} {
    lappend core_loads $iterm
  }
}
set delays 0
while {1} {
  estimate_parasitics -placement
  set partition_flops [expr {[mean_arrival $partition_pins] + $insertion}]
  set top_flops [mean_arrival $core_flops]
  puts [format "clock: partitions' flops at %.1f ps, top flops at %.1f ps, %d delay cells" \
    $partition_flops $top_flops $delays]
  if {abs($partition_flops - $top_flops) < 20.0} {
    break
  }
  if {$delays >= 24} {
    error "clock: partitions and top flops still [expr {round($partition_flops - $top_flops)}] ps apart"
  }
  # a new delay cell goes in just ahead of the early side's loads
  set loads [expr {$partition_flops < $top_flops ? $trunk_loads : $core_loads}]
  set input [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay_$delays]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_delay_${delays}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  incr delays
}
