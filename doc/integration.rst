Privet-TLC integration notes
============================

Privet-TLC checks completions and transaction ordering for four PCIe Gen5 x16 root ports. It is delivered as one hard block, ``privet_tlc``, of 423.52 x 262.83 um (1.61:1, long side south, 111,315 um2) on the ASAP7 kit. The partition ``tlc_port`` is placed four times along the south edge as ``u_port0`` to ``u_port3``, west to east. The header log stands in an east column below the monitor's keep-out, and the register bridge in a strip along the west edge. The core clock runs at 1.0 GHz at SS (0.63 V, 100 C) and the register clock at 100 MHz. The server processor has eight x16 root ports and places the block twice.

Release 1.1, commit b2d430a (tag ``v1.1``), is signed off at both levels, and the views below are its views. Since release 1.0 (505ce94, tag ``v1.0``) it mends two faults: a completion-timeout record for a read that its last completion ended in the same cycle as the timeout scan's decision, and a register access acknowledged from before a core reset that fell while it was pending. It also keeps the kit's delay cells out of hold repair, and moves the top's registers later in its clock tree so that the receive and request pins meet hold without the kit's delay cells. Its run, trial-22 (``runs/trial-22.rst``), is ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"`` in a copy of trial-21's build folder, on clean checkouts of three commits in turn, the last 1f52660. The partition's stages are trial-20's, whose stamps held. Both levels signed off with every project check passing, and ``signoff run --release`` on each level and ``make handoff`` then ran on that build from a clean checkout of b2d430a, which adds the run's record. Each figure below names its run, and figures from trial-7 and earlier belong to the first outline of 433.296 x 255.0 um. Behaviour at the ports and registers is given in the interface document (Privet-TLC interfaces).

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/tlc_port`` and ``build/handoff/privet_tlc`` from the final databases that ``make signoff`` left, and rebuilds nothing. The chip places ``privet_tlc`` and needs only its folder; the partition's folder serves a flat timing run of both levels.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``BLOCK.gds``
     - the layout, with the standard cells' and, at the top, the partition's layout merged in; the kit's SRAMs (``fakeregfile_128x64``, ``fakeram_256x128``) have no layout and stay as empty cells of their names, to be replaced by the chip's memories
   * - ``BLOCK.lef``
     - the abstract: outline, pins, obstructions on every layer the block uses
   * - ``BLOCK_SS.lib``, ``BLOCK_TT.lib``, ``BLOCK_FF.lib``
     - timing models from the extracted layout, one corner an OpenROAD session, written without input drivers
   * - ``BLOCK.v``
     - the final netlist, without taps, fillers and decaps
   * - ``BLOCK.spef``
     - the extracted parasitics; the kit has one set of extraction rules, so one SPEF serves SS, TT and FF
   * - ``BLOCK.func.sdc``, ``BLOCK.shift.sdc``
     - the constraints of each mode as the netlist sees them, written after the SPEF is read, in ps and fF
   * - ``manifest.txt``
     - the commit, the make command, the database's sha256, the partition views read, and each file's sha256

The manifest names the commit and whether the working tree was clean. A view whose sha256 differs from its manifest line is not the one that was signed off. The release views were written by ``make handoff THREADS=3`` on trial-22's build, with a clean tree at b2d430a. Their manifests give these database hashes:

.. list-table::
   :header-rows: 1

   * - level
     - ``6_final.odb`` sha256
     - ``BLOCK.gds`` sha256
   * - ``tlc_port``
     - ``c93c8a7f...85f92b``
     - ``274c5164...3125f5``
   * - ``privet_tlc``
     - ``61ee671f...76ffc0``
     - ``25658462...3c472b``

