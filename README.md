# Privet-TLC

Privet-TLC checks completions and transaction ordering for four PCIe Gen5 x16 root ports. Each port has a partition, `tlc_port`, that matches every completion against the outbound read it answers (tag, status, remaining byte count, lower address, attributes), checks on the reorder queue's delivery stream that no posted write or completion passes an earlier posted write against the PCIe ordering rules, and times out reads that are never completed. The top level, `privet_tlc`, places the partition four times and adds a 256-record header log, per-port counters, configuration behind an asynchronous register port, and the RAS lines. It is built on the ASAP7 kit for a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C).

![tlc_port of the 1.6:1 outline after detailed routing (trial-18), M2 to M4: the four regfile macros stand at the west and east edges of the middle band](runs/tlc_port_6_final.png)

![privet_tlc of release 1.1 after detailed routing, its ECO and its Vt-only pass (trial-22): the four partitions outlined and named, the log macros in the east column, the keep-out hatched, and the top's own cells coloured by unit](runs/privet_tlc_6_final.png)

The pictures are the partition of the 1.6:1 outline after detailed routing and fill, drawn by `make picture BLOCK=tlc_port PICTURE_STAGE=6_final PICTURE_LAYERS=OUTLINE:b8b8b8,M2:d8d8d8,M3:a8c4e8,M4:e8c890`, and the top after detailed routing and its ECO, drawn by `make picture BLOCK=privet_tlc PICTURE_STAGE=6_final`, the partition from trial-17, whose layout trial-18 repeated byte for byte, and the top of release 1.1 from trial-22.

Release 1.1, commit b2d430a (tag `v1.1`), is signed off at both levels, with every project check passing. Its run, trial-22, is `make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"` in a copy of trial-21's build folder, on clean checkouts of d9822d4, b9a0291 and 1f52660 in turn (the run was started again on each), whose partition stages kept trial-20's stamps. Then `signoff run --release` ran on each level on that build, from a clean checkout of b2d430a, which adds the run's record:

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS privet_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tlc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (--release)
    SIGNOFF PASS privet_tlc: 30 passed; not applicable: frozen, antenna, rebuilt, faults        (--release)

Each project check failed on its bad input. `make handoff THREADS=3` wrote both levels' views from that build (`doc/integration.rst`). Release 1.0, commit 505ce94 (tag `v1.0`, run trial-18, one uninterrupted `make signoff` from an empty build folder), is the release before it.

Since release 1.0, release 1.1 mends two faults of the RTL, keeps the kit's exclusions in hold repair, and changes the top's tree, margins and final stage:

* A completion-timeout record was written for a read that its last completion had ended, when the scan read the tag in the cycle after the completion's table read (8960fd4). The partition testbench's `scan_race` run catches it.
* A register access pending when `rst_n` fell could be acknowledged from before the reset, so a write was undone and a read returned the old value (2097b78). The core reset now clears the bridge's acknowledge synchronizer at once. The top testbench's `reset_access` run catches it.
* Hold repair no longer frees the kit's HB delay cells at either level (5edfa19). The partition's global placement keeps the 12 um beside its south pins at 35% density so that the hold buffers have room (a81d673).
* The top's tree moves the top's registers later together, until the receive and request inputs, which drive the partitions with no register at the top, meet hold at FF without hold buffers (9c311e0). Balanced at SS alone, those inputs took about four hold buffers each in the 6 um south strip, and the strip's global route overflowed (trial-19) or did not end (trial-20). In trial-22 the tree added six delay buffers to each tap, and no hold buffer stands in the south strip.
* The top's stage setup margins cover trial-21's losses with about a fifth to spare: placement 175 ps, tree 155 ps, global route 100 ps (d9822d4).
* Flat timing reads the constraints that the top's final stage writes, so that its port budgets count from the register that sign-off counts from (b9a0291).
* The top's final stage takes a Vt-only pass after its ECO (0b1a95e). The pass swaps for SLVT twins, first the drivers of pins that the ECO's reroute left over the slew limit, then the cells on paths under the 10 ps setup margin (1f52660). In trial-22 the reroute took `u_bridge.acknowledge` from +5.5 to -7.5 ps, and 14 swaps took the top to +55.2 ps.
* `tlc_sync_clear` has a file of its own (f22958a).

The RTL is frozen at commit 64e3faa except for those two mends, each made for a failing test.

## Targets and results

The figures come from trial-22, the run of release 1.1 (`runs/trial-22.rst`), whose partition is trial-20's layout (`runs/trial-20.rst`). Each row names its run. `runs/runs.rst` has the run table, and `runs/signoff.csv` holds both levels' figures from trial-22's `--record`. Figures that rest on the SRAM views, which are typical only, are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | met: setup +46.2 ps and hold +7.9 ps at the worst of 56,112 timed endpoints, both modes, every corner (hold +20.5 ps at SS, +16.1 ps at TT) | trial-20, signed off again in trial-22 |
| core clock, top | 1.0 GHz | met: setup +55.2 ps at SS, hold +5.8 ps at FF (+23.5 ps at SS, +18.9 ps at TT) at the worst of 28,149 timed endpoints, both modes, every corner, through the partitions' views; flat timing met as well (below) | trial-22 |
| partition placed worst setup slack (SS, scan, clock gates, 5% OCV, 30 ps uncertainty) | -50 ps or better | +110.0 ps placed, +74.8 ps after the tree, +60.8 ps at global route, +46.2 ps after the ECO, routed and signed off | trial-20 |
| top placed worst setup slack | -50 ps or better | +135.7 ps placed, +157.3 ps after the tree, +63.2 ps at global route, -13.1 ps routed and extracted, +5.5 ps after the ECO's edits, -7.5 ps routed again, +55.2 ps after the Vt-only pass, signed off | trial-22 |
| headers checked per cycle, each port | 2.0 | 2.000 (partition and top testbenches) | `signoff run`, `bench`, both levels |
| completion verdict | at most 7 cycles after its beat | 5 cycles | partition testbench |
| partition cells (`PW_WINDOW` = 16) | 25,000 planned (sign-off setting 50,000) | 57,951 at synthesis, of which 13,812 flops; 71,222 placed after routing and the ECO, with taps, scan, repair and 6,975 hold buffers | trial-20 |
| top cells | 12,000 planned (sign-off setting 24,000) | 18,852 at synthesis (17,712 logic cells); 33,513 placed after the ECO, of which 4,973 flops, with 8,125 hold buffers | trial-22 |
| partition starting utilization | 54% | 53.5% at the floorplan (85.968 x 229.23 um) | trial-20, `make check-floorplan` |
| outline | 1.58:1 to 1.62:1, die at most 115,000 um2, partition at most 19,900 um2 | die 423.52 x 262.83 um, 1.611:1, 111,315 um2; partition 19,706 um2; the first outline (1.699:1) missed the ratio | trial-22, `make check-floorplan` |
| partition routing, DRC, LVS | no violation; ASAP7: no class of error beyond a stock block's | 0 router violations; `routing`, `drc` (42 of the die's 207 windows) and `lvs` (no LVS deck in the kit: metal and vias traced to the cell pins) pass | trial-20, trial-22 |
| top routing, DRC, LVS | as above | 0 router violations after the ECO's detailed route; `routing`, `drc` (233 of the die's 1,161 windows) and `lvs` pass; worst signal slew 314.1 ps (`u_log.g_port[3].g_word[3].value[16]/SI`, driven by `u_port3`) at SS against 320, clock-pin slew 45.9 ps at TT against 60 | trial-22 |
| static IR drop | at most 3% per rail, 1.0% in the partition and 2.0% at the top | partition 0.55% (trial-20); top 1.07% on VDD (6.74 mV) and on VSS (6.73 mV) with its partitions' currents (trial-22); estimates, typical-only SRAM views | trial-20, trial-22 |
| power | reported | partition 46.48 mW at SS on the workload (trial-20); whole block 199.3 mW with its four partitions at 46.48 mW (trial-22); estimates | trial-20, trial-22 |
| mutants caught, partition | 85% of 30, 70% of 20 control | 100% and 95% | trial-20 |
| mutants caught, top | 85% of 30, 70% of 20 control | 100% and 85% | trial-22 |
| line and branch coverage | 90% each | partition 99.5% and 98.5% (trial-20), top 99.6% and 99.2% (trial-22) | CI fails under 90% |
| SLVT share | at most 32% of cells | partition 1.2% of 71,222 cells (trial-20), top 0.6% of 33,513 cells (trial-22) | `make check-vt` |
| RC correlation, routed partition | total within 5%, M2 to M6 within 10% | total +0.6%, worst layer M6 at -6.8% | `make rc-correlation`, trial-20, again in trial-22 |
| stage setup margins | each stage's margin covers what its worst 1% lose by sign-off | partition met: placement 110 ps against up to 103.5 ps, tree 75 against 43.5, global route 60 against 35.5, ECO 10 against 0 (trial-20). Top met: placement 175 ps against up to -0.6 ps, tree 155 against 84.8, global route 100 against 56.3, ECO 10 against 0 (trial-22), after the final Vt-only pass swapped 14 cells on the paths that had lost the most (Closed and open) | `make stage-margins` |
| flat timing across the hierarchy | both levels' netlists and parasitics in one timer, SS and FF | met: setup +44.2 ps inside the top and +108.5 ps across a partition's edge at SS; hold +5.2 ps inside the top and +7.2 ps across a partition's edge at FF; port budgets from the reference registers of the top's final constraints | `make flat-timing`, trial-22 |
| four-state simulation | no unknown control output after reset | both levels pass | `make four-state`, trial-22 |
| scan shift simulation | every chain shifts | partition 8 of 8 chains, routed (trial-20, again in trial-22); top 9 of 9 chains through the partitions (7,515 to 7,520 stages, and 70), routed (trial-22) | `scripts/scan_shift_sim` |

