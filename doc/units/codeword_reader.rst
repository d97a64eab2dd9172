..  ===========================================================================
..  codeword_reader.rst   Codeword reader: grid buffers, placement, blocks
..  ===========================================================================

================
Codeword reader
================

1  Design
=========

The codeword reader (``codeword_reader``, ring node 0x06) owns the two
grid buffers GRID0 and GRID1 and turns the module samples that the
perspective sampler leaves in them into the codeword blocks that the
Reed-Solomon decoder corrects. It thresholds each sample, walks the QR
or Data Matrix (ECC 200) placement of the symbol, skips the function
modules, removes the QR data mask and packs eight modules into a
codeword, most significant bit first.

Codewords leave block by block. The reader walks the whole placement
once for every block and sends only the codewords of that block, so no
de-interleave memory is needed. The price is walking time, which is
given in section 7.

The host sets the symbology, QR mask, threshold and block table in
ring registers before it starts a symbol. Each grid buffer keeps its
own copy of these settings, taken when the host starts that buffer, so
settings written for the next symbol never reach one that is still
being read.

The unit is built from the modules below.

=========================  ======================================================
Module                     Contents
=========================  ======================================================
``codeword_reader``        registers, settings, walk control, window reads
``grid_control``           buffer states, fill and start handling, SRAM ports
``reader_qr_walk``         QR column-pair walk
``reader_dm_walk``         Data Matrix diagonal sweep and corner patterns
``reader_position``        QR function modules and mask, Data Matrix mapping
``reader_assembly``        sample threshold, codeword packing, output queue
=========================  ======================================================

2  Ports
========

Besides the common unit ports (specification section 4.1), the unit has
the grid buffer port (section 4.4), the codeword stream (section 4.5)
and the functional ports of GRID0 and GRID1 (section 4.2, ``grid0_*``
and ``grid1_*``). ``scan_en`` is not used because the unit has no clock
gate of its own. The table below gives the use of each group.

==============================  =====  ======  =============================================
Port                            Dir    Width   Use in the reader
==============================  =====  ======  =============================================
``grid_free``                   out    1       from registers, the next buffer can be filled
``grid_fill_start``             in     1       takes the next buffer when ``grid_free``
``grid_write``                  in     1       writes the filling buffer, never refused
``grid_write_address``          in     9       word 8 i + j / 8 of stored module (i, j)
``grid_write_data``             in     64      eight samples, module j mod 8 at [8k +: 8]
``grid_fill_done``              in     1       the filling buffer becomes full
``grid_fill_size``              in     7       kept per buffer with done
``grid_fill_transpose``         in     1       kept per buffer with done
``grid0_*``, ``grid1_*``        out    --      one access per buffer and cycle
``grid0_read_data``             in     64      taken one cycle after the read
``codeword_*``, ``block_*``     out    --      registered stream, section 6
``codeword_ready``              in     1       stalls the stream
==============================  =====  ======  =============================================

3  Grid buffers
===============

3.1  Layout
-----------

A grid buffer holds 64 x 64 samples of 8 bits in 512 words of 64 bits.
The sampler stores module (i, j) of its walk in word 8 i + j / 8, bits
[8 (j mod 8) +: 8]. With ``grid_fill_transpose`` low, stored row i is
symbol row i. With it high, stored row i is symbol column i, so symbol
module (r, c) is found at stored (c, r). The reader and the window
register (section 4.3) both apply this swap, and the host always works
in symbol coordinates. Symbol row 0 is the top row, with the QR finder
patterns at the top left, top right and bottom left, and the Data
Matrix solid borders at the left and bottom.

3.2  States
-----------

Each buffer is in one of four states, shown in the STATUS register.

=======  ========  ===============================================================
Code     State     Meaning
=======  ========  ===============================================================
0        free      holds nothing, can be given to the sampler
1        filling   the sampler writes it
2        full      holds a complete symbol, waiting for the host
3        reading   started by the host, being walked or waiting for the walk
=======  ========  ===============================================================

The transitions are listed below. A buffer never leaves a state on any
other event.

===========  ========  ==============================================================
From         To        Event
===========  ========  ==============================================================
free         filling   ``grid_fill_start`` while ``grid_free`` is high
filling      full      ``grid_fill_done``, size and transpose kept
full         reading   START with bit 0 set and valid settings (section 4.2)
full         free      START with bit 1 set and bit 0 clear (release)
reading      free      the decoder takes the last codeword of the symbol
===========  ========  ==============================================================

The sampler is given the buffers in turn, GRID0 first after reset, so
symbol k of a run is in GRID(k mod 2). ``grid_free`` is high when the
next buffer in turn is free and neither buffer is filling. If the host
frees GRID1 while GRID0 is still busy, the sampler waits for GRID0.

