set design privet_tlc
set partitions {tlc_port}
set rc_file $rc_top

# floorplan
# Partitions stand on a 0.432 um grid in x, a whole number of sites and of
# M3 and M5 track pairs, so their pins meet the top's tracks. The die is
# 10.368 + 4 x (85.968 + 4.32) + 52 um wide and 6 + 229.23 + 27.6 um high,
# 1.61:1. Each partition has a 4.32 um channel with rows on its east side.
set die_area {0 0 423.52 262.83}
set core_area {0.54 0.54 422.98 262.29}
set partition_origin {10.368 6.0}
set partition_channel 4.32
set north_channel 27.6
set sram_masters fakeram_256x128
set macro_halo {1.08 0.54}
set keepout_size {52.0 128.0}
set tap_distance 25
set north_pin_layers {M5}
set west_pin_layers {M4 M6}

# power grid
# M5 and M7 repeat at a sixteenth of the 90.288 um partition pitch. Every
# channel with rows then holds an M5 pair 1.5 um inside its west edge (at
# 5.4 um, the channel east of port 3 got no VDD strap and its rails
# floated), and an M7 pair stands either side of each partition's centre
# line, where sign-off draws the partition's current. M9 keeps a VDD strap
# on the first bump column at x = 8.74 um, which scripts/bump_sources.py
# requires.
set rail_width 0.018
set straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.643 -offset 1.905} {}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513} {}
  M7 {-width 0.544 -spacing 0.48 -pitch 5.643 -offset 1.513} {-cut_pitch 0.078}
  M8 {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.0} {}
  M9 {-width 2.0 -spacing 1.0 -pitch 10.0 -offset 5.2} {-cut_pitch 0.114}
}
set power_pin_layer M9
set partition_connect {M6 M7 {-cut_pitch 0.078}}

# placement
set place_density 0.65
set signal_layers M2-M7
set clock_layers M4-M7

# The south strip's partial blockage steers global placement alone. The
# legalizer takes it as a hard one and could not place the port buffers.
proc clear_south_strip {args} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
trace add execution global_placement leave clear_south_strip

# Flops that the placement stage leaves in the south strip, or in a channel
# between two partitions, go up to the north channel above them, and are
# legalized again; the strip is for port buffers and their hold buffers, and
# those channels for repeaters. In trial-11 four of the registers'
# request-address flops stood in the south strip under port 2, and the tree
# builder fed them through a clone of the north tap 243 um down, whose input
# reached 337 ps of slew at SS; in trial-12's first try a fifth one stood in
# the channel east of port 2, 33 um above the strip, and its clone's input
# reached 446 ps at global route. Global placement leaves none there; the
# legalizer moves them in from over the partitions' edges. Their logic stays
# where it was placed, and the tree stage's repair buffers the longer data
# wires. The channel east of port 3 keeps its flops, which belong to the
# east column's tap.
set lifting_south_flops 0
proc lift_south_flops {args} {
  if {[file tail [info script]] ne "place.tcl" || $::lifting_south_flops} {
    return
  }
  set block [ord::get_db_block]
  set strip_top [dbu [lindex $::partition_origin 1]]
  set partition_top [dbu [expr {[lindex $::die_area 3] - $::north_channel}]]
  set channel_y [dbu [expr {[lindex $::die_area 3] - $::north_channel + 1.0}]]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::partitions} {
      set box [$inst getBBox]
      set west [expr {$west eq {} ? [$box xMin] : min($west, [$box xMin])}]
      set east [expr {$east eq {} ? [$box xMax] : max($east, [$box xMax])}]
    }
  }
  set lifted 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    set in_strip [expr {$y < $strip_top}]
    set in_channel [expr {$y < $partition_top && $x >= $west && $x < $east}]
    if {[$inst isFixed] || !($in_strip || $in_channel)} {
      continue
    }
    $inst setLocation [lindex [$inst getLocation] 0] $channel_y
    incr lifted
  }
  puts "place: $lifted flops lifted from the south strip and the channels to the north channel"
  if {$lifted > 0} {
    # Their nets are longer now, and they are repaired here as placement's
    # repair does. The scan-enable net of trial-12's first try reached
    # 940 ps of slew at global route, whose repair leaves the held scan
    # enables alone, and a lifted flop's path left the placed top at
    # -74.9 ps in trial-12.
    set ::lifting_south_flops 1
    detailed_placement
    estimate_parasitics -placement
    with_scan_enables_free {repair_design -slew_margin 15 -cap_margin 10}
    repair_timing -setup -setup_margin [dict get $::setup_margin place] {*}$::setup_repair
    detailed_placement
    set ::lifting_south_flops 0
  }
}
trace add execution detailed_placement leave lift_south_flops

