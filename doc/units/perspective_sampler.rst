..  ===========================================================================
..  perspective_sampler.rst   Perspective sampler: setup, lanes, fetches, grid
..  ===========================================================================

===================
Perspective sampler
===================

1  Design
=========

The perspective sampler (``perspective_sampler``, ring node 0x05) maps
the four symbol corners onto an N x N module grid with a
square-to-quadrilateral mapping, samples the tile store at the centre of
every module by bilinear interpolation and writes the 8-bit samples into
the grid buffer that the codeword reader hands it. The parameter LANES
(planned 2, 1 to 4 accepted) sets the number of modules sampled per
cycle.

A setup stage turns the corners into mapping coefficients with one
shared multiplier and two sequential dividers. The coefficients are
double-buffered, so the next symbol can be set up while the current one
is sampled. A generator steps the homogeneous coordinates (X, Y, W) of
LANES modules a cycle, each lane forms 1/W and the sample position, a
planner fetches 8 x 4 pixel regions from the tile store ahead of the
interpolators, and a gather register packs the samples into 64-bit grid
words.

The unit is built from the modules below.

==============================  ============  ==============================================
Module                          Instances     Contents
==============================  ============  ==============================================
``perspective_sampler``         1             registers, symbol control, generator, region
                                              registers, clock gates
``sampler_setup``               1             setup sequence, shared multiplier, dividers,
                                              queued coefficient set
``sampler_projection``          LANES         clamp, leading one, normalization, reciprocal,
                                              position
``sampler_reciprocal_table``    LANES         64-entry reciprocal base and slope table
``sampler_planner``             1             fetch planner, issue stage, planner clock gate
``sampler_group_register``      2             planner and skid registers of one position
                                              group
``sampler_interpolator``        LANES         2 x 2 pixel selection, bilinear interpolation
``sampler_gather``              1             gather register, word buffer, grid outputs
==============================  ============  ==============================================

2  Ports
========

Besides the common unit ports of the specification (section 4.1), the
unit has the tile-store read port (section 4.3) and the grid buffer
write port (section 4.4). They are listed below as the unit sees them.

=========================  =====  ======  ================================================
Port                       Dir    Width   Meaning
=========================  =====  ======  ================================================
``setup_clk``              in     1       core clock, group 1 branch, for the setup stage
``planner_clk``            in     1       core clock, group 3 branch, for the fetch planner
``tile_request``           out    1       a region fetch, registered
``tile_block_x``           out    5       block column of the region, registered
``tile_block_y``           out    6       block row of the region, registered
``tile_accept``            in     1       the finder takes the request this cycle
``tile_data_valid``        in     1       region data of the request three cycles back
``tile_data``              in     256     pixel (row r, column c) at [8 (8 r + c) +: 8]
``sampler_busy``           out    1       STATUS.SETUP_BUSY, QUEUED or SAMPLING_BUSY
``grid_free``              in     1       the reader has a free grid buffer
``grid_fill_start``        out    1       one cycle, the sampler takes the free buffer
``grid_write``             out    1       write one grid word, registered
``grid_write_address``     out    9       word address, registered
``grid_write_data``        out    64      module j mod 8 of the word at [8 (j mod 8) +: 8]
``grid_fill_done``         out    1       one cycle after the last grid write
``grid_fill_size``         out    7       N, valid with ``grid_fill_done``
``grid_fill_transpose``    out    1       the walk follows symbol columns, valid with done
=========================  =====  ======  ================================================

Every output except ``reg_read_data`` is driven from a register. The sampler tracks its own
requests and loads a region three cycles after acceptance, only when
``tile_data_valid`` is high in that cycle.

3  Operation
============

3.1  Symbol sequence
--------------------

The host starts a symbol only after the finder has stored the window.
It writes the corners and N, then START (the register table gives the
rules for a START that meets a busy or queued sampler). The setup stage
takes 49 cycles and leaves the coefficients as the queued set.

A queued symbol starts when no symbol is being sampled and ``grid_free``
is high. In the next cycle ``grid_fill_start`` and ``sampler_busy`` are
asserted, and two cycles later the generator issues the first LANES
modules. ``sampler_busy`` is high from the START that begins a setup
until the last started symbol is complete, which tells the finder that
the window is still needed. A released window is therefore never
rearmed while a symbol is in setup or queued. The last grid write
is followed one cycle later by ``grid_fill_done`` together with N and
the transpose flag. A queued symbol can start in the cycle after
``grid_fill_done``.

