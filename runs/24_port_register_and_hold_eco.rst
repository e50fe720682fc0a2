..
   ===========================================================================
   24_port_register_and_hold_eco.rst : two ECO stages on run 23's routed
   top: the chains' first flops and the early port registers, then slew
   and hold
   ===========================================================================

######################################################################
Run 24: port register and hold ECOs on the routed top
######################################################################

Run 23's top met setup in every mode and corner, and sign-off left three
items open, each on a few cells: hold at FF on 14 endpoints (-3.7 ps),
slew over 320 ps at 7 pins at SS, and a port register skew of 109.8 ps at
SS on 16 registers. This run mends them on run 23's routed and swapped
layout (``12_vt_swap.odb``) in two route fix stages, with every other
wire held, and takes the result through sign-off. Placement, clock tree,
first route and Vt swap are run 23's; the engine is run 18's.

What was read first
===================

A session on run 23's sign-off database with sign-off's own SS and FF
parasitics, the flow's constraints with the test controls left out of
the port paths, read:

- hold at FF: -3.7 ps worst, the same figure and endpoint as sign-off
  (``g_column[0]...g_entry[0].entry_q[7]``); 4 endpoints under 0, 44
  under 5 ps, 161 under 8 ps;
- port registers: 863 on port paths, mean clock arrival 677.5 ps at SS
  (sign-off: 677.5 ps). Over the 62.5 ps limit were exactly sign-off's
  16: the first flops of chains 8, 9, 12, 13 and 14, receive FIFO
  entries of the count merge at +105.3 to +109.8 ps, whose whole gated
  entries arrive late on the routed clock, and 11 registers at -63.2 to
  -71.3 ps (the configuration decoder's ``broadcast_*``, ``busy_q`` and
  ``ports_open`` on one leaf, and ``g_engine[3].u_coef_fifo``'s fill and
  read pointer);
- slew: the 7 pins of sign-off's report. Six sit at the ends of long
  wires across the spine: ``place1818`` drives 154 um to ``place1817``,
  ``place1746`` 151 um to ``place1745``, ``_21992_`` 106 um to
  ``place1650``, the AO21 ``_22091_`` 81 um to two root entries'
  ``entry_q[42]``. The seventh, ``portbal_36/A``, is the clock stage's
  port balance delay buffer of the fetch arbiter's slot 0 gate, 183 um
  west of its driver ``clkbuf_1_0_0_core_clk``: that wire is part of the
  slot registers' balanced delay.

Stage 13: chain heads and early port registers
==============================================

``13_port_eco.odb`` (``flow/top/port_registers.tcl``, through
``flow/top/route_fix.tcl`` with ``FIX_CHAIN_FILE`` and
``FIX_PORT_DELAY_WINDOW``), on parasitics extracted from
``12_vt_swap.odb`` in a session of their own:

- each chain whose first flop lies more than 50 ps from the mean at SS
  starts on another of its flops: of those within 25 ps of the mean the
  nearest to the old first flop, else the nearest to the mean, within 60
  um and at least 10 ps nearer the mean. Three scan input pins change
  nets: the new first flop's SI takes the scan input, the old first
  flop's SI the net that the new one drove, and the new one's old
  successor the net of its old predecessor. Seven chains moved (8, 9,
  12, 13, 14 from +105 to +110 ps, 18 and 22 from -59.8 and -55.9 ps;
  new heads at -5.4 to +38.5 ps, 1.5 to 23.9 um away); chains 20, 21
  and 26 (-60.2, -51.3, -50.1 ps) had no such flop and kept theirs.
  The chains go to ``scan_chains_final.txt``, the hand-off chain
  definition: the same 27 chains and flops in the new order.
- each port register whose clock arrives more than 60 ps before the mean
  at SS gets a BUFx2 (LVT) delay buffer ahead of its clock pin, one for
  the registers of a leaf net: 39 registers on 10 nets, 10 buffers.

