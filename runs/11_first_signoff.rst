..
   ===========================================================================
   11_first_signoff.rst : first whole sign-off of the engine, top on global route
   ===========================================================================

################################
Run 11: first sign-off
################################

The engine was taken from its stitched placement through the clock tree of
run 09 (with the tap fix), global route, detailed route, fill, GDS, SPEF and
its views, with four threads a stage and eight for the detailed route. The
router reached no violation after 9 passes (12,845 markers after the first),
in about 95 minutes. ``signoff run signoff/cdec_engine.toml`` then ran
whole. The top's sign-off ran on its global-route database with fill
(run 10), so every check that needs routed wires could not run there.

Engine
======

The engine's run ended FAIL only because the pending list still named the
checks of the placed engine; the checks that fail on their own are listed
below. Every other check passed: timing in all three modes at SS, TT and FF
with extracted parasitics, routing, DRC, LVS, grid, IR drop, power,
equivalence, the RTL comparison, crossings, gate-level simulation, bench,
coverage and mutants.

.. table:: Engine, whole run (report.json figures)

   ============================ ==================== =======================
   Figure                       Value                Limit
   ============================ ==================== =======================
   setup slack, func and bist   +57.7 ps (SS)        0
   setup slack, shift           +2,043.8 ps (SS)     0
   hold slack, every mode       +4.8 ps (FF)         0
   port skew                    55.8 ps              within sign-off's rule
   clock latency, mean          296 ps               -
   clock skew                   142 ps               -
   clock pin slew at TT         68.0 ps              60 ps (fails)
   slew at clkbuf_leaf_27/A     389.7 ps (SS)        320 ps (fails)
   IR drop                      0.498%               0.5%
   power (workload)             61.5 mW, 55.3 in the macros  -
   router violations, DRC       0, 0                 0
   placed cells, utilization    44,231, 59.8%        -
   ============================ ==================== =======================

The two clock slews come from the tree. The input net of
``clkbuf_leaf_27_core_clk`` also feeds SRAM clock taps, and the leaf
behind the clock gate of probability cache row 11 drives 72 flops. Both
are mended by a larger drive in an ECO on the routed database, which this
pass did not reach. The structure check also named the two reserved bits of
the BIST command bus as unread inputs; they are listed under ``[[allow]]``
now. The run wrote no ``runs/signoff.csv``, because that needs a run with
``--record``.

Top
===

.. table:: Top, run on the global-route database

   ====================== ===================================================
   Check                  Result
   ====================== ===================================================
   design, bench          pass
   coverage, size         pass
   gatesim                pass, on the global-route netlist
   placement, grid        pass
   timing checks          cannot run: extraction finds no routed net
   power, IR drop         cannot run, for the same reason
   routing                46,261 of 46,266 nets open; 25 shorts of west-edge
                          test pins on M6 with the supply straps
   structure              53 constant outputs and 5 spare scan inputs not
                          listed under ``[[allow]]``
   equiv                  the 24 engine scan inputs are driven by the lockup
                          latches
   macros                 the engine LEF of the layout (from its global
                          route) differs from the final one in its implant
                          obstructions
   crossings              ``core_rst_n`` matches no crossing entry in shift
                          mode
   lvs                    46,261 nets open; one short of VDD, VSS and
                          ``axi_rdata[201:202]`` at the west edge
   ====================== ===================================================

The test pin shorts are a floorplan error: west-edge pins sit on M6 where
the top's M6 supply straps end at the die edge. The LVS short of
VDD, VSS and two read data pins has the same cause. The remaining top
checks (drc, rtl, mutants and levels) had not finished when this record
was written.

Own checks
==========

On the final engine netlist and the top's global-route netlist:

.. table:: Own checks

   ======================================= ===============================================
   Check                                   Result
   ======================================= ===============================================
   ``make gate-bist``                      pass, 2,577 cycles, 66 macros (Icarus)
   ``make four-state``                     pass: engine and top netlists, 300 cycles
   ``scan_shift_sim.py`` on the engine     pass, 4 chains, 3,518 shift cycles (Icarus)
   ``scan_shift_sim.py`` on the top        pass, 27 chains through the lockup latches,
                                           3,606 shift cycles (Verilator)
   ``make check-targets``                  8 of 13 keys pass; utilization, engine
                                           insertion and port register spread fail,
                                           the top's clock is not measurable
   ``make flat-timing``                    not run: no top SPEF
   ======================================= ===============================================

Not run: flat timing, which needs the top's detailed route.
