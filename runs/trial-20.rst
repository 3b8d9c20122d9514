Trial 20
========

Trial 20 is ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout of 1c8f980 with an empty build folder, started again in the same folder on a6a8476, which makes the partition's final stage take its ECO stage. That commit carries the two RTL mends after release 1.0, hold repair without the kit's delay cells at both levels, the partition's south band and the top's hold margin of 4 ps at the tree. The partition signed off. The top was not finished in the session: its global-route stage was still running when the session's time ran out.

::

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's detailed route alone
------------------------------------

On 1c8f980 the partition's synthesis, floorplan and grid gave the same databases as trial-19's, byte for byte, and its placement and tree the same figures (+110.0 ps placed, +74.8 ps and hold +5.3 ps after the tree). Its global route came out at +60.8 ps and hold +9.6 ps, where trial-19's, from the same inputs on the same 12 threads, gave +61.4 ps and +9.7 ps. The placed databases already differ in their bytes, so the stages after the floorplan do not repeat exactly at this thread count. After detailed routing (26,577, 4,806, 4,137 violations in the first iterations, then 0) and the final stage, sign-off failed ``slack`` on one endpoint:

::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.000971 ns (at least 0), u_rx_extract.beat_data[492]$_DFF_P_/QN to
               u_rx_extract.g_lane[1].band_tag[109]$_DFF_P_/D; 1 of 27956 endpoints miss

The launching flop is clocked from the partition's register tree through three delay buffers (167.7 ps at FF), the capturing one behind receive lane 1's copy gate, whose leaf buffer drives 11 flops (199.9 ps). The path, the flop's clock-to-output and one inverter, takes 43.2 ps. Endpoints below 5 ps of hold slack at FF numbered 47, below 10 ps 654, all of them in ``u_rx_extract``.

The partition's final stage now takes its ECO stage, as the top's does (a6a8476). The ECO stage extracts the routed layout in a session of its own and repairs on it with the partition's own hold margin of 10 ps. On this layout it sized no driver for slew, split two nets whose loads lay over 100 um away at over 240 ps (``malformed_report[427]`` for 5 loads, ``_13917_`` for one), and inserted 587 hold buffers. It then routed again the nets of those 589 cells and of the 6,382 cells beside them (9,987 nets). The stage took 1 h 12 min, 66 min of it in detailed routing (12,933, 1,220, 947, 43, 12, 9, 8, 8 and 0 violations, 32.5 GB at its peak).

The partition
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial-19
     - trial-20
   * - setup, hold at the worst of 56,112 endpoints
     - +41.0 ps, +0.2 ps (FF; +20.3 ps at SS, +9.4 ps at TT)
     - +46.2 ps, +7.9 ps (FF; +20.5 ps at SS, +16.1 ps at TT)
   * - cells placed, hold buffers
     - 70,654, 6,405
     - 71,222, 6,975 (5,496 at the tree, 892 at global route, 587 in the ECO)
   * - cell area
     - 10,804.7 um2
     - 10,846.0 um2
   * - power at SS on the workload (estimate)
     - 46.37 mW
     - 46.48 mW
   * - IR drop (estimate)
     - 0.55%
     - 0.55%
   * - clock-pin slew, port-register skew
     - 47.3 ps, 16.7 ps
     - 47.8 ps, 16.5 ps
   * - SLVT share
     - 1.2%
     - 1.2%
   * - RC correlation, total and worst layer
     - +0.6%, M6 -6.5%
     - +0.6%, M6 -6.8%

The worst hold path at FF is now ``u_rx_extract.beat_data[49]`` to ``u_rx_extract.g_lane[1].data[49]``, at +7.9 ps. The project's checks passed on the routed partition and failed on their bad inputs: Vt mix, RC correlation, stage margins (place 110 ps against a largest loss of 103.5 ps, tree 75 against 43.5, global route 60 against 35.5, ECO 10 against 0), scan shift (8 of 8 chains of 1,726 or 1,727 flops), four-state at both levels and the floorplan targets. ``runs/signoff.csv`` takes the partition's figures that this run's ``--record`` wrote; the top's rows are still trial-18's.

The top
-------

The top's stages ran from the floorplan on against the partition's new views, which differ from trial-19's in the last digits (the fast view's mean register clock arrival 185.9 ps against 185.3 ps).

::

    2_place    +107.1 ps, 85,744 um2
    3_cts      +113.9 ps, hold +4.1 ps, 86,794 um2; hold repair inserted 10,798 BUFx2 (3,800 endpoints, worst -138.2 ps),
               8,431 of them in the 6 um south strip
    4_groute   slew rounds (213, 5, 1 and 0 buffers), setup repair (+67.9 ps), hold repair (3,746 endpoints, worst -47.3 ps
               at u_port2/cfg_flush; 88 buffers, leaving -1.1 ps at u_regs.port_word[26]), then the incremental global route

Trial-19b, from trial-19's placement with the same settings, inserted 9,994 buffers at the tree, 7,825 of them in the strip, and finished its global-route stage in 26 minutes without overflow. Here the stage had run for 2 hours, the incremental global route after the repairs for about 70 minutes of them on one thread, when the session's time ran out; trial-19's whole stage stopped with GRT-0232 after 49 minutes. The strip held 606 more hold buffers than in trial-19b, from a placement that differs from trial-19's only through the partition's views, so the 4 ps tree margin leaves the strip close to what global route can carry. Whether this global route would have ended without overflow was not seen. The top's later stages, its sign-off run and the checks that need a routed top did not run.

Not checked
-----------

The top of a81d673 and later is not routed, so nothing of it is signed off. Release 1.0 (505ce94, trial-18) stays the last run on which both levels signed off. Flat timing, which reads the partitions' hold inside the top, did not run.
