Trial 15
========

Trial 15 rebuilds the top on trial-14's routed partition (the same build folder, the partition's stages untouched) with three changes of 044b758: repeaters moved out of the channels between partitions, a hold uncertainty on the partitions' clock pins for the views' early-derated clock path, and an ECO that routes every signal net again. Trial 15b is that ECO run on a copy of trial-14's routed top, with parts of the sign-off run on its layout.

Causes
------

Slew. The 17 pins over the slew limit in trial-14 were the inputs of repeaters halfway down the channels between partitions. ``u_bridge.result_data[7]`` ran from its flop in the north channel at (299, 249) through repeaters at (229, 237), (187.8, 186.3) in the channel east of port 1, (97.5, 151.2) in the channel east of port 0 and (46.1, 239.8) in the north channel to a gate in the west strip at (3.8, 113.7). Slew repair sets its repeaters on a straight tree, and the legalizer moves one that lands over a partition into the nearest channel at the same height; since no horizontal layer crosses a partition, each net from such a repeater to the next channel runs up to the north channel and down again. In trial-14's routed top 350 buffers and inverters stood in those channels beside the partitions, 255 of them with a pin of their nets on another side of a partition. After each slew repair at the top, every such cell now goes straight up to the north channel or down to the south strip where that shortens its nets' wires, measured along the paths the router can take, by more than 10 um, and the same repair runs again on the moved cells' new estimate. A first version without that second repair (and without the new estimate: the timer kept the parasitics from before the move, so a repair found nothing) left 12 pins up to 504 ps over the limit at placement.

Flat hold at the partitions' inputs. The views read ``u_port2/rst`` at +11.4 ps at FF and flat timing at -7.8 ps. Both have the same launch (377.7 ps), the same reconvergence credit (13.3 ps) and the same data path inside the partition (56 ps). The view's hold arc, 125.3 ps, implies a clock latency of 178.2 ps inside the partition to the reset flop; flat timing has 196.1 ps. The ratio is 0.909, close to 0.95 / 1.05 = 0.905: the view takes the partition's clock path at the early derate, where the capture clock of a hold check takes the late one. The gap is the latency times (1 - 0.95 / 1.05), 20.3 ps at the partition's latest register at FF (213.6 ps in the views' clock file), and the top's constraints now add 21 ps to the hold uncertainty on the partitions' clock pins (29 ps). With it the views read ``u_port2/rst`` at -8.6 ps on trial-14's layout, 0.8 ps under flat timing. A set_clock_uncertainty on a pin of the partition applies to the hold checks at its inputs only; the paths out of the partitions keep 8 ps, as a report through ``u_port2/clk`` showed.

The ECO's router stop. With two free sites padded round every new and resized cell, the ECO's local reroute on trial-14's routed top stopped a third time with ``DRT-1231`` on ``u_log.g_port[3].g_word[6].value[25]$_DFF_P_/SI``, in the third pass as before. The router raises the error when none of a pin's access points lies in the window it is working on (its source, ``FlexDRWorker::initNet_term_helper``, was read); the likely cause is a kept wire of that net reaching the pin in a window where the access points computed anew in the ECO's session do not lie. The top's ECO now routes every signal net again on its global route and keeps the clock nets' wires (``eco_reroute signal``).

Trial 15b: the ECO on trial-14's routed top
-------------------------------------------

On a copy of trial-14's routed top, with 044b758's constraints (8 threads): 26 SLVT swaps (setup -49.1 to +17.5 ps), 17 drivers sized for slew as in trial-14b, and 1,362 hold delay cells, most of them for the partitions' inputs under the new uncertainty (hold -15.9 to +6.1 ps on the estimate). All 33,166 signal nets were routed again: 10,309 violations after the first pass, 0 after the 44th, 77 minutes. Its final stage and ``signoff run --only slack,electrical,routing,lvs,clocks`` on it:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 14 pins over; worst wire3728/A 0.3813 ns (at most 0.32), wire3929/A 0.3668 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... setup_slack_ns=0.025483 hold_slack_ns=0.006339 ... port_skew_ns=0.0490714 clock_slew_ps=52.278

The rerouted layout routes clean and passes LVS, and the setup and hold figures held through the second detailed route (+25.5 ps and +6.3 ps at sign-off against +17.5 and +6.1 on the estimate). The slew misses are trial-14's repeaters, which this layout keeps.

Trial 15: the top rebuilt
-------------------------

``make route BLOCK=privet_tlc ABSTRACT_FROM=6_final THREADS=7`` and ``make final`` with ``THREADS=10`` on 044b758, in the build folder of trial-14's partition (its stages were not run again). The placement, tree and global-route databases came out byte for byte the same at 6 and at 7 threads.

::

    stage                 setup (ps)   hold (ps)   note
    placed                +42.0                    454 + 18 + 75 + 5 repeaters moved, 54,126 um of wire saved
    tree                  +43.6        +9.9        5,627 hold buffers (1,655 in trial-14)
    global route          +51.0        +15.1       1,794 hold buffers, no slew miss on the global routes
    routed, extracted     -38.3        -7.7        0 violations after 15 passes, 63 min on 7 threads
    after the ECO         +28.9        +6.0        16 SLVT swaps, 3 drivers sized, 13 delay cells

Trial-14 had +38.1, +41.3, +20.6, -49.1 and +17.5 ps at the same points. The ECO found 3 drivers within 10 ps of the slew limit, against 18 in trial-14. It routed all 35,802 signal nets again: 10,250 violations after the first pass and 0 after the eighth, about 55 minutes on 10 threads.

The top's sign-off run (``signoff run signoff/privet_tlc.toml -j 8``, whole, with the pending list emptied):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
            fail tlc_port: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 20 items passed
            fail cell_area_um2: 4911.7, recorded as 4519.9 (within 90.4)
            fail power_mw: 13.643, recorded as 193.25 (within 3.86)
            fail wire_length_um: 3.4565e+05, recorded as 3.6423e+05 (within 7.28e+03)
    figures: ... setup_slack_ns=0.013558 hold_slack_ns=0.004147 timed_endpoints=28145 ...
    SIGNOFF FAIL privet_tlc (not signed off): 28 passed; failed: levels, record

Setup +13.6 ps at SS and hold +4.1 ps at FF; no slew miss; clock-pin slew 56.3 ps at TT against 60, port-register skew 36.0 ps against 50; 0 router violations and 335,352 vias. The two failures come from the build folder, not the layout: the partition's database had been copied in from trial-14's folder without its sign-off run, which ``levels`` needs and whose power the top's ``power`` and ``ir`` take for the four partitions. So this run's power (13.6 mW) and drop (0.35%) leave the partitions out and do not count. ``record`` compares with trial-14's recorded figures, which the new layout does not match (more hold cells, shorter wires).

The partition's sign-off run was then made in this build folder (``signoff run signoff/tlc_port.toml -j 14``): ``SIGNOFF PASS tlc_port: 29 passed``, with the same figures as trial-14 (setup +25.4 ps, hold +4.8 ps, 45.05 mW), its ``record`` passing. On it, ``signoff run signoff/privet_tlc.toml --only levels,power,ir``:

::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    figures: power_mw=193.84
    SIGNOFF PARTIAL privet_tlc (not signed off): 3 passed

The top draws 193.8 mW at SS on the workload with the four partitions, and drops 1.04% (6.54 mV) against 2.0% (estimates, typical-only SRAM views). Of the whole run's failures only ``record`` is then left, whose cell area and wire length differ from trial-14's recorded figures by more than its tolerance; a ``--record`` run writes the new ones.

The project's checks on this build (``make -k`` of the top's steps and the bad inputs):

