Runs
====

Each row is one run of the flow on the commit named. Slack is the worst setup slack at SS with the project's SDC (scan flops, clock gates, 5% OCV, 30 ps setup and 8 ps hold uncertainty), from OpenROAD's estimate at the stage reached. TNS is in ns. Area is the standard-cell and macro area with the utilization of the core. Overflow and DRC count are given once a level is routed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial-1
     - ``tlc_port``
     - 12ac555
     - placement
     - -760.6
     - -2130
     - -0.6
     - not routed
     - not routed
     - 13,017 (57%)
   * - trial-1
     - ``tlc_port``
     - 12ac555
     - clock tree
     - -621.1
     - -1728
     - -26.3
     - not routed
     - not routed
     - 14,491 (63%)
   * - trial-1
     - ``privet_tlc``
     - 12ac555
     - placement
     - -262.5
     - -15.6
     - -10.3
     - not routed
     - not routed
     - 99,257 (79%, partitions included)

   * - trial-2
     - ``tlc_port``
     - f5f6434
     - placement
     - -342.5
     - -14.5
     - not reported
     - not routed
     - not routed
     - 11,812 (51%)
   * - trial-3
     - ``tlc_port``
     - b180234
     - placement
     - -201.6
     - -10.5
     - -0.5
     - not routed
     - not routed
     - 56.5% of 88.9 x 237.0 um
   * - trial-3
     - ``tlc_port``
     - b180234
     - clock tree
     - -71.8
     - -1.2
     - -26.5
     - not routed
     - not routed
     - 64%
   * - trial-3
     - ``privet_tlc``
     - b180234
     - placement
     - -228.1
     - -13.3
     - -14.2
     - not routed
     - not routed
     - 78.2% of 433.3 x 270.6 um, partitions included
   * - trial-4
     - ``tlc_port``
     - f650e2e
     - placement
     - +12.3
     - 0
     - -0.5
     - not routed
     - not routed
     - 10,954 (56%) of 88.992 x 221.4 um
   * - trial-4
     - ``tlc_port``
     - f650e2e
     - clock tree
     - +31.2
     - 0
     - +3.9
     - not routed
     - not routed
     - 12,106 (62%)
   * - trial-4
     - ``tlc_port``
     - f650e2e
     - global route
     - +22.7
     - 0
     - +5.7
     - none
     - not routed
     - 12,192 (62%)
   * - trial-4
     - ``tlc_port``
     - 64e3faa
     - detailed route, extracted
     - +11.0
     - 0
     - -0.2
     - none
     - 0 (router)
     - 12,192 (62%)
   * - trial-4
     - ``privet_tlc``
     - 64e3faa
     - placement
     - -37.2
     - -0.05
     - -14.8
     - not routed
     - not routed
     - 85,499 (78%), partitions included
   * - trial-4
     - ``privet_tlc``
     - 64e3faa
     - clock tree, partition views from its tree
     - -154.8
     - -1.4
     - -107.3
     - not routed
     - not routed
     - 86,244 (79%)

   * - trial-5
     - ``privet_tlc``
     - 397d5e9
     - placement, routed partition's views
     - -34.2
     - -0.04
     - -16.0
     - not routed
     - not routed
     - 85,501 (78%)
   * - trial-5
     - ``privet_tlc``
     - 397d5e9
     - clock tree, one tree a region
     - -17.6
     - -0.02
     - +7.1
     - not routed
     - not routed
     - 86,000 (78%)
   * - trial-5
     - ``privet_tlc``
     - 397d5e9
     - global route, no hold repair
     - -6.4
     - -0.01
     - -45.5
     - none
     - not routed
     - 86,022 (78%)
   * - trial-5
     - ``privet_tlc``
     - 397d5e9
     - detailed route, extracted
     - -83.8
     - -0.77
     - -128.0
     - none
     - 0 (router)
     - 86,022 (78%)
   * - trial-6
     - ``tlc_port``
     - 8b17edd
     - placement, slew and load margins
     - +23.8
     - 0
     - -0.5
     - not routed
     - not routed
     - 10,965 (56%)
   * - trial-6
     - ``tlc_port``
     - 8b17edd
     - clock tree, hold margin 10 ps
     - +39.7
     - 0
     - +8.2
     - not routed
     - not routed
     - 12,376 (63%)
   * - trial-6
     - ``tlc_port``
     - 8b17edd
     - global route
     - +23.0
     - 0
     - +9.7
     - none
     - not routed
     - 12,406 (63%)
   * - trial-6
     - ``tlc_port``
     - 8b17edd
     - detailed route, extracted; sign-off
     - +3.5 (sign-off +3.46)
     - 0
     - +3.1 (sign-off +5.25)
     - none
     - 0 (router), sign-off drc pass
     - 12,406 (63%)
   * - trial-6
     - ``privet_tlc``
     - 8b17edd
     - placement, trial-6 partition's views
     - -72.1
     - -0.09
     - -19.8
     - not routed
     - not routed
     - 85,523 (78%)
   * - trial-6
     - ``privet_tlc``
     - 8b17edd
     - clock tree
     - -33.2
     - -0.03
     - +9.0
     - not routed
     - not routed
     - 86,043 (78%)
   * - trial-6
     - ``privet_tlc``
     - 8b17edd
     - global route
     - -62.1
     - -0.08
     - -35.2
     - none
     - not routed
     - 86,073 (78%)
   * - trial-7
     - ``privet_tlc``
     - 8748944
     - detailed route, extracted
     - -75.8
     - -0.80
     - -93.4
     - none
     - 0
     - 86,073 (78%)
   * - trial-7a
     - ``privet_tlc``
     - 8748944, soft channels
     - placement
     - -1.6
     - -0.00
     - -21.2
     - not routed
     - not routed
     - 85,653 (78%)
   * - trial-7a
     - ``privet_tlc``
     - 8748944, soft channels
     - clock tree
     - -31.9
     - -0.05
     - +8.4
     - not routed
     - not routed
     - 86,149 (79%)
   * - trial-7a
     - ``privet_tlc``
     - 8748944, soft channels
     - global route
     - stopped
     - stopped
     - stopped
     - congestion (GRT-0116)
     - not routed
     - stopped
   * - trial-7b
     - ``privet_tlc``
     - 8748944, a clock group per tap and gate
     - clock tree
     - -58.0
     - -0.14
     - +9.9
     - not routed
     - not routed
     - 86,111 (78%)
   * - trial-7b
     - ``privet_tlc``
     - 8748944, a clock group per tap and gate
     - global route
     - -85.2
     - -0.09
     - -77.0
     - none
     - not routed
     - 86,143 (79%)
   * - trial-7c
     - ``privet_tlc``
     - 8748944, 7b balanced again on global routes
     - clock tree
     - -65.9
     - -0.19
     - +9.0
     - not routed
     - not routed
     - 86,192 (79%)
   * - trial-7c
     - ``privet_tlc``
     - 8748944, 7b balanced again on global routes
     - global route
     - -31.8
     - -0.03
     - -42.3
     - none
     - not routed
     - 86,223 (79%)
   * - trial-8
     - ``tlc_port``
     - aee803b, 85.968 x 229.23 um, chains by clock gate, minimum input delay 10 ps
     - placement
     - +79.3
     - 0.00
     - +8.9
     - not routed
     - not routed
     - 10,968 (56%)
   * - trial-8
     - ``tlc_port``
     - aee803b
     - clock tree
     - +53.0
     - 0.00
     - +8.1
     - not routed
     - not routed
     - 11,742 (60%)
   * - trial-8
     - ``tlc_port``
     - aee803b
     - global route
     - +42.0
     - 0.00
     - +10.0
     - none
     - not routed
     - 11,780 (60%)
   * - trial-8
     - ``tlc_port``
     - a9abe89, minimum input delay 0 ps
     - placement
     - +79.3
     - 0.00
     - -0.6
     - not routed
     - not routed
     - 10,968 (56%)
   * - trial-8
     - ``tlc_port``
     - a9abe89
     - clock tree
     - +53.0
     - 0.00
     - +9.0
     - not routed
     - not routed
     - 11,812 (60%)
   * - trial-8
     - ``tlc_port``
     - a9abe89
     - global route
     - +40.9
     - 0.00
     - +10.0
     - none
     - not routed
     - 11,832 (60%)
   * - trial-8d
     - ``privet_tlc``
     - 423.52 x 262.83 um, spine, density 0.65, partition tree views
     - placement
     - +13.1
     - 0.00
     - -18.3
     - not routed
     - not routed
     - 85,719 (78%)
   * - trial-8d
     - ``privet_tlc``
     - as above
     - clock tree
     - -49.7
     - -0.21
     - +10.0
     - not routed
     - not routed
     - 86,494 (78%)
   * - trial-8d
     - ``privet_tlc``
     - as above
     - global route
     - -108.3
     - -1.55
     - -44.2
     - none
     - not routed
     - not recorded
   * - trial-8e
     - ``privet_tlc``
     - 8d with the log's control registers placed
     - placement
     - -54.5
     - -0.37
     - -14.4
     - not routed
     - not routed
     - 85,773 (78%)
   * - trial-8e
     - ``privet_tlc``
     - as above
     - clock tree
     - +49.4
     - 0.00
     - +10.0
     - not routed
     - not routed
     - 86,813 (79%)
   * - trial-8e
     - ``privet_tlc``
     - as above
     - global route
     - -351.5
     - -2.44
     - -78.9
     - none
     - not routed
     - 86,920 (79%)
   * - trial-8g
     - ``privet_tlc``
     - 2f839ef, 8e with the bridge's result registers placed
     - placement
     - +2.0
     - 0.00
     - -14.6
     - not routed
     - not routed
     - 85,745 (78%)
   * - trial-8g
     - ``privet_tlc``
     - 2f839ef
     - clock tree
     - +42.3
     - 0.00
     - +9.9
     - not routed
     - not routed
     - 86,721 (78%)
   * - trial-8g
     - ``privet_tlc``
     - 2f839ef
     - global route
     - -39.6
     - -0.04
     - -21.2
     - none
     - not routed
     - 86,828 (79%)
   * - trial-8h
     - ``privet_tlc``
     - 8g with the result registers 110 um west of the east column
     - placement
     - +17.8
     - 0.00
     - -14.8
     - not routed
     - not routed
     - 85,739 (78%)
   * - trial-8h
     - ``privet_tlc``
     - as above
     - clock tree
     - +42.7
     - 0.00
     - +9.8
     - not routed
     - not routed
     - 86,523 (78%)
   * - trial-8h
     - ``privet_tlc``
     - as above
     - global route
     - +29.6
     - 0.00
     - -28.3
     - none
     - not routed
     - 86,579 (78%)

   * - trial-9
     - ``tlc_port``
     - a9abe89
     - detailed route
     - +17.6
     - 0.00
     - +4.9
     - none
     - 0
     - 11,832 (60%)
   * - trial-10
     - ``tlc_port``
     - 7b78a23
     - global route
     - +61.6
     - 0.00
     - +10.0
     - none reported
     - not routed
     - 11,836 (60%)
   * - trial-10
     - ``tlc_port``
     - 7b78a23
     - detailed route
     - +24.2
     - 0.00
     - +6.2
     - none
     - 0
     - 11,836 (60%)
   * - trial-11
     - ``privet_tlc``
     - 788d598
     - global route
     - +29.0
     - 0.00
     - +4.8
     - none reported
     - not routed
     - 86,282 (78%, partitions included)
   * - trial-11
     - ``privet_tlc``
     - 788d598
     - detailed route
     - +12.8
     - 0.00
     - -5.7
     - none
     - 0
     - 86,282 (78%, partitions included)
   * - trial-12
     - ``privet_tlc``
     - 7627227
     - global route
     - +18.8
     - 0.00
     - +13.0
     - none reported
     - not routed (stopped)
     - 86,458 (78%, partitions included)
   * - trial-13
     - ``tlc_port``
     - be6453c
     - detailed route
     - +25.4
     - 0.00
     - +4.8
     - none
     - 0
     - 11,836 (60%)
   * - trial-13
     - ``privet_tlc``
     - 3a18c43
     - global route
     - +20.6
     - 0.00
     - +8.8
     - none reported
     - not routed
     - 86,459 (78%, partitions included)
   * - trial-13
     - ``privet_tlc``
     - 3a18c43
     - detailed route
     - -49.1
     - -0.12
     - -6.9
     - none
     - 0
     - 86,459 (78%, partitions included)
   * - trial-13
     - ``privet_tlc``
     - 096aa06
     - ECO (SLVT swaps)
     - +17.5
     - 0.00
     - -6.9
     - none
     - 0
     - 86,459 (78%, partitions included)
   * - trial-14
     - ``tlc_port``
     - e53c4c7
     - detailed route, signed off
     - +25.4
     - 0.00
     - +4.8
     - none
     - 0
     - 11,836 (60%)
   * - trial-14
     - ``privet_tlc``
     - e53c4c7
     - ECO (SLVT swaps), signed off open
     - +17.5
     - 0.00
     - -6.9
     - none
     - 0
     - 86,459 (78%, partitions included)
   * - trial-14b
     - ``privet_tlc``
     - 8ac44dc
     - ECO (swaps, slew sizing, hold cells, partial reroute)
     - +17.5 (estimate, not routed)
     - 0.00
     - +6.4 (estimate, not routed)
     - none
     - route stopped (DRT-1231)
     - 86,459 (78%, partitions included)
   * - trial-15b
     - ``privet_tlc``
     - 044b758
     - ECO on trial-14's routed top, every signal net routed again
     - +25.5 (sign-off)
     - 0.00
     - +6.3 (sign-off)
     - none
     - 0
     - 86,459 before the ECO (78%, partitions included)
   * - trial-15
     - ``privet_tlc``
     - 044b758
     - global route
     - +51.0
     - 0.00
     - +15.1
     - none (global route)
     - not routed
     - 86,849 (79%, partitions included)
   * - trial-15
     - ``privet_tlc``
     - 044b758
     - ECO (swaps, slew sizing, hold cells, every signal net routed again), signed off
     - +13.6
     - 0.00
     - +4.1
     - none
     - 0
     - 86,849 before the ECO (79%, partitions included)
   * - trial-16
     - ``tlc_port``
     - 88eb29e
     - detailed route, signed off (clean ``make -j3 signoff``)
     - +25.4
     - 0.00
     - +4.8
     - none
     - 0
     - 10,629.7 um2 of cells
   * - trial-16
     - ``privet_tlc``
     - 88eb29e
     - ECO, sign-off run failed ``levels`` (run beside the partition's)
     - +13.6
     - 0.00
     - +4.1
     - none
     - 0
     - as trial-15
   * - trial-16a
     - ``privet_tlc``
     - b47f79f's chain move alone
     - global route
     - +35.2
     - 0.00
     - +14.9
     - none (global route)
     - not routed
     - 86,746 (78%, partitions included)
   * - trial-16e
     - ``privet_tlc``
     - b47f79f less the margins' tree figure (70 for 110)
     - global route
     - +64.3
     - 0.00
     - +15.5
     - none (global route)
     - not routed
     - 86,729 (78%, partitions included)
   * - trial-17
     - ``tlc_port``
     - 1da966b
     - detailed route, signed off (release run, ``--release`` too)
     - +25.4
     - 0.00
     - +4.8
     - none
     - 0
     - 10,629.7 um2 of cells
   * - trial-17
     - ``privet_tlc``
     - c857039 (from 1da966b)
     - ECO (splits of long nets, every signal net routed again), sign-off failed ``electrical`` (4 slew pins)
     - +46.3
     - 0.00
     - +5.3
     - none
     - 0
     - 86,838 after the ECO (79%, partitions included)
   * - trial-17a
     - ``privet_tlc``
     - c857039 with slew limits on the views' inputs
     - global route
     - +84.4
     - 0.00
     - +14.7
     - none (global route)
     - not routed
     - 86,772 (79%, partitions included)
   * - trial-18
     - ``tlc_port``
     - 505ce94
     - detailed route, signed off (release run, ``--release`` too)
     - +25.4
     - 0.00
     - +4.8
     - none
     - 0
     - 10,629.7 um2 of cells
   * - trial-18
     - ``privet_tlc``
     - 505ce94
     - ECO (84 nets split, every signal net routed again), signed off (release run, ``--release`` too)
     - +38.7
     - 0.00
     - +5.0
     - none
     - 0
     - 86,849 after the ECO (79%, partitions included)
   * - trial-19
     - ``tlc_port``
     - 5edfa19
     - global route (hold repair without the kit's delay cells)
     - not reached
     - not reached
     - not reached
     - 11,461 in 1,265 gcells beside the south pins (GRT-0116)
     - not routed
     - not reached
   * - trial-19
     - ``tlc_port``
     - a81d673 (south band at 35% in global placement)
     - detailed route, signed off
     - +41.0
     - 0.00
     - +0.2
     - none
     - 0
     - 10,804.7 um2 of cells
   * - trial-19
     - ``privet_tlc``
     - a81d673
     - global route, stopped (GRT-0232)
     - +113.9 after the tree
     - 0.00
     - +10.0 after the tree
     - 25 in 20 gcells of the south strip
     - not routed
     - 86,941 after the tree (79%, partitions included)
   * - trial-20
     - ``tlc_port``
     - 1c8f980
     - detailed route, hold missed
     - +44.6
     - 0.00
     - -1.0
     - none
     - 0
     - 12,009 um2 in the final stage's report (cells and macros)
   * - trial-20
     - ``tlc_port``
     - a6a8476 (final stage from the ECO)
     - ECO (587 hold buffers, 2 nets split), signed off
     - +46.2
     - 0.00
     - +7.9
     - none
     - 0
     - 10,846.0 um2 of cells
   * - trial-20
     - ``privet_tlc``
     - a6a8476
     - global route, not finished in the session
     - +67.9 after setup repair
     - 0.00
     - -1.1 after hold repair
     - not reached
     - not routed
     - not reported
   * - trial-21
     - ``tlc_port``
     - 9c311e0, 0b1a95e
     - trial-20's stages kept, signed off again
     - +46.2
     - 0.00
     - +7.9
     - none
     - 0
     - 10,846.0 um2 of cells
   * - trial-21
     - ``privet_tlc``
     - 9c311e0
     - ECO, one pin 1.3 ps over the slew limit
     - +32.0
     - 0.00
     - +5.9
     - none
     - 0
     - 86,546 (78%, partitions included)
   * - trial-21
     - ``privet_tlc``
     - 0b1a95e (final stage from the Vt-only pass)
     - Vt-only pass (1 driver to SLVT), signed off; stage margins and flat timing's hold missed
     - +32.0
     - 0.00
     - +5.9
     - none
     - 0
     - 86,546 (78%, partitions included)
   * - trial-22
     - ``tlc_port``
     - d9822d4, b9a0291, 1f52660
     - trial-20's stages kept, signed off again
     - +46.2
     - 0.00
     - +7.9
     - none
     - 0
     - 10,846.0 um2 of cells
   * - trial-22
     - ``privet_tlc``
     - d9822d4 (to the tree), b9a0291
     - ECO and Vt-only pass for slew; setup missed at u_bridge.acknowledge
     - -7.5
     - -0.01
     - +5.8
     - none
     - 0
     - 86,661 (78%, partitions included)
   * - trial-22
     - ``privet_tlc``
     - 1f52660 (Vt-only pass with setup swaps)
     - Vt-only pass (1 driver for slew, 14 cells for setup to SLVT), signed off, every project check passing
     - +55.2
     - 0.00
     - +5.8
     - none
     - 0
     - 86,661 (78%, partitions included)

Records
-------

``trial-1.rst`` covers the first placement of both levels and the allocation-queue fix that trial-2 measured. Trial-3 re-derived both outlines from the netlist after that fix (partition 88.992 x 237.0 um at 54.1% starting utilization, die 433.296 x 270.6 um). Its open items: the top's worst path runs from the bridge in the west strip to the registers in the east column, about 370 um in one cycle; the partition's gated flops arrive 80 to 100 ps after ungated ones and hold misses remain after the tree; the top's tree stage stops on hold repair (RSZ-0060); the partition's global route did not converge within 35 minutes and was stopped.

``trial-4.rst`` covers the RTL fixes that met placed timing at both levels, ``PW_WINDOW`` = 16, the partition's routing and the first whole sign-off run of the partition, and the top's clock structure.

``trial-5.rst`` covers the partition bench's fix that made its gate-level runs pass, the top's clock trees by region, the ECO stage's attempts, and the top's routing and first whole sign-off run.

``trial-6.rst`` covers the rebuild of both levels from an empty build folder by ``make signoff``, with the repair's slew and load margins and the partition's 10 ps hold margin, the partition's whole sign-off runs, and the project's checks on the routed partition.

``trial-7.rst`` covers the top's detailed route and the first whole sign-off run of both levels from ``make signoff``, the partition bench's reset checks, the causes of the top's misses, and three trials of the top's channels and clock balance judged at global route.

``bench-time.rst`` covers where the top testbench's run time goes, the timeout run's log reads moved alongside its rounds, and why the 40 s that sign-off asks for is not met by the bench alone.

``trial-8.rst`` covers the 1.6:1 outline at both levels: the partition with its chains stitched by clock gate, through global route, and the top's trials of placement, clock spine and balance, and grid on the partition's tree-stage views.

``trial-9.rst`` covers the partition of the 1.6:1 outline routed with no violation, its sign-off run up to ``ir`` (one slew pin over the limit), and the project's checks on it (stage margins miss at placement and the tree).

``trial-10.rst`` covers the partition of the 1.6:1 outline rebuilt from an empty build folder with slew repaired to 75% and a 60 ps margin at global route, routed with no violation and signed off (``SIGNOFF PASS tlc_port: 28 passed``), and the causes of its stage-margin misses.

``trial-11.rst`` covers the top of the 1.6:1 outline on the routed partition's views, with hold repaired at global route, routed with no violation, its sign-off in two parts (setup and IR drop met; hold, slew and clock slew open), flat timing and the causes of the open items.

``top-grid.rst`` covers the top grid's derivation on placed tops and the drop estimate before routing.

``trial-12.rst`` covers three tries of the top on trial-10's views judged at global route: slew repaired again on the global routes, flops lifted out of the south strip and the channels, and the placement repair that the lift needed; the routed try was stopped for trial-13.

``trial-13.rst`` covers both levels built in one build folder that started empty: the partition with its new margins signed off (``SIGNOFF PASS tlc_port: 27 passed``) with every project check passing, the two Makefile faults that a ``make signoff`` from an empty folder met, the top routed, the ECO stage that swaps cells to SLVT on the routed top, and the top's sign-off (hold and slew open).

``trial-14.rst`` covers the first ``make signoff`` from a clean checkout with an empty build folder (both levels as in trial-13; ``SIGNOFF PASS tlc_port: 28 passed``, ``SIGNOFF OPEN privet_tlc`` with hold and slew open), the diagnosis of the top's stage margins with the partitions' pre-tree clock arrival modelled, and trial-14b, the ECO stage that adds hold delay cells and routes only the edited cells' nets, on trial-14's routed top.

``trial-15.rst`` covers the top rebuilt on trial-14's partition with repeaters moved out of the channels between partitions, a hold uncertainty on the partitions' clock pins for the views' early-derated clock path, and an ECO that routes every signal net again: its whole sign-off run passed every check of the layout and failed ``levels`` and ``record`` for its build folder, flat timing passes, and the stage margins still miss. Trial-15b is that ECO on trial-14's routed top.

``trial-16.rst`` covers the clean ``make -j3 signoff`` of 88eb29e (``SIGNOFF PASS tlc_port: 28 passed``; the top's run failed ``levels`` because it ran beside the partition's), the top's RC against its own extraction, and trials 16a to 16e of the top's next flow judged at global route: repeater chains moved as one, the top's own RC, and margins from trial-16's losses.

``trial-17.rst`` covers the release run, ``make -j3 signoff`` from a clean checkout of 1da966b with an empty build folder, started again in the same folder on two later commits (the sign-off target, and the ECO's split of nets that sizing left over the slew limit): the partition signed off and passed ``--release``, and the top passed every check but ``electrical``, with its stage margins met for the first time, and trial-17a, slew limits on the partition views' inputs, judged at global route.

``trial-18.rst`` covers release 1.0: one uninterrupted ``make -j3 signoff`` from a clean checkout of 505ce94 with an empty build folder, on which both levels signed off (``SIGNOFF PASS tlc_port: 28 passed``, ``SIGNOFF PASS privet_tlc: 29 passed``) with every project check passing, ``signoff run --release`` on each level and ``make handoff`` on that build, and where the top's stage margins have the least room.

``trial-19.rst`` covers ``make -j3 signoff`` from a clean checkout of a81d673, with the two RTL mends after release 1.0 and hold repair without the kit's delay cells: the partition's global route overflowed beside its south pins until global placement kept that band at 35%, the partition then signed off (``SIGNOFF PASS tlc_port: 28 passed``) with every project check passing, and the top's global-route stage stopped with GRT-0232 in the south strip.

``trial-20.rst`` covers ``make -j3 signoff`` from a clean checkout of 1c8f980, started again in the same build folder on a6a8476: the partition's detailed route missed hold by 1.0 ps at FF where trial-19's had met it, its final stage now takes the ECO stage, and it signed off (``SIGNOFF PASS tlc_port: 28 passed``) with every project check passing; the top's global-route stage, with 10,798 hold buffers from the tree, had not finished when the session ended.

``trial-21.rst`` covers ``make -j3 signoff`` on a clean checkout of 9c311e0 in trial-20's build folder, started again on 0b1a95e: the top's tree moves its registers later until the receive and request inputs meet hold at FF, so that the south strip holds 10 hold buffers in the end where trial-20's tree alone put 8,431; the top routed without the kit's delay cells, a Vt-only pass after its ECO for one slew pin, both levels passing the sign-off command, and the top's stage margins and flat timing's hold at FF missed.

``trial-22.rst`` covers release 1.1: ``make -j3 signoff`` in a copy of trial-21's build folder on clean checkouts of d9822d4 (the top's stage margins raised from trial-21's losses), b9a0291 (flat timing on the constraints that the top's final stage writes) and 1f52660 (setup swaps in the top's Vt-only pass, after the ECO's reroute left -7.5 ps), on which both levels signed off (``SIGNOFF PASS tlc_port: 28 passed``, ``SIGNOFF PASS privet_tlc: 29 passed``) with every project check passing, and ``signoff run --release`` and ``make handoff`` on that build from a clean checkout of b2d430a.
