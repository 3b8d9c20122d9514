Privet-TLC interfaces
=====================

Privet-TLC watches four PCIe root ports. Each port has one partition, ``tlc_port``, which checks the completions that the port receives against the non-posted requests that it sends, and checks the order in which the reorder queue delivers posted requests and completions. The top level, ``privet_tlc``, holds the four partitions, the header log, the counters and configuration registers, the register port and the RAS lines. This document states what is seen at the ports and registers of both levels. The rules of the PCI Express Base Specification (Completion Rules and Transaction Ordering sections) are assumed and not repeated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (``func``)
     - period (``shift``)
     - domain
   * - core clock
     - ``clk``
     - 1.000 ns
     - 10.000 ns
     - everything but the register port's own side
   * - register clock
     - ``csr_clk``
     - 10.000 ns
     - 10.000 ns
     - register bridge, ``csr_*`` ports, scan chain 8

The two clocks are asynchronous. ``rst_n`` and ``csr_rst_n`` are active low and asynchronous at the top's pins. Each is synchronized into its own domain by two flip-flops. The core reset from its synchronizer also clears the two flip-flops of the register bridge's acknowledge synchronizer at once, and every other flip-flop of the design is reset synchronously.

Top-level ports (``privet_tlc``)
--------------------------------

``<p>`` is the port number, 0 to 3. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``csr_clk``
     - in
     - 1
     -
     - register clock
   * - ``csr_rst_n``
     - in
     - 1
     -
     - register-port reset, active low, asynchronous
   * - ``rx<p>_valid``
     - in
     - 1
     - ``clk``
     - receive beat valid
   * - ``rx<p>_data``
     - in
     - 512
     - ``clk``
     - receive beat, dword 0 in bits 31:0
   * - ``rx<p>_sop``
     - in
     - 2
     - ``clk``
     - a TLP starts in slot 0 (bit 0) or slot 1 (bit 1) of this beat
   * - ``rx<p>_sop_dw``
     - in
     - 8
     - ``clk``
     - start dword of each slot's TLP, slot 0 in bits 3:0, slot 1 in bits 7:4
   * - ``rx<p>_seq``
     - in
     - 32
     - ``clk``
     - arrival sequence number of each slot's TLP, slot 0 in bits 15:0
   * - ``req<p>_valid``
     - in
     - 2
     - ``clk``
     - an outbound non-posted request header in slot 0 or 1
   * - ``req<p>_hdr``
     - in
     - 256
     - ``clk``
     - two 4-dword request headers, slot 0 in bits 127:0
   * - ``dlv<p>_valid``
     - in
     - 2
     - ``clk``
     - a delivery descriptor in slot 0 or 1 (slot 0 is delivered first)
   * - ``dlv<p>_seq``
     - in
     - 32
     - ``clk``
     - arrival sequence number of each delivered TLP, slot 0 in bits 15:0
   * - ``dlv<p>_kind``
     - in
     - 4
     - ``clk``
     - kind of each delivered TLP, 2 bits per slot (see Delivery descriptors)
   * - ``dlv<p>_tc``
     - in
     - 6
     - ``clk``
     - traffic class, 3 bits per slot
   * - ``dlv<p>_ro``
     - in
     - 2
     - ``clk``
     - relaxed-ordering attribute, one bit per slot
   * - ``dlv<p>_ido``
     - in
     - 2
     - ``clk``
     - ID-based-ordering attribute, one bit per slot
   * - ``dlv<p>_id``
     - in
     - 32
     - ``clk``
     - requester ID of a posted request or completer ID of a completion, slot 0 in bits 15:0
   * - ``dlv<p>_discard``
     - in
     - 2
     - ``clk``
     - the descriptor in this slot reports a TLP that was discarded, not delivered
   * - ``csr_req``
     - in
     - 1
     - ``csr_clk``
     - register request, held with ``csr_we``, ``csr_addr`` and ``csr_wdata`` until ``csr_ack``
   * - ``csr_we``
     - in
     - 1
     - ``csr_clk``
     - write (1) or read (0)
   * - ``csr_addr``
     - in
     - 16
     - ``csr_clk``
     - byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - in
     - 32
     - ``csr_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``csr_clk``
     - one-cycle acknowledge
   * - ``csr_err``
     - out
     - 1
     - ``csr_clk``
     - error flag, valid with ``csr_ack``
   * - ``csr_rdata``
     - out
     - 32
     - ``csr_clk``
     - read data, valid with ``csr_ack``
   * - ``ras_fatal``
     - out
     - 1
     - ``clk``
     - fatal RAS level
   * - ``ras_nonfatal``
     - out
     - 1
     - ``clk``
     - non-fatal RAS level
   * - ``ras_corrected``
     - out
     - 1
     - ``clk``
     - corrected RAS level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``csr_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

