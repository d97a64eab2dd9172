..  ===========================================================================
..  finder.rst   Finder unit specification
..  ===========================================================================

==========================================
Finder
==========================================

1  Design
=========

The finder stores one window of at most 128 x 128 8-bit pixels in the
tile store, binarizes it as it arrives, tracks dark and light runs along
rows and columns, and from them locates QR finder patterns or the solid
L edges of a Data Matrix symbol. After the frame it computes the
symbology, the four symbol corners in 1/16 pixel and the number of
modules per side. The host reads these over the ring, confirms or
overrides them in the sampler's corner registers, and starts the
sampler, which reads the stored window through the tile store read
port. The window stays stored until the host releases it.

The unit is ``finder`` with five submodules: ``tile_store_port`` (bank
writes, sampler reads, crossbar), ``finder_runs`` (binarizer, run
tracking, pattern checks, edge tracking), ``finder_slots`` (pattern
clustering), ``finder_geometry`` (results) and ``finder_divider``. It
owns TILE0 to TILE3 (512 x 64) and COL (256 x 48). The model is
``model/finder.py``, which gives the tile store and every result register
bit for bit.

2  Ports
========

Besides the common unit ports, the finder has the ports below. The
memory ports follow the naming of the SRAM wrappers.

=======================  =====  =====  ===================================================
Port                     Dir    Width  Meaning
=======================  =====  =====  ===================================================
``window_pixel_valid``   in     1      one window pixel, at most one every two cycles
``window_pixel``         in     8      pixel value
``window_x``             in     7      column
``window_y``             in     7      row
``window_frame_start``   in     1      with the first pixel of a window frame
``window_frame_end``     in     1      after the last pixel of a window frame
``window_armed``         out    1      the next window frame will be stored
``sampler_busy``         in     1      the sampler is reading the stored window
``tile_request``         in     1      sampler read request
``tile_block_x``         in     5      top-left block column
``tile_block_y``         in     6      top-left block row
``tile_accept``          out    1      the request of this cycle is taken
``tile_data_valid``      out    1      three cycles after an accepted request
``tile_data``            out    256    8 x 4 region
``tile0_*``              both   \-     TILE0 functional port, likewise TILE1 to TILE3
``col_*``                both   \-     COL functional port
=======================  =====  =====  ===================================================

Pixels arrive in raster order. Pixels with ``window_x`` above the last
column or ``window_y`` above the last row of WINDOW are dropped. The
window must be at least 8 x 8 pixels, which the WINDOW register
enforces, because a column's state is written back at most five cycles
after it is read.

3  Window ownership
===================

The tile store holds one window. It is free, capturing, computing or
stored, as STATUS shows. The host asks for a capture with CONTROL.ARM.
``window_armed`` rises one cycle after ARMED is set while the store is
free and ``sampler_busy`` is low. The input unit sends a window frame
only when ``window_armed`` was high at its frame start, and drops it
otherwise. Once high, ``window_armed`` stays high until a frame starts,
because the input unit may already have decided to send that frame. A
frame is stored only if ``window_frame_start`` arrives while
``window_armed`` is high, and that frame start clears ARMED and
``window_armed``. A frame that arrives at any other time changes neither
the tile store nor any register.

A frame is complete if the pixel at the last column and last row was
taken before ``window_frame_end``. The finder then drains its pipeline,
computes the results, sets VALID and STORED and keeps the window until
the host writes CONTROL.RELEASE. Because the store is not free while
STORED is set, and ``window_armed`` stays low while ``sampler_busy`` is
high, a window read by the sampler cannot be overwritten, even if the
host arms the next capture while sampling is still in progress.

A frame that ends early leaves the store free and sets SHORT and ARMED
again, so the next window frame is captured without another ARM. The
partly written tile store is not valid. A second frame start during a
capture is ignored.

