Privet-TLC specification
========================

Privet-TLC checks completions and transaction ordering for four PCIe Gen5 x16 root ports. It is built on the ASAP7 kit and runs on a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C) and a 100 MHz register clock that is asynchronous to it. The server processor has eight x16 root ports and places the block twice.

The block has two levels. The partition ``tlc_port`` watches one root port. It is hardened once and placed four times, as ``u_port0`` to ``u_port3`` from west to east. The top level ``privet_tlc`` holds the four partitions, the header log, the counters and configuration registers, the register port and the RAS lines. What is seen at the ports and registers is given in the interface document (Privet-TLC interfaces). This document gives the structure behind it, its sizes and budgets, and the rules that verification needs beyond the ports.

Throughput
----------

A Gen5 x16 link carries 16 lanes at 32 GT/s with 128b/130b encoding, which is 504 Gb/s. A 512-bit beat at 1.0 GHz carries 512 Gb/s, so 1.0 GHz is the lowest core clock at which one beat a cycle keeps up with the link. Each partition accepts one beat with up to two TLP starts, two request headers and two delivery descriptors every cycle, and never stalls its inputs. The sustained rate is therefore two headers a cycle a port. The testbenches measure it as ``port_headers_per_cycle``.

Partition ``tlc_port``
----------------------

The partition is a fixed pipeline with two lanes, one per slot of the receive beat. Cycle 0 is the cycle in which a beat, a request header or a descriptor sits in the partition's input registers.

.. list-table::
   :header-rows: 1

   * - cycle
     - completion path
   * - 0
     - receive beat, request headers and delivery descriptors in the input registers at the partition's edge
   * - 1
     - header extraction for both slots, each header bit selected from 16 dword positions; the tag field on its own short path; kind decode and malformed detection; request fields decoded
   * - 2
     - tag-table read address registered next to the macros; LVT, valid, untracked and timestamp flops read
   * - 3
     - macro read, LVT bank select, forwarding from cycles 4, 5 and 6, field checks, byte counts of both slots summed, slot 1's operands prepared with and without slot 0's bytes
   * - 4
     - remaining-count update: bypass select, 13-bit subtract, zero and underflow detect, lower-address check, write-back select
   * - 5
     - write-back at the macro pins; verdict registered and offered to the record queue
   * - 6
     - write-back held for forwarding

A completion's verdict is registered 5 cycles after its beat, within the limit of 7.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - header extraction
     - ``tlc_rx_extract``
     - beat register copies, two 128-bit 16:1 dword selects, kind and field decode, malformed detection
   * - request intake
     - ``tlc_req_intake``
     - two request lanes, expected byte count and lower address by request type, allocation queue of 64
   * - tag table
     - ``tlc_tag_table``
     - four ``tlc_sram_2p`` wrappers of ``fakeregfile_128x64``, 128-entry LVT, valid, untracked and written-since-reset bits, 8-bit issue timestamps
   * - completion matcher
     - ``tlc_cpl_match``
     - two lanes of checks, forwarding, the remaining-count update
   * - ordering checker
     - ``tlc_order_check``
     - window of ``PW_WINDOW`` entries, two insertions and two delivery checks a cycle, dropped-posted count
   * - timeout scan
     - ``tlc_timeout_scan``
     - one tag a cycle, tick prescaler, recovery period
   * - violation reporting
     - ``tlc_report``
     - event counts, record formatting, record queue of 4, 32-bit record bus
   * - configuration and glue
     - ``tlc_port``
     - input registers of ``rst`` and ``cfg_*``, the cycle stamp, instances

Tag table
~~~~~~~~~

The tag table has two write ports and two read ports, built from four two-port macros of 128 words of 64 bits. Bank [w][r] is written by write lane w and read by read lane r, so every write goes to two banks and each read lane selects between banks [0][r] and [1][r]. The live-value table (LVT) holds, for each tag, the write lane that wrote it last. The entry is selected by tag bits 6:0 and holds the remaining byte count (13 bits), the expected lower address (7 bits), the requester ID, TC, RO, NS, tag bits 9:7 and the request kind. The valid, untracked and written-since-reset bits and the 8-bit issue timestamps are flip-flops, because they are read every cycle by the timeout scan and cleared in bulk by a reset or flush.

A completion that is not the last for its tag writes its new remaining count and next lower address back through its own lane. The last completion and a timeout only clear the valid bit. A request is written through a write lane that has no write-back in that cycle, and waits in the allocation queue otherwise. At two completions a cycle the write ports are fully used, since n completions for each request need 2/n allocations and 2(n-1)/n write-backs a cycle, so the queue only absorbs bursts.

The macro's write lands on the edge that ends cycle 5, and a read address is captured on the edge that ends cycle 2. A completion 1, 2 or 3 beats behind a write to its tag therefore reads a stale word, and takes the forwarded value from cycle 4, 5 or 6 of the earlier event. Every event that changes an entry is forwarded: write-backs, allocations, and the clears of ended requests (last completion, overrun, unsuccessful status, completion without data, timeout). The forward overrides the LVT select and the valid bit read in cycle 2. A duplicate completion one to three beats behind the last is therefore reported as unexpected.

When both slots of a beat carry completions for one tag, their byte counts are summed in cycle 3, slot 1 is checked against the count less slot 0's bytes, and only slot 1 writes back. Slot 1's operands are prepared both with and without slot 0's bytes and selected by slot 0's ID match, because a completion whose requester ID or tag bits 9:7 differ from the entry's leaves the entry unchanged. An allocation is a write to its tag. It cancels the clear or write-back of a completion to the same tag that read the tag before the allocation, and it wins over a timeout clear in the same cycle.

Allocation queue
~~~~~~~~~~~~~~~~

