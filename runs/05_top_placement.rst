..
   ===========================================================================
   05_top_placement.rst : top floorplan, spine width and placement
   ===========================================================================

################################
Run 05: top spine and placement
################################

The top was floorplanned with the six engine abstracts of run 04 in two
rows (north row MX), a west column of 10.8 um and a spine between the rows,
then given its grid, taps and scan flops, and placed (``make placed``).

The first spine, 15.12 um wide, left about 9,000 um2 of rows for 4,000 um2
of the top's cells. Placement spread the coefficient FIFOs and the merge
nodes away from their engines into the west column, and repair started at
-843 ps and ended at -644 ps on ``coef_data[353]``. The spine was widened to
21.6 um, which gives 12,462 um2 of rows in the spine and the west column.
With it the global placer diverged (GPL-0305) in every mode tried, so it now
stops at an overflow of 0.3 and runs timing-driven only, and repair buffers
that land over an engine are moved into the spine before legalization.

.. table:: Before and after

   ============================= =============== ===============
   Figure                        15.12 um spine  21.6 um spine
   ============================= =============== ===============
   setup WNS at SS, func (ps)    -644            +2.1
   setup TNS (ps)                not recorded    0
   own cells                     not recorded    23,763
   row fill                      about 44%       32.1%
   SLVT share                    not recorded    6.27%
   ============================= =============== ===============

The global route of the report (layer adjustment 0.3, M2 to M7) first
ended with overflow on the coefficient streams that cross the south engines.
M7, on which the plan routes them, carried 1.4%, and the router put the
wires on M3 and M5, which the engines obstruct.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              642179        144616           22.52%             0 /  1 / 1881
   M5              449060         57168           12.73%             0 /  1 / 10032
   M7              277360          3858            1.39%             0 /  0 /  0
   Total          2668563        595144           22.30%             0 /  2 / 11913

M7's resource, 277,360, is about M7 outside the engines alone. The global
router blocks its top layer over any macro that obstructs the layer below
it, and the engines obstruct M1 to M6, so M7 had no capacity over all six
engines. With M8 added to the router at zero capacity, M7 keeps its tracks.
It is also not derated, because over the engines it carries only the
streams, and the straps and the router's own halving of a via layer are
already subtracted. On the same placed database the route then ends with no
overflow, and every stream runs straight down on M7.

.. table:: Global route of the top, before and after

   ======= ============ ============ ============ ============
   Layer   Usage before Overflow     Usage after  Overflow
   ======= ============ ============ ============ ============
   M3      22.52%       1,881        14.79%       0
   M5      12.73%       10,032       4.56%        0
   M7      1.39%        0            6.14%        0
   total   22.30%       11,913       14.15%       0
   ======= ============ ============ ============ ============

Total wirelength fell from 388,850 um to 355,447 um. With global-route
parasitics (ideal clocks) the coefficient outputs went from -129.7 ps to
+62.0 ps, and the top's worst path, -20.6 ps, runs from ``axi_rid[2]`` to
the fetch arbiter's pending counts. The detailed route will need the same
layer setting.