The results take about 250 cycles after the last pixel for QR, about
200 when three patterns miss the QR triangle, and a few cycles
otherwise (section 9.4).

4  Tile store
=============

4.1  Layout
-----------

A tile word holds a block of 4 x 2 pixels. Pixel (x, y) of the window
lies as follows.

================  ==========================================
Item              Value
================  ==========================================
block             column x[6:2], row y[6:1]
bank              {y[1], x[2]}
word address      {y[6:2], x[6:3]}
byte in word      4 y[0] + x[1:0], at bits [8 byte +: 8]
================  ==========================================

Each pixel is written with a byte write mask, so the two rows of a block
can arrive a line apart. Bytes outside the window keep their previous
contents.

4.2  Read port
--------------

A request names the top-left block (bx, by) of an 8 x 4 region. Pixel
(r, c) of the region is byte 4 (r mod 2) + (c mod 4) of block (bx + c
div 4, by + r div 2) and appears at ``tile_data`` bits [8 (8r + c) +:
8]. Block coordinates wrap at 32 columns and 64 rows. The four blocks
lie in the four banks, so one read of each bank returns the region. The
request is registered and the banks are read in the next cycle. In the
cycle after, the four bank outputs are registered beside the banks on a
gated clock, and ``tile_data`` is then driven from these registers
through the crossbar, together with ``tile_data_valid``. The sampler
registers it. The bank output registers keep the macro's access time
(6.83 ns of the period at the slow corner) and the wire across the die
to the sampler in different cycles.

``tile_accept`` is ``tile_request`` and not a pixel in the finder's
input stage, which writes a bank in the following cycle. At most one
request in two cycles is refused while a window arrives, and none
outside a capture.

5  Binarizer
============

A pixel is dark when it lies at least 20 grey levels below the light
level of its row and either at or below the local mean or at most 20
grey levels above the dark level of its row. The local mean comes from
two running means, a row mean R in 1/16 grey level (12 bits), restarted
at 2048 at the first pixel of each row, and a column mean C in 1/4 grey
level (10 bits) per column, held in COL and started at 512 in row 0. The
light level A and the dark level B of the row are kept in 1/8 grey level
(11 bits each) and both start at 8 p at the first pixel p of each row.
For pixel p the finder computes the items below, with ``>>`` an
arithmetic shift (rounding down).

=================  ============================================================
Item               Value
=================  ============================================================
local mean         t = (R + 4 C) >> 5
dark               p + 20 <= (A >> 3), and p <= t or p <= (B >> 3) + 20
new row mean       R + ((16 p - R) >> 3)
new column mean    C + ((4 p - C) >> 3)
new light level    max(8 p, A - 1)
new dark level     min(8 p, B + 1)
=================  ============================================================

The means and levels use the pixels before p, except that A and B start
at the first pixel of a row itself, which is therefore always light.
Across the modules of a symbol the local mean lies between the light and
dark modules and decides. The light level follows a brighter pixel at
once and otherwise falls by one grey level in eight pixels, so it stays
on the brightest pixels of a noisy light area and follows shading that
darkens a row more slowly. A light area therefore stays light under
noise of up to plus or minus 9 grey levels, although the means settle in
the middle of its noise. In a large dark area, such as the solid edges
of a Data Matrix symbol, the local mean settles on the dark level, and
the pixels stay dark because they lie at most 20 grey levels above the
dark level of the row.

6  Run tracking
===============

A row and each column keep the state below. The row state is in
registers and the column state in COL, one entry per column, read when
the pixel arrives and written back four or five cycles later.

==========  =====  ==========================================================
COL bits    Width  Field
==========  =====  ==========================================================
[0]         1      colour of the open run, 1 dark
[7:1]       7      length of the open run, held at 127
[13:8]      6      most recent completed run, held at 63
[19:14]     6      second run
[25:20]     6      third run
[31:26]     6      fourth run
[37:32]     6      number of runs including the open one, held at 63
[47:38]     10     column mean C
==========  =====  ==========================================================