The queue holds 64 requests. It fills only while both write ports carry write-backs, that is while non-last completions arrive at two a cycle. With requests also arriving at two a cycle, the queue holds every request of a burst of up to 32 cycles of full write-back traffic. That covers the case of 128 outstanding two-completion reads whose tags are reused at the full rate, in which 64 requests wait while the first completions of the other 64 are written back. Longer bursts need reads of many completions each at the full completion rate with new requests at the full request rate. Requests beyond the queue are not entered, their tags are marked untracked, and each is counted as a tracking overflow.

A pushed request is written into its entry one cycle after the write stage decides the push, and a popped entry's occupied bit is cleared one cycle after the pop. Pushes and pops depend on the write-back flags, which arrive late in the cycle, and would otherwise drive the data, clock-gate enables and occupied bits of all 64 entries. Until it is written, a pushed request waits in a push register of its half and counts as the youngest entry of that half. The head read and the search for an older request with the same tag include the push registers, and the search skips an entry whose clear is pending, so the queue is seen at the ports as if both had taken effect at once.

Ordering checker
~~~~~~~~~~~~~~~~

Every received posted request is entered into the window at its arrival with its sequence number, requester ID and TC. Each delivered posted request or read completion is compared with every valid entry. The comparison is pipelined over three cycles. This is safe because a TLP is delivered at least 8 cycles after its beat, so an entry inserted while a check is in flight is never older than the delivered TLP. Releases made by deliveries still in the pipeline are applied to the valid bits that a later check sees, and slot 0's release is applied before slot 1's check.

At two posted starts a beat, a window of ``PW_WINDOW`` entries covers ``PW_WINDOW``/2 cycles from arrival to delivery. ``PW_WINDOW`` is 16, the setting within 16 to 48 that brings the partition nearest its planned size. That is 8 cycles at two posted starts a beat, exactly the minimum from a beat to its delivery, and 16 cycles at one a beat. A reorder queue that holds posted requests longer than that under a steady posted stream makes the checker count them as dropped. Posted requests beyond the window are counted in the dropped-posted count, which keeps the ordering results honest: they are marked incomplete until every dropped request has been delivered. A posted request that is never delivered would otherwise hold an entry for good and make every later delivery of its TC fail. The reorder queue therefore reports discarded TLPs with ``dlv_discard``, and software can flush a port after a link-down.

Timeout scan and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

The scan visits one tag a cycle and compares the tick count with the tag's issue timestamp. An 8-bit timestamp with a limit of up to 255 ticks of up to 65,536 cycles covers timeouts up to 16.7 ms at 1.0 GHz. After a reset or flush the port has a recovery period of one timeout limit, in which completions to tags not written since and posted deliveries that miss the window are counted but not flagged, because their requests may predate the reset. The sequence numbers come from the receive stream, so a reset of the checker alone does not misalign them with the receive buffer.

Top ``privet_tlc``
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - port buffers
     - in ``privet_tlc``
     - one buffer at each top port, inserted by the flow
   * - register bridge
     - ``tlc_csr_bridge``
     - ``csr_clk`` side, four-phase request and acknowledge across to ``clk``, held address and data, held read data without reset
   * - registers and counters
     - ``tlc_regs``
     - configuration, per port 10 violation-class counters and 4 activity counters (32-bit, saturating), status, severity and mask
   * - record merge and log
     - ``tlc_log``
     - record assembly per port, round-robin merge, 256 records of 256 bits in two ``tlc_sram_1p`` wrappers of ``fakeram_256x128``, overflow count
   * - RAS and resets
     - ``tlc_ras``, ``tlc_reset_sync``, ``tlc_sync``, ``tlc_sync_clear``
     - severity-mapped RAS levels registered at the pins, one reset synchronizer per domain, level synchronizers of the bridge
   * - interface pipeline
     - in ``privet_tlc``
     - registers on the delivery, record, event, configuration and reset buses in the north channel

Clocks, resets and crossings
----------------------------

``clk`` clocks everything but the register side of the bridge. ``csr_clk`` clocks the register side and scan chain 8. The only signals that cross between the two are the bridge's request and acknowledge levels, the request through a two-flop ``tlc_sync`` and the acknowledge through a two-flop ``tlc_sync_clear``, and the address, write data and read data that they qualify. The held values are stable for at least two cycles of the receiving clock before they are used. The core-reset level is synchronized into ``csr_clk`` so that the bridge takes no new access while the core side is in reset. When the core reset asserts, the acknowledge synchronizer is cleared without a ``csr_clk`` edge, as stated below, and the core side's acknowledge register from the next ``clk`` edge. An acknowledge already on its way is then lost, the request stays pending, and the core side performs it again after the reset. The acknowledge is low when the clear is released, because the core side's own reset leaves a cycle later.

Each level's clock tree is built after placement, on M4 to M6 in the partition and M4 to M7 at the top, with BUFx4 to BUFx12f buffers and a double-spaced rule on the root net only. The partition's tree has 116 gated branches (allocation-queue entries, header stages, beat copies, window entries, record queue and the macro wrappers). After the tree, its flops are clocked between 300 and 350 ps after the clock pin at SS, and the views give 235 to 296 ps at the pin's load.

At the top, the clock runs from the west pin along a spine of BUFx12f repeaters in the north channel, about 60 um apart, and the last repeater turns down the channel east of port 3 to the top of the east column. Every root wire lies over rows, and none crosses the keep-out. The top's flops hang on taps fed from the nearest spine repeater: one above each partition for the north channel's registers, and in the east column one for the free flops and one for the clock gates. The tree builder makes a subtree under each tap and under each clock gate, the log's read gate among them. The SRAM clock pins are detached while the tree is built and then join their gates' outputs, so each SRAM is clocked ahead of the flops that drive its inputs. The partition pins are detached too, and then hang on an H from the spine's middle: one buffer between each pair of partitions, so each pin is 45 um from its driver.

