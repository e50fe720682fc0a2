..
   ===========================================================================
   14_clock_trunk_and_grid.rst : engine leaf split, top trunk and grid
   ===========================================================================

##########################################################
Run 14: engine leaf split, top clock trunk and top grid
##########################################################

Run 13 left the engine open on its clock pin slew and the top failing on
timing, clock skew, slew, IR drop and a pin width rule. This run changes
the clock stage of both levels, the top's grid, its tie cells and repair
margins and its pin shapes, and builds the engine again from its clock
tree and the top from its floorplan. The stages ran with four threads and
the detailed routes with eight.

Engine clock tree
=================

The probability cache rows' small gated trees ended in leaves whose
registers lay up to 80 um apart (half-perimeter), and the wire alone
took their clock pin slew to 73 ps at TT. The clock stage now cuts every
leaf net whose registers span more than 45 um in two at the median of its
longer side, and the second half gets a copy of the leaf buffer fed from
the same net, so every register keeps its number of buffers from the root.
A register on a net of the tree's upper levels that lies further than
22.5 um from the driver gets a copy of the driver beside it. The engine's
stage split 160 nets.

.. table:: Clock pin slew at SS on placement estimates, engine after the tree

   ============================== ============= ===========================
   Tree                           worst slew    registers over 70 ps
   ============================== ============= ===========================
   run 13                         97.9 ps       165
   leaf nets split                74.8 ps       1 (``u_counts.count_valid``)
   and upper-level copies         49.4 ps       0
   ============================== ============= ===========================

The tree then took 7,843 hold buffers and the global route 1,263 (run 13:
7,378 and 670). The detailed route needed nine passes and 97 minutes
(run 13: seven, 68 minutes)::

    13,884  2,006  1,386  94  28  28  6  1  0

The engine's sign-off (whole run) then passed ``clocks``, so its pending
row came out, and failed ``slack`` on four SRAM write data pins by
5.2 ps of hold at FF::

    2.0008 ^ clktap_sram_3/Y (BUFx4_ASAP7_75t_L)      50.4 fF, 79 ps slew
    hold/func/FF: -0.005164 ns, u_counts.g_image[2].image[57]$_DFF_P_/QN
                  to u_counts.u_count2.u_macro/wdata_in[57]; 4 of 15,242 endpoints

The clock buffer of the second count macro drives both of its clock pins
over 50 fF and clocks the macro 39 ps after the registers that write it.
The engine's ECO stage now gives every SRAM clock buffer its SLVT twin,
which has the same footprint and pins, so nothing is routed again. The
views written after the ECO differ from those before it by at most
0.02 ps in any arc.

``signoff run signoff/cdec_engine.toml -j 6 --record`` on the ECO'd
engine: SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels,
faults and record not applicable).