The stage routed 41 nets with the others held: one violation after its
first round, none after round 2, 12 minutes in all with its check, which
found 11 findings (below).

Stage 14: slew and hold
=======================

``14_hold_eco.odb``, the route fix with ``FIX_REPAIR=1`` and the repairs
``design`` (margins 5%) and ``hold`` (margin 5 ps), on parasitics
extracted from ``13_port_eco.odb`` in a session of their own. Before the
repair the flow read setup -2.61 ps (its reference register; sign-off
read +0.7 ps on run 23) and hold -116.4 ps, the new scan paths from the
chains' new first flops into their late old ones. repair_design inserted
19 buffers on 19 nets and resized one cell (one slew miss left,
``portbal_36/A``, which the repair does not touch on a clock net);
repair_timing inserted 132 hold buffers, and hold read +5.02 ps after.
172 cells added, 330 nets routed with the others held: 35, 4, 3, 1, 0
violations after rounds 1 to 5, about 37 minutes, then its check (22
minutes), with 74 findings.

The resizer cannot follow netlist edits made on parasitics read from a
file in the same session: after the chain edits, whether made in the
database or through connect_pin, and before insert_buffer,
repair_design and insert_buffer stopped with EST-0104 (inconsistent
parasitics state), while the same session without the edits repaired.
Hence two stages, each routed.

The checks' findings
====================

The route check reads the router's rule check over a box round each net
that a stage routed. It kept 11 findings on the first stage's nets and 74
on the second's (58 corner spacings on M3, 15 end-of-line rules on M2,
one metal spacing); the same boxes held 1,609 more on nets that no ECO
touched (722 end-of-line keep-outs, 700 corner spacings, 180 metal
spacings), which sign-off's routing check of run 23's layout did not
find, so the stages left their findings in the reports
(``TOP_FIX_CHECK_ROUNDS = 0``) and the layout went to sign-off. Its
routing check failed on 63 corner spacings (16 on M2, 46 on M3, one on
M4, between ``axi_rdata[203]`` and ``axi_rdata[205]`` at the west edge),
every one of them among the 85 findings, each between a net that a stage
routed and a neighbour that it held: as in run 20, the router did not
hold the nets it routed to the corner spacing rule against the held
wiring.

Sign-off of the ECO layout
==========================

