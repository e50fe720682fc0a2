..
   ===========================================================================
   20_supply_stack_and_route_check.rst : the run 16 top routed without a
   router violation, its sign-off, and the check after the route fix
   ===========================================================================

####################################################################
Run 20: the run 16 top routed, its sign-off, and the route check
####################################################################

Run 19's route fix left one violation on the run 16 top (``make
TOP_RUN16=1``): the M3 spacing miss of ``_16662_`` to a VDD via stack
beside the spine. This run reads that spot, mends it, signs off the
routed layout, and finds what the route fix's held-wire mode hides. The
engine and the run 16 top up to its first route are the builds of run 18
and 19, which survived on this machine; the figures below come from
those databases.

The violation left
==================

``_16662_`` runs from ``_32077_/Y`` (OR3x1 at x 27.270-27.594 um, row at
y 133.110) to ``_32079_/A1`` (AO21x1 at x 27.486-27.810, row at y
133.650), two rows apart. Between them the VDD rail at y 133.65 um meets
the M5 stripe at x 27.432-27.552 um, where the grid stacks VIA23, VIA34
and VIA45 with an M3 patch (x 27.442-27.542 um). Both pins lie under that
stack: the driver's output (x 27.531-27.576) and the load's input (x
27.504-27.581). The router's M3 track for the net lies 3 nm from the
patch.

.. table:: Trials on run 19's database (one violation left), a round of its own each, seven threads

   ================================================ ============================ =====================
   Change                                           Violations after passes      Outcome
   ================================================ ============================ =====================
   ``_32079_``'s A1 and A2 trade nets (the AO21's   2, 2, 2, 2, 2, 2             the same spacing
   function treats them alike,                                                   miss, and a new M2
   ``ROUND_PERSIST_ACTION=swap``)                                                short
   ``_32079_`` two sites east into the free gap     334, 150, 144, 88, 79, 74,   32 left (the moved
   (``move``, ``ROUND_MOVE_MIN_SITES=2``; 15 nets,  68, 68, 36, 36, 32           cell's B net has 19
   with the trunk's rule dropped, from the first                                 pins)
   route)
   ``_32077_`` two sites east                       188, 155, 125, 88, 88        stopped
   (``ROUND_MOVE_INSTS``, 9 nets)
   nets within 0.3 um free to move                  211, 211, 211                stopped
   (``ROUND_WINDOW``, 42 nets)
   the stack taken away (``unstack``), ``_16662_``  0                            no violation
   routed again
   ================================================ ============================ =====================

The first version of the stack removal took every stripe's stack along
the rail, since it counted the rail's own M1-M2 via array (0.007 to
533.513 um) as part of the stack; that session was stopped before it
wrote anything. Shapes wider than 0.5 um are now left out.

The removal takes, at a violation against VDD or VSS that two rounds
leave at the same place, the supply's vias whose box holds the
violation's centre and every via and small patch of the same net in
their span at that crossing (``remove_supply_stack_at`` in
``flow/common/route_violations.tcl``; ``TOP_FIX_PERSIST_ACTION``, default
``unstack``). Here it took VIA45, VIA34, VIA23 and the M3 patch at
(27.432-27.552, 133.627-133.673) um. The rail keeps its stacks at the
neighbouring stripes, 5.4 um to either side. The sign-off's drop is
unchanged to the hundredth of a percent (below).

The stage in the build
======================

``make TOP_RUN16=1 views`` in ``build/top`` (the route fix on seven
threads): the first round routed the first route's three nets (53, 8, 5,
4, 4, 3, 3, 3, 3 after its passes) and left 3; round 2 routed 4 nets, the
clock trunk without its double spacing and the stack taken away (34, 21,
13, 0), and left none. The stage took 11 minutes; final, SPEF, GDS and the
picture followed. The route's report was clean, so the layout went to
sign-off.

.. figure:: cdec_top_run16_global_route.png

   The run 16 top (``make TOP_RUN16=1``, drawn by
   ``flow/common/layout_picture.py``): six engines in two rows, the spine
   between them and the west column. The picture of the layout after the
   route fix is the same image, byte for byte, since the route fix moves
   no cell and the picture draws cells.

Sign-off of the routed layout
=============================

``signoff run signoff/cdec_top.toml -j 8 --only`` every check but
``drc`` (``--out build/signoff/top-run20``, 21 minutes), and ``drc`` in a
run of its own on six threads (``--out build/signoff/top-run20-drc``, 58
minutes), on this layout's GDS with the engine's views of run 18. Key
lines are in ``20_signoff_excerpt.txt``:

.. include:: 20_signoff_excerpt.txt
   :literal:

