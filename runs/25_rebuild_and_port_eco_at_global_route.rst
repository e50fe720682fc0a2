..
   ===========================================================================
   25_rebuild_and_port_eco_at_global_route.rst : both levels rebuilt on a
   new machine, and the port register ECO moved to the global route
   ===========================================================================

#######################################################################
Run 25: rebuild on a new machine, port register ECO at the global route
#######################################################################

The build folder was empty on a new machine, so both levels were built
again from the committed files (``make cases``, then ``make views`` up to
the top's clock stage). At the same time the edits that run 24 made on
the routed top, which brought the port register skew within 0.1 ps of its
limit but whose held-wire routes broke the corner spacing rule, were moved
ahead of the detailed route, into the global route stage, where they route
with every other net.

Rebuild
=======

Every stage ran at its pinned thread count. The engine repeats run 18:

.. table:: Engine rebuilt against run 18

   =================================== ====================== ======================
   Figure                              run 18                 run 25
   =================================== ====================== ======================
   cells at synthesis                  33,971                 33,971
   detailed route, violations after    13,884, 2,006, 1,386,  the same
   each pass                           94, 28, 28, 1, 1, 0
   detailed route, 8 threads           1 h 12 min             2 h 15 min 52 s
   sign-off (``make signoff-engine``)  SIGNOFF PASS           SIGNOFF PASS, 29 checks
                                                              passed, 30 min
   setup, hold                         +81.9 ps, +2.0 ps      +81.9 ps, +2.0 ps
   wire, power                         255,410 um, 60.33 mW   255,410 um, 60.33 mW
   =================================== ====================== ======================

The engine's route took 1.9 times as long as on run 18's machine, with the
same passes, so this machine is slower by about that much. The top's
stages up to the clock stage repeat run 23's: the port balance rounds
(worst +120.3, +61.1 and -43.5 ps from a mean of 674.0, 675.1 and 673.4
ps at SS), 2,862 hold buffers at the clock stage, and on the global route
setup -396.6 ps before its repair and hold -59.53 ps before the hold
repair (trial i of run 22: -59.5 ps).

Port register ECO at the global route
=====================================

With ``TOP_GRT_PORT_ECO = 1`` the global route stage
(``flow/common/grt.tcl``), after its hold repair and on the route's
parasitics, starts each chain whose first flop lies more than 35 ps from
the mean clock arrival at SS on a flop near the mean, and puts BUFx2
delay buffers ahead of the clock pins of the port registers more than 40
ps early (``flow/top/port_registers.tcl``, as in run 24). It then
repairs hold again, which pads the new scan paths, repairs slew and
capacitance once more (the last slew repair came before the hold
buffers), and mends the routes incrementally. The chains go to
``scan_chains_grt.txt``, which becomes ``scan_chains_final.txt``. The
windows are narrower than run 24's (50 and 60 ps), because the global
route's estimates stand further from sign-off's parasitics than the
extracted ones did. The stage reports the port registers' spread before
and after (``port spread:`` lines of ``9_grt.log``).

The procedures were first run on the engine's global route database in a
scratch session on placement estimates: port spread +28.7 / -31.8 ps from
a mean of 299.8 ps, no chain moved at a window of 20 ps, one delay buffer,
then -12.7 ps, and the hold and slew repairs after them ran through.

Hold margin
-----------

The global route's hold repair ran at 10 ps of margin in run 23, read
+8.7 ps on the route's parasitics, and sign-off then read -3.7 ps at FF on
14 endpoints of the count merge's column paths. A wider margin was tried
for the gap of 12.4 ps:

.. table:: Hold repair on the global route by margin

   ======== ============================= =======================================
   Margin   Endpoints under the margin    Result
   ======== ============================= =======================================
   10 ps    4,411                         990 buffers in run 22's trial i;
                                          here not ended after about 50 min
   15 ps    4,839                         not ended after about 1 h 30 min
   20 ps    9,494                         about 5,300 buffers at its first
                                          legalization, after about 70 min;
                                          not ended after about 2 h
   ======== ============================= =======================================

At 20 ps the repair pads thousands of endpoints that sign-off passes, for
14 that it misses, so the margin stays at 10 ps (``TOP_GRT_HOLD_MARGIN``)
and the column paths need a margin of their own.

The three stages ran side by side from run 25's clock stage database
(the 20 ps one as the build's own stage, the others in folders of their
own), each on about one core. None reached the port register edits
before the session had to land, so the edits have no figures on the
top's global route yet, and ``TOP_GRT_PORT_ECO`` is off by default.

Not run
=======

The top's port register edits on the global route, its detailed route,
its later stages, its sign-off and the own checks on it were not run: the detailed route took 1 h 28 min on ten
threads in run 23, and on this machine about twice that. The build's
recorded top stays run 23's (``runs/signoff.csv``). The top's route is
pinned again at ten threads, the count on which run 23's route was made.

A CI dry run from a clean clone of 5fc0cb5 with an empty home folder
passed in 21 min 50 s at low priority beside the three global route
stages.
