..
   ===========================================================================
   27_feed_split_trial.rst : the clock stage's feed split on the top, a
   trial that mends the clock slew and breaks hold
   ===========================================================================

#####################################################################
Run 27: feed split of the top's clock tree (trial, not in the build)
#####################################################################

Run 26's top missed the clock pin slew at TT on two pins (259 ps against
60) and the slew limit on the inputs of three leaf clock buffers (up to
373.4 ps against 320 at SS). This run traced the cause, built a clock
stage that removes it, laid the top out with it and read the result with
sign-off's ``slack``, ``clocks`` and ``electrical`` checks. The clock
misses went, but hold and the port register skew got worse, so the new
stage is left off and the build's top stays run 26's. The engine and the
RTL did not change, and the machine was the same as in run 26.

Cause
=====

On run 26's routed layout and sign-off parasitics, the clock buffers'
inputs were read one by one (OpenROAD, SS Liberty, routed SPEF). The
slowest inputs all hang on the third-level nets of the register tree,
which run along the spine: ``clkbuf_3_1_0_core_clk_regs`` at x = 86 um
drove 20 buffers up to x = 211 um, and a long-wire repeater that the
clock stage's wire repair added (``wire2737``) drove 20 more between
x = 144 and 275 um.

.. table:: Slowest clock buffer inputs, run 26, routed, SS

   ==================================== ====== ================================ ========
   Input                                Slew   Fed by                           Distance
   ==================================== ====== ================================ ========
   ``clkbuf_split_63/A``                373.4  ``clkbuf_3_1_0_core_clk_regs``   133.4 um
   ``clkbuf_split_13/A``                371.6  the same                         114.3 um
   ``clkbuf_leaf_19_core_clk_regs/A``   348.3  the same                         89.5 um
   ``clkbuf_leaf_87_core_clk_regs/A``   298.8  ``wire2737``                     131.4 um
   ``clkbuf_split_53/A``                290.1  ``wire2737``                     94.5 um
   ==================================== ====== ================================ ========

