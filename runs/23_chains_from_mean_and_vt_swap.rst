..
   ===========================================================================
   23_chains_from_mean_and_vt_swap.rst : the top with its scan chains
   started at the mean clock arrival, hold repaired on the global route,
   and a threshold-voltage swap on the routed layout
   ===========================================================================

######################################################################
Run 23: chains from the mean, hold on the global route, Vt swap
######################################################################

Run 22's top misses setup by 21.9 ps and output setup by 46.2 ps at SS,
hold by 50.9 ps at FF (539 endpoints, the count merge's column paths),
slew at 16 pins, and the port register skew on the scan chains' first
flops (160.8 ps at SS). This run adds a stage that swaps cells between
their threshold-voltage twins on the routed layout, judges it on run
22's layout, routes run 22's trial i (chains started at the mean, hold
repaired on the global route's parasitics) in detail, and takes it with
the swap through sign-off. The engine is run 18's.

Threshold-voltage swap on the routed layout
===========================================

``flow/top/vt_swap.tcl`` (stage ``12_vt_swap.odb``, on by default,
``TOP_VT_SWAP``). The kit's LVT, RVT and SLVT libraries hold the same 212
cells; their LEF macros were compared whole, and apart from the names and
the implant layers (LVTN/LVTP, RVTN/RVTP, SLVTN/SLVTP) every one is the
same. A swap therefore moves no cell and changes no wire. On the
parasitics extracted from the routed wires, slow and fast corners loaded,
the stage makes its passes:

- setup: every cell on the worst path to each endpoint below 30 ps of
  setup slack takes its SLVT twin, unless the paths through its output
  hold less than 12 ps of hold slack;
- slew: the driver of each pin over its limit takes its SLVT twin on the
  same condition;
- hold: every cell on the worst hold path to each endpoint below 2 ps,
  the capturing register apart, takes its next slower twin (SLVT to LVT,
  LVT to RVT), unless the paths through its output hold less than 60 ps
  of setup slack, or its output slew at SS is over 200 ps;
- setup again for the cells that the hold passes left alone.

Clock network cells (1,620 on the top, found forward from the clock
source to the registers and the engines) keep their masters. The setup
margin of 30 ps stands for the port budgets: the flow times the ports
from its own reference register, and on run 22's layout it read
``coef_ready[4]``'s path 26 ps worse and ``coef_data[50]``'s 26 ps better
than sign-off. The SLVT share is held under 20% of the cells
(specification: 25%).

Three faults of the first versions, seen on run 22's layout:

- A path's pins run back through its launching clock's network too, so
  the first version swapped clock buffers, and the worst setup slack read
  -1,769.5 ps after its first pass.
- With single swaps and slack queries one after the other, the timer's
  incremental update read the worst setup slack at -2,019 ps where a
  fresh session on the saved database read +0.2 ps for the same cells,
  and the path ends that ``find_timing_paths`` returned went stale (a
  crash, then an invalid path) once other slacks were asked for. Each
  pass now reads its paths and slacks on a fully updated graph, makes its
  swaps together, and updates the graph again.
- ``extract_parasitics`` drops the wires' patches from the database that
  it runs on. The stage first extracted in its own session and saved the
  database after, and the first sign-off of this run's layout failed
  routing (21,837 M2 minimum-area violations among others) and LVS (five
  M2 wire ends that KLayout's DEF reader drew 6 nm short of the patchless
  database, at 505.596, 129.483 um and four more). The parasitics are now
  extracted by ``flow/common/spef.tcl`` in a session that writes no
  database (``reports-vt/11_route_fix.spef``), and the stage reads them.
  The route fix's repair (``TOP_FIX_REPAIR=1``) extracts in the session
  that saves its database too, and may have lost its patches the same way
  (run 22's hold repair check found 1.3 million violations); that has
  not been tried again.

On run 22's layout (``build/top-22vt``; sign-off of slack, clocks and
electrical alone, ``--out build/signoff-22vt``): 1,084 swaps, SLVT from
1,907 to 2,285 cells (7.1%):

.. table:: Run 22's layout, sign-off at SS unless noted, before and after the swap

   ========================= ====================== ======================
   Figure                    run 22                 run 22, swapped
   ========================= ====================== ======================
   setup                     -21.9 ps, 13 ends      +12.0 ps
   output setup              -46.2 ps, 11           met
   hold, FF                  -50.9 ps, 539          -43.8 ps, 325
   hold, TT / SS             -42.0 ps, 158 /        -30.0 ps, 34 /
                             -38.0 ps, 37           -16.8 ps, 2
   slew misses               16 pins (351 ps)       2 pins (325.8 ps)
   port register skew        160.8 ps, 14 regs      160.8 ps, 14 regs
   ========================= ====================== ======================

The hold misses left are on the count merge's column paths, where the
capturing column's clock arrives about 210 ps after the launching one at
FF: the paths' cells are mostly RVT hold buffers already, which no swap
slows further.

Trial i routed
==============

Trial i of run 22 (``TOP_SCAN_FIRST_AT_MEAN=1 TOP_GRT_HOLD_REPAIR=1``,
run 22's placement; 2,862 hold buffers at the clock stage, 990 more on
the global route's parasitics, hold there -59.5 to +8.7 ps, setup
-41.7 ps, three extra rounds, 460,552 um) was routed in detail on ten
threads beside the swap's trials: 18,708, 4,691, 3,865, 368, 72, 20, 19,
18, 18 and 0 violations after passes 0 to 9, 1 h 28 min 29 s, 421,024 um
of wire. The route fix passed the clean route through. The swap then
made 911 swaps on the flow's parasitics (setup -45.9 to +10.0 ps, hold
-19.2 to -5.7 ps, hold TNS -634.3 to -25.5 ps), SLVT 2,504 of 36,715
cells (6.8%).

The folder became ``build/top`` (run 22's layout moved to
``build/top-run22``), and ``TOP_SCAN_FIRST_AT_MEAN`` and
``TOP_GRT_HOLD_REPAIR`` are now 1 by default. The build products were
retimed in their stage order after their contents were checked against
the make rules, so that ``make -q views`` reads the layout as up to date.

Sign-off
========

``signoff run signoff/cdec_top.toml -j 8 --only`` every check but drc
``--record`` (``build/signoff/cdec_top``, 17 minutes); drc on six
threads (``--out build/signoff/top-run23-drc``):

.. include:: 23_signoff_excerpt.txt
   :literal:

.. table:: Top sign-off, run 22's layout and run 23's

   ============================ ====================== ======================
   Figure                       run 22                 run 23
   ============================ ====================== ======================
   setup, SS                    -21.9 ps, 13 ends      met (+0.7 ps)
   output setup, SS             -46.2 ps, 11           met
   hold, FF                     -50.9 ps, 539          -3.7 ps, 14 (17.5 ps)
   hold, TT / SS                -42.0 ps, 158 /        met / met
                                -38.0 ps, 37
   slew misses, SS              16 pins (351 ps)       7 pins (366.6 ps)
   slew misses, TT / FF         met / met              2 pins / 2 pins
   port register skew, SS       160.8 ps, 14 regs      109.8 ps, 16 regs
   wire                         397,626 um             421,024 um
   cells placed                 32,065                 36,786
   power (TT, workload)         366.3 mW               366.4 mW
   IR drop VDD / VSS            1.01% / 1.30%          1.01% / 1.30%
   ============================ ====================== ======================

Misses left
-----------

- Hold at FF, 14 endpoints, worst -3.7 ps, the count merge's column paths
  (``g_column[1]`` to ``g_column[0]``), met at SS and TT.
- Slew: ``place1817/A`` (366.6 ps at SS), the root entries' ``entry_q[42]``
  data pins (345.2 ps), and ``portbal_36/A`` (345.2 ps), the input of one
  of the port balance's delay buffers, on a clock net; met at 320 ps for
  the other pins.
- Port register skew: 16 registers over 62.5 ps at SS, worst
  ``u_count_merge.g_receive[1].u_fifo.g_entry[0].entry_q[38]``, 109.8 ps
  after the 677.5 ps mean. It is the first flop of chain 14: the clock
  stage started each chain on its flop nearest the mean on placement
  estimates, and on the routed layout that flop's receive FIFO entry
  arrives 110 ps late. Run 22's misses (the chains' first flops 65.7 to
  160.8 ps late) went; these are the new first flops.

