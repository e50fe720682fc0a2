..
   ===========================================================================
   integration.rst : notes for chip integration of cdec_top
   ===========================================================================

###############################
Spurge-CDEC integration notes
###############################

1. Function in the SoC
======================

``cdec_top`` sits between the SoC's syntax front end and the inverse
transform partitions. The front end writes one coefficient partition for
each tile column into memory and sends the tables and tile starts on the
configuration link. The block reads the partitions over its AXI4 read
master, decodes them with six engines in parallel, and sends each
engine's coefficients on its own stream toward the inverse transform. Symbol
counts for backward adaptation leave on the count stream at the end of
every frame.

2. Input contract
=================

The engines accept coefficient partitions only, in the format of the
specification (section 2). Frame bitstream tile data is not accepted,
because VP9 codes mode information and tokens with one boolean decoder and
this block does not decode modes. The front end must:

- write each tile column's partition at a 64-byte aligned address, padded
  with zero bytes to a multiple of 64 bytes;
- load the probability, scan and Pareto tables and the per-segment
  quantizers before the first tile that uses them, and the tables again
  after every BIST run, which leaves every memory at zero;
- place both raster neighbors of each scan position before it in every
  scan table;
- send END_OF_FRAME after the last tile start of a frame and read the 576
  COUNT records, adding the SPILL records of that frame to them, and read
  the count stream while tiles decode too, because a blocked count stream
  stalls decoding and END_OF_FRAME waits for every tile to end.

3. Clock and reset
==================

The block has one clock, ``core_clk``, at 800 MHz. ``core_rst_n`` is
asynchronous to it, is synchronized inside, and must stay low for at least
16 cycles. It is also the reset of the AXI slave, which must abandon its
outstanding reads while the pin is low, as AXI defines. Every valid and ready
output is low while the pin is low and stays low until the engines have
cleared their counts (at most 160 cycles after the pin rises). The
probability, scan and Pareto tables and the quantizers survive a reset.

4. Ports and timing
===================

The port budgets of the specification apply at the block's pins: AXI4
read 625 ps, configuration 500 ps, count stream 500 ps and coefficient
streams 560 ps, each as input and output delay against ``core_clk``, with
test pins at half the shift period. AXI, configuration, count and test pins
are on the west edge. The six coefficient streams leave on the south edge,
engine ``e`` in column ``e / 2`` from the west.

5. Flow control
===============

A blocked count stream stalls decoding once the engines' spill queues are
nearly full, so no count is lost. A blocked coefficient stream stalls its
own engine only. Configuration packets that cannot take effect yet hold
``config_ready`` low (interface datasheet, section 4.2), so a TABLE_ROW
for an engine that is decoding waits for the end of that tile.

6. Errors
=========

A read with a response other than OKAY, a tile of zero bursts, and a
partition that ends without its end-of-tile field each end the tile with a
TILE_END beat of nonzero status and a TILE_ERROR record. The engine then
returns to idle, and its next tile is unaffected.

7. Memory BIST
==============

A BIST_START packet runs March C- on all 66 macros and ends with one BIST
record on the count stream, within 40,000 cycles of the packet (about 2,600
in practice). The packet is held until every engine is idle and no merge
runs. All tables must be loaded again afterwards.
