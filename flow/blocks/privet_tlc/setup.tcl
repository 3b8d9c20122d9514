set design privet_tlc
set partitions {tlc_port}
set rc_file $rc_top

# floorplan
# Partitions stand on a 0.432 um grid in x, a whole number of sites and of
# M3 and M5 track pairs, so their pins meet the top's tracks.
set die_area {0 0 433.296 255.0}
set core_area {0.54 0.54 432.756 254.46}
set partition_origin {10.368 6.0}
set partition_channel 4.32
set sram_masters fakeram_256x128
set macro_halo {1.08 0.54}
set keepout_size {52.0 127.5}
set tap_distance 25
set north_pin_layers {M5}
set west_pin_layers {M4 M6}

# power grid
set rail_width 0.018
set straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3} {}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513} {}
  M7 {-width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0} {-cut_pitch {0.34 0.08}}
  M8 {-width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0} {}
  M9 {-width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0} {-cut_pitch 0.114}
}
set power_pin_layer M9
set partition_connect {M6 M7 {-cut_pitch {0.34 0.08}}}

# placement
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# routing
set routing_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# timing repair
# Setup margin (ps) for each stage, to cover what the worst endpoints lose
# between that stage's estimate and the extracted layout.
set setup_margin {place 20 cts 40 groute 20 route 10}
set hold_margin 6
# Hold is repaired at the clock tree, and not at global route. There, with
# the router's incremental updates, the repair of 2,471 endpoints legalized
# twelve times in 25 minutes and was stopped. Without them, on parasitics
# from the global routes, the repair of 786 endpoints had not finished its
# first pass on one thread after 5 minutes. A 40 ps margin at the tree, to
# cover the 37 ps that the partitions' inputs lose on those parasitics, took
# 7,547 buffers and cost 185 ps of setup, so the margin there is 10 ps and
# the rest is left to the routed layout.
set hold_margin_cts 10
proc repair_hold {} {
  switch [file tail [info script]] {
    cts.tcl {set margin $::hold_margin_cts}
    groute.tcl {
      puts "hold: not repaired at global route"
      return
    }
    default {set margin $::hold_margin}
  }
  set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
  unset_dont_use $delay_cells
  with_scan_enables_free {
    repair_timing -hold -hold_margin $margin -allow_setup_violations -max_buffer_percent 40
  }
  set_dont_use $delay_cells
}
# Setup repair covers every failing endpoint. On the first netlist, 800 ps
# short, one pass over 3,600 failing endpoints took over an hour. Since the
# late paths were mended in the RTL, a placement's repair takes under a minute.
set setup_repair {-repair_tns 100 -max_passes 50}