The first pixel of a row (column) starts the state with one run of one
pixel, completed runs zero and count one. A pixel of the same colour
extends the open run. A pixel of the other colour completes it: the
runs shift by one, the open run becomes the most recent run, a new open
run of one pixel starts and the count rises. A dark run ends when a
light pixel follows it or when the row (column) ends with it.

7  QR finder patterns
=====================

7.1  Row check
--------------

When a dark run r0 ends in a row, it and the four runs before it
(r4 dark, r3 light, r2 dark, r1 light) are tested with T = r0 + r1 +
r2 + r3 + r4.

==============  ==========================================
Run             Condition
==============  ==========================================
r0, r1, r3, r4  T <= 14 r <= 3 T
r2              2 T <= 7 r2 <= 4 T
==============  ==========================================

A passing row gives a hit with centre c = 2 e + 1 - 2 r0 - 2 r1 - r2 in
half pixels, where e is the column of the last dark pixel, and module
estimate E = (9 T + 16) >> 5 in half pixels. The hit joins a queue of
four entries (centre, T, row), and is dropped when the queue is full.

7.2  Column check
-----------------

The head of the queue is tested when the next row reaches column
c >> 1, against the column state read there, which describes the rows
down to the hit's row. The hit is confirmed if the open run is dark,
7 x open run <= 4 T, and the two most recent completed runs each meet
T <= 14 r <= 3 T. The head leaves the queue whether or not it passes.

7.3  Clustering
---------------

Confirmed centres are gathered in six slots. Each holds an anchor
(centre a and row b of its first hit), the first hit's module estimate
Es, the hit count n (held at 63), and sums of centres, rows and T. A
confirmed centre c of row r with its own estimate Eh is confirmed in
the pixel of row y = r + 1 at column c >> 1, and is placed by the rules
below.

=======================  ================================================================
Step                     Rule
=======================  ================================================================
match                    lowest valid slot with abs(c - a) <= Eh, r - b <= 2 Eh and
                         abs(Eh - Es) <= Es >> 2
join                     add centre, row and T to the matched slot, count plus one,
                         unless n is 63
restart                  a matched slot with n = 1 and r - b > 2 starts again from
                         the hit instead
create                   lowest free slot starts from the hit, if no slot matched
replace                  the closed slot that does not lead and is ranked last starts
                         from the hit, if no slot matched and none is free
evict                    at the first pixel of each row, a slot with n < 3 and
                         y - b > Es, or n < Es >> 1 and y - b > 2 Es, is freed,
                         unless it takes the hit of the same pixel
=======================  ================================================================

The match window thus uses the hit's Eh, and the module test compares
Eh with the slot's Es. Eviction and the closed test use the slot's Es.
A slot that starts from a hit takes its centre, row and E as anchor and
Es, with n = 1.

A valid slot is ahead of another when it has more hits, or as many and
a lower index, and a slot leads when fewer than three valid slots are
ahead of it. Among the closed slots that do not lead, the one ranked
last, with fewest hits and the highest index among equals, is replaced,
so a closed pattern with many hits is kept ahead of weaker ones. A slot
is closed when y - b > 2 Es or y - b > n + 1. A pattern gives one hit a
row, so the second bound marks a slot that has missed at least two rows.
The match, the free slot, the leading slots and the closed slots are
taken from the slots as they were before the pixel.

8  Data Matrix edges
====================

The longest dark row run (its length, row, last column and the count of
runs in its last column) and the longest dark column run (length,
column, last row) are kept. A row run replaces the kept one when it is
at least as long, so the lowest of equal edges wins, and a column run
when it is longer, so the leftmost wins.

9  Results
==========

9.1  Choice
-----------

