..
   ===========================================================================
   22_port_balance_and_coef_buffers.rst : the top with its coefficient
   port buffers placed first, stronger input buffers and its port
   registers balanced at the clock stage
   ===========================================================================

######################################################################
Run 22: coefficient port buffers first, port register balance
######################################################################

Run 21's top misses output setup on engine 0's coefficient outputs, setup
and slew on the detoured ``axi_rdata`` nets, and the port register skew.
This run reads the cause of each on run 21's layout, puts a fix for each
into the placement and clock stages, judges the fixes at the clock stage
and the global route, and takes the chosen build through the detailed
route, the route fix and sign-off. The engine is run 18's.

Causes on run 21's layout
=========================

Output setup
------------

The worst output path (``coef_data[31]``, -297.6 ps at SS) runs from
engine 0's coefficient FIFO read pointer in the spine through a fanout
buffer at (8.1, 111.2) um and an ``OA211x2`` at (1.2, 82.6) um to the
``AO21x2`` multiplexer at (1.8, 80.7) um in the west column, which drives
58.9 fF up to the port buffer in the spine at (31.4, 134.2) um; that
buffer's input slew is 242 ps and its delay 392 ps. The port itself lies
on the south edge at (31.7, 0) um under engine 0. The global placer
placed the multiplexers before the port buffers existed, drawn towards
the pin on the south edge; under engine 0 the nearest rows are the west
column's. The port buffers were then moved into the spine above their
pins, 50 um from their drivers.

AXI read data
-------------

``axi_rdata[59]`` (-267.8 ps) enters on the west edge at y 161.9 um; its
port buffer, a ``BUFx2``, stands at (6.4, 170.9) um and drives 61.2 fF to
a hold buffer at (21.8, 147.2) um, 40 um away by the shortest way: the
router led the wire round the crowded west column. The input slew of the
hold buffer is 395 ps (the slew miss of the electrical check) and its
delay 531 ps.

Port register skew
------------------

