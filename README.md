# Privet-TLC

Privet-TLC checks completions and transaction ordering for four PCIe Gen5 x16 root ports. Each port has a partition, `tlc_port`, that matches every completion against the outbound read it answers (tag, status, remaining byte count, lower address, attributes), checks on the reorder queue's delivery stream that no posted write or completion passes an earlier posted write against the PCIe ordering rules, and times out reads that are never completed. The top level, `privet_tlc`, places the partition four times and adds a 256-record header log, per-port counters, configuration behind an asynchronous register port, and the RAS lines. It is built on the ASAP7 kit for a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C).

![tlc_port of the 1.6:1 outline after detailed routing (trial-17), M2 to M4: the four regfile macros stand at the west and east edges of the middle band](runs/tlc_port_6_final.png)

![privet_tlc of the 1.6:1 outline after detailed routing and its ECO (trial-17): the four partitions outlined and named, the log macros in the east column, the keep-out hatched, and the top's own cells coloured by unit](runs/privet_tlc_6_final.png)

The pictures are the partition of the 1.6:1 outline after detailed routing and fill, drawn by `make picture BLOCK=tlc_port PICTURE_STAGE=6_final PICTURE_LAYERS=OUTLINE:b8b8b8,M2:d8d8d8,M3:a8c4e8,M4:e8c890`, and the top after detailed routing and its ECO, drawn by `make picture BLOCK=privet_tlc PICTURE_STAGE=6_final`, both from trial-17.

The design as a whole is **not signed off**. In trial-17, the clean `make -j3 signoff` below, the partition ended in `SIGNOFF PASS tlc_port: 28 passed`, and `signoff run --release` on the same build in `SIGNOFF PASS tlc_port: 29 passed`. The top ended in `SIGNOFF FAIL privet_tlc: 28 passed; failed: electrical`: four inputs of gates in the west strip are over the 320 ps slew limit at SS (worst 417.1 ps), driven through some 210 um of wire from the north channel. Every other check of the top passed (setup +46.3 ps, hold +5.3 ps, clocks, routing, drc, lvs, 1.04% drop), and so did the project's checks at both levels, the top's stage margins among them for the first time. The present commit widens the ECO's split of long nets (a724a24). On trial-17's routed top it cleared the slew misses: `electrical` and `slack` passed (setup +38.7 ps, hold +5.0 ps) in trial-17b, a run of those two checks alone, with no verdict and no whole sign-off run. The RTL is frozen at commit 64e3faa: later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from trial-17 unless its row names another run; `runs/trial-17.rst` is its record and `runs/runs.rst` has the run table. Trial-17 is `make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"` on a clean checkout of 1da966b with an empty build folder. It was started again in the same folder on 8205777 after the partition's final stage, when the Makefile's sign-off target was changed to run the partition's checks beside the top's build, and on c857039 after the top's detailed route, when the ECO learned to split the nets that sizing left over the slew limit; the stamps kept every saved stage each time. Its `runs/signoff.csv` is the record. Figures that rest on the SRAM views, which are typical only, are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | met: setup +25.4 ps and hold +4.8 ps at the worst of 56,112 timed endpoints, both modes, every corner (hold +6.9 ps at SS, +11.9 ps at TT) | trial-17 |
| core clock, top | 1.0 GHz | setup +46.3 ps at SS, hold +5.3 ps at FF (+30.9 ps at SS, +16.7 ps at TT), both modes, every corner; the run failed `electrical` (above) | trial-17 |
| partition placed worst setup slack (SS, scan, clock gates, 5% OCV, 30 ps uncertainty) | -50 ps or better | +106.5 ps placed, +71.5 ps after the tree, +60.4 ps at global route, +25.4 ps routed and signed off | trial-17 |
| top placed worst setup slack | -50 ps or better | +111.0 ps placed, +111.8 ps after the tree, +61.0 ps at global route, -13.7 ps routed and extracted, +46.3 ps by sign-off's timer after the ECO | trial-17 |
| headers checked per cycle, each port | 2.0 | 2.000 (partition and top testbenches) | `signoff run`, `bench`, both levels |
| completion verdict | at most 7 cycles after its beat | 5 cycles | partition testbench |
| partition cells (`PW_WINDOW` = 16) | 25,000 planned (sign-off setting 50,000) | 57,974 at synthesis, of which 13,812 flops; 67,215 placed after routing, with taps, scan and repair | trial-17 |
| top cells | 12,000 planned (sign-off setting 24,000) | 18,848 at synthesis (17,709 without buffers and ties); 33,028 placed after the ECO, of which 4,973 flops | trial-17 |
| partition starting utilization | 54% | 53.5% at the floorplan (85.968 x 229.23 um) | trial-17, `make check-floorplan` |
| outline | 1.58:1 to 1.62:1, die at most 115,000 um2, partition at most 19,900 um2 | die 423.52 x 262.83 um, 1.611:1, 111,315 um2; partition 19,706 um2; the first outline (1.699:1) missed the ratio | trial-17, `make check-floorplan` |
| partition routing, DRC, LVS | no violation; ASAP7: no class of error beyond a stock block's | 0 router violations; `routing`, `drc` (42 of the die's 207 windows) and `lvs` (no LVS deck in the kit: metal and vias traced to the cell pins) pass | trial-17 |
| top routing, DRC, LVS | as above | 0 router violations after the ECO's detailed route; `routing`, `drc` (233 of the die's 1,161 windows) and `lvs` pass | trial-17 |
| static IR drop | at most 3% per rail, 1.0% in the partition and 2.0% at the top | partition 0.48% on VDD and 0.55% on VSS; top 1.04% on VDD (6.54 mV) and on VSS (6.53 mV) with the partitions' currents; estimates, typical-only SRAM views | trial-17 |
| power | reported | partition 45.05 mW at SS on the workload; whole block 193.8 mW with the four partitions; estimates | trial-17 |
| mutants caught, partition | 85% of 30, 70% of 20 control | 100% and 95% | trial-17 |
| mutants caught, top | 85% of 30, 70% of 20 control | 100% and 80% | trial-17 |
| line and branch coverage | 90% each | partition 99.5% and 98.5%, top 99.6% and 99.2% | trial-17; CI fails under 90% |
| SLVT share | at most 32% of cells | partition 0.6% of 67,215 cells, top 0.6% of 33,028 cells | `make check-vt`, trial-17 |
| RC correlation, routed partition | total within 5%, M2 to M6 within 10% | total +0.8%, worst layer M2 at +6.0% | `make rc-correlation`, trial-17 |
| stage setup margins | each stage's margin covers what its worst 1% lose by sign-off | partition met: placement 110 ps against up to 94.8 ps, tree 75 against 61.8, global route 60 against 40.3, route 10 against 0. Top met: placement 100 against 55.5, tree 110 against 89.3, global route 65 against 33.6, ECO 10 against 0 (trial-16 lost 76.2, 103.8 and 56.8 against 45, 40 and 20) | `make stage-margins`, trial-17 |
| flat timing across the hierarchy | both levels' netlists and parasitics in one timer, SS and FF | met: setup +18.6 ps inside the top and +72.2 ps across a partition's edge; hold +4.8 ps inside the top and +8.8 ps across a partition's edge at FF | `make flat-timing`, trial-17 |
| four-state simulation | no unknown control output after reset | both levels pass | `make four-state`, trial-17 |
| scan shift simulation | every chain shifts | partition 8 of 8 chains; top 9 of 9 chains through the partitions (7,515 to 7,520 stages, and 70), both routed | `scripts/scan_shift_sim`, trial-17 |