Against run 15's sign-off of run 14's layout: setup at SS from -570.9 ps
(241 endpoints, 8.84 ns in all) to -268.7 ps (73, 1.64 ns); output setup
from -45.2 ps (8) to -296.7 ps (44, 1.53 ns); hold at FF from -23.4 ps
(839) to -11.0 ps (20); slew misses at SS from 111 pins to 56; IR drop
VDD 1.01% and VSS 1.30% both times; LVS passes both times. New misses:
the ``clocks`` check's port skew (112.7 ps at SS against 62.5 ps, 680 of
2,584 port registers; the earliest, a count merge receive register, 112.8
ps before the mean, and at FF engine 0's coefficient FIFO 76.2 ps after
it), and two corner spacing misses of ``net2591`` that the route fix's
route did not report: against ``_18162_`` on M2 at (29.765, 134.631) um
and against ``net2647`` on M3 at (35.631, 141.019) um. The DRC deck finds
the M3 one (M3.S.6, corner-to-corner spacing, 20 nm) in its windows.

The scan shift simulation (27 chains, 3,606 shift cycles), the four-state
simulation and the gate-level BIST (2,577 cycles, 66 macros) passed on
this layout's netlist. Flat timing (``make flat-timing-flow``: both
levels' netlists with the flow's SPEFs in one session a mode and corner)
reads setup -290.3 ps at SS (108 endpoints, 2.95 ns), -111.7 ps at TT (4)
and -14.0 ps at FF (2), and hold -29.3 ps at SS (610), -27.7 ps at TT
(257) and -27.3 ps at FF (381); on run 14's layout it read setup -570.9
ps (262) and hold -47.0, -41.7 and -44.9 ps (2,249, 2,642 and 3,071).

Clock arrivals at the registers of this layout (SS, func mode, the flow's
SPEF, by group; the sign-off's mean of the port registers is 676.9 ps):

.. table:: Register clock arrivals at SS, ps

   ========================================== ====== ====== ====== ======
   Group                                      Count  Mean   Min    Max
   ========================================== ====== ====== ====== ======
   ``u_count_merge.g_receive[*].u_fifo``       2,232  725.4  604.4  823.9
   ``u_count_merge.g_column[*].u_node``          554  714.4  636.1  794.1
   ``g_engine[*].u_coef_fifo.g_entry[*]``      1,536  755     690    831
   ``u_fetch_arbiter.g_slot[*]``                 522  645.9  638.4  655.1
   ``u_fetch_arbiter.g_engine[*]``               300  729.0  720.7  738.3
   ``g_spine[*].u_stage``                        369  723.6  696.6  796.0
   ========================================== ====== ====== ====== ======

The count merge's receive FIFOs, which take the engines' count outputs,
spread over 220 ps by themselves, and the slot registers that the two
lifted gates clock sit 70 to 80 ps before the rest: the port skew miss
comes from the builder's tree below the receive FIFOs' gates as much as
from the lift. This was read, not changed.

The route check
===============

``net2591`` was one of the four nets of round 2. While the route fix
routes, every other net is held as a special net, and the router does not
hold a routed net to its corner spacing rule against special wiring; its
own report said 0. The stage now checks its work with every wire a
regular wire again: ``flow/top/route_check.tcl`` runs the router's rule
check (``drt::check_drc``) over the box of each net that the stage
routed, grown by 1 um, and keeps the violations that name one of those
nets. On this layout (4 nets) it found 52 violations in the boxes, 2 on
those nets: the two of the sign-off, to the nanometre. The other 50 lie
where no net of the stage runs and the sign-off's check finds none (in
the west column's 60 x 180 um the same call finds 143, most of them
end-of-line keep-outs at x 7.974 um).

Rounds driven by the check (``TOP_FIX_CHECK_ROUNDS=1``, in
``build/top-c``, four threads) did not mend them:

- round 3 (``net2591``, ``_18162_``, ``net2647``): the router reported 0;
  the check found 5 new corner spacing misses against other held
  neighbours;
- round 4 (7 nets): 1 left, an M4 short of ``_18162_`` and ``net3140``;
- round 5 (2 nets): 10 left, no progress; the stage kept round 4's
  database, with the short.

A round on the check's two misses with the 291 nets within 1 um of them
free to move but not held (``ROUND_WINDOW=1.0``, eight threads) went 663,
616, 612 after its first passes and was stopped.

So the rounds after the check are off by default: the check's findings
stay in ``reports-route/route_check_<round>.rpt`` and in the make output.
(These rounds ran under the rule as it stood then, which always went on
after the check; ``TOP_FIX_CHECK_ROUNDS=1`` gives that rule now.) The
committed stage, run again from the same first route in a folder of its
own, wrote a database identical byte for byte to the one signed off here,
with the same check report, in 14 minutes on seven threads.