A slot with at least three hits is a pattern, and the pattern count is
their number, at most six. A pattern is strong when twice its hit count
is at least the hit count of the pattern with most hits. The choice
looks for the three finder patterns among all the patterns: each triple
of patterns, in the order of its slot numbers (a < b < c, with a, then
b, then c the slowest to change), is taken through the steps of section
9.2 up to the triangle test, which asks for two nearly equal legs with
a nearly right angle between them at the corner pattern. A triple that
passes gets the key below, and the first triple with the highest key
gives the QR symbol, its slots used in slot order.

A triple is not taken when the Data Matrix edges meet (below) and the
pixel centres x and y of all three patterns lie in their box, from the
column edge's column to the row edge's last column and from the column
edge's first row to the row edge's row. Such patterns lie inside a Data
Matrix symbol. A QR symbol's finder patterns cannot lie in such a box,
since its column edge would have to run dark across the light separator
below the top left pattern.

=====================  ==================================================================
Term                   Value
=====================  ==================================================================
misfit                 abs(Lcf - Lcs) + abs(Lfs - (Lcf + Lcs)), the two terms that the
                       triangle test bounds
score                  (Lcf + Lcs) - 2 misfit, signed
key                    1 when all three patterns are strong, then the score
=====================  ==================================================================

The score favours the largest well-formed triangle. The finder patterns
stand at three corners of the symbol and a false pattern of the data
lies inside it, so a triple with a false pattern has shorter legs or a
larger misfit. Where a false pattern forms as good a triangle with two
finder patterns, as at the fourth corner, the strong bit ranks the
finder pattern above a false one with few hits.

With fewer than three patterns, or no triple that passes the triangle
test, the symbol is Data Matrix if both edges are at least 16 pixels long, the
column edge ends within 3 rows of the row edge's row, and the column
edge's column is within 3 columns of the row edge's first column.
Otherwise no symbol is reported. The pattern count is reported with
every symbology.

9.2  QR geometry
----------------

Divisions give the quotient rounded down, or 2^21 - 1 for a zero
divisor. With slot sums Sx, Sy, ST and count n, the steps are as
follows.

=======================  ==================================================================
Item                     Value
=======================  ==================================================================
centre (1/16 px)         X = 8 Sx / n, Y = 16 Sy / n
module (1/16 px)         M = 16 (ST0 + ST1 + ST2) / (7 (n0 + n1 + n2))
pixel centres            x = X >> 4, y = Y >> 4
sides                    Lij = (xi - xj)^2 + (yi - yj)^2
corner pattern           0 if L12 >= L02 and L12 >= L01, else 1 if L02 >= L01, else 2
triangle test            abs(Lcf - Lcs) <= (Lcf + Lcs) >> 2 and
                         abs(Lfs - (Lcf + Lcs)) <= (Lcf + Lcs) >> 1, with Lcf and Lcs the
                         sides from the corner pattern and Lfs the third side
legs                     first and second are the other two in order, and are swapped
                         when (xf - xc)(ys - yc) - (yf - yc)(xs - xc) < 0
ratio                    4 (Lcf + Lcs) / (((M + 2) >> 2) (span f + span s)),
                         span = max(abs(dx), abs(dy)) of the leg in pixels
size step k              number of values 16, 20, .., 52 not above the ratio
module count             21 + 4 k
push P                   256, 199, 163, 138, 119, 105, 94, 85, 78, 72, 66 for k = 0 .. 10
sum, difference          s = (A + B) >> 4, d = (A - B) >> 4, A and B the legs in 1/16 px
offsets                  ps = (P s) >> 6, pd = (P d) >> 6 (1/16 px)
CORNER0                  C - ps
CORNER1                  F + pd
CORNER2                  F + S - C + ps
CORNER3                  S - pd
=======================  ==================================================================

The span corrects the module estimate, which is taken from horizontal
runs and is too large by 1 / max(abs(cos a), abs(sin a)) for a symbol
turned by a. P is 3.5 x 1024 / (module count - 7) rounded, which pushes
each corner out by 3.5 modules from the finder centres.