3.2  Coordinates and corners
----------------------------

Positions are in 1/16 pixel, and pixel (x, y) of the window has its
centre at (16 x, 16 y). Corner 0 is the outer corner of module (0, 0),
corner 1 ends row 0, corner 2 is opposite corner 0 and corner 3 ends
column 0. Module (r, c) is sampled at u = c + 1/2, v = r + 1/2 of the
N x N grid.

3.3  Setup arithmetic
---------------------

All setup values are integers. x0 to x3 and y0 to y3 are the corner
fields, ``>>`` is an arithmetic shift (rounding toward minus infinity)
and N is SIZE.

.. code-block:: text

   dx1 = x1 - x2      dx2 = x3 - x2      dx3 = x0 - x1 + x2 - x3
   dy1 = y1 - y2      dy2 = y3 - y2      dy3 = y0 - y1 + y2 - y3
   D   = dx1 dy2 - dx2 dy1
   g   = div(dx3 dy2 - dx2 dy3, D)
   h   = div(dx1 dy3 - dx3 dy1, D)
   a   = ((x1 - x0) << 8) + ((g x1 + 128) >> 8)
   d   = ((y1 - y0) << 8) + ((g y1 + 128) >> 8)
   b   = ((x3 - x0) << 8) + ((h x3 + 128) >> 8)
   e   = ((y3 - y0) << 8) + ((h y3 + 128) >> 8)
   X0  = ((N x0) << 8) + ((a + b) >> 1)
   Y0  = ((N y0) << 8) + ((d + e) >> 1)
   W0  = (N << 16) + ((g + h) >> 1)

div(p, q) has the magnitude ``floor(|p| 2^16 / |q|)``, saturated at
196,607 when ``|p| >= 3 |q|`` (which includes q = 0), and is negative
when p and q have opposite signs. Zero counts as positive, so div(p, 0)
has the sign of p.

The weight 1 + g u + h v of the unit square takes the values 1, 1 + g,
1 + g + h and 1 + h at corners 0 to 3. These weights are in the ratio of
the areas of the triangles formed by the other three corners (corners 1,
2 and 3 for corner 0, and so on), and in a camera view they are in the
ratio of the depths of the corners. The sampler covers every convex view
whose largest corner weight is less than 4 times its smallest, in any
corner order, which is every view whose far corner lies less than 4
times as deep as its near corner. Each weight then lies between 1/4 and 4 times that of
corner 0, so g and h lie between -3/4 and 3 and are never saturated, and
W lies between N 2^14 and N 2^18 at every module.

A bound on the ratio of opposite edges does not bound g and h. With Ak
the interior angle at corner k and Lij the length of the edge from
corner i to corner j, 1 + g = (L03 sin A3) / (L12 sin A2), so g grows
without limit as corner 2 approaches the line through corners 1 and 3,
while the edges keep their lengths. The corners (24, 1024),
(1623, 2024), (1624, 1024) and (1623, 24), for example, have both ratios
of opposite edges at 1.89 : 1 and g = h = 799. The view through
(10 + 242 u, 10 + 242 v) / (1 + 1.2 u + 1.2 v) pixels, tilted about the
diagonal from corner 1 to corner 3, has opposite edges at 1.30 : 1 and
corner weights of 1, 2.2, 3.4 and 2.2, so it is covered.

The saturation of g and h bounds every other value for any corner
fields. A step such as a is at most 2,047 x 2^8 + 3 x 2,047 x 2^8 in
magnitude. X at module (i, j) is about
``2^8 (x0 (N - j' - i') + j' (1 + g) x1 + i' (1 + h) x3)`` with
j' = j + 1/2 and i' = i + 1/2, at most 2^8 x 63.5 x 4 x 4,094 and below
2^28 with its rounding. W is at most (64 + 127 x 3) 2^16 in magnitude. The products
of the setup stage fit in 30 bits, and its multiplier takes 19-bit and
13-bit operands. Within the covered views W stays below 2^24, so the
upper clamp of section 3.5 acts on other views only, and the
normalizing shift s is 0 to 6. The reciprocal table works on the
normalized mantissa, so R keeps its range of 16,385 to 32,767 for any W.

The formats that result are given in the table below. X and Y are
scaled by the homogeneous W, so they carry N times the range of a
position.

