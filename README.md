# Privet-TLC

Privet-TLC checks completions and transaction ordering for four PCIe Gen5 x16 root ports. Each port has a partition, `tlc_port`, that matches every completion against the outbound read it answers (tag, status, remaining byte count, lower address, attributes), checks on the reorder queue's delivery stream that no posted write or completion passes an earlier posted write against the PCIe ordering rules, and times out reads that are never completed. The top level, `privet_tlc`, places the partition four times and adds a 256-record header log, per-port counters, configuration behind an asynchronous register port, and the RAS lines. It is built on the ASAP7 kit for a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C).

![tlc_port after detailed routing, M3 to M6: the four regfile macros stand at the west and east edges of the middle band](runs/tlc_port_6_final.png)

The picture is the partition after detailed routing and fill (trial-6), drawn by `make picture BLOCK=tlc_port PICTURE_STAGE=6_final PICTURE_LAYERS=OUTLINE:b8b8b8,M3:a8c4e8,M4:e8c890,M5:b8d8a0,M6:c8a0d8`. The design as a whole is **not signed off**. The partition is routed to GDS from an empty build folder by `make signoff` and signs off: its whole `signoff run` ends in `SIGNOFF PASS tlc_port: 28 passed`. The top was routed to GDS in trial-5; in trial-6 it reached global route. The open items are listed in `signoff/pending` and below. The RTL is frozen at commit 64e3faa: later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` has the run table and records. Trial-6 is the rebuild of both levels by `make signoff THREADS=12` from an empty build folder, on the flow files of 8b17edd. Figures that rest on the SRAM views, which are typical only, are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | met: setup +3.46 ps and hold +5.25 ps at the worst of 56,112 timed endpoints, both modes, every corner | trial-6, `signoff run signoff/tlc_port.toml` |
| core clock, top | 1.0 GHz | not met: trial-6 -62.1 ps setup and -35.2 ps hold at global route; trial-5 routed -83.8 ps setup and -127.75 ps hold (SS) in a whole run that was stopped before its end | trial-6, `signoff run signoff/privet_tlc.toml` |
| partition placed worst setup slack (SS, scan, clock gates, 5% OCV, 30 ps uncertainty) | -50 ps or better | +23.8 ps placed, +39.7 ps after the tree, +23.0 ps at global route, +3.5 ps routed and extracted | trial-6 |
| top placed worst setup slack | -50 ps or better | -72.1 ps (-34.2 ps in trial-5, before the repair's slew margin) | trial-6 |
| headers checked per cycle, each port | 2.0 | 2.000 (partition and top testbenches) | `signoff run`, `bench`, both levels |
| completion verdict | at most 7 cycles after its beat | 5 cycles | partition testbench |
| partition cells (`PW_WINDOW` = 16) | 25,000 planned (sign-off setting 50,000) | 57,978 at synthesis, of which 13,812 flops; 72,848 after routing with 8,737 hold buffers | trial-6 |
| top cells | 12,000 planned (sign-off setting 24,000) | 18,854 at synthesis; 27,331 after routing in trial-5 after routing | trial-6 |
| partition starting utilization | 54% | 53.8% at the floorplan (88.992 x 221.4 um) | trial-4 floorplan, unchanged |
| partition routing, DRC, LVS | no violation; ASAP7: no class of error beyond a stock block's | 0 router violations; `routing`, `drc` and `lvs` (no LVS deck in the kit: metal and vias traced to the cell pins) pass | trial-6 |
| top routing, DRC, LVS | as above | trial-5: 0 router violations, GDS written; its sign-off run was stopped before `routing`, `drc` and `lvs`. Trial-6: detailed route not ended | trial-6 |
| static IR drop | at most 3% per rail | partition 0.45% on VDD and on VSS (2.85 and 2.84 mV); top not yet computed (estimates: typical-only SRAM views) | trial-6 |
| power | reported | partition 45.26 mW at SS (estimate); top trial-5 `power` passed; figure not recorded | trial-6 |
| mutants caught, partition | 85% of 30, 70% of 20 control | 100% and 85% | trial-6 sign-off run |
| mutants caught, top | 85% of 30, 70% of 20 control | 96.7% and 80% | local CI run on 1ca59f7 |
| line and branch coverage | 90% each | partition 99.5% and 98.5%, top 99.6% and 99.2% | local CI run on 1ca59f7; CI fails under 90% |
| SLVT share | at most 32% of cells | partition 0.6%; top 0.7% of the routed trial-5 top | `make check-vt`, trial-6 |
| RC correlation, routed partition | total within 5%, M2 to M6 within 10% | total 2.0%, worst layer M2 at 6.5% | `make rc-correlation`, trial-6 |
| stage setup margins | each stage's margin covers what its worst 1% lose by sign-off | partition: placement 20 ps against up to 81.6 ps, tree 40 against 50.8, global route 20 against 34.6, route 10 against 0; top: not yet measured on a routed top | `make stage-margins`, trial-6 |
| flat timing across the hierarchy | both levels' netlists and parasitics in one timer, SS and FF | before routing (both levels after their trees, parasitics estimated): setup -33.2 ps at SS (`u_regs.select_counter`, inside the top), +174.9 ps across a partition's edge; hold -5.2 ps at FF (`u_port0/u_rx_extract.beat_data[492]`, an input of a partition). Not yet run on routed levels | `make flat-timing-placed`, trial-6 |
| four-state simulation | no unknown control output after reset | both levels pass | `make four-state`, trial-6 |
| scan shift simulation | every chain shifts | partition 8 of 8 chains (routed); top not yet run on a routed top | `scripts/scan_shift_sim`, trial-6 |

## Closed and open

Closed: the specification, interface document and review table (R1 to R15, S1 to S6); the protocol models; the full RTL of both levels, frozen at 64e3faa; both testbenches with their mutant and coverage bars; `PW_WINDOW` = 16; the floorplan from the measured area; placed timing within 50 ps of the period at the partition; the partition routed to GDS with its scan chains and clock tree and signed off (trial-6); the top routed to GDS with its scan chains and clock trees in trial-5; CI with coverage at 90% and the scan shift simulation.

The partition's whole `signoff run` on trial-6 passes every check that applies to it: `SIGNOFF PASS tlc_port: 28 passed` (see `runs/trial-6.rst`). The partition's ECO stage is not in the flow's path: its trial-5 layout routed clean in the router's check but failed sign-off's DRC, and the trial-6 margins closed timing without it.

Open, each in `signoff/pending` with its figure, or listed here:

* The top has no whole `signoff run` that ran to its end. Trial-5's was stopped by the loss of the machine after `structure`, `parasitics`, `equiv` and `power` had passed, with setup missed by 83.8 ps, hold by 127.75 ps at the request and receive inputs into the partitions, and 115 pins over the slew limit. Trial-6's top had not finished its detailed route when the run was stopped, so `routing`, `drc`, `lvs` and `ir` have no figure at the top.
* The top's hold at the partitions' inputs holds by +70 ps on the tree's estimate and missed by 106.7 ps at FF once routed (trial-5). The clock paths to the port budgets' reference register and to the partitions' pins are to be compared path by path on the routed top (`runs/trial-6.rst`).
* The top's slew misses sit at repair buffers that legalization moved off the partitions (worst 459.5 ps at global route in trial-6).
* Stage margins: at the partition, each stage's setup margin is smaller than what its worst 1% of endpoints lose by the routed result (placement 20 ps against up to 81.6 ps); the top's table needs a routed top.
* Flat timing of both levels' routed netlists and parasitics needs a routed top. Before routing, on both levels after their trees with estimated parasitics, it misses setup by 33.2 ps inside the top and hold by 5.2 ps at a partition input (`make flat-timing-placed`); the flat-timing check failed on its bad input, a partition netlist that does not link.
* The scan shift simulation of the routed top, the Vt mix of the trial-6 top, and the top's power and IR drop need a routed top.
* Three control mutants of the partition survive (reset and constant branches of `u_report.evt_recovery`, `u_req_intake.stage_tracked`, `u_timeout_scan.scan_tag`); 17 of 20 meets the 70% bar, and sharper tests for them are owed.
* The ECO stage's layout of the partition (trial-5) failed sign-off's DRC and LVS although the router reported it clean; the cause is not known.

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
| `make route`, `make eco`, `make final` | detailed routing, the ECO pass on the extracted layout, then fill, SPEF, netlist and GDS; the final stage takes the routed database unless `FINAL_FROM=5_eco` is given, since the ECO's layout of the partition failed sign-off's DRC in trial-5 |
| `make abstract BLOCK=tlc_port ABSTRACT_FROM=6_final` | the routed partition's views, one corner a session |
| `make model` | the Murphi models of the completion and ordering protocols (outside CI) |
| `make check-vt`, `make stage-margins`, `make flat-timing`, `make rc-correlation` | the project's checks on routed levels: Vt mix, each stage's setup margin against what its worst 1% of endpoints lose by the final extraction, timing of both levels' netlists and parasitics in one timer, and the pre-route RC against extraction |
| `make signoff` | both levels to GDS, the project's checks with their bad inputs, and the whole sign-off of each level (hours, outside CI); `SIGNOFF_FLAGS="--record -j 12"` passes options to the command |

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