The partition's flops are clocked at its pin plus its own mean clock arrival, which the partition's views carry for each corner from the partition's parasitics. The views' clock-tree paths understate it: 235 to 296 ps at SS where the flops arrive at 300 to 350 ps. BUFx4 delay buffers then go in ahead of the partition trunk, each tap and each clock gate, one at a time, until every group of flops is within 13 ps of the latest large group at SS. The partition's tree is built from the same buffers, so both sides scale alike from SS to FF. The balance is done once on the placement's estimate and again on a global route of the legal tree, because gated flops came up to 150 ps later on the global routes. The top's registers are then moved later together. The receive and request inputs drive the partitions with no register at the top, and their budgets count from the mean arrival at the top's registers, so every tap of those registers takes one more delay buffer at a time until the inputs' worst hold slack at FF reaches the global route's 16 ps hold margin, or until one more buffer would take the paths into the partitions under a setup floor of 110 ps at SS, which the alignment keeps apart from the tree's setup margin because setup repair gains little on those port-to-partition paths. Balanced at SS alone, those inputs were up to 51.9 ps short of hold at FF, hold repair put about four BUFx2 on each failing input in the south strip, and the strip's global route did not end (trial-20). The paths from the partitions to the top's registers lose as much hold, and their hold buffers stand in the north channel.

The core reset from its synchronizer also clears the two flip-flops of the register bridge's acknowledge synchronizer (``tlc_sync_clear``) at once, and every other flip-flop of the design is reset synchronously. The synchronous resets come from a per-domain reset synchronizer, because no ASAP7 scan flop has an asynchronous reset. Each synchronizer asserts asynchronously and releases on the second edge. The core reset then passes through a register at the top and a register per partition in the north channel, and the partition registers it once more at its edge. Every clock gate's enable includes the synchronous reset, so gated registers take their reset values. The synchronizer flops are the only non-scan flops. With ``scan_mode`` = 1 the synchronizers are bypassed.

Scan
----

Each partition has 8 scan chains and the top has 9. Chain k of 0 to 7 runs from ``scan_in[k]`` through chain k of partitions 0 to 3, which the RTL connects, and then through the top's own ``clk`` flops to ``scan_out[k]``. Chain 8 holds the ``csr_clk`` flops alone, so that no chain mixes the two clocks. Flops are swapped for SDFH scan flops after the floorplan and stitched by location after global placement. Each chain keeps the flops of one clock gate together, in the order of a serpentine over the core, so a shift path crosses between gated branches about once a gate. SDFH has only an inverted output, so a chain inverts at every flop that it passes. The functional mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. The shift mode ``shift`` holds ``scan_en`` at 1 and times every clock at 10 ns. Clock gates take ``scan_en`` on their test enable.

Timing
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period, ``func``
     - 1.000 ns at SS, 0.63 V, 100 C
   * - ``csr_clk`` period, ``func``
     - 10.000 ns
   * - every clock, ``shift``
     - 10.000 ns
   * - uncertainty
     - 30 ps setup, 8 ps hold; at the top, 29 ps hold on the partitions' clock pins (below)
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the typical-only SRAM views
   * - input delay
     - 350 ps on ``rx*`` and ``req*``, 500 ps on ``dlv*``, 4.5 ns on ``csr_`` inputs
   * - output delay
     - 450 ps on ``ras_*``, 4.5 ns on ``csr_`` outputs
   * - Vt
     - LVT, with SLVT at most 32% of cells

The ``rx`` and ``req`` inputs are registered only at the partition's edge. Of the 620 ps left after the 350 ps input delay and the 30 ps uncertainty, 120 ps go to the top's port buffer and strip wire and 500 ps to the partition, so the partition's own input delay on these ports is 470 ps. Registering all 3,252 of these inputs at the top would take most of the 6 um south strip. The ``dlv`` inputs and every north-edge port of the partition are registered on both sides of the boundary.

A partition's timing view gives each hold check at its inputs the partition's own clock path at the early derate, where the capture clock of a hold check takes the late one. The view thus reads hold at those inputs better than flat timing by the partition's clock latency times (1 - 0.95 / 1.05): trial-14 gave +11.4 ps on the views and -7.8 ps flat at ``u_port2/rst`` at FF. The top's constraints add the gap at the partitions' latest register, 213.6 ps at FF in the views' clock files, or 20.3 ps, to the hold uncertainty on the partitions' clock pins, 29 ps in all; on trial-14's layout ``u_port2/rst`` then reads -8.6 ps on the views. At SS the gap reaches 31.5 ps, and no partition input was among the ten worst hold endpoints of trial-14's sign-off at SS, the tenth of which kept 40.7 ps.

The SRAM views are typical only. Their clock-to-output of 218 ps is derated by 10%, to 240 ps, at every corner, and timing figures that rest on them are estimates.

Floorplan
---------

The sizes come from the synthesized netlist with ``PW_WINDOW`` = 16. The partition has 57,978 cells, of which 50,514 are logic and 13,812 are flops, and 9,435 um2 of cell area. After the scan flops are swapped in and the tap and end cells are placed, its instances take 10,544 um2, of which 1,124 um2 are the four ``fakeregfile_128x64`` macros. At 54% that is a core of 19,526 um2. The die must be 1.58:1 to 1.62:1 with its long side south, which sets the partition's width. It is 85.968 um wide, a whole number of sites and of M3 and M5 track pairs, which keeps its 813 south-edge pins at about 9 a micron on the two layers. Its height is 229.23 um, a whole number of rows, and its core is 85.86 x 228.15 um at 53.8%.