## Closed and open

Closed: the specification, interface document and review table (R1 to R15, S1 to S6, F1 to F4); the protocol models; the full RTL of both levels, frozen at 64e3faa except for the two mends above; both testbenches with their mutant and coverage bars; `PW_WINDOW` = 16; the 1.6:1 outline and its floorplan checks; scan chains stitched by clock gate; the top's clock spine and balance to the partitions' own clock arrival; the top grid; release 1.0 (trial-18); release 1.1, with both levels signed off, every project check passing, `signoff run --release` on each level and its hand-off views (trial-22).

Open (`runs/trial-22.rst`, `runs/trial-21.rst`, `runs/trial-20.rst`, `runs/trial-18.rst` and `runs/trial-17.rst` have the causes). `signoff/pending` lists each miss of a check with its figure, and is empty, since both levels pass the sign-off command and every project check passes on trial-22:

* The top's stage margins are covered on trial-22 only because the final Vt-only pass swapped 14 cells to SLVT on the paths that the ECO's reroute had left short. The estimates before routing still miss those paths by as much as trial-21 measured. On trial-22's first final stage, before the pass swapped for setup, `u_bridge.busy` and `u_bridge.acknowledge` lost 174.2 and 173.5 ps from the tree against its 155 ps margin. On trial-21, the log's overflow flops behind `log_reset` lost 146.3 ps from placement, mostly in wire: the reset's fan-out runs down the channel east of port 3 on M3, at about a third more resistance than the estimate takes. Neither the estimate nor the fan-out's routing has changed.
* The top's run is three starts in one build folder, on d9822d4, b9a0291 and 1f52660, with the partition's stages kept from trial-20. Release 1.1 has no uninterrupted `make signoff` from an empty build folder, as release 1.0 had.
* Most of the top's hold buffers stand on paths from its own input pins to its registers (on trial-21, 2,731 of 6,524 after global route), the delivery inputs among them. At the tree, `dlv0_discard[1]` took 11 BUFx2, because its register on the north-0 tap is clocked 94 ps after the budgets' reference register at FF (464.4 ps against 370.2 ps, trial-21). The tree balances its groups at SS, and the gated groups and the delay-buffered taps scale differently to FF. On trial-22 the alignment put six delay buffers on each tap where trial-21's had four, and the final database holds 8,125 hold buffers (trial-21: 6,559), none in the south strip; their classes were not counted.
* The partition's stages after its floorplan do not repeat byte for byte at a fixed thread count: from the same inputs on 12 threads, trial-20's placed database differed from trial-19's, and its global route gave +60.8 ps where trial-19's gave +61.4 ps. Its detailed route then missed hold by 1.0 ps at FF, which trial-19's had met by +0.2 ps; the ECO stage now repairs such a miss. Where the difference arises was not traced.
* The partitions' configuration inputs (`cfg_tick_div`, `cfg_timeout`) reach up to 801.5 ps of slew at SS at the partitions' pins (trial-22, `u_port0/cfg_tick_div[10]`, in the ECO's last slew round on the extracted layout before its reroute). The views carry no slew limit on their inputs, so neither the flow's repair nor sign-off judges them; flat timing covers the paths. Trial-17a gave the views' inputs the cells' 320 ps limit and met it at placement and global route (+84.4 ps at global route); it is not routed and not in the repository.
* Little room is left in two figures of the top (trial-22): the worst signal slew is 314.1 ps at SS against 320, at a log flop's scan input driven by `u_port3`, whose pin has no SLVT twin, and hold at FF is +5.8 ps (`u_regs.g_port[0].g_counter[7].value[14]` to `u_regs.port_word[14]`).
* Three control mutants of the top survive: `rst | flush` stuck at 0 in port 0's timeout scan, an inverted reset in a receive copy gate's enable, and `u_bridge.busy` inverted. None changes behaviour that the specification fixes at the ports (`runs/bench-time.rst`). Trial-22's sign-off run gives 17 of 20 against the 70% bar, with the same three survivors.
* One control mutant of the partition survives (`u_timeout_scan.scan_tag` reset to another tag). The specification does not fix which tag the timeout scan reads in a cycle, so no test from it can catch this one. The `scan_race` run learns the scan's order from timeout records, so it does not catch it either.
* The top's bench runs took 16.2 s together in trial-18 (the `rtl_simulation_s` figure). With the `reset_access` run (47,407 cycles, 543 register accesses) they took 26.5 to 32.3 s on a loaded machine, and 22.8 s in trial-22's sign-off run, against the 40 s that the sign-off command asks for. About 85% of their cycles are register accesses of 60 `clk` cycles each (`runs/bench-time.rst`).
* A core reset whose `rst_n` falls within about 0.5 ns before the `csr_clk` edge that would acknowledge a register access leaves the outcome of that access undefined (interface document, Resets at the top). The figure is an estimate on trial-19's placed top.
* The top's ECO routes every signal net again, because routing only the edited cells' nets stopped three times with DRT-1231 on one log flop's scan input.
* The top's unit regions: the placer's regions counted every fixed cell of the die against the region and diverged (GPL-0304), so the top keeps its units apart with the south strip's partial blockage, two groups of placed registers, and flops lifted out of the south strip and the channels after placement. The registers and counters are placed in the north channel beside the event registers that feed them, not in the east column.
* No mirrored copy of the block has been built or judged.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off. It also uses Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur, and reads the ASAP7 platform files from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels (coverage at 90% of lines and branches), synthesizes and places `tlc_port`, runs `signoff run --early` on the placed partition and on the top's synthesized netlist, holds the placed partition to its floorplan and scan targets with `scripts/check_floorplan.tcl`, shifts every scan chain of the placed partition (`scripts/scan_shift_sim`), and runs the four-state simulation from reset at both levels (`scripts/four_state_sim`). Each of these checks also runs once on a bad input and must fail there. The checks that need a routed level (Vt mix, stage margins, RC correlation, flat timing, and their bad inputs) run in `make signoff`.

Other targets:

| command | what it does |
|---|---|
| `make synth BLOCK=tlc_port` | synthesis, with cells per unit in `build/tlc_port/synth_units.txt` |
| `make place BLOCK=tlc_port` | floorplan, power grid, scan insertion and placement |
| `make cts`, `make groute` | clock tree and global route, each saved as a database in `build/BLOCK/` |
| `make abstract BLOCK=tlc_port` | the partition's LEF and Liberty views for the top |
| `make route`, `make eco`, `make eco_vt`, `make final` | detailed routing, the ECO pass on the extracted layout, the top's Vt-only pass after it, then fill, SPEF, netlist and GDS; the final stage takes the ECO in the partition and the Vt-only pass at the top (`flow/stages/eco_vt.tcl`: on an extraction of the ECO's layout, the driver of each pin over the slew limit less 10 ps, and then the cells on the paths under the route stage's 10 ps setup margin, are swapped for their SLVT twins, which keep their footprints, pins and wires; a swap that costs hold is taken back) (`flow/stages/eco.tcl`: cells on failing setup paths swapped for their SLVT twins, drivers of slew misses sized up, loads over 100 um from their driver and over 75% of the limit given a buffer halfway along the way, and hold buffers added, new cells padded by two sites; the top routes every signal net again on its global route, the partition only the nets on edited cells and their neighbours); `FINAL_FROM=5_route` takes the detailed route instead |
| `make clean-tech` | removes the technology setup's output; needed after a change in the kit's files or in `flow/tech/rc_model.tcl` alone, which the stages' stamps do not see |
| `make abstract BLOCK=tlc_port ABSTRACT_FROM=6_final` | the routed partition's views, one corner a session |
| `make model` | the Murphi models of the completion and ordering protocols (outside CI) |
| `make check-vt`, `make stage-margins`, `make flat-timing`, `make rc-correlation` | the project's checks on routed levels: Vt mix, each stage's setup margin against what its worst 1% of endpoints lose by the final extraction, timing of both levels' netlists and parasitics in one timer, and the pre-route RC against extraction |
| `make ir-estimate`, `make clock-groups` | the top's static drop on its placed database before routing, fed at the bump points with each partition at its last sign-off run's power, and the mean clock arrival of each group of the top's flops at SS and FF (`CLOCK_STAGE` names the stage) |
| `make signoff` | both levels to GDS, the project's checks with their bad inputs, and the whole sign-off of each level (hours, outside CI); under `make -j3` the partition's checks and run go beside the top's build; `SIGNOFF_FLAGS="--record -j 12"` passes options to the command, `SIGNOFF_FLAGS_tlc_port` or `SIGNOFF_FLAGS_privet_tlc` to one level |
| `make handoff` | the views for chip integration in `build/handoff/BLOCK/`, for both levels unless `BLOCK` is given: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and a manifest with their sha256. Each level's views are written from its final database as `make signoff` left it, the top's with the partition's views of that run, and nothing is rebuilt |

Each stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbenches, reference models, SRAM behavioural models, Murphi models |
| `constraints/` | SDC by block and mode (`func`, `shift`) |
| `flow/` | technology setup, synthesis, scan, stage scripts and per-block setup, floorplan and clock files |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interfaces and the design review |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `runs/` | run table, run records and layout pictures |