A route of the whole layout in the router's normal mode, with no net held
and no net freed (to let its own search and repair take the two corner
misses), stopped at 10% of its first pass on a scan enable pin of the
coefficient FIFO without an access point (DRT-1231,
``g_engine[0].u_coef_fifo.g_entry[3].entry_q[18]/SE``), as in run 17.
With that pin's net freed, it counted 123 violations at 60% of its first
pass (13 minutes on seven threads) and stopped on the next such pin
(``u_config_decoder.tile_address_low_q[16]/SE``); it was not run further.

Timing changes on the routed layout
===================================

Two further options of the route fix, off by default, were tried on the
same first route:

- ``TOP_FIX_PORT_BUFFERS=1``: the buffer of each output port that misses
  setup on the extracted parasitics, and through which the way from its
  driver to the port is 1.5 times the direct way or more, moves beside its
  driver. Engine 0's coefficient outputs leave their multiplexers in the
  west column at y 75-106 um, run 50 to 90 um north to buffers in the
  spine (59 fF into ``output2160``, 0.39 ns in it) and from there 134 um
  south over the engine to the die's edge. Eight buffers moved (the
  others that miss at sign-off miss by less in the flow's mode, which
  leaves the test controls free). First round 53, 9, 9, 4, 4, 3, 3, 3, 3;
  round 2 left none; the check found 342 violations on the stage's 20
  nets (278 of them shorts), and a round on them went 2,229 ... 1,023 and
  was stopped.
- ``TOP_FIX_SLEW_DRIVERS=1`` with the port buffers: the 35 cells that
  drive the 56 slew misses, of which 25 buffers or inverters became BUFx6f
  or INVx6 at the nearest free place (the other ten are logic gates and
  stay). 69 nets; first round 283, 49, 24, 12, 12, 5, 5, 5, 5; round 2
  left none; the check found 2,911 on the stage's 71 nets and was
  stopped there.

Neither timing change reached a layout that the check passes, so neither
is in the build. The check's boxes of nets that cross an engine cover
the engine, where the call reports 1.7 million shapes in all; which of
the findings on the stage's nets are real was not read.

Outcome
=======

The run 16 top now routes with no router violation in the route fix's
own mode, and two corner spacing misses that the check finds and the
rounds do not mend. Its sign-off reads better than run 14's on setup,
hold, slew and DRC-clean share of the die, worse on output setup and on
the port register skew, and fails routing and DRC on the two misses. The
build's top therefore stays run 14's layout (``TOP_RUN16=0``), whose
sign-off (run 15) fails only on the pending slack and electrical rows;
``runs/signoff.csv`` keeps run 15's figures. The run 16 top is built with
``make TOP_RUN16=1``.

What this run adds to the flow:

- ``flow/common/route_violations.tcl``: ``remove_supply_stack_at``,
  ``swap_pins_at`` (with ``alike_inputs``, which compares a cell's Liberty
  function for every input value with two inputs exchanged),
  ``move_cell`` with a shortest move in sites, and ``free_place_near``;
- ``flow/top/route_round.tcl``: ``ROUND_PERSIST_ACTION`` ``swap`` and
  ``unstack``, ``ROUND_MOVE_MIN_SITES``, ``ROUND_MOVE_INSTS``; each round
  adds its nets to the stage's list;
- ``flow/top/route_check.tcl`` and the make rule's check after the last
  round (``TOP_FIX_CHECK_ROUNDS``, default 0);
- ``flow/top/route_fix.tcl``: ``FIX_PORT_BUFFERS`` (``FIX_PORT_SPAN``,
  ``FIX_PORT_DETOUR``, ``FIX_PORT_SLACK``) and ``FIX_SLEW_DRIVERS``, both
  off.

A Tcl script that a running OpenROAD session reads is read as the session
goes: two trials of this run that were started before an edit of
``route_fix.tcl`` stopped after their route with errors from the edited
lines (``invoked "continue" outside of a loop``), and ran again.

Commands
========

- ``make TOP_RUN16=1 views`` (the stage in ``build/top``).
- ``signoff run signoff/cdec_top.toml -j 8 --only <every check but drc>
  --out build/signoff/top-run20`` and ``signoff run
  signoff/cdec_top.toml -j 6 --only drc --out
  build/signoff/top-run20-drc``.
- ``make -k scan-sim-top four-state-top gate-bist``.
- ``make -o build/top-c/10_route.odb TOP_DIR=build/top-c TOP_RUN16=1
  TOP_FIX_THREADS=4 TOP_FIX_CHECK_ROUNDS=1 build/top-c/11_route_fix.odb``
  (with a link to ``build/top/10_route.odb``), and the same with
  ``TOP_FIX_PORT_BUFFERS=1`` and ``TOP_FIX_SLEW_DRIVERS=1`` in folders of
  their own; ``make flat-timing-flow``; the same stage in
  ``build/top-v`` with the defaults, for the repeat.
