# Spurge-CDEC

Spurge-CDEC (`cdec_top`) is the tile-parallel VP9 coefficient decoder of an
8K video decoder SoC. Six copies of the engine partition `cdec_engine`
(`ENGINES`, 6 to 8 accepted) each decode whole tile columns at one binary
decision per cycle. The top around them fetches the coefficient partitions
over a 256-bit AXI4 read master, broadcasts tables and tile starts from a
32-bit configuration link, merges the engines' symbol counts onto a 128-bit
count stream and runs the memory BIST of all 66 SRAM macros. The block runs
on one clock, `core_clk`, at 800 MHz in ASAP7, and is hardened in two
levels: the engine once, and the top with six placed copies of it.

![cdec_engine routed: eleven SRAM macros in columns, logic between them, spine pins on the north edge](runs/cdec_engine_routed.png)

The design is described in the Spurge-CDEC specification, its ports,
packets and records in the interface datasheet, and its use in the SoC in
the integration notes, all under `doc/`. The review findings and the tests
that cover them are in `doc/design_review.rst`, and the run records in
`runs/`.

## Status

The block is **not signed off**. The RTL is frozen at commit 6e4b02a. The
first full pass took the engine through its clock tree, routing, fill, GDS,
hand-off views and a whole `signoff` run, and the top through its clock
tree and global route, where its detailed route stops at the engines'
clock pins (run 10). The top's sign-off therefore ran on its global-route
database with fill. Every check that is not met stands in
`signoff/pending` with its figure, and the own checks in the same file
under keys without a colon. The outline for the limits is 172.8 x 127.44 um
for the engine and 533.52 x 276.48 um (147,507.6 um2) for the die
(specification, section 11).

The table below gives the specification's targets against the measured
figures, with the run that measured each (records in `runs/`). Routed
figures of the engine come from a whole `signoff run
signoff/cdec_engine.toml` on the engine layout that the committed stages
build (run 11). The top's figures come from its global-route database,
which was built on engine views of the engine's global route (run 10). The
own checks ran on the same layouts.

| Target                                 | Limit                 | Measured                                   | Run                 |
|----------------------------------------|-----------------------|--------------------------------------------|---------------------|
| Decisions per cycle, slowest engine    | at least 0.8          | 0.962 (top), 0.980 (engine)                | 06, workload runs   |
| End-of-frame merge                     | at most 700 cycles    | 593                                        | 06                  |
| Memory BIST, gate level, final netlists| under 40,000 cycles   | 2,577, all 66 macros pass                  | 11                  |
| Engine setup and hold, all modes       | no violation          | setup +57.7 ps (SS), hold +4.8 ps (FF), every mode | 11                  |
| Top setup and hold                     | no violation          | not met: -1,717 ps setup, -67 ps hold at global route | 10   |
| Engine routing and DRC                 | clean                 | 0 router violations; DRC and LVS pass      | 11                  |
| Engine utilization (plan's count)      | 56% at the freeze     | 59.4% in 172.8 x 120.96 um; 56.2% in the frozen 172.8 x 127.44 um | 11 |
| Die                                    | about 2:1             | 533.52 x 276.48 um at the freeze, 1.93:1   | 11                  |
| Engine clock insertion, SS             | about 250 ps (plan)   | 238.5 to 380.6 ps, mean 295.9 ps           | 11                  |
| Engine port register spread, SS        | 30 ps of the mean     | 55.8 ps (own check); sign-off's port skew passes | 11            |
| SLVT share                             | at most 25%           | 5.5% (engine), 3.9% (top)                  | 11                  |
| Static IR drop                         | 0.5% engine, 1.5% top | 0.498% engine; top not run (no routed top) | 11                  |
| Scan chains                            | at most 32, within 10%| 27 chains of 1,793 to 1,795 flops; shift simulation passes on the final netlists of both levels | 11 |
| Test gates on SRAM pins                | at most one           | one (collar mux)                           | 11                  |
| Four-state simulation after reset      | no unknown control output | passes: RTL, engine and top netlists   | 11                  |
| Engine cells                           | 24,000 planned        | 33,971 at synthesis, 44,231 routed (about 9,500 hold buffers) | 03, 09 |
| Top's own cells                        | 14,000 planned        | 22,780 at synthesis, 45,579 at global route | 01, 10             |
| Coverage, lines and branches           | at least 90%          | engine 98.8% and 98.0%; top passes         | 11                  |

## Tools

The build uses the tools installed on the project's machines.

| Tool                                 | Use                                            |
|--------------------------------------|------------------------------------------------|
| `signoff`                            | the project's sign-off, configured in `signoff/` |
| OpenROAD-flow-scripts (`/opt/orfs`)  | synthesis, with Yosys and its slang reader     |
| OpenROAD and OpenSTA                 | floorplan to routing, hand-off views, flat timing |
| KLayout                              | GDS streaming, through the flow's `def2stream.py` |
| Verilator 5                          | testbenches, gate-level BIST run, scan shift at the top |
| Icarus Verilog                       | unit tests, four-state simulation, gate-level BIST run |
| Python 3.11                          | reference model, test cases and the own checks |

`FLOW_HOME` points at the flow's `flow` folder (`/opt/orfs/flow` unless set).

## Building and testing

Every command runs from the project's root. The tests are run with
`make test`.

| Command                | Result                                                        |
|------------------------|---------------------------------------------------------------|
| `make cases`           | regenerates the test cases from the reference model           |
| `make test`            | lock, design, bench and coverage checks of both levels        |
| `make mutants`         | mutant runs of both benches                                   |
| `make synth-engine`    | engine netlist and its summary in `build/synth-engine/`       |
| `make synth-top`       | top netlist, with the engine as a black box                   |
| `make placed`          | both levels through detailed placement, with reports, engine abstracts and pictures |
| `make views`           | both levels to GDS, with netlists, SPEF, the engine's LEF and Liberty per corner, and layout pictures |
| `make signoff`         | `make views`, the whole sign-off of the engine and then the top, and the own checks |
| `make own-checks`      | scan shift, gate-level BIST, four-state, flat timing and target checks on the final layouts |
| `make ci-flow`         | engine through global placement with its checks, top netlist  |
| `make early`           | constraint checks of both levels before routing               |
| `make power-sources`   | rewrites the top's bump feed points in `signoff/cdec_top.sources.toml` |
| `make rebuild`         | removes every build result, then runs `make cases signoff`    |

Continuous integration runs `.ci/run`, which calls `make test` (with
coverage), `make mutants`, the CI flow with the floorplan check, and the
early sign-off of both levels. A dry run from a clean clone with an empty
HOME took 19 min 51 s at commit 8b00874.
