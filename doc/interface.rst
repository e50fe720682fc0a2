..
   ===========================================================================
   interface.rst : ports, packets, records and registers of cdec_top
   ===========================================================================

###############################
Spurge-CDEC interface datasheet
###############################

1. Overview
===========

``cdec_top`` decodes the coefficient partitions of one video frame with
``ENGINES`` copies of the engine partition ``cdec_engine`` (6 as built, with
66 SRAM macros). It fetches the partitions over a 256-bit AXI4 read master, takes tables, tile
starts and commands on a 32-bit configuration link, returns decoded
coefficients on one 64-bit stream per engine, and returns symbol counts,
error records and the memory BIST result on a 128-bit count stream. The
block runs on one clock, ``core_clk``, at 800 MHz.

All multi-bit fields are little-endian: bit 0 is the least significant bit,
and byte 0 of an AXI beat is ``axi_rdata[7:0]``.

2. Top-level ports
==================

The ports of ``cdec_top`` are listed below. Budgets are the external input
and output delays of the specification, as fractions of the 1.25 ns period.

.. table:: Top-level ports

   ======================== ====== ================= ==============================================
   Port                     Dir    Width             Function
   ======================== ====== ================= ==============================================
   core_clk                 in     1                 clock, 800 MHz
   core_rst_n               in     1                 reset, active low, asynchronous to core_clk
   axi_arid                 out    3                 engine index of the burst
   axi_araddr               out    40                burst address, 64-byte aligned
   axi_arlen                out    8                 always 1 (two beats)
   axi_arsize               out    3                 always 5 (32-byte beats)
   axi_arburst              out    2                 always 1 (INCR)
   axi_arvalid              out    1                 address valid
   axi_arready              in     1                 address ready
   axi_rid                  in     3                 read ID
   axi_rdata                in     256               read data
   axi_rresp                in     2                 read response
   axi_rlast                in     1                 last beat of burst
   axi_rvalid               in     1                 read valid
   axi_rready               out    1                 read ready
   config_data              in     32                configuration word
   config_valid             in     1                 configuration word valid
   config_ready             out    1                 configuration word accepted
   count_data               out    128               count stream record
   count_valid              out    1                 record valid
   count_ready              in     1                 record accepted
   coef_data                out    64 x ENGINES      coefficient beat of engine e at [64e+63:64e]
   coef_valid               out    ENGINES           beat valid, one per engine
   coef_ready               in     ENGINES           beat accepted, one per engine
   test_mode                in     1                 scan test mode
   test_scan_en             in     1                 scan shift enable
   test_scan_in             in     32                scan chain inputs
   test_scan_out            out    32                scan chain outputs
   ======================== ====== ================= ==============================================

The configuration, count and coefficient ports are valid/ready streams: a
transfer takes place on a rising edge of ``core_clk`` at which both valid and
ready are high. Once asserted, valid stays high and data stays stable until
the transfer. Ready may change at any time.

The AXI port follows the AXI4 protocol for a read-only master. At most two
bursts are outstanding for each engine. Read data of one ID returns in
order, and the block accepts interleaved read data of different IDs.

3. Reset
========

``core_rst_n`` resets the whole block and is also the reset of the AXI port,
as AXI defines it: the AXI slave abandons outstanding reads while it is low.
The pin must stay low for at least 16 cycles of ``core_clk``. It is
synchronized by two flip-flops and then distributed through three register
stages to the top's units and to the engines of spine column 0, and through
``c`` more to the engines of column ``c`` (section 9.1). A configuration
write therefore reaches every engine ahead of its reset.

The valid and ready outputs of every top-level port (``axi_arvalid``,
``axi_rready``, ``config_ready``, ``count_valid`` and ``coef_valid``) are low
in every cycle in which ``core_rst_n`` is low, including the cycles before
the synchronized reset takes effect. The transfer at a rising edge inside
whose setup and hold window the pin falls is undefined. After ``core_rst_n`` rises they stay low
until every engine has left reset and cleared its count memories, which
takes at most 160 cycles. A transfer offered in the first cycle after the
pin rises is therefore held, not lost, and is accepted once the port opens.

