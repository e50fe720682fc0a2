..
   ===========================================================================
   12_pin_access_and_top_route.rst : engine clock pin, ECO, top clock and route
   ===========================================================================

#########################################
Run 12: engine clock pin and the top route
#########################################

This run found the cause of the top's pin access failure (run 10), mended
the engine by an ECO on its routed database, and took the top from its
floorplan to the detailed route again on the engine's final views. The
stages ran with six threads, the detailed routes with eight.

Engine clock pin
================

Pin access alone takes about 20 s on the top's global-route layout read
from its DEF, so the engine LEF was varied in copies and the router's pin
access run on each (``pin_access`` with M2 to M7):

.. table:: Pin access of the engines' core_clk at the top

   ========================================== ==================
   core_clk pin in the engine LEF (M5)        DRT-0073 errors
   ========================================== ==================
   0.048 x 0.576 um (as routed)               2
   0.048 x 0.084 um                           2
   0.024 x 0.084 um                           0
   0.024 x 0.576 um                           0
   no M5 obstruction, pin as routed           3
   ========================================== ==================

The pin's width alone decides it: a pin of two M5 tracks' width gets no
access point, one of a wire's width (0.024 um) of any length does. The
errors name only engines 0 and 1 because the router analyses one engine of
each orientation. Run 10 had reported the failure with the pin cut to
0.024 x 0.084 um as well; that test's copy was not kept, and in the copies
above such a pin is reached, so its result is withdrawn.

The engine floorplan now places the pin at 0.024 x 0.576 um. The routed
engine was mended by ``flow/engine/eco.tcl`` (stage ``11_eco.odb``), which
places the pin again at the same centre with the new width. The engine's
own clock wire lands on the pin's centre through a VIA56 at x = 86.412 um,
inside the narrower pin, so nothing is routed again. The LEF written from
the mended engine equals the one the top's pin access was tried with, and
the three timing views are unchanged.

Clock slews by ECO
------------------

A first version of the ECO also cloned the clock buffers behind the two
clock slew misses of run 11: seven nets at SS (six leaves below the
probability cache's clock gates at 56 to 72 ps, and the net with
389.7 ps at ``clkbuf_leaf_27_core_clk/A``), each clone fed from the
driver's input net and driving the half of the loads nearest the worst
pin. After the edits, ``global_route -start_incremental`` and
``-end_incremental`` and ``detailed_route``, the router assigned tracks to
all 331,931 guides and reported 482,454 markers at 30% of its first pass,
so it treated the whole engine as unrouted. The run was stopped after 25
minutes. A change of threshold voltage alone, which needs no routing, was
then timed on the final layout: the drivers of the four worst nets swapped
from BUFx12f LVT to SLVT moved the register clock pin slew at TT from
67.97 to 66.85 ps and the slew at ``clkbuf_leaf_27_core_clk/A`` from
374.5 to 370.9 ps (TT) and 389.7 to 382.5 ps (SS): the wires' resistance,
not the drive, sets both. The two misses stay open for the clock tree of
the next engine build.

Engine sign-off
===============

``signoff run signoff/cdec_engine.toml --record`` on the mended engine:
SIGNOFF OPEN, 26 checks passed, clocks and electrical open (both pending),
and ``runs/signoff.csv`` written with 13 figures.

.. table:: Engine, whole run

   ============================ ==================== =======================
   Figure                       Value                Limit
   ============================ ==================== =======================
   setup slack, every mode      +57.7 ps (SS)        0
   hold slack, every mode       +4.8 ps (FF)         0
   clock pin slew at TT         68.0 ps              60 ps (open)
   slew at clkbuf_leaf_27/A     389.7 ps (SS)        320 ps (open)
   power (workload)             61.5 mW              -
   cell area                    6,047.2 um2          -
   wire length                  263,735 um           -
   LVS, DRC, grid, IR drop      pass                 -
   ============================ ==================== =======================

Top
===

Changes against run 10, each from a finding of that run:

- Engine views: the final engine LEF and Liberty (mended pin), so that the
  top is built on the views it is signed off with.
- West edge pins on M4 only. On M6 the pin placer had put pins under the
  M6 supply straps (25 shorts, and the LVS short of VDD, VSS and two read
  data pins).
- AXI pins within 60 um above the spine's middle and the configuration,
  count and test pins within 60 um below it, instead of along the whole
  west edge: the read data no longer runs the length of the west column.
- Global route derating of 15% on M3 to M6 (30% before) and 30% on M2:
  the spine's horizontal layers overflowed with 24% of all tracks in use.
- Clock: ten delay buffers taken from the head of each of the 18 delay
  chains (112 buffers), as below.

Clock balance
-------------