9.3  Data Matrix geometry
-------------------------

With left column l and top row t of the column edge, and last column r
and row b of the row edge, the corners are (16 l - 8, 16 t - 8),
(16 r + 8, 16 t - 8), (16 r + 8, 16 b + 8) and (16 l - 8, 16 b + 8).
The module count is the run count of column r, which crosses the
alternating right edge and so counts its modules when the area above
the symbol is light.

9.4  Latency
------------

The QR steps share one signed 10 x 10 multiplier with three register
stages: the selected operands, two partial products (the operand times
the low five and the high five bits of the other), and their sum. Every
step that selects or reads a product therefore takes three cycles. The
divider gives one quotient bit a cycle. The search spends two cycles on
each of the 20 slot triples and 165 more on each triple of patterns,
which takes six divisions (the module size is left out) and the steps
up to the triangle test. The final pass takes the whole geometry on the
chosen triple. The latency counts from the cycle in which the run
pipeline has drained to the cycle in which the results are written.
With t triples of patterns (1, 4, 10 or 20 for 3 to 6 patterns) it is
given in the table below. The most hits and a triple's key take a
register stage each, and the key is judged in the cycle after the
triangle test, which the search spends on the next triple in any case.
The QR figures and the figure for four patterns off the triangle were
measured in the unit bench at 6ee2c4a and again at d65d544, with the
same counts; the other figures follow from the sums.

====================================  ================  ===============================
Result                                Cycles            3, 4, 5 and 6 patterns
====================================  ================  ===============================
QR                                    284 + 165 t       449, 944, 1,934 and 3,584
No triple on the QR triangle          43 + 165 t        208, 703, 1,693 and 3,343
Fewer than three patterns             3
====================================  ================  ===============================

10  Limits
==========

The results are meant to be good for clean windows, and the host
confirms them. Known limits are listed below.

* QR patterns are found reliably from 3 pixels per module. At 2.5
  pixels per module turned by 30 to 60 degrees most windows give no
  symbol. Near 3 pixels per module a finder pattern can collect only
  part of its hits, and the corners beside it can then lie more than
  half a module from the symbol's (section 11).
* Data Matrix edges must lie within a few degrees of the window axes.
  When its edges are not found, a Data Matrix symbol is reported as QR
  if three QR-like patterns in its data pass the triangle test.
* The module count of a Data Matrix symbol is held at 63.
* The light modules of a symbol must lie at least 20 grey levels above
  its dark modules everywhere in the window, or dark modules are
  binarized light. Pixel noise beyond plus or minus 9 grey levels can
  mark pixels of a light area dark.
* Each row starts light, so a symbol needs a light margin at the
  window's left edge, as its quiet zone gives it. A Data Matrix symbol
  whose solid edge lies in the window's first column is not found.

11  Verification
================

The unit bench (``make unit-finder``) drives the 24 windows listed
below, 19 drawn by the model and five from module maps, with random gaps
of two to four cycles between pixels. It compares RESULT, CORNER0 to CORNER3, the dark
bit of every pixel and every region of the read port with the model, and
RESULT's symbology and module count and every corner with the drawn
symbol. A corner must lie within 1.5 modules of the drawn one, or half a
module in the upright windows with false patterns and the module-map
windows. The regions are read
with requests in consecutive cycles and with random idle cycles between
them. The bench also checks that a frame sent while not armed is not
stored, that a stored window blocks arming until it is released and the
sampler is idle, that a short frame sets SHORT and rearms, that pixel
writes refuse sampler requests, and that ``tile_data_valid`` follows an
accepted request by exactly three cycles.

The same target then runs ``geometry_tb.v``, which drives
``finder_geometry`` with slot contents and compares RESULT and the four
corners with the model. In its two cases the chosen triangle lies in
slots 3, 4 and 5, the last of the twenty triples, and in the first these
are the only patterns, so the search finds its one passing triple in its
last step.