# routing
set routing_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# timing repair
# Setup margin (ps) for each stage, to cover what the worst endpoints lose
# between that stage's estimate and the extracted layout. In trial-21 the
# largest losses of each stage's worst 1% were 146.3 ps after placement,
# 129.2 after the tree and 82.2 at global route, all on the log's overflow
# and count flops behind log_reset. Most of that is wire: the reset's
# fan-out runs from the north channel down the channel east of port 3 to
# the east column, and one of its nets (wire3722 to _19493_, 167.5 um
# apart) has a 121 um vertical run on M3 at 31 ohm/um, where the estimate
# takes 23 ohm/um. That wire's delay was 45.5 ps placed, 46.6 ps on the
# global route, 67.7 ps routed and 86.7 ps after the ECO routed it again.
# The tree also leaves flops of one balanced group up to 71 ps apart (the
# east column against the west strip), which no estimate before it sees.
# Each margin covers trial-21's largest loss with about a fifth to spare.
# Few endpoints are near them: in trial-21, 18 placed endpoints were under
# 165 ps, 4 after the tree and 3 at global route under 100 ps.
set setup_margin {place 175 cts 155 groute 100 route 10}
# The tree's input alignment (clock.tcl) stops before the worst setup slack
# of the paths into the partitions at SS falls under this floor. Those paths
# run from the receive and request pins through the south strip's port
# buffers, and setup repair can gain little on them, so the floor stays at
# 110 ps, the tree's margin when trial-21 was aligned (+125.4 ps after four
# buffers a tap), rather than following the tree's margin above.
set alignment_setup_floor 110
set hold_margin 6
# The ECO's cell edits (slew sizing and hold buffers) are routed with
# every signal net routed again on its global route: routing only the
# edited cells' nets stopped three times on one scan input with no access
# point (DRT-1231, trial-14b and the first run of trial-15), see
# flow/stages/eco.tcl.
set eco_cell_edits 1
set eco_reroute signal
# Hold is repaired at the clock tree with a 4 ps margin and again at
# global route with 16 ps. A 40 ps margin at the tree, to cover the 37 ps
# that the partitions' inputs lose on the global routes' parasitics, took
# 7,547 buffers and cost 185 ps of setup. With BUFx2 alone, a 10 ps margin
# at the tree put 12,820 buffers into the top, 10,141 in the south strip,
# and the global route overflowed there (trial-19). With 4 ps the tree takes
# 9,994 and global route 533 more, with no overflow.
set hold_margin_cts 4
# The routed top lost 10.5 ps of hold against its global route at FF
# (+4.8 to -5.7 ps through the views, trial-11), so the global route's
# repair keeps 16 ps.
set hold_margin_groute 16

