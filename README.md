# Spurge-CDEC

Spurge-CDEC (`cdec_top`) is the tile-parallel VP9 coefficient decoder of an
8K video decoder SoC. Six copies of the engine partition `cdec_engine`
(`ENGINES`, 6 to 8 accepted) each decode whole tile columns at one binary
decision per cycle. The top around them fetches the coefficient partitions
over a 256-bit AXI4 read master, broadcasts tables and tile starts from a
32-bit configuration link, merges the engines' symbol counts onto a 128-bit
count stream and runs the memory BIST of all 66 SRAM macros. The block runs
on one clock, `core_clk`, at 800 MHz in ASAP7. It is hardened in two levels:
the engine once, and the top with six placed copies of it.

The design is described in the Spurge-CDEC specification and its ports,
packets and records in the Spurge-CDEC interface datasheet, both under
`doc/`.

## Results

The block is not signed off yet. The figures below come from the benches and
from synthesis at the slow corner, before placement.

| Target                               | Limit            | Measured                      |
|--------------------------------------|------------------|-------------------------------|
| Decisions per cycle, slowest engine  | at least 0.8     | 0.962 (top bench, workload)   |
| End-of-frame merge                   | at most 700      | 593 cycles                    |
| Memory BIST run                      | under 40,000     | 2,577 cycles                  |
| Engine cells at synthesis            | 24,000 planned   | 33,943                        |
| Top's own cells at synthesis         | 14,000 planned   | 22,780                        |
| SLVT share at synthesis              | at most 25%      | 10.3% (engine), 9.8% (top)    |
| core_clk at the slow corner          | 800 MHz          | not placed yet                |

## Tools

The build uses the tools installed on the project's machines.

| Tool                                 | Use                                            |
|--------------------------------------|------------------------------------------------|
| OpenROAD-flow-scripts (`/opt/orfs`)  | synthesis, with Yosys and its slang reader      |
| OpenROAD                             | floorplan, placement and later stages          |
| Verilator 5                          | testbenches                                    |
| Python 3.11                          | reference model and test case generator        |
| `signoff`                            | the sign-off command, configured in `signoff/` |

`FLOW_HOME` points at the flow's `flow` folder (`/opt/orfs/flow` unless set).

## Building and testing

Every command runs from the project's root. The tests are run with
`make test`.

| Command              | Result                                                        |
|----------------------|---------------------------------------------------------------|
| `make cases`         | regenerates the test cases from the reference model           |
| `make test`          | design and bench checks of both levels                        |
| `make mutants`       | mutant runs of both benches                                   |
| `make synth-engine`  | engine netlist and its summary in `build/synth-engine/`       |
| `make synth-top`     | top netlist, and its summary once the engine abstract exists  |
| `make ci-flow`       | engine through global placement with its checks, top netlist  |
| `make early`         | constraint checks of both levels before routing               |
| `make signoff`       | the whole sign-off of both levels, on their final layouts     |
| `make rebuild`       | removes every build result, then runs `make cases signoff`    |

Continuous integration runs `.ci/run`, which calls `make test`,
`make mutants`, the CI flow and the early sign-off of both levels.
