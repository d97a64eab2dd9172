..  ===========================================================================
..  2026-12-28-finder-datamatrix.rst   Finder choice and Data Matrix, new layout
..  ===========================================================================

======================================================================
2026-12-28  Finder choice inside Data Matrix symbols, and a new layout
======================================================================

1  Cause
========

Three clean, upright Data Matrix windows drawn from module maps (dark
30, light 210, no noise or shading) read as QR at ff93bef, in the model
and in the RTL alike. The RTL of 1c2a00e, before the choice over every
triple, read all three as Data Matrix with their module counts.

============================  ==============  ========================================
Window                        RESULT          Patterns at the end of the window
============================  ==============  ========================================
20 x 20 at 4.229 px, outer    0x00001541      four, 9, 4, 4 and 4 hits; slots 0, 2
corner (15.5, 30.4)           (QR, 21)        and 3 pass the triangle test
22 x 22 at 3.637 px, outer    0x00001541      four, 4, 4, 3 and 4 hits
corner (16.5, 37.2)           (QR, 21)
36 x 36 at 3.081 px, four     0x00001951      five, 4, 3, 3, 3 and 3 hits
data regions, outer corner    (QR, 25)
(8.1, 10.1)
============================  ==============  ========================================

A slot with three hits is a pattern, and the solid edges and the data
of a Data Matrix symbol give several patterns of three or four hits.
The choice of ff93bef takes every triple of patterns through the
triangle test, up to 20 of them, where 1c2a00e judged only the three
leading slots, so a triple of such patterns passes far more often. The
Data Matrix test was reached only when no triple passed. The strong bit
does not separate them, since all patterns of such a window are about
equally weak.

Before the mend, a per-pattern threshold on hits against the module
estimate was measured on the model and set aside. Over 7,860 QR windows
(the sets of Finder section 11 and 6,000 placed windows) the finder
patterns' hits ran from 0.625 to 1.9 times their first hit's module
estimate Es in half pixels, the low end at 30 to 60 degrees, while the
false patterns of 5,584 placed Data Matrix windows ran from 0.125 to
1.75 times Es, most of them 0.25 to 0.75. No threshold separates the two
without losing turned QR symbols.

2  Mend
=======

Commit 2398234, in the model, the RTL and Finder sections 9.1 and 10:
a triple is not taken when the Data Matrix edges meet and the pixel
centres of all three patterns lie in the box that the edges give, from
the column edge's column to the row edge's last column and from its
first row to the row edge's row. Such patterns lie inside the Data
Matrix symbol. The finder patterns of an upright QR symbol cannot lie
in such a box, since its column edge would have to run dark across the
light separator below the top left pattern.

In ``finder_geometry`` the test is twelve 7-bit compares of the three
registered centres against the edges, ANDed with the registered edge
match into a flag that is registered again and read with the triangle
test in NEXT. The centres hold from SIDE0 to NEXT, so the latency of
section 9.4 is unchanged. The model's ``datamatrix_box`` gives the box
to both the choice and the Data Matrix corners.

3  Checks
=========

The three windows are module maps in tests/cases, added to the unit
bench with a corner tolerance of half a module. The bench's Data Matrix
sweep no longer lets a window pass as QR.

==============================================  ==================================================
Check                                           Result
==============================================  ==================================================
unit bench (``make unit-finder``), 24 windows   276 passed, 0 failed at 2398234; the RTL of ff93bef
                                                with the same cases: 255 passed, 21 failed, the
                                                7 checks of each new window (RESULT 0x1541,
                                                0x1541 and 0x1951)
geometry bench                                  24 passed, 0 failed
the two QR windows of the choice repair         right, as before (unit bench)
``make bench`` (top-level bench)                17 of 17 items, 88 s
``make bench-vectors``                          no case file changed
==============================================  ==================================================

``tests/unit/finder/model_sweep.py`` was run on the models of ff93bef
and 2398234, with two sets of placed Data Matrix windows that 2398234
adds to it:

=======================================================  =======  ================  ==============
Set                                                      Count    Right at ff93bef  Right at
                                                                                    2398234
=======================================================  =======  ================  ==============
QR, the four rendered sets                               1,860    1,860             1,860
QR, placed, versions 1 to 4                              6,000    5,996             5,996
Data Matrix, placed, 10 x 10 to 26 x 26 at 3 to 5 px     2,700    2,684 (16 as QR)  2,700
Data Matrix, placed, 32 x 32 and 36 x 36, four regions   600      529 (71 as QR)    600
Data Matrix, rendered, upright and turned by 3 degrees   640      1 as QR           none as QR
=======================================================  =======  ================  ==============

A script outside the repository compared the outcome of each of 7,860
QR and 5,584 placed Data Matrix windows at the two models, case by
case: no QR window changed, and 120 Data Matrix windows went from QR to
right, none the other way.

Not run: the 1c2a00e model on the placed sets, since it has no
point-sampled renderer; a Data Matrix symbol turned by more than a few
degrees, whose edges the finder does not find (section 10).