Global placement keeps the partition's 12 um beside its south pins at 35% density and lifts that limit before legalization. Hold repair adds about four BUFx2 to each receive and request input there, because those flops see the clock about 40 ps after the mean arrival that the input budgets count from. Placed at the design's density, the band reached 82% to 97% after hold repair and global routing overflowed in it.

The die is 10.368 + 4 x (85.968 + 4.32) + 52 = 423.52 um wide and 6 + 229.23 + 27.6 = 262.83 um high, which is 1.61:1 and 111,315 um2.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - partitions
     - 4 of 85.968 x 229.23, each with a 4.32 channel with rows on its east side
     - on the south edge, port 0 to 3 west to east, from x = 10.368
   * - south strip
     - 6.0 high
     - ``rx`` and ``req`` port buffers, each pin under the partition pin that it feeds, and their hold buffers
   * - north channel
     - 27.6 high
     - ``dlv`` port buffers, interface pipeline registers, registers and counters, clock spine, buses to the east column
   * - west strip
     - 10.368 wide
     - register bridge and ``csr_clk`` registers, clock and reset entry, scan pins
   * - channel east of port 3
     - 4.32 wide, with rows
     - the clock branch and buses from the north channel down to the east column
   * - east column
     - 52 wide, below the keep-out
     - log macros with the merge and read logic between them
   * - keep-out
     - 52.0 x 128.0 in the north-east corner, 6.0% of the die
     - no cells, no routing on M1 to M4
   * - die
     - 423.52 x 262.83
     - 1.61:1, long side south

