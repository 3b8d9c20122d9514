# Privet-TLC

Privet-TLC checks completions and transaction ordering for four PCIe Gen5 x16 root ports. Each port has a partition, `tlc_port`, that matches every completion against the outbound read it answers (tag, status, remaining byte count, lower address, attributes), checks on the reorder queue's delivery stream that no posted write or completion passes an earlier posted write against the PCIe ordering rules, and times out reads that are never completed. The top level, `privet_tlc`, places the partition four times and adds a 256-record header log, per-port counters, configuration behind an asynchronous register port, and the RAS lines. It is built on the ASAP7 kit for a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C).

![tlc_port after detailed routing, M3 to M6: the four regfile macros stand at the west and east edges of the middle band](runs/tlc_port_5_route.png)

The picture is the partition after detailed routing (trial-4), drawn by `make picture BLOCK=tlc_port PICTURE_STAGE=5_route`. The design is **not signed off**. The partition is routed to GDS and has had a whole `signoff run`; the top is placed and has its clock tree, and is not routed. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` has the run table and records. Figures that rest on the SRAM views, which are typical only, are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | setup met at every corner and mode of the whole sign-off run; hold missed by 0.19 ps at 2 of 27,956 endpoints | trial-4, `signoff run signoff/tlc_port.toml --record` on 384571f |
| core clock, top | 1.0 GHz | -37.2 ps placed; -154.8 ps setup and -107.3 ps hold after the tree, on the partition's views from its tree | trial-4 |
| partition placed worst setup slack (SS, scan, clock gates, 5% OCV, 30 ps uncertainty) | -50 ps or better | +12.3 ps placed, +31.2 ps after the tree, +11.0 ps routed and extracted | trial-4 |
| top placed worst setup slack | -50 ps or better | -37.2 ps | trial-4 |
| headers checked per cycle, each port | 2.0 | 2.000 (partition and top testbenches) | `signoff run --only bench`, both levels |
| completion verdict | at most 7 cycles after its beat | 5 cycles | partition testbench |
| partition cells (`PW_WINDOW` = 16) | 25,000 planned (sign-off setting 50,000) | 57,978 at synthesis, of which 50,675 logic and 13,812 flops; 70,673 after routing with hold buffers | trial-4 |
| top cells | 12,000 planned (sign-off setting 24,000) | 18,902 at synthesis | trial-4 |
| partition starting utilization | 54% | 53.8% at the floorplan (88.992 x 221.4 um) | trial-4 |
| partition routing | no violation | 0 after detailed routing; `routing`, `lvs` (no LVS deck in the kit: metal and vias traced to the cell pins) and `equiv` pass | trial-4 sign-off run |
| mutants caught, partition | 85% of 30, 70% of 20 control | 100% and 85% | local CI run on 1ca59f7 |
| mutants caught, top | 85% of 30, 70% of 20 control | 96.7% and 80% | local CI run on 1ca59f7 |
| line and branch coverage | 90% each | partition 99.5% and 98.5%, top 99.6% and 99.2% | local CI run on 1ca59f7 |
| SLVT share | at most 32% of cells | 0.5% of the routed partition | `make check-vt`, trial-4 |
| RC correlation, routed partition | total within 5%, M2 to M6 within 10% | total 2.3%, worst layer M2 at 6.7% | `make rc-correlation`, trial-4 |
| stage setup margins | each stage's margin covers what its worst 1% lose by sign-off | placement 20 ps against up to 79.6 ps, tree 40 against 46.3, global route 20 against 37.1, route 10 against 0 | `make stage-margins`, trial-4 |
| four-state simulation, scan shift simulation | no unknown control output after reset; every chain shifts | both levels pass; 8 of 8 chains of the routed partition pass | `make four-state`, `scripts/scan_shift_sim`, trial-4 |
| power, IR drop, DRC at both levels; the top's routing | requirements' targets | not reached in trial-4 (see below) | |

## Closed and open

Closed: the specification, interface document and review table (R1 to R15, S1 to S6); the protocol models; the full RTL of both levels; both testbenches with their mutant and coverage bars; `PW_WINDOW` = 16; the floorplan from the measured area; placed timing within 50 ps of the period at both levels; CI. The partition is routed to GDS with no routing violation, and its whole `signoff run` passes 23 checks, among them setup at every corner and mode, DRC, LVS, equivalence, crossings, scan structure and the power grid.

Open, each in `signoff/pending` with its figure:

* The partition misses hold by 0.19 ps at 2 endpoints and the slew limit at 54 pins. The flow's ECO stage, which would repair both on the routed layout, twice produced over a million routing violations in its incremental detailed route and was stopped; the final layout is the routed one.
* Every testbench run fails on the partition's final netlist, though it passes on the synthesized netlist and `equiv` passes on the final one. Power and IR drop, which run on that simulation, were therefore not computed. The cause has not been found.
* The top is placed (-37.2 ps) and has its clock tree, but is not routed. After the tree it misses setup by 154.8 ps and hold by 107.3 ps, at the log SRAMs' address inputs and between the top's gated leaves, whose arrivals spread over some 360 ps.
* Each stage's setup margin is smaller than what its worst 1% of endpoints lose by the routed result (`make stage-margins`).

## Using the repository

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off. It also uses Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur, and reads the ASAP7 platform files from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, synthesizes and places `tlc_port`, runs `signoff run --early` on the placed partition and on the top's synthesized netlist, holds the placed partition to its floorplan and scan targets with `scripts/check_floorplan.tcl`, and runs the four-state simulation from reset at both levels (`scripts/four_state_sim`). Each of the project's own checks is also run once on a bad input and must fail there.

Other targets:

| command | what it does |
|---|---|
| `make synth BLOCK=tlc_port` | synthesis, with cells per unit in `build/tlc_port/synth_units.txt` |
| `make place BLOCK=tlc_port` | floorplan, power grid, scan insertion and placement |
| `make cts`, `make groute` | clock tree and global route, each saved as a database in `build/BLOCK/` |
| `make abstract BLOCK=tlc_port` | the partition's LEF and Liberty views for the top |
| `make route`, `make eco`, `make final` | detailed routing, the ECO pass on the extracted layout, then fill, SPEF, netlist and GDS; the final stage takes the routed database unless `FINAL_FROM=5_eco` is given, since the ECO's incremental route failed in trial-4 |
| `make abstract BLOCK=tlc_port ABSTRACT_FROM=6_final` | the routed partition's views, one corner a session |
| `make model` | the Murphi models of the completion and ordering protocols (outside CI) |
| `make check-vt`, `make stage-margins`, `make flat-timing`, `make rc-correlation` | the project's checks on routed levels: Vt mix, each stage's setup margin against what its worst 1% of endpoints lose by the final extraction, timing of both levels' netlists and parasitics in one timer, and the pre-route RC against extraction |
| `make signoff` | both levels to GDS, the project's checks and the whole sign-off (hours, outside CI) |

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
