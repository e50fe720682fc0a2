..
   ===========================================================================
   17_run16_route_and_eco.rst : the run 16 build routed, and its ECO
   ===========================================================================

##########################################################
Run 17: the run 16 top routed to its end, and its ECO
##########################################################

Run 16's top build (``make TOP_RUN16=1``: slot clock gates two drivers up
the tree, clock wires estimated on M2 to M4, repair on the global route)
had its detailed route stopped while it held two violations. This run
routes it to its end, times the routed layout, tries three ways of
repairing it, and runs the top's sign-off on it (without ``drc``). The
engine and the build's top are run 14's: no layout of this run reached a
clean route.

Detailed route of the run 16 build
==================================

The route ran again from run 16's ``9_grt.odb`` on 14 threads with
``ROUTE_END_ITER=12``. Its passes repeated run 16's to the violation
(18,628, 5,209, 4,408, 686, 327, 131, 51, 26, 26, 3, 3, 2), it ended
after 1 h 29 min, and its report names the two that it held:

.. table:: Violations left by the route (``reports-route/route_drc.rpt``)

   ============== ===== ===================== =====================================
   Type           Layer Box (um)              Objects
   ============== ===== ===================== =====================================
   Short          M2    25.88-25.98,          ``_16725_`` at the access of
                        136.46-136.48         ``_32150_/B`` (AND3x1), and the
                                              fetch arbiter's engine 2 position
                                              clock trunk ``clknet_0_...``
   Metal spacing  M3    27.537-27.540,        ``_16662_`` (``_32077_/Y`` to
                        133.63-133.67         ``_32079_/A1``, two rows apart)
                                              and a VDD via stack
   ============== ===== ===================== =====================================

Both lie in the west column beside the spine. The short joins two nets,
so this layout cannot pass LVS as it stands.

Timing of the routed layout
===========================

Parasitics extracted from the routed wires (the flow's extraction, flow
mode, flow corners SS and FF), against run 14's routed layout on the same
terms (run 15's ECO report):

.. table:: Routed top, flow mode

   ======================== ==================== ====================
   Figure                   run 14               run 16 build
   ======================== ==================== ====================
   setup WNS, SS            -570.9 ps            -283.2 ps
   setup TNS                -53,603.6 ps         -2,812.2 ps
   setup endpoints missed   765                  99 at SS, 1 at FF
   hold WNS, FF             -30.6 ps             -10.4 ps
   hold endpoints missed    1,159                25 at FF, 0 at SS
   slew and capacitance     115 pins             56 pins
   ======================== ==================== ====================

The worst setup paths are the two that run 16 named at global route. The
AXI input buffer of ``axi_rdata[59]`` at (6.4, 170.9) um drives a hold
buffer at (21.8, 147.2) and ``g_slot[1].data_q[59]`` at (42.3, 145.5),
about 60 um of pin span, with 76 fF of wire and a 1.02 ns slew at the
hold buffer: a detour that the global route took with no overflow left.
Engine 0's ``coef_data[31]`` leaves the coefficient FIFO's mux at
(1.8, 80.7), goes to its output buffer in the spine at (31.4, 134.2) and
from there to its port on the die's south edge at (31.6, 0.0), under
engine 0, so the last 134 um run over the engine on M7.

Repair on the routed layout
===========================

A routed layout with its wires kept
-----------------------------------

The router in this release keeps the wires of a net that it is given
routed (a trial on a small platform design kept 434 of 441 nets as they
were when two lost their wires). On the top it did not serve:

- Moving the two cells at the violations four and fifty sites along their
  rows, taking the wires of their nets and of the nets named at the
  violations (nine), and routing again in detail with every other wire in
  place stopped in the first pass: a scan enable pin of the coefficient
  FIFO (``g_engine[0].u_coef_fifo.g_entry[3].entry_q[18]/SE``, net
  ``net7225``, not among the nine) had no access point (DRT-1231). The
  same with the access points that the first route stored
  (``-no_pin_access``) stopped at the same pin. A separate pin access run
  on the routed database found an access point for every pin, so the
  cause lies in the router's handling of the kept wires, not read further.
- Run 15's ECO on run 14's layout with the untouched nets' wires kept (and
  the wires over changed cells taken) gave 314,208 violations at 20% of
  the first pass on one thread, as run 15 saw (473,960 at 30%), and was
  stopped.

