Trial 17
========

Trial 17 is ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout of 1da966b with an empty build folder, the release run. Commits after 1da966b changed the Makefile's sign-off target and the ECO stage only, and the run was started again in the same build folder on each:

* 1da966b built the partition to its final stage, its views and its checks. Its ``flat-timing-bad`` step built the placed netlists before the top was placed, so it would have failed; the run was stopped.
* 8205777 (by way of eba767d) makes the top's build one job that starts first, and lets the placed netlists wait for the top's final stage. Every partition stage was kept by its stamp. The run went on from the top's synthesis.
* After the top's detailed route, the ECO's sizing left eight inputs in the west strip over the slew limit. c857039 adds the split of such nets to the ECO, and the run went on from the top's ECO stage, every earlier stage kept by its stamp.

Trial 17a is the top's flow with slew limits on the partition views' inputs (below), on trial-17's routed partition, judged at placement and global route.

The partition
-------------

The partition came out as in trial-16, byte for byte at global route (+60.4 ps), and its sign-off figures equal trial-16's record in ``runs/signoff.csv`` to the last digit:

::

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +25.4 ps and hold +4.8 ps at the worst of 56,112 endpoints, 45.05 mW at SS on the workload, drop 0.48% on VDD and 0.55% on VSS, clock-pin slew 46.9 ps, port-register skew 25.4 ps, 0 router violations, ``drc`` on 42 of the die's 207 windows. With that record in place, ``signoff run signoff/tlc_port.toml --release -j 4 --out build/signoff_release/tlc_port`` on the same build gave:

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tlc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's project checks in the same run:

::

    ok    vt mix: SLVT 0.6% of 67215 cells, limit 32%
    ok    rc correlation: total within 5%, M2 to M6 within 10%
    ok    stage margins: every stage's margin covers its worst 1%
    ok    scan chain 0 to 7: 1726 or 1727 flops; scan_coverage: 13812 of 13812 scan flops on a chain

    stage   database  margin (ps)  endpoints  worst 1%  mean loss (ps)  largest loss (ps)  covered
    place   2_place   110          28056      281       43.2            94.8               yes
    cts     3_cts     75           28056      281       7.3             61.8               yes
    groute  4_groute  60           28056      281       -5.5            40.3               yes
    route   5_route   10           28056      281       0.0             0.0                yes

    layer    length_um  extracted_fF  estimate_fF   error
    M2         89847.9       15582.1      16514.5    6.0%
    M3        225116.0       38295.4      39658.5    3.6%
    M4        122002.4       23193.2      22744.4   -1.9%
    M5        116246.5       21320.3      20305.8   -4.8%
    M6         10628.5        1814.0       1755.2   -3.2%
    total     563841.4      100205.0     100978.4    0.8%

Each bad input failed its check: Vt mix at 49.2% SLVT, stage margins without a final SPEF, RC correlation with M3 29.4% off.

The top
-------

The top's stages, on the views of the routed partition (worst setup slack at SS by each stage's own estimate):

::

    2_place    +111.0 ps, 85,738 um2; repeater chains moved: 7, then 88 (84 in chains, 9,593 um of wire saved)
    3_cts      +111.8 ps, hold +10.0 ps, 86,458 um2
    4_groute   +61.0 ps, hold +14.0 ps, 86,794 um2
    5_route    0 violations; extracted: setup -13.7 ps, hold -7.4 ps, 21 pins over the slew limit (worst 425.5 ps)
    5_eco      11 cells to SLVT (setup +10.9 ps); 26 drivers sized up for slew in three rounds; 8 nets split;
               hold cells (hold +6.3 ps); 436 cells edited, every signal net routed again, 0 violations

After three rounds of sizing, eight inputs of NOR2 gates in the west strip, up to 420.7 ps, were still over the limit less 10 ps. Each is driven by a BUFx16f or BUFx24 repeater in the north channel, 56 to 99 um east of the strip, through some 210 um of wire: the bridge's result registers stand in the north channel and the register side in the west strip. No size carries that wire, so the ECO now splits such a net with a buffer halfway along the way the router can take (c857039); the eight buffers went in at 2.0 to 6.1 um, 206 to 226 um up the west strip. The ECO then routes every signal net again. On the new wires two neighbours of the eight, which had read 273.0 and 275.5 ps on the extracted detailed route, rose to 417.1 and 350.2 ps, and the sign-off run found them:

