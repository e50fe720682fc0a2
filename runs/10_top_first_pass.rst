..
   ===========================================================================
   10_top_first_pass.rst : top clock tree, global route and pin access
   ===========================================================================

################################
Run 10: top clock tree and route
################################

The top was placed, stitched and given its clock tree on engine views
written from the engine's global-route database (``build/engine-fix/9_grt.odb``
with parasitics estimated from the routes), because the routed engine was
not ready. Those views give the engine's clock insertion as 148.5 to
415.1 ps at SS and 99.8 to 298.4 ps at FF. The stages ran with four threads
and the detailed route with six.

Clock tree
==========

The builder met the engine's insertion delay with chains of lightly loaded
BUFx12f delay buffers ahead of the top's register tree (258 of them, with
seven tenths of the chain inserted). At FF such a chain is much faster
than the engine's own tree, so data from an engine reaches the top's first
register early::

    193.75 ^ g_engine[2].u_engine/core_clk (cdec_engine)
    421.19 v g_engine[2].u_engine/bist_fail[2] (cdec_engine)
    496.81 ^ g_engine[2].u_return_stages.stage_q[0][2]$_DFF_P_/CLK
    -47.55   slack (VIOLATED)

Hold repair added 5,895 buffers after the tree and 3,109 at global route,
against the top's 23,700 cells, and left -76 ps and -67 ps.

.. table:: Top after the tree and at global route (SS and FF together)

   ================== ========== ========== ============ ===========
   Stage              Setup WNS  Hold WNS   Hold buffers Overflow
   ================== ========== ========== ============ ===========
   clock tree         -31.8 ps   -76.0 ps   5,895        -
   global route       -1,717 ps  -67.4 ps   3,109        29,953
   ================== ========== ========== ============ ===========

Global route
============

The first global route overflowed by 12,999 before repair, in three places:
the west column, where the 256 read data wires run down the 10.8 um column
to the fetch arbiter (5,354 in the first 50 um of x), and two stretches of
the spine beside the count pins of the first two engine columns (4,443 and
2,332). Most of the west column's overflow lies in gcells of no capacity
inside the north-west engine, which the router uses to reach the AXI pins
spread along the whole west edge. The router also dropped the clock nets'
double spacing one net at a time and restarted its passes after each,
which took over 40 minutes without converging. The stage now removes that
rule on a level that is routed with overflow, repairs on placement
estimates and routes once. The repair's hold buffers raised the overflow to
29,953, and the detours cost setup 1.7 ns.

Detailed route
==============

Detailed routing stopped at pin access::

    [ERROR DRT-0073] No access point for g_engine\[0\].u_engine/core_clk (cdec_engine).
    [ERROR DRT-0073] No access point for g_engine\[1\].u_engine/core_clk (cdec_engine).

Pin access alone was then run on copies of the database. It completes when
the engines' clock pins are disconnected from their nets, and fails with the
pin cut to 0.024 x 0.084 um (the size of the other engine pins), shifted
0.48 um west, with the clock routing layers widened to M2 to M7, and with
the net's signal type set to SIGNAL. The cause is not found. (Run 12 found it: the pin's width of
0.048 um. Its copies of the engine view reach a 0.024 x 0.084 um pin, so
the cut-pin result above is withdrawn.) The top
therefore has no detailed route in this pass, and its sign-off ran on the
global-route database with fill.

Open
====

- The engine clock pin's access at the top (DRT-0073).
- The west column's congestion: the AXI pins should gather near the spine's
  west end, or the column widen from 10.8 um.
- The top's balance to the engines: the chain of delay buffers should give
  way to a tree that tracks the engine's across corners, balanced to the
  engines' mean register arrival, not to the latest.