==========  ========  =====  ==========  ==================  ==========================================
Value       Signed    Bits   Fraction    Magnitude below     Meaning
==========  ========  =====  ==========  ==================  ==========================================
x, y        no        11     4           2^11                corners, 1/16 pixel
g, h        yes       19     16          3 x 2^16            perspective terms
a, d        yes       22     12          4 x 2,047 x 2^8     column step of X and Y (8 bits of 1/16 px)
b, e        yes       22     12          4 x 2,047 x 2^8     row step of X and Y
X, Y        yes       29     12          2^28                homogeneous position
W           yes       26     16          445 x 2^16          homogeneous weight
==========  ========  =====  ==========  ==================  ==========================================

Within the covered views, every sample position inside the clamp of
section 3.5 lies less than 1.7 of 1/16 pixel (0.11 pixel) from the
exact mapping of the corner fields. The truncation of x and y
contributes less than 1, the truncation of Xt less than R / 2^18 (0.125),
the reciprocal 0.21, the truncation of g and h 0.25 (2^-16 each, scaled
by up to 4 x 2,047) and the rounding of the steps and start values less
than 0.04.

3.4  Walk order and transpose
-----------------------------

The grid is walked in raster order along whichever symbol axis lies
nearer the image x axis, so that neighbouring modules of one cycle share
a fetch. With

.. code-block:: text

   ux = (x1 - x0) + (x2 - x3)      uy = (y1 - y0) + (y2 - y3)
   vx = (x3 - x0) + (x2 - x1)      vy = (y3 - y0) + (y2 - y1)

the walk is transposed when ``|uy| > |ux|``. A symbol turned by more than
45 degrees is therefore walked down its columns. Walk position (i, j)
is then module (r, c) = (j, i), the inner step is (b, e, h) and the
outer step (a, d, g). Otherwise (i, j) is (r, c), the inner step is
(a, d, g) and the outer step (b, e, h). The samples are stored in walk
order and ``grid_fill_transpose`` is set for a transposed walk, so the
codeword reader swaps rows and columns. At exactly 45 degrees the two
sums can tie, and a tie is not transposed.

The signs of the walk axis in the image (ux and uy, or vx and vy when
transposed) steer the region choice of section 3.6. A component of zero
counts as toward larger x (y).

3.5  Lane arithmetic
--------------------

Walk module k = N i + j goes to lane k mod LANES, and each cycle the
generator issues LANES consecutive modules. The homogeneous coordinates
of (i, j) are exactly

.. code-block:: text

   X = X0 + i Xouter + j Xinner      (and the same for Y and W)

because the lanes add whole steps only. A lane forms the sample position
from them as follows, where m is a 24-bit mantissa with its top bit set
and s the normalizing shift.

.. code-block:: text

   Wc   = min(max(W, 2048), 2^24 - 1)
   s    = 23 - (position of the leading one of Wc)            0 to 12
   m    = Wc << s
   R    = T0[m[22:17]] - ((T1[m[22:17]] * m[16:7]) >> 10)     about 2^38 / m
   Xt   = min(max(X >> (12 - s), 0), 65535)
   x    = min((Xt R) >> 18, 2031)                              and the same for y

The table holds, for segment n (n = 0 to 63) of the mantissa with ends
ma = 2^23 + n 2^17 and mb = ma + 2^17, the values below. T1 is the drop
of 2^38 / m over the segment, and T0 is its start lowered by half of the
chord's largest error, both rounded to the nearest integer, ties up.

.. code-block:: text

   T1[n] = round(2^38 / ma - 2^38 / mb)
   T0[n] = round(2^38 / ma - ((2^38 / ma + 2^38 / mb) / 2 - 2^38 / (ma + 2^16)) / 2)

R is within 2.6 of 2^38 / m over all 2^23 mantissas, a relative error
below 1.0e-4, which moves a position by at most 0.21 of 1/16 pixel at the
far edge of the window. R fits in 15 bits (16,385 to 32,767). The clamp to 2031 keeps the
neighbourhood inside the window, because pixel 127 is then reached with
a weight of 15/16.

With px = x >> 4, fx = x & 15 and the same for y, the sample is

.. code-block:: text

   top    = p(px, py)     (16 - fx) + p(px + 1, py)     fx
   bottom = p(px, py + 1) (16 - fx) + p(px + 1, py + 1) fx
   sample = (top (16 - fy) + bottom fy + 128) >> 8

