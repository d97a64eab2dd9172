..  ===========================================================================
..  2026-12-25-metal2-channel-fill.rst   Metal2 density and channel fill
..  ===========================================================================

===========================================
2026-12-25  Metal2 density and channel fill
===========================================

1  Cause
========

The GDS of the flow of ff6674d failed M2Fil.h (at least 25% Metal2 with
fill in every 800 um window) in seven windows in the middle of the die,
by the GDS stage's own density run, as sign-off's drc had on run C's GDS
with the same fill. Its Metal2 was
measured on the deck's window grid (800 um windows at a 400 um step from
the die corner) and split by the cell that draws it. The table below gives
each part as a share of the window, with the windows by their lower left
corner in die coordinates. Vias overlap the wires that they land on, so
the parts add up to slightly more than the total.

============  ======  =====  ======  ======  ======  =====  ======  ===========
Window (um)   Memory  Cells  Wires   Signal  Supply  Fill   Total   Memory area
                                     vias    vias
============  ======  =====  ======  ======  ======  =====  ======  ===========
(1200, 400)   5.29%   0.00%  10.50%  0.97%   0.48%   5.85%  22.33%  14.23%
(1200, 800)   6.11%   0.00%  10.40%  0.94%   0.47%   5.50%  22.69%  16.10%
(1600, 400)   5.07%   0.00%  10.17%  0.96%   0.48%   6.96%  22.88%  13.57%
(800, 400)    6.38%   0.00%  9.80%   0.91%   0.46%   6.50%  23.34%  17.05%
(1600, 800)   7.68%   0.00%  9.61%   0.88%   0.45%   5.69%  23.63%  20.10%
(1200, 1600)  8.62%   0.00%  9.75%   0.86%   0.43%   5.28%  24.26%  22.65%
(1200, 1200)  8.61%   0.00%  9.31%   0.84%   0.43%   6.11%  24.64%  22.65%
============  ======  =====  ======  ======  ======  =====  ======  ===========

The memories hold 37.2% to 38.2% Metal2 over their own area. The kit's
standard cells draw no Metal2, and the supply grid has Metal2 only in the
pads of its via stacks under the TopMetal1 straps.

The free room was then measured in the three worst windows. Free means
outside the memories, at least 0.45 um from every Metal2 shape and 1 um
from TRANS, and wide enough for a 1 um square. Left means free and also
0.42 um from the fill that the arrays placed. These windows hold no TRANS
and no Metal2 fill blockage.

=================================  ============  ============  ============
Share of the window                (1200, 400)   (1200, 800)   (1600, 400)
=================================  ============  ============  ============
Free at 0.45 um from wires         27.14%        26.09%        29.31%
Free at 0.42 um from wires         28.13%        27.05%        30.30%
Fill placed by the arrays          5.85%         5.50%         6.96%
Left after the arrays              12.80%        12.48%        12.74%
Free inside the memories           0.24%         0.29%         0.22%
=================================  ============  ============  ============

After the arrays, twice as much room as they filled was left. A fill
array takes one origin for each free polygon, and the channels between
Metal2 routing tracks do not line up with it. The spacing to wires costs
about one point, and the memories would offer almost no room even if
fill were allowed inside them. Metal2 that the design owns, such as
supply stripes, was therefore not tried.

2  Fix
======

The GDS stage's fill now ends Metal2 with a channel step (floorplan
document, section 8.7). The room left after the arrays is opened to
1 um, cut on a 5.45 um grid, split into slabs and filled with the
largest slabs that keep 0.45 um from each other. The first version
inserted the opened pieces themselves. The density deck passed on it
(Metal2 42.94% over the die), but the kit's maximal deck found errors
where two pieces met at a corner and formed a neck or a notch across the
diagonal:

::

    Rule M2Fil.a1: 1693 error(s)
    Rule M2Fil.b: 1195 error(s)
    Rule M2Fil.d: 0 error(s)

The slabs replaced the pieces.

3  Results
==========

The snapshot GDS of ff6674d was stripped of the project's fill and
filled again by this change's fill script alone, in 25 minutes at one
thread. The arrays placed exactly the snapshot's shape counts on every
layer (on Metal2 303,868 squares, 34,446 bars and 110,032 small squares),
and the channel step kept 93,359 of 222,473 slabs. The table below gives
Metal2 with fill in the seven windows.

============  ==========  ==========  ==========  ==========
Window (um)   Fill        Total       Fill        Total
              before      before      after       after
============  ==========  ==========  ==========  ==========
(1200, 400)   5.85%       22.33%      12.80%      29.28%
(1200, 800)   5.50%       22.69%      12.27%      29.45%
(1600, 400)   6.96%       22.88%      13.89%      29.82%
(800, 400)    6.50%       23.34%      13.01%      29.86%
(1600, 800)   5.69%       23.63%      12.33%      30.27%
(1200, 1600)  5.28%       24.26%      11.37%      30.35%
(1200, 1200)  6.11%       24.64%      12.08%      30.62%
============  ==========  ==========  ==========  ==========

The GDS stage's density run (``gds_density.py``, the kit's density deck
at four threads, 28 minutes) found no marker on the refilled GDS:

::

    Metal2       42.09%  35.00  60.00
    Metal3       46.28%  35.00  60.00
    rule        markers
    total             0

The kit's Metal2 fill rules were run on the same GDS. The maximal deck's
rules ran from a scratch deck of the kit's file, its header and helpers
with only the M2Fil block, at four threads. The metalnfiller table ran
through the kit's runner at its default of 15 threads. Each was first
seen to fail on a small bad layout: a 0.8 um fill square, fill 0.3 um
apart and fill 0.5 um from TRANS for the maximal deck's rules, and fill
0.3 um from a wire and a 6 um fill bar for the metalnfiller table.

==============================================  ==========  ========
Deck and rules                                  Errors      Time
==============================================  ==========  ========
``sg13g2_maximal.drc``, M2Fil.a1, b and d       0           42 s
``run_drc.py``, table metalnfiller (MxFil.c     0           332 s
and MxFil.a2, Metal1 to Metal5)
``run_drc.py``, table offgrid, every layer      8,704       2,081 s
==============================================  ==========  ========

The offgrid table ran at four threads and was first seen to fail on a
fill square 1 nm off the grid (metal2_filler_Offgrid). On the refilled
GDS it flagged only metal1_pin_Offgrid, 8,704 markers on Metal1 pin
shapes, all inside the SRAM macros (2,560 in the macro cells and 6,144
at their placements), and no fill of any layer. The snapshot GDS
was not run through this table, so it is not known whether sign-off's
drc, which did not report these pins, leaves the table out.

Every channel shape is a rectangle on the 5 nm grid, 1 to 5 um on a
side, by a count over the cell's shapes. Metal2 over the die rose from
38.5% to 42.1%, within the 60% maximum (M2.k). Metal3, which takes no
channel step, comes closest to its window minimum, at 25.6% in the
(1200, 400) window of the snapshot GDS.

4  Not run
==========

No flow stage ran, and the full flow has not yet written a GDS with this
fill. Sign-off's drc and lvs were not run on the refilled GDS.
