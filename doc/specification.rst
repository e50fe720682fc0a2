..
   ===========================================================================
   specification.rst : function, floorplan and budgets of cdec_top
   ===========================================================================

###########################
Spurge-CDEC specification
###########################

1. Design
=========

``cdec_top`` is the tile-parallel VP9 coefficient decoder of an 8K video
decoder SoC. It holds ``ENGINES`` copies (6 as built, 6 to 8 accepted) of the
engine partition ``cdec_engine``, each decoding whole tile columns at one
binary decision per cycle, around a top that fetches the bitstream, decodes
configuration packets, merges the engines' symbol counts and runs the memory
BIST of all its SRAM macros (11 per engine, 66 as built). The block runs on one clock, ``core_clk``, at
800 MHz in ASAP7. The ports, packets and records are given in the interface
datasheet.

2. Engine input
===============

The engine does not decode VP9 tile data as it stands in the frame. In VP9
the mode information and the tokens share one boolean decoder, and the mode
information needs motion-vector prediction and the previous frame's vectors,
which this block does not hold. The SoC's syntax front end therefore writes
one coefficient partition for each tile column. The engine accepts only this
format, and frame bitstream tile data is not accepted.

2.1 Partition format
--------------------

A partition is the output of the VP9 boolean encoder, started without the
marker bit and flushed as VP9 flushes it, padded with zero bytes to a
multiple of 64 bytes. Bytes are read in address order and bits from the most
significant first.

It holds a sequence of transform blocks. Each starts with a header of
literal fields, each coded at probability 128 with its most significant bit
first, in the order below.

.. table:: Transform block header

   ============== ====== ===================================================================
   Field          Bits   Meaning
   ============== ====== ===================================================================
   end_of_tile    1      1 ends the tile, and no further field follows
   plane          2      0 luma, 1 and 2 chroma; 3 is read as 2
   tx_size        2      0 to 3 for 4x4 to 32x32
   ref            1      reference type, 0 intra and 1 inter
   scan           2      0 default, 1 column, 2 row; 3 is read as 0, and 32x32 always uses default
   segment        3      segment of the quantizers
   x4             10     column of the block in 4x4 units of its plane, from the tile column's left edge
   y4             11     row of the block in 4x4 units of its plane, from the frame's top
   skip           1      1: the block has no tokens
   ============== ====== ===================================================================

A block that is not skipped continues with its tokens, coded as in VP9 with
the frame's probabilities and the contexts of section 2.3.

The front end places every block at a multiple of its own size, so ``x4``
and ``y4`` are multiples of ``1 << tx_size``. The engine's output for a
block that is not aligned in this way is not specified.

2.2 Boolean decoder
-------------------

The decoder holds an 8-bit range, initially 255, and a value window whose
top 8 bits start as the first byte of the partition. A decision at
probability ``p`` computes ``split = 1 + (((range - 1) x p) >> 8)``. If the
window's top 8 bits are at least ``split`` the decision is 1, ``split`` is
subtracted from them and from the range; otherwise the decision is 0 and the
range becomes ``split``. Range and window are then shifted left until the
range is at least 128, taking new bits into the bottom of the window.

The tile's data is every fetched word up to the first word flagged last,
which is included, or flagged error, which carries no data. A decision is
due only while at least 7 bits of data remain after the window's top 8 bits.
When fewer remain, the tile ends before that decision: with status 3 if the
data ended with a last word, or with the error word's status (1 bus error,
2 empty tile). A tile whose end_of_tile field is decoded first ends with
status 0, whatever follows it.

A tile that ends in the middle of a block keeps what that block has already
produced. Every decision made has been counted, and a COEF beat has been
sent for each token whose sign was decoded. The block sends no BLOCK beat,
and the TILE_END beat follows.

2.3 Token decoding
------------------

Coefficient ``c`` runs from 0 in scan order up to ``16 << 2 x tx_size``. Its
raster position ``pos`` is the scan memory's entry ``c`` of the order chosen
by ``tx_size`` and ``scan``. The decisions of one coefficient are:

1. Node 0 (more coefficients), skipped after a zero token: 0 ends the block.
2. Node 1: 0 is a zero token. The next coefficient then starts at node 1.
3. Node 2: 0 is a one token.
4. Nodes 3 to 10, with the eight probabilities of Pareto memory row
   ``p2 - 1``, where ``p2`` is node 2's probability, walk the VP9 tree to
   a token of two, three, four or categories 1 to 6.
5. Category tokens read their extra bits, most significant first, at the
   fixed VP9 probabilities of 8-bit video (category 6 has 14 bits).
6. The sign, at probability 128, for every nonzero token.