which is a bilinear interpolation with 1/16 pixel weights, rounded half
up, and lies in 0 to 255.

3.6  Tile fetches
-----------------

A fetch returns the 8 x 4 pixel region whose top-left block is
(bx, by), that is columns 4 bx to 4 bx + 7 and rows 2 by to 2 by + 3. A
module at (px, py) fits the region when px - 4 bx is 0 to 6 and
py - 2 by is 0 to 2. The interpolators read two region registers, and
each module uses register i mod 2 of its walk row i. Within a row, the
register of the row is refreshed by a fetch whenever the next modules no
longer fit. The other register is preloaded with the first region of the
next row, so that the two modules that meet at a row end (for example
modules (r, 56) and (r + 1, 0) with two lanes and N = 57) issue in the
same cycle.

The planner holds one group of modules and the planned contents of both
registers, which equal the contents that the modules will find when
they reach the interpolators. In each cycle it does the following.

1. Each waiting module is tested against the planned region of its own
   register.
2. When every module fits, all of them pass. If the port is then unused
   and a preload is due (below), the preload region is requested.
3. Otherwise T is the register of the first module that does not fit,
   and the region is chosen for the first waiting module that uses T.
   It is requested into T, and the modules pass in walk order up to the
   first one that does not fit its register's region after the request,
   the new region for T and the planned region for the other register.
   The rest wait for the next cycle.

The region for a module at (px, py) leaves the most room ahead of the
walk. With the walk axis signs of section 3.4 it is

.. code-block:: text

   bx = min(px >> 2, 30)          walk toward larger x
   bx = max((px - 3) >> 2, 0)     walk toward smaller x
   by = min(py >> 1, 62)          walk toward larger y
   by = max((py - 1) >> 1, 0)     walk toward smaller y

When the first module (i, 0) of a row passes in cycle t, its position is recorded in
the next cycle, and the preload predicted from it can be requested from
cycle t + 2. From the second row on, the next row's first position is predicted as
twice the last recorded position minus the one before, clamped to 0 to
2031, and a preload of its region into register (i + 1) mod 2 is due
once. It is requested in the first cycle in which every waiting module
belongs to row i and no other fetch is needed. A wrong prediction costs
no correctness, because the planner tests the real positions and
fetches again.

A request leaves from the issue stage, one cycle after the planner's
decision, and its data is loaded into the register three cycles after
it is accepted. While ``tile_accept`` is low the issue stage and the
planner hold, and the modules in the position pipeline stop one cycle
later through a skid register. The finder has priority on the port, but
it is idle while ``sampler_busy`` is high, so a refused request only
costs cycles.

3.7  Grid writes
----------------

Walk module (i, j) is stored in byte j mod 8 of word 8 i + j / 8, so
each walk row uses ceil(N / 8) of its 8 words. The samples of a cycle
enter a 64-bit gather register in walk order. A word is written when
its byte 7 is filled or at a row end, and bytes past the row end are
zero. Words are written in ascending address order.

One group of LANES modules can complete two words at once when it holds
byte 7 of one word and the end of the row within the next three modules
(for example modules (i, 55) and (i, 56) with N = 57). The second word
is then held in a one-word buffer and written in the next cycle. That
cycle never completes a word, because the next word ends at least eight
modules later, so the port is never asked for two writes in a cycle.

4  Timing
=========

The path of one module is given in the table below, in cycles after the
generator issues it. Every stage is one register. Only the planner and
the stages before it can be held.

=========  ===============  =========================================================
Cycle      Stage            Work
=========  ===============  =========================================================
0          generator        (X, Y, W) of the module, issue
1          leading one      clamp W, normalizing shift s
2          normalize        shifts of W, X and Y
3          table            reciprocal table lookup, correction products
4          reciprocal       R
5          product          partial products of Xt R and Yt R
6          position         x, y
7          planner          region tests, fetch decision
8          issue            tile request
9 to 11    tile wait        region data on ``tile_data`` in cycle 11, loaded at its end
12         select           2 x 2 pixels and weights
13         lerp             top and bottom
14         sample           sample
15         gather           grid word
16         write            ``grid_write`` asserted
=========  ===============  =========================================================

sample_cycles counts the cycles from the first issue of a symbol to its
last grid write, both included. Without stalls it is ceil(N^2 / LANES)
+ 16, so 1,641 for N = 57 and two lanes, one cycle more when the last
group completes two words. A stall is a cycle in which the
planner holds back a module.

