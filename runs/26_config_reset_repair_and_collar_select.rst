..
   ===========================================================================
   26_config_reset_repair_and_collar_select.rst : configuration writes
   across a reset, the collar select in BIST mode, both levels laid out
   ===========================================================================

#####################################################################
Run 26: configuration writes across a reset, collar select timed
#####################################################################

Two faults of the configuration path at a reset were repaired in the RTL
(commit f52de9d, the new RTL freeze), and the BIST collar select was
freed in BIST mode so that sign-off times its switching. Both levels were
then laid out again from the committed files on a new, faster machine.

Configuration writes across a reset
===================================

A write completed at the port just before ``core_rst_n`` fell was lost in
spine column 3 (ENGINES = 7 and 8). Every engine took its reset at the same
depth of the reset tree, while a configuration write reaches column ``c``
after ``c + 1`` spine stages and a row commit leaves the decoder one cycle
after its last word. With the pin falling up to about one period after the
last word's edge, the engines' reset cleared the write pulses of column 3
one cycle before the commit arrived (column 2 kept it by one cycle). The
engines of column ``c`` now take ``c`` more register stages of reset
(``top_reset_sync.sv``). The top's own units and the column units keep
their common release cycle, and the ports still open within 160 cycles.

A word that the port never accepted was written into the engines. The
port's ``config_ready`` is gated by the raw pin, but the decoder took words
on its own ready flop until the synchronized reset reached it five edges
later, so a QUANT payload or a TABLE_ROW word held on the link across the
reset took effect in some or all engines, and a held earlier word was taken
twice. The decoder now takes a word only while the port's gate is open
(``top_config_decoder.sv``), and the raw pin's path into it is listed as a
crossing of its own (``signoff/cdec_top.toml``) and bounded by the top's
one-period reset constraint.

The top testbench was given an engine count from a define (the design's
parameter is overridden only under it) and a LINK_RESET step that drops
the pin a set number of ps after the edge of a link word, or before the
edge that would take a word held on the link. Four generated cases and
eight runs (``make bench-engines``, called by ``make test``) check the
outcome, as the table below shows.

.. table:: Engine-count runs before and after the repair

   ======= ======================= =================================================== ========
   Engines Case                    Before (commit fa35cde)                             After
   ======= ======================= =================================================== ========
   6       reset_held_e6           engine 0 beat 0: 0x13d50 (81,232), expected 0xf10   pass
   6       reset_held_e6, drops    engine 3 beat 0: the same                           pass
   7       reset_edge_e7           engine 6 beat 13: position 11, expected 14          pass
   7       reset_edge_e7, drops    engine 6 beat 13: the same                          pass
   8       reset_edge_e8           engine 6 beat 13: the same                          pass
   8       reset_edge_e8, drops    engine 7 beat 13: the same                          pass
   8       reset_held_e8           engine 0 beat 0: 0x13d50, expected 0xf10            pass
   8       reset_held_e8, drops    the same                                            pass
   ======= ======================= =================================================== ========

Split into 70 cases of one write each, 44 failed before the repair: every
scan, probability and Pareto write in the last column at all four offsets
(1, 200, 625 and 1,240 ps), for 7 and 8 engines, and every held word except
probability word 1, whose packet never reached its commit. QUANT, TILE_START
and END_OF_FRAME writes completed before the pin passed on both designs. A
taken TILE_START or END_OF_FRAME cannot be told from a lost one at the
ports, because the reset cuts the tile or merge it starts; the cases check
that nothing of it shows after the reset. The twelve sign-off runs of each
bench, coverage and the top's mutants pass on the repair.

Collar select in BIST mode
==========================

Each collar loads its select on the edge of the run's first write, and the
select drives the functional and BIST gates of every macro input of the
engine. The engine and flat constraints held it by case analysis in both
functional and BIST mode, so its switching was timed in no sign-off mode.
It is now held at 0 in func mode only. The flow's own mode never held it,
so the engine's layout did not change.

The engine's sign-off now times 45,124 endpoints in place of 44,931, and its
worst BIST-mode slacks stay those of func mode: setup +81.9 ps at SS, hold
+2.0 ps at FF (a count write data path, no longer blocked by the select).
The select paths themselves are listed by ``make collar-select``
(``scripts/collar_select_paths.tcl``) on the netlist and parasitics of
that sign-off run (``runs/26_collar_select_excerpt.txt``):

.. table:: Collar select paths in BIST mode

   ============================== ========= =========
   Paths from the select flop     SS        FF
   ============================== ========= =========
   setup, 1,176 macro input pins  +263.2 ps +648.2 ps
   hold, 1,176 macro input pins   +228.1 ps +87.5 ps
   hold, all 1,189 endpoints      +82.6 ps  +37.6 ps
   ============================== ========= =========

Synthesis merged the eleven collars' selects into one flop
(``u_counts.u_count2.u_collar.bist_select``). The flat timing reports the
same paths for every engine copy in its BIST sessions
(``collar_select_setup.rpt`` and ``collar_select_hold.rpt``).

Engine
======

