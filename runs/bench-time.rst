Top testbench run time
======================

The top testbench has ten runs, and sign-off asks that they take 40 s or less together, because gate-level simulation and the mutant runs repeat them many times. On a2d3a2f, ``signoff run signoff/privet_tlc.toml --only lock,design,bench -j 2`` gave:

::

    PASS  bench        14 of 14 items passed, 173 s
            note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow

Of the bench step's 173 s, Verilator took 9.4 s to convert the design and the C++ compiler about 2 minutes on two jobs. The compiled model is about 15 MB of C++, 9.5 MB of it the four partitions and 0.4 MB the bench's classes and reference model, so the compile time belongs to the RTL and to the sign-off command's compiler settings. The 56 s are the ten simulations alone.

Where the time goes
-------------------

Callgrind on the bench binary of that run counted 562,000 instructions per ``clk`` cycle in ``+test=reset_csr``, 545,000 in ``+test=workload`` and 535,000 in ``+test=flush``. Of these, 78 to 82% are the four partitions' logic and 12% is Verilator's trigger evaluation and scheduling. The bench and the top's own logic take the rest. The cost of a cycle is the same with full traffic on every port as with idle ports, because every partition's ``clk`` logic is evaluated in every cycle. The run time is therefore set by the number of simulated cycles.

Register accesses fill most of those cycles. Each access takes six ``csr_clk`` cycles (the bridge's handshake out and back, and its return to idle), which is 60 ``clk`` cycles, and the bench adds no wait of its own to that. The ten runs made 4,538 accesses in 321,528 cycles, so about 85% of the cycles were accesses. Of the accesses, 1,507 read words 1 to 7 of log records, 1,284 read counters and 1,074 read word 0 of log records.

The timeout run held the longest idle stretch. Its timeout-key part timed out each tag alone in four parts of 32 rounds of 200 cycles, and read the log only after each part, so 25,600 cycles passed with nothing read.

Change
------

The timeout-key part now fills the log twice with 256 records instead of four times with 128. Each round's four records are read 220 cycles after the round starts, when all four are logged, while later rounds run. The rounds, their tags and their spacing are unchanged. The same 512 records are read by word 0 and the same eight are read whole. LOG_COUNT and LOG_OVERFLOW are read at 256 and 0 after each fill, where they were read at 128 and 0 after each part, and the log is cleared twice instead of four times. Reads of the log now come while records are being written, which the interface document does not restrict.

A bench copy that flipped one bit of record 130's word 0 as it was read failed the run:

::

    28301.338 ns [timeout keys 0] mismatch: log entry 130 word 0: read 0x00c54016, expected 0x00c50016 (mask 0xffffffbf), port 1 class 6 key 0x00c5 (timeout of request at edge 17287)
    BENCH FAIL 2 mismatches in timeout, first: log entry 130 word 0: read 0x00c54016, expected 0x00c50016 (mask 0xffffffbf), port 1 class 6 key 0x00c5 (timeout of request at edge 17287)

Results
-------

The cycle counts come from each run's ``FIGURE cycles`` line, and the access counts from its last line, in the two ``signoff run --only lock,design,bench`` runs.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - accesses before
     - accesses after
   * - ``workload``
     - 7,555
     - 7,555
     - 87
     - 87
   * - ``registers``
     - 26,941
     - 26,941
     - 443
     - 443
   * - ``log``
     - 69,544
     - 69,544
     - 1,124
     - 1,124
   * - ``ras``
     - 19,555
     - 19,555
     - 240
     - 240
   * - ``reset_core``
     - 21,757
     - 21,757
     - 346
     - 346
   * - ``reset_csr``
     - 8,226
     - 8,226
     - 109
     - 109
   * - ``reset_read``
     - 15,271
     - 15,271
     - 227
     - 227
   * - ``flush``
     - 8,866
     - 8,866
     - 141
     - 141
   * - ``timeout``
     - 74,969
     - 49,419
     - 717
     - 711
   * - ``overflow``
     - 68,844
     - 68,844
     - 1,104
     - 1,104
   * - all
     - 321,528
     - 295,978
     - 4,538
     - 4,532

The simulated cycles fell by 7.9%. The wall time does not show it, because the machine ran other jobs throughout. The same binary's ``+test=timeout`` took from 7.7 to 15.6 s in repeated runs, and ``+test=log`` from 7.2 to 14.5 s. The run after the change gave:

::

    PASS  bench        14 of 14 items passed, 189 s
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow

A repeat gave 55 s, and the bench step of the mutant run (``--only lock,design,bench,mutants``) gave 50 s. That run caught every mutant of its draw over all modules and 16 of 20 in control logic (its summary line, then the two items of its report):

::

    PASS  mutants      2 of 2 items passed, 1783 s
    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The four control survivors are ``rst | flush`` stuck at 0 in ``tlc_timeout_scan``, a stuck tag compare on the timeout path of ``tlc_cpl_match``, an inverted reset in the enable of a receive copy gate, and ``u_bridge.busy`` inverted.

Open
----

The 40 s bar is not met. The accesses alone are about 272,000 cycles, which is 47 s at the 174 us a cycle of the first run, so no cut of idle cycles or of the bench's own work can reach it. It needs fewer register reads (fewer record words read whole or fewer counter sweeps), a register clock faster than the specified 100 MHz in runs that do not test the register port, or a partition model that costs less per cycle. Each of these changes what is tested or the RTL, and none was made. The partition testbench's ten runs took 0.87 s together in its last sign-off run, so its 44 s bench step is the compile, and its bench offers no saving of this kind.

Control survivors after release 1.0
-----------------------------------

The timeout run gained a case after release 1.0 (921ecfc). While one request on each port waits to time out, every beat of its timeout window carries completions to other tags in both receive slots, 140 beats in all and 210 cycles more for the run. Each completion must match its own request, and only the timeout counter may move. The case catches the stuck tag compare on port 1's expiry path, which cleared the entry of whatever tag was completing in the cycle of another tag's expiry. ``signoff run signoff/privet_tlc.toml --only lock,design,bench,mutants,coverage -j 3`` on the bench of 921ecfc gave:

::

    PASS  bench        14 of 14 items passed, 186 s
    PASS  coverage     4 of 4 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 909 s
    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught; survivors 93, 105, 107
    rtl_simulation_s 17.1

Each of the other three was tried in a hand-edited copy of the RTL (applied to every port), and every run passed on it:

* ``rst | flush`` stuck at 0 in the timeout scan's untracked read acts only on a tag that the scan reads in the flush cycle and whose untracked mark is inside its timeout window. The result equals an expiry one scan step earlier or a flush one cycle later. The specification fixes neither the scan's order nor the cycle of an expiry within its window, so a test from it cannot tell the two apart.
* The receive copy gate enabled outside its starts loads the same values in every cycle that is read, and changes only the tag RAMs' address pins in cycles that are not read. Nothing at the ports changes.
* ``u_bridge.busy`` inverted performs each register access five times in five ``clk`` cycles. Every write but the clears is idempotent, five clears end as one clear in the last cycle under the specification's same-cycle rules, and a read returns the value of the last access. The register port is specified as taking about five ``csr_clk`` cycles, so the port shows no difference.

The release run, trial-18, ran the bench of 505ce94 (16 of 20).
