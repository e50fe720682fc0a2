..
   ===========================================================================
   06_benches_and_mutants.rst : bench, coverage and mutant runs
   ===========================================================================

####################################
Run 06: benches, coverage and mutants
####################################

Both benches pass every run on the RTL (``signoff run ... --only
lock,design,bench,coverage,mutants,gatesim,size``). Coverage passes at both
levels, and every run passes on each level's synthesized netlist from three
random starts and from all ones. The first mutant runs left survivors that
the benches could not reach, and better tests followed in three steps.

1. The top bench read ``dut.coef_valid`` to check the engine count, which the
   design check refuses. It now checks it at the ports, with a tile start
   for an engine that is not built.
2. New cases: an engine case that fills the spill queue's deep entries
   while ``count_ready`` is held low, with TILE_ERROR records in the same
   cycles, and a top case that drives counters past 2,048 and 4,095 in every
   engine. A top run raises ``test_mode`` during BIST, so that every macro
   must fail and the BIST record must show all 66 fail bits.
3. The register-file models checked read-write collisions only after eight
   cycles with both ports idle, so a read enable stuck high was never
   checked. They now arm the check after eight cycles without a write.

.. table:: Mutants caught

   ============ ========== ========== ========== ==========
   Level        All, first All, last  Ctrl first Ctrl last
   ============ ========== ========== ========== ==========
   cdec_engine  26 / 30    29 / 30    17 / 20    18 / 20
   cdec_top     22 / 30    26 / 30    14 / 20    16 / 20
   ============ ========== ========== ========== ==========

The survivors that remain are listed below with the reason no port-level
test reaches them. None was removed by changing the design or the draw.

.. table:: Remaining survivors

   ====================================================== ===================================================
   Mutant                                                 Reason
   ====================================================== ===================================================
   engine: decoder ``one_at_least`` carry bit             not analysed yet
   engine: error record in queue slot 2                   needs a tile error in the cycle of a two-kind spill
   engine: walker neighbours ``started`` inverted         not analysed yet
   top: ``cache_invalidate`` reset lost                   every tile start also clears the cache
   top: ``block_finish`` after a sign                     delays a block end by a few cycles, no output change
   top: ``fetch_pending``, ``block_start``,               a stale scan row is overwritten before it is used
   ``position_second``
   top: fetch FIFO entry enable stuck at 1                an entry is written only while free
   top: counts busy during clearing and dump              the top's own holds cover it
   top: ``neighbours_ready`` ignored                      no top case finds the neighbour rows late
   ====================================================== ===================================================

.. table:: Bench figures (workload runs)

   ========================= ========== ========== ==========
   Figure                    Engine     Top        Limit
   ========================= ========== ========== ==========
   decisions per cycle       0.980      0.962      0.8
   merge cycles              -          593        700
   BIST cycles               -          2,577      39,999
   ========================= ========== ========== ==========