==============================================================  ==================
Windows                                                         Noise
==============================================================  ==================
four QR, turned by 0 to 30 degrees                              none
two Data Matrix, 20 x 20 and 24 x 24                            none
QR, 96 x 80 window, turned by 60 degrees                        none
blank, 64 x 48 window                                           none
Data Matrix 16 x 16 at 4 pixels, light 210 and dark 30          plus or minus 8
Data Matrix 10 x 10 and 12 x 12 at 4 pixels                     none
Data Matrix 14 x 14 at 3 pixels                                 plus or minus 4
Data Matrix 18 x 18 at 4 pixels, light 150 and dark 100         none
QR version 3 at 3.5 pixels, turned by 10 degrees                plus or minus 8
four upright QR whose data hold false patterns (version 2       none
at 4 pixels twice, one of them with its outer corner at
pixel (12, 12), light 210, dark 30 and no shading; version 3
at 4 pixels; version 5 at 3 pixels)
Data Matrix 24 x 24 at 3.5 pixels whose data show three         none
false patterns that miss the triangle test
two upright QR from module maps, version 1 at 4.128 pixels      none
and version 2 at 3.239 pixels a module, whose data hold a
dark block with as many hits as a finder pattern (version
1) or one more (version 2)
three upright Data Matrix from module maps, 20 x 20 at          none
4.229, 22 x 22 at 3.637 and 36 x 36 (four data regions) at
3.081 pixels a module, in each of which three weak QR-like
patterns pass the triangle test
==============================================================  ==================

