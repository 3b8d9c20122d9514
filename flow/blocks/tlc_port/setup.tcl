set design tlc_port
set partitions {}
set rc_file $rc_partition

# floorplan
# The width is a whole number of sites and of M3 and M5 track pairs, so the
# pins stay on the top's tracks wherever the top places the partition on
# that grid. The core stands one site in from the sides, because rails that
# touch the die edge become supply pins on M1 and M2.
# The outline is 85.968 x 229.23 um, 19,706 um2 for 10,544 um2 of instances
# after scan insertion, 53.8% of the core, and narrow enough for a die of
# 1.6:1. The height is a whole number of rows.
set die_area {0 0 85.968 229.23}
set core_area {0.054 0.54 85.914 228.69}
set sram_masters fakeregfile_128x64
set macro_halo {1.08 0.54}
set tap_distance 25
set south_pin_layers {M5 M3}
set north_pin_layers {M5}

# power grid
set rail_width 0.018
set straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3} {}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513} {}
}
set power_pin_layer M6

# placement
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6

# south input band
# Hold repair gives each receive and request input about four BUFx2, since
# the flops beside the south pins see the clock about 40 ps after the mean
# arrival that the input budgets count from. Placed at the design's density,
# the 12 um beside the pins then stood at 82% to 97% after the tree and
# global routing overflowed there. Global placement keeps that band at a
# partial density, so the hold buffers find room, and the blockage goes
# once it is done, since the legalizer would take it as a hard one.
set south_band_um 12
set south_band_density 35
proc south_band_on {args} {
  set core [[ord::get_db_block] getCoreArea]
  create_blockage -max_density $::south_band_density \
    -region [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [expr {[um [$core yMin]] + $::south_band_um}]]
}
proc south_band_off {args} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
trace add execution global_placement enter south_band_on
trace add execution global_placement leave south_band_off

# routing
set routing_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15}

# timing repair
# Setup margin (ps) for each stage, to cover what the worst endpoints lose
# between that stage's estimate and the extracted layout. Trial-6's routed
# partition measured the largest loss among its worst 1% of endpoints as
# 81.6 ps from placement, 50.8 ps from the tree and 34.6 ps from global
# route (make stage-margins), against margins of 20, 40 and 20 ps; each
# margin was raised to cover its loss with about 5 ps to spare. Trial-9 then
# measured 91.9, 62.7 and 37.3 ps: the place and tree losses grew with their
# margins, since a stage's loss is its slack less the final slack, and the
# final slack is set by the last repair before the route (global route, at
# 40 ps, leaving +17.6 ps at sign-off). The global route margin is raised
# by 20 ps so that the final slack rises by about as much, and the place and
# tree margins stay. Trial-10 measured 96.7, 64.0 and 42.0 ps. Its largest
# place loss is on an endpoint placed at +162 ps (a gated-branch skew of
# 36 ps and a weak inverter's routed load), above the margin, which repair
# at placement therefore never touches; likewise the tree's largest (+156.6
# ps after the tree). A margin changes the slack of the endpoints below it,
# so those above it keep their loss. The place and tree margins are set to
# trial-10's largest losses with about 12% to spare: 110 and 75 ps.
set setup_margin {place 110 cts 75 groute 60 route 10}
# Hold margin (ps) at the tree and global route. With 6 ps, the routed
# partition of trial-4 missed hold by 0.19 ps at sign-off, and the top's
# flat timing can read a block's hold a few ps worse than the block alone.
set hold_margin 10
# Setup repair covers every failing endpoint. On the first netlist, 800 ps
# short, one pass over 3,600 failing endpoints took over an hour. Since the
# late paths were mended in the RTL, a placement's repair takes under a minute.
set setup_repair {-repair_tns 100 -max_passes 50}
