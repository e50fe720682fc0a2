..
   ===========================================================================
   01_first_synthesis.rst : first synthesis of both levels, ENGINES chosen
   ===========================================================================

##########################################
Run 01: first synthesis and ENGINES choice
##########################################

The first ORFS synthesis of ``cdec_engine`` (``make synth-engine``, slow
corner, LVT RVT SLVT, empty adder map) gave the summary below.

.. code-block:: text

   standard cells              40675
   logic cells                 36984
   sequential cells             7039
   SLVT cells                   4275   10.5%
   worst setup slack (ps)     -186.4

The top's own logic, mapped with the engines as black boxes, came to about
21,500 cells in a quick Yosys mapping (30,665 in the flow with eight
engines, most of it in the sixteen receive FIFOs). Against the plan's
24,000 and 14,000, the block would hold 265,550 cells with six engines,
306,225 with seven and 346,900 with eight. Six comes nearest 206,000, so
``ENGINES`` became 6 before the floorplan was made, and the die became two
rows of three engines.

The worst path was the decision loop (``u_bool_decoder.range_less`` to
itself through both multiplies, the compare and the window shift), which
later flow runs of the same RTL put at -298 ps. Run 02 records the fix.

.. table:: Before and after

   ============================ ========== ==========
   Figure                       Plan       Run 01
   ============================ ========== ==========
   engine cells                 24,000     40,675
   top's own cells              14,000     about 21,500
   ENGINES                      8          6
   ============================ ========== ==========