A reset in mid-traffic discards every coefficient beat, count record,
configuration word and read beat that has not completed its handshake at a
port, clears every engine's count memories, and leaves the probability,
scan and Pareto memories and the quantizer registers as they were. A packet
cut by a reset has no effect. The probability cache is invalidated, so the
next tile reloads it.

4. Configuration link
=====================

4.1 Packet format
-----------------

The link carries packets of one to five 32-bit words. The first word is a
header whose bits [31:28] give the operation.

.. table:: Configuration packets

   ====== ============== ============ ====================================================================
   Opcode Name           Words        Header fields and payload
   ====== ============== ============ ====================================================================
   1      TABLE_ROW      1 + 4 or 2   [27:20] engine mask, [17:16] table (0 probability, 1 scan,
                                      2 Pareto), [7:0] row. Payload: 4 words for tables 0 and 1,
                                      2 words for table 2, word k holding row bits [32k+31:32k]
   2      QUANT          1 + 1        [27:20] engine mask, [4:0] index (segment x 4 + kind).
                                      Payload: [15:0] quantizer
   3      TILE_START     1 + 2        [26:24] engine, [15:0] tile tag. Payload word 0: address [31:0];
                                      word 1: [23:16] address [39:32], [15:0] burst count
   4      END_OF_FRAME   1            starts the end-of-frame count merge
   5      BIST_START     1            starts the memory BIST run
   ====== ============== ============ ====================================================================

A header with any other opcode is accepted and dropped. Table 3 of a
TABLE_ROW is reserved, and its four payload words are accepted and dropped.
Mask bits of engines that are not built are ignored, and a TILE_START for
such an engine is accepted and dropped. Quantizer kinds are
0 luma DC, 1 luma AC, 2 chroma DC and 3 chroma AC. A TILE_START address has
bits [5:0] at zero, and the burst count is in units of 64 bytes. Header and
payload bits that no field uses, and row bits beyond a table's layout, are
ignored.

4.2 Ordering and holds
----------------------

Packets take effect in the order received. The decoder holds a packet, with
``config_ready`` low, until it can take effect. It examines each header while
``config_ready`` is low and raises ``config_ready`` in the next cycle only if
the packet can take effect, so the header of a held packet is not accepted,
and each header takes at least two cycles of the link. A header that
nothing holds is accepted in its second cycle, or in its third after a
TABLE_ROW of tables 0 to 2, whose row is written in between. Payload words
are accepted one a cycle. The hold conditions are listed below. An engine is
busy from the cycle its TILE_START header is accepted, and from reset, until
the top has received the engine's tile-done pulse and every read beat still
outstanding for it has returned. BIST runs from the acceptance of
BIST_START until the count merge has taken its record, which can be before
the record's transfer at the count port, and the
merge runs from the acceptance of END_OF_FRAME until the 576th COUNT record
has been transferred on the count port.

.. table:: Packet holds

   ============== ========================================================================
   Packet         Held while
   ============== ========================================================================
   TABLE_ROW      any engine in the mask is busy, BIST runs or the merge runs
   QUANT          BIST runs (busy engines accept it into their next-tile registers)
   TILE_START     the engine is busy, BIST runs or the merge runs
   END_OF_FRAME   any engine is busy, BIST runs or the merge runs
   BIST_START     any engine is busy, BIST runs or the merge runs
   ============== ========================================================================

Because the hold is based on the busy mark and not on a returned idle level,
a table write that follows a TILE_START on the link never reaches the
engine that has just started.

5. Tile decoding and fetch
==========================

