Trial 21
========

Trial 21 is ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"`` on a clean checkout of 9c311e0 in trial-20's build folder, started again in the same folder on a clean checkout of 0b1a95e. 9c311e0 moves ``tlc_sync_clear`` into a file of its own, which only the top's file list reads (f22958a), and aligns the top's registers to the receive and request inputs at FF in the top's tree stage. Every stage of the partition kept its stamp, so the partition's databases, views and final outputs are trial-20's. The top's synthesis ran again and wrote the same netlist, so the top's floorplan, grid and placement kept theirs as well, and the top ran from its tree stage on. On 9c311e0 the top was routed, and its sign-off run failed ``electrical`` on one pin and ``routing`` on its pending row alone. 0b1a95e adds the Vt-only pass after the top's ECO and empties ``signoff/pending``; on it, only the top's Vt-only pass, its final stage, the checks and both sign-off runs ran again.

::

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS privet_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

On 9c311e0 the top's run had ended:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _17841_/A 0.3213 ns (at most 0.32)
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row privet_tlc:routing: remove the row
    SIGNOFF FAIL privet_tlc (not signed off): 27 passed; failed: routing, electrical

Two of the top's project checks fail on this run, the stage margins and flat timing's hold at FF (below), so main is not released. No ``--release`` run and no ``make handoff`` were made.

Trial 20a
---------

Trial 20a is the top's tree stage of 9c311e0 alone, on 8 threads, on trial-20's placed top, with ``BUILD_DIR`` set to a folder of its own. It gave the same figures as trial-21's tree stage below, which ran on 12 threads from the same database.

The top's stages
----------------

The tree was balanced at SS as before. The alignment then measured, on the global routes of the legal tree, the worst hold slack at FF of the 3,252 receive and request inputs and the worst setup slack at SS of the paths into the partitions, and put one BUFx4 ahead of each of the top's 11 register taps at a time:

::

    delay buffers a tap   inputs' hold at FF: worst, median, under 0   paths into the partitions at SS
    0                     -51.9 ps, +11.3 ps, 1,626 of 3,252           +230.8 ps
    1                     -37.2 ps, +26.0 ps, 1,415                    +201.5 ps
    2                     -24.0 ps, +39.2 ps, 813                      +176.1 ps
    3                     -10.8 ps, +52.4 ps, 433                      +150.8 ps
    4                      +2.3 ps, +65.5 ps, 0                        +125.4 ps

It stopped at four, because a fifth buffer (some 23 ps at SS) would have taken the paths into the partitions under the tree's 110 ps setup margin. The taps then stood at 775.0 to 801.0 ps at SS on the global routes, against the partitions' 697.1 ps.