::

    ok    vt mix: SLVT 0.6% of 33032 cells, limit 32%
    FAIL  stage margins: place margin 45 ps, worst 1% lose up to 76.2 ps
    FAIL  stage margins: cts margin 40 ps, worst 1% lose up to 103.8 ps
    FAIL  stage margins: groute margin 20 ps, worst 1% lose up to 56.8 ps
    ok    flat timing: worst setup slack 13.6 ps
    ok    flat timing: worst setup slack across a partition's edge 97.3 ps
    ok    flat timing: worst hold slack 4.8 ps
    ok    flat timing: worst hold slack across a partition's edge 7.7 ps
    SCAN SHIFT PASS (9 of 9 chains), floorplan checks pass

and each bad input failed its check (Vt mix at 49.2% SLVT, stage margins without a final SPEF, flat timing with an unlinked partition, a channel without VDD straps). Flat hold now passes across the partitions' edges, where trial-14 had -7.8 ps.

Stage margins. The largest losses are still the registers' counter-clear bits and the log's overflow counts (103.8 ps at the tree on ``u_regs.counter_clear[12]``, 118.8 ps there and 15.0 ps signed off). Their final path from ``u_regs.request_address[6]`` runs down the channel east of port 2 through repeaters at (278.1, 158.5) and (278.1, 81.8), into the south strip at (237.7, 5.1) and (247.2, 2.7), back up the same channel at (278.1, 85.9) and over to the north channel at (248.4, 236.0). The south-strip pair stands under port 2, where the legalizer put repeaters whose tree points lay over the partition, and the moving of repeaters treats only those in the channels. The estimate before routing sees the straight tree, not the loop. The margins were not raised.

Next
----

* A clean ``make signoff`` of the present files: it runs the partition's sign-off before the top's, which ``levels``, ``power`` and ``ir`` need, and ``--record`` writes the new figures.
* Repeaters that the legalizer puts in the south strip or the north channel for tree points over a partition: the same corridor measure, applied to every repeater, and to the tree's branch points before buffering.
