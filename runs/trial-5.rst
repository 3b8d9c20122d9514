Trial 5: the top's clock structure, the partition's gate-level runs and the top's layout
========================================================================================

Trial 5 keeps the partition's trial-4 layout and RTL. It changes the partition's testbench, the top's clock structure and hold repair, and the ECO stage, and carries the top to GDS on the routed partition's views.

Gate-level simulation of the partition
--------------------------------------

Every ``gatesim`` run failed on the partition's final netlist in trial 4, from every start, while it passed on the synthesized netlist. The first flop to differ between the two netlists was ``u_rx_extract.beat_valid``, one cycle late on the first beat after reset. The testbench wrote its input pins from a class method after the falling edge, and Verilator re-evaluates the gates that read such a pin only at the next clock edge, after the flops have sampled them. In the final netlist each scan flop reads its D input twice (functional path and scan mux), so Verilator keeps D as a separate variable and the flop takes the old value. Five nets of the form ``~reset_q & valid`` were affected (``rx_valid``, ``req_valid`` for both halves, ``dlv_valid`` for both lanes). Icarus gives the right result on the same code, and the logic of the two netlists is the same gate for gate.

The bench now drives its pins from a module-level ``always`` block on an event that the class triggers. With that change every ``gatesim`` run passes on both netlists from every start, so power and IR drop were computed for the first time:

::

    PASS  gatesim      20 of 20 items passed
    power total pass 45.23 mW on the run test=workload, mode func, corner SS
    ir drop/VDD pass 0.45286 % (at most 1.5), 2.85 mV
    ir drop/VSS pass 0.59524 % (at most 1.5), 3.75 mV
    SIGNOFF OPEN tlc_port (not signed off): 26 passed; open: slack, electrical

The power and IR figures are estimates, because the regfile macros have typical views only.

The top's clock structure
-------------------------

In trial 4 the top's tree spread its flops over some 400 ps, and the log SRAMs sat on a macro tree of their own about 200 ps after the flops that drive their inputs. The top's flops lie in a strip along the north edge (1,271 clock sinks at placement), a column on the east side (86) and a few in the west (20) and south (28) channels. One tree over all of them put branch points over the partitions, from where legalization moved them to the die's edge, which left leaf wires of 200 um.

The clock script now builds one tree a region, each from a tap at the centre of its sinks, names every gated net to the tree builder, and balances the partitions' trunk and the four regions with delay cells ahead of each group's entry until every group is within half a delay cell of the group that was latest at the start. Each log SRAM's clock gate is taken off the clock before the tree is built and hung afterwards on the ungated tree net at which the SRAM clock comes closest to 30 ps ahead of its launching flops. The tree is legalized before timing repair: when legalization came after the repair, the log's gated read-clock leaves stretched to 130 ps of wire and 400 ps of slew at FF, and hold missed by 265 ps at the read-data flops though the repair had reported +6 ps.

.. list-table:: the top after its clock tree, SS setup and FF hold, estimated parasitics
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - hold buffers
   * - trial 4 (one tree, partitions' views from their tree)
     - -154.8
     - -107.3
     - 4,557
   * - one tree a region, SRAM gates hung (trial-4 placement)
     - +43.4
     - +0.9
     - 1,890
   * - as above, routed partition's views, tree legalized before repair
     - +0.9
     - +4.4
     - 1,957

On the routed partition's views the groups settled at 661 to 682 ps at SS after 42 delay cells, and the SRAM clocks at 614 and 667 ps against their launching flops' 638 and 678 ps.

Hold repair at global route
---------------------------

With the tree legal, global routing's parasitics took up to 37 ps of hold slack off the paths into the partitions' inputs (``u_port3/req_hdr``, -43.4 ps against -6.5 ps on the placement estimate), and 2,471 endpoints missed hold. Repair with the router's incremental updates legalized twelve times in 25 minutes and was stopped. The top now repairs hold at the clock tree with a 40 ps margin and not at global route.

The ECO stage
-------------

A detailed route of the unchanged routed partition in a new session stopped with DRT-1231 (no access point) on ``u_req_intake.g_half[0].g_entry[23].stored_word[40]$_DFF_P_/D``, a pin that the ECO had not touched, after 20% of its first pass. With the nets of cells beside each edit cleared as well, the same first pass reached 903,250 violations at 30%. A new session's pin access does not match the existing wires, so the ECO stage now clears every signal net's wires, keeps the guides, and routes the whole block again after its edits (53 hold buffers and 8 drivers sized up for slew on the partition).

That layout of the partition routed with no violation in the router's own check (2 hours 7 minutes on 6 threads). Its extracted timing was +8.5 ps setup and -0.3 ps hold, with 3 pins over the slew limit. Its whole ``signoff run``, however, failed ``routing`` (8,567 corner-spacing and 15 end-of-line errors), ``drc`` (11,723, most of them V1.M2.EN.2, the M2 enclosure of V1) and ``lvs`` (16 shapes missing from the GDS). The cause was not found; pin access that a new session computes again, against wires and vias kept from the first route, is the first suspect. The final stage therefore takes both levels from their detailed route again, and ``make eco`` with ``FINAL_FROM=5_eco`` is run by hand only.

The top's routing
-----------------

The top was routed on the routed partition's views with no violation in the router's check (1 hour 3 minutes on 8 threads, 12.1 GB), with 27,331 cells after routing, 0.7% of them SLVT. Its extracted timing in the route stage's report was -83.8 ps setup (TNS -0.77 ns) and -128.0 ps hold. The first whole ``signoff run`` of the top was stopped by the loss of the machine before it ended. The checks that had reported by then: ``structure``, ``parasitics``, ``equiv`` and ``power`` passed; setup missed by 83.8 ps at 32 endpoints; hold missed by 127.75 ps at SS and 106.7 ps at FF (3,793 of 13,988 endpoints at FF, 236.8 ns in total), on the paths from the request and receive input ports into the partitions' inputs (worst ``req1_hdr[234]`` to ``u_port1/req_hdr[234]``); 115 pins were over the slew limit at SS (worst 857 ps at ``wire4220/A``); and the core-reset crossing was not listed under the name that synthesis gives the merged register (``log_reset``), which is fixed. The build folder was lost with the machine, so these figures are not recorded in ``runs/signoff.csv``; trial-6 rebuilt both levels from a clean checkout.