::

    2_place    +107.1 ps, 85,744 um2 (trial-20's database)
    3_cts      +124.6 ps, hold +4.1 ps, 86,261 um2; hold repair: 898 endpoints (worst -143.7 ps at dlv_discard_q[1]),
               3,424 BUFx2, 3,198 of them in the north channel, 226 between the partitions, none in the south strip
    4_groute   slew rounds (213, 6, 1 and 0 buffers), setup repair (2 endpoints, u_bridge.acknowledge from +34.2 to
               +73.3 ps), hold repair (1,799 endpoints, worst -43.7 ps at u_regs.port_word[55], leaving -7.1 ps at
               u_regs.port_word[19]), then the incremental global route; +35.4 ps, hold -9.6 ps, 86,532 um2; 15 minutes
    5_route    1,812, 1,442, 69, 14, 14 and 0 violations; 67 minutes of detailed routing, 15.8 GB at its peak;
               extracted: setup -39.7 ps, hold -7.1 ps
    5_eco      16 cells to SLVT (setup from -39.7 to +56.6 ps, hold -7.1 ps); 30 drivers sized up for slew in three rounds;
               67 nets split; 35 hold buffers (29 endpoints), hold +6.4 ps on the old parasitics; every signal net
               (34,691) routed again and 0 violations after
               11,580, 1,469, 1,040, 41, 6, 6, 14 and 0; 70 minutes of detailed routing, 17.0 GB at its peak;
               the stage took 74 minutes
    5_eco_vt   (0b1a95e) _17841_/A, 321.3 ps at SS after the ECO, its driver wire8264 BUFx16f to its SLVT twin;
               no pin over the limit less 10 ps left, hold +5.2 ps

The global route's hold repair reports 129 buffers in its log, but the database after it holds 3,100 more hold buffers than the tree's (6,524 in all, 3 of them in the south strip), and its area column rose by 0.3%, which matches some 3,000 BUFx2; the log's count is not the number inserted. The final database holds 6,559, 10 of them in the strip. Trial-20's tree alone had put 10,798 hold buffers into the top, 8,431 of them in the strip.

The hold buffers after global route, by what the chain of buffers connects (counted on ``4_groute.odb``; a top port's input buffer is passed over):

::

    from a top input pin to a top register        2,731
    from a top register to a top register           892
    from a top register to other logic              916
    from other logic to a top register or logic   1,168
    from a partition output to a top register       327
    from a partition output to other logic          448
    from a top input pin to other logic              39
    from a top input pin to a partition input         3

The receive and request inputs now take 3. The largest share is on the top's own input pins into its registers, the delivery inputs among them. At the tree stage the worst of these, ``dlv0_discard[1]`` into ``dlv_discard_q[1]``, needed 11 BUFx2: the budget's reference register, ``u_regs.g_port[3].g_counter[13].value[10]`` behind its clock gate, is clocked at 370.2 ps at FF, and ``dlv_discard_q[1]`` on the north-0 tap at 464.4 ps. The balance at SS puts the groups within 13 ps of each other there, but the gated groups and the delay-buffered taps scale differently from SS to FF. Trial-20 had the same worst endpoint (-138.2 ps).

Trial 21a
---------

Trial 21a is ``flow/stages/eco_vt.tcl`` alone, on 4 threads, on a copy of the top's ECO database from 9c311e0 in a folder of its own. It swapped wire8264 and left no pin over the limit, with hold at +5.2 ps, as the stage in the restarted run did.

Sign-off's figures
------------------

::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst _17841_/A 0.3193 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
            setup +32.0 ps at SS (log_reset to u_log.overflow[15]); hold +5.9 ps at FF (evt_count_q[35] to
            u_regs.increment[35]), +13.8 ps at SS, +12.7 ps at TT; 28,149 endpoints
    PASS  clocks       16 of 16 items passed
            slew/func/TT: 44.121 ps (at most 60); port_skew/func/SS/clk: 0.019513 ns (at most 0.05)
    PASS  ir           drop/VDD 1.0689 % (at most 2), drop/VSS 1.0676 % (at most 2)
    PASS  drc          233 of the die's 1,161 windows
    PASS  routing, lvs, power, gatesim, rtl, mutants (100%, control 85%), coverage (lines 99.6%, branches 99.2%)
    power 199.1 mW with the four partitions at 46.48 mW each; 31,931 cells placed, 4,607.7 um2 of cells

The mean clock arrival at the top's ``clk`` registers is 0.723 ns at SS, 0.552 ns at TT and 0.452 ns at FF, against trial-18's 0.620, 0.474 and 0.390 ns; the tree's alignment put four BUFx4 ahead of every tap. Power and drop are estimates on the typical-only SRAM views. ``runs/signoff.csv`` is the file that this run's ``--record`` wrote for both levels; the partition's rows equal trial-20's.

The project's checks
--------------------

The partition's checks passed as in trial-20, and each failed on its bad input. At the top:

::

    ok    vt mix: SLVT 0.6% of 31931 cells, limit 32%
    ok    flat timing: worst setup slack 32.0 ps
    ok    flat timing: worst setup slack across a partition's edge 179.2 ps
    FAIL  flat timing: worst hold slack -21.9 ps
    FAIL  flat timing: worst hold slack across a partition's edge -18.8 ps
    ok    aspect_ratio, placement, SRAMs, partitions, keep-out, channels, pins, scan chains, layers (check_floorplan)
    chains 0 to 7 of 7,515 to 7,520 stages, chain 8 of 70 stages, 0 wrong; SCAN SHIFT PASS

    stage   database  margin (ps)  endpoints  worst 1%  mean loss (ps)  largest loss (ps)  covered
    place   2_place   100          14071      141       -77.4           146.3              no
    cts     3_cts     110          14071      141       66.9            129.2              no
    groute  4_groute  65           14071      141       11.6            82.2               no
    route   5_eco     10           14071      141       0.0             0.0                yes

The bad inputs failed: flat timing with a partition netlist that does not link, and the floorplan check on a channel without VDD straps.

The stage margins. The largest losses at each stage are the log's overflow and count flops (``u_log.overflow[15]`` lost 146.3 ps from placement: +178.3 ps there, +32.0 ps at the end; ``u_log.overflow[13]`` 129.2 ps from the tree and 82.2 ps from global route). Their worst path starts at ``log_reset`` in the north channel and runs through the reset fan-out to the east column, some 800 ps of data at SS, launched at 763.7 ps and captured at 668.2 ps with 83.6 ps of reconvergence credit. In trial-18 the largest losses were the bridge's handshake flops (108.5 ps from the tree). What adds the loss on the log's paths, wires that the estimates miss, the global route's hold buffers, which may cost setup, or the tree, was not traced.

Flat timing. Both hold misses start at the top's input pins: ``dlv0_id[116]`` into ``dlv_id_q[116]`` (-21.9 ps) and ``rx2_data[222]`` into ``u_port2/u_rx_extract.beat_data[222]`` (-18.8 ps). Their budgets count from the register nearest the mean clock arrival. An OpenROAD session of the flow that reads the final database with the partitions' views, as sign-off does, takes the mean over the top's own registers and counts from ``u_regs.g_port[3].g_counter[13].value[10]``, clocked at 412.0 ps at FF; it gives the two paths +5.5 and +5.3 ps. The flat check reads the same constraints in sta without a database, so its mean takes the partitions' 55,264 flops as well, and it counts from a register clocked at 384.7 ps. The 27.3 ps between the two references accounts for most of the difference (27.4 and 24.1 ps). With the top's registers balanced to the partitions' flops, as in trial-18, the two references lay close together. The worst paths that the flat check lists from the partitions' outputs to the top's registers meet hold (+4.2 ps at ``rec_data_q[60]``, +16.9 ps at ``evt_count_q[29]``); the failing endpoints were not all listed, so whether every one starts at an input pin was not counted.

What was not run
----------------

The top's stages up to its ECO ran once, from trial-20's placement; no second run of them was made to see whether they repeat. No ``--release`` run, no ``make handoff`` and no tag were made, since the project's checks fail at the top. The restart on 0b1a95e did not run the top's stages before the Vt-only pass again, because their stamps were unchanged.
