# Privet-TLC

Privet-TLC checks completions and transaction ordering for four PCIe Gen5 x16 root ports. Each port has a partition, `tlc_port`, that matches every completion against the outbound read it answers (tag, status, remaining byte count, lower address, attributes), checks on the reorder queue's delivery stream that no posted write or completion passes an earlier posted write against the PCIe ordering rules, and times out reads that are never completed. The top level, `privet_tlc`, places the partition four times and adds a 256-record header log, per-port counters, configuration behind an asynchronous register port, and the RAS lines. It is built on the ASAP7 kit for a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C).

![tlc_port of the 1.6:1 outline after detailed routing (trial-10), M2 to M4: the four regfile macros stand at the west and east edges of the middle band](runs/tlc_port_6_final.png)

![privet_tlc of the 1.6:1 outline after detailed routing and its ECO (trial-15): the four partitions outlined and named, the log macros in the east column, the keep-out hatched, and the top's own cells coloured by unit](runs/privet_tlc_6_final.png)

The pictures are the partition of the 1.6:1 outline after detailed routing and fill (trial-10), drawn by `make picture BLOCK=tlc_port PICTURE_STAGE=6_final PICTURE_LAYERS=OUTLINE:b8b8b8,M2:d8d8d8,M3:a8c4e8,M4:e8c890`, and the top of the same outline after detailed routing and its ECO (trial-15), drawn by `make picture BLOCK=privet_tlc PICTURE_STAGE=6_final`.

The design as a whole is **not signed off**. The partition is: trial-16 (`runs/trial-16.rst`), `make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"` on a clean checkout of 88eb29e with an empty build folder, ended in `SIGNOFF PASS tlc_port: 28 passed` (setup +25.4 ps, hold +4.8 ps). The same run built the top to the layout of trial-15, which passes every check of its own (setup +13.6 ps, hold +4.1 ps, no slew miss, `drc`, `routing`, `lvs`, `clocks`), and ended in `SIGNOFF FAIL privet_tlc: 28 passed; failed: levels`: under `make -j3` the top's sign-off run ran beside the partition's and found no judged partition GDS, and its power and drop leave the partitions out. The Makefile now orders the two runs. Flat timing, Vt mix, scan shift, four-state and the floorplan checks pass at both levels; the top's stage margins miss (76.2, 103.8 and 56.8 ps lost against 45, 40 and 20).

The present commit changes the top's flow after trial-16, judged at global route only (trials 16a to 16e): repeater chains move as one out of the channels and the south strip, the top takes RC fitted to its own routed extraction, and its setup margins are 100, 110 and 65 ps from trial-16's losses. Global-route setup slack is +64.3 ps against +51.0 on the same area. No layout of these files has been routed or signed off. The RTL is frozen at commit 64e3faa: later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` has the run table and records. Trial-6 is the rebuild of both levels by `make signoff THREADS=12` from an empty build folder, on the flow files of 8b17edd. Trial-7 is `make signoff THREADS=12` on trial-6's build folder (flow files of 8748944, partition bench of 0986322), which took the partition as routed and carried the top from global route to its whole sign-off run. Both are of the first outline. Trial-8 is the 1.6:1 outline: the partition by `make groute BLOCK=tlc_port` on the flow files of a9abe89, and the top in trials on the partition's tree-stage views, the last of them (8h) on the top files of the present commit. Trial-10 is the partition of the 1.6:1 outline rebuilt from an empty build folder by `make final BLOCK=tlc_port` on the flow files of 7b78a23, with `signoff run signoff/tlc_port.toml --record -j 8` on it. Trial-11 is the top on that partition's routed views by `make final BLOCK=privet_tlc ABSTRACT_FROM=6_final` on the flow files of 788d598, with `signoff run signoff/privet_tlc.toml` in two parts (`--only` every check but `drc`, and `--only drc`). Trial-13 is both levels in one build folder that started empty: the partition by `make final BLOCK=tlc_port THREADS=8` on be6453c and `make -j3 signoff THREADS=12` on 3a18c43 (the partition's sign-off run, recorded, and the project's checks), then the top's ECO and final stages by `make final BLOCK=privet_tlc` on 23c1e9f and the top's sign-off in parts on that commit. Trial-14 is `make signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"` on a clean checkout of e53c4c7 with an empty build folder: both levels from synthesis to GDS, the project's checks and a whole sign-off run of each level, recorded in `runs/signoff.csv`. Trial-16 is `make -j3 signoff THREADS=12 SIGNOFF_FLAGS="--record -j 12"` on a clean checkout of 88eb29e with an empty build folder; its top equals trial-15's. Trial-15 is the top alone, rebuilt by `make route` and `make final BLOCK=privet_tlc ABSTRACT_FROM=6_final` on 044b758 in trial-14's build folder, with a whole `signoff run signoff/privet_tlc.toml -j 8` (not recorded) and the top's project checks. Figures that rest on the SRAM views, which are typical only, or on the partition's tree-stage views, are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | met: setup +25.4 ps and hold +4.8 ps at the worst of 56,112 timed endpoints, both modes, every corner (hold +6.9 ps at SS, +11.9 ps at TT) | trial-14, `signoff run signoff/tlc_port.toml --record` in `make signoff` |
| core clock, top | 1.0 GHz | met on the layout: setup +13.6 ps at SS, hold +4.1 ps at FF, both modes, every corner; the run failed `levels` and `record` for its build folder (above) | trial-15, whole `signoff run signoff/privet_tlc.toml` |
| partition placed worst setup slack (SS, scan, clock gates, 5% OCV, 30 ps uncertainty) | -50 ps or better | 1.6:1 outline: +106.5 ps placed, +71.5 ps after the tree, +60.4 ps at global route, +25.4 ps routed and signed off | trial-14 |
| top placed worst setup slack | -50 ps or better | +42.0 ps placed, +43.6 ps after the tree, +51.0 ps at global route, -38.3 ps routed and extracted, +28.9 ps after the ECO | trial-15 |
| headers checked per cycle, each port | 2.0 | 2.000 (partition and top testbenches) | `signoff run`, `bench`, both levels |
| completion verdict | at most 7 cycles after its beat | 5 cycles | partition testbench |
| partition cells (`PW_WINDOW` = 16) | 25,000 planned (sign-off setting 50,000) | 57,978 at synthesis, of which 13,812 flops; 72,848 after routing with 8,737 hold buffers (trial-6); 2,930 hold buffers after the tree with the chains stitched by clock gate, against 8,484 (trial-8) | trial-6, trial-8 |
| top cells | 12,000 planned (sign-off setting 24,000) | 18,848 at synthesis (17,709 without buffers and ties); 33,032 placed after the ECO, with 7,434 hold buffers from the tree, global route and the ECO | trial-15 |
| partition starting utilization | 54% | 53.5% at the floorplan (85.968 x 229.23 um) | trial-8 |
| outline | 1.58:1 to 1.62:1, die at most 115,000 um2, partition at most 19,900 um2 | die 423.52 x 262.83 um, 1.611:1, 111,315 um2; partition 19,706 um2; the first outline (1.699:1) missed the ratio | trial-8 floorplan, `make check-floorplan` |
| partition routing, DRC, LVS | no violation; ASAP7: no class of error beyond a stock block's | 0 router violations after 9 passes; `routing`, `drc` (42 of the die's 207 windows) and `lvs` (no LVS deck in the kit: metal and vias traced to the cell pins) pass | trial-14 |
| top routing, DRC, LVS | as above | 0 router violations after the ECO's second detailed route (8 passes); `routing`, `drc` (233 of the die's 1,161 windows) and `lvs` pass | trial-15 |
| static IR drop | at most 3% per rail, 1.0% in the partition and 2.0% at the top | met: partition 0.48% on VDD and 0.55% on VSS (trial-14); top 1.04% (6.54 mV, the worst rail) with the partitions' currents (trial-15, `--only levels,power,ir`); estimates, typical-only SRAM views | trial-14, trial-15 |
| power | reported | partition 45.05 mW at SS on the workload (trial-14, and the same in trial-15's partition run); whole block 193.8 mW with the four partitions; estimates | trial-15, `--only levels,power,ir` |
| mutants caught, partition | 85% of 30, 70% of 20 control | 100% and 95% | trial-14 sign-off run |
| mutants caught, top | 85% of 30, 70% of 20 control | 100% and 80% | trial-14 sign-off run |
| line and branch coverage | 90% each | partition 99.5% and 98.5%, top 99.6% and 99.2% | trial-14 sign-off runs; CI fails under 90% |
| SLVT share | at most 32% of cells | partition 0.6% of 67,215 cells (trial-14), top 0.6% of 33,032 cells after the ECO (trial-15) | `make check-vt` |
| RC correlation, routed partition | total within 5%, M2 to M6 within 10% | total 0.8%, worst layer M2 at 6.0% | `make rc-correlation`, trial-14 |
| stage setup margins | each stage's margin covers what its worst 1% lose by sign-off | partition met: placement 110 ps against up to 94.8 ps, tree 75 against 61.8, global route 60 against 40.3, route 10 against 0 (trial-16). Top not met: placement 45 against 76.2, tree 40 against 103.8, global route 20 against 56.8, route 10 against 0 (trial-16, as trial-15); the present margins of 100, 110 and 65 are not yet measured on a routed top | `make stage-margins` |
| flat timing across the hierarchy | both levels' netlists and parasitics in one timer, SS and FF | met: setup +13.6 ps inside the top and +97.3 ps across a partition's edge; hold +4.8 ps inside the top and +7.7 ps across a partition's edge at FF (trial-14 had -7.8 ps across the edge) | `make flat-timing`, trial-15 |
| four-state simulation | no unknown control output after reset | both levels pass | `make four-state`, trial-14 |
| scan shift simulation | every chain shifts | partition 8 of 8 chains, top 9 of 9 chains through the partitions, both routed | `scripts/scan_shift_sim`, trial-14 |

## Closed and open

Closed: the specification, interface document and review table (R1 to R15, S1 to S6, F1 to F4); the protocol models; the full RTL of both levels, frozen at 64e3faa; both testbenches with their mutant and coverage bars; `PW_WINDOW` = 16; the 1.6:1 outline and its floorplan checks (aspect ratio, channel widths, rows and strap pairs in every channel, keep-out share); scan chains stitched by clock gate, which cut the partition's hold buffers after the tree from 8,484 to 2,930; the top's clock spine and balance to the partitions' own clock arrival, with clock-pin slew 56.3 ps at TT against 60 and port-register skew 36.0 ps against 50 (trial-15); the top grid, 1.04% and 1.03% drop against 2.0% (trial-14, estimates); the partition, signed off from a clean `make signoff` (trial-14); the top's hold, slew, flat timing, `drc`, `routing` and `lvs` on trial-15's layout; a `make signoff` from an empty build folder that builds each level once (trial-14).

Open, listed here (`runs/trial-15.rst` and `runs/trial-14.rst` have the causes); `signoff/pending` is empty, since trial-15's layout passed every item that was pending:

* The top's sign-off from one run: trial-16's top run failed `levels` because `make -j3` ran it beside the partition's run, and its power (13.6 mW) and drop left the partitions out. After the partition's run, `signoff run signoff/privet_tlc.toml --only levels,power,ir --record` on the same build passed (193.8 mW, 1.04% drop, estimates) and wrote that power into `runs/signoff.csv`, which otherwise holds trial-16's recorded figures. The Makefile now runs the top's sign-off after the partition's. The next clean `make signoff` also carries the top's new flow (above), which has not been routed.
* The top's stage margins: in trial-16 the tree lost up to 103.8 ps against its 40 ps margin, global route 56.8 against 20 and placement 76.2 against 45. The counter-clear loop through the south strip is gone at global route with the chains moved as one (trial-16a). The margins are now 100, 110 and 65 ps. What is left unexplained is the tree's loss on the bridge's acknowledge (83.5 ps to global route in trial-16e), beyond the 71 ps of skew that the tree leaves between the east column and the west strip.
* The top's clock-pin slew is 56.3 ps at TT against 60 in trial-15 (52.3 in trial-14).
* The partitions' configuration inputs (`cfg_tick_div`, `cfg_timeout`) reached up to 720 ps of slew at SS in trial-14. Sign-off does not judge them, since the partition's views carry no slew limit, and the flow's repair does not see them either; OpenSTA takes no `set_max_transition` on a pin (STA-0100), so the limit cannot come from the top's constraints.
* The ECO's detailed route now covers every signal net at the top (about 55 minutes on 10 threads), because routing only the edited cells' nets stopped three times with DRT-1231 on one log flop's scan input. The partition's ECO, with the local reroute, takes the whole die's first pass too, and the partition signs off without it.
* Two runs of the partition's tree stage on the same inputs gave different databases in trial-13 (a112ecd2 and 35ed56c9); trial-14 gave 35ed56c9, and its routed partition equals trial-13's.
* The top's unit regions: the placer's regions counted every fixed cell of the die against the region and diverged (GPL-0304), so the top keeps its units apart with the south strip's partial blockage, two groups of placed registers, and flops lifted out of the south strip and the channels after placement. The registers and counters are placed in the north channel beside the event registers that feed them, not in the east column.
* One control mutant of the partition survives (`u_timeout_scan.scan_tag` reset to another tag). The specification does not fix which tag the timeout scan reads in a cycle, so no test from it can catch this one. The top's four control survivors are within its bars.
* The top's bench runs took 50 to 59 s together on an earlier machine, over the 40 s that the sign-off command asks for; on the machine of trial-13 they took 19.2 to 21.6 s (the `rtl_simulation_s` figure). About 85% of their cycles are register accesses of 60 `clk` cycles each (`runs/bench-time.rst`).
* Release 1.0 waits for a clean run on which both levels sign off. `make handoff BLOCK=tlc_port` ran on trial-14's signed-off partition in trial-15's build folder and wrote every view with its manifest; the top's hand-off views have not been built.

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
| `make route`, `make eco`, `make final` | detailed routing, the ECO pass on the extracted layout, then fill, SPEF, netlist and GDS; the top's final stage takes its ECO (`flow/stages/eco.tcl`: cells on failing setup paths swapped for their SLVT twins, drivers of slew misses sized up and hold delay cells added, new cells padded by two sites; the top routes every signal net again on its global route, the partition only the nets on edited cells and their neighbours), the partition's its detailed route unless `FINAL_FROM=5_eco` is given |
| `make clean-tech` | removes the technology setup's output; needed after a change in the kit's files or in `flow/tech/rc_model.tcl` alone, which the stages' stamps do not see |
| `make abstract BLOCK=tlc_port ABSTRACT_FROM=6_final` | the routed partition's views, one corner a session |
| `make model` | the Murphi models of the completion and ordering protocols (outside CI) |
| `make check-vt`, `make stage-margins`, `make flat-timing`, `make rc-correlation` | the project's checks on routed levels: Vt mix, each stage's setup margin against what its worst 1% of endpoints lose by the final extraction, timing of both levels' netlists and parasitics in one timer, and the pre-route RC against extraction |
| `make ir-estimate`, `make clock-groups` | the top's static drop on its placed database before routing, fed at the bump points with each partition at its last sign-off run's power, and the mean clock arrival of each group of the top's flops at SS and FF (`CLOCK_STAGE` names the stage) |
| `make signoff` | both levels to GDS, the project's checks with their bad inputs, and the whole sign-off of each level (hours, outside CI); `SIGNOFF_FLAGS="--record -j 12"` passes options to the command |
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