# Repeaters beside the partitions
# repair_design and repair_timing set their buffers along straight Steiner
# trees, and the legalizer moves those that land over a partition into the
# nearest channel at the same height. No horizontal layer crosses a
# partition, so a net from such a repeater to a cell in another channel runs
# up to the north channel (or down to the south strip) and back. In
# trial-14, u_bridge.result_data[7] ran from the north channel through
# repeaters halfway down the channels east of ports 1 and 0 and up again to
# the west strip; the repeaters' inputs reached 367.5 ps of slew at SS,
# 128 ps more than global route's straight estimate. After each repair, a
# buffer or inverter between two partitions goes to the north channel or the
# south strip straight above or below it where that shortens the wires of
# its nets, measured along the corridors the router can take; the
# legalization that follows places it.
proc corridor_distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  set manhattan [expr {abs($xa - $xb) + abs($ya - $yb)}]
  lassign $::corridor_band bottom top
  if {$ya <= $bottom || $ya >= $top || $yb <= $bottom || $yb >= $top
      || [corridor_column $xa] == [corridor_column $xb]} {
    return $manhattan
  }
  lassign $::corridor_levels south north
  return [expr {abs($xa - $xb) + min(abs($ya - $north) + abs($yb - $north),
                                     abs($ya - $south) + abs($yb - $south))}]
}
# -1 is the west strip, k the space east of the k-th partition from the west
proc corridor_column {x} {
  set column -1
  foreach edge $::corridor_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  return $column
}
proc corridor_point {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::corridor_trial [$inst getName]]} {
    return [dict get $::corridor_trial [$inst getName]]
  }
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# one cell's share, with the cell at the point given
proc corridor_cost {inst point} {
  set saved $::corridor_trial
  set ::corridor_trial [dict create [$inst getName] $point]
  set cost [chain_cost [list $inst]]
  set ::corridor_trial $saved
  return $cost
}
set corridor_trial {}
proc signal_repeater {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Repeater chains
# A chain of repeaters that the legalizer split between a channel and the
# south strip moves as one: each repeater alone gains nothing while its
# neighbours stay down. In trial-15, u_regs.request_address[6] ran from the
# north channel down the channel east of port 2 to two repeaters in the
# south strip under port 2, and back up to a counter-clear flop in the north
# channel, 103.8 ps short of its slack at the clock tree.
proc find_root {parents name} {
  while {[dict get $parents $name] ne $name} {
    set name [dict get $parents $name]
  }
  return $name
}
# internal nets count once
proc chain_cost {insts} {
  set names [lmap inst $insts {$inst getName}]
  set cost 0
  foreach inst $insts {
    set point [corridor_point [lindex [$inst getITerms] 0]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq [$inst getName]
            || ($other_name in $names && [string compare $other_name [$inst getName]] < 0)} {
          continue
        }
        set cost [expr {$cost + [corridor_distance $point [corridor_point $other]]}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set cost [expr {$cost + [corridor_distance $point \
          [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]}]
      }
    }
  }
  return $cost
}
proc move_repeater_chains {} {
  lassign $::corridor_band bottom top
  lassign $::corridor_levels south north
  set block [ord::get_db_block]
  set last [expr {[llength $::corridor_edges] - 1}]

  # repeaters below the partitions' tops, outside the west strip and the east column
  set parents {}
  foreach inst [$block getInsts] {
    if {![signal_repeater $inst]} {
      continue
    }
    lassign [corridor_point [lindex [$inst getITerms] 0]] x y
    set column [corridor_column $x]
    if {$y < $top && ($y <= $bottom || ($column >= 0 && $column < $last))} {
      dict set parents [$inst getName] [$inst getName]
    }
  }

  # chains joined by their nets
  foreach name [dict keys $parents] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $parents $other_name]} {
          set root [find_root $parents $name]
          set other_root [find_root $parents $other_name]
          if {$root ne $other_root} {
            dict set parents $other_root $root
          }
        }
      }
    }
  }
  set chains {}
  foreach name [dict keys $parents] {
    dict lappend chains [find_root $parents $name] $name
  }

  set moved 0
  set gain 0
  dict for {root members} $chains {
    set insts [lmap name $members {$block findInst $name}]
    set cost [chain_cost $insts]
    set best {}
    foreach level [list $south $north] {
      set ::corridor_trial {}
      foreach inst $insts {
        lassign [corridor_point [lindex [$inst getITerms] 0]] x y
        if {($level == $north && $y < $top) || ($level == $south && $y > $bottom)} {
          dict set ::corridor_trial [$inst getName] [list $x $level]
        }
      }
      set candidate [chain_cost $insts]
      if {$candidate < $cost - $::corridor_gain_floor && ($best eq {} || $candidate < [lindex $best 1])} {
        set best [list $::corridor_trial $candidate]
      }
    }
    set ::corridor_trial {}
    if {$best eq {}} {
      continue
    }
    set gain [expr {$gain + $cost - [lindex $best 1]}]
    dict for {name point} [lindex $best 0] {
      set inst [$block findInst $name]
      lassign [corridor_point [lindex [$inst getITerms] 0]] x y
      lassign [$inst getLocation] lx ly
      $inst setLocation $lx [expr {[lindex $point 1] - ($y - $ly)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  return [list $moved $gain]
}

proc move_repeaters {} {
  set block [ord::get_db_block]
  set edges {}
  set bottom {}
  set top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::partitions} {
      set box [$inst getBBox]
      lappend edges [$box xMax]
      set bottom [$box yMin]
      set top [$box yMax]
    }
  }
  if {$edges eq {}} {
    return 0
  }
  set edges [lsort -integer $edges]
  set ::corridor_edges $edges
  set ::corridor_band [list $bottom $top]
  set ::corridor_levels [list [expr {$bottom - [dbu 3.0]}] [expr {$top + [dbu 1.5]}]]
  set ::corridor_gain_floor [dbu 10.0]
  set gain_floor $::corridor_gain_floor
  lassign [move_repeater_chains] in_chains gain
  set moved $in_chains
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
      if {![signal_repeater $inst]} {
        continue
      }
      set point [corridor_point [lindex [$inst getITerms] 0]]
      lassign $point x y
      set column [corridor_column $x]
      if {$y <= $bottom || $y >= $top || $column < 0 || $column >= [llength $edges] - 1} {
        continue
      }
      set cost [corridor_cost $inst $point]
      set best {}
      foreach level $::corridor_levels {
        set candidate [corridor_cost $inst [list $x $level]]
        if {$candidate < $cost - $gain_floor && ($best eq {} || $candidate < [lindex $best 1])} {
          set best [list $level $candidate]
        }
      }
      if {$best ne {}} {
        lassign [$inst getLocation] lx ly
        $inst setLocation $lx [expr {[lindex $best 0] - ($y - $ly)}]
        $inst setPlacementStatus PLACED
        set gain [expr {$gain + $cost - [lindex $best 1]}]
        incr moved_now
      }
    }
    incr moved $moved_now
    if {$moved_now == 0} {
      break
    }
  }
  puts [format "repeaters: %d moved to the north channel or the south strip (%d with their chains), %.1f um of wire saved" \
    $moved $in_chains [expr {$gain / double([$block getDbUnitsPerMicron])}]]
  return $moved
}
# After each repair_design, the repeaters are moved and the same repair runs
# again on the shorter wires (twice at most), so that the stage ends on a
# repair. In a first try without that repair, the placed top kept 12 pins up
# to 504 ps over the slew limit.
set moving_repeaters 0
proc move_repeaters_to_corridors {command args} {
  if {$::moving_repeaters} {
    return
  }
  set ::moving_repeaters 1
  for {set cycle 1} {$cycle <= 2} {incr cycle} {
    if {[move_repeaters] == 0} {
      break
    }
    # The moved cells' wires are estimated again: the timer kept the
    # parasitics from before the move, and repair found nothing to do.
    if {[file tail [info script]] eq "groute.tcl"} {
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      global_route -start_incremental
    } else {
      estimate_parasitics -placement
    }
    uplevel #0 $command
  }
  set ::moving_repeaters 0
}
trace add execution repair_design leave move_repeaters_to_corridors
# Setup repair's new buffers stand on the same straight trees. The hold
# repair's are left where they are, since a longer wire only adds to their
# delay.
proc move_setup_repeaters {command args} {
  if {[file tail [info script]] in {place.tcl cts.tcl groute.tcl} && "-setup" in $command} {
    move_repeaters_to_corridors $command
  }
}
trace add execution repair_timing leave move_setup_repeaters