The node probabilities come from context ``set x 36 + band x 6 + ctx``. The
band is ``0 1 1 2 2 2 3 3 3 3 4 4 4 5 5 5`` by ``c`` for 4x4 blocks, and for
larger blocks 0 at ``c = 0``, 1 up to 2, 2 up to 5, 3 up to 9, 4 up to 21 and
5 beyond.

For ``c = 0``, ``ctx`` is the number of the block's above and left nonzero
flags that are set, where the above flag is the OR of the plane's above
flags over the block's width in 4x4 units at ``x4``, and the left flag the
OR of its left flags over the block's height at ``y4 mod 16``. For
``c > 0``, ``ctx = (1 + e(a) + e(b)) >> 1``, where ``a`` and ``b`` are the
raster neighbors of ``pos`` and ``e`` is the energy class of the token
decoded there (0 zero, 1 one, 2 two, 3 three and four, 4 categories 1 and 2,
5 categories 3 to 6). For row ``i`` and column ``j`` of ``pos`` the
neighbors are above and left; both above for the column scan and both left
for the row scan; both above in column 0 and both left in row 0. A scan
order must place both neighbors of each position before it, which the
loaded tables guarantee.

After a block, the above and left flags over its extent are set to 1 if it
decoded at least one scan position and to 0 otherwise (and for a skipped
block). A tile start clears all flags, and the left flags of all planes are
also cleared when a luma block's ``y4 >> 4`` differs from the last luma
block's. The check is made after the luma block's header and before its
first context. A tile start sets the remembered superblock row to 0, so the
first luma block of a tile clears the left flags only when its ``y4 >> 4``
is not 0.

2.4 Dequantization
------------------

A token's magnitude is multiplied by the quantizer of the block's segment
and plane type, the DC one for ``c = 0`` and the AC one otherwise, halved
(rounded down) for 32x32, and given the sign.

2.5 Counts
----------

Each decision at node 0 counts one of kind 4, and one of kind 3 when it ends
the block. Zero, one and larger tokens count one of kinds 0, 1 and 2. Counts
are kept per context as the interface datasheet gives.

3. Memories
===========

Each engine has eleven macros, listed below with the layout of their rows.

.. table:: Engine memories

   ========= ==================== =====================================================================
   Instance  Macro                Row layout
   ========= ==================== =====================================================================
   prob      fakeram_256x128      context 3r + f at bits [24f+23:24f]: node 0 at [7:0], node 1, node 2
   scan      fakeram_256x128      entry 12r + f of the scan table at bits [10f+9:10f]
   pareto    fakeram_256x64       probabilities of nodes 3 to 10 for p2 = r + 1, node 3 at [7:0]
   count0-4  fakeregfile_128x64   counter of kind k of context 5r + f at bits [12f+11:12f]
   above_nz  fakeregfile_64x64    above flag of plane q and column x4 at bit (1024q + x4) mod 64 of row (1024q + x4) / 64
   token0-1  fakeregfile_64x64    energy class of raster position 16r + f at bits [4f+3:4f]
   ========= ==================== =====================================================================

The scan table holds ten orders at fixed rows: 4x4 default, column and row at
rows 0, 2 and 4; 8x8 at rows 6, 12 and 18; 16x16 at rows 24, 46 and 68; and
32x32 default at row 90.

4. Partition budgets
====================

Every port of ``cdec_engine`` is registered inside the engine within about
20 um of its pin, and the top registers the other end in the spine stage
beside the engine. A port path is therefore one register, a short wire on
each side of the pin, and one register. The path is split at the engine pin
with half the period on each side, which is more than the 40% that each
level must keep. Both levels count their budgets from the mean clock arrival
at the engine's registers, to which the top balances its own flops.

The budgets are listed below. They are the input and output delays of the
engine's constraints, and the top's side of each path must meet the same
figure.

.. table:: Engine port budgets

   ====================================================== ============ ============= ==============
   Ports                                                  Modes        Minimum delay Maximum delay
   ====================================================== ============ ============= ==============
   core_rst_n, fetch\_, config\_, count\_, coef\_, bist\_ func, bist   0             625 ps
   test\_                                                 func, bist   0             625 ps
   every port but core_clk                                shift        0             2.5 ns
   ====================================================== ============ ============= ==============

Each side needs far less than its half. At the slow corner a port flop of the
first synthesis takes about 80 ps from clock to output and 30 ps of setup,
and a buffer with 20 um of wire takes about 30 ps. The launching side
therefore uses about 110 ps and the capturing side about 60 ps, and neither
exceeds 150 ps with the 30 ps of uncertainty and 5% derate. The rest covers
the skew between the levels' registers, which the abstract can only estimate
until the top's clock tree is built. The minimum delays are zero, so each
level meets hold on its own and no hold repair at one level relies on delay
at the other.