::

    FAIL  electrical   7 of 13 items passed, 106 s
            fail slew/func/SS: 4 pins over; worst _17820_/A 0.4171 ns (at most 0.32), _17838_/A 0.3502 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst _17820_/A 0.4119 ns (at most 0.32), _17838_/A 0.3458 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst _17820_/A 0.4099 ns (at most 0.32), _17838_/A 0.3445 ns (at most 0.32)
            (the same in the shift mode)
    SIGNOFF FAIL privet_tlc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of the top passed: setup +46.3 ps and hold +5.3 ps (at FF; +30.9 ps at SS) in both modes at every corner, ``clocks`` (clock-pin slew 55.3 ps at TT, port-register skew 21.8 ps at SS), ``routing``, ``lvs``, ``drc`` (233 of the die's 1,161 windows), ``ir`` (1.04% on each rail, 6.54 mV on VDD and 6.52 mV on VSS, at the bump points with the partitions' currents), ``power`` (193.8 mW with the four partitions at their own run's 45.05 mW), ``levels``, ``gatesim``, ``equiv``, ``bench``, ``mutants`` and ``coverage``. Power and drop are estimates on the typical-only SRAM views.

The fix at the cause is the split's reach: a slew that reads under the limit less 10 ps on the extracted wires can move by 144 ps once every signal net is routed again. a724a24 takes every load whose way from its driver is longer than 100 um and whose slew after sizing is over 240 ps, the 75% of the limit that global route's repair aims at. On trial-17's extracted detailed route, without the sizing, that splits 84 nets, all of the eight and both neighbours among them. It has not been run through sign-off.

The top's project checks passed:

::

    ok    vt mix: SLVT 0.6% of 33028 cells, limit 32%
    ok    stage margins: every stage's margin covers its worst 1%
    ok    flat timing: worst setup slack 18.6 ps
    ok    flat timing: worst setup slack across a partition's edge 72.2 ps
    ok    flat timing: worst hold slack 4.8 ps
    ok    flat timing: worst hold slack across a partition's edge 8.8 ps
    ok    aspect_ratio: die 423.520 x 262.830 um, 1.611:1; keepout_area 5.9%; channels 4.320 um, rows and straps in each
    scan shift: chains 0 to 7 of 7,515 to 7,520 stages, chain 8 of 70, 0 wrong; SCAN SHIFT PASS

    stage   database  margin (ps)  endpoints  worst 1%  mean loss (ps)  largest loss (ps)  covered
    place   2_place   100          14069      141       -69.3           55.5               yes
    cts     3_cts     110          14069      141       38.7            89.3               yes
    groute  4_groute  65           14069      141       6.6             33.6               yes
    route   5_eco     10           14069      141       0.0             0.0                yes

The stage margins hold at the top for the first time: trial-16 lost 76.2, 103.8 and 56.8 ps against 45, 40 and 20; with the chains moved as one and the top's own RC, trial-17 loses 55.5, 89.3 and 33.6 ps against 100, 110 and 65. Flat timing with a partition netlist that does not link failed, as it must, and so did the floorplan check on a channel without VDD straps.

Trial 17b: the ECO with the wider split
---------------------------------------

Trial 17b is the top's ECO with a724a24 on trial-17's routed top: a copy of trial-17's build folder, ``make final BLOCK=privet_tlc ABSTRACT_FROM=6_final THREADS=14`` and ``signoff run signoff/privet_tlc.toml --only electrical,slack,clocks -j 14`` on it, which a 15-minute time-out stopped in ``clocks``, after ``electrical`` and ``slack`` had passed. A first try under ``make -j3 signoff`` was killed by the kernel's out-of-memory killer at 11.8 GB in the ECO's detailed route, while trial-17's top run and a partition run shared the machine. The ECO swapped the same 11 cells, sized the same 26 drivers, split 84 nets (setup +47.6 ps and hold +6.3 ps on the old parasitics after the edits), edited 513 cells and routed every signal net again.

::

    PASS  electrical   13 of 13 items passed, 64 s
    PASS  slack        42 of 42 items passed, 64 s
    worst slack from the run's reports: setup +38.7 ps at SS, hold +5.0 ps at FF (func mode)
    worst slew at SS: wire4011/A 309.3 ps against 320

This is not a whole sign-off run, and it gave no verdict: ``clocks``, ``drc``, ``lvs``, ``routing``, ``ir``, ``power`` and the project's checks were not run on trial-17b's layout, and it is not recorded.

Trial 17a: slew limits on the partition views
---------------------------------------------

``write_timing_model`` writes no slew limit on a view's inputs, so neither the top's repair nor sign-off judged the slew at the partitions' pins, and in trial-14 the configuration inputs reached 720 ps at SS. Trial 17a adds to each view's inputs the limit of the corner's cell libraries (320 ps), copies trial-17's routed partition into a build folder of its own, writes its views again and builds the top to global route with ``THREADS=3``. On the placed tops, with the placement's estimate:

::

    trial-17   pins 3732, over 320 ps: 66 (4 are the clock pins before the tree), worst u_port0/cfg_tick_div[13] 474.8 ps
    trial-17a  pins 3732, over 320 ps: 4 (the clock pins before the tree), worst u_port0/scan_in[1] 170.5 ps

Placement's first slew repair found the same 428 misses and inserted 1,077 buffers in 404 nets against 1,029 in 380. Slack and area:

::

    stage     trial-17                    trial-17a
    2_place   +111.0 ps, 85,738 um2       +111.0 ps, 85,752 um2
    3_cts     +111.8 ps, 86,458 um2       +111.7 ps, 86,478 um2
    4_groute  +61.0 ps, hold +14.0 ps     +84.4 ps, hold +14.7 ps, 86,772 um2

The global route's report lists no slew miss at the partitions' pins. It was not routed: its detailed route on three threads was stopped to free the machine for the top's ECO. The change is not in the repository, since it changes the top's layout and sign-off would then judge those pins, and it needs a routed run first.
