..  ===========================================================================
..  texture_locator.rst   Texture locator: gradients, histograms, regions
..  ===========================================================================

===============
Texture locator
===============

1  Design
=========

The texture locator (``texture_locator``, ring node 0x03) finds the
parts of a location-mode frame that look like a 2D symbol. It takes the
3 x 3 windows of the input unit, computes the Sobel gradient of each
centre pixel and adds a weight of 0 to 3 to one of eight direction bins
of the pixel's 8 x 8 cell. The bins of one cell row live in HIST, one
64-bit entry per cell. When a cell row is complete each cell is scored,
and a cell that is strong in two orthogonal directions joins a region
table of 16 bounding boxes, which the host reads over the ring.

The locator is built from four modules.

=========================  ================================================
Module                     Contents
=========================  ================================================
``locator_gradient``       Sobel gradient, direction bin and weight pipeline
``locator_histogram``      row sums, HIST read-modify-write, cell scores
``locator_region_table``   16 regions, merge of candidate cells
``texture_locator``        frame control and registers
=========================  ================================================

2  Ports
========

Besides the common unit ports of the specification (section 4.1) and the
functional port of HIST (section 4.2, ``hist_*``), the locator takes the
``locator_*`` window of the input unit (input unit, section 7) as inputs.

3  Gradient, direction and weight
=================================

For the window p (row r, column c, row 0 at the top) the gradients are

.. code-block:: text

   gx = (p[0][2] + 2 p[1][2] + p[2][2]) - (p[0][0] + 2 p[1][0] + p[2][0])
   gy = (p[2][0] + 2 p[2][1] + p[2][2]) - (p[0][0] + 2 p[0][1] + p[0][2])

so gx is positive when the right side is brighter and gy when the bottom
is brighter, and ``|gx|`` and ``|gy|`` are at most 4092. The magnitude
is ``m = |gx| + |gy|``.
The direction is quantized without division, with tan(22.5 degrees)
taken as 53 / 128.

====================================  =============================================
Condition                             Bin
====================================  =============================================
``128 |gy| < 53 |gx|``                0 if gx >= 0, else 4
``128 |gx| < 53 |gy|``                2 if gy >= 0, else 6
otherwise                             1, 3, 5, 7 for (gx >= 0, gy >= 0),
                                      (gx < 0, gy >= 0), (gx < 0, gy < 0),
                                      (gx >= 0, gy < 0)
====================================  =============================================

Bin k is centred on k x 45 degrees, measured from the x axis toward the
y axis, which points down the frame. The weight is
(m >= MAGNITUDE_LOW) + 2 (m >= MAGNITUDE_HIGH), so it is 0 to 3 and a
cell's bin is at most 64 x 3 = 192. The thresholds keep one high-contrast
edge pixel from filling a bin, which a raw magnitude would do (a 400 LSB
step gives m = 1600).

The centre pixels are those with 1 <= x <= W - 2 and 1 <= y <= H - 2 of a
W x H frame. The first and last rows and columns have no gradient and add
nothing. Cell (cx, cy) holds the centres with x / 8 = cx and y / 8 = cy,
so the cells on the frame border hold fewer than 64 of them.

4  Histograms
=============

The weights of the centres of one cell within one row are summed in
registers. The sums are handed on (a flush) after the centre with
x mod 8 = 7 and after the last window of the row. A flush updates HIST
entry cx, which holds bin k of the cell at bits [8k +: 8] for the
current cell row. A 1280-pixel row uses entries 0 to 159.

HIST holds sums only for the cells that the current cell row has
reached. The locator keeps this as a count N, with the cells 0 to N - 1
valid. A flush of cell cx in row y proceeds as follows.

1. If cx < N, entry cx is read and the row sums are added to it.
   Otherwise the row sums alone are used, so stale contents after a reset
   or an early frame end are never added.
2. If y mod 8 < 7 the result is written to entry cx and
   N becomes max(N, cx + 1).
3. If y mod 8 = 7 the result is scored (section 5) and not written.

N is cleared at a frame start, after the line end of a row with
y mod 8 = 7, and after the frame end. A flush holds HIST for five cycles
and one more flush can wait behind it. Flushes come at most once every
16 cycles within a row, and the line-end flush at least two cycles after
the one before it, so no flush is ever lost.

At the frame end the cell row that is still open (N > 0) is scored as
well: entries 0 to N - 1 are read and scored in order. Note that in a
960-row frame this is the bottom cell row (rows 952 to 958), and in a
frame whose height is a multiple of 8 it is always the bottom row.

5  Cell score
=============

With bins b0 to b7 of a cell, the orientation sums are o_k = b_k +
b_(k+4) for k = 0 to 3, which merge both polarities of an edge. The
score is

