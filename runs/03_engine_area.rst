..
   ===========================================================================
   03_engine_area.rst : clock-gated engine storage
   ===========================================================================

##############################
Run 03: engine area
##############################

ASAP7 has no flop with an enable, so every register bank written one entry
at a time paid a multiplexer per bit. The engine's fetch FIFO, skid FIFO,
spill queue, count row images and configuration staging were moved behind
per-entry clock gates (``cdec_clock_gate``, test enable ``test_scan_en``).
No depth changed. A lockstep run of the old and new engine inside both
benches showed equal outputs in every cycle of all 23 runs.

.. table:: Cells per unit, quick Yosys mapping to ASAP7 RVT

   ============================== ======== ========
   Unit                           Before   After
   ============================== ======== ========
   engine_fetch_fifo              5,217    2,400
   engine_dequant                 7,095    5,023
   engine_config                  1,848    1,390
   engine_counts with its RAMs    7,973    6,330
   cdec_engine                    33,383   26,633
   ============================== ======== ========

In the flow's synthesis the engine went from 40,735 to 33,943 cells
(31,103 without buffers and ties), still above the plan's 24,000, and
``ENGINES`` stays 6.