The specification's limit of 1,650 cycles for a 57 x 57 symbol with two
lanes bounds the workload symbol only (100 pixels wide, turned by 15
degrees, with a tilt of 0.04), which takes 1,641. No bound is given for
every 57 x 57 view in the window. Other views stall the planner more
often. The largest count seen is 1,834 cycles (reference model,
``sample_symbol`` with two lanes) for an untilted square view 89.5
pixels a side, turned by 45 degrees at about 1.57 pixels a module, with
corners (1022, 2033), (9, 1020), (1022, 7) and (2035, 1020) in 1/16
pixel. The same view a fraction of a pixel away, corners (1024, 2028),
(11, 1016), (1024, 3) and (2037, 1016), takes 1,827 cycles with 186
stalls. An axis-aligned symbol at exactly 2.0 pixels a module with its
module centres at px = 4k + 3 takes 1,669 cycles, because two modules 2
pixels apart never fit one region together with the next two, so the
port fetches in every cycle of a row and every second row end needs two
regions (28 stalls).

5  Special cases
================

Corners that do not form a convex quadrilateral, or whose corner weights
differ by 4 : 1 or more (section 3.3), can give saturated g or h, W
values at either clamp and positions clamped to the window. The samples
are then of no use, but every value stays defined and the model
reproduces it. A zero determinant D gives g and h of magnitude 196,607,
each with the sign of its numerator (section 3.3), and four collinear
corners give g = h = 196,607.

A reset clears every register. A symbol in setup, queued or being
sampled is lost, and ``grid_fill_done`` is not sent for it. After reset
the sampler accepts a START in the first cycle.

6  Reference model
==================

The model is ``model/sampler.py``. Its function ``sample_symbol`` takes
a 128 x 128 window, the corners, N and LANES and returns the samples
and grid words as stored, together with sample_cycles for a finder that
never refuses a request. ``render_window`` draws a synthetic window from
an N x N module matrix and ``symbol_corners`` makes the corners of a
turned square with mild perspective.

7  Verification
===============

The unit testbench drives the register port as the host does, models
the tile-store port with its three-cycle latency and checks every grid
write, in order, against the reference model. It is run by ``make
unit-perspective_sampler`` with Icarus Verilog, once for each LANES value
from 1 to 4, over 19 symbols in one run. The symbols are 57 x 57 at 0,
15, 30, 45, 60, 90 and 270 degrees with mild perspective, 21 x 21, 64 x
64 and 8 x 8 symbols, a 57 x 57 symbol during which the port refuses
about one request in four, a 3 : 1 trapezoid (g = 2), three corner sets
that saturate g and h (collinear corners, a 6 : 1 trapezoid and
collinear corners that take X and Y to 0.99 of their range), a view
with corner weights of 1 to 6.8 whose W passes the upper clamp, and
three views of a QR version 1 symbol. Two of the views are drawn
through (10 + 242 u, 10 + 242 v) / (1 + 1.2 u + 1.2 v) pixels, one with
the corners listed from corner 0 and one with the symbol turned by half
a turn and listed from the far corner. The third is drawn through
(10 + 200 u, 10 + 200 v) / (1 + 0.8 u + 0.8 v). Each run also checks the
following.

* The transpose flag and N given with ``grid_fill_done``, and that done
  follows the last write by one cycle.
* SAMPLE_CYCLES against the model for every symbol except the refusing
  one, and the limit of 1,650 cycles for the 15 degree symbol at two
  lanes.
* The setup length of 49 cycles, a START refused while the setup is
  busy, the clear of REFUSED, and a corner write ignored during setup.
* The SIZE clamp, the STATUS value after reset, ``grid_fill_start`` only
  after ``grid_free`` and no tile request outside ``sampler_busy``.
* Setup overlapping the sampling of the previous symbol, and symbols
  queued behind a grid buffer that is not free for up to 100 cycles.
* A reset of two cycles 300 cycles into a symbol, a register write in
  the first cycle after it, the reset values of STATUS and
  SAMPLE_CYCLES, quiet ports until the next START, and a complete symbol
  after it.
* For every symbol within the covered views of section 3.3, g and h
  within one unit of the exact quotients of the corner fields, and every
  lane position within 1.7 of 1/16 pixel of the exact mapping.
