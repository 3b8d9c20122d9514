Trial 16
========

Trial 16 is ``make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout of 88eb29e with an empty build folder. It was stopped two minutes into the top's detailed route and started again as ``make -j3 signoff`` with the same settings, so that the project's checks and the two sign-off runs would run side by side; the stamps kept every saved stage, and only the top's detailed route began again. Trials 16a to 16e try the top's next flow on trial-16's routed partition, judged at global route.

Both levels
-----------

The partition and the top came out as in trial-14 and trial-15: the top has 33,032 cells after its ECO, as trial-15 had, and every figure of its layout is trial-15's.

::

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL privet_tlc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition signs off with setup +25.4 ps, hold +4.8 ps, 45.05 mW and 0.55% drop. The top's layout passes every check of its own (setup +13.6 ps, hold +4.1 ps, port-register skew 36.0 ps, clock-pin slew 56.3 ps at TT, ``drc``, ``routing``, ``lvs``). ``levels`` failed because ``make -j3`` ran the top's sign-off run beside the partition's, before the partition's run had judged its GDS. For the same reason the top's power (13.6 mW) and drop (0.35%) leave the four partitions out, and ``--record`` wrote those figures into ``runs/signoff.csv``. The Makefile now orders the top's run after the partition's. Once the partition's run had finished, ``signoff run signoff/privet_tlc.toml --only levels,power,ir --record -j 12`` on the same build gave:

::

    PASS  power        4 of 4 items passed, 148 s
    PASS  ir           2 of 2 items passed, 353 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=193.84
    SIGNOFF PARTIAL privet_tlc (not signed off): 3 passed

The top draws 193.8 mW with the four partitions and drops 1.04% (6.54 mV), estimates on the typical-only SRAM views. That run wrote the power into ``runs/signoff.csv``; the other figures there are those of the whole run.

The project's checks:

::

    ok    vt mix: SLVT 0.6% of 67215 cells, limit 32%
    ok    vt mix: SLVT 0.6% of 33032 cells, limit 32%
    ok    rc correlation: total within 5%, M2 to M6 within 10%
    ok    stage margins: every stage's margin covers its worst 1% (tlc_port)
    FAIL  stage margins: place margin 45 ps, worst 1% lose up to 76.2 ps
    FAIL  stage margins: cts margin 40 ps, worst 1% lose up to 103.8 ps
    FAIL  stage margins: groute margin 20 ps, worst 1% lose up to 56.8 ps
    ok    flat timing: worst setup slack 13.6 ps
    ok    flat timing: worst setup slack across a partition's edge 97.3 ps
    ok    flat timing: worst hold slack 4.8 ps
    ok    flat timing: worst hold slack across a partition's edge 7.7 ps
    SCAN SHIFT PASS (both levels), floorplan checks pass at both levels

Each bad input failed its check (Vt mix at 49.2% SLVT, stage margins without a final SPEF, RC correlation with M3 29.4% off, flat timing with an unlinked partition, a channel without VDD straps).

The partition's pre-route capacitance against extraction: M2 +6.0%, M3 +3.6%, M4 -1.9%, M5 -4.8%, M6 -3.2%, total +0.8%. Its stage margins: placement 110 ps against a largest loss of 94.8 ps, tree 75 against 61.8, global route 60 against 40.3, route 10 against 0.

The top's RC
------------

``scripts/rc_correlation.tcl`` with ``BLOCK=privet_tlc`` on the top's detailed route, against the RC that the top then took (the partition's occupancies):

::

    layer          length (um)  estimate (fF)  extracted (fF)    error
    M2                 55017.0        10220.8          8897.4    14.9%
    M3                104626.3        18435.2         15201.4    21.3%
    M4                 87822.6        16440.0         17098.4    -3.9%
    M5                 52942.0         9289.8          8504.8     9.2%
    M6                 49068.5         8201.4         10413.5   -21.2%
    M7                  2205.3          346.4           416.0   -16.7%
    total             351681.6        62933.6         60531.6     4.0%

The top's long runs on M4 and M6 lie packed along the north channel and its M2 and M3 stubs in sparse channels, so the partition's occupancies misjudge both. ``flow/tech/rc_fit.tcl`` fitted the top's own (M2 0.31, M3 0.35, M4 0.56, M5 0.31, M6 0.58, M7 0.47), which the setup script now writes into the top's RC file. The top check is not part of ``make rc-correlation``, whose limits are the partition's.

Trials 16a to 16e: the top's next flow at global route
------------------------------------------------------

Each is ``make groute BLOCK=privet_tlc ABSTRACT_FROM=6_final THREADS=3`` on a copy of trial-16's routed partition. The loss figures compare each stage's worst 1% with global route (the route itself was not run), from ``scripts/stage_slacks.tcl``.

::

    run   change                                   place   tree   groute  hold   loss place>groute  loss tree>groute
    16    88eb29e (trial-16 itself)                +42.0   +43.6  +51.0   +15.1  71.7               49.9
    16a   repeater chains moved as one             +56.7   +44.6  +35.2   +14.9  87.2               36.7
    16b   16a, place margin 90                     +96.2   +50.9  +35.2   +14.9  87.2               36.7
    16c   16a, margins 90, 70, 65                  +96.2   +74.0  +71.2   +14.5  -                  -
    16d   16c with place 100, the top's own RC     +112.4  +73.6  +77.4   +13.7  24.6               92.9
    16e   16d, wire RC by the top's layer shares   +111.0  +84.7  +64.3   +15.5  53.4               83.5

The chains (16a) leave the counter-clear loop of trial-15 out: ``u_regs.counter_clear[12]`` is no longer among the tree's largest losses, and the largest loss from the tree to global route fell from 49.9 to 36.7 ps. At placement the largest loss is the bridge's acknowledge, from ``u_log.read_valid`` in the east column to the west strip: the tree clocks the east column's flop at 656.5 ps and the bridge's at 585.5 ps, both in groups balanced to 605.8 ps, and no estimate before the tree sees that. Raising the margins cost almost nothing: 16c's area at global route is 86,773 um2 against 86,746 in 16a. With the top's own occupancies (16d), the estimate before global routing, which took the mean of M2 and M3, fell by 15% in capacitance, and the tree's estimate lost 92.9 ps by global route on the bridge's acknowledge; 16e takes for that estimate the mean of the top's layers weighted by their routed length, and lost 83.5 ps there. The margins now in ``flow/blocks/privet_tlc/setup.tcl`` (100, 110, 65) cover trial-16's measured losses at each stage.

Not run: none of 16a to 16e was routed, so their losses by sign-off, and whether the tree margin of 110 ps covers 16e's, are open. The tree's loss on the bridge's acknowledge is not explained beyond the skew above.
