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

The block is **not signed off**. The RTL is frozen at commit 6e4b02a, and
both levels are built at the outline frozen for the limits: 172.8 x 127.44
um for the engine and 533.52 x 276.48 um (147,507.6 um2) for the die
(specification, section 11). The committed stages take both levels from
synthesis to GDS (run 14). The engine **signs off**: its whole `signoff`
run gives SIGNOFF PASS. The top routes with no violation and passes LVS,
DRC, its clock checks and the IR drop on both rails (bump feed of run 15),
but misses setup on nets that the router detoured through the crowded west
column, hold by up to 23 ps at FF, and the slew limit on those nets. An
ECO stage that repairs the routed top on its extracted parasitics met
setup and hold on its estimates, but the detailed route of the repaired
layout did not converge, so it is not part of the build (run 15). The
detours come from about 1,300 hold buffers on `axi_rdata` beside the AXI
ports, which the fetch arbiter's late-clocked read data registers call
for, and the hold misses from a clock wire estimate on M5 where the top's
clock routes on M2 to M4 (run 16). A build that moves those registers'
clock gates up the tree, estimates the clock on M2 to M4 and repairs once
more on the global route (`make TOP_RUN16=1`) took the global route from
-819.0 to -367.7 ps of setup. Routed to its end, that build reads setup
-283.2 ps on 99 endpoints and hold -10.4 ps on 25 on its extracted
parasitics (run 14: -570.9 ps on 765 and -30.6 ps on 1,159), but its
detailed route leaves two violations in the west column, one of them a
short, and the ECO that repairs it and routes it again stood at 145
violations after 20 passes (run 17), so it is not part of the build yet. A
route fix stage that mends a route's last violations with the other wires
kept is now part of the build (it passes a clean route unchanged); on that
build's two violations its route counted 4,868 violations across the die
after its first pass and 87 after nine, when it was stopped (run 18). The
stage now holds every other routed net as a special net, which the router
leaves alone, routes only the nets at the violations and the changed
cells' nets, and mends what is left in later rounds, each in a session of
its own: a trial on the engine routed to no router violation, but on that
build one of the first route's two violations stays (an M3 spacing miss to
a VDD via; the short went once the clock trunk there lost its double
spacing), and with the repair 104 are left in the crowded west column (run
19). With that VDD via stack taken away, which the stage now does at a
supply violation that two rounds leave in place, the run 16 top routes
with no router violation, and its sign-off reads setup -268.7 ps on 73
endpoints, output setup -296.7 ps on 44, hold -11.0 ps at FF on 20 and 56
slew misses, with LVS and the IR drop passing (run 20). But the route
fix's router does not hold its nets to the corner spacing rule against
the held wires: a check of its nets with every wire regular again, now
part of the stage, finds the two corner spacing misses that the
sign-off's routing and DRC checks fail, and further rounds only move them
(an M4 short after the fourth); the port register skew also rises to
112.7 ps at SS against 62.5 ps. The build's top therefore stays run 14's. Both levels were rebuilt from the committed files on a new machine in
run 18: the engine's route and its whole sign-off repeat run 14's figures,
and the run 16 top repeats its global and detailed route passes. Every
check that is not met stands in `signoff/pending` with its figure, and the
own checks in the same file under keys without a colon.

The table below gives the specification's targets against the measured
figures, with the run that measured each (records in `runs/`). Routed
figures come from `signoff run` sessions of both levels on the layouts
that the committed stages build (run 14; the top's sign-off ran again in
run 15 with the new bump feed), and the own checks ran on the same
layouts. Power and IR drop rest on the SRAM macros' typical view and
are estimates.