A TILE_START gives the engine a coefficient partition of ``burst count``
64-byte bursts starting at ``address``. The fetch arbiter issues bursts for
the engine as its bitstream FIFO asks for them, round-robin over the engines
that ask, with ARID equal to the engine index. Each 256-bit beat is passed
to the engine as four 64-bit words, ``axi_rdata[63:0]`` first. A burst count
of zero gives the engine an empty tile, which ends with status 2. Its error
word is sent in answer to the engine's first burst request, so it cannot
reach the engine ahead of the tile start. The last word of the tile's last
burst is flagged last.

A read beat whose RRESP is not OKAY ends that engine's tile with status 1.
The beat's data and every later beat of that tile are discarded, and the
engine receives one error word after the words of its earlier beats. When a
tile ends for any reason, the arbiter issues no more bursts for it, discards
the beats still to come for it, and releases the engine only when none is
outstanding, so no beat of an old tile reaches the next one. A burst that
the engine asked for just before its tile ended may still be issued, within
the burst count, and its beats are discarded.

``axi_rready`` is low only while the two-entry read buffer is full.

6. Coefficient streams
======================

Each engine has its own stream. A transform block is sent as one COEF beat
for each nonzero token, also where its dequantized value is 0, in decoding
order, followed by one BLOCK beat.
Each tile ends with one TILE_END beat. Unused bits are zero.

.. table:: Coefficient beat formats

   ========= ========= ====================================================================
   Beat      [63:62]   Fields
   ========= ========= ====================================================================
   COEF      0         [57:48] raster position in the transform block, [31:0] signed value
   BLOCK     1         [61:60] plane, [59:58] transform size, [57] reference type,
                       [56:55] scan type, [54:52] segment, [51] skip, [50:41] x4,
                       [40:30] y4, [10:0] end of block (number of scan positions decoded)
   TILE_END  2         [17:16] status, [15:0] tile tag
   ========= ========= ====================================================================

The BLOCK beat carries the plane and scan type as the engine used them, not
as coded: plane 3 is sent as 2, and scan 3, or any scan of a 32x32 block, is
sent as 0. A skipped block has end of block 0.

Tile status is 0 for a tile that ended with its end-of-tile field, 1 for a
bus error, 2 for an empty tile, and 3 when the tile data ran out before the
end-of-tile field. Statuses 1 to 3 also send a TILE_ERROR record on the count
stream.

7. Count stream
===============

The count stream carries the records listed below, one per transfer.

.. table:: Count record formats

   ============ ========== ====================================================================
   Record       [127:124]  Fields
   ============ ========== ====================================================================
   COUNT        1          [105:96] context, [16k+15:16k] sum of counter kind k (k = 0 to 4)
   SPILL        2          [114:112] engine, [105:96] context, [82:80] kind, [11:0] value (4095)
   TILE_ERROR   3          [114:112] engine, [17:16] status, [15:0] tile tag
   BIST         4          [88] pass, [87:0] fail map, bit 11e + m for macro m of engine e,
                           zero for engines that are not built
   ============ ========== ====================================================================

Unused bits are zero.

Counter kinds are 0 zero token, 1 one token, 2 token of two or more, 3 end
of block, and 4 more-coefficients check (one count for every decision at
tree node 0). Context ``k`` is ``set x 36 + band x 6 + ctx``, where
``set = transform size x 4 + plane type x 2 + reference type`` and plane
type is 0 for luma and 1 for chroma.

Each engine counts in 12-bit counters. An increment that brings a counter to
4095 sends a SPILL record of 4095 and sets the counter to 0, so the frame's
count of a kind is the sum of its SPILL values and its COUNT sum. SPILL and
TILE_ERROR records are passed through in the order each engine produced
them. Records of different engines may be in any order.

END_OF_FRAME sends exactly 576 COUNT records, for contexts 0 to 575 in
order, and clears every engine's counters. With ``count_ready`` held high,
the last of them leaves at most 700 cycles after the packet is accepted.