Partition ports (``tlc_port``)
------------------------------

The partition is hardened once and placed four times. Every input is registered at the partition's edge and every output comes from a register, with the exception of ``scan_en`` and the scan chains.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst``
     - in
     - 1
     - north
     - synchronous reset, active high, from the top's reset pipeline
   * - ``rx_valid``, ``rx_data``, ``rx_sop``, ``rx_sop_dw``, ``rx_seq``
     - in
     - 1, 512, 2, 8, 32
     - south
     - receive stream, as ``rx<p>_*``
   * - ``req_valid``, ``req_hdr``
     - in
     - 2, 256
     - south
     - request headers, as ``req<p>_*``
   * - ``dlv_valid``, ``dlv_seq``, ``dlv_kind``, ``dlv_tc``, ``dlv_ro``, ``dlv_ido``, ``dlv_id``, ``dlv_discard``
     - in
     - 2, 32, 4, 6, 2, 2, 32, 2
     - north
     - delivery descriptors, as ``dlv<p>_*``, one cycle later
   * - ``cfg_port``
     - in
     - 2
     - north
     - port number written into records (static)
   * - ``cfg_tick_div``
     - in
     - 16
     - north
     - timeout tick period less one, in cycles
   * - ``cfg_timeout``
     - in
     - 8
     - north
     - completion timeout limit, in ticks
   * - ``cfg_flush``
     - in
     - 1
     - north
     - one-cycle pulse that flushes the port
   * - ``evt_count``
     - out
     - 56
     - north
     - event increments of this cycle, 4 bits per counter, counter ``c`` in bits ``4c+3:4c``
   * - ``evt_incomplete``
     - out
     - 1
     - north
     - ordering results are incomplete (dropped-posted count above zero)
   * - ``evt_recovery``
     - out
     - 1
     - north
     - the port is in its recovery period
   * - ``rec_valid``
     - out
     - 1
     - north
     - record bus word valid
   * - ``rec_first``
     - out
     - 1
     - north
     - this word is word 0 of a record
   * - ``rec_data``
     - out
     - 32
     - north
     - record bus word
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs (tied low in the RTL, connected when scan is inserted)

Receive stream
--------------

A beat is taken when ``rx_valid`` is 1. Each beat carries up to two TLP starts. Slot 0 is the earlier TLP when both slots are used. Either slot may be used alone, here and on the request and delivery interfaces. A slot's TLP starts at dword ``rx_sop_dw`` of the beat, and its whole header must lie inside the beat. Header dwords are carried with PCIe byte 0 in bits 31:24, so the first dword holds Fmt in bits 31:29, Type in 28:24, T9 in 23, TC in 22:20, T8 in 19, Attr[2] (IDO) in 18, TD in 15, EP in 14, Attr[1] (RO) in 13, Attr[0] (NS) in 12 and Length in 9:0. The TLP kinds are decoded from Fmt and Type.

