Trial 22
========

Trial 22 is ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"`` in a copy of trial-21's build folder, on clean checkouts of three commits in turn:

* d9822d4 raises the top's stage setup margins (placement 175 ps, tree 155, global route 100, from 100, 110 and 65) and gives the tree's input alignment a setup floor of its own, 110 ps. The top's floorplan, grid, placement and tree ran on it. The run was stopped as the global-route stage began, to take the next commit.
* b9a0291 makes flat timing read the constraints that the top's final stage writes, and adds a bad input for them. It changes no stage's inputs, so the top went on from global route through its ECO, Vt-only pass and final stage, and both levels' checks and sign-off runs followed. The top's sign-off failed ``slack`` (below).
* 1f52660 adds setup swaps to the top's Vt-only pass. The top's Vt-only pass, final stage, checks and both sign-off runs ran again.

Every stage of the partition kept its stamp, so the partition's databases, views and final outputs are trial-20's. The top's synthesis kept its stamp too. Both levels signed off on 1f52660, and every project check passed at both levels:

::

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS privet_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` is the file that this run's ``--record`` wrote for both levels (b2d430a). ``signoff run --release`` and ``make handoff THREADS=3`` then ran on the same build from a clean checkout of b2d430a (Release run, below).

The margins
-----------

In trial-21 the top's worst 1% lost up to 146.3 ps after placement, 129.2 ps after the tree and 82.2 ps after global route. The largest losses were the log's overflow and count flops, behind ``log_reset``. Read on trial-21's databases, the worst of them, ``u_log.overflow[15]``, has some 900 ps of data at SS from ``log_reset`` in the east tap's group. The path runs through the reset's fan-out via the north channel and down the channel east of port 3 to the east column. Its placed estimate was 765.0 ps of data; after the ECO it was 901.9 ps, of which some 100 ps is wire delay. One net alone, ``net3721`` from ``wire3722`` to ``_19493_`` (167.5 um apart), has a 121 um vertical run on M3 in that channel, at 31 ohm/um, where the estimate takes 23 ohm/um. That wire's delay was 45.5 ps placed, 46.6 ps on the global route, 67.7 ps routed and 86.7 ps after the ECO routed it again. Each new margin covers trial-21's largest loss with about a fifth to spare. In trial-21 few endpoints stood near them: 18 placed endpoints were under 165 ps, 4 after the tree and 3 at global route under 100 ps.

In trial-21 the tree's input alignment stopped at four buffers a tap, because a fifth would have taken the paths into the partitions under the tree's margin of 110 ps. With the tree's margin at 155 ps, the alignment would have stopped after three buffers, with 433 inputs short of hold at FF, so it keeps a floor of its own at 110 ps.

The top's stages
----------------

::

    2_place    +135.7 ps (u_port0/scan_in[0], an input budget), 85,745 um2; setup repair at 175 ps touched
               8 and then 17 endpoints
    3_cts      alignment: six BUFx4 a tap (below), taps 825.7 to 851.6 ps at SS against the partitions' 697.1 ps;
               +157.3 ps, hold +4.0 ps, 86,347 um2; hold repair: 962 endpoints, 4,553 BUFx2, none in the south strip
    4_groute   slew rounds (1 and 0 buffers), setup repair (2 endpoints), hold repair (1,922 endpoints), then the
               incremental global route; +63.2 ps (u_bridge.acknowledge), hold -1.3 ps, five pins up to 337.7 ps of
               slew at SS, 86,643 um2; 8,070 hold buffers, none in the south strip; 12 minutes
    5_route    11,651, 1,816, 1,639, 50, 10, 9, 9 and 0 violations; 59 minutes of detailed routing, 17.1 GB at its peak;
               extracted: setup -13.1 ps (u_log.overflow[15]), hold -5.7 ps
    5_eco      12 cells to SLVT (setup +5.5 ps); 41 drivers sized up for slew in three rounds; 80 nets split;
               55 hold buffers (46 endpoints), hold +6.3 ps on the old parasitics; every signal net routed again,
               12,135, 1,516, 1,058, 86, 5, 5 and 0 violations; 61 minutes of detailed routing, 17.6 GB at its peak
    5_eco_vt   slew: 2 pins over the limit less 10 ps, 1 driver to SLVT (u_regs.request_write_data[2]); the other,
               u_log.g_port[3].g_word[3].value[16]/SI, is driven by u_port3's pin, which has no twin;
               setup (1f52660): -7.5 ps before, 14 cells to SLVT, +55.2 ps after, hold +5.8 ps

The alignment's steps, on the global routes of the legal tree:

::

    delay buffers a tap   inputs' hold at FF: worst, median, under 0   paths into the partitions at SS
    0                     -51.9 ps, +11.3 ps, 1,626 of 3,252           +272.4 ps
    1                     -37.2 ps, +26.0 ps, 1,415                    +243.1 ps
    2                     -24.0 ps, +39.2 ps, 813                      +217.7 ps
    3                     -10.8 ps, +52.4 ps, 433                      +192.4 ps
    4                      +2.3 ps, +65.5 ps, 0                        +167.0 ps
    5                     +15.5 ps, +78.7 ps, 0                        +141.7 ps
    6                     +28.7 ps, +91.9 ps, 0                        +116.4 ps

It stopped at six, once the inputs' worst hold passed the global route's 16 ps margin. The paths into the partitions started 41.6 ps higher than in trial-21, after placement's repair at the higher margin. The top's registers therefore stand two buffers later than in trial-21, and the paths from the partitions' outputs to them lose as much hold: the tree put 4,553 hold buffers (trial-21: 3,424) and the final database holds 8,125 (trial-21: 6,559), none of them in the south strip.

The first final stage (b9a0291). The ECO's edits left ``u_bridge.acknowledge`` at +5.5 ps on the wires before its reroute, and the rerouted layout read -7.5 ps there (from ``u_log.read_valid``), in the flow's own report and in sign-off alike. The Vt-only pass then swapped for slew alone, and sign-off failed:

::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.007547 ns (at least 0), u_log.read_valid$_SDFF_PP0_/QN to u_bridge.acknowledge$_SDFFE_PP0P_/D
    SIGNOFF FAIL privet_tlc (not signed off): 28 passed; failed: slack

On that final, flat timing's setup failed on the same path (-7.5 ps), and the tree's stage margin was not covered: ``u_bridge.busy`` lost 174.2 ps and ``u_bridge.acknowledge`` 173.5 ps from the tree (+180.4 and +165.9 ps there) against 155. Placement and global route were covered (-0.6 and 71.1 ps). 1f52660 makes the Vt-only pass also swap cells on the paths under the route stage's 10 ps margin, on the final wires. Its first round swapped every candidate on the 50 worst paths, 14 cells, and took setup to +55.2 ps.

Sign-off's figures
------------------

::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst u_log.g_port[3].g_word[3].value[16]/SI 0.3141 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
            setup +55.2 ps at SS (regs_reset to u_regs.counter_clear[8]); hold +5.8 ps at FF
            (u_regs.g_port[0].g_counter[7].value[14] to u_regs.port_word[14]), +23.5 ps at SS, +18.9 ps at TT;
            28,149 endpoints
    PASS  clocks       16 of 16 items passed
            slew/func/TT: 45.9 ps (at most 60); port_skew/func/SS/clk: 0.024509 ns (at most 0.05)
    PASS  ir           drop/VDD 1.069 % (at most 2), drop/VSS 1.0676 % (at most 2)
    PASS  drc          233 of the die's 1,161 windows
    PASS  routing, lvs, power, gatesim, rtl, mutants (100%, control 85%), coverage (lines 99.6%, branches 99.2%)
    power 199.3 mW with the four partitions at 46.48 mW each; 33,513 cells placed, 4,722.4 um2 of cells

The mean clock arrival at the top's ``clk`` registers is 0.775 ns at SS, 0.589 ns at TT and 0.481 ns at FF (trial-21: 0.723, 0.552 and 0.452 ns). Power and drop are estimates on the typical-only SRAM views. The control mutants that survive are the three of trial-21.

The project's checks
--------------------

The partition's checks passed as in trial-20, and each failed on its bad input. At the top:

::

    ok    vt mix: SLVT 0.6% of 33513 cells, limit 32%
    ok    flat timing: worst setup slack 44.2 ps
    ok    flat timing: worst setup slack across a partition's edge 108.5 ps
    ok    flat timing: worst hold slack 5.2 ps
    ok    flat timing: worst hold slack across a partition's edge 7.2 ps
    ok    aspect_ratio, placement, SRAMs, partitions, keep-out, channels, pins, scan chains, layers (check_floorplan)
    chains 0 to 7 of 7,515 to 7,520 stages, chain 8 of 70 stages, 0 wrong; SCAN SHIFT PASS
    privet_tlc  pass  checked 6 outputs over 2000 clk and 200 csr_clk cycles after reset (four-state)

    stage   database  margin (ps)  endpoints  worst 1%  mean loss (ps)  largest loss (ps)  covered
    place   2_place   175          14071      141       -27.3           -0.6               yes
    cts     3_cts     155          14071      141       50.6            84.8               yes
    groute  4_groute  100          14071      141       -5.1            56.3               yes
    route   5_eco     10           14071      141       -1.4            0.0                yes

The bad inputs failed: flat timing with a partition netlist that does not link, flat timing with constraints whose reference register is not in the netlist, and the floorplan check on a channel without VDD straps.

Flat timing now reads ``build/privet_tlc/6_final.sdc``, which names the reference register of every port budget (``u_regs.g_port[3].g_counter[13].value[10]`` for ``clk``, ``u_bridge.csr_err`` for ``csr_clk``), and applies the derates of ``constraints/privet_tlc.ports.sdc``, which write_sdc leaves out. On trial-21's final outputs it gave hold +4.2 ps at FF where it had given -21.9 ps, with ``dlv_id_q[116]`` at +5.5 ps, the figure of the OpenROAD session with the views.

The largest losses at the tree are now the delivery registers (``dlv_id_q[122]``, 84.8 ps), and at global route the counter-clear flops (56.3 ps). The log's and the bridge's flops no longer lead, because the Vt-only pass swapped cells on their paths: ``u_log.overflow[15]`` stood at +178.3 ps placed, -13.1 ps routed and +212.9 ps in the final, and ``u_bridge.acknowledge`` at +165.9 ps after the tree and +90.7 ps in the final. These gains rest on 14 SLVT cells, not on better estimates: the estimates' misses on those paths, which trial-21 measured, are unchanged, and the margins that cover them hold only as long as the final pass mends what the last reroute loses. The placement row's largest loss is negative: the worst placed endpoints are scan and receive inputs, which end with more slack than they were placed with.

Release run
-----------

``signoff run --release`` on each level, each with a folder of its own (``--out build/signoff_release/LEVEL``), and ``make handoff THREADS=3`` ran on this build from a clean checkout of b2d430a, whose ``runs/signoff.csv`` is this run's record:

::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS tlc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS privet_tlc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote both levels' views with manifests that name b2d430a and a clean working tree; their hashes are in ``doc/integration.rst`` (Views). The top's layout picture, ``runs/privet_tlc_6_final.png``, was drawn from this run's final database by ``make picture BLOCK=privet_tlc PICTURE_STAGE=6_final``.

What was not run
----------------

The run was started three times and is not one uninterrupted ``make signoff`` from an empty build folder; the partition's stages are trial-20's, run once. No second run of the top's stages was made to see whether they repeat.
