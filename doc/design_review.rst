Design review
=============

The plan was reviewed before design work by checking concrete cases against it. Rows R1 to R15 come from the review of the first plan. Rows S1 to S6 come from a second reading of the plan against the requirements, in which six more cases were worked through. Rows F1 to F4 come from the review of the floorplan revision that followed the first full pass, which reshaped the die to 1.6:1, gave every channel rows, placed each top unit in a region of its own, rebuilt the top's clock as a buffered spine and split the IR-drop limit as 1.0% and 2.0%. Each fix is part of the specification. Testbench runs are named as ``+test=NAME`` of the partition testbench (``tb/tlc_port_tb.sv``) or of the top testbench (``tb/privet_tlc_tb.sv``). Model runs are the targets of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A completion three beats behind a write-back to its tag captures its read address on the edge on which the write lands, so it reads the old count. It reports a false byte-count mismatch and writes back a wrong count, and the rest of the read then fails.
     - high
     - The write-back is held in cycle 6, and cycles 4, 5 and 6 are forwarded over the LVT select.
     - ``tlc_port_tb +test=split``, pipeline model runs, ``make -C model check-fails``
   * - R2
     - Expected byte count and lower address were taken from byte enables for every request, so configuration reads, sub-dword reads and configuration writes were misjudged, and IDO set by a completer was flagged.
     - high
     - Expected values are set by request type. A completion without data ends its request. TC, RO and NS are compared, IDO is not.
     - ``tlc_port_tb +test=requests``
   * - R3
     - A configuration write completion passing a posted write, and a completion passing a posted write of another TC, were both flagged, although both are legal.
     - high
     - ``dlv_kind`` codes I/O and configuration write completions, ``dlv_tc`` is added, and window entries keep their TC.
     - ``tlc_port_tb +test=ordering``, message model run
   * - R4
     - Posted writes beyond the window were either flagged later as missing or disabled ordering checks for good, depending on how overflow was cleared.
     - high
     - A dropped-posted count, decremented by each delivered posted request that misses the window. Results are marked incomplete while it is above zero.
     - ``tlc_port_tb +test=overflow``, message model run
   * - R5
     - A tag reissued just after its last completion was allocated before that completion's clear landed, so the stale clear removed the new entry.
     - high
     - An allocation is a write that cancels older clears and write-backs of its tag and wins over a timeout clear.
     - ``tlc_port_tb +test=review``, pipeline model runs
   * - R6
     - A request burst of two a cycle during full completion traffic overflowed an 8-entry allocation queue, and the dropped requests' completions were flagged as unexpected.
     - medium
     - Overflowing requests mark their tag untracked and count a tracking overflow. Their completions are counted, not flagged. The queue size is set in S4.
     - ``tlc_port_tb +test=overflow``, pipeline model runs
   * - R7
     - After a reset of ``clk`` alone the checker's own start count restarted at zero while the receive buffer kept counting, so sequence compares and pre-reset reads were wrong.
     - high
     - Sequence numbers come from ``rx<p>_seq``. A recovery period of one timeout limit follows the reset.
     - ``privet_tlc_tb +test=reset_core``
   * - R8
     - A completion held while 2,048 later starts passed it was judged younger than a newer posted write, because the sequence number had 12 bits.
     - medium
     - 16-bit sequence numbers, compared as distances behind the newest. The bound of 32,767 starts is an interface assumption.
     - ``tlc_port_tb +test=ordering``
   * - R9
     - The SRAM Liberty power is about four times the 1.5 mW assumed for each 128x64 macro, so the IR-drop split understated macro current.
     - high
     - Sign-off counts Liberty power plus the stated macro figures. Macro clocks are gated by their enables, and the IR-drop limit was split 1.5% and 1.5%, which F2 replaced with 1.0% in the partition and 2.0% at the top.
     - ``signoff run`` power and IR checks at both levels on the sustained workload
   * - R10
     - The plan's storage needs 6,800 to 7,800 flops and hold buffers on the macro inputs, so the partition started near 58% utilization.
     - medium
     - The partition outline was derived again from 7,500 flops and hold buffers.
     - First synthesis cell count per unit, utilization check on the placed partition
   * - R11
     - Registering all rx and req inputs at the top would use 93% of the south strip, and no budget was given for those ports.
     - medium
     - rx and req are registered only at the partition's edge, with 120 ps for the top and 500 ps for the partition.
     - Partition and top constraints, routed timing at both levels, flat timing
   * - R12
     - The register bridge's ``csr_clk`` flops had to share a scan chain with ``clk`` flops, which is not timed in shift.
     - medium
     - Chain 8 holds the ``csr_clk`` flops alone.
     - Scan shift simulation through every chain, ``shift`` mode timing
   * - R13
     - A register behind a clock gate whose enable lacks reset keeps X through reset, and the SRAM model wipes its array on an X address.
     - medium
     - Every clock gate's enable includes the synchronous reset.
     - Four-state simulation with no control output unknown after reset
   * - R14
     - A ``clk`` reset during a register read cleared the held read data after the ``csr_clk`` side had seen the acknowledge, so the read returned zero.
     - medium
     - The held read data has no reset, and the case is specified.
     - ``privet_tlc_tb +test=reset_read``
   * - R15
     - The kit's SRAM Verilog models have one address port and OR new data into old, so simulations did not match the tag table.
     - medium
     - Each SRAM wrapper has its own behavioural model, named as the macro model for sign-off.
     - ``signoff run --only design,bench`` and gate-level simulation at both levels
   * - S1
     - A posted write that the reorder queue never delivers stays in the window, so every later delivery of its TC is flagged as an ordering violation.
     - high
     - A per-port flush (FLUSH register, ``cfg_flush``) clears the window, count, tag-table bits and allocation queue and starts recovery. A descriptor with ``dlv_discard`` set releases its entry without a check.
     - ``tlc_port_tb +test=flush``, message model run
   * - S2
     - A completion carrying another requester ID or other tag bits 9:7 for a valid tag subtracted its bytes, so the request's own completions then failed.
     - high
     - Reported as completion ID or attribute mismatch and the entry is left unchanged. A TC, RO or NS mismatch alone updates the entry. Slot 1's operand is selected by slot 0's ID match.
     - ``tlc_port_tb +test=review``, pipeline model fault run
   * - S3
     - A duplicate of the last completion one to three beats behind it read the valid bit before the clear landed and was checked against the ended request.
     - medium
     - Every event that ends a request is forwarded from cycles 4, 5 and 6 as a cleared valid state.
     - ``tlc_port_tb +test=review``, pipeline model fault run
   * - S4
     - A request burst at two a cycle while both write ports carry write-backs filled a 16-entry queue in 8 cycles.
     - medium
     - The queue holds 64 requests, which overflows only after more than 32 such cycles.
     - ``tlc_port_tb +test=overflow``
   * - S5
     - Tags are 10 bits, but the table is indexed by bits 6:0, so two requests differing only above bit 6 shared an entry.
     - high
     - The entry keeps tag[9:7] and cycle 3 compares it. A request whose entry is still valid is reported as tracking overflow and replaces the entry.
     - ``tlc_port_tb +test=review``, message model run
   * - S6
     - A request written just before a tick timed out at the scan's read ``cfg_timeout`` - 1 ticks after it was written, a tick earlier than the interface document stated. With ``cfg_tick_div`` = 3 and ``cfg_timeout`` = 2, allowed by the old rule, completions 12 cycles after their requests were reported as unexpected.
     - medium
     - The interface document gives the timeout's real range, and the settings rule is now (``cfg_timeout`` - 1) x (``cfg_tick_div`` + 1) of at least 8 cycles, with ``cfg_timeout`` at least 2. The RTL is unchanged, because the partition had been routed when this was found.
     - ``privet_tlc_tb +test=timeout`` keeps its lower bound at ``cfg_timeout`` - 1 ticks. The two settings that showed the miss were run outside the committed bench.
   * - F1
     - With partitions of 85.968 um and channels of 4.32 um, the partition pitch is 90.288 um, which is no multiple of the 5.4 um strap pitch. One channel then gets no strap of one net from the core pattern, so the rails, taps and repeaters in it float.
     - high
     - Every channel with rows gets a strap pair of each net of its own, placed from the channel's edges.
     - ``check_power_grid`` in the pdn stage, the ``grid`` item of ``signoff run`` at the top, and the top's floorplan check, which looks for a strap pair in each channel
   * - F2
     - The revision kept the top grid of the first pass, which dropped 20.9 mV on VDD and 25.2 mV on VSS. The top's share of the limit is 2.0%, 12.6 mV at 0.63 V, so VSS would miss by a factor of two.
     - high
     - The top's M7, M8 and M9 straps and the via arrays onto the partitions' M6 pins are derived in the specification for half the drop, and the drop is estimated on the placed top before it is routed.
     - ``power`` and ``ir`` of ``signoff run`` at the top, and the drop estimate of the placed top
   * - F3
     - The views give the partition's clock insertion as 235 to 296 ps at SS, while its flops are clocked at 300 to 350 ps. A top balanced to the views leaves its own flops 55 to 65 ps early, and the receive and request inputs, whose top path is only a port buffer and strip wire of about 11 ps at FF, then miss hold.
     - high
     - The top balances to the routed partition's own mean clock arrival at its registers, written with the views for each corner. Receive and request hold is timed flat at FF, and the south strip may hold their hold buffers.
     - flat timing of the routed levels at SS and FF across every partition edge, and the top's hold at FF in ``signoff run``
   * - F4
     - An area limit of 113,000 um2 with the ratio held to 1.58 to 1.62 left the channels and strips about 4.3 um of growth in all, while the congestion of the soft-channel trial had not been located. Channels of 5.184 um already give 1.625:1.
     - medium
     - The die may take up to 115,000 um2, and a wider channel comes with a narrower, taller partition (channels of 8.64 um give partitions of about 84.3 x 233.7 um and a die of about 427.7 x 267.3 um).
     - the ``goals`` item of ``signoff run`` at the top, and the channel widths of the floorplan check