.. list-table::
   :header-rows: 1

   * - Fmt
     - Type
     - kind
     - header dwords
     - handling
   * - 000, 001
     - 0000x
     - memory read request
     - 3, 4
     - ignored
   * - 010, 011
     - 00000
     - memory write
     - 3, 4
     - posted, entered into the ordering window
   * - 001, 011
     - 10rrr
     - message
     - 4
     - posted, entered into the ordering window
   * - 000, 010
     - 00010, 00100, 00101
     - I/O or configuration request
     - 3
     - ignored
   * - 010, 011
     - 01100, 01101, 01110
     - AtomicOp request
     - 3, 4
     - ignored
   * - 000, 010
     - 01010, 01011
     - completion
     - 3
     - checked against the tag table
   * - any other
     -
     -
     -
     - malformed

A slot is malformed when its Fmt and Type are not listed above (TLP prefixes included), or when its start dword plus its header length exceeds 16. A malformed slot is reported and not checked further. A TLP that starts in a beat never continues a header into the next beat, so the receive buffer reports such a header as its own error and Privet-TLC reports it as malformed.

The arrival sequence number of each slot (``rx_seq``) is assigned by the receive buffer in arrival order, modulo 65536. Ages are compared as 16-bit differences, which is correct while no undelivered TLP is more than 32,767 starts older than the newest start.

Request headers
---------------

``req_valid[s]`` marks a 4-dword request header in ``req_hdr`` (slot 0 in bits 127:0, dword 0 of the header in bits 31:0 of the slot). Slot 0 is the earlier request. Only the non-posted kinds below are tracked. Other headers on this interface are ignored and not counted.

The 10-bit tag is {T9, T8, dword 1 bits 15:8}. The requester ID is dword 1 bits 31:16, the first and last byte enables are dword 1 bits 3:0 and 7:4, and the address bits 6:2 are taken from dword 2 (3-dword header) or dword 3 (4-dword header).

.. list-table::
   :header-rows: 1

   * - request
     - expected byte count
     - expected lower address
   * - memory read (also locked), length 1
     - from the first byte enables: 4 for 1xx1, 3 for 01x1 and 1x10, 2 for 0011, 0110 and 1100, 1 for a single byte and for 0000
     - address bits 6:2, then bits 1:0 of the first enabled byte (00 for 0000)
   * - memory read, length above 1
     - 4 x length, less the disabled bytes below the first enabled byte of the first dword and above the last enabled byte of the last dword
     - as for length 1
   * - I/O or configuration read or write
     - 4
     - 0
   * - FetchAdd, Swap
     - 4 x length
     - 0
   * - CAS
     - 2 x length
     - 0

A length field of 0 means 1024 dwords. The table entry is selected by tag bits 6:0, so the root port must never have two requests outstanding whose tags agree in bits 6:0. A request whose entry is still valid when it is written is reported as a tracking overflow and replaces the entry.

A request is written into the tag table through a write lane that carries no write-back in that cycle. Completions that leave their entry unchanged or end it take no write lane. Otherwise it waits in the allocation queue of 64 requests, in arrival order. A request that finds the queue full is not entered: its tag is marked untracked and a tracking overflow is reported. A completion whose beat is presented at least 8 cycles after its request header, with the allocation queue empty, is checked against that request. A completion for a request that still waits in the queue is reported as unexpected, so the root port's shortest round trip must exceed the longest queue wait that its traffic causes. A request presented in the same cycle as, or after, the beat that carries the last completion of an earlier use of its tag is entered, and that completion's clear never removes it.

Completion checks
-----------------

Each completion is checked against the entry of its tag. The completion's status is dword 1 bits 15:13, its byte count is dword 1 bits 11:0 (0 means 4096), its requester ID is dword 2 bits 31:16 and its lower address is dword 2 bits 6:0. A completion with data (CplD) carries min(byte count, 4 x length - lower address[1:0]) bytes. A completion without data carries none and ends its request.

Exactly one class is reported for a failing completion, the first that applies in this order. The entry is updated as the last column states.

