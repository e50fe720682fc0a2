..
   ===========================================================================
   18_rebuild_and_route_fix.rst : both levels rebuilt, and the route fix
   ===========================================================================

#####################################################################
Run 18: both levels rebuilt from the committed files, and a route fix
#####################################################################

The build folder of the earlier runs was gone, so both levels were built
again from committed files (``make TOP_RUN16=1 views``) on a new machine of
the same kind. The run checks that the build repeats, ends the run 16
top's route after twelve passes, and mends the two violations that the
route leaves with a new stage that keeps every other wire
(``flow/top/route_fix.tcl``), with and without a timing repair.

Rebuild
=======

The stages ran at their pinned thread counts (four, the engine's detailed
route on eight and the top's on fourteen), and every figure compared
repeats the earlier runs':

.. table:: Rebuilt figures against the earlier runs

   =================================== ====================== ======================
   Figure                              earlier run            this run
   =================================== ====================== ======================
   engine cells at synthesis           33,971 (run 03)        33,971
   engine detailed route, violations   13,884 ... 0 in nine   13,884, 2,006, 1,386,
   after each pass                     passes (run 14)        94, 28, 28, 1, 1, 0;
                                                              1 h 12 min
   engine sign-off (whole, ``-j 4``)   SIGNOFF PASS; setup    SIGNOFF PASS, 28
                                       +81.9 ps, hold +2.0    checks; setup +81.9 ps,
                                       ps, 255,410 um of      hold +2.0 ps, 255,410 um,
                                       wire, 60.33 mW         60.33 mW (30 min)
   top global route with repair        -367.7 ps (run 16)     -367.74 ps, 476,035 um
   top detailed route, pass 0 and 1    18,628 and 5,209       18,628 and 5,209
                                       (run 17)
   =================================== ====================== ======================

The engine's ``--record`` rows in ``signoff.csv`` came out unchanged.
