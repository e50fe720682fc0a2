..
   ===========================================================================
   13_frozen_outline_and_scan_order.rst : both levels rebuilt at the freeze
   ===========================================================================

#############################################################
Run 13: frozen engine outline, SRAM clock buffers, scan order
#############################################################

Both levels were built again from the committed stages on an empty build
folder, with the engine at the outline frozen in section 11 of the
specification and three changes from the findings of run 12. The stages
ran with four threads, the detailed routes with eight.

Engine at the frozen outline
============================

The engine is now 172.8 x 127.44 um (run 11 and 12: 120.96 um high). The
macros keep their columns, and the probability and scan tables move up by
2.16 um with the centre of the free height. Utilization at global placement
is 51.0% (4,969 um2 of cells and 5,618 um2 of macros over a core of
20,743 um2), so the floorplan check's band at placement moves from 53-59%
to 49-55%. At sign-off the plan's count gives 55.8%.

Each SRAM now has a BUFx4 of its own beside its clock pin, fed from the net
that feeds the driver of the nearest ungated leaf, in place of a tap on the
leaf's input net. The 390 ps slew at ``clkbuf_leaf_27_core_clk/A`` is gone,
and ``electrical`` passes. Leaf clusters were limited to 30 um, against the
builder's 50 um, for the clock pin slew below the probability cache's clock
gates. The log shows the limit on the 112 register nets, but the small
gated trees of the cache rows are built without clustering, and the miss
grew::

    clocks  fail slew/func/TT: 72.889 ps (at most 60),
            u_token_walker.u_prob_cache.g_row[0].contexts[41]$_DFF_P_/CLK; 60 of 7004 pins over

      4    9.81   19.52   66.45  136.24 ^ clkbuf_leaf_24_core_clk/Y (BUFx8_ASAP7_75t_L)
      1    2.68   27.67   26.80  163.04 ^ u_token_walker.u_prob_cache.g_row[0].u_gate.u_icg/GCLK
      8   26.38   24.97   22.04  185.08 ^ clkbuf_0_u_token_walker.u_prob_cache.g_row[0].gated_clk/Y
     10   28.09   23.61   32.89  217.97 ^ clkbuf_3_2_0_u_token_walker.u_prob_cache.g_row[0].gated_clk/Y
                 72.89   23.41  241.39 ^ u_token_walker.u_prob_cache.g_row[0].contexts[41]$_DFF_P_/CLK

The last leaf drives ten registers of one cache row over 23 ps of wire, so
its slew comes from the spread of the row's registers, not from the buffer.
The fix is a leaf split by location after the tree and before routing.