A buffer reads free, and ``grid_free`` can rise, in the second cycle
after the transfer of the codeword that carries both ``codeword_last``
and ``codeword_symbol_last``. Every grid read of the symbol has then
been made.

3.3  Requests that meet
-----------------------

The cases below follow from the state rules and are tested.

* A START to a buffer that is free, filling or reading is refused. It
  changes nothing but STATUS bit 8. A START in the cycle of the
  buffer's ``grid_fill_done`` sees the buffer filling and is refused.
* ``grid_fill_start`` while ``grid_free`` is low, ``grid_write`` while no
  buffer is filling and ``grid_fill_done`` while no buffer is filling are
  ignored.
* When both buffers are reading, GRID0 is walked first if the walk was
  idle when both became ready, otherwise the buffer started first. The
  second waits in the reading state with its own settings.

3.4  SRAM ports
---------------

Each buffer has one port, and the reader makes at most one access per
buffer in a cycle. A sampler write to the filling buffer is never
delayed, because the sampler has no stall on its grid writes. The walk
and the window read only buffers that are full or reading, and only one
of them reads in a cycle, the window first. Read data is taken one
cycle after the read. The read data of each buffer goes straight into
its own 64-bit register (S3), and the buffer and byte are selected
after it, because the macro's read data arrives about 6.8 ns into the
cycle at the slow corner. A register that took both buffers would also
have to stand between two macros about 800 um apart.

4  Settings
===========

4.1  Staging and latching
-------------------------

SETTINGS and BLOCKS are staging registers. A START that is accepted
copies both into the settings of the started buffer, and the walk of
that buffer uses only this copy. The host can therefore write the next
symbol's settings at any time, including while the previous symbol is
still being walked or held up by the decoder. The sampler's size and
transpose flag are kept per buffer in the same way, at
``grid_fill_done``.

4.2  Checks at START
--------------------

A START with bit 0 set is accepted only when the buffer is full and the
staging settings fit the buffer's size. Otherwise it is refused and
STATUS bit 8 is set. The checks are listed below, where N is the size
kept at ``grid_fill_done``, G1 and G2 the block counts, D the data
codewords of a first-group block and C the check codewords per block.

==========================  ===================================================
Check                       Condition for acceptance
==========================  ===================================================
QR size                     N = 17 + 4 v with v from 1 to 11 (21 to 61)
Data Matrix size            N even from 10 to 26, a multiple of 4 from 32 to
                            52, or 64
blocks                      G1 >= 1
data codewords              D >= 1
block length                D + C + 1 <= 255 when G2 > 0, D + C <= 255 otherwise
==========================  ===================================================

The checks do not compare the block table with the symbol's capacity.
A table that asks for more codewords than the placement holds is
handled as in section 6.3.

5  Placement
============

5.1  Module values
------------------

A module is dark (1) when its sample is below THRESHOLD. With INVERT
set, light modules are read as 1 instead, for symbols marked light on
dark. For QR the data mask bit of the module is then added modulo 2,
with the eight mask conditions of the QR standard on row i and column j
of the symbol. The first module read of a codeword is its most
significant bit.

5.2  QR
-------

The walk visits every module of columns N - 1 down to 0 except column
6, in column pairs from the right, the right module of a pair before the
left one. The first pair is walked upward from row N - 1, and the
direction changes at every pair. A visited module is a data module
unless it is one of the function modules below, for version v = (N -
17) / 4.

* Finder, separator and format areas: rows and columns 0 to 8 at the
  top left, rows 0 to 8 with columns N - 8 and up at the top right, rows
  N - 8 and up with columns 0 to 8 at the bottom left. These include
  the dark module.
* Timing: row 6 and column 6.
* Version information from v = 7: rows 0 to 5 with columns N - 11 to
  N - 9, and the transposed area.
* Alignment patterns from v = 2: the 5 x 5 squares around every pair of
  centres taken from 6, (N - 1) / 2 (from v = 7 only) and N - 7, except
  the pairs (6, 6), (6, N - 7) and (N - 7, 6).

These rules give the standard's centres for versions 1 to 11, which are
all that fit 64 x 64 modules. Remainder bits at the end of the walk
(seven in versions 2 to 6) start a codeword that is never complete, so
they are used only in the case of section 6.3.

5.3  Data Matrix
----------------

