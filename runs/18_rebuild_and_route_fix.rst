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

The top's detailed route stopped after its twelfth pass
(``TOP_ROUTE_END_ITER``, 12 with ``TOP_RUN16=1``) with violations 18,628,
5,209, 4,408, 686, 327, 131, 51, 26, 26, 3, 3, 2 after passes 0 to 11, as
in run 17, in 1 h 53 min on 14 threads (run 17: 1 h 29 min; the engine's
sign-off ran beside its first passes). Its report names run 17's two
violations: the M2 short of ``_16725_`` at ``_32150_/B`` with the fetch
arbiter's engine 2 position clock trunk, and the M3 spacing miss of
``_16662_`` to a VDD via stack.

Route fix with the other wires kept
===================================

The new stage ``11_route_fix.odb`` (``flow/top/route_fix.tcl``) reads the
first route's report, moves the cell at each violation as the ECO of run
17 did (``_32150_`` by -0.216 um, ``_32079_`` by +2.700 um), takes the
wires of the nets at the violations, of the moved cells' nets and of the
nets whose saved guides come within 1 um of either, mends the global
route incrementally for them and routes them in detail with every other
wire in place. On the platform's small design a moved cell and 101 nets
routed to no violation, and the other 364 nets kept their wires exactly
(DEF compared).

A clean route writes an empty report, which the stage passes through
unchanged (tried on the rebuilt engine's routed database: 0 violations
read, database written, 17 s). On the top:

- Attempt 1 took the wires of 405 nets (75 gcells marked) and stopped in
  the router's pin access with DRT-1231 at
  ``g_engine[0].u_coef_fifo.g_entry[3].entry_q[18]/SE``, the pin that
  stopped run 17's trial, on a net (``net7225``) whose wires were kept.
  The Tcl error carries only the message code, so the make rule now reads
  the pin from the log, notes it in ``route_fix_nets.txt`` and runs the
  stage again; a pin named twice stops the rule.
- Attempt 2 took that net's wires as well (406 nets), passed the pin
  access, and stopped with DRT-1231 after about 13 minutes, at 60% of its
  first pass, on another kept net's scan enable pin
  (``u_config_decoder.tile_address_low_q[16]/SE``, ``net7228``).
- Attempt 3 took both nets' wires (407 nets) and routed. Its first pass
  took 29 minutes on seven threads and ended with 4,868 violations, on
  every layer from M1 to M7, while the 407 nets lie within a few um of the
  two violations (the two scan enable nets have 15 and 16 pins within 3 by
  8 um). The later passes brought it down as a first route's passes do:
  4,868, 1,279, 1,013, 560, 395, 262, 192, 157, 87 after passes 0 to 8
  (28 minutes for pass 1, then 4 to 7 minutes a pass), and the run was
  stopped in pass 9, to land, 2 h 6 min after the stage began.

.. table:: Violations after attempt 3's first pass, by type and layer (log of ``11_route_fix_3``)

   ================ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   Type             M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
   ================ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   Corner spacing   0    1    0    0    0    0    0    0    0    0    0    0
   Cut spacing      0    0    0    0    161  0    125  0    11   0    1    0
   End of line      0    93   0    105  0    93   0    21   0    9    0    0
   Metal spacing    44   313  0    201  0    76   0    16   0    9    0    0
   Recheck          0    112  0    135  0    147  0    57   0    16   0    2
   Rect only        0    0    0    0    0    0    0    0    0    0    0    9
   Short            0    441  42   471  8    449  15   84   1    38   0    1
   EOL keep-out     0    441  0    377  0    593  0    120  0    30   0    0
   ================ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The first route had two violations, so nearly all of these lie on wires
that the stage kept or on the new routes against them, across the die:
the router, given a routed layout in a new session, does not hold its
kept wires to the state that its own last pass left. The report is
written only at the end of a route, so where they lie was not read, and
the cause was not found in this run. On the platform's small design the
same stage left nothing (above), so the count grows with the layout, as
run 17's trials with kept wires did (314,208 at 20% of a first pass).

With ``TOP_FIX_REPAIR=1``, in a folder of its own (``build/top-fixrep``)
with links to the same first route, the stage first repaired the
routed layout on its extracted parasitics, as run 17's ECO did, from the
same state (setup -283.23 ps, TNS -2,812 ps, hold -10.38 ps, 56 slew and
capacitance pins): 176 buffers on 154 nets and 8 resized cells for slew,
4 buffers, 56 resized cells and one buffer removed for setup, 62 hold
buffers; setup +10.43 ps, hold +5.19 ps and 18 slew and capacitance pins
on its estimates. With the cells that it left alone locked, the
legalizer moved only new and resized cells (32 lifted off the engines).
The cells' 300 boxes marked 5,977 gcells, and the nets near them on M1
to M4 came to 12,815 of 13,057 that lost their wires; with M1 and M2 only
near cells, 11,540 of 11,782. Its detailed route counted 156,623
violations at 20% of its first pass and 292,004 at 30%, and was stopped.

Outcome
=======

No layout of this run reached a clean route. The build's top stays run
14's first route (``TOP_RUN16=0``, whose route fix stage passes it
unchanged), and its sign-off and the pending items stand as recorded in
runs 14 and 15; that layout was not rebuilt on this machine. What this run
adds:

- the rebuild repeats the engine (route, views and whole sign-off) and the
  run 16 top up to its first route exactly, at the pinned thread counts;
- the top's first route with ``TOP_RUN16=1`` ends after twelve passes
  (``TOP_ROUTE_END_ITER``) instead of running on with its two violations;
- the route fix stage, which mends a route's last violations with the
  other wires kept, and whose DRT-1231 retries work (two pins named, the
  third attempt routed); on the top its route was converging (87
  violations after nine passes) but had not ended when it was stopped.

Still open: a clean route of the run 16 build, by letting the stage's
route run to its end. The cause of the kept wires' violations is worth
reading, from the report of the
stage's route stopped after its first pass (``make TOP_RUN16=1
ROUTE_END_ITER=1`` on the built first route, which bounds only the
stage's route then).

Commands
========

- ``make TOP_RUN16=1 views`` (engine, views and the top to its first
  route; the route fix was stopped in its third attempt).
- ``make TOP_DIR=build/top-fixrep TOP_RUN16=1 TOP_FIX_REPAIR=1 -o
  build/top-fixrep/10_route.odb build/top-fixrep/11_route_fix.odb``, with
  links to the first route's database and report in ``build/top-fixrep``.
- ``signoff run signoff/cdec_engine.toml -j 4 --record`` on the rebuilt
  engine.