A module-map window (``tests/cases/*.modules``) gives the symbol's
modules, its outer corner (x0, y0) and its pitch p. Pixel (x, y) is dark
(30) when the point (x, y) lies in a dark module, module row
floor((y - y0) / p) and column floor((x - x0) / p), and light (210)
otherwise, with no noise or shading.

Noise is uniform and added to every pixel, and the light and dark levels
are 210 and 40 unless the table gives them. Before writing the cases,
the generator holds the model's results to the drawn symbols (symbology,
module count and every corner within the bench's tolerance) and checks that no
pixel more than one pixel outside the symbol's bounding box is dark. It
then runs a sweep of 40 axis-aligned Data Matrix windows through the
model, window i of size 10 + 2 (i mod 9) at 3 + (i mod 2) pixels a
module, in the six settings below. Every window must be found with its
module count and corners and keep its background light. All 40 are
found in each of the six settings.

=====  =====  ===============================
Light  Dark   Noise
=====  =====  ===============================
210    40     none, plus or minus 1, 4 and 8
145    95     none, plus or minus 8
=====  =====  ===============================

The renderer darkens the light level by up to 20 grey levels towards the
bottom right corner, so the 145 and 95 windows have a contrast of 30
grey levels there.

The model itself is run on clean windows by
``tests/unit/finder/model_sweep.py``, with the results below (run at
2398234's model). A window counts as right when it gives its
symbology, the drawn module count and every corner within half a
module of the drawn one. The first four sets are drawn by the model's renderer at the
window's centre, and only those whose symbol spans at most 124 pixels
are counted. The placed set is drawn as the module-map windows are, each
window with a version of 1 to 4, a pitch of 3 pixels or more and an
outer corner drawn at random so that a quiet zone of four modules lies
inside the window; seeds whose version does not fit at 3 pixels are
left out.

=======================================================  =======  =====
QR windows                                               Count    Right
=======================================================  =======  =====
Versions 2 and 3 at 4 pixels a module, seeds 0 to 59     120      120
Versions 4 and 5 at 3 pixels a module, seeds 0 to 59     120      120
Versions 1 to 5 at 3 to 4.5 pixels a module, seeds 60    700      700
to 109
Versions 1 to 4 at 3, 3.5 and 4 pixels a module, turned  920      920
by -45, -30, -15, 15, 30, 45 and 60 degrees, seeds 0
to 19
Placed: versions 1 to 4, upright, seeds 0 to 5,999       6,000    5,996
=======================================================  =======  =====

Every placed window gives QR with its module count. The four that are
not right have a corner 0.57 to 0.71 modules off: each is version 4 at
3.01 to 3.07 pixels a module, where the top right finder pattern
collects 6 or 7 hits against the 9 or 10 of the others, and its centre
lies off (section 10).

The placed Data Matrix windows are drawn in the same way, with two
modules of margin, from the model's Data Matrix module matrix. Symbols
of 32 and 36 modules have four data regions, each with its own solid
and alternating edges. Of 640 rendered Data Matrix windows (12 to 26
modules at 3 and 4 pixels a module, upright and turned by 3 degrees,
seeds 0 to 19) none is reported as QR.

=======================================================  =======  =====
Placed Data Matrix windows                               Count    Right
=======================================================  =======  =====
10 x 10 to 26 x 26 at 3 to 5 pixels a module (at most    2,700    2,700
4.27 for 26 x 26), seeds 0 to 299
32 x 32 at 3 to 3.6 and 36 x 36 at 3 to 3.2 pixels a     600      600
module, seeds 0 to 299
=======================================================  =======  =====

Altered copies of the RTL were run on the bench of the first eight
windows, which then made 77 checks, and failed as expected. The results
are given in the table below. The last two rows were run on the bench
with consecutive region reads. With requests at least two cycles apart,
as the bench issued them before, the crossbar select alteration passes
every check.

===============================================================  ==============
Alteration                                                       Failed checks
===============================================================  ==============
Multiplier steps cut to two cycles                               25 of 77
Leg terms taken before the picked centres follow a swap          2 of 77
Read port without the bank output registers (two cycles)         11 of 77
Crossbar select taken from the request register, a stage early   9 of 77
===============================================================  ==============

Synthesis with the slow library (``make synth-finder``) gives 14,499
cells (235,900 um2), far above the plan's 4,500, with 2,134 flip-flops
and one clock gate. The bank output registers and their valid and
parity stages account for 259 of the flip-flops, ``finder_slots`` for
476 flip-flops in 3,972 cells, and the binarizer's light and dark levels
for 22 flip-flops and 289 cells.

Register-to-register paths of the synthesized finder are timed with the
slow library after fanout repair without wires, with 250 ps uncertainty
and 5% derate. Before the bank output registers were added, the plain repair,
which leaves some nets of high fanout unbuffered, gave +2.63 ns (the row
hit queue count). The worst slack of the former critical groups is given
below, before and after the geometry multiplier was pipelined.

=================================  ========  ========
Endpoint group                     Before    After
=================================  ========  ========
multiplier product                 +0.50     +4.66
tile read crossbar parity          +1.36     +7.87
leg sum and difference             +1.64     +4.28
corners                            +1.82     +3.77
divider shifter                    +1.94     +4.21
row hit queue entries              +2.51     +5.38
=================================  ========  ========

The timing with every net buffered to a fanout of 16
(``repair_design -pre_placement``) was repeated on the netlist with the
bank output registers and the binarizer's levels, where the worst slack
is +3.64 ns (+3.62 ns without the levels) and the path to the dark bit
has +5.10 ns, and on the netlist with the six slots and the triangle
test, where it is +3.64 ns and the paths through the slot match, rank
and replacement logic have +4.0 ns or more. The netlist with both was
timed only in the chip's flow.

In the sign-off timing of run C (run record "Fanout, reset trees and
the ECO touch-up", section 6), 77 endpoints missed setup on paths from
a TILE macro's read data through the crossbar into the sampler's region
registers, the worst by -0.560 ns (func mode, slow corner). Those paths
now end at the bank output registers, and the crossbar and the wire to
the sampler start from them. Neither part has been timed in a placed
design since.