The symbol of N x N modules holds K x K data regions of R x R modules,
each with a solid border on its left and bottom and a timing border on
its top and right. K is 1 up to N = 26, 2 up to N = 52 and 4 for N = 64,
and R = N / K - 2. The walk runs the placement algorithm of the Data
Matrix standard (annex F) on the mapping matrix of M = K R rows and
columns, and maps mapping row m to symbol row m + 2 (m div R) + 1, and
columns alike.

For a square mapping matrix only two of the standard's four corner
patterns can occur: the first when M mod 8 = 4 and the second when M mod
8 = 6. The standard's check that a diagonal position is still empty
fails only on the two positions (M - 2, 0) and (0, M - 2), which the
second corner pattern has already filled, so the reader skips exactly
those two positions when M mod 8 = 6 and keeps no map of used modules.
The fixed 2 x 2 pattern in the bottom right corner of sizes with M mod
4 = 2 is never visited.

6  Codeword stream
==================

6.1  Blocks
-----------

A symbol with G1 blocks of D data codewords and G2 blocks of D + 1 data
codewords, each with C check codewords, is sent as G1 + G2 blocks in
order. Block b holds n = D + C codewords, plus one when b >= G1. The
stream of the placement (codeword k in walk order) is shared out as in
both standards:

* codewords 0 to D (G1 + G2) - 1 go to block k mod (G1 + G2),
* the next G2 codewords go to blocks G1 to G1 + G2 - 1, one each,
* the check codewords that follow go to block k' mod (G1 + G2), with k'
  counted from the first check codeword.

Data Matrix symbols use G2 = 0, and their two-block sizes (52 x 52 and
64 x 64) follow from the same rule. Each block's codewords leave in
their order in the block, the data codewords first.

6.2  Block parameters
---------------------

The fields below are held from the first codeword of a block to its
last.

==========================  =====================================================
Port                        Value
==========================  =====================================================
``codeword_first``          first codeword of the block
``codeword_last``           codeword n - 1 of the block
``codeword_symbol_last``    every codeword of block G1 + G2 - 1
``block_length``            n
``block_check_count``       C
``block_field``             0 for QR (0x11D), 1 for Data Matrix (0x12D)
``block_first_root``        0 for QR (alpha^0), 1 for Data Matrix (alpha^1)
==========================  =====================================================

Note that the decoder corrects blocks of at most 32 check codewords.
Data Matrix sizes from 32 x 32 carry 36 to 56 check codewords per block
and are passed through uncorrected. 48 x 48 needs 68, which the 6-bit
field cannot hold, so it cannot be read.

6.3  Block table beyond the placement
-------------------------------------

When the placement ends before a block is complete, the walk goes on
with zero bits, with the block rule of section 6.1 unchanged, until the
block has n codewords. STATUS bit 9 is set when a codeword that holds
such a bit is sent. The stream stays well formed, so the decoder is
never left waiting for ``codeword_last``.

7  Timing
=========

7.1  Pipeline
-------------

The walk is a pipeline of five stages with one module per cycle.

=======  ===================================================================
Stage    Work
=======  ===================================================================
S0       walk position (QR symbol position, Data Matrix mapping position)
S1       function module test and mask bit (QR), region mapping (Data Matrix)
S2       codeword and block count, grid read of the blocks' own modules
S3       read data of both buffers registered
S4       sample selected, threshold, invert, mask, shift into the
         codeword, output queue
=======  ===================================================================

S0 to S2 stall together. They stall for a window read, and at the first
module of a codeword of the block when two codewords of the block are
already started and not yet taken by the decoder. S3 and S4 never
stall, and the two-entry output queue always has room for the codewords
that were started. ``codeword_valid`` and every stream output are
registers.

7.2  Walking time
-----------------

With ``codeword_ready`` high, the walk of block b takes one cycle per
position visited up to the last module of the block's last codeword,
plus about six cycles to start and to drain. A QR walk visits N (N - 1)
positions in all, function modules included. The Data Matrix sweep
takes one cycle per diagonal position looked at, nine cycles for each
codeword placed and one cycle for each corner check. A symbol therefore
takes a little less than G1 + G2 full walks.

The table below gives the cycles from the START write to the transfer
of the symbol's last codeword, measured by the unit bench with
``codeword_ready`` always high.

==================  ======  ===========  ========
Symbol              Blocks  Codewords    Cycles
==================  ======  ===========  ========
QR 1-L (21 x 21)    1       26           410
QR 2-M (25 x 25)    1       44           583
QR 4-H (33 x 33)    4       100          4,108
QR 5-Q (37 x 37)    4       134          5,212
QR 7-H (45 x 45)    5       196          9,740
QR 10-H (57 x 57)   8       346          25,184
QR 11-Q (61 x 61)   8       404          28,928
QR 11-H (61 x 61)   11      404          39,644
==================  ======  ===========  ========