The ECO therefore still removes every signal wire and routes the whole
top again.

ECO with a new global route
---------------------------

The ECO (``flow/top/eco.tcl``) repaired the routed layout on its extracted
parasitics: 176 buffers on 154 nets for slew, 4 buffers and 56 resized
cells for setup, 62 hold buffers; setup +10.4 ps and hold +5.2 ps on its
estimates. The two cells at the violations moved (``_32150_`` by -0.216
um, ``_32079_`` by +2.700 um, the nearest free places four or more sites
away in steps of two). With every wire and guide removed, a new global
route took 28 rounds to no overflow (487.6 mm) and read setup -403.6 ps on
its parasitics before its repair: the new route detoured nets again. Its
repair on the route then legalized the whole top after every few buffers
(six legalizations in 15 minutes) and was stopped; the variant was taken
out of the script.

ECO along the saved guides
--------------------------

The same repair and cell moves, with run 15's guides: 242 cells added,
444 moved and 57 resized; 1,335 changed nets keep the guides that the
first route saved, 233 new or detoured nets get combs, and 20 whose comb
would run over an engine (coefficient outputs to their ports) get the box
of their pins on M6 and M7 with stacks to M7 at their pins. The route ran
on 14 threads for 20 passes (``TOP_ECO_ROUTE_END_ITER``):

.. table:: Detailed route violations after each pass

   ====================== ===================================================
   Route                  Violations after passes 0, 1, 2, ...
   ====================== ===================================================
   run 16 build, first    18,628  5,209  4,408  686  327  131  51  26  26
                          3  3  2
   run 17 ECO             21,364  6,712  4,988  1,179  636  557  497  473
                          462  416  363  259  200  186  177  145  137  191
                          151  148  145
   ====================== ===================================================

All 145 left lie in the west column (x under 50 um): 143 shorts and two
end-of-line keep-outs, 97 of them on M6, 12 on each of M2 to M5. The M6
shorts sit where the M6 and M7 boxes of the nets that reach over the
engines share the column's M6 tracks; this was read from the report, not
tried again. The ECO's route is not part of the build, and the build's
top stays run 14's first route.

Sign-off of the run 16 build
============================

``signoff run signoff/cdec_top.toml -j 8 --only`` every check but
``drc``, ``bench``, ``coverage``, ``rtl``, ``mutants`` and ``activity``
ran on the run 16 build's GDS (``--out build/signoff/top-run16``, not
recorded to ``runs/signoff.csv``). Against run 15's sign-off of run 14's
layout, setup at SS went from -570.9 ps (241 endpoints) to -267.8 ps (74)
and output setup from -45.2 ps (8) to -297.6 ps (45, engine 0's
coefficient outputs over the engine), hold at FF from -23.4 ps (839) to
-11.0 ps (20), slew from 111 pins to 56. LVS and routing fail on the
short, routing also on the spacing miss, and the clock check's port skew
fails (112.7 ps at SS against 62.5 ps, 675 of 2,584 port registers),
where run 14's passed at 61.9 ps: the slot registers now clock early.
``goals`` errs because the bench did not run. Key lines:

.. include:: 17_signoff_excerpt.txt
   :literal:

Commands
========

- ``make TOP_DIR=build/top-run16 TOP_RUN16=1 ROUTE_END_ITER=12
  build/top-run16/10_route.odb`` (from run 16's global route) and
  ``build/top-run16/cdec_top.gds``.
- ``make TOP_DIR=<dir> TOP_RUN16=1 top-eco`` for the ECO along the saved
  guides and its route (``ECO_DRC_REPORT`` names the first route's
  report).