The builder's own tree already drove 14 to 21 leaf buffers from each of
these nets over up to 130 um (``clkbuf_leaf_19`` is the builder's, not a
copy), and the leaf split added its copies on the same nets, further out.
The clock pin of ``g_engine[2].u_coef_fifo.read_pointer[1]`` (259 ps at
TT) sits directly on ``wire2737``'s net, where the port balance lifted it
one driver up. On the placement estimate (the clock stage's own view)
the same inputs read 241.9 ps at worst, about two thirds of the routed
figure.

The engine's tree shows the same form below the probability cache's clock
gates (up to 244.1 ps at a buffer input at SS, routed), but every engine
limit is met (worst register clock pin 54.4 ps at SS) and its layout was
not touched.

Feed split
==========

The clock stage (``flow/common/cts.tcl``) was given a feed split after
the leaf split (``CTS_FEED_SLEW``): every tree net whose slowest input is
over the limit on the placement estimate, and which has at least three
loads, is cut in two at the median of its loads' longer side; the second
half gets a copy of the net's driver fed from the driver's own input
net, and each driver moves to the centre of its half, so every register
keeps its buffer count. The rounds repeat, the upper nets included. The
port balance was also made to delay a group as far as its earliest
register needs when the group's mean lies inside its window
(``CTS_PORT_EARLIEST``).

Clock stages were run from the same placement in folders of their own,
at four threads, and judged on the placement estimate. With two-load
nets split as well the rounds had not ended after twelve, and the stage
stopped.

.. table:: Clock stage trials, placement estimate, SS

   ============================== ===== ============ ========== ========= =========
   Trial                          Nets  Worst tree   Worst copy Worst     Hold
                                  split input (ps)   input (ps) clock pin buffers
   ============================== ===== ============ ========== ========= =========
   run 26's stage                 -     241.9        241.9      178.7     3,765
   4 loads, 60 ps                 20    173.4        149.1      32.8      3,850
   4 loads, 60 ps, drivers kept   31    230.2        -          -         3,898
   4 loads, 100 ps                15    173.4        -          32.9      3,856
   6 loads, 60 ps                 12    243.9        -          32.9      3,721
   6 loads, 80 ps                 10    187.1        -          32.9      3,720
   3 loads, 60 ps                 34    170.6        74.6       32.8      2,182
   2 loads, 60 ps, no end         -     -            -          -         -
   only nets above leaves, 3, 60  11    242.3        -          33.0      3,694
   ============================== ===== ============ ========== ========= =========

The split at three loads was built (commit ce02c6a), with the global
route's hold repair off: on the four-load tree that repair started at
-68.5 ps on 3,621 endpoints and, legalizing every 40 buffers or so, had
not ended after 20 minutes.

.. table:: Top with the feed split against run 26

   ================================== ======================== ========================
   Figure                             run 26                   run 27 (trial)
   ================================== ======================== ========================
   hold buffers, clock stage          3,765                    2,182
   global route, after its repairs    setup -95.0 ps, hold     setup -130.9 ps, hold
                                      +5.0 ps                  -91.5 ps (not repaired)
   detailed route, violations         16,091 ... 0 in eight    16,969, 4,242, 3,582,
                                      passes                   196, 60, 45, 36, 36, 0
                                                               (1 h 10 min, 10 threads)
   threshold-voltage swap             679 cells, SLVT 8.2%     939 cells, SLVT 7.1%
   sign-off setup, SS                 +10.3 ps                 +9.7 ps
   sign-off hold, FF                  -4.1 ps on 1             -36.4 ps on 1,356
   sign-off hold, SS / TT             +6.8 / +3.6 ps           -28.9 ps on 143 / -29.4
                                                               ps on 284
   port register skew, SS             63.4 ps on 8             72.3 ps on 95
   clock pin slew, TT                 259 ps on 2 pins         met
   slew over 320 ps, SS               5 pins, worst 410.9 ps   11 pins, worst 374.1 ps,
                                      (3 on clock buffers)     none on the clock tree
   ================================== ======================== ========================

Sign-off figures come from ``signoff run signoff/cdec_top.toml --only
slack,clocks,electrical`` on this layout (its own output folder); the
other checks, drc, flat timing and the own checks were not run on it.

The worst hold paths run from the engines' outputs into the top's
coefficient FIFOs and the count merge's receive FIFOs
(``g_engine[2].u_engine/coef_data[29]`` to
``g_engine[2].u_coef_fifo.g_entry[1].entry_q[29]`` at FF): the top's
registers are clocked late against the engines. The copies of the upper
drivers put long wires on the nets above them, which the clock stage's
placement estimate reads too fast, so its hold repair, made on that
estimate, fell short:

.. table:: Mean register clock arrival at SS, three estimates

   ===================== ============= ============= =====================
   Tree                  Placement     Global route  Routed (sign-off's
                                                     mean, port skew)
   ===================== ============= ============= =====================
   run 26's              680.0 ps      710.6 ps      675.5 ps
   feed split, 4 loads   678.9 ps      710.0 ps      not routed
   feed split, 3 loads   680.6 ps      746.1 ps      714.9 ps
   ===================== ============= ============= =====================

On run 26's tree the routed arrivals stand where the placement estimate
put them (the clock wire resistance of the estimate was calibrated on such
a tree); on the split tree they stand 34 ps later. One such wire on the
worst hold path, from ``clkbuf_1_0_0_core_clk_regs`` to a copy of a
second-level driver, took 62.7 ps on the placement estimate and 135.6 ps
on the global route's.

Outcome
=======

Both options stay in the tree and are off (``TOP_FEED_SLEW`` and
``TOP_PORT_EARLIEST`` in ``flow/stages.mk``), and the global route's hold
repair stays on, so the committed stages build run 26's top again. The
layout of this run was not kept as the build. A second trial, the split
at four loads with the port balance change and the same stages after it,
was routed on five threads beside it: its global route read the mean
register clock 49.9 ps later at SS than the placement estimate (729.6
against 679.7 ps) and hold -98.3 ps, not repaired; its detailed route
took eight passes to no violation (15,695 ... 0, 1 h 59 min); and the
threshold-voltage swap, on the flow's own extraction, read setup
+16.7 ps and hold -29.1 ps (TNS -3.4 ns; the three-load layout -29.9 ps,
TNS -10.2 ns; run 26 +2.1 ps). It was not signed off.

A weakness of the flow was found on the way: the clock stage rewrites
``scan_chains.txt``, which is also its input, so a rerun of the clock
stage alone starts from the previous run's chain order. This run redid
the scan stitch stage before each clock stage.

Next: the spine's register tree needs its long branches driven on purpose,
for example by repeaters that the builder places and balances itself, or
by an estimate that reads long clock wires as the router lays them, so
that the clock stage's hold repair sees the routed clock.
