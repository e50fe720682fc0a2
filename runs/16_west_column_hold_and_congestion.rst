..
   ===========================================================================
   16_west_column_hold_and_congestion.rst : why the top's route detours
   ===========================================================================

######################################################################
Run 16: the top's west column, its hold buffers and its clock estimate
######################################################################

Run 14's top misses setup and the slew limit on nets that the router led
round the die's north edge from the west column beside the north engine,
and hold by 23 ps at FF into the coefficient FIFOs. This run looks for the
causes on run 14's databases and tries changes to the pins, the placement,
the clock wire estimate and the global route, each judged at placement or
global route. The engine and the build's top are run 14's. One layout of
this run was routed in detail; its route held two violations for 17
passes and was stopped, and no sign-off ran.

Detours
=======

The routed nets whose wires span more than their pins by 25 um
(half-perimeter, read from run 14's final DEF) carry the setup misses:

.. table:: Worst detoured nets of run 14 (``scripts/west_column_report.py``)

   ================ ===== =========== =========== ========== ======================
   Net              pins  pin span    wire span   wire       loads
                          (um)        (um)        (um)
   ================ ===== =========== =========== ========== ======================
   ``_06954_``      2     78.2        292.5       520.9      ``u_fetch_arbiter``
                                                             ``.fetch_data[34]/D``
   ``net1896``      2     57.3        249.9       468.9      AXI output buffer
   ``net1766``      2     59.9        230.1       402.9      AXI input buffer
   ``net1357``      10    55.2        182.0       339.9      fetch arbiter fanout
   ================ ===== =========== =========== ========== ======================

Sixteen nets that touch no engine pin span their pins by more than 25 um,
and all but four coefficient outputs start in the west column between 145
and 185 um (the spine spans 127.44 to 149.04 um).

The engine's abstract obstructs M1 to M6 from 1.0 um inside its west and
east edges and from 2.0 um inside its far edge, so a 1 um strip beside the
west column and a 2 um strip along the die's north and south edges stay
open on every layer. The global route used the north strip as its way
round.

Cells in the west column
========================

.. table:: West column by height, run 14 routed (cells, area, share of the rows there)

   =========== ========= ============ =========
   Height (um) cells     area (um2)   share
   =========== ========= ============ =========
   120 to 140  893       99.9         51%
   140 to 160  1,059     141.0        74%
   160 to 180  1,158     114.2        66%
   =========== ========= ============ =========

The spine's rows hold 16% to 65% in 40 um steps, the most at its west
end. Of the 2,720 hold buffers that the clock stage inserted, 1,433 stand
in the west column, and tracing each back to its source gives 1,293 on
``axi_rdata``, 41 on ``config_data`` and 31 on ``test_scan_in``.

The AXI read data registers (``u_fetch_arbiter.g_slot[*].data_q``, 522
registers) sit below two clock gates with trees of their own. With the
parasitics read before the constraints, as sign-off reads them, the
constraints' reference register (the one nearest the mean arrival) is
clocked at 397.4 ps at FF and these registers at 455.6 ps, so every
``axi_rdata`` bit needs 58 ps of hold delay, five to seven BUFx2 at FF,
and the repair puts them beside the ports, in the west column above the
spine. The flow read the constraints before estimating the wires, which
picked another reference register, 14 ps earlier at FF.

Clock wire estimate
===================

The flow estimated clock wires on M5. Run 14's routed clock nets lie on
M2 (8.6 mm), M3 (6.5 mm) and M4 (7.1 mm), with 1.2 mm above. On run 14's
tree, with the sign-off parasitics read per corner, the routed clock
reached the top's registers later than the estimate at FF:

.. table:: Clock arrival at FF, run 14 tree: estimate against routed

   ================================================ ========= ========= =========
   Pin                                              M5 est.   M2-M4 est routed
   ================================================ ========= ========= =========
   ``g_engine[4].u_return_stages.stage_q[0][18]``   325.9     362.8     355.2
   ``g_engine[4].u_coef_fifo.g_entry[3]``, register 369.2     438.5     435.0
   ``g_engine[0].u_engine/core_clk``                201.4     255.7     246.7
   ``g_engine[0].u_coef_fifo.g_entry[2]``, register 427.5     523.4     504.7
   hold slack, return stage to FIFO                 +10.7     -19.0     -23.4
   hold slack, engine 0 to its FIFO                 +12.4     -29.3     -23.3
   ================================================ ========= ========= =========

The M2-M4 estimate is the platform's resistance and capacitance of the
three layers weighted by those lengths (35.1 mohm/um, 0.177 fF/um, against
19.3 mohm/um on M5). It brings the estimate within 4 to 19 ps of the
routed arrivals, so that the hold repair sees the misses that sign-off
reports. It also raises the clock stage's hold buffers from 2,612 to
3,839 on run 14's placement, and so crowds the column further.

Pin plans
=========

Each plan below was placed and taken through the clock stage, and then
routed globally for three rounds (no repair, overflow left in place), the
quickest view of where the route is short of tracks:

.. table:: First global route by pin plan (overflowing gcells after three rounds)

   ==== =================================================== ======== ================================
   Plan West edge pins                                      overflow where
   ==== =================================================== ======== ================================
   -    run 14: AXI 2 um below the spine's middle to 25 um  6        beside the north engine's
        above the spine, others 3 to 40 um below the middle          south-west corner
   B    AXI centred on the mouth, 7 um beyond it; others    199      under the spine, beside the
        8 to 38 um below the spine                                   south engine's north-west corner
   A    B with at most 30% of cells in the column above     406      same
        157 um
   C    B with the M2-M4 clock estimate                     140      same
   D    all pins one M4 track apart, 6 um below to 2 um     152      same; coefficient outputs
        above the mouth                                              jog over engine 0
   E    two tracks apart, 58 um centred on the spine's      8        over engine 0's corner
        middle
   ==== =================================================== ======== ================================

Plans C and E ran their clock stage with the M2-M4 clock estimate below,
the others with M5's. With the repairs of the global route stage in place,
run 14's placement left 25 overflowing gcells (over the north engine's
corner) and E 100 (over the south engine's corner). D and E then went
through the whole stage: neither cleared its overflow in 119 rounds (D: 9
gcells, 529 mm of wire against run 14's 484 mm). A blockage that caps the
column's density made the junction worse. Moving pins towards the mouth
moves the crowding from one side of the spine's mouth to the other, because
the cells that the pins pull follow them.

Global route options
====================

On run 14's placement and clock tree after the stage's repairs (the same
state as run 14's route, which it reproduced to the digit):

.. table:: Global route options (60 rounds at most)

   ============================================ ========== =========== ============ ==========
   Option                                       rounds     wire (mm)   setup (ps)   hold (ps)
   ============================================ ========== =========== ============ ==========
   as built (run 14)                            35         484.5       -819.0       -58.4
   M3 to M6 not derated in the west column      over 78    -           -            -
   -critical_nets_percentage 20                 38         486.8       -951.7       -98.1
   -use_cugr                                    -          501.2       -1,092.5     -30.9
   ============================================ ========== =========== ============ ==========

The CUGR router took 15 s but ended with 12,370 units of wire overflow
without an error, so its guides were not used. On run 14's placement
with the M2-M4 clock estimate (4,279 hold buffers at the clock stage) the
stage's global route kept one overflowing gcell after 60 rounds; allowed
to end with its overflow it kept 12 (552 mm of wire, setup -2,853 ps on
its parasitics), and the slew and setup repair on the route that followed
stopped when the incremental route found the congestion too high
(GRT-0232).

Early clock gates
=================

The clock stage now moves the two slot gates (``u_fetch_arbiter.g_slot[*]
.u_gate.u_icg``) up the tree: the gate's clock pin joins the input net of
the buffer that drove it, a set number of times. The placement estimate
reads the slot registers only about 25 ps after the reference at FF (early
arrival), less than one driver's delay, so a rule that stops before the
registers pass the reference did not move them, and the number is set.
On run 14's floorplan and placement, with the M2-M4 clock estimate:

.. table:: Slot gates moved up, clock stage and global route

   ====================== ============== ============== ======== ======== ===========
   Drivers moved up       hold buffers,  hold buffers   rounds   wire     setup at
                          clock stage    in the column           (mm)     route (ps)
   ====================== ============== ============== ======== ======== ===========
   run 14 (M5 estimate)   2,720          1,433          35       484.5    -819.0
   none                   3,839          -              over 60  -        -
   one each               3,734          -              -        -        -
   two each               2,671          960            18       476.0    -392.8
   ====================== ============== ============== ======== ======== ===========

With two drivers the slot registers are clocked 24 to 32 ps before the
reference at FF (early arrival) and about 175 ps before it at SS, which
the input budget of 625 ps leaves room for. The global route then needed
18 rounds and no overflow was left; 792 of the column's hold buffers
still serve ``axi_rdata``. The repair of slew and setup on the route that
follows (``GRT_SETUP_REPAIR``) added 333 buffers for 182 slew misses and
repaired 490 setup endpoints in under three minutes, after which the
route's parasitics read setup -367.7 ps (TNS -1,604.9 ps, from -56,806.2)
and hold -33.8 ps. The worst paths left are an ``axi_rdata`` bit whose
port buffer drives a hold buffer over 615 ps of wire, and engine 0's
coefficient outputs ``coef_data[31]`` and ``[33]``.

Detailed route
==============

The layout with both slot gates two drivers up, the M2-M4 clock estimate
and the repair on the route (``make TOP_RUN16=1``, stages as committed)
was routed in detail on 14 threads. Its passes went as run 14's first
route did until the last few violations:

.. table:: Detailed route violations after each pass

   ====================== ==================================================
   Route                  Violations after passes 0, 1, 2, ...
   ====================== ==================================================
   run 14                 18,261  4,787  4,412  705  248  180  96  31  31
                          2  2  1  1  0
   run 16                 18,628  5,209  4,408  686  327  131  51  26  26
                          3  3  2, and 2 after each of the next 16 passes
                          (stopped)
   ====================== ==================================================

``runs/cdec_top_run16_global_route.png`` shows this layout after its
global route (drawn by ``flow/common/layout_picture.py``): the west
column beside the north engine holds cells up to about 180 um, as in run
14, but fewer of them.

The route held 2 violations from its twelfth pass to its 28th, and was
stopped after 2 h 10 min, before it wrote its database or its violation
report, so where the two lay was not read.


Not run or left open
====================

- The run 16 layout's detailed route did not end; no timing, DRC, LVS,
  IR drop or sign-off was read on it, and the own checks (flat timing,
  scan shift, gate-level BIST, four-state, targets) did not run on it. The
  build's top stays run 14's, and ``TOP_RUN16`` is off by default.
- The slot gates move by a set number of drivers: a rule that measures
  their lateness on the placement estimate did not move them, since the
  estimate reads them about 25 ps late at FF where the routed layout reads
  58 ps. With two drivers they are clocked about 175 ps before the
  reference at SS, so the input paths into them lose that much of their
  setup budget; 792 hold buffers on ``axi_rdata`` remain in the column.
- The worst paths on the route after the repair are an ``axi_rdata`` bit
  whose port buffer drives 615 ps of wire to its hold buffer, and engine
  0's coefficient outputs, whose M7 wires jog over the engine.
- The detailed route of the ECO'd run 14 layout (run 15) was run again
  with a report after every pass; its first pass gave 32,286 violations
  as before, no per-pass report was written, and it was stopped for the
  route above.
- Placement of the top from its floorplan did not repeat run 14's to the
  digit (detailed placement HPWL 301,287 um against 301,320 um with the
  same stages and four threads).
