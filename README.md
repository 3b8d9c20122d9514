# Privet-TLC

Privet-TLC checks completions and transaction ordering for four PCIe Gen5 x16 root ports. Each port has a partition, `tlc_port`, that matches every completion against the outbound read it answers (tag, status, remaining byte count, lower address, attributes), checks on the reorder queue's delivery stream that no posted write or completion passes an earlier posted write against the PCIe ordering rules, and times out reads that are never completed. The top level, `privet_tlc`, places the partition four times and adds a 256-record header log, per-port counters, configuration behind an asynchronous register port, and the RAS lines. It is built on the ASAP7 kit for a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C).

![tlc_port of the 1.6:1 outline after detailed routing (trial-18), M2 to M4: the four regfile macros stand at the west and east edges of the middle band](runs/tlc_port_6_final.png)

![privet_tlc of main after detailed routing, its ECO and its Vt-only pass (trial-21): the four partitions outlined and named, the log macros in the east column, the keep-out hatched, and the top's own cells coloured by unit](runs/privet_tlc_6_final.png)

The pictures are the partition of the 1.6:1 outline after detailed routing and fill, drawn by `make picture BLOCK=tlc_port PICTURE_STAGE=6_final PICTURE_LAYERS=OUTLINE:b8b8b8,M2:d8d8d8,M3:a8c4e8,M4:e8c890`, and the top after detailed routing and its ECO, drawn by `make picture BLOCK=privet_tlc PICTURE_STAGE=6_final`, the partition from trial-17, whose layout trial-18 repeated byte for byte, and the top of main from trial-21.

Release 1.0, commit 505ce94, is signed off at both levels. Its release run, trial-18, is one `make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"` on a clean checkout of 505ce94 with an empty build folder, with no restart, and then `signoff run --release` on each level on that build:

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS privet_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tlc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (--release)
    SIGNOFF PASS privet_tlc: 30 passed; not applicable: frozen, antenna, rebuilt, faults        (--release)

The project's own checks passed at both levels on that run, and each failed on its bad input. `make handoff` wrote both levels' views from that build (`doc/integration.rst`).

Main is not released. Since release 1.0 it mends two faults of the RTL, keeps the kit's exclusions in hold repair, and changes the top's tree and final stage:

* A completion-timeout record was written for a read that its last completion had ended, when the scan read the tag in the cycle after the completion's table read (8960fd4). The partition testbench's `scan_race` run catches it.
* A register access pending when `rst_n` fell could be acknowledged from before the reset, so a write was undone and a read returned the old value (2097b78). The core reset now clears the bridge's acknowledge synchronizer at once. The top testbench's `reset_access` run catches it.
* Hold repair no longer frees the kit's HB delay cells at either level (5edfa19). The partition's global placement keeps the 12 um beside its south pins at 35% density so that the hold buffers have room (a81d673).
* The top's tree moves the top's registers later together, until the receive and request inputs, which drive the partitions with no register at the top, meet hold at FF without hold buffers (9c311e0). Balanced at SS alone, those inputs took about four hold buffers each in the 6 um south strip, and the strip's global route overflowed (trial-19) or did not end (trial-20).
* The top's final stage takes a Vt-only pass after its ECO, which swaps the driver of a pin that the ECO's rerouting left over the slew limit for its SLVT twin (0b1a95e).
* `tlc_sync_clear` has a file of its own (f22958a).

On trial-21, `make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"` on a clean checkout of 9c311e0 in trial-20's build folder, started again in the same folder on 0b1a95e, both levels of main pass the sign-off command:

    SIGNOFF PASS tlc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS privet_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's stages kept trial-20's stamps, so its layout and figures are trial-20's. Main's top is routed without the kit's delay cells for the first time, with 6,559 hold buffers, 10 of them in the south strip (trial-20's tree alone had put 8,431 there). Two of the top's project checks fail on that run, so main is not released, no release run was made, and there are no hand-off views of main:

* stage margins: the top's worst 1% lose up to 146.3 ps after placement against a margin of 100 ps, 129.2 ps after the tree against 110 and 82.2 ps after global route against 65, all on the log's overflow and count flops behind `log_reset`;
* flat timing: hold at FF is -21.9 ps inside the top and -18.8 ps across a partition's edge, on paths from the top's input pins, because the flat check takes the register nearest the mean clock arrival over the partitions' flops as well, 27.3 ps earlier at FF than the register that sign-off's budgets count from.

The RTL is frozen at commit 64e3faa except for those two mends, each made for a failing test.

## Targets and results

The figures come from trial-21, main's run (`runs/trial-21.rst`), whose partition is trial-20's layout (`runs/trial-20.rst`); rows that name trial-18 describe release 1.0 (`runs/trial-18.rst`). Each row names its run. `runs/runs.rst` has the run table, and `runs/signoff.csv` holds both levels' figures from trial-21's `--record`. Figures that rest on the SRAM views, which are typical only, are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | met: setup +46.2 ps and hold +7.9 ps at the worst of 56,112 timed endpoints, both modes, every corner (hold +20.5 ps at SS, +16.1 ps at TT) | trial-20, signed off again in trial-21 |
| core clock, top | 1.0 GHz | met on main: setup +32.0 ps at SS, hold +5.9 ps at FF (+13.8 ps at SS, +12.7 ps at TT) at the worst of 28,149 timed endpoints, both modes, every corner, through the partitions' views; flat timing misses hold at FF (below) | trial-21 |
| partition placed worst setup slack (SS, scan, clock gates, 5% OCV, 30 ps uncertainty) | -50 ps or better | +110.0 ps placed, +74.8 ps after the tree, +60.8 ps at global route, +46.2 ps after the ECO, routed and signed off | trial-20 |
| top placed worst setup slack | -50 ps or better | +107.1 ps placed, +124.6 ps after the tree, +35.4 ps at global route, -39.7 ps routed and extracted, +56.6 ps after the ECO's edits, +32.0 ps routed again and signed off | trial-21 |
| headers checked per cycle, each port | 2.0 | 2.000 (partition and top testbenches) | `signoff run`, `bench`, both levels |
| completion verdict | at most 7 cycles after its beat | 5 cycles | partition testbench |
| partition cells (`PW_WINDOW` = 16) | 25,000 planned (sign-off setting 50,000) | 57,951 at synthesis, of which 13,812 flops; 71,222 placed after routing and the ECO, with taps, scan, repair and 6,975 hold buffers | trial-20 |
| top cells | 12,000 planned (sign-off setting 24,000) | 18,852 at synthesis (17,712 logic cells); 31,931 placed after the ECO, of which 4,973 flops, with 6,559 hold buffers | trial-21 |
| partition starting utilization | 54% | 53.5% at the floorplan (85.968 x 229.23 um) | trial-20, `make check-floorplan` |
| outline | 1.58:1 to 1.62:1, die at most 115,000 um2, partition at most 19,900 um2 | die 423.52 x 262.83 um, 1.611:1, 111,315 um2; partition 19,706 um2; the first outline (1.699:1) missed the ratio | trial-21, `make check-floorplan` |
| partition routing, DRC, LVS | no violation; ASAP7: no class of error beyond a stock block's | 0 router violations; `routing`, `drc` (42 of the die's 207 windows) and `lvs` (no LVS deck in the kit: metal and vias traced to the cell pins) pass | trial-20, trial-21 |
| top routing, DRC, LVS | as above | 0 router violations after the ECO's detailed route; `routing`, `drc` (233 of the die's 1,161 windows) and `lvs` pass; worst signal slew 319.3 ps (`_17841_/A`) at SS against 320, clock-pin slew 44.1 ps at TT against 60 | trial-21 |
| static IR drop | at most 3% per rail, 1.0% in the partition and 2.0% at the top | partition 0.55% (trial-20); top 1.07% on VDD (6.73 mV) and on VSS (6.73 mV) with its partitions' currents (trial-21); estimates, typical-only SRAM views | trial-20, trial-21 |
| power | reported | partition 46.48 mW at SS on the workload (trial-20); whole block 199.1 mW with its four partitions at 46.48 mW (trial-21); estimates | trial-20, trial-21 |
| mutants caught, partition | 85% of 30, 70% of 20 control | 100% and 95% | trial-20 |
| mutants caught, top | 85% of 30, 70% of 20 control | 100% and 85% | trial-21 |
| line and branch coverage | 90% each | partition 99.5% and 98.5% (trial-20), top 99.6% and 99.2% (trial-21) | CI fails under 90% |
| SLVT share | at most 32% of cells | partition 1.2% of 71,222 cells (trial-20), top 0.6% of 31,931 cells (trial-21) | `make check-vt` |
| RC correlation, routed partition | total within 5%, M2 to M6 within 10% | total +0.6%, worst layer M6 at -6.8% | `make rc-correlation`, trial-20 |
| stage setup margins | each stage's margin covers what its worst 1% lose by sign-off | partition met: placement 110 ps against up to 103.5 ps, tree 75 against 43.5, global route 60 against 35.5, ECO 10 against 0 (trial-20). Top missed: placement 100 against 146.3, tree 110 against 129.2, global route 65 against 82.2; ECO 10 against 0 (trial-21) | `make stage-margins` |
| flat timing across the hierarchy | both levels' netlists and parasitics in one timer, SS and FF | setup met: +32.0 ps inside the top and +179.2 ps across a partition's edge; hold missed at FF: -21.9 ps inside the top and -18.8 ps across a partition's edge, on paths from the top's input pins (Closed and open) | `make flat-timing`, trial-21 |
| four-state simulation | no unknown control output after reset | both levels pass | `make four-state`, trial-21 |
| scan shift simulation | every chain shifts | partition 8 of 8 chains, routed (trial-20, again in trial-21); top 9 of 9 chains through the partitions (7,515 to 7,520 stages, and 70), routed (trial-21) | `scripts/scan_shift_sim` |