* For the QR views, every module on its side of the reader's threshold
  of 128, and all 26 codewords read and the block decoded without error
  by the codeword reader and decoder models from the grid words, which
  the bench has compared with the RTL's.

Before the simulations, the bench runs the model over 400 covered views
in any corner order, half of them with random corners and half with
weights near 4 : 1, and checks g, h and the positions as above and every
value against its format of section 3.3.

Every check passed at all four LANES values. The QR views gave
g = h = 78,755, -23,140 and 52,595, with positions within 1.04, 1.06 and
1.07 of 1/16 pixel of the exact mapping, and the worst position over the
covered symbols is 1.10. The worst position of the model sweep is 1.15,
and 1.19 in a sweep of 4,000 views that was run once outside the bench.
The cycle counts of the
57 x 57 symbols at two lanes, each with a tilt of 0.05, are listed
below. Every figure equals the model's.

=======  ======  =========  =============  ======
Angle    Side    Transpose  sample_cycles  Stalls
=======  ======  =========  =============  ======
0        116     no         1,661          20
15       98      no         1,641          0
30       86      no         1,642          1
45       82      no         1,669          28
60       86      yes        1,641          0
90       116     yes        1,648          7
270      116     yes        1,647          6
=======  ======  =========  =============  ======

The 15 degree symbol takes 1,641 cycles. The 45 degree one takes more
(section 4), because the two modules of a cycle often span more than
the four rows of a region. With other lane counts the 57 x 57 symbols take
3,265 cycles at one lane, 1,194 to 1,665 at three and 1,282 to 1,654 at
four, because three and four modules a cycle more often need two
regions.

The bench was seen to fail on seven altered copies of the RTL, listed
in the table below. All but the first two were run at two lanes, and
their figure counts every error line of the bench, mismatching words
and cycle counts together. The region row is the sampler as it was
before the finder registered the bank outputs, which loads the region
one cycle before the data arrives. The last three rows were run with the
19 symbols of the present bench, the others with fewer.

=============================================================  =====================
Alteration                                                     Result
=============================================================  =====================
Interpolation rounding constant 127 instead of 128             832 mismatching words
Planner accepts a neighbourhood one column past the region     1,245 mismatching words
Planner ignores the precomputed fit in the new region          214 errors
Region loaded two cycles after acceptance                      5,033 errors
Dividers never saturate                                        773 errors
Dividers saturate at 262,143 instead of 196,607                774 errors
W not clamped above                                            265 errors
=============================================================  =====================

8  Implementation
=================

8.1  Synthesis and timing
-------------------------

``make synth-perspective_sampler`` synthesizes the unit at LANES = 2
with Yosys onto the slow-corner library and times it with OpenROAD at
8.695 ns with 250 ps of uncertainty. High-fanout nets are buffered
first, and the gates on failing paths are then sized and cloned toward
a 1 ns margin. No placement is done and wires add only their load
model, so the figures are estimates. The first placement of the whole
chip cost about 2 to 2.5 ns of wire delay on the planner's paths, so
every register path of the unit must keep at least 2.0 ns of slack
after buffering. The figures of the synthesized unit are given in the
table below. The planner clock gate's enable slack was measured before
the region wait grew to three cycles and was not measured again, since
``timing.tcl`` does not report it.

=================================  ==================
Figure                             Value
=================================  ==================
Cells after synthesis              26,832
Flip-flops                         3,811
Clock gates                        5
Cell area after buffering          422,824 um2
Worst setup slack, buffered        +1.98 ns
Planner clock gate enable slack    +4.31 ns
=================================  ==================

The three-cycle region wait adds 54 flip-flops to the 3,671 that the
same synthesis gives for the two-cycle wait. They are the third load
stage and one more wait stage in each interpolator.

Sizing finds no path below its 1 ns target, so the buffered figures are
final. The worst path is the 29-bit row adder of ``row_x``, which misses
the 2.0 ns margin by 0.02 ns (section 8.3). The clock gate of the
planner data is checked against an ideal clock here. In the placed chip
its enable loses the insertion delay of the gated branch.

``timing.tcl`` clocks only ``clk``, so the registers on ``setup_clk``
and ``planner_clk`` are left untimed. A run on the same netlist with
both ports also clocked at 8.695 ns, made outside the make target, gave
+1.92 ns for the setup stage, at the load of the dividers from the
negated numerator. Its worst path into the planner, from a lane's valid
flag into the skid register, had +1.44 ns, because the buffering left
the register's 104-load enable net unbuffered.

