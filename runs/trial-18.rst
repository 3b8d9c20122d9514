Trial 18
========

Trial 18 is the release run. ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"`` ran once, without a restart, on a clean checkout of 505ce94 with an empty build folder, and took 4 h 42 min. Both levels signed off:

::

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS privet_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures were then set aside, so that the checkout was clean again with 505ce94's own ``runs/signoff.csv``, and ``signoff run --release`` was run on the same build for each level, each with a folder of its own (``--out build/signoff_release/LEVEL``):

::

    SIGNOFF PASS tlc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS privet_tlc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` check compared each level's figures with that file, trial-17's record, and passed (15 of 15 items in the partition, 20 of 20 at the top). ``make handoff THREADS=3`` then wrote the views of both levels from that build (``doc/integration.rst``, Views). The ``runs/signoff.csv`` of this commit is the one that trial-18's ``--record`` wrote.

The partition
-------------

The partition came out as in trial-17: the final netlist and SPEF are the same byte for byte (the SPEF's date line aside), and so are its sign-off figures. Setup +25.4 ps and hold +4.8 ps at the worst of 56,112 endpoints, 45.05 mW at SS on the workload, drop 0.48% on VDD and 0.55% on VSS, clock-pin slew 46.9 ps, port-register skew 25.4 ps, 0 router violations, ``drc`` on 42 of the die's 207 windows. Its project checks passed with trial-17's figures (Vt 0.6% of 67,215 cells, RC correlation total +0.8% and M2 +6.0%, the stage margins, 8 of 8 scan chains), and each bad input failed.

The top
-------

The top's stages up to the detailed route also repeat trial-17. Its ECO is trial-17b's, now in the flow (a724a24): every load over 100 um from its driver and over 240 ps after sizing is given a buffer halfway along its way.

::

    2_place    +111.0 ps, 85,738 um2
    3_cts      +111.8 ps, hold +10.0 ps, 86,458 um2
    4_groute   +61.0 ps, hold +14.0 ps, 86,794 um2
    5_route    0 violations; extracted: setup -13.7 ps, hold -7.4 ps
    5_eco      11 cells to SLVT (setup +10.9 ps); 26 drivers sized up for slew in three rounds; 84 nets split;
               hold cells; setup +47.6 ps and hold +6.3 ps on the old parasitics; 513 cells edited,
               every signal net routed again, 0 violations
    6_final    setup +38.7 ps, hold +5.0 ps, 86,849 um2

Sign-off's figures:

::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst wire4011/A 0.3093 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
            setup +38.7 ps at SS; hold +5.0 ps at FF, +32.4 ps at SS, +16.9 ps at TT
    PASS  clocks       16 of 16 items passed
            slew/func/TT: 55.873 ps (at most 60); port_skew/func/SS/clk: 0.022355 ns (at most 0.05)
    PASS  ir           drop/VDD 1.0384 % (at most 2), drop/VSS 1.0357 % (at most 2)
    PASS  drc          233 of the die's 1,161 windows
    power 193.8 mW with the four partitions at 45.05 mW each; 33,105 cells placed

The four pins that failed trial-17 (worst ``_17820_/A`` at 417.1 ps) now read at most 268.3 ps at FF, the worst pin at SS being a split buffer's input at 309.3 ps. Power and drop are estimates on the typical-only SRAM views. The bench's ten runs took 16.2 s together (``rtl_simulation_s``).

The top's project checks passed, and each bad input failed (flat timing with a partition netlist that does not link, the floorplan check on a channel without VDD straps):

::

    ok    vt mix: SLVT 0.6% of 33105 cells, limit 32%
    ok    flat timing: worst setup slack 18.6 ps
    ok    flat timing: worst setup slack across a partition's edge 70.3 ps
    ok    flat timing: worst hold slack 4.8 ps
    ok    flat timing: worst hold slack across a partition's edge 8.1 ps
    ok    aspect_ratio: die 423.520 x 262.830 um, 1.611:1 width to height, target 1.58 to 1.62
    chains 0 to 7 of 7,515 to 7,520 stages, chain 8 of 70 stages, 0 wrong; SCAN SHIFT PASS

    stage   database  margin (ps)  endpoints  worst 1%  mean loss (ps)  largest loss (ps)  covered
    place   2_place   100          14069      141       -73.2           45.3               yes
    cts     3_cts     110          14069      141       36.2            108.5              yes
    groute  4_groute  65           14069      141       -2.8            52.1               yes
    route   5_eco     10           14069      141       0.0             0.0                yes

Against trial-17 the tree stage's worst loss rose from 89.3 to 108.5 ps, 1.5 ps inside its margin, and global route's from 33.6 to 52.1 ps. Both largest losses are the register bridge's handshake flops (``u_bridge.busy`` and ``u_bridge.acknowledge``), which end at 53.4 and 38.7 ps after the ECO. Trial-17's ECO split 8 nets and this one 84, and which of the new buffers slowed these paths was not traced. The tree stage's margin has the least room of any stage at either level.

What was not run
----------------

The partition's ECO is not in its sign-off path, and no mirrored copy of the top was built or judged. ``drc`` ran on the windows that sign-off draws (233 of 1,161 at the top, 42 of 207 in the partition), and LVS traced metal and vias to the cells' pins, since the kit has no LVS deck.