.. list-table::
   :header-rows: 1

   * - order
     - condition
     - class
     - entry
   * - 1
     - the entry is not valid
     - unexpected completion
     - unchanged
   * - 2
     - requester ID or tag bits 9:7 differ from the request's
     - completion ID or attribute mismatch
     - unchanged
   * - 3
     - TC, RO or NS differ from the request's (IDO is not compared)
     - completion ID or attribute mismatch
     - updated as below
   * - 4
     - status is not successful completion (000)
     - unsuccessful status
     - request ended
   * - 5
     - the completion carries more bytes than remain
     - completion overrun
     - request ended
   * - 6
     - byte count differs from the remaining count
     - byte-count mismatch
     - updated as below
   * - 7
     - lower address differs from the expected lower address
     - lower-address mismatch
     - updated as below

An update subtracts the bytes carried from the remaining count and adds them to the expected lower address, modulo 128. A request ends when its remaining count reaches zero, or when a completion without data arrives. An ended request's entry is no longer valid. When both slots of a beat carry completions for one tag, slot 0 is checked first and slot 1 is checked against the entry as slot 0 leaves it.

Completions are not flagged in two cases, and are then counted as completions only. A completion to an untracked tag is not flagged, and if it ends its request by its own fields (no data, unsuccessful status, or a byte count no larger than the bytes it carries) the untracked mark is cleared. During the recovery period, a completion to a tag that has not been written since the reset or flush is not flagged.

Completion timeout
------------------

A tick is ``cfg_tick_div`` + 1 cycles. Each entry keeps the 8-bit tick count at which it was written. The scan visits one tag a cycle and each tag every 128 cycles, in an order that is free. A valid entry times out when the ticks since it was written reach ``cfg_timeout``. The entry is then cleared and a completion timeout is reported. Because a request can be written just before a tick, the scan reads a timed-out tag between ``cfg_timeout`` - 1 ticks and ``cfg_timeout`` ticks plus 128 cycles after the request was written. An allocation to the same tag in the same cycle wins over the timeout clear. A request written while a timeout of its tag is under way is reported either as a tracking overflow or by that timeout, never both, and its entry is kept. An untracked mark is cleared silently at its timeout. ``cfg_timeout`` must be at least 2, (``cfg_timeout`` - 1) x (``cfg_tick_div`` + 1) must be at least 8 cycles, and (256 - ``cfg_timeout``) x (``cfg_tick_div`` + 1) must be at least 256 cycles. The limit should be no longer than the root port's own completion timeout, because a tag that the root port reissues after its own timeout is otherwise reported as a tracking overflow.

Delivery descriptors and ordering
---------------------------------

``dlv_kind`` codes each delivered TLP: 0 posted request, 1 read completion, 2 I/O or configuration write completion, 3 non-posted request. A TLP is delivered no earlier than 8 cycles after the beat that carries its header, at the pins of either level. Every received posted request is entered into the ordering window with its sequence number, requester ID and TC. Each delivery slot is handled in slot order, and slot 0's release of its entry happens before slot 1 is checked.

A delivered posted request or read completion X is an ordering violation when a valid window entry E, other than X's own, has X's TC, is older than X (X's sequence number less E's is between 1 and 32,767 modulo 65536), X has no relaxed-ordering attribute, and not (X has ID-based ordering and E's requester ID differs from X's ID). I/O and configuration write completions and non-posted requests are not checked. A delivered posted request then releases its own entry. If it has none, the dropped-posted count is decremented while above zero. Otherwise it is reported as an ordering violation, unless the port is in its recovery period. At most one violation is reported for each delivery.

A descriptor with ``dlv_discard`` set reports a TLP that the reorder queue discarded, and is never checked. A discarded posted request releases the entry with its sequence number, or, when there is none, decrements the dropped-posted count while above zero. A discard of any other kind changes nothing but the delivery count.