# Slew is repaired again on the global routes of the nets that the first
# repair at global route made. Its repeaters can stand only in the channels,
# 90 um apart, and no horizontal layer crosses a partition, so a net between
# two channels runs up to the north channel and back down; the first repair
# sized it by a straight estimate. In trial-11 such nets reached 494 ps of
# slew at SS on 16 pins. Each round routes the new nets globally and
# repairs on those routes, until a round adds no cell (at most three).
set slew_rounds_running 0
proc repair_slew_on_routes {args} {
  if {[file tail [info script]] ne "groute.tcl" || $::slew_rounds_running || $::moving_repeaters} {
    return
  }
  set ::slew_rounds_running 1
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    set before [llength [$block getInsts]]
    with_scan_enables_free {repair_design -slew_margin 25 -cap_margin 10}
    set added [expr {[llength [$block getInsts]] - $before}]
    puts "groute: slew round $round on the global routes added $added cells"
    if {$added == 0} {
      break
    }
  }
  set ::slew_rounds_running 0
}
trace add execution repair_design leave repair_slew_on_routes
proc repair_hold {} {
  switch [file tail [info script]] {
    cts.tcl {set margin $::hold_margin_cts}
    groute.tcl {set margin $::hold_margin_groute}
    default {set margin $::hold_margin}
  }
  with_scan_enables_free {
    repair_timing -hold -hold_margin $margin -allow_setup_violations -max_buffer_percent 40
  }
}
# Setup repair covers every failing endpoint. On the first netlist, 800 ps
# short, one pass over 3,600 failing endpoints took over an hour. Since the
# late paths were mended in the RTL, a placement's repair takes under a minute.
set setup_repair {-repair_tns 100 -max_passes 50}

# Pre-tree clock arrival
# Before the tree the clock is ideal, so a partition's clock pin and the
# top's flops see the edge at the same time, while the partition's own flops
# see it their insertion delay later, which its view's arcs carry. The tree
# then balances the top's flops to the partitions' flops, so that a
# partition's clock pin comes that insertion delay ahead of the top's flops.
# Without a model of it, paths into the partitions showed up to 228 ps more
# slack at placement than at sign-off, and paths out of them as much less
# (trial-13). Until the tree is built, each partition's clock pin therefore
# takes the partition's mean arrival at SS, from its view, as a negative
# ideal latency. The top's flops keep none, so the port budgets, which count
# from the registers' mean arrival, stay as they were.
proc model_pre_tree_arrival {args} {
  set pins {}
  foreach partition $::partitions {
    foreach inst [get_cells -quiet -filter "ref_name == $partition" *] {
      lappend pins [get_pins [get_full_name $inst]/clk]
    }
  }
  if {$pins eq {}} {
    return
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $pins
    return
  }
  set file [partition_view [lindex $::partitions 0] _slow.clock]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_ps\s+([0-9.]+)} $text -> insertion]} {
    error "no mean clock arrival in $file"
  }
  set_clock_latency [expr {-$insertion}] $pins
}
trace add execution read_constraints leave model_pre_tree_arrival