8.2  Path structure
-------------------

The decision and coordinate paths are kept short as follows. None of
these measures moves a module by a cycle, so the model, the cycle
counts of section 7 and the 49-cycle setup are unchanged.

* The planner forms, for every arriving module, the region it would
  request and whether that region also holds each other module of its
  group. These terms are registered with the group, so the decision
  only selects among flags. Region tests compare block fields for
  equality instead of subtracting.
* The planner data registers run on their own gated clock, enabled by
  the load decision. The decision then drives one clock gate instead of
  about a hundred multiplexer inputs.
* Each lane holds its next coordinate step in a register, chosen a
  cycle early from the wrap flag. The row start adds its first outer
  step in the PREPARE cycle.
* Each interpolator decodes its row and column choice into one-hot
  select registers. It also delivers each sample with registered flags
  for the first module of a grid word, the byte it fills and the word's
  completion, all zero for an empty lane. The gather register works
  from those flags only.
* A lane that wraps in one cycle cannot wrap in the next, because N is
  at least 8 and at least twice LANES. The next wrap is therefore
  tested on the column two steps ahead without wrapping it first.
* The projection forms the reciprocal's correction as two 9 x 5
  products in the table stage, and the products Xt R and Yt R as three
  16 x 5 products each, summed in the position stage. The right shift
  of X and Y is registered with the leading one.
* The setup multiplier keeps three partial products for one step, so a
  product is ready three steps after its operands are chosen, and the
  coefficient operands are chosen one step earlier to match. g and h
  have a non-restoring divider each, which share the numerator and
  divisor registers and the negation, so no multiplexer stands in a
  divider's path. The coefficient sums and the walk terms are registered
  before the steps that store them.

8.3  Results
------------

The slack after buffering of the ten endpoints that were worst before
the restructuring is compared below with the slack of the same
registers after it.

=================================  ==========  ==========
Endpoint register                  Before      After
=================================  ==========  ==========
``lanes[1].x``                     +0.15 ns    +2.44 ns
``lanes[0].x``                     +0.19 ns    +2.31 ns
``u_planner.plan_x``               +0.19 ns    +7.17 ns
``u_planner.plan_y``               +0.19 ns    +7.18 ns
``u_planner.plan_row``             +0.19 ns    +7.17 ns
``u_planner.plan_column``          +0.19 ns    +7.17 ns
``lanes[0].y``                     +0.27 ns    +2.31 ns
``u_planner.pending_x``            +0.31 ns    +6.05 ns
``u_planner.pending_y``            +0.31 ns    +6.05 ns
``u_planner.pending_row``          +0.31 ns    +6.08 ns
=================================  ==========  ==========

The ten worst pairs of registers of ``make synth-perspective_sampler``
are listed below. Projection registers are named within
``lanes[k].u_projection`` of the lane given. The gather's worst endpoint
is ``grid_last`` at +3.96 ns.

======  ====  ==============================================  ========
Rank    Lane  Startpoint to endpoint                          Slack
======  ====  ==============================================  ========
1       none  ``row_x`` to ``row_x``                          +1.98 ns
2       1     ``recip_value`` to ``product_x_high``           +2.16 ns
3       1     ``row_x`` to ``lanes[1].x``                     +2.22 ns
4       0     ``recip_value`` to ``product_y_middle``         +2.24 ns
5       0     ``recip_value`` to ``product_x_middle``         +2.24 ns
6       1     ``recip_value`` to ``product_x_middle``         +2.25 ns
7       1     ``recip_value`` to ``product_y_middle``         +2.25 ns
8       none  ``row_y`` to ``row_y``                          +2.26 ns
9       0     ``lanes[0].step_x`` to ``lanes[0].x``           +2.27 ns
10      0     ``norm_mantissa`` to ``table_correction_high``  +2.36 ns
======  ====  ==============================================  ========

The remaining margin lies in the multipliers of the projection stages
and in the 29-bit coordinate adders of the generator. Yosys maps both
with ripple-carry chains, and the slack of these paths moves with the
mapping of unrelated logic, by up to 0.75 ns for the ``row_x`` adder.

The cell count is about three times the planned 8,000. The largest
parts are the two projection pipelines, the two interpolators (mostly
the selection of four pixels from the region registers), the setup
stage and the two 256-bit region registers. Gate-level simulation and a
bench on the kit SRAM models of the tile store were not run.