## Closed and open

Closed: the specification, interface document and review table (R1 to R15, S1 to S6, F1 to F4); the protocol models; the full RTL of both levels, frozen at 64e3faa; both testbenches with their mutant and coverage bars; `PW_WINDOW` = 16; the 1.6:1 outline and its floorplan checks; scan chains stitched by clock gate; the top's clock spine and balance to the partitions' own clock arrival; the top grid; the partition, signed off in trial-17 and by `signoff run --release` on the same build; the top's stage margins, which now cover their losses (placement 100 ps against 55.5, tree 110 against 89.3, global route 65 against 33.6); flat timing, Vt mix, scan shift, four-state and floorplan checks at both levels on one run; a `make signoff` whose partition checks and run go beside the top's build.

Open, listed here (`runs/trial-17.rst` has the causes); `signoff/pending` is empty, since every item that misses is a flow fault to mend, not a limit:

* The top's slew: trial-17's sign-off run failed `electrical` with 4 pins over the 320 ps limit at SS (worst `_17820_/A` at 417.1 ps), inputs of gates in the west strip driven through some 210 um of wire from repeaters in the north channel. The ECO split eight such nets, and routing every signal net again raised two neighbours from 273.0 and 275.5 ps to 417.1 and 350.2 ps. The ECO now splits every load over 100 um from its driver and over 240 ps after sizing (a724a24); on trial-17's routed top that passed `electrical` and `slack` (trial-17b), but no whole sign-off run of that layout has been made. Release 1.0 (the top's `--release` run, `make handoff` of the top, the tag) waits for a top that signs off.
* The partitions' configuration inputs (`cfg_tick_div`, `cfg_timeout`) reach up to 704.7 ps of slew at SS at the partitions' pins (trial-17, before the ECO). The views carry no slew limit on their inputs, so neither the flow's repair nor sign-off judges them; flat timing covers the paths. Trial-17a gave the views' inputs the cells' 320 ps limit and met it at placement and global route (+84.4 ps at global route); it is not routed and not in the repository.
* The top's clock-pin slew is 55.3 ps at TT against 60.
* The top's bench runs took 50 to 59 s together on an earlier machine, over the 40 s that the sign-off command asks for; on the machine of trial-13 they took 19.2 to 21.6 s (the `rtl_simulation_s` figure). About 85% of their cycles are register accesses of 60 `clk` cycles each (`runs/bench-time.rst`).
* The partition's ECO is not in its sign-off path, which signs off without it; the top's ECO routes every signal net again, because routing only the edited cells' nets stopped three times with DRT-1231 on one log flop's scan input.
* The top's unit regions: the placer's regions counted every fixed cell of the die against the region and diverged (GPL-0304), so the top keeps its units apart with the south strip's partial blockage, two groups of placed registers, and flops lifted out of the south strip and the channels after placement. The registers and counters are placed in the north channel beside the event registers that feed them, not in the east column.
* One control mutant of the partition survives (`u_timeout_scan.scan_tag` reset to another tag). The specification does not fix which tag the timeout scan reads in a cycle, so no test from it can catch this one. The top's control survivors are within its bars.
* `make signoff` in trial-17 was started again twice in its build folder on later commits (the sign-off target and the ECO); the stamps kept every saved stage. No uninterrupted run of the present commit from an empty build folder has been made.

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
| `make route`, `make eco`, `make final` | detailed routing, the ECO pass on the extracted layout, then fill, SPEF, netlist and GDS; the top's final stage takes its ECO (`flow/stages/eco.tcl`: cells on failing setup paths swapped for their SLVT twins, drivers of slew misses sized up, loads over 100 um from their driver and over 75% of the limit given a buffer halfway along the way, and hold delay cells added, new cells padded by two sites; the top routes every signal net again on its global route, the partition only the nets on edited cells and their neighbours), the partition's its detailed route unless `FINAL_FROM=5_eco` is given |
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