## Closed and open

Closed: the specification, interface document and review table (R1 to R15, S1 to S6, F1 to F4); the protocol models; the full RTL of both levels, frozen at 64e3faa except for the two mends above; both testbenches with their mutant and coverage bars; `PW_WINDOW` = 16; the 1.6:1 outline and its floorplan checks; scan chains stitched by clock gate; the top's clock spine and balance to the partitions' own clock arrival; the top grid; release 1.0, with both levels signed off on one uninterrupted `make signoff` from a clean checkout and an empty build folder, by `signoff run --release` on that build, and its hand-off views (trial-18); main's partition, signed off with its project checks passing, hold repaired without the kit's delay cells, and its final stage taken from its ECO (trial-20); main's top, routed without the kit's delay cells and passing the sign-off command, its scan shift, four-state, Vt-mix and floorplan checks, and flat timing's setup (trial-21).

Open (`runs/trial-21.rst`, `runs/trial-20.rst`, `runs/trial-18.rst` and `runs/trial-17.rst` have the causes). `signoff/pending` lists each miss of a check with its figure: under `stage-margins` and `flat-timing`, the two project checks that the top misses on trial-21. It has no row under a level's name, since both levels pass the sign-off command:

* The top's stage margins are not covered (trial-21): its worst 1% lose up to 146.3 ps after placement against a margin of 100 ps, 129.2 ps after the tree against 110 and 82.2 ps after global route against 65. The largest losses at every stage are the log's overflow and count flops, on paths from `log_reset` through the reset fan-out to the east column (final +32.0 ps at `u_log.overflow[15]`). Why they lose more than release 1.0's worst (108.5 ps at the tree, the bridge's handshake flops) was not traced; the margins or the estimate before the tree must change, and every stage of the top runs again then.
* Flat timing misses hold at FF (trial-21): -21.9 ps inside the top, at the delivery registers (`dlv_id_q[116]` from `dlv0_id[116]`), and -18.8 ps across a partition's edge, at the receive and request inputs (`u_port2/u_rx_extract.beat_data[222]` from `rx2_data[222]`). Both start at the top's input pins, whose budgets count from the register nearest the mean clock arrival. Sign-off, on the partitions' views, takes that mean over the top's own registers (0.452 ns at FF), and an OpenROAD session of the flow that times the final database as sign-off does gives +5.5 and +5.3 ps on those two paths. The flat check reads the same constraints in one timer without a database, so its mean takes the 55,264 flops of the four partitions as well, and the register it counts from is clocked 27.3 ps earlier at FF (384.7 ps against 412.0 ps). The worst paths that the flat check reports from the partitions' outputs to the top's registers meet hold (+4.2 ps at `rec_data_q[60]`, +16.9 ps at `evt_count_q[29]`); whether every failing endpoint starts at an input pin was not counted. The flat check does not yet take sign-off's reference register, and whether the chip's registers keep to the mean over the top's own registers is for the chip to confirm.
* Most of the top's hold buffers stand on paths from its own input pins to its registers (2,731 of 6,524 after global route), the delivery inputs among them: at the tree, `dlv0_discard[1]` took 11 BUFx2, because its register on the north-0 tap is clocked 94 ps after the budgets' reference register at FF (464.4 ps against 370.2 ps). The tree balances its groups at SS, and the gated groups and the delay-buffered taps scale differently to FF.
* Main has no release run, no `--release` verdict and no hand-off views, and `v1.0` stays the last tag.
* The partition's stages after its floorplan do not repeat byte for byte at a fixed thread count: from the same inputs on 12 threads, trial-20's placed database differed from trial-19's, and its global route gave +60.8 ps where trial-19's gave +61.4 ps. Its detailed route then missed hold by 1.0 ps at FF, which trial-19's had met by +0.2 ps; the ECO stage now repairs such a miss. Where the difference arises was not traced.
* The partitions' configuration inputs (`cfg_tick_div`, `cfg_timeout`) reach up to 719.6 ps of slew at SS at the partitions' pins (trial-21, in the ECO's last slew round on the extracted layout). The views carry no slew limit on their inputs, so neither the flow's repair nor sign-off judges them; flat timing covers the paths. Trial-17a gave the views' inputs the cells' 320 ps limit and met it at placement and global route (+84.4 ps at global route); it is not routed and not in the repository.
* Little room is left in two figures of main's top (trial-21): the worst signal slew is 319.3 ps at SS against 320, at `_17841_/A`, a single load 202 um from its driver after the Vt-only pass put that driver in SLVT, and hold at FF is +5.9 ps (`evt_count_q[35]` to `u_regs.increment[35]`).
* Three control mutants of the top survive: `rst | flush` stuck at 0 in port 0's timeout scan, an inverted reset in a receive copy gate's enable, and `u_bridge.busy` inverted. None changes behaviour that the specification fixes at the ports (`runs/bench-time.rst`). Trial-21's sign-off run gives 17 of 20 against the 70% bar, with the same three survivors.
* One control mutant of the partition survives (`u_timeout_scan.scan_tag` reset to another tag). The specification does not fix which tag the timeout scan reads in a cycle, so no test from it can catch this one. The `scan_race` run learns the scan's order from timeout records, so it does not catch it either.
* The top's bench runs took 16.2 s together in trial-18 (the `rtl_simulation_s` figure). With the `reset_access` run (47,407 cycles, 543 register accesses) they took 26.5 to 32.3 s on a loaded machine, against the 40 s that the sign-off command asks for. About 85% of their cycles are register accesses of 60 `clk` cycles each (`runs/bench-time.rst`).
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
| `make route`, `make eco`, `make eco_vt`, `make final` | detailed routing, the ECO pass on the extracted layout, the top's Vt-only pass after it, then fill, SPEF, netlist and GDS; the final stage takes the ECO in the partition and the Vt-only pass at the top (`flow/stages/eco_vt.tcl`: on an extraction of the ECO's layout, the driver of each pin over the slew limit less 10 ps is swapped for its SLVT twin, which keeps its footprint, pins and wires; a swap that costs hold is taken back) (`flow/stages/eco.tcl`: cells on failing setup paths swapped for their SLVT twins, drivers of slew misses sized up, loads over 100 um from their driver and over 75% of the limit given a buffer halfway along the way, and hold buffers added, new cells padded by two sites; the top routes every signal net again on its global route, the partition only the nets on edited cells and their neighbours); `FINAL_FROM=5_route` takes the detailed route instead |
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