A blocked count stream stalls decoding once the engines' spill queues are
nearly full. No count is dropped or wrapped.

8. Memory BIST
==============

BIST_START runs March C- (10N, N = 256) on all 66 macros in parallel:
write 0 ascending; read 0 and write 1 ascending; read 1 and write 0
ascending; read 0 and write 1 descending; read 1 and write 0 descending;
read 0. Data words are all zeros or all ones. A macro with fewer than 256
words takes part only at addresses below its depth. The run ends with one
BIST record, whose pass bit is 1 when no macro failed, less than 40,000
cycles after the packet is accepted (about 2,600 cycles).

BIST leaves every macro at zero. The count memories are therefore clear,
and the probability, scan and Pareto tables must be loaded again. The
quantizer registers keep their values.

While ``test_mode`` is high, every macro pin is held inactive, also during a
BIST run. A run in which ``test_mode`` is high long enough to skip a write
of every macro (400 cycles from cycle 300 of the run, for example) ends with
pass 0 and the fail bit of every built macro set.

9. Engine partition ports
=========================

The ports of ``cdec_engine`` are listed below. Every input is registered
inside the engine, and every output comes from a register, so each port
path is split between the two levels.

.. table:: Engine ports

   ================ ====== ======= ================================================================
   Port             Dir    Width   Function
   ================ ====== ======= ================================================================
   core_clk         in     1       clock
   core_rst_n       in     1       reset, active low, synchronous
   fetch_data       in     64      bitstream word
   fetch_valid      in     1       word valid, one word per cycle
   fetch_last       in     1       last word of the tile
   fetch_error      in     1       word carries no data and ends the tile; data [1:0] is the status
   fetch_request    out    1       one-cycle pulse, asks for one 2-beat burst (8 words)
   config_valid     in     1       configuration write
   config_address   in     12      write address
   config_data      in     32      write data
   config_done      out    1       one-cycle pulse: tile ended, or reset clearing finished
   count_record     out    72      count record
   count_valid      out    1       record valid
   count_ready      in     1       stop request from the receiver
   coef_data        out    64      coefficient beat
   coef_valid       out    1       beat valid
   coef_ready       in     1       stop request from the receiver
   bist_command     in     16      BIST command bus
   bist_fail        out    11      sticky fail flag of each macro
   bist_done        out    1       the end command has been compared
   test_mode        in     1       scan test mode
   test_scan_en     in     1       scan shift enable
   test_scan_in     in     4       scan chain inputs
   test_scan_out    out    4       scan chain outputs
   ================ ====== ======= ================================================================

9.1 Streams between the levels
------------------------------

The fetch words, count records and coefficient beats that cross between the
levels have no handshake in the cycle of transfer: a word or beat is taken
in every cycle in which its valid is high. An error word is sent with
``fetch_valid`` and ``fetch_error`` both high. The engine asks for a burst only
when its FIFO has room for it. For the count and coefficient streams, ready
is a stop request: the engine sends only while its registered copy of ready
is high, so at most two beats follow the cycle in which ready falls at the
engine's pin. The top's receive FIFO for each stream lowers ready while
fewer than three entries are free, which leaves room for those two beats and
for the one written in the cycle in which ready falls.

Engine ``e`` sits in spine column ``e / 2``, counted from the west. The
fetch words, configuration writes and BIST commands pass one register stage
in each column, so they reach the engines of column ``c`` after ``c + 1``
stages beyond the top's west-column registers. The engine's
``fetch_request``, ``config_done``, ``bist_done`` and ``bist_fail`` return
through the same number of stages. Fetch words and configuration writes take
the same path length, so a word sent before a tile start always arrives
before it.

9.2 Configuration addresses
---------------------------

The engine's configuration writes take effect one per cycle, with no
handshake. The addresses are listed below.