A GDS written again has another hash even from the same layout (trial-17's and trial-18's partition GDS differ, while their netlists and SPEF agree but for the SPEF's date line), so the hash names the delivered file, not the layout.

Clocks
------

``clk`` (1.000 ns in the ``func`` mode) enters on the west edge level with the north channel. A spine of BUFx12f repeaters carries it along the north channel to the four partitions and down the channel east of port 3 to the east column. ``csr_clk`` (10.000 ns) enters lower on the same edge and clocks the register side of the bridge and scan chain 8. The ``shift`` mode times both clocks at 10.000 ns. The constraints take 30 ps of setup and 8 ps of hold uncertainty on each clock, and jitter or skew that the chip adds beyond that is not covered.

Each port budget counts from the mean arrival of the port's clock at the registers of the block, at each corner, and not from the clock pin. A chip register that launches into the block or captures from it is taken to be clocked at that mean arrival, and any difference comes out of the budget. On the routed top of trial-22 the mean arrival at its ``clk`` registers is 0.775 ns after the pin at SS, 0.589 ns at TT and 0.481 ns at FF, and at its ``csr_clk`` registers 0.148, 0.111 and 0.091 ns. Release 1.0's top (trial-18), whose tree did not move its registers later, had 0.620, 0.474 and 0.390 ns for ``clk``. Sign-off records these for each clock and corner. ``make views`` writes the mean arrival for each corner beside the Liberty views.

``csr_clk`` has no frequency or phase relation to ``clk``. The only signals that cross between the clocks are the bridge's request and acknowledge levels, each through a two-flop synchronizer, and the held address, write data and read data that they qualify. Each path between the clocks is bounded by one core period without clock latency and has no hold check. The chip need not relate or balance the two clocks. A register access takes about five ``csr_clk`` cycles.

Resets
------

``rst_n`` resets the core domain and ``csr_rst_n`` the register port. Both are active low and can be asserted and released at any time, with no relation to either clock. Each pin reaches only the two flops of its synchronizer, which asserts at once and releases on the second edge of its clock. The constraints bound the path from each pin to its synchronizer at 1.0 ns with no hold check. The core reset from its synchronizer also clears the bridge's acknowledge synchronizer (two ``csr_clk`` flops) at once, so that an access pending at a core reset is acknowledged only after it. All other flops are reset synchronously, and the clock of a domain must therefore run while its reset is asserted. The specification gives no shortest assertion, and that figure is open.

Edge 1 is the first rising edge of a domain's clock at which its reset is sampled high. The block then comes out of reset as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - event
   * - ``clk``
     - after 3
     - the top's core side leaves reset
   * - ``clk``
     - after 4
     - each partition's ``rst`` falls
   * - ``clk``
     - 5
     - first ``dlv<p>`` descriptors observed (captured at this edge)
   * - ``clk``
     - 6
     - first ``rx<p>`` and ``req<p>`` beats observed
   * - ``csr_clk``
     - after 2
     - the register side leaves reset
   * - ``csr_clk``
     - 3
     - first register request observed (held at this edge)

No port accepts a transfer while the logic behind it is in reset, and a register request is acknowledged only while the core side is out of reset.

A reset of ``clk`` alone clears configuration, counters, status, the log and all four partitions, and leaves the core side of the bridge idle. The RAS lines are low afterwards, since no STATUS bit is set. A register request pending when ``rst_n`` is asserted is held and performed after the core side leaves reset. A read acknowledged just before the reset returns the value it read, because the held read data has no reset. The arrival sequence numbers come from ``rx<p>_seq``, and the receive buffer need not be reset with the block. Each port then runs a recovery period of one timeout limit, in which completions to tags not written since the reset and posted deliveries that miss the window are counted but not flagged. At the reset values of TICK_DIV and TIMEOUT that is 50 ticks of 1,024 cycles, about 51 us. STATUS bit 17 of each port is set during the period.

A reset of ``csr_clk`` alone drops a pending request without an acknowledge. The core side still completes its handshake, and a write that reached the core side before the reset is performed. The requester must therefore treat a write dropped in this way as possibly done.

Ports and budgets
-----------------

``<p>`` is the port number, 0 to 3. Budgets are the time outside the block, measured from the mean clock arrival above. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge, layer
     - clock
     - budget outside the block
   * - ``rx<p>_*``
     - 555 a port
     - south, M3 and M5
     - ``clk``
     - input 350 ps
   * - ``req<p>_*``
     - 258 a port
     - south, M3 and M5
     - ``clk``
     - input 350 ps
   * - ``dlv<p>_*``
     - 82 a port
     - north, M5
     - ``clk``
     - input 500 ps
   * - ``ras_fatal``, ``ras_nonfatal``, ``ras_corrected``
     - 3
     - north, M5
     - ``clk``
     - output 450 ps
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - 50
     - west, M4 and M6
     - ``csr_clk``
     - input 4.5 ns
   * - ``csr_ack``, ``csr_err``, ``csr_rdata``
     - 34
     - west, M4 and M6
     - ``csr_clk``
     - output 4.5 ns
   * - ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
     - 10
     - west, M4 and M6
     - ``clk``
     - input 350 ps
   * - ``scan_out[7:0]``
     - 8
     - west, M4 and M6
     - ``clk``
     - output 450 ps, timed in ``shift`` only
   * - ``scan_in[8]``, ``scan_out[8]``
     - 2
     - west, M4 and M6
     - ``csr_clk``
     - input 350 ps, output 450 ps timed in ``shift`` only
   * - ``rst_n``, ``csr_rst_n``
     - 2
     - west, M4 and M6
     - asynchronous
     - 1.0 ns to the synchronizer, 5.0 ns in ``shift``, no hold check
   * - ``clk``, ``csr_clk``
     - 2
     - west, M4 and M6
     - own clock
     - 30 ps setup and 8 ps hold uncertainty

The constraints time each input as driven by a ``BUFx4_ASAP7_75t_L`` and each output into 10 fF. A weaker chip driver or a heavier load must be timed again with the block's views. The receive and request budgets assume that the root ports are adjacent to the south edge, and the delivery budget that the reorder queue is across the die. The rules that the root port, receive buffer and reorder queue must keep are given in the interface document.

Each south pin stands directly under the partition pin that it feeds and takes its layer, port 0 at the west. The delivery pins of a port stand above its partition, and the RAS lines follow port 3's delivery pins at the east end of the north edge. On the west edge, ``clk`` and ``rst_n`` lie between y = 235.23 and 261.29 um, level with the north channel. ``csr_clk``, ``csr_rst_n``, the register port and the scan pins lie below, between y = 1.54 and 235.23 um. The east edge has no pins.

Keep-out and layers
-------------------

The north-east corner, 52.0 x 128.0 um (6.0% of the die), is kept for the SoC's process and thermal monitor. The block places no cells and has no rows there, and it obstructs M1 to M4 over the whole corner out to the die edges, leaving those layers to the monitor. Signals of the block on M5 to M7 and its straps on M5 to M9 may cross the corner, and the bump array continues over it.

.. list-table::
   :header-rows: 1

   * - layer
     - in the partition
     - at the top
     - left to the chip
   * - M1
     - rails
     - rails
     - inside the keep-out
   * - M2
     - rails, signals
     - rails, signals
     - inside the keep-out
   * - M3
     - signals, south pins
     - signals, south pins
     - inside the keep-out
   * - M4
     - signals, clock tree
     - signals, clock tree, west pins
     - inside the keep-out
   * - M5
     - signals, clock tree, straps, pins
     - signals, clock tree, straps, north and south pins
     - none
   * - M6
     - signals, clock tree, straps (its supply pins)
     - signals, clock tree, straps, west pins
     - none
   * - M7
     - not used
     - signals, clock tree, straps over the whole die
     - none
   * - M8
     - not used
     - supply mesh only
     - none
   * - M9
     - not used
     - supply mesh only, the supply pins
     - bumps

Outside the keep-out no layer over the block is left to the chip's signals, and the chip reaches M8 and M9 only through the bumps.

Power
-----

The block is fed only through the SoC's micro-bump array, which must cover the whole block, the keep-out included, at a pitch of 40 um or closer. VDD and VSS bumps alternate in a checkerboard, and the bumps of one rail are 56.6 um apart on the diagonals and 80 um apart along a row or column. A flip-chip array of 130 um or more will not serve. A point midway between two bumps of one rail would then lie 130 um along an M9 strap of 0.20 ohm a micron, where 0.5 mA already drops 2% of the supply.

The bump pitch is four M9 pitches. The first VDD bump is centred at (8.74, 7.5) um in block coordinates, on a VDD strap, and the checkerboard continues from it at 40 um. A VSS bump lands on the VSS strap 3 um west of its column, which is still under a pad of about 16 um. That places 39 VDD and 38 VSS bumps on the block. Sign-off feeds each bump at three points on the strap under its pad, at its centre and 6 um above and below, and the drop is measured from those points.

The static IR-drop limit of 3% per rail is shared as 1.0% in the partition and 2.0% at the top, because the drops of the two levels add. That leaves none of the 3% to the chip. The drop in the bumps, the package and the chip's own grid ahead of the bump points lies outside the block's figures, and the repository sets no share for it. That share is open.

.. list-table:: static IR drop (estimates, on typical-only SRAM views)
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - partition, routed
     - 1.0% (6.3 mV)
     - 0.48% (3.04 mV)
     - 0.55% (3.45 mV)
     - trial-22
   * - top with the four partitions' currents, routed
     - 2.0% (12.6 mV)
     - 1.07% (6.74 mV)
     - 1.07% (6.73 mV)
     - trial-22
   * - top, first grid, routed
     - 2.0%
     - 3.32%
     - 4.01%
     - trial-7, first outline


.. list-table:: power at SS on the sustained workload (estimates)
   :header-rows: 1

   * - figure
     - value
     - run
   * - one partition
     - 46.48 mW, 73.8 mA a rail at 0.63 V
     - trial-22
   * - whole block, the four partitions included
     - 199.3 mW
     - trial-22

These figures are estimates, because the SRAM views are typical only. Sign-off counts each macro at its Liberty power plus 1.5 mW for each of the 16 ``fakeregfile_128x64`` and 3 mW for each of the two ``fakeram_256x128``. The regfile view alone gives about 5.5 mW at full clock activity, so the macro current is overstated. The sustained workload drives two TLP starts on each beat of each port.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path
     - stages
   * - 0 to 7
     - ``clk``
     - ``scan_in[k]``, chain k of ``u_port0`` to ``u_port3``, the top's ``clk`` flops, ``scan_out[k]``
     - 7,515 to 7,520: 1,726 or 1,727 in each partition and 611 or 612 of the top's flops (trial-22)
   * - 8
     - ``csr_clk``
     - the ``csr_clk`` flops alone
     - 70 (trial-22)

The chip must hold ``scan_en`` and ``scan_mode`` at 0 in functional operation. With ``scan_en`` at 1, each scan flop takes its scan input and each clock gate is enabled through its test enable. With ``scan_mode`` at 1 the reset synchronizers are bypassed and the reset pins act directly on the reset registers. The tester must hold both reset pins steady while it shifts. The shift mode times both clocks at 10 ns and the reset pins at half that period. The flops are SDFH scan flops, whose only output is inverted, and a chain therefore inverts at each flop that it passes. The synchronizer flops are the only flops outside the chains.

Placing the block twice
-----------------------

The block has been built and checked only unrotated (R0), and the orientation of the second copy is not settled. Only R0 and a mirror about the vertical axis (MY) keep the receive and request pins on the south edge next to the root ports, which their 350 ps budget assumes. A mirrored copy keeps its pin names, layers and budgets, and its partitions and macros turn with it. What moves at its pins and supply is listed below.

.. list-table::
   :header-rows: 1

   * - item
     - R0
     - MY
   * - ``rx<p>_*``, ``req<p>_*``
     - south edge, port 0 at the west
     - south edge, port 0 at the east
   * - ``dlv<p>_*``
     - north edge above partition p, port 0 at the west
     - north edge above partition p, port 0 at the east
   * - RAS lines
     - east end of the north edge
     - west end of the north edge
   * - clocks, resets, register port, scan
     - west edge
     - east edge
   * - order of pins along each edge
     - as built
     - reversed
   * - keep-out
     - north-east corner
     - north-west corner
   * - first VDD bump column
     - 8.74 um from the west edge
     - 8.74 um from the east edge
   * - VSS strap under a VSS bump
     - 3 um west of its column
     - 3 um east of its column

The keep-out turns with the copy, and a mirrored copy needs the monitor in its north-west corner. Each copy must sit on the chip's bump array with its VDD columns on its VDD straps, as above.

What was not checked
--------------------

* Sign-off's ``drc`` ran on the windows it draws (233 of the top's 1,161 and 42 of the partition's 207 in trial-22), and its ``lvs`` traced metal and vias to the cells' pins, because the kit has no LVS deck.
* No run covers a mirrored copy, and sign-off has fed the top only at the R0 bump points.
* The partitions' configuration inputs (``cfg_tick_div``, ``cfg_timeout``) are long nets from the registers across the die, and their slew at the partitions' pins reached up to 801.5 ps at SS (``u_port0/cfg_tick_div[10]``) in trial-22, in the last slew round of the ECO on the routed top before its reroute; the final layout's figure was not measured. The views carry no slew limit on their inputs, so neither the flow's repair nor sign-off judges those pins. Flat timing, which times both levels' netlists and parasitics together, covers the paths behind them. The inputs are static in operation, written only through the register port.
* Power and IR-drop figures rest on typical-only SRAM views.
* The drop in the chip's bumps, package and grid has no share and has not been modelled.
* Only scan shift has been simulated (every chain of both levels, routed, in trial-22). The repository holds no test patterns and no fault-coverage figure.
* The shortest assertion of either reset is not stated.
* The SRAMs are the kit's stand-ins, with a typical view only and no layout; paths through them are estimates.