| Target                                 | Limit                 | Measured                                   | Run                 |
|----------------------------------------|-----------------------|--------------------------------------------|---------------------|
| Decisions per cycle, slowest engine    | at least 0.8          | 0.962 (top), 0.980 (engine)                | 06, workload runs   |
| End-of-frame merge                     | at most 700 cycles    | 593                                        | 06                  |
| Memory BIST, gate level, final netlists| under 40,000 cycles   | 2,577, all 66 macros pass                                  | 14                  |
| Engine sign-off                        | SIGNOFF PASS          | SIGNOFF PASS, 28 checks                    | 14                  |
| Engine setup and hold, all modes       | no violation          | setup +81.9 ps (SS), hold +2.0 ps (FF)     | 14                  |
| Top setup and hold, all modes          | no violation          | not met: setup -570.9 ps (241 endpoints), output -45.2 ps (8), hold -23.4 ps at FF (839) | 14 |
| Flat timing, both levels               | no violation          | not met: setup -570.9 ps (SS, 262), hold -47.0 ps (SS, 2,249) and -44.9 ps (FF, 3,071); no loaded driver without parasitics | 14                  |
| Routing, DRC and LVS                   | clean                 | 0 router violations at both levels; DRC and LVS pass at both levels (top DRC on 303 of 1,512 windows) | 14, 15 |
| Engine utilization (plan's count)      | 56% at the freeze     | 56.0% in 172.8 x 127.44 um           | 14                  |
| Die                                    | about 2:1             | 533.52 x 276.48 um, 1.93:1                 | 13                  |
| Engine clock insertion, SS             | about 250 ps (plan)   | 231.2 to 339.6 ps, mean 292.9 ps (own check, latest over 300)                           | 14                  |
| Engine port register spread, SS        | 30 ps of the mean     | 38.1 ps (own check); sign-off's port skew passes (38.1 ps) | 14        |
| Top registers against engine registers | 30 ps                 | 111.6 ps at FF, 95.3 ps at SS (own check; run 13: 179.4); sign-off's port skew passes (61.9 ps against 62.5) | 14 |
| Clock pin slew, TT                     | 60 ps                 | 45.7 ps engine, 44.8 ps top                | 14                  |
| SLVT share                             | at most 25%           | 5.5% (engine), 6.6% (top)                                 | 14                  |
| Static IR drop                         | 0.5% engine, 1.5% top | 0.498% engine; top VDD 1.01%, VSS 1.30% | 14, 15       |
| Scan chains                            | at most 32, within 10%| 27 chains of 1,793 to 1,795 flops; shift simulation passes on the final netlists of both levels | 14 |
| Test gates on SRAM pins                | at most one           | one (collar mux)                           | 13                  |
| Four-state simulation after reset      | no unknown control output | passes: RTL, engine and top netlists                             | 14                  |
| Engine cells                           | 24,000 planned        | 33,971 at synthesis, 43,480 routed (about 9,000 hold buffers) | 03, 14 |
| Top's own cells                        | 14,000 planned        | 22,780 at synthesis, 29,459 routed         | 01, 14              |
| Coverage, lines and branches           | at least 90%          | engine 98.8% and 98.0%; top 99.0% and 97.9% | 14                 |
| Power, workload                        | report                | 60.3 mW engine, 366.2 mW block (estimates)  | 14                 |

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
| `make top-eco`         | the top's ECO on its routed layout and the route after it (not part of the build: its route did not converge, run 15) |
| `make TOP_RUN16=1 views` | the top with run 16's clock stage and global route repair, its detailed route stopped after twelve passes, and the route fix with the other wires held, in up to `TOP_FIX_ROUNDS` rounds, and its check (not part of the build: no router violation, but the check finds two corner spacing misses, run 20) |
| `make TOP_FIX_CHECK_ROUNDS=1 ...` | the route fix also routes what its check finds, in further rounds (an M4 short left on the run 16 top, run 20) |
| `make TOP_FIX_PORT_BUFFERS=1 TOP_FIX_SLEW_DRIVERS=1 ...` | the route fix also moves the buffers of output ports that miss setup beside their drivers, and gives the drivers of slew misses stronger masters (the check finds 342 and 2,911 violations on the run 16 top, run 20) |
| `make TOP_FIX_REPAIR=1 ...` | the route fix stage (`11_route_fix.odb`) also repairs slew, setup and hold on the routed layout's parasitics before it routes (104 violations left after its first round, run 19) |
| `make TOP_RUN16=1 top-eco` | that top's ECO, which also moves the cell at each violation of its first route, and the route after it (145 violations after 20 passes, run 17) |
| `python3 scripts/west_column_report.py DB [--def DEF]` | the top's west column: cell area by height, hold buffers by source, detoured nets, clock wire by layer |
| `make rebuild`         | removes every build result, then runs `make cases signoff`    |

Continuous integration runs `.ci/run`, which calls `make test` (with
coverage), `make mutants`, the CI flow with the floorplan check, and the
early sign-off of both levels. A dry run from a clean clone with an empty
HOME took 16 min 17 s at commit 76c2d66 on an idle machine, 46 min 13 s
at commit f5b8503 at low priority beside a 14-thread detailed route, and
14 min 22 s at commit c4b2f2a at low priority beside a 10-thread one,
17 min 59 s at commit c4e4c6c at low priority beside a 14-thread one, and
14 min 58 s at commit 337e3f0 at low priority beside an 8-thread one on a
new machine, and 15 min 20 s at commit 236ef39 at low priority beside
6-thread route rounds, and 16 min 8 s at commit 73d9e17 at low priority
beside a 7-thread route fix and flat timing.