.. table:: Engine, run 12 against run 13

   ============================== ================== ==================
   Figure                         run 12 (120.96 um) run 13 (127.44 um)
   ============================== ================== ==================
   hold buffers, tree / route     8,810 / 718        7,378 / 670
   placed cells                   44,231             42,262
   utilization (sign-off's count) 59.8%              55.8%
   detailed route                 0 violations       0 violations, 68 min
   setup slack, every mode (SS)   +57.7 ps           +100.9 ps
   hold slack, every mode (FF)    +4.8 ps            +3.4 ps
   clock pin slew at TT           68.0 ps, 11 pins   72.9 ps, 60 pins
   slew at the SRAM clock nets    389.7 ps (SS)      passes
   IR drop                        0.498%             0.498%
   power (workload)               61.5 mW            60.3 mW
   ============================== ================== ==================

``signoff run signoff/cdec_engine.toml --record``: SIGNOFF OPEN, 27
checks passed, clocks open, runs/signoff.csv written with 13 figures.

Top pins and global route
=========================

The AXI pins now take the west edge from 2 um below the spine's middle to
25 um above the spine, and the configuration, count and test pins the edge
from 3 um below the middle to 40 um below the spine, so that most wires
enter the spine directly (trial v3 of run 12).

Scan order at the top
=====================

A probe of the hold misses after the tree, before repair, on a trial of
this floorplan (engine views from the engine's global route) showed that
the scan paths made most of them::

    slow 1702 endpoints, TNS -97,620 ps: SI in the count merge 605 (-54,239),
         SI in the coefficient FIFOs 405 (-24,642), D in the count merge 404 (-6,072)
    fast 2087 endpoints, TNS -70,300 ps: SI in the count merge 733 (-35,858), ...

The worst path ran from a coefficient FIFO flop whose clock passed 6 delay
buffers to a count merge flop behind 21, 150 ps apart at FF. The chains
were stitched by location before the tree existed. The clock tree stage
now puts each chain's flops in order of falling clock arrival, leaf net by
leaf net, before the repair. The variants were tried on the trial's
``7_scan.odb``:

.. table:: Scan order and hold repair after the tree (trial)

   ========================================== ============ ===========
   Order                                      hold buffers scan wire
   ========================================== ============ ===========
   by location (the stitch)                   10,784       13.2 mm
   flops in 4 ps steps of arrival             4,763        30.9 mm
   leaf nets in order of mean arrival         2,315        74.2 mm
   leaf nets in 10 ps steps, nearest first    2,647        29.0 mm
   leaf nets in 25 ps steps, nearest first    2,759        26.5 mm
   ========================================== ============ ===========

The last is the flow's. Each chain keeps its flops, its scan input and
its sink, so the lockup latches and the balance of run 08 stand, and the
chain file is written again in the new order. A first attempt shortened
each delay chain of the tree until the registers below it met the
engines' mean register, instead of the fixed ten buffers of run 12. It
took 11,317 hold buffers and stopped at the buffer limit (RSZ-0060),
because most top registers hang below branches that have no chain, and
was dropped.

On the final engine views the top's tree took 1,781 hold buffers (run 12:
7,725), and the top has 28,224 cells at global route (run 12: 45,579).

.. table:: Top global route

   ============================== =========== ===========
   Figure                         run 12      run 13
   ============================== =========== ===========
   total overflow                 4,830       0
   wire length                    -           447.5 mm
   hold buffers, tree / route     7,725/1,170 1,781/56
   setup WNS (flow mode)          -786.5 ps   -1,416 ps
   hold WNS                       -74.2 ps    -35.0 ps
   ============================== =========== ===========

The flow mode's worst setup path is the scan enable, which
``repair_design`` buffers as one chain of 45 BUFx24 along the spine
(about 6 ns from the port to the last flop). The flow times it with a multicycle of 4, and
the sign-off modes hold it by case analysis, so no sign-off path includes
it. Repair on global-route parasitics rebuffered it to a positive slack,
but its hold repair legalized and rerouted after every few buffers (15
rounds in 14 minutes for about 200 of 1,058 endpoints), so the stage
repairs on placement parasitics and routes once.

Detailed route
==============

Both levels routed to the end with no violation, the engine in seven
passes (68 minutes) and the top in nine (1 h 44 min):

.. table:: Router violations after each pass

   ======== =====================================================================
   Level    Violations
   ======== =====================================================================
   engine   13,067, 1,493, 1,259, 82, 1, 1, 0
   top      15,223, 3,226, 2,731, 159, 30, 12, 6, 6, 0
   ======== =====================================================================

Run 12's top, on the same die with the AXI pins beside the north engine
and 45,579 cells, left 34,876 markers after its first pass and 21,040
after its second.

Top sign-off
============

``signoff run signoff/cdec_top.toml --record`` ran with no pending row for
the top, so that every miss shows, and the rows were then written from it.
The run gave SIGNOFF FAIL: 23 checks passed, slack, clocks, electrical, ir
and drc failed, and levels stayed open because the engine's own run is
open. It wrote 16 figures to runs/signoff.csv, among them a workload power
of 366.1 mW and 387,360 um of wire.

.. table:: Top, whole run

   ============================ =============================================
   Check                        Result
   ============================ =============================================
   lock, size, structure,       pass
   design, equiv, placement,
   grid, parasitics, corners,
   macros, bench, crossings,
   coverage, power, routing,
   exceptions, constrained,
   sdc, gatesim, lvs, mutants,
   rtl
   slack                        setup -75.5 ps (SS, 51 endpoints), output
                                setup -49.1 ps (16), hold -19.4 ps (FF, 89)
   clocks                       port register skew 139.7 ps at SS against
                                62.5 ps; clock pin slew 62.3 ps at TT, 5 pins
   electrical                   slew over 320 ps at 1,495 pins at SS
   ir                           2.60% (VDD) and 2.59% (VSS) against 1.5%
   drc                          M7.W.3 at 222 places and M6.W.3 at 2: pin
                                shapes of 0.064 um, an even multiple of the
                                minimum width (303 of 1,512 windows sampled)
   levels                       open: the engine's run is open
   ============================ =============================================

The worst setup path shows the spread of the top's clock. Its launching
register is clocked at 700 ps behind 14 delay buffers, and the clock gate
that it enables at 446 ps behind five, so the enable has 254 ps less than a
cycle::

      0.6977 ^ clkbuf_leaf_24_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
      0.8308 v u_count_merge.g_receive[0].u_fifo.read_pointer[1]$_SDFFE_PN0P_/QN
      1.6601 ^ u_count_merge.g_column[0].u_node.u_output.g_entry[1].u_gate.u_icg/ENA
      1.6959 ^ u_count_merge.g_column[0].u_node.u_output.g_entry[1].u_gate.u_icg/CLK
                  -0.075472 slack (VIOLATED)

Of the 1,495 slew misses, 1,371 lie on spine nets of 60 to 120 loads that
the placement repair drives with BUFx3 to BUFx10, and 49 on one TIELOx1
net of 68 loads across the die: the top is repaired on placement
parasitics only, and its tie cells are shared. The IR drop is worst under
the east engines, the farthest from the west column's straps on M7.

Flat timing
===========

``make flat-timing`` (both levels' final netlists and sign-off SPEFs in one
session, each mode and corner):

.. table:: Flat timing across both levels (ps)

   ====== ====== ========= ========= ========= =========
   Mode   Corner setup WNS setup viol hold WNS  hold viol
   ====== ====== ========= ========= ========= =========
   func   SS     -75.5     84        -4.0      5
   func   TT     +121.6    0         -0.1      1
   func   FF     +211.5    0         -19.4     139
   bist   SS     -75.5     84        -4.0      5
   shift  SS     +1,683.6  0         -4.0      5
   shift  FF     +2,005.3  0         -19.4     96
   ====== ====== ========= ========= ========= =========

Every session also counts 3,226 drivers without parasitics as a miss:
3,221 are the clock tree's dummy loads and 5 the spare scan inputs, whose
outputs have no net. The hold misses at SS (4.0 ps) run from the engines'
count records to the top's receive FIFOs, which the top's sign-off on the
engine views times as met, and the one at TT (0.1 ps) ends inside an
engine.

Own checks
==========

.. table:: Own checks on the final layouts

   ============================= ============================================
   Check                         Result
   ============================= ============================================
   scan shift, engine            pass, 4 chains, 3,518 cycles
   scan shift, top               pass, 27 chains, 3,606 cycles
   gate-level BIST               pass, 2,577 cycles, 66 macros
   four-state                    pass: RTL, engine and top netlists
   utilization_engine            55.4% (band 54 to 58%)
   clock_insertion_engine        330.1 ps at SS against 300 (fails)
   port_register_spread_engine   38.2 ps against 30 (fails)
   clock_skew_top                179.4 ps against 30 (fails)
   SLVT share                    5.6% engine, 6.1% top
   scan balance                  27 chains, 1,793 to 1,795 flops
   ============================= ============================================

Hold repair on the routed layout
================================

Two ECOs on the routed engine were tried as a scripted stage, neither
kept. Hold repair with new buffers, incremental global routing and
``detailed_route`` again reported 457,977 markers at 30% of the router's
first pass, as in run 12, so the router treats every net as unrouted. A
swap of each cell on the paths under 10 ps of hold slack to its RVT twin,
which needs no new wire, took the engine's hold from +3.37 ps to -1.85 ps
in five rounds (714 cells) and raised the endpoints under the margin from
222 to 749, so the swaps slowed other paths' capture more than they helped.
The extraction in that stage also showed that read once, the SPEF
annotates only the first corner: the fast corner then read -88 ps, and
read per corner, +3.37 ps, as sign-off does.

Not run or left open
====================

- The engine's clock pin slew and the top's misses above stand in
  ``signoff/pending``.
- The scan enable is still one chain of BUFx24 cells along the spine, and
  the tie cells are not split by location.
- The top's tree still spreads its registers over 242 ps at SS: the chains
  are trimmed by a fixed ten buffers, not to a target.
- The top's M6 clock pin and M7 coefficient pins are 0.064 um wide, which
  the deck's width rules forbid; one or three minimum widths (0.032 or
  0.096 um) would pass.
- The top's repair runs on placement parasitics only. Setup and design
  repair on global-route parasitics took about five minutes in this run
  and rebuffered the scan enable; only the hold repair was slow there.
