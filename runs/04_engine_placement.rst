..
   ===========================================================================
   04_engine_placement.rst : engine floorplan, outline and placement
   ===========================================================================

##################################
Run 04: engine outline and placement
##################################

The engine was floorplanned with its eleven macros in six columns (section
5.2 of the specification), its pins on the spine edge, its grid, taps and
scan flops, and then placed (``make placed``, four threads). The outline
took four trials, all with the same macro arrangement.

.. table:: Outline trials

   ===================== ============== ============ ==============================================
   Outline (um)          Netlist        Utilization  Outcome
   ===================== ============== ============ ==============================================
   151.2 x 149.04        first          52.1%        floorplan check fails (53 to 59%)
   172.8 x 127.44        first          54.3%        passes; die 1.93:1 with six engines
   172.8 x 127.44        clock-gated    51.2%        floorplan check fails after run 03 shrank the cells
   172.8 x 120.96        clock-gated    53.9%        passes; die 2.02:1
   ===================== ============== ============ ==============================================

The first placement also left 4,450 supply pins of repair buffers on no
net, which the CI check reported. Both placement stages now run
``global_connect`` after repair.

The last trial gave the summary below (``build/engine/reports/``, slow
corner, func mode, 5% derate, 30 ps uncertainty, ideal clocks).

.. code-block:: text

   cells                32790
   cell_area_um2        4979.4
   macro_area_um2       5617.9
   core_area_um2        19651.5
   utilization_pct      53.93
   slvt_share_pct       6.77
   port_register_um     8.6
   setup_wns_ps         141.6
   setup_tns_ps         0.0
   loop_slack_ps        234.4

The decision loop's worst path runs from ``range_after_zero[7]`` through
the partial products, the carry-save tree and the one-hot range select to
``range_after_one[5]``, 961 ps against 1,196 ps required. The global route
of the report had no overflow. Clocks are still ideal, so the clock tree,
its skew and the hold repair of about 1,500 SRAM inputs are still to come.
