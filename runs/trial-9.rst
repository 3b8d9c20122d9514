Trial 9
=======

Trial 9 routed the partition of the 1.6:1 outline (85.968 x 229.23 um) and ran its sign-off. It ran ``make final BLOCK=tlc_port THREADS=12`` on the build folder that trial-8 left, on the flow files of a9abe89 (the present commit's partition files are the same). The stage hashes of the floorplan to global route matched, so the partition went on from trial-8's global route; the detailed route and the final stage were new. The machine ran nothing else during the route.

Detailed route
--------------

The router ended with no violation after eight passes, in 3 hours 6 minutes on 12 threads, with 29.5 GB at peak:

::

    pass       0       1      2     3   4   5   6   7
    violations 19,628  4,401  3,742 123 8   2   2   0

It laid 551 mm of wire and 792,101 vias, and found no antenna violation. The final stage reports 11,832 um2 of cell area (60% of the core) and, from its own extraction at SS, setup +17.6 ps and hold -2.1 ps (``scan_in[7]`` to a report-queue flop), with one pin over the slew limit (``_78575_/A``, 325.7 ps against 320).

Sign-off
--------

``signoff run signoff/tlc_port.toml --record -j 12`` on the routed partition. The run was stopped before it ended, together with every other job on the machine, after ``ir`` and before ``drc``, ``routing``, ``clocks`` and the items after them; it has no verdict and recorded nothing. The checks that had ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  bench        13 of 13 items passed, 94 s
    PASS  macros       7 of 7 items passed, 96 s
    PASS  coverage     4 of 4 items passed, 114 s
    PASS  crossings    2 of 2 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  parasitics   3 of 3 items passed, 366 s
    FAIL  electrical   11 of 13 items passed, 367 s
            fail slew/func/SS: 1 pins over; worst _78575_/A 0.3257 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _78575_/A 0.3257 ns (at most 0.32)
    PASS  corners      11 of 11 items passed, 375 s
    PASS  slack        36 of 36 items passed, 379 s
    PASS  gatesim      20 of 20 items passed, 442 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  rtl          6 of 6 items passed, 656 s
    PASS  power        3 of 3 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1056 s

Sign-off's timing reports (``timing/func``) give setup +17.6 ps at SS and hold +6.9 ps at SS, +9.8 ps at TT and +4.9 ps at FF at the worst endpoints; the shift mode has the same hold figures. Static IR drop is 0.48% on VDD and 0.55% on VSS against the partition's 1.0% (sign-off's ``ir`` logs). Power and drop rest on the regfiles' typical views and are estimates. One control mutant survives (``u_timeout_scan.scan_tag``'s reset constant), as in trial-6.

The one slew miss is the cause of the ``electrical`` failure. ``_78575_`` is an ``INVx1`` at (54.5, 98.6) um. Its input net is driven by the ``QN`` of ``u_rx_extract.g_lane[1].header_c2[17]`` (an ``SDFHx1`` at (53.2, 24.8) um), which also feeds the next flop's scan input beside it, so one of the weakest flop outputs drives about 74 um of wire up the partition. The repair at global route left it within its margin; the routed wire is longer than its estimate. It is to be mended on the routed database by an ECO (a buffer near the flop, or a stronger flop), which the ECO stage does not yet do reliably (open item 6 of the closure list).

The project's checks on the routed partition
-------------------------------------------

Run by ``make -k scan-shift-tlc_port check-vt-tlc_port stage-margins-tlc_port rc-correlation check-floorplan-tlc_port ABSTRACT_FROM=6_final CHECK_THREADS=2`` beside the sign-off run:

::

    SCAN SHIFT PASS                 (8 of 8 chains, 1,726 or 1,727 stages each)
    ok    vt mix: SLVT 0.6% of 67179 cells, limit 32%

    ok    rc correlation: total within 5%, M2 to M6 within 10%
    check_floorplan: all passed

    stage   database  margin (ps)  endpoints  worst 1%  mean loss (ps)  largest loss (ps)  covered
    place   2_place   85           28056      281       43.6            91.9               no
    cts     3_cts     55           28056      281       6.5             62.7               no
    groute  4_groute  40           28056      281       -6.3            37.3               yes
    route   5_route   10           28056      281       0.0             0.0                yes

    FAIL  stage margins: place margin 85 ps, worst 1% lose up to 91.9 ps
    FAIL  stage margins: cts margin 55 ps, worst 1% lose up to 62.7 ps

The stage margins (item 7) still miss at placement and the tree: the worst 1% of endpoints lose up to 91.9 and 62.7 ps there, above the 85 and 55 ps margins that trial-6's losses set. The margins are to be raised again to these losses, at the cost of a rebuild of the partition from placement.

Next
----

* The place and tree margins, raised to the losses above.
* The slew pin above, by a scripted ECO on the routed partition, then the whole sign-off run again.
* The partition's views from the routed stage (``make abstract BLOCK=tlc_port ABSTRACT_FROM=6_final``, one corner a session, from an SDC without ``set_driving_cell``), then the top's full flow on them, its hold at FF at the partitions' inputs read on the routed views.
