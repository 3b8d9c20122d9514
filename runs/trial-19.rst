Trial 19
========

Trial 19 is ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout of a81d673 with an empty build folder. That commit carries the two RTL mends after release 1.0 (a timeout that met its read's last completion in the write stage, and the register bridge's acknowledge across a core reset) and hold repair without the kit's delay cells at both levels. The partition signed off. The top stopped in its global-route stage, so it was neither routed nor judged.

::

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.   (privet_tlc, 4_groute)

Hold repair without the delay cells
-----------------------------------

The first try (5edfa19, the same flow without the south band) stopped in the partition's global route with GRT-0116. Hold repair at the tree had inserted 5,807 BUFx2, 4,115 of them within 12 um of the south pins, where each receive and request input needs about 60 ps at FF: the flop sees the clock about 40 ps after the mean arrival that the input budgets count from, and the check adds 8 ps of uncertainty, the hold time and the 10 ps margin. One of the kit's delay cells gave about half of that, and a BUFx2 gives 11 to 14 ps.

::

    rx_data[37] -> u_rx_extract.beat_data[37]/D at FF, after the tree
      launch reference  169.8 ps   (mean arrival)
      capture clock     207.6 ps
      path              five hold BUFx2 and the port buffer, 70.3 ps; slack +19.9 ps

    band beside the south pins (utilization)    0-3 um   3-6 um   6-9 um   9-12 um
      after placement                           0.55     0.63     0.61     0.55
      after the tree and hold repair            0.89     0.97     0.93     0.82

The global route overflowed there (11,461 in 1,265 gcells, all below y = 11 um). Two trials on that placement showed the cause was the band's fill. With a hold margin of 4 ps instead of 10 the tree inserted 4,238 buffers and 2 gcells overflowed, and with 6 ps, 4,622 buffers and 1,275. Neither margin is kept, because the routed partition needs the 10 ps. Global placement instead keeps the band at 35% and lifts the limit before legalization (a81d673). From placement on, that gave 5,496 hold buffers at the tree and 909 at global route, no overflow, and setup +61.4 ps and hold +9.7 ps at global route. A band at 45% also routed (+60.3 and +9.9 ps), with the first 3 um at 77% against 70%.

The partition
-------------

Detailed routing ended with 0 violations after its optimization iterations (26,640, 5,010, 4,270, 291, 27, 3, 3, 0). The final netlist holds no cell of the kit's exclusions and 6,405 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-18 (release 1.0)
     - trial-19
   * - setup, hold at the worst of 56,112 endpoints
     - +25.4 ps, +4.8 ps
     - +41.0 ps, +0.2 ps (FF; +20.3 ps at SS, +9.4 ps at TT)
   * - cells placed
     - 67,215
     - 70,654
   * - cell area
     - 10,629.7 um2
     - 10,804.7 um2
   * - power at SS on the workload (estimate)
     - 45.05 mW
     - 46.37 mW
   * - IR drop (estimate)
     - 0.48% VDD, 0.55% VSS
     - 0.55%
   * - clock-pin slew, port-register skew
     - 46.9 ps, 25.4 ps
     - 47.3 ps, 16.7 ps
   * - SLVT share
     - 0.6%
     - 1.2%
   * - RC correlation, total and worst layer
     - +0.8%, M2 +6.0%
     - +0.6%, M6 -6.5%

The project's checks passed on the routed partition and failed on their bad inputs: Vt mix, RC correlation, stage margins (place 110 ps against a largest loss of 108.4 ps, tree 75 against 47.9, global route 60 against 40.8), scan shift (8 of 8 chains of 1,726 or 1,727 flops), four-state at both levels and the floorplan targets. ``runs/signoff.csv`` takes the partition's figures that this run's ``--record`` wrote; the top's rows are still trial-18's.

The hold of +0.2 ps at FF has no room left. Flat timing, which reads a block's hold a few ps worse than the block alone, was not run, because the top was not routed.

The top
-------

::

    2_place    +108.7 ps, 85,744 um2
    3_cts      +113.9 ps, hold +10.0 ps, 86,941 um2; hold repair inserted 12,820 BUFx2 (3,980 endpoints, worst -124.9 ps)
    4_groute   slew rounds, setup repair, hold repair (3,329 endpoints, 173 more buffers), then GRT-0232

Of the 12,820 hold buffers 10,141 stand in the 6 um south strip, on the paths from the receive and request pins to the partitions. The first global route of the stage overflowed by 25 in 20 gcells, all horizontal and all in the strip under the east end of port 2 (x = 267 to 272 um, y = 2 to 5 um), among ``req2_hdr`` pins and one register net (``u_regs.address[8]``) that runs along the strip. The incremental route after the repairs stopped with GRT-0232. The top's remaining stages, its sign-off run and the checks that need a routed top (flat timing, stage margins, Vt mix, scan shift and floorplan at the top) did not run.

Two trials from this run's top, each judged at global route, tested the cause. Trial-19a kept the south strip at 20% instead of 30% during global placement, from the floorplan on. Trial-19b lowered the top's hold margin at the tree from 10 to 4 ps, from this run's placement, and left global route's at 16 ps, so that the global-route repair places the rest of the hold buffers on the routes' parasitics. Both global routes finished without overflow:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers, tree and global route
     - setup, hold at global route
     - area at global route
   * - 19 (strip 30%, tree margin 10 ps)
     - 12,820 and 173
     - stopped with GRT-0232
     - not reached
   * - 19a (strip 20%)
     - 13,207 and 4,166
     - +51.2 ps, +14.4 ps
     - 87,319 um2
   * - 19b (tree margin 4 ps)
     - 9,994 and 533
     - +75.6 ps, +13.3 ps
     - 87,246 um2

Trial-19b's setting is kept (the top's ``hold_margin_cts``), because it inserts 7,800 fewer buffers than trial-19a and leaves 24 ps more setup slack. Trial-19b's detailed route was started and stopped unfinished at the end of the session, after its optimization iterations had reached 10,901, 1,623, 1,228 and 84 violations. So neither trial has a routed top.

Not checked
-----------

The top of a81d673 and later is not routed, so nothing of it is signed off. Release 1.0 (505ce94, trial-18) stays the last run on which both levels signed off. The bridge's new crossing was judged by ``signoff run --only crossings`` on a floorplan of the new top with this run's partition views (10 of 10 items), not on a final top.