The worst case is QR 11-H at 39,644 cycles (345 us). This is far below
the frame time that the window phase needs for the next symbol, so the
walk per block costs no throughput at the chip level.

8  Reset
========

``rst_n`` clears every register of the unit. Both buffers become free,
the settings copies and the staging registers take their reset values,
and a walk in progress ends without its remaining codewords. Reset
belongs to the core pipeline (the core soft reset), which also clears
the sampler and the decoder, so the grid and codeword ports never see
one side in reset alone. ``grid_free`` and ``codeword_valid`` are low in
reset and rise no earlier than the first cycle after it. The unit has
no clock crossing, so one cycle of ``rst_n`` low is enough.

9  Verification
===============

The model ``model/codeword_reader.py`` gives the stream, the overrun
flag and the window words. ``model/symbols.py`` builds the test symbols
from the QR and Data Matrix standards with its own placement code, and
``tests/unit/codeword_reader/check_model.py`` checks the reader model
against them for QR versions 1 to 11 at all four levels and all 16
Data Matrix sizes, transposed and not. It was seen to fail (11
failures) on a copy of the model without the timing column in the QR
function rule.

The unit bench (``make unit-codeword_reader``) runs the RTL with two
grid buffers built from the PDK's 512 x 64 SRAM model. A sampler model
fills the buffers with random gaps between writes, and a decoder model
drives ``codeword_ready`` always high, at random (three cycles in four)
or held low. Every transfer of the codeword stream, with all its block
fields, is compared with the model, and the stream must not change
while it is not taken. Sample noise of +-30 around 48 (dark) and 200
(light) is used with THRESHOLD 124. The runs and their results are
listed below.

=========================  =======================================================
Run                        Result
=========================  =======================================================
QR symbols                 pass, 1-L, 2-M, 4-H, 5-Q, 7-H, 10-H, 11-Q and 11-H,
                           transposed and not, ready always high, 1,654 codewords
Data Matrix symbols        pass, 10, 12, 14, 16, 24, 44, 52 and 64, transposed and
                           not, ready at random, both corner patterns, the
                           skipped anchors and two blocks
light on dark              pass, Data Matrix 22 x 22 with INVERT set
settings overlap           pass, QR 10-M held by the decoder while Data Matrix
                           32 x 32 fills the other buffer and is started with
                           other settings, both decode with their own
refused and released       pass, START on a free buffer and with G1 = 0 set
                           STATUS bit 8, release of a full buffer frees it
window reads               pass, four positions in both orientations equal the
                           model's window words, GRID_INFO as filled
block table too long       pass, QR 2-L with D two above the table, zero fill
                           and STATUS bit 9
reset in a walk            pass, SETTINGS written in the first cycle after it
                           holds, both buffers free, next symbol decodes
=========================  =======================================================

The whole run carries 3,984 codewords of 25 symbols in 180,965 cycles.
It was seen to fail on four broken copies: with the skip of the two
covered Data Matrix anchors removed (53 codeword errors), with the
window using GRID0's transpose flag for GRID1 (window data errors), and
with the byte or the buffer in S4 selected by the S2 fields instead of
their S3 copies (3,425 and 4 errors).

Synthesis with the slow corner library (1.08 V, 125 C) gives 2,765
cells (48,465 um2), of which 480 are flops. This is above the 1,500
cells of the first estimate, mostly because of the two settings copies,
the staging registers (105 flops) and the S3 read words (128 flops). The
results of OpenSTA at 8.695 ns, with ideal clocks, no wires and no
uncertainty, are given below. The read path was timed with the unit's
S3 and S4 logic and two ``sram_512x64`` wrappers, using the macro's slow
corner Liberty with a 5% late derate.

=====================================================  ==========
Path                                                   Slack (ns)
=====================================================  ==========
GRID0 or GRID1 read data to its S3 register (no gate)  1.75
Same path before, byte selected ahead of S3 (4 gates)  1.18
S3 read words through S4                               5.99
Worst register to register (walk position)             0.65
=====================================================  ==========

The worst path runs from the Data Matrix walk's bit index to the module
mask of ``reader_position`` and does not pass the read word. The same
path gave 1.14 ns when the unit was synthesized without the S3 read
words, so its figure moves with the mapping of the walk logic.
Gate-level simulation was not run.

After placement of the whole chip (250 ps uncertainty, 5% derate,
placement wire estimates, ideal clocks) the GRID0 read path has
+0.26 ns and GRID1 +0.87 ns, against -0.80 ns in the first placement.
Five repeaters on the wire from GRID0's pins take about 1.2 ns of it.