``signoff run signoff/cdec_top.toml -j 8`` with every check but drc, on
``make TOP_ECO=1 views`` (``15_route_clean.odb`` a copy of
``14_hold_eco.odb``), in ``build/signoff/top-run24``; drc in a run of its
own (``build/signoff/top-run24-drc``). SIGNOFF FAIL: 24 checks pass,
routing fails, slack, clocks and electrical are open; drc fails on the
same corners (M2.S.6, corner-to-corner spacing on M2, 16 places; M3.S.6,
45 places; on the deck's 303 of 1,512 windows, 55 minutes). Key lines are in
``runs/24_signoff_excerpt.txt``.

.. table:: Sign-off, run 23 against run 24's ECO layout

   ============================== ========================= =========================
   Item                           Run 23 (the build's top)  Run 24, ECO layout
   ============================== ========================= =========================
   setup, worst (SS)              +0.7 ps                   +4.8 ps (output coef_data[19])
   hold at FF                     -3.7 ps, 14 endpoints     -0.2 ps, 1 endpoint
   hold at SS, TT                 met                       +13.2 ps, +10.2 ps
   port skew at SS                109.8 ps, 16 registers    62.6 ps, 2 registers (62.5 allowed)
   port skew at TT, FF            87.5 ps (6), 74.8 ps (5)  57.6 ps, 58.4 ps (met)
   slew at SS                     7 pins, 366.6 ps          7 pins, 347.6 ps (_33546_/A)
   slew at TT, FF                 2 pins                    1 pin (portbal_36/A)
   routing                        pass                      fail: 63 corner spacings
   DRC (303 of 1,512 windows)     pass                      fail: M2.S.6 16, M3.S.6 45
   LVS, IR (VDD, VSS)             pass, 1.01%, 1.30%        pass, 1.01%, 1.30%
   power (TT workload)            366.4 mW                  366.4 mW
   cells placed, wire             36,786, 421,024 um        36,968, 421,577 um
   ============================== ========================= =========================

The one hold miss is a count merge column path
(``g_column[1]...g_entry[1].entry_q[75]`` to ``g_column[0]``), 0.17 ps
short of the 5 ps margin that the repair took on its estimates. The two
port registers over the limit lie 62.6 ps before the mean at worst
(``u_fetch_arbiter.pending_q[1][1]``, at -59.8 ps when the first stage
chose, inside its 60 ps window): the mean rose from 677.5 to 683.4 ps at
SS after the stages. The slew misses at SS are new pins on the long
spine-crossing nets that the design repair buffered on estimates, and
``portbal_36/A``, which it does not touch.

The own checks on the ECO layout: the scan shift simulation passes on
``scan_chains_final.txt`` (27 chains, 3,606 cycles, Verilator), and the
gate-level BIST passes in 2,577 cycles with all 66 macros, and the
four-state simulation passes (RTL, engine and top netlists). Flat timing
was not run on this layout.

Routing the findings again
==========================

``make TOP_ECO=1 TOP_ROUTE_CLEAN=1`` (``15_route_clean.odb``, 9 threads)
routes the nets named by the 85 findings again without holding the
others, so that the router holds them to every rule against their
neighbours. A first version also took the nets of every gcell near a
finding (4,409 nets) and was stopped before its route; a first run with
only the 119 named nets was stopped at 40% of the router's first pass (12
minutes, 690 violations) to leave the cores to sign-off. Run again after
sign-off, the router's first pass went over the whole die and left
1,274 violations; the later passes worked only where violations stood:
367, 351, 100, 10, 10 and 0 after passes 1 to 6, 1 h 8 min 47 s on 9
threads, no cell moved. Its route check was stopped, and the layout went
to sign-off (below). The netlist is the same as the ECO layout's, so the
scan shift, gate-level BIST and four-state results above hold for it.

``signoff run`` with every check but drc on ``make TOP_ECO=1
TOP_ROUTE_CLEAN=1 views``, in ``build/signoff/top-run24c`` (drc was
started beside it and stopped unfinished). The corner spacing
violations are gone: the routing check's rules item passes. But
``core_clk`` is open: its port pin on M6 at the west edge (0.288,
138.256 um) does not reach ``clkdelay_4/A``, the first cell of the
clock's input delay chain, so routing (opens), LVS (opens) and
parasitics (``core_clk`` without parasitics at every corner) fail. The
stage did not name the net, and it was connected on the ECO layout; its
port lies beside the M4 finding between ``axi_rdata[203]`` and
``axi_rdata[205]`` (0.132, 138.180 um), where the router's later passes,
free to move regular wires, worked. With the clock's input wire missing from the
parasitics the timing figures of this layout are not a fair reading:
slack passed in every mode and corner (setup +3.2 ps, hold +2.7 ps at
worst; the slack check fails only because its pending row has nothing
left to cover), the port skew read 62.9 ps at SS on 3 registers
(mean 673.9 ps), and slew 7 pins at SS (worst 347.5 ps at
``_33546_/A``), 1 at TT and FF (``portbal_36/A``).


Files
=====

- ``flow/top/port_registers.tcl`` (new), ``flow/top/route_fix.tcl``
  (``FIX_SPEF``, the chain and port register edits, the design repair's
  margin), ``flow/stages.mk`` (stages 13 to 15, the route fix's recipe
  shared by all four stages).
- ``scripts/check_targets.py`` and ``make scan-sim-top`` read
  ``scan_chains_final.txt``.
