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

![cdec_top placed: six engine abstracts around the spine](runs/cdec_top_placed.png)

The design is described in the Spurge-CDEC specification, its ports,
packets and records in the interface datasheet, and its use in the SoC in
the integration notes, all under `doc/`. The review findings and the tests
that cover them are in `doc/design_review.rst`, and the run records in
`runs/`.

## Status

The block is **not signed off**. Both levels are synthesized and placed at
800 MHz, and their RTL passes the design, bench, coverage, mutant and
gate-level (synthesized netlist) checks of the `signoff` command. The scan
chains are stitched and shifted through in simulation, apart from the
placed targets. Clock trees, routing, GDS and the layout checks are not
built yet. Every check that is not met stands in `signoff/pending` with its
reason.

The table below gives the specification's targets against the figures
measured so far, with the run that measured each (records in `runs/`).
Placement figures come from `make placed` on a clean checkout: the engine
at commit b019b3b, and the top at commit 6e4b02a, whose shift-mode report
was rerun with the constraints of commit ce0976a. Bench, coverage and
mutant figures come from `signoff` runs at commit 3211d35.

| Target                                 | Limit                 | Measured                                   | Run                 |
|----------------------------------------|-----------------------|--------------------------------------------|---------------------|
| Decisions per cycle, slowest engine    | at least 0.8          | 0.962 (top), 0.980 (engine)                | 06, workload runs   |
| End-of-frame merge                     | at most 700 cycles    | 593                                        | 06                  |
| Memory BIST run                        | under 40,000 cycles   | 2,577                                      | 06                  |
| Engine setup WNS at SS, func, placed   | 0 at sign-off         | +141.6 ps (loop +234.4 ps), ideal clocks (bist +141.6, shift +2,301.2) | 04 |
| Top setup WNS at SS, func, placed      | 0 at sign-off         | +0.7 ps, ideal clocks (bist +0.7, shift +1,754.8) | 05, 07       |
| Engine utilization                     | 56% at sign-off       | 53.9% at placement                         | 04                  |
| Die aspect ratio                       | about 2:1             | 533.52 x 263.52 um, 2.02:1                 | 05                  |
| SLVT share                             | at most 25%           | 6.8% (engine), 6.3% (top) at placement     | 04, 07              |
| Port register to pin, engine           | about 20 um           | at most 8.6 um                             | 04                  |
| Engine cells                           | 24,000 planned        | 33,971 at synthesis, 32,790 placed         | 03, 04              |
| Top's own cells                        | 14,000 planned        | 22,780 at synthesis, 23,733 placed         | 01, 07              |
| Mutants caught, all / control          | 26 of 30 / 14 of 20   | engine 29 / 18, top 26 / 16                | 06                  |
| Top global route                       | no overflow           | 0 overflow, streams on M7                  | 05                  |
| Setup and hold with parasitics, modes  | no violation          | not run: no routed database                | -                   |
| Static IR drop                         | 0.5% engine, 1.5% top | not run: no routed database                | -                   |
| Scan chains                            | at most 32, within 10%| 27 chains of 1,793 to 1,795 flops; shift simulation passes | 08   |
| Gate-level BIST on final netlists      | pass, under 40,000    | not run: no final netlist                  | -                   |

## Tools

The build uses the tools installed on the project's machines.

| Tool                                 | Use                                            |
|--------------------------------------|------------------------------------------------|
| `signoff`                            | the project's sign-off, configured in `signoff/` |
| OpenROAD-flow-scripts (`/opt/orfs`)  | synthesis, with Yosys and its slang reader     |
| OpenROAD                             | floorplan, placement and later stages          |
| Verilator 5                          | testbenches                                    |
| Icarus Verilog                       | unit tests of the count unit and the collar    |
| Python 3.11                          | reference model and test case generator        |

`FLOW_HOME` points at the flow's `flow` folder (`/opt/orfs/flow` unless set).

## Building and testing

Every command runs from the project's root. The tests are run with
`make test`.

| Command              | Result                                                        |
|----------------------|---------------------------------------------------------------|
| `make cases`         | regenerates the test cases from the reference model           |
| `make test`          | lock, design and bench checks of both levels                  |
| `make mutants`       | mutant runs of both benches                                   |
| `make synth-engine`  | engine netlist and its summary in `build/synth-engine/`       |
| `make synth-top`     | top netlist, with the engine as a black box                   |
| `make placed`        | both levels through detailed placement, with reports, engine abstracts and pictures |
| `make ci-flow`       | engine through global placement with its checks, top netlist  |
| `make early`         | constraint checks of both levels before routing               |
| `make rebuild`       | removes every build result, then runs `make cases placed`     |
| `make signoff`       | the whole sign-off of both levels; needs the routing stage, which is not written yet |

Continuous integration runs `.ci/run`, which calls `make test`,
`make mutants`, the CI flow with the floorplan check, and the early
sign-off of both levels.