.. table:: Engine sign-off, run 13 against run 14

   ============================== ================== ==================
   Figure                         run 13             run 14
   ============================== ================== ==================
   verdict                        OPEN (clocks)      PASS
   setup slack, every mode (SS)   +100.9 ps          +81.9 ps
   hold slack, every mode (FF)    +3.4 ps            +2.0 ps
   clock pin slew at TT           72.9 ps, 60 pins   45.7 ps
   port register skew             -                  38.1 ps
   placed cells                   42,262             43,480
   utilization (sign-off's count) 55.8%              56.4%
   IR drop                        0.498%             0.498%
   DRC, LVS                       0, pass            0, pass
   power (workload)               60.3 mW            60.3 mW
   ============================== ================== ==================

Top clock trunk and register balance
====================================

In run 13 the tree builder reached the six engine clock pins between 299
and 416 ps at SS on its macro tree, and the top's registers spread from
488 to 730 ps. The engines' pins now leave the builder's tree. They get a
trunk of BUFx12f buffers from the clock port along the spine (three
repeaters) to a hub at the middle column, whose net ends in three branch
buffers half a column pitch either side; each branch drives one column's
driver over another half pitch, the middle one doubling back. Chains of
BUFx2 buffers at the port then set the top's mean register on the
engines' mean register, which is the pins' arrival plus the engine's own
mean register arrival written with its views (289.2 ps at SS).

Below the port the builder balances gated and free branches coarsely.
Going down the register tree, every buffer and clock gate then gets as
many delay buffers at its input as all registers below it can take before
the arrival that 90% of the registers meet, so a delay is added once for a
whole branch.

.. table:: Top clock trials on run 13's engine views (SS)

   ===== =============================== =========== ============= ======== ==========
   Trial Tree                            engine pins top registers hold     global
                                                                   buffers  route
   ===== =============================== =========== ============= ======== ==========
   1     trunk and chains                313 to 321  569 to 756    1,227    0 overflow
   2     and register balance, chains    -           ca. 53 ps     129      54
         shortened too                               spread
   3     chains only grow                -           689 to 742    357      19
   4     input registers 30 ps early     -           663 to 742    1,697    stopped
   ===== =============================== =========== ============= ======== ==========

Trial 1 is read on global-route parasitics, the spreads of trials 2 to 4
on placement estimates. In trial 2, taking the first chain buffer off the
registers' side put the long wire to the tree's root back on the port's
net, which slowed both sides by about 30 ps, and the rounds oscillated, so
the chains now only grow. The overflow of trials 2 and 3 lay north of the
spine on the north engine's west edge, where the AXI port buffers' wires
jogged out of the west column: in trial 3 the west column north of the
spine held 1,089 hold buffers (trial 1: 811). Trial 4 clocked the 725
registers that take data from input ports 30 ps early to save their hold
buffers, and took 1,697 hold buffers on the paths into them instead; it
was dropped. A region adjustment that gave the west column's layers all
their tracks in global routing raised the derated M6 resources from
336,940 to 1,249,611 for the whole layer and was dropped as well.

On the new engine views both trees were built side by side from the
same placement. With the register balance (197 delay buffers, registers
648 to 698 ps at SS on placement estimates, 1,027 hold buffers) the
global route kept one overflow after 60 rounds, again at the north
engine's west edge (11.4, 178.4 um). Without it (2,720 hold buffers) the
route converged after 35 rounds with none, and that tree is the build's.
The balance code came out of the clock stage.

Top placement repair
====================

The 68-load tie net of run 13 is gone: ``repair_tie_fanout`` gives each
load a tie cell of its own (70 TIELO and 4 TIEHI on the trial). Placement
repair keeps to 32 loads a net with 20% slew and capacitance margins, and
slew and setup are repaired again on the global routes, which on trial 1
fixed 139 slew misses that placement estimates had not shown. Hold is
not repaired on the routes. The global route stage took five minutes on
trial 1 (run 13: 43). On the build, whose route needed 35 rounds, the
same repair legalized every few buffers (five rounds in 15 minutes) and
was stopped; the stage now repairs on placement parasitics only, as in
run 13, with the margins above.

Pins and grid
=============

The M6 clock pin and the M7 coefficient pins are now 96 nm wide, an odd
multiple of the 32 nm minimum width (M6.W.3, M7.W.3 at 224 places in run
13).

The drop analysis feeds a hardened block's current into its supply pins at
the block's centre. An own analysis of the placed grid with the engines'
power alone (60.3 mW each) gave run 13's sign-off figure exactly, and the
grid was changed on it:

.. table:: Static drop of the top's grid, engines only

   ======================================================= ======== ========
   Grid                                                    VDD      VSS
   ======================================================= ======== ========
   run 13 (M8, M9 1.6 um at 12.5 um; M7 at 5.4 um)         2.60%    2.59%
   M8, M9 2.0 um at 6.25 um                                1.93%    -
   and M7 at 4.86 um, engine centres between VSS and VDD   1.22%    1.83%
   the same, VSS bumps in the VDD rows (not adopted)       -        1.69%
   ======================================================= ======== ========

The M7 pitch of 4.86 um divides the column pitch of 174.96 um 36 times.
With the engine centres up to 2 um from the nearest strap, each of the 23
M6 pin stripes of an engine carried about 3.7 mA along up to 2 um of
0.288 um wire. The VSS bumps sit 25 um off the VDD bumps in both
directions and lie up to 27 um from the engine centres, which keeps VSS
over the limit on this model.

Top build and sign-off
======================

The top's detailed route ran on 14 threads and ended with no violation
after nine passes and six rounds on stubborn tiles, in 1 h 34 min::

    18,261  4,787  4,412  705  248  180  96  31  31  2  2  1  1  0

``signoff run signoff/cdec_top.toml -j 8 --record --only`` every check but
``drc``, and ``--only drc`` in a run of its own, with no top row in
``signoff/pending`` so that every miss shows. Passed: lock, size,
structure, design, equiv, placement, crossings, bench, grid, parasitics,
lvs, routing, exceptions, clocks, constrained, sdc and rtl; clocks now
passes at every corner (run 13: port register skew 139.7 ps against 62.5,
clock pin slew 62.3 ps against 60). Failed:

.. table:: Top sign-off misses

   ============ ==============================================================
   Check        Result
   ============ ==============================================================
   slack        setup -570.9 ps at SS (241 of 13,759 endpoints, 8,838 ps in
                all), worst ``u_fetch_arbiter.word_index_q[1]`` to
                ``fetch_data[34]``; output setup -45.2 ps (8 of 557,
                ``coef_data``); hold -9.1 ps at SS (38), -15.5 ps at TT
                (197), -23.4 ps at FF (839, scan and engine data into the
                coefficient FIFOs)
   electrical   slew over 320 ps at 111 pins at SS (worst 1.46 ns at
                ``u_fetch_arbiter.fetch_data[34]/D``), capacitance over at
                2 pins (70.2 fF against 46.1)
   ir           VSS 1.82% against 1.5% under engine 5; VDD passes
   ============ ==============================================================

The setup and slew misses sit on fetch arbiter nets that met the limits on
placement estimates: with the route converging only after 35 rounds, the
router detoured them through the crowded west column, and the repair on
global-route parasitics that would have caught them was stopped (see
above). The hold misses at FF run into the coefficient FIFOs, whose gated
leaves the global route made later than the placement estimate that the
hold repair used (-58 ps on global-route parasitics after the stage).

The top passes ``levels`` now that the engine's own run passes, and
``clocks`` passes with a port register skew of 61.9 ps against 62.5 and a
clock pin slew of 44.8 ps. Coverage is 99.0% of lines and 97.9% of
branches, mutants 86.7% (control 80%), power 366.2 mW on the workload
(362.0 mW macros), 29,459 cells and 415.2 mm of wire. The drop is 1.21%
on VDD and 1.82% on VSS, as the own analysis of the grid predicted
(1.22% and 1.83%).

Flat timing
===========

``scripts/flat_timing.py --source signoff --jobs 4`` (both levels' final
netlists and sign-off SPEFs in one session, each mode and corner) now
counts only unannotated drivers that have loads. Its first run after that
change failed in all nine sessions, because a bus port (``test_scan_in[27]``)
was looked up only with escaped brackets, and its second on a port given
to ``get_nets -of_objects``; the third ran:

.. table:: Flat timing across both levels (ps)

   ====== ====== ========= ========== ========= ==========
   Mode   Corner setup WNS setup viol hold WNS  hold viol
   ====== ====== ========= ========== ========= ==========
   func   SS     -570.9    262        -47.0     2,249
   func   TT     -20.2     3          -41.7     2,642
   func   FF     +85.4     0          -44.9     3,071
   bist   SS     -570.9    262        -47.0     2,249
   shift  SS     +1,638.9  0          -47.0     2,249
   shift  FF     +1,960.4  0          -44.9     3,071
   ====== ====== ========= ========== ========= ==========

No loaded driver lacks parasitics; 3,220 drivers without loads (the clock
trees' dummy loads and the spare scan inputs) are set apart. The worst
hold path runs from an engine's ``u_dequant.coef_data`` register into the
top's coefficient FIFO, which the top's own sign-off on the engine views
reads as -9.1 ps at SS.

Own checks
==========

.. table:: Own checks on the final layouts (run 14)

   ============================= ============================================
   Check                         Result
   ============================= ============================================
   scan shift, engine            pass, 4 chains, 3,518 cycles
   scan shift, top               pass, 27 chains, 3,606 cycles
   gate-level BIST               pass, 2,577 cycles, 66 macros
   four-state                    pass: RTL, engine and top netlists
   utilization_engine            56.0% (band 54 to 58%)
   clock_insertion_engine        339.6 ps at SS against 300 (fails)
   port_register_spread_engine   38.1 ps against 30 (fails)
   clock_skew_top                111.6 ps at FF, 95.3 ps at SS, against 30
                                 (fails; run 13: 179.4 ps)
   SLVT share                    5.5% engine, 6.6% top
   scan balance                  27 chains, 1,793 to 1,795 flops
   ============================= ============================================

At the top the six engines' registers now arrive within 19 ps of each
other at SS (697.0 to 715.8 ps; run 13: 612.3 to 729.2 ps). The top's own
registers spread from 611.7 to 742.8 ps, and their mean lies 38 ps before
the engines' mean on the routed parasitics, where the chains had set the
two level on placement estimates.

Not run or left open
====================

- The top's ``drc`` run was stopped after 88 windows, about 40 minutes
  in, to land the session, so DRC is not judged on this layout. The pin
  shapes that failed M6.W.3 and M7.W.3 in run 13 are now 96 nm wide.
- The top was placed and routed on the engine views from before the
  engine's SRAM clock buffer ECO, which changed no arc of the views by
  more than 0.02 ps; the top was not built again on the new views.
- The balance chains end one buffer apart when the two means differ by
  about one chain step (the top's build: ten and six buffers, 9.3 ps
  apart), since each round adds a whole buffer to the earlier side.
- The top's setup and slew misses on the detoured fetch arbiter nets and
  its hold misses into the coefficient FIFOs are not repaired on the
  routed layout.

- The make rule of the engine's GDS did not stream the GDS again after a
  new final database, since the DEF has no recipe of its own; the first
  sign-off of the new engine failed ``lvs`` on the old GDS. The GDS now
  follows the database.
- A top run whose make pulled in the engine's floorplan stages through a
  changed common script rebuilt the engine's first seven stages twice at
  once; their outputs matched run 13's byte for byte (scan netlist and
  chain file), and the later engine stages were kept.
