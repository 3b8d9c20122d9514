Trial 6: both levels from an empty build folder by ``make signoff``
===================================================================

The machine that held trial-5's build folder was replaced, so trial 6 rebuilt both levels from an empty build folder with ``make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"``, on the flow files of 8b17edd (the RTL of 64e3faa, frozen). The thread count went from 8 to 12 for this rebuild, since the partition's detailed route sets the length of the run. Two changes against trial-5 came in at the start, each from a trial-4 or trial-5 figure:

* ``repair_design`` at placement and at global route now aims 15% under the slew limits and 10% under the load limits. The routed partition of trial-4 had 54 pins over the 320 ps slew limit at sign-off (worst 359.5 ps), and the top of trial-5 115 (worst 857 ps).
* The partition's hold margin went from 6 to 10 ps. With 6 ps, the routed partition of trial-4 missed hold by 0.19 ps at sign-off.

The partition
-------------

.. list-table:: ``tlc_port``, estimates at each stage (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - trial-4
     - trial-6
   * - placement
     - +12.3 ps; 122 slew report lines
     - +23.8 ps; 1 pin over the slew limit; 10,965 um2 (56%)
   * - clock tree
     - +31.2 ps, hold +3.9 ps, 5,871 hold buffers
     - +39.7 ps, hold +8.2 ps, 8,484 hold buffers; 12,376 um2 (63%)
   * - global route
     - +22.7 ps, hold +5.7 ps
     - +23.0 ps, hold +9.7 ps, no overflow; 28 slew buffers and 253 hold buffers added; 12,406 um2 (63%)
   * - detailed route, extracted
     - +11.0 ps, hold -0.2 ps; 0 violations after 6 passes, 1 h 49 min on 8 threads
     - +3.5 ps, hold +3.1 ps; 0 violations after 9 passes, 2 h 34 min on 12 threads, 29.3 GB

Detailed routing began with 25,448 violations after the first pass and ended with none after the ninth, of which the last two spent 20 minutes on one violation. It laid 533 mm of wire and 810,851 vias. The routed partition has 72,848 cells, 0.6% of them SLVT (``make check-vt``), and 12,406 um2 of cells and macros, 63% of the core.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole ``signoff run signoff/tlc_port.toml --record -j 3`` on this layout passed every check but two, and those failed only because ``signoff/pending`` still listed the trial-4 misses that the run no longer found:

::

    FAIL  electrical   13 of 14 items passed, 1160 s
            fail pending/*: nothing fails under the pending row tlc_port:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 1163 s
            fail pending/*: nothing fails under the pending row tlc_port:slack: remove the row
    PASS  power        3 of 3 items passed, 1728 s
    PASS  ir           2 of 2 items passed, 2160 s
    PASS  gatesim      20 of 20 items passed, 3226 s
    PASS  drc          3 of 3 items passed, 3476 s
    figures: ... power_mw=45.258 period_ns=1 setup_slack_ns=0.00346 hold_slack_ns=0.005251 timed_endpoints=56112 ...
    SIGNOFF FAIL tlc_port (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met by 3.46 ps and hold by 5.25 ps at the worst endpoint over both modes and every corner, and no pin is over a slew, load or fanout limit. The 15% slew margin of the repair and the 10 ps hold margin closed what the ECO stage had been meant to repair. The power figure is an estimate, since the regfile macros have typical views only. With the two rows removed, the whole run was repeated:

::

    PASS  slack        36 of 36 items passed, 1869 s
    PASS  power        3 of 3 items passed, 1937 s
    PASS  ir           2 of 2 items passed, 2170 s
    PASS  routing      6 of 6 items passed, 2700 s
    PASS  gatesim      20 of 20 items passed, 3531 s
    PASS  drc          3 of 3 items passed, 3945 s
    PASS  mutants      2 of 2 items passed, 4257 s
    figures: bench_port_headers_per_cycle=2 synth_cells=57974 die_area_um2=19703 core_area_um2=19583 cell_area_um2=11203 wire_length_um=5.3316e+05 power_mw=45.258 period_ns=1 setup_slack_ns=0.00346 hold_slack_ns=0.005251 timed_endpoints=56112 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop is 0.45% on VDD and on VSS (2.85 and 2.84 mV), against 3%; it and the power figure rest on the regfiles' typical views and are estimates. Three control mutants survive, each a reset or constant in a register's reset branch (``u_report.evt_recovery``, ``u_req_intake.stage_tracked``, ``u_timeout_scan.scan_tag``); 17 of 20 is over the 70% bar, and a sharper bench for those three is still owed.

The project's checks on the routed partition (``make -k`` on the sign-off steps, 2 threads):

::

    SCAN SHIFT PASS  (8 of 8 chains, 1,726 or 1,727 stages each)
    ok    vt mix: SLVT 0.6% of 72848 cells, limit 32%
    ok    rc correlation: total within 5%, M2 to M6 within 10%
    FAIL  stage margins: place margin 20 ps, worst 1% lose up to 81.6 ps
    FAIL  stage margins: cts margin 40 ps, worst 1% lose up to 50.8 ps
    FAIL  stage margins: groute margin 20 ps, worst 1% lose up to 34.6 ps

.. list-table:: per-layer capacitance, pre-route RC against extraction of the routed partition (``make rc-correlation``)
   :header-rows: 1

   * - layer
     - length (um)
     - estimate (fF)
     - extracted (fF)
     - error
   * - M2
     - 91,855.7
     - 16,883.5
     - 15,853.9
     - 6.5%
   * - M3
     - 214,710.3
     - 37,825.3
     - 36,051.6
     - 4.9%
   * - M4
     - 127,713.1
     - 23,809.1
     - 24,334.3
     - -2.2%
   * - M5
     - 99,706.8
     - 17,416.7
     - 17,682.8
     - -1.5%
   * - M6
     - 12,034.3
     - 1,987.3
     - 2,068.6
     - -3.9%
   * - total
     - 546,020.3
     - 97,921.9
     - 95,991.1
     - 2.0%

.. list-table:: the partition's stage margins against the extracted final layout (``make stage-margins``, 28,056 endpoints, worst 1% = 281)
   :header-rows: 1

   * - stage
     - margin (ps)
     - mean loss of the worst 1% (ps)
     - largest loss (ps)
     - covered
   * - placement
     - 20
     - 13.0
     - 81.6
     - no
   * - clock tree
     - 40
     - 9.0
     - 50.8
     - no
   * - global route
     - 20
     - -8.9
     - 34.6
     - no
   * - detailed route
     - 10
     - 0.0
     - 0.0
     - yes

Each of the bad inputs failed as it must: the partition with half its cells swapped to SLVT (``FAIL  vt mix: SLVT 49.2% of 61133 cells``), the stage margins without a final SPEF (``FAIL  stage margins: no .../6_final.spef``, no table), and an RC file with M3 a quarter high (``FAIL  rc correlation: M3 off by 31.1%``).

The top
-------

The top was placed on the views of the trial-6 partition (written from its final layout, one corner a session) and carried through its clock tree and global route:

.. list-table:: ``privet_tlc``, estimates at each stage (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - trial-5
     - trial-6
   * - placement
     - -34.2 ps, hold -16.0 ps
     - -72.1 ps at ``u_regs.select_counter``, hold -19.8 ps; 32 pins over the slew limit, worst 824 ps at ``wire4462/A``
   * - clock tree
     - -17.6 ps, hold +7.1 ps
     - -33.2 ps, hold +9.0 ps, 2,672 hold buffers; 42 delay cells balance the groups at 660.0 to 681.5 ps at SS
   * - global route
     - -6.4 ps, hold -45.5 ps
     - -62.1 ps, hold -35.2 ps (``rec_data_q[24]`` to a log word); 34 pins over the slew limit, worst 459.5 ps at ``wire4358/A``

The slew misses at the top are at the inputs of buffers that ``repair_design`` puts on long nets (``wire*``, ``load_slew*``). Legalization moved some of them by up to 104 um at placement, off the partitions, over which no cell can stand, and their input wires then drive far beyond what the repair saw. Repair again after legalization, or buffer positions kept off the partitions, is the next fix.

Hold at the partitions' inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In trial-5's routed top, hold missed by up to 127.75 ps on the paths from the request and receive input ports into the partitions. On the trial-6 tree, with placement parasitics, the path named there (``req1_hdr[234]`` to ``u_port1/req_hdr[234]``) holds by +70.0 ps at FF. Its input delay counts from the reference register that the port budgets take, ``u_log.read_address[1]``, clocked at 382.7 ps through the south region's tap and twelve delay cells, and the partition's clock pin is reached at 235.0 ps through the trunk, against a 81.6 ps hold time in the partition's fast view:

::

    383.9 ^ req1_hdr[234] (in)              input external delay from the reference register's clock
    394.6 ^ u_port1/req_hdr[234] (tlc_port)  data arrival time
    235.0 ^ u_port1/clk (tlc_port)           clock through clock_trunk_entry, _middle and _west
     81.6   library hold time
    324.5   data required time
     70.0   slack (MET)

Trial-5's routed slack at FF, -106.7 ps on a tree built by the same script, lies 177 ps below this estimate. The difference has to come from the clock paths, since the data path is a port buffer and a few microns of wire. The reference register's path carries 69 ps of wire at FF between the port's buffers and the south region's first delay cell, and the partitions' trunk 65 ps between its entry and middle buffers. Both are estimated at the M4 and M5 figures; their routed extraction, path by path, is the measurement that the next run of the top owes.

The top's detailed route had 10,163 violations after its first pass and 1,315 after its second, when the run was stopped, 1 hour 35 minutes in, so that the results above could be recorded.

Flat timing before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing-placed`` times both levels' netlists after their trees in one timer, each with parasitics estimated from its placement, every partition instance as the partition's own netlist. Its first run took the top before its tree, whose one unbuffered clock net gave 6 ns of latency at 17 ns of slew, so the target now takes both levels from their trees:

::

    ok    flat timing: 0 drivers without parasitics (parasitics estimated)
    FAIL  flat timing: worst setup slack -33.2 ps (parasitics estimated)
    ok    flat timing: worst setup slack across a partition's edge 174.9 ps (parasitics estimated)
    ok    flat timing: 0 drivers without parasitics (parasitics estimated)
    FAIL  flat timing: worst hold slack -5.2 ps (parasitics estimated)
    FAIL  flat timing: worst hold slack across a partition's edge -5.2 ps (parasitics estimated)

The setup miss is the top's own ``u_regs.select_counter``, as in the top's tree stage. The hold miss is at a partition input, ``u_port0/u_rx_extract.beat_data[492]``, 5.2 ps short at FF, where the top's views had it met. On a partition netlist that does not link, the check failed as it must (``FAIL  flat timing: u_port0 has no cells, its netlist did not link``). Flat timing of the routed levels needs the routed top.