Sign-off holds each register on a port path within 5% of the period of
the mean clock arrival of all registers (``mean_clock_arrival``, the
middle of early and late arrival; 676.9 ps at SS in run 21). The flow's
SPEF of run 21 gives these groups of port registers at SS (late arrival,
against the 724.7 ps mean of all registers measured the same way, so that
the figures read about 48 ps high against sign-off's measure):

.. table:: Port register groups of run 21 at SS, flow SPEF, ps from the mean

   ================================================ ========= ================
   Group (clock gate)                               registers mean, ps
   ================================================ ========= ================
   ``u_count_merge.g_receive[3]...g_entry[2]``      2         -119.2
   ``u_fetch_arbiter.g_slot[1]``, ``g_slot[0]``     261, 261  -79.7, -78.1
   ``g_engine[5].u_coef_fifo``, four entries        256       -31.3 to -33.8
   ``g_engine[2]`` and ``[3].u_coef_fifo``          512       -0.6 to +20.1
   ``g_engine[4].u_coef_fifo``                      256       +35.3 to +54.6
   ``g_engine[1].u_coef_fifo``                      256       +63.6 to +65.6
   ``g_engine[0].u_coef_fifo``                      256       +51.3 to +97.1
   ================================================ ========= ================

The two receive FIFO registers are the last flops of scan chains that end
at ``test_scan_out``: sign-off counts them as port registers (its worst,
``u_count_merge.g_receive[3].u_fifo.g_entry[2].entry_q[67]``, 112.7 ps
early), and the scan order by clock arrival makes the last flop of each
chain its earliest. The slot registers are early since their gates moved
up the tree (run 16), and the coefficient FIFOs are late at the far ends
of the gated tree. The same table on the placement estimate of run 21's
clock stage agrees within 12 ps for every group.

Changes
=======

- ``flow/top/global_place.tcl``, ``TOP_COEF_BUFFERS_FIRST``: the ports
  are buffered before the global placer runs, and the coefficient port
  buffers stand fixed in the spine above their pins while it runs, so
  that the logic that drives them is drawn to the spine.
- ``TOP_INPUT_BUFFER_CELL``: the input ports get ``BUFx4f`` buffers.
- ``flow/common/cts.tcl``, ``TOP_PORT_BALANCE``: after the early clock
  gates, the port registers (traced from the ports through logic, the
  scan enable and test mode held) are grouped by the clock gate above
  them, or by their leaf buffer. A group that is mostly port registers
  moves as a whole, a port register among others by itself: outside the
  window (45 ps at SS, on the placement estimate and sign-off's measure),
  a late one joins the input net of its driver as many levels up as the
  arrivals say, an early one gets ``BUFx2`` delay buffers ahead of it
  until it lies inside the window. Up to eight rounds; the constraints
  then pick their reference register again.
- With the balance on, a chain that ends at ``test_scan_out`` ends on its
  flop nearest the registers' mean arrival.
- The hold repair of the clock stage (and of the global route stage at
  the top) runs a second time when the first gives up with a miss left
  (RSZ-0064).
- ``TOP_HOLD_MARGIN`` (default 10 ps) and ``TOP_FIX_REPAIR_STEPS``
  (default design, setup and hold) are new settings.

Every new setting is off by default, and the default global placement
wrote run 21's ``5_global_place.odb``, ``6_detail_place.odb`` and
``7_scan.odb`` again byte for byte (trial b).

Trials at the clock stage and the global route
==============================================

All from run 21's floorplan, on four threads, in folders of their own.
The first start of trials a to c let make rebuild the engine's clock
stage, three times at once, since ``flow/common/cts.tcl`` serves the
engine too and had changed; the three were stopped at the engine's global
route, ``build/engine/8_cts.odb`` was written again in a session of its
own, and the engine's global route on it wrote ``9_grt.odb`` again byte
for byte (same MD5 as the run 18 build). The trials then ran with the
engine's views held as built (``make -o``).

.. table:: Trials, clock stage and global route

   ===== =============================== ============ ============ ======== ========== =========== ==========
   Trial Settings                        balance      hold bufs,   rounds   wire (um)  setup (ps)  hold (ps)
                                                      clock stage                      route par.  route par.
   ===== =============================== ============ ============ ======== ========== =========== ==========
   21    run 21's build                  -            2,671        18       476,035    -367.7      -33.8
   a     coef first, BUFx4f, balance 45  412 left     251 (-68.3)  3        459,580    -18.3       -52.3
         (one driver a round, 4 rounds)
   b     balance 45 only                 50 left      2,807        over 28  -           stopped     -
   f     as a, levels by arrivals, 8     0 left       2,822        2        458,922    -16.9       -48.4
         rounds, chain ends at the mean,
         second hold call
   g     f with a hold margin of 25 ps   0 left       8,738 (RSZ-0064) -    -           stopped     -
   ===== =============================== ============ ============ ======== ========== =========== ==========

Trial a's clock stage hold repair gave up after 251 buffers at -68.3 ps
(RSZ-0064, from -223.4 ps at a lockup latch); a second call on its
database met every endpoint with 146 buffers more, hence the second call.
Its balance, one driver a round, left the engine 2 FIFO gates 66 ps late
after four rounds. Trial f (the same as trial d, which started from
trial a's reordered chain file and was stopped for that) balanced in two
rounds: 1,587 of 2,570 port registers outside 45 ps of the 674.0 ps mean
at SS, then 320, then none (worst -43.5 ps); 16 groups moved up (the
count merge's two root entries and the coefficient FIFO entries of
engines 1, 2 and 3, by one to four drivers) and 44 early groups or
registers took 48 delay buffers (the slot gates three and one). The
global route of trial f needed two extra rounds against run 21's 18, and
its setup on the route's parasitics was -16.9 ps (TNS -78.7 ps) against
-367.7 ps. Hold on the route's parasitics reads -48.4 ps, TNS -49.2 ns,
against -33.8 ps and -15.0 ns for run 21's build: the repair meets hold
on placement estimates, and the count merge's column paths read worse on
the route. Trial g took three times the hold buffers and was stopped.
Trial f was routed.
Trial g's global route ran all 60 extra rounds without clearing its
overflow (setup -5,492 ps before repair) and was stopped.

Route and sign-off of trial f
=============================

``make TOP_DIR=build/top-22f ... build/top-22f/10_route.odb`` on 14
threads: 15,346, 3,524, 3,033, 219, 29, 20, 20 and 0 violations after
passes 0 to 7, 1 h 12 min 50 s (run 21's build: 18,628 after pass 0, 2
left after pass 11, 1 h 49 min 55 s); 397,626 um of wire against 417,020.
The route fix passed the clean route through, and final, SPEF, GDS and
the picture took 1 min 40 s. The folder then became ``build/top``, run
21's layout moved to ``build/top-run21``, and the three settings are now
the defaults (``TOP_COEF_BUFFERS_FIRST = 1``, ``TOP_INPUT_BUFFER_CELL =
BUFx4f_ASAP7_75t_L``, ``TOP_PORT_BALANCE = 45``).

``signoff run signoff/cdec_top.toml -j 8 --only`` every check but drc
(``--out build/signoff/top-run22``, 12 minutes), then with ``--record``
into ``build/signoff/cdec_top``; drc on six threads (``--out
build/signoff/top-run22-drc``):

.. include:: 22_signoff_excerpt.txt
   :literal:

DRC passes (1 of 1 item; 516,605 markers in 16 rules that stock blocks
break too are not judged). Routing, LVS, IR (VDD 1.01%, VSS 1.30%) and
the other checks pass; slack, clocks and electrical are open:

.. table:: Top sign-off, run 21's layout and run 22's

   ============================ ====================== ======================
   Figure                       run 21                 run 22
   ============================ ====================== ======================
   setup, SS                    -267.8 ps, 74 ends     -21.9 ps, 13 ends
   output setup, SS             -297.6 ps, 45          -46.2 ps, 11
   setup, TT / FF               -88.5 ps / met         met / met
   hold, FF                     -11.0 ps, 20           -50.9 ps, 539
   hold, TT / SS                -2.6 ps, 3 / met       -42.0 ps, 158 /
                                                       -38.0 ps, 37
   slew misses, SS              56 pins (1.016 ns)     16 pins (351 ps)
   port register skew, SS       112.7 ps, 680 regs     160.8 ps, 14 regs
   wire                         417,020 um             397,626 um
   cells placed                 29,695                 32,065
   power (TT, workload)         366.4 mW               366.3 mW
   ============================ ====================== ======================

Every figure but hold is better. The 14 port registers over the skew
limit are first flops of scan chains: sign-off counts them as port
registers, since ``test_scan_in`` reaches their scan inputs, and the scan
order by clock arrival makes each chain's first flop its latest (an own
measure on sign-off's SS parasitics with sign-off's mean, 659.8 ps: 13 of
the 27 first flops lie 65.7 to 160.8 ps after it; the three flops that
end chains at ``test_scan_out`` lie 28.8 to 34.5 ps before it). The hold
misses are the count merge's column paths, met on placement estimates at
the clock stage and already -48.4 ps on the global route's parasitics.

Own checks on this layout: scan shift simulation, 27 chains, 3,606 shift
cycles, pass; four-state simulation, pass (10 control outputs of the top
known for 300 cycles after reset); gate-level BIST, pass, 2,577 cycles,
66 macros; flat timing on the sign-off's netlists and SPEFs: setup -43.9
ps at SS (21 endpoints), met at TT and FF; hold -38.0 ps at SS (185),
-42.0 ps at TT (368), -50.9 ps at FF (1,493), the count merge's column
paths as at sign-off (run 21: setup -290.3 ps, hold -29.3 ps at SS).
Targets (``make check-targets``): 10 of 13 keys pass; the top's own
registers lie up to 202.7 ps from the engines' mean register (run 21:
176.3 ps), SLVT share of the top 5.9%; the engine's two clock keys as in
run 14.

Hold repair on the routed layout
================================

``make TOP_DIR=build/top-22h TOP_FIX_REPAIR=1 TOP_FIX_REPAIR_STEPS=hold``
with ``FIX_HOLD_MARGIN=10``, from trial f's route: 850 endpoints with
hold misses on the extracted parasitics (-52.6 ps), 908 cells added, hold
+10.0 ps on its estimate, setup TNS -281 to -353 ps; its first round
routed the changed nets with the others held: 1,669 violations after its
first pass, 107 to 102 after the later ones; round 2 routed the 186 nets
that they name to no violation. The route check over the 186 nets' boxes
had not ended after 1 h 16 min (it reloads the design's 274,573 guides
for each box) and was stopped; make then deleted the stage's database.
The repaired layout was not signed off.

Chains from the mean and hold on the global route
=================================================

Trial i (``TOP_SCAN_FIRST_AT_MEAN = 1``, ``TOP_GRT_HOLD_REPAIR = 1`` with
trial f's settings, from its placement): the balance as in trial f (59
moves, 48 delay buffers), 2,862 hold buffers at the clock stage, the
global route in three extra rounds (460,552 um); hold on the route's
parasitics -59.5 ps before the new repair and +8.7 ps after it (990 hold
buffers), setup -41.7 ps (TNS -143 ps). It was not routed in detail.

Commands
========

- Trials: ``make TOP_DIR=build/top-22X -o build/engine/cdec_engine_slow.clock
  -o build/engine/scan_chains.txt -o build/top-22X/6_detail_place.odb
  TOP_COEF_BUFFERS_FIRST=1 TOP_INPUT_BUFFER_CELL=BUFx4f_ASAP7_75t_L
  TOP_PORT_BALANCE=45 build/top-22X/9_grt.odb`` (trial i adds
  ``TOP_SCAN_FIRST_AT_MEAN=1 TOP_GRT_HOLD_REPAIR=1``), each in a copy of
  the checkout at the flow's state, so that no running stage reads a
  script that changes.
- Route and views: the same with ``build/top-22f/10_route.odb``, then
  ``cdec_top.gds cdec_top.spef cdec_top_final.png``.
- ``signoff run signoff/cdec_top.toml -j 8 --record --only <every check
  but drc>`` and ``-j 6 --only drc --out build/signoff/top-run22-drc``.