The die height is the south strip, a partition and the north channel. The keep-out keeps the plan's share of the die at the east column's width. The channels keep their rows under soft placement blockages, so global placement leaves them to the wires while clock and repair buffers can stand in them. The south strip has a partial blockage of 30% during global placement, so that it holds the port buffers and their hold buffers and no other unit's cells, which would otherwise take it as the short way between the east column and the west strip. Global placement at a density of 0.65 then puts the log in the east column and the registers and counters in the north channel, beside the event registers that feed them, and the bridge in the west strip. Two groups of registers are placed by the floorplan and stay there. The log's control registers (its copy of the core reset, pointers, counts and the register port's request, 117 in all) stand above the log's SRAMs, because placed freely they joined the registers that read them in the north channel, and the overflow count's enable then crossed 170 um twice in one cycle. The bridge's result registers (33) stand in the north channel 110 um west of the east column, between the registers' reply and the log's read data. They take the reply in one cycle and hand it to the register side under the crossing bound of one core period. Placed freely they spread along the south strip, the short way from the east column to the west strip.

No horizontal routing layer crosses a partition, so a net between two channels, or between a channel and the west strip, runs up to the north channel or down to the south strip and back. Slew and setup repair set their repeaters on straight trees, and the legalizer puts a repeater that lands over a partition into the nearest channel at the same height, halfway down. In trial-14 the bridge's result registers reached the west strip through such repeaters in the channels east of ports 1 and 0, and their inputs had up to 367.5 ps of slew at SS, 128 ps more than global route's estimate. After each slew repair at the top, every buffer or inverter in a channel between partitions is moved straight up to the north channel, or down to the south strip, where that shortens its nets' wires along the paths the router can take by more than 10 um, and the same repair then runs again on the shorter wires. In trial-15 454 repeaters moved at placement, saving 42,377 um of wire, and global route's setup slack rose from +20.6 to +51.0 ps.

A repeater moved alone gains nothing while its neighbours on the same path stay down. In trial-15 the path from ``u_regs.request_address[6]`` to ``u_regs.counter_clear[12]`` ran from the north channel down the channel east of port 2 to two repeaters in the south strip under port 2 and back up, and lost 103.8 ps between the tree and sign-off. The repeaters below the partitions' tops that share nets, in the channels between partitions and in the south strip, are therefore first taken as chains, and a chain moves as a whole to the north channel or the south strip where that shortens the wires of all its nets. The move also follows each setup repair at placement, after the tree and at global route, whose new buffers stand on the same straight trees. Hold repair's buffers stay where they are.

Inside the partition, the four macros stand in two columns at the west and east edges of the middle band, the west column mirrored, with their pins facing the matcher between them. Each column holds the two banks of one read lane, so a bank select stays local. The macros' lower edges lie on a 2.16 um grid, which is a whole number of rows and of M4 tracks, so their pins land on M4 tracks. The partition's clock pin is in the middle of its north edge.

The north-edge ports are registered on both sides of the boundary, so each carries one register, a wire across the north channel and one port buffer. An input has 200 ps outside the partition: the top register's clock-to-output of up to 100 ps at SS, a port buffer of 25 ps, about 60 um of M5 wire at 30 ps, and 45 ps for the clock skew between the channel registers and the partition's flops. An output has 150 ps outside: the same wire and buffer, a setup time of 30 ps and 65 ps of skew. The partition's side then has 770 ps for an input and 820 ps for an output, both a single register and a buffer.

Power
-----

Each partition has M1 and M2 rails and M5 and M6 straps, and its power pins are its M6 straps, 0.288 um wide on a 5.4 um pitch across its whole width. The top has the same rails and M5 and M6 straps outside the partitions, M7 straps over the whole die, and a mesh of M8 and M9, which carry power alone. Each strap layer is joined to the one below wherever they cross, and the top's M7 straps are joined to every M6 pin of a partition they cross with a full via array. The top is fed only at points on its M9 straps that stand for the SoC's bump array. The static IR-drop limit of 3% is shared as 1.0% in the partition and 2.0% at the top, because the drops of the two levels add, so the top's grid may drop 12.6 mV at 0.63 V. Sign-off counts each macro at its Liberty power plus 1.5 mW for each ``fakeregfile_128x64`` and 3 mW for each ``fakeram_256x128``. The kit's regfile view alone gives about 5.5 mW at full clock activity, so the macro current is overstated. The wrappers gate each macro clock with its enable, and the figures that rest on the macro views are estimates.

.. list-table:: the top's straps (a pair is VSS then VDD, west to east or south to north)
   :header-rows: 1

   * - layer
     - width (um)
     - spacing (um)
     - pair pitch (um)
     - resistance (ohm/um)
     - vias to the layer below
   * - M5
     - 0.12
     - 0.072
     - 5.643
     - 3.9
     - stacked to the M2 rails
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 1.32
     - 1 x 2 cuts
   * - M7
     - 0.544
     - 0.48
     - 5.643
     - 0.74
     - 4 x 7 cuts at 78 nm, onto M6 straps and partition pins
   * - M8
     - 2.0
     - 1.0
     - 6.0
     - 0.20
     - 26 x 7 cuts at 78 nm
   * - M9
     - 2.0
     - 1.0
     - 10.0
     - 0.20
     - 17 x 18 cuts at 114 nm

The resistances are those that sign-off takes from the kit: 0.38 ohm a square on M6 and 0.401 on M7, M8 and M9 (the kit gives M8 and M9 none, and they take M7's), 8.2 ohm a cut on V6 and V7 and 6.3 on V8. The V6 and V8 cut pitches keep the deck's cut spacing of 45 and 57 nm, and M8 and M9 are at the kit's largest width of 2.0 um with its wide-metal spacing of 1.0 um.

The partition pitch of 90.288 um is no multiple of the core's 5.4 um strap pitch, which missed the channel from x = 276.912 to 281.232 um entirely. The top's M5 pitch is therefore 5.643 um, a sixteenth of the partition pitch, with its first pair placed so that every channel between the partitions, and the one east of port 3, holds a VDD and VSS pair 1.5 um inside its west edge, within the channel's rows. The M6 pattern crosses every channel each 5.4 um.

A partition draws 45.3 mW at the workload (trial-7), 71.8 mA on each rail. Sign-off takes each partition at its own run's power and draws that current from the centres of its M6 pins, which all lie on the partition's centre line, 43 pins a rail at 1.67 mA each. The M7 pitch is therefore a sixteenth of the partition pitch, and the first strap is placed so that a VSS and a VDD strap stand 0.512 um either side of every partition's centre line (x = 53.352 um + k x 90.288 um). The current then passes through the following stages:

.. list-table:: the top's drop from a partition's centre line to its bumps
   :header-rows: 1

   * - stage
     - path
     - drop (mV)
   * - pin to M7
     - 0.51 um of M6 pin (0.68 ohm) and a 28-cut V6 array (0.29 ohm), 1.67 mA
     - 1.5
   * - along M7
     - M7 carries each pin's current to the M8 straps of its rail, at most 3 um away
     - up to 2
   * - along M8
     - 1.9 mA on each of 38 M8 straps of a rail, 4.6 to 5.4 um to the M9 straps of the rail on either side
     - 1
   * - M8 and M9 mesh
     - from the partition to the bump points around it
     - about 2
   * - in all
     - 
     - 6.6 estimated (grid-11), against 12.6

``make ir-estimate`` estimates the drop on the placed top (``build/privet_tlc/2_place.odb``) before routing. It counts each partition at the power of its last sign-off run (``build/signoff/tlc_port/report.json``), each ``fakeram_256x128`` at its Liberty power plus 3 mW and the top's cells at the default switching activity, takes the kit's resistances as above, feeds each rail at the bump points of ``signoff/privet_tlc.toml`` and fails over the top's limit. On trial-7's placed top with trial-7's grid it gave 21.0 mV on VDD and 25.2 mV on VSS (grid-0 in ``runs/top-grid.rst``), against 20.9 and 25.2 mV from sign-off on the routed top (trial-7). On the first placed top of the present outline with the grid above it gives 6.6 mV (1.05%) on VDD and 6.4 mV (1.02%) on VSS (grid-11). The 6 mV left covers what the estimate cannot know before routing, the top's cells at the workload's activity and the partition's power at its new outline.

The SoC feeds the block through a micro-bump array of 40 um pitch, with VDD and VSS bumps alternating in a checkerboard, so the bumps of one rail are 56.6 um apart on the diagonals and 80 um apart along a row or column. A flip-chip array of 130 um or more would not serve, because an M9 strap has 0.20 ohm a micron. At that pitch a point midway between two bumps of its rail lies 130 um along the strap, 26 ohm away, where 0.5 mA already drops 2% of the supply. The bump pitch is four M9 pitches, so every bump lands on an M9 strap of its own rail. The columns stand on the VDD straps from x = 8.74 um and the rows start at y = 7.5 um. A VDD bump is centred on its column and a VSS bump on the VSS strap 3 um west of it, which is still under its pad. This places 39 VDD and 38 VSS bumps on the die, over the keep-out too. Each bump has a pad of about 16 um, and sign-off feeds its rail at three points on the strap under the pad, at its centre and 6 um above and below. ``scripts/bump_sources.py`` writes these points into ``signoff/privet_tlc.toml`` from the M9 straps and the core of ``flow/blocks/privet_tlc/setup.tcl``. The SoC must provide power bumps at this pitch or closer over the whole block.

Flow
----

The flow is the project's own: Tcl scripts run by Yosys and OpenROAD, and one KLayout script, driven by ``make``. It reads the ASAP7 kit from ``$FLOW_HOME/platforms/asap7`` and copies none of its files into the repository.

Setup script. ``flow/tech/setup.tcl`` (``make tech``) writes ``build/tech/``. From the kit it takes the LVT and SLVT Liberty of the five cell groups at SS, TT and FF, uncompressed, with each corner's voltage and temperature read from the files; the typical-only views and LEFs of ``fakeregfile_128x64`` and ``fakeram_256x128``; the technology and cell LEFs and the cell GDS; the extraction rules; and the via resistances of the kit's RC file. It removes from use the kit's own exclusions (the ``x1p`` and ``xp`` cells), ``DFFHQx4`` (no scan twin), the falling-edge flops and the latches, and it bars scan flops and clock gates from synthesis, since scan flops are swapped in after the floorplan and clock gates are instantiated in the RTL. It pairs every ``DFFHQN`` with its ``SDFH`` scan twin and fails if one is missing. In place of the kit's per-layer RC for placement and global-route estimates it writes its own, one file for the partition (routing to M6) and one for the top (to M7): resistance from the extraction rules, and capacitance from the rules for a wire in the context that a routed partition gives it (a track occupancy per layer, fitted on M2 to M6 to the extraction of a routed partition). The top's wires run in other company, long M4 and M6 runs packed along the north channel and short M2 and M3 stubs in sparse channels, and with the partition's occupancies its estimate was 21.2% low on M6 and 21.3% high on M3 against the extraction of trial-16's routed top. The top's file therefore takes occupancies fitted on M2 to M7 to that extraction, and for the estimate before global routing, where a wire has no layer, the mean of those layers weighted by their share of the top's routed signal length (the partition takes the mean of M2 and M3). M8 and M9, which the kit leaves without resistance, get the rules' figure, so that the top's drop analysis runs. Every pattern and file it expects must match, or it stops.

Flow library. ``flow/lib`` holds what every stage shares: reading the technology, the libraries of the slow and fast corners and the partitions' views (``tech.tcl``); reading and saving a stage's database, reading the constraints, scan enables freed around buffering and hold repair, extraction through a SPEF for every corner, and the stage report (``stage.tcl``); and floorplan helpers (``floorplan.tcl``). ``flow/synth`` holds synthesis, ``flow/scan`` the scan-flop swap and the stitching of chains by clock gate and location.

Stages. Each stage is one script in ``flow/stages`` that reads the database of the stage before it and saves its own as ``build/BLOCK/STAGE.odb``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - synthesis
     - ``flow/synth/synth.tcl``
     - ``read_slang`` with hierarchy kept, generic synthesis, flops mapped at SS in LVT, ABC with a delay-balancing script, ties; a partition enters the top as a black box
   * - ``1_floorplan``
     - ``floorplan.tcl``
     - die and core, tracks, the block's ``floorplan.tcl`` (macros or partitions, pins, blockages), rows cut under hard blockages, tap and end cells, scan flops swapped in
   * - ``1_pdn``
     - ``pdn.tcl``
     - rails on M1 and M2 and the block's straps, each layer joined to the one below, the SRAMs' M4 pins and the partitions' M6 pins joined from above
   * - ``2_place``
     - ``place.tcl``
     - port buffers, tie cells, routability-driven global placement, scan chains stitched, slew and load repair 15% and 10% under the limits, setup repair to the place margin, legalization; at the top, repeaters and chains of repeaters moved out of the channels between partitions and the south strip after each slew and setup repair (Floorplan)
   * - ``3_cts``
     - ``cts.tcl``
     - the block's ``clock.tcl`` (tree, and at the top the spine, taps, trunk and balance), constraints read again with the port budgets on the tree, setup repair to the tree margin, hold repair
   * - ``4_groute``
     - ``groute.tcl``
     - global route, slew repair to 75% of the limit on the global routes, setup repair to the global-route margin, hold repair
   * - ``5_route``
     - ``route.tcl``
     - detailed route, antenna check (the kit has no antenna rules)
   * - ``5_eco``
     - ``eco.tcl``
     - extracts the routed layout in a session of its own, which writes only the SPEF; then, on that SPEF, swaps the cells of failing setup paths for their SLVT twins with the same footprint (a swap that worsens hold is taken back), sizes up the driver of each pin within 10 ps of the slew limit at SS, gives each load that lies more than 100 um from its driver along the way the router can take (through the north channel or the south strip between two partitions' sides), and whose slew is still over 75% of the limit, a buffer halfway along that way (``eco_split_um``, ``eco_split_margin_ps``), since routing every signal net again moved such a slew by up to 144 ps in trial-17, adds hold buffers, legalizes only the new and resized cells, each with two free sites either side, with every other cell locked, and routes again the nets on them and the signal nets of the cells beside them (``eco_reroute edited``, the default) or every signal net on its global route, the clock nets keeping their wires (``eco_reroute signal``). A block's setup can turn the cell edits off (``eco_cell_edits 0``). The top routes every signal net again: routing the edited cells' nets alone stopped three times on one log flop's scan input with no access point (DRT-1231, trial-14b and trial-15). The partition's final stage takes it; ``FINAL_FROM=5_route`` takes the detailed route instead, at both levels
   * - ``5_eco_vt``
     - ``eco_vt.tcl``
     - at the top, whose final stage takes it: extracts the ECO's layout in a session of its own and swaps the driver of each pin within 10 ps of the slew limit at SS for its SLVT twin, which keeps its footprint, pins and wires, so nothing is routed again; then swaps the cells on the paths under the route stage's 10 ps setup margin at SS, as the ECO's first step does, until the worst setup slack reaches that margin or a round swaps nothing; a swap that takes the worst hold slack under zero or makes the total hold miss worse is taken back. The top's ECO routes every signal net again, and the new wires can undo what its repair saw: in trial-21 they left one pin, a single load 202 um from its BUFx16f driver, at 321.3 ps against 320, and in trial-22 they took ``u_bridge.acknowledge`` from +5.5 to -7.5 ps, which 14 swaps took to +55.2 ps
   * - ``6_final``
     - ``final.tcl``
     - fillers and decaps, supply connections, DEF, netlist without taps and fillers, SDC, SPEF, GDS by KLayout
   * - views
     - ``abstract.tcl``
     - a partition's Liberty model for one corner a session, its mean clock arrival at its own flops, and at the slow corner its abstract LEF
   * - hand-off
     - ``handoff_*.tcl``
     - ``make handoff``: the views for chip integration from the final database

Per-block files. ``flow/blocks/BLOCK/`` holds ``setup.tcl`` (outline, grid, layers, densities, margins, the block's hold repair and, at the top, the hooks that lift flops out of the south strip, move repeaters to the north channel or the south strip, repeat slew repair on global routes and model the partitions' clock arrival before the tree), ``floorplan.tcl`` and ``clock.tcl``. Only these differ between the two levels.

.. list-table:: settings by stage
   :header-rows: 1

   * - setting
     - ``tlc_port``
     - ``privet_tlc``
   * - placement density
     - 0.62
     - 0.65
   * - signal and clock layers
     - M2 to M6, clock M4 to M6
     - M2 to M7, clock M4 to M7
   * - global-route capacity cut
     - M2 50%, M3 30%, M4 20%, M5 and M6 15%
     - the same, and M7 15%
   * - setup margin (ps): place, tree, global route, route
     - 110, 75, 60, 10
     - 175, 155, 100, 10
   * - hold margin (ps): tree, global route
     - 10, 10
     - 4, 16
   * - partial density during global placement
     - 35% in the 12 um beside the south pins
     - 30% in the south strip
   * - slew repair on the global routes
     - once
     - until a round adds no cell, at most three rounds

How ``make`` rebuilds. Each stage has a stamp file, ``build/BLOCK/STAGE.hash``, which holds a hash of the content of its inputs (the netlist, the constraints, the flow library, the setup script's run-time file ``build/tech/tech.tcl``, the stage's script and the block's files, and for the top its partitions' views) and of its settings. The stamp is rewritten only when that hash changes, so a stage is redone when the content of an input changes, not its date, and every stage after it follows. ``make synth``, ``floorplan``, ``pdn``, ``place``, ``cts``, ``groute``, ``route`` and ``final`` each build up to that stage; ``make abstract`` the partition's views; ``make signoff`` the partition to GDS, then, side by side, the top to GDS on the routed partition's views and the partition's checks and sign-off run, and after the top's final stage its checks and its sign-off run, which also waits for the partition's. A stage's thread count is fixed by ``THREADS``. In trial-13 the floorplan, grid and placement came out byte for byte the same across runs and thread counts, and two runs of the partition's tree stage on the same inputs did not. The other files in ``build/tech`` are written by the setup script from the kit, so a change in the kit's files or in ``flow/tech/rc_model.tcl`` alone takes ``make clean-tech``.

Correlation and margins. The tables below come from trial-22 (``runs/trial-22.rst``), the run of release 1.1, on which both levels signed off with every project check passing. Its partition is trial-20's layout, whose stages trial-22 kept. ``make rc-correlation`` compares the placement and global-route estimate of wire capacitance (the setup script's RC) with the extraction of the routed partition:

.. list-table:: pre-route against extracted wire capacitance, ``tlc_port``, trial-22
   :header-rows: 1

   * - layer
     - length (um)
     - estimate (fF)
     - extracted (fF)
     - error
     - limit
   * - M2
     - 90,559.4
     - 16,645.3
     - 15,638.3
     - +6.4%
     - 10%
   * - M3
     - 228,853.7
     - 40,316.9
     - 38,814.9
     - +3.9%
     - 10%
   * - M4
     - 125,862.5
     - 23,464.0
     - 24,155.0
     - -2.9%
     - 10%
   * - M5
     - 116,778.6
     - 20,398.8
     - 21,488.1
     - -5.1%
     - 10%
   * - M6
     - 13,087.9
     - 2,161.3
     - 2,320.3
     - -6.8%
     - 10%
   * - total
     - 575,142.1
     - 102,986.3
     - 102,416.5
     - +0.6%
     - 5%

``make stage-margins`` takes each stage's worst 1% of endpoints by that stage's own estimate at SS and the slack they lose by the final extracted result:

.. list-table:: stage setup margins against the losses of the worst 1%, trial-22
   :header-rows: 1

   * - level
     - stage
     - margin (ps)
     - mean loss (ps)
     - largest loss (ps)
     - covered
   * - ``tlc_port``
     - placement
     - 110
     - 55.4
     - 103.5
     - yes
   * - ``tlc_port``
     - clock tree
     - 75
     - 12.4
     - 43.5
     - yes
   * - ``tlc_port``
     - global route
     - 60
     - -7.1
     - 35.5
     - yes
   * - ``tlc_port``
     - ECO
     - 10
     - 0.0
     - 0.0
     - yes
   * - ``privet_tlc``
     - placement
     - 175
     - -27.3
     - -0.6
     - yes
   * - ``privet_tlc``
     - clock tree
     - 155
     - 50.6
     - 84.8
     - yes
   * - ``privet_tlc``
     - global route
     - 100
     - -5.1
     - 56.3
     - yes
   * - ``privet_tlc``
     - ECO
     - 10
     - -1.4
     - 0.0
     - yes

The top's margins were raised after trial-21, whose worst 1% lost up to 146.3 ps after placement, 129.2 ps after the tree and 82.2 ps after global route, on the log's overflow and count flops behind ``log_reset``. Most of that loss is wire: the reset's fan-out runs from the north channel down the channel east of port 3 to the east column, with one 121 um vertical run on M3, whose resistance is about a third above the estimate's. On trial-22 the paths with the least setup after the ECO, among them those flops and the bridge's handshake flops, had some of their cells swapped to SLVT by the final Vt-only pass (14 cells), so the final result counts those swaps. Without them the bridge's ``u_bridge.busy`` and ``u_bridge.acknowledge`` would have lost 174.2 and 173.5 ps from the tree, over its 155 ps margin (the first final stage of trial-22, before the pass swapped for setup).

Protocol models
---------------

The completion and ordering protocols of ``tlc_port`` are checked with two Murphi models, run by ``make model`` (rumur). The message model takes each message atomically. The pipeline model steps the tag table cycle by cycle, with banks [w][r], the LVT, valid and untracked flops, forwarding, the allocation queue and the timeout scan. It compares every verdict and every idle table entry with an atomic reference that applies events in the order of their cycle-2 reads, with allocations after the reads of the same cycle. Both models stop on a message that the state does not expect. ``make -C model check-fails`` runs two broken variants, which must each give a counterexample.

.. list-table::
   :header-rows: 1

   * - run
     - sizes
     - states
     - time
   * - pipeline, legal traffic
     - 2 tags, 1 upper-tag value, requests of 2 units, allocation queue of 1, timeouts, liveness
     - 5,506,494
     - 166 s
   * - pipeline, faults
     - as above, one fault per run, no timeouts, no liveness
     - 31,906,606
     - 177 s
   * - messages
     - 1 table entry with 2 upper-tag values, requests of 2 units, window of 1, reorder queue of 3, ages up to 3, one fault per run
     - 8,324,025
     - 83 s

The models check ownership (the checker's verdict equals the reference's, an idle tag's LVT-selected word equals the reference, and no entry outlives its request), data (the remaining count and lower address agree with the completer's count in traffic without faults), order (a delivery is flagged exactly when an older posted request in the window blocks it, and a violation is missed only while results are incomplete or the port is in recovery) and deadlock (every state has a successor, and in the legal pipeline run every state can reach an empty pipeline and queue).

The models settled these rules, which the design follows:

* A completion's first beat arrives at least 4 cycles after its request's allocation is written, and the timeout limit is at least 4 cycles, so a tag is never allocated twice within 4 cycles. An allocation cancels the write and the forward of every older event of its tag still in the pipeline. A cancelled event that is still forwarded would override the new entry, and two counterexamples failed that way at spacings of 2 and 3 cycles.
* When both slots carry completions for one tag, the pair's result is written through lane 1, also when slot 1 changes nothing.
* The timeout scan behaves as a third lane. Its clear is forwarded as a cleared valid from cycles 4, 5 and 6, so a scan that reads a tag while its last completion is in cycle 4 or 5 reports no timeout. A scan that reads it while the completion is in cycle 3, the cycle after the completion's own read, decides while the completion is in cycle 4, and neither sees the other. Both reach the write stage together, and the timeout is not reported when a completion lane's write there ends the same tag, since the completion read the table first. A completion that leaves the entry live does not stop the timeout.
* A request whose entry is valid is reported as a tracking overflow only when no completion of its tag is in flight, since it may be ending the entry. A request written while a timeout of its tag is under way is reported either as a tracking overflow or by that timeout, never both, and its entry is kept.
* A discard that matches no window entry decrements the dropped-posted count only for a posted request.
* During recovery, a posted request older than the first posted request entered since the reset or flush leaves the dropped-posted count unchanged.

A completion to an untracked tag whose byte count is too small ends the mark early, so the rest of that request is reported as unexpected. This is accepted, because an untracked request has already been reported as a tracking overflow.

Each counterexample is a testbench case. With the cycle-6 forward removed, tag T is read for 128 bytes and completed by 64 bytes in slot 0 of beat n and 64 bytes in slot 1 of beat n + 3. The write-back lands on the edge on which the second completion captures its read address, and without the forward the second completion reports a byte-count mismatch. With a discard applied to any kind, a discarded read completion takes the dropped count of a posted write outside the window, ``evt_incomplete`` falls early, and that write's delivery is flagged. Without the pre-flush rule, a posted write received before a flush and delivered in recovery takes the count of one dropped after the flush, with the same result.

The partition testbench's ``flush`` run also holds the rule's reference to the first posted request. After a flush, it fills the window, drops one posted write of another TC, lets a later posted write enter the window and then delivers the dropped write, all in recovery. The dropped write is newer than the first posted request since the flush, so it takes the dropped-posted count and ``evt_incomplete`` falls. A reference that followed the latest posted request would leave the count at one and ``evt_incomplete`` high. The phase runs with a timeout of 32 ticks, whose recovery period of 128 cycles holds it for a window of up to 48 entries.

The pipeline model treats cycles 0 and 1 as plain delays, presents one request a cycle and abstracts the timestamps and the tick prescaler, so a timeout is a free choice once the latency above has passed. Its runs use 2-unit requests and one upper-tag value. With two tags, legal traffic never overflows the allocation queue, so the untracked path is checked only by the message model. Flush, recovery and reset are only in the message model, and data faults (byte count, lower address, attributes) are checked only at the message level. The fault run has no timeouts and no liveness check. The message model has one table entry, a window of 1, one completer ID and a reduced set of attribute combinations, no non-posted requests or I/O and configuration read completions, and no liveness check, because its liveness pass alone ran past five minutes. Both models assume that completions come after their allocation.