DRC passes (3 of 3 items, 51 min on six threads, the deck's 303 of 1,512
windows; 522,645 markers in 17 rules that stock blocks break too are not
judged). The first sign-off of this layout, before the parasitics were
extracted apart, failed routing and LVS as told above; it was stopped
with its drc run, and both ran again on the layout as it now stands.

Own checks
==========

On the final netlists and the sign-off's SPEFs of run 23's layout (the
top's netlist is the same file, MD5 ``f380d44a...``, before and after the
stage was mended, so the simulations ran once):

- scan shift (``make scan-sim-top``): PASS, 27 chains, 3,606 shift cycles;
- four-state (``make four-state``): PASS for the RTL of both levels and
  both final netlists (10 top control outputs, 16 engine ones, known for
  300 cycles after reset);
- gate-level BIST (``make gate-bist``): PASS, 2,577 cycles, 66 macros;
- flat timing (``make flat-timing``): setup -18.4 ps at SS in func and
  bist (4 endpoints), met at TT and FF and in shift; hold -4.3 ps at TT
  (1 endpoint) and -15.2 ps at FF (160), met at SS (+6.0 ps); no loaded
  driver without parasitics. Flat timing reads hold worse than sign-off
  (-3.7 ps at FF on 14), since the engines are timed flat here and by
  their views at sign-off;
- targets (``make check-targets``): 10 of 13 keys pass; clock_skew_top
  185.5 ps at SS (run 22: 202.7 ps), SLVT 6.8% at the top; the engine's
  clock_insertion_engine and port_register_spread_engine as run 14.

A CI dry run from a clean clone of 6fa19de with an empty home folder
passed in 15 min 58 s at low priority beside drc and flat timing.

Open after this run
===================

- Hold at FF (sign-off: 14 endpoints, -3.7 ps; flat timing: 160, -15.2
  ps), on the count merge's column paths: a few hold buffers on the
  routed layout, or the column clocks brought together at the clock
  stage.
- The seven slew pins, one of them on a clock net of the port balance.
- Port register skew on the chains' new first flops: their choice at the
  clock stage rests on placement estimates; the routed arrivals put 16
  of them late.
- The route fix's repair extracts parasitics in the session that saves
  its database (patches dropped).