The engine's RTL did not change. Its rebuild repeated run 18: 33,971 cells
at synthesis, and detailed route violations of 13,884, 2,006, 1,386, 94, 28,
28, 1, 1 and 0 after passes 0 to 8, in 1 h 17 min on eight threads (2 h 16
min on run 25's machine). ``signoff run signoff/cdec_engine.toml`` gave
SIGNOFF PASS with 28 checks passed in 13 min. Its first run failed only
``record``, whose figures had moved (7 exceptions in place of 8 and the
timed endpoints above), so it was run again with ``--record``.

Top
===

The top was built by ``make views`` with the committed defaults. Its
stages took 1 h 30 min in all, 1 h 3 min of it in the detailed route on
ten threads. The figures are listed below against run 23, the last top on
the earlier RTL.

.. table:: Top against run 23

   ================================== ======================== ========================
   Figure                             run 23                   run 26
   ================================== ======================== ========================
   cells at synthesis                 22,780                   22,596
   hold buffers, clock stage          2,862                    3,765
   global route, after its repairs    setup -41.7 ps, hold     setup -95.0 ps (count
                                      +8.7 ps                  merge column 0), hold
                                                               +5.0 ps, 6 more buffers
   detailed route, violations         18,708 ... 0 in ten      16,091, 3,883, 3,355,
                                      passes                   149, 24, 15, 15, 0
   threshold-voltage swap             911 cells, SLVT 6.8%     679 cells, SLVT 8.2%
   sign-off setup, SS                 +0.7 ps                  +10.3 ps
   sign-off hold, FF                  -3.7 ps on 14            -4.1 ps on 1 (count_ready
                                                               to counted_q[1])
   port register skew, SS             109.8 ps on 16           63.4 ps on 8
   clock pin slew, TT                 met                      259 ps on 2 pins
   slew over 320 ps, SS               7 pins                   5 pins
   IR drop, VDD and VSS               1.01%, 1.30%             1.01%, 1.30%
   power                              366.4 mW                 366.6 mW
   wire                               421,024 um               405,874 um
   ================================== ======================== ========================

Sign-off (``signoff run signoff/cdec_top.toml`` without drc, 17 min 36 s)
passed 24 checks and failed crossings: synthesis recodes the decoder's
packet state machine, and its two state flops (``_36901_`` and
``_36902_``) did not match the decoder's crossing entry, so the reset
entry took them. The entry names them now, and crossings passes (6 of 6
items). The run was made again with ``--record``, so that
``runs/signoff.csv`` holds this top. The one-period bound on
``core_rst_n`` now covers 772 endpoints (48 in run 23), because the
configuration decoder's registers are among them.

The clock pin slew misses lie behind ``clkbuf_split_63`` and
``clkbuf_split_13``, copies of leaf buffers that the clock stage's leaf
split (``CTS_LEAF_SPAN``) places at the centre of the far half of a wide
leaf and feeds from the net above, through a wire long enough for a
373 ps input slew and about 200 ps of delay. The same copies account for
two of the five signal slew misses.

The top's drc, in a run of its own, passed on the deck's 303 of 1,512
windows in 45 min 32 s. On the same layouts the own checks gave: scan
shift through 27 chains in 3,606 cycles, the gate-level BIST run in 2,577
cycles on 66 macros and the four-state run pass; ``make check-targets``
fails the same three keys as in run 23 (``clock_skew_top`` 165.7 ps at SS,
run 23 185.5 ps). Flat timing (``make flat-timing``) reads:

.. table:: Flat timing, run 26

   ====== ================ ==========================
   Corner Setup            Hold
   ====== ================ ==========================
   SS     -1.1 ps on 1     -12.7 ps on 120
   TT     +137.8 ps        -2.2 ps on 3
   FF     +208.3 ps        -8.6 ps on 83
   ====== ================ ==========================

The setup miss is the input path from ``config_valid`` into the decoder,
and the hold misses run from the engines' ``count_record`` registers into
the count merge's receive FIFOs, which the top's sign-off, timed through
the engine's model, meets. In the BIST sessions the collar select paths of
every engine copy meet (setup +265.8 ps at SS, hold +37.6 ps at FF).

Port register edits at the global route
=======================================

With ``TOP_GRT_PORT_ECO = 1`` the global route stage was run from the
same clock stage database in a folder of its own. Before the edits the
port registers spread from -65.5 to +53.8 ps around a mean of 697.9 ps at
SS (69 beyond 62.5 ps on the route's estimates); the edits delayed 75
clock nets, and the hold repair after them stopped with ``[ERROR
EST-0104] inconsistent parasitics state``. In a scratch session on the
build's global route database, ``network_changed`` before the estimate
did not help, while an estimate on placement before the one on the
global route let the repair start, on 2,860 endpoints at -59.8 ps (TNS
-50.4 ns); it had not ended after 30 minutes and was stopped. The option
stays off.

Not run
=======

Nothing was changed on the routed top to take up its four misses, so
they stand in ``signoff/pending``. A CI dry run from a clean clone of
f52de9d with an empty home folder passed in 17 min 39 s at low priority
beside the engine's eight-thread detailed route.