.. code-block:: text

   score = max(min(o0, o2), min(o1, o3))

which is high only when the cell has edges in two orthogonal directions,
as the modules of a QR or Data Matrix symbol have, axis-aligned (o0, o2)
or turned by about 45 degrees (o1, o3). A straight line or a 1D bar code
gives edges in one direction only and a low score. The score is at most
96. A cell is a candidate when score >= SCORE_MIN.

6  Region table
===============

Cells are scored in raster order, cell row by cell row and from left to
right within a row. The table holds up to 16 regions, each a bounding
box (x0, x1, y0, y1) in cells and a score. A candidate cell (cx, cy)
with score s touches region i when

.. code-block:: text

   x0 - 1 <= cx <= x1 + 1   and   y0 - 1 <= cy <= y1 + 1

1. If it touches one or more regions, it joins the region with the
   lowest index. The box grows to include the cell, and s is added to the
   region's score, which saturates at 65535. Regions are never merged
   with each other.
2. Otherwise, if fewer than 16 regions are in use, it opens region n (n
   being the number in use) with the box of the cell and score s.
3. Otherwise the cell is lost and STATUS.full is set.

Every candidate, lost or not, increments CANDIDATES. Because cells arrive
in raster order a region's y0 never changes and its y1 is always at most
cy, so the RTL compares cy with y1 only. The model applies the full rule.

7  Frames
=========

A frame is processed only if it starts while the locator is idle. Its
start clears the table, STATUS.full, STATUS.early, CANDIDATES and N, and
the locator stays busy through the frame and until every cell of its
frame end has been scored and entered in the table. STATUS.done is then
set and STATUS.early records whether the input unit ended the frame
early. The table stays as it is, and frames that start while the
locator is busy or done are skipped and counted in SKIPPED_FRAMES, until
the host clears STATUS.done. This holds the table for the host while the
input unit sends the next frames in window mode.

An early frame end is treated like a normal one. The table then holds
the regions of the rows that arrived.

8  Verification
===============

The reference model is ``model/texture_locator.py``. It takes the
locator events of the input unit model, keeps HIST as the RTL does and
gives the region table, the status and the counters. The bench in
``tests/unit/texture_locator`` (``make unit-texture_locator``) runs the
input unit and the locator RTL together from the sensor bus, with the
PDK's SRAM models for LB0, LB1 and HIST, at 50 MHz and 115 MHz, in
Verilator. After each frame it reads all 48 register addresses and
compares them with the model. The run ``frames`` holds frames 0 to 7
below, and the run ``full`` holds one sensor frame. Frames 0 to 5 also
pass in Icarus.

=====  ========================================================================  ======
Frame  Checks                                                                    Result
=====  ========================================================================  ======
0      256 x 64, an 11 x 11 module code block beside a thin dark line. The       pass
       regions lie inside the code block and none covers the line
1      42 rows of 64 with the last line cut by the frame end: STATUS.early, and  pass
       the open cell row scored by the frame end pass
2      a frame while STATUS.done is still set: skipped, table kept               pass
3      a full frame after the early end, code block and line elsewhere           pass
4      20 separate checkerboard cells: 16 regions, STATUS.full                   pass
5      1280 x 20 with other thresholds: cells 150 to 159 and 0 to 1, the bottom  pass
       cell row scored at the frame end
6      a core soft reset of one ``clk`` cycle in mid-frame: every register at    pass
       its reset value
7      a clean frame after the reset, checked against a model whose HIST is      pass
       unknown, so that any read of stale sums fails
full   1280 x 960 with two code blocks, two lines and a strong cell at (159,     pass
       119): five regions, none on a line, the corner cell from the frame end
       pass
=====  ========================================================================  ======

The bench (``frames``, in Icarus) was seen to fail on each of the
broken copies below.

=================================================  ==========================================
Change                                             Failure seen
=================================================  ==========================================
HIST read when cx = N (stale sums added)           frame 0 status and candidates
tan(22.5 degrees) taken as 54 / 128                frame 5 candidates
no touch within the same cell row                  frame 0 regions
no frame end pass                                  frame 5 regions
=================================================  ==========================================

Synthesis with Yosys and the slow (1.08 V, 125 C) library, followed by
fanout repair in OpenROAD without placement and an OpenSTA check at
8.695 ns, gives the figures below, which are estimates like those of the
input unit. In a synthesis that keeps the hierarchy the region table is
3,451 of 6,851 cells, since its 16 entries alone hold 736 flip-flops.
The locator is therefore above the plan's estimate of 4,500 cells.

===========================  ==========
Figure                       Value
===========================  ==========
Cells                        6,918
Area                         129,523 um2
Flip-flops                   1,528
Worst slack, ``clk``         1.31 ns
===========================  ==========

Not run: gate-level simulation.