.. table:: Engine configuration addresses

   ============== ===============================================================================
   Address        Write
   ============== ===============================================================================
   0x000 - 0x003  row staging word k, bits [32k+31:32k] of the 128-bit staging register
   0x100 - 0x1BF  staging register to probability memory row [7:0]
   0x200 - 0x2FF  staging register to scan memory row [7:0]
   0x300 - 0x3FE  staging bits [63:0] to Pareto memory row [7:0]
   0x400 - 0x41F  next-tile quantizer [4:0] (segment x 4 + kind), data [15:0]
   0x500          tile start, data [15:0] tile tag
   0x501          end-of-frame count dump
   ============== ===============================================================================

Writes to other addresses are ignored. A tile start copies the next-tile
quantizers into the active set, invalidates the probability cache, clears
the above and left nonzero flags and starts decoding. Any write to the
probability memory also invalidates the cache. Memory writes, tile starts
and dumps reach an engine only while it is idle, which the top guarantees.

9.3 BIST command bus
--------------------

The BIST controller drives ``bist_command`` through a pipeline of registers
to every engine. Its fields are listed below.

.. table:: BIST command fields

   ======= ==================================================================
   Bits    Field
   ======= ==================================================================
   [0]     active: every macro input takes the BIST side of its collar
   [1]     operation valid
   [2]     write (1) or read (0)
   [10:3]  address
   [11]    data: the written word, or the expected read word, is all this bit
   [12]    compare: the read data of this operation is checked
   [13]    end: the last command of the run
   [15:14] zero
   ======= ==================================================================

``bist_fail`` bits are cleared when ``active`` rises and are set by any
mismatch. Macro order is 0 probability, 1 scan, 2 Pareto, 3 to 7 counts 0
to 4, 8 above nonzero flags, 9 and 10 the token caches. ``bist_done`` is high
from the compare of the end command until ``active`` falls. A compare read
sets ``bist_fail`` four cycles after the command is at the engine's pins,
and ``bist_done`` rises four cycles after the end command is, so every
compare of the run is in ``bist_fail`` by the time ``bist_done`` is high.

The controller sends one command a cycle. ``active`` rises with the first
write of the run. The end command has operation valid at 0 and follows the
last read. ``active`` falls once every engine's ``bist_done`` has returned and
the count merge has taken the BIST record, which can be before the record's
transfer at the count port.

9.4 Engine count records
------------------------

The engine's 72-bit records are listed below. The top adds the engine index
and widens the sums.

.. table:: Engine count record formats

   ============ ======== ===================================================================
   Record       [71:70]  Fields
   ============ ======== ===================================================================
   COUNT        0        [69:60] context, [12k+11:12k] counter kind k (k = 0 to 4)
   SPILL        1        [69:60] context, [14:12] kind, [11:0] value
   TILE_ERROR   2        [17:16] status, [15:0] tile tag
   ============ ======== ===================================================================

10. Requests that meet
======================

The cases below are the ones in which two requests meet on one resource,
with their outcome.

.. table:: Meeting requests

   ======================================================= ============================================
   Case                                                    Outcome
   ======================================================= ============================================
   two engines ask for a burst in the same cycle           round-robin from the engine after the last one served
   read data of two IDs interleaved                        each beat goes to its own engine, in arrival order
   TABLE_ROW for an engine that has just started a tile    held until that tile ends
   QUANT while an engine decodes                           takes effect at that engine's next tile start
   spill and dump records of one engine                    in production order on the engine's count port
   SPILL or TILE_ERROR records of two engines              free order
   COUNT records                                           context order, after every earlier SPILL of that frame
   two increments of one counter in consecutive cycles     both counted (pending sums are forwarded)
   probability memory write and the cache                  the cache is invalidated and reloaded at the next block
   BIST_START while a tile decodes or the merge runs       held until every engine is idle and the merge ends
   BIST_START while SPILL or TILE_ERROR records are queued not held; those records and the BIST record in free order
   ======================================================= ============================================
