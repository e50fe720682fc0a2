..
   ===========================================================================
   09_engine_clock_tree.rst : engine clock tree and hold repair
   ===========================================================================

################################
Run 09: engine clock tree
################################

The engine's tree was built on the stitched placement (``make
build/engine/8_cts.odb``) by ``flow/common/cts.tcl``: the SRAM clock pins
are taken off the net, the tree builder runs with the constraints' M5 wire
estimate, the SRAM pins are tapped one buffer ahead of the registers, and
setup and hold are repaired at SS and FF together with a 10 ps hold margin.

The first build used BUFx12f alone. Its register tree started behind five
delay buffers that the builder had added to match the clock gates' branch,
and the registers' arrivals spread from 212 to 453 ps at SS, with gated
registers early and some ungated ones late::

    211.85         network latency u_counts.g_image[4].history[20]$_DFF_P_/CLK
           453.05 network latency u_token_walker.u_neighbours.row_second[112]$_DFFE_PP_/CLK
    [INFO RSZ-0032] Inserted 9075 hold buffers.

The tree was then built alone, without repair, from the same database with
the options below, and the register arrivals compared. The cause is the
builder's coarse balance between the 111 clock gates, which it handles as
sinks with their own insertion delay, and the 1,828 ungated registers.
Ignoring the gates' insertion delay left them early. Smaller buffers let
the builder match the two branches more closely, so BUFx4, BUFx8 and
BUFx12f were kept.

.. table:: Register clock arrival at SS after the tree, before repair

   ========================================================== ============= =========
   Tree options                                               Arrival (ps)  Spread
   ========================================================== ============= =========
   BUFx12f, clustering, level balance                         212 to 453    241
   BUFx12f, clustering, gates' insertion delay ignored        162 to 347    184
   BUFx4, BUFx8, BUFx12f, clustering                          217 to 315    98
   BUFx4, BUFx8, BUFx12f, clustering, level balance           217 to 315    98
   BUFx4, BUFx8, BUFx12f, clusters of 12 within 40 um         221 to 323    102
   ========================================================== ============= =========

With the smaller buffers the repair still added 7,537 hold buffers after
the tree and 652 more at global route. Their last stages drive the loads
listed below. Most serve scan shift paths, where a flop's QN feeds the next
flop's SI directly and the two flops can sit on branches 100 ps apart.

.. table:: Loads of the hold buffers added after the tree

   ================================== =======
   Load of the last buffer            Count
   ================================== =======
   scan input (SI)                    3,851
   logic                              1,157
   flop data (D) and enable (SE)      147
   SRAM inputs                        336
   ================================== =======

The SRAM inputs took few buffers because their clock pins are tapped one
level early. Global route then read setup +24.2 ps and hold +7.8 ps over
SS and FF, with no overflow.

That database was thrown away during detailed routing. A gate-level BIST
run on a netlist written from it failed 36 macros, six in each engine
(prob, scan, count0 to count2 and token0), because the tap step had taken
the nearest leaf buffer of any tree, and six of those leaves sit below
clock gates (``u_fetch_fifo.g_entry[6].gated_clk`` for prob, for example).
Static timing does not see this, because a gated clock is still a clock.
The tap now follows each candidate leaf's buffer chain up to the clock port
and refuses any chain that passes a clock gate, and the stage prints the
net of every tapped pin. The rebuilt tree put all 19 SRAM clock pins on the
ungated tree, some of them on the delay chains that the builder adds ahead
of the register branch, and took 8,810 hold buffers after the tree and 718
at global route. Global route read setup +7.4 ps and hold -1.2 ps over SS
and FF, with no overflow.

Open: the spread of 98 ps comes from the clock gates' branches. Restitching
the chains after the tree, in clock-leaf order, would remove most of the
scan hold buffers, and tapping the late gates' clock pins one level earlier
would narrow the spread at the port registers.