On the clock tree of run 10, with placement parasitics, the top's 6,530
register clock pins arrived at 797.8 ps on average at SS (593.4 to
850.0 ps) and the engines' clock pins at 297.9 to 350.0 ps, so the top's
registers came 180 ps after the engines' mean register (296 ps past the
pin). At FF a count merge flop was clocked 325 ps after its engine's pin,
against about 170 ps for the engine's registers, and took twelve hold
buffers::

    179.6  ^ g_engine[1].u_engine/core_clk (cdec_engine)
    372.6  v g_engine[1].u_engine/count_record[11] (cdec_engine)
    530.9  v u_count_merge.g_receive[1].u_fifo.g_entry[4].entry_q[11]$_DFF_P_/D
           (after 12 hold buffers)
    504.9  ^ the same flop's CLK

The builder's ``-delay_buffer_derate`` of 0.2 in place of 0.7 gave the same
hold slack after the tree to the last digit (-218.668 ps, 9,162 endpoints),
so the tree did not follow it. With ten buffers taken from each chain the
hold repair started from 6,439 endpoints and -178,214 ps of TNS, against
9,162 and -468,683 ps.

After the trim (placement parasitics, ``build/top/8_cts.odb``):

.. table:: Clock arrival after the trim

   ========== ===================== ========================== ====================
   Corner     top registers, mean   top registers, range       engine clock pins
   ========== ===================== ========================== ====================
   SS         637.9 ps              385.3 to 764.5 ps          279.1 to 428.3 ps
   FF         392.4 ps              252.7 to 463.3 ps          182.2 to 304.4 ps
   ========== ===================== ========================== ====================

The engines' registers lie about 296 ps (SS) and 170 ps (FF) past their
pins, at 639 ps and 400 ps on average, so the top's registers now meet
them on average at both corners. The engines' pins still spread over
149 ps at SS (engine 3 earliest, engine 4 latest), and the top's own
registers over 379 ps. Hold repair after the tree closed every endpoint to
its 10 ps margin with 7,725 buffers (run 10: 5,895, leaving -76.0 ps).

Global route
============

.. table:: Top global route (after repair, overflow by region)

   ============================== =========== =========== ===========
   Figure                         run 10      run 12      trial v3
   ============================== =========== =========== ===========
   total overflow                 29,953      4,830       2,610
   west column, vertical          4,138       1,596       98
   spine, horizontal              6,236       63          1,433
   over the engines, no capacity  13,141      2,638       1,053
   hold buffers, tree / route     5,895/3,109 7,725/1,170 7,333/112
   setup WNS (flow mode)          -1,717 ps   -786.5 ps   -1,317 ps
   hold WNS                       -67.4 ps    -74.2 ps    -62.2 ps
   ============================== =========== =========== ===========

Overflow "over the engines, no capacity" is route that the global router
laid over an engine in a direction with no track there (the engines block
M2 to M6, and M8 is the router's spare layer at zero capacity); the
detailed router has to find another way for it. In run 12 it lies in the
north-west corner, beside the AXI pins (x 0 to 40 um, y 150 to 220 um),
with the rest of the overflow in the west column beside them.

Trial v3 (``build/top-v3``, not committed) put the AXI pins on the spine's
own span of the west edge and 25 um above it. The west column then
cleared, but the fetch arbiter took the spine's west end, and the count
merge's receive FIFOs and column node of the first column crowded the
spine at x 120 to 140 um (1,391 of its 1,433). Its detailed route was not
started, because run 12's was 35 minutes in. The next floorplan should
take v3's pins and give the count merge's first column room.

The flow mode's worst setup path in both is the scan enable, which
``repair_design`` buffers as one chain of BUFx24 along the spine (run 10);
the flow times it with a multicycle of 4 and the sign-off modes hold it by
case analysis, so no sign-off path includes it.

Detailed route
==============

Pin access completed with no error: every engine's clock pin was reached.
The first pass left 34,876 markers after 40 minutes, and the second pass,
35 minutes more, 21,040. An earlier start with ten passes allowed stood
at 31,190 a third of the way through its second pass (48 minutes a pass),
so the stage stops after two passes, and the layout went on to fill,
extraction, GDS and sign-off with its markers.

.. table:: Router markers after two passes (``reports-route/route_drc.rpt``)

   ============================================ =========
   Where                                        Markers
   ============================================ =========
   west column (x below 10.8 um)                8,316
   over the engines' west edge (x below 50 um)  9,974
   spine                                        2,206
   over the engines elsewhere                   544
   ============================================ =========

By kind: end-of-line keep-out 8,230, shorts 6,674, metal spacing 1,715,
cut spacing 1,522, end-of-line spacing 980, cut shorts 953,
rectangle-only M7 582, and 384 others. Six in seven
markers lie in the north-west corner, where the AXI pins sit beside the
north-west engine and the global route overflowed. Trial v3's pins, which
cleared that corner in global route (98 against 1,596 in the column), are
the next floorplan.
