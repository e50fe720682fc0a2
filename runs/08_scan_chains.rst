..
   ===========================================================================
   08_scan_chains.rst : scan stitching and the shift simulation
   ===========================================================================

################################
Run 08: scan chains
################################

The chains were stitched on copies of the detailed placements
(``make scan-engine``, ``make scan-top``) and shifted through in
simulation (``scripts/scan_shift_sim.py``). The engine database was that of
run 04. The top database was an earlier placement with the same engine
views and the spare scan pins still wired through, so ``scan-top`` must be
run again on the placement of run 07.

The engine is cut into four strips of equal flop count by x, each running
down one half and back up the other in 2.16 um bands, so every chain starts
and ends near the pin edge. At the top, each of the 24 segments takes the
top flops nearest its engine's scan input pin, and the rest form three
top-only chains. The segment length is read from the engine's chain file,
so that all 27 chains come out alike.

.. table:: Chains and shift simulation

   ========================================= ================== ===================================
   Run                                       Chains             Result
   ========================================= ================== ===================================
   engine, Icarus, platform cell models      4 of 1,751         pass, 3,518 cycles
   engine, Verilator, Liberty cell models    4 of 1,751         pass
   top with six engine netlists, Verilator   27 of 1,793-1,795  pass, 3,606 cycles
   engine, SI of flop 900 of chain 2 tied 0  -                  fails: chain 2, 875 errors
   top, SI of segment flop 10 of chain 13    -                  fails: chain 13 only, 901 errors
   ========================================= ================== ===================================

Not done: lockup latches where a segment enters an engine, buffering of the
scan enable (about 7,100 loads in the engine), the floorplan check's chain
rule for the top, and shift-mode hold, which needs the clock tree.
