set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# partitions, port 0 to 3 west to east on the south strip
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend ports [$inst getName]
  }
}
set ports [lsort -dictionary $ports]
lassign $partition_origin x y
foreach name $ports {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set x [expr {$x + [um [[[$block findInst $name] getMaster] getWidth]] + $partition_channel}]
}
set east_column $x

# channels
# Each channel keeps its rows as a soft placement blockage. Global placement
# leaves it to the wires, and clock and repair buffers can stand in it. With
# hard channels, a wire across the partitions' height was one unbuffered
# segment of up to 193 ps and 455 ps of slew at SS (trial-7).
foreach name $ports {
  set box [[$block findInst $name] getBBox]
  create_blockage -soft -region [list [um [$box xMax]] [um [$box yMin]] \
    [expr {[um [$box xMax]] + $partition_channel}] [um [$box yMax]]]
}

# log SRAMs
# The two face each other at the east column's south end, the east one on
# the core edge, with the merge and read logic between them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  error "expected two log SRAMs, found [llength $srams]"
}
set grid 2.16
set bottom [expr {ceil([lindex $partition_origin 1] / $grid) * $grid}]
foreach inst $srams {
  set width [um [[$inst getMaster] getWidth]]
  if {[string match *west* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $east_column $bottom] -orientation MY
  } elseif {[string match *east* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list [expr {[um [$core xMax]] - $width}] $bottom] -orientation R0
  } else {
    error "[$inst getName]: neither the west nor the east log SRAM"
  }
}

# keep-out
# The monitor's corner takes no cells and no wires on M1 to M4. It is a hard
# placement blockage, clipped to the core so that it also cuts the rows
# there, and a routing obstruction on each of those layers out to the die
# edge.
lassign $keepout_size keepout_width keepout_height
set keepout [list [expr {[um [$die xMax]] - $keepout_width}] [expr {[um [$die yMax]] - $keepout_height}] \
  [um [$die xMax]] [um [$die yMax]]]
create_blockage -region [list {*}[lrange $keepout 0 1] [um [$core xMax]] [um [$core yMax]]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}

# south strip
# The strip keeps room for the port buffers and their hold buffers
# alone. In trial-7 the east column's overflow spread along it, and its
# paths crossed the partitions' height twice. The partial blockage goes in
# once the rows under hard blockages are cut, which would cut these too.
set south_strip [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [lindex $partition_origin 1]]
proc block_south_strip {args} {
  create_blockage -max_density 30 -region $::south_strip
  place_log_control
  trace remove execution save_stage enter block_south_strip
}

# The log's copy of the core reset and its control registers (pointers,
# counts, the register port's request) stand beside the log, above the
# SRAMs, on every other site of every other row. Placed freely, they went to
# the middle of the north channel with the registers that read them, 170 um
# from the log, and the overflow count's enable crossed that gap twice in
# one cycle (-49.7 ps at the tree).
proc place_log_control {} {
  set top 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      set top [expr {max($top, [um [[$inst getBBox] yMax]])}]
    }
  }
  place_registers {log_reset* u_log.count* u_log.overflow* u_log.read_* u_log.request_* u_log.write* u_log.pending*} \
    [expr {$::east_column + 2.0}] [expr {$top + 4.0}] [expr {[um [[[ord::get_db_block] getCoreArea] xMax]] - 2.0}]
  place_registers {u_bridge.result_*} $::result_west [expr {[um [[[ord::get_db_block] getCoreArea] yMax]] - 14.0}] \
    [expr {$::result_west + 40.0}]
}

# The bridge's result registers take the reply from the registers and the
# log's read data in one cycle, and hand it to the register side under a
# bound of one core period. They stand in the north channel 110 um west of
# the east column, between the registers' reply and the log's read data.
# Placed freely they spread along the south strip, the short way from the
# east column to the west strip, and their gated clock reached them at
# 546 ps of slew on the global routes. In the middle of the channel the
# read data missed them by 39.6 ps at global route.
set result_west [expr {$east_column - 110.0}]

# registers matching the patterns, on every other site of every other row
# from (west, bottom) up to east
proc place_registers {patterns west bottom east} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend flops $inst
          break
        }
      }
    }
  }
  set west [dbu $west]
  set east [dbu $east]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $bottom] && [$box xMin] <= $west && [$box xMax] >= $east} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # tap cells already stand in these rows
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set index 0
  set x $west
  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    while {1} {
      set row [lindex $rows $index 1]
      if {$row eq {}} {
        error "no room for the registers of $patterns"
      }
      set y [[$row getBBox] yMin]
      set site [[$row getSite] getWidth]
      set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin] + $site - 1) / $site * $site}]
      if {$x + $width > $east} {
        incr index 2
        set x $west
        continue
      }
      set clear 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          set x [lindex $span 1]
        }
      }
      if {$clear} {
        break
      }
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
  }
  puts "floorplan: [llength $flops] registers placed from ([um $west], $bottom)"
}
trace add execution save_stage enter block_south_strip

# south pins, each under the partition pin that it feeds
foreach name $ports {
  set inst [$block findInst $name]
  if {![regexp {([0-9]+)$} $name -> port]} {
    error "$name: no port number"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regsub {^(rx|req)_} $pin "\\1${port}_" top_name]} {
      continue
    }
    if {[$block findBTerm $top_name] eq "NULL"} {
      error "$name/$pin has no top port $top_name"
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $top_name -layer $layer -placed_status \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[um [$die yMin]] + 0.1}]] \
      -pin_size [list $width 0.2]
  }
}

# north pins, delivery above its own partition, RAS after port 3
foreach name $ports {
  regexp {([0-9]+)$} $name -> port
  set box [[$block findInst $name] getBBox]
  set patterns [list dlv${port}_*]
  if {$name eq [lindex $ports end]} {
    lappend patterns ras_*
  }
  place_edge_pins [ports_matching $patterns] north $north_pin_layers [um [$box xMin]] [um [$box xMax]]
}

# west pins, the core clock and reset level with the north channel
set channel_bottom [expr {[lindex $partition_origin 1] + [um [[[$block findInst [lindex $ports 0]] getMaster] getHeight]]}]
place_edge_pins [ports_matching {rst_n clk}] west $west_pin_layers $channel_bottom [expr {[um [$core yMax]] - 1.0}]
place_edge_pins [ports_matching {csr_clk csr_rst_n csr_* scan_*}] west $west_pin_layers \
  [expr {[um [$core yMin]] + 1.0}] $channel_bottom