A posted request that finds the window full is not entered. The dropped-posted count is incremented and a tracking overflow is reported. Ordering results are marked incomplete (``evt_incomplete``, and bit 7 of a record's word 0) while the count is above zero. The window holds ``PW_WINDOW`` entries, 16 in this design. At two posted starts a beat it covers ``PW_WINDOW``/2 cycles from arrival to delivery at the top's pins, and ``PW_WINDOW``/2 + 1 at the partition's.

Reset, flush and recovery
-------------------------

The partition samples ``rst`` into a register. Let edge A be the first rising edge of ``clk`` at which ``rst`` is sampled low. Inputs captured at edge A + 1 and later are observed. The cycle stamp counts edges from A, so a beat captured at edge A + k has arrival stamp k.

A reset clears the ordering window, the dropped-posted count, the tag table's valid, untracked and written-since-reset bits, the allocation queue, the record queue and the cycle stamp. A one-cycle ``cfg_flush`` pulse does the same except for the cycle stamp and the record queue. Beats and descriptors presented within 8 cycles after a flush may be handled either way, as may a beat presented one cycle before a flush, and a descriptor or request presented with it.

A recovery period starts after every reset and flush and lasts ``cfg_timeout`` ticks, to within one tick. During it, completions to tags not written since then and delivered posted requests that miss the window are counted but not flagged, because their requests and entries may predate the reset. A posted request that misses the window during recovery and is older than the first posted request entered since the reset or flush was received before it, so it leaves the dropped-posted count unchanged. ``evt_recovery`` is 1 during the period.

Events and counters
-------------------

``evt_count`` carries, for each counter, the number of events of one cycle (0 to 15). The top adds the fields into its 32-bit counters. Every event is counted, whether or not its record is kept.

.. list-table::
   :header-rows: 1

   * - counter
     - name
     - counts
   * - 0
     - unexpected completion
     - class 0 reports
   * - 1
     - completion ID or attribute mismatch
     - class 1 reports
   * - 2
     - unsuccessful status
     - class 2 reports
   * - 3
     - byte-count mismatch
     - class 3 reports
   * - 4
     - lower-address mismatch
     - class 4 reports
   * - 5
     - completion overrun
     - class 5 reports
   * - 6
     - completion timeout
     - class 6 reports
   * - 7
     - ordering violation
     - class 7 reports
   * - 8
     - malformed header
     - class 8 reports
   * - 9
     - tracking overflow
     - requests not entered, requests that replaced a valid entry, posted requests not entered, and records dropped
   * - 10
     - completions
     - every well-formed completion received
   * - 11
     - posted requests
     - every well-formed posted request received
   * - 12
     - deliveries
     - every valid delivery slot, discards included
   * - 13
     - requests
     - every tracked request header

Records
-------

Each report forms a record of eight 32-bit words. Reports decided in one cycle are offered to the record queue in this order: completion lane 0, completion lane 1, delivery slot 0, delivery slot 1, timeout, malformed slot 0, malformed slot 1, request overflow slot 0, request overflow slot 1, posted overflow slot 0, posted overflow slot 1. The queue takes at most one record a cycle, and holds four. A record that is not taken is dropped and counted as a tracking overflow, with no record of its own. The record bus sends one word a cycle from word 0 to word 7, with ``rec_first`` on word 0, and records may follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0
     - 3:0
     - class (counter number 0 to 9)
   * - 0
     - 5:4
     - port (``cfg_port``)
   * - 0
     - 6
     - lane or slot (0 for a timeout)
   * - 0
     - 7
     - ordering results incomplete
   * - 0
     - 15:8
     - zero
   * - 0
     - 31:16
     - the tag (completion classes, timeout, request overflow), or the sequence number (ordering, malformed, posted overflow)
   * - 1
     - 31:0
     - expected values: remaining count in 12:0 and expected lower address in 19:13 for completion classes 1 to 5 (zero for class 0); for an ordering violation, one violating entry's sequence number in 15:0 and requester ID in 31:16 (which entry is free; zero for a posted request that is missing from the window and passes no entry); zero otherwise
   * - 2
     - 31:0
     - arrival stamp: of the beat, the descriptor or the request, or the scan cycle for a timeout
   * - 3
     - 31:0
     - verdict stamp
   * - 4 to 7
     - 31:0
     - the four header dwords from the TLP's start dword (zero beyond the beat) for completion, malformed and posted overflow records, the request header for request overflow records; for an ordering violation word 4 holds the descriptor (ID in 15:0, TC in 18:16, kind in 20:19, RO in 21, IDO in 22) and words 5 to 7 are zero; zero for a timeout

The verdict stamp is the stamp of the cycle in which the report is offered to the queue. It follows the arrival stamp by a fixed number of cycles for each kind of report.

.. list-table::
   :header-rows: 1

   * - report
     - arrival stamp
     - verdict stamp
   * - completion classes 0 to 5, malformed header
     - the beat's
     - arrival + 5
   * - ordering violation
     - the descriptor's
     - arrival + 2
   * - posted request not entered
     - the beat's
     - arrival + 3
   * - request not entered or replacing a valid entry
     - the request header's
     - arrival + 6
   * - completion timeout
     - the cycle in which the scan reads the tag
     - arrival + 2

Offered to an empty queue in cycle n, a record's word 0 is on ``rec_data`` in cycle n + 2. ``rec_data`` is 0 while ``rec_valid`` is 0. A record keeps its place in the queue until its word 7 is loaded into the bus register.

A beat's TLPs appear in counters 10 and 11 of ``evt_count`` in the cycle whose stamp is arrival + 6, a descriptor in counter 12 at arrival + 1, a request in counter 13 at arrival + 7, and a report in its class counter in the cycle after it is offered. Counter 13 counts every tracked request header, entered or not. A request is written into the tag table at arrival + 5 if a write lane is free, and whether its entry is still valid is judged then. A read longer than one dword whose first or last byte enables are 0000 has nothing subtracted for them.

Register port
-------------

A request is presented with ``csr_req`` = 1 and held, with ``csr_we``, ``csr_addr`` and ``csr_wdata`` unchanged, until the cycle in which ``csr_ack`` is 1. ``csr_ack`` is 1 for exactly one ``csr_clk`` cycle, with ``csr_rdata`` (reads) and ``csr_err``. The request may still be on the pins at the edge that ends the acknowledge cycle, and is not taken again there. In the cycle after ``csr_ack`` the requester may remove the request or present the next one, which is acknowledged no earlier than after the bridge's handshake with the core side has returned to idle. Each access crosses to the core clock and back, so an access takes about five ``csr_clk`` cycles.

``csr_err`` is 1 for an address that is not mapped and for a write to a read-only register. Such a write changes nothing, and such a read returns 0.

Registers
---------

Addresses are byte addresses. Reset values are those after a ``clk`` reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x544C0100
     - block identifier
   * - 0x0008
     - TICK_DIV
     - RW
     - 0x000003FF
     - bits 15:0: timeout tick period less one, in cycles
   * - 0x000C
     - TIMEOUT
     - RW
     - 0x00000032
     - bits 7:0: completion timeout limit, in ticks
   * - 0x0010
     - SEVERITY
     - RW
     - 0x0007AAAA
     - bits 2c+1:2c: RAS severity of class c (0 none, 1 corrected, 2 non-fatal, 3 fatal)
   * - 0x0014
     - MASK
     - RW
     - 0x00000000
     - bit c: class c is neither logged nor raises RAS; it is still counted
   * - 0x0018
     - FLUSH
     - WO
     - 0
     - bit p: flush port p (reads return 0 without error)
   * - 0x0020 + 4p
     - STATUS_P<p>
     - RW1C
     - 0
     - bit c (9:0): a report of class c was seen and not masked; bit 16: ordering results incomplete (RO); bit 17: recovery period (RO, 1 after a reset until the period ends)
   * - 0x0030
     - LOG_COUNT
     - RO
     - 0
     - bits 8:0: records held (0 to 256)
   * - 0x0034
     - LOG_OVERFLOW
     - RO
     - 0
     - records lost because the log was full, saturating
   * - 0x0038
     - LOG_CLEAR
     - WO
     - 0
     - bit 0: empty the log and clear LOG_OVERFLOW (reads return 0 without error)
   * - 0x0100 + 0x40p + 4c
     - COUNT_P<p>_<c>
     - RO, write clears
     - 0
     - counter c (0 to 13) of port p, saturating at 0xFFFFFFFF; a write of any value clears it without error
   * - 0x2000 + 32r + 4w
     - LOG_<r>_<w>
     - RO
     - undefined
     - word w (0 to 7) of log record r (0 to 255)

The header log keeps the first 256 unmasked records after a reset or a clear, in the order their last words arrive at the top. The log takes a record, and LOG_COUNT or LOG_OVERFLOW counts it, at most 6 cycles after its word 7 leaves its partition. Records of different ports that complete in the same cycle are written in an order that is free. A class's mask is applied when the record's last word arrives. Counters and STATUS bits change three cycles after the partition's ``evt_count``, and a STATUS bit is set when counter c of its port increments while class c is not masked. Write data bits outside a register's fields are ignored and read back as 0, and ``csr_rdata`` is 0 on a write's acknowledge. An unmasked record that arrives while the log is full increments LOG_OVERFLOW. A log entry at or above LOG_COUNT reads an undefined value.

Where two requests meet on one register, the outcome is fixed. A counter clear and an increment in the same cycle leave the counter at 0. A status bit's clear and a new report of its class in the same cycle leave the bit set. A log clear and a record arriving in the same cycle leave the log empty, and that record is lost without being counted. A flush and a beat of that port in the same cycle are covered by the flush rule above.

RAS lines
---------

``ras_fatal``, ``ras_nonfatal`` and ``ras_corrected`` are levels, registered at the pins. Each is 1 while any port's STATUS bit of a class whose SEVERITY is 3, 2 or 1, respectively, is set. MASK acts on what sets a STATUS bit, so masking a class does not lower a line whose bit is already set. A change of TICK_DIV or TIMEOUT applies to a recovery period already running. A line follows its STATUS bits two cycles later, so it rises 5 cycles after the ``evt_count`` that sets one of them. Clearing the status bits lowers the line two cycles later.

Resets at the top
-----------------

Edge 1 is the first rising edge of ``clk`` at which ``rst_n`` is sampled high. The core side leaves reset after edge 3, and each partition's ``rst`` falls after edge 4. The first ``rx<p>`` and ``req<p>`` beats observed are those captured at edge 6, and the first ``dlv<p>`` descriptors observed are those captured at edge 5. A ``clk`` reset alone clears configuration, counters, status, the log and every partition, and leaves the core side of the register bridge idle.

Edge 1 of ``csr_clk`` is likewise the first at which ``csr_rst_n`` is sampled high. The register side leaves reset after edge 2, and the first request observed is one held at edge 3.

A register request is acknowledged only while the core side is out of reset. A request that is pending when ``rst_n`` is asserted is held, and performed after the core side leaves reset. This holds for reads and writes and for a reset of any length, except when ``rst_n`` falls within about 0.5 ns before the ``csr_clk`` edge that would raise ``csr_ack``, or at that edge (0.42 ns from ``rst_n`` to the setup time of the reply logic at SS, estimated on the placed top of trial-19). In that interval the register side samples the end of the access as the reset clears it, and the outcome is not defined. A read acknowledged just before a ``clk`` reset returns the value that was read, because the bridge's held read data has no reset. A ``csr_clk`` reset alone drops a pending request without an acknowledge. The core side completes its handshake, so a write that reached the core side before that reset is performed. With ``scan_mode`` = 1 the reset synchronizers are bypassed and the reset pins act directly.
