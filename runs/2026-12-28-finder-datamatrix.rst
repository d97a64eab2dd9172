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

4  make signoff of b207124
==========================

A whole ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_RECORD=split`` ran in a clean clone from synthesis at 2398234,
whose RTL is that of this mend. The clone was brought to b207124 at
07:11, during the ECO stage; the commits between change the GDS fill
(Metal5 channel step, 28cf00a), the pending list, documents and the
model sweep, none of them an input of a stage before the GDS stream, so
the run is b207124's by content. Figures from the flow's logs, with
those of a41d067 (runs/2026-12-27-finder-choice.rst, section 4.4) in
brackets:

=======================  ===============================================================
Stage                    Figures
=======================  ===============================================================
synthesis to placement   04:31 to 04:48; setup -0.796 ns after repair at
                         ``u_input.u_capture.data_q[7]`` with ideal clocks (-0.820 ns)
clock tree               -0.245 ns at ``u_reader.u_position.module_mask`` after the
                         tree stage's repair
global route             repair to -0.912 ns, then -0.840 ns after the CUGR route, at
                         ``module_mask``; CUGR wire overflow 9 (10)
detailed route           0 violations, 05:07 to 05:54 (50 minutes)
ECO repair after route   -0.377 ns before, -0.398 ns after; 19 pins over their limits,
                         11 drivers buffered (-0.326, -0.243 ns)
ECO setup, two rounds    6 useful-skew buffers, three levels at ``module_mask``, and
                         repair from -0.477 to +0.081 ns estimated in the first; none
                         in the second, +0.081 ns
memory clock step        11 buffers; GRID1 0.040 ns short of the window with buf_4
clock window step        113 levels on 111 nets, clk 2.767 to 3.325 ns (0.557 ns)
                         before the route (340 levels on 311 nets, 0.614 ns)
touch-up rounds          no pin over a limit and no memory pin over its antenna ratio
                         after any reroute; 0 route violations in every reroute
ECO check                passed: no pin over a limit, no antenna net, no route marker;
                         slow setup +0.081 ns, slow hold +0.078 ns, fast hold +0.034 ns
                         (+0.108, +0.034, -0.010 ns)
=======================  ===============================================================

The ECO stage ended at 07:35, three hours after synthesis started, with
no stop of make.

The GDS stage ran from 07:35 to 08:13 with the Metal5 channel fill: the
fill wrote 733,506 Metal5 shapes, and the density step found no marker,
with Metal5 at 52.63% over the die against the 35% to 60% of the kit's
global rules. Sign-off started at 08:13.

.. image:: 2026-12-28-finder-datamatrix.png
   :width: 600

The picture is the filled GDS of this run, drawn by
``flow/scripts/gds_picture.py``.

5  Sign-off of b207124
======================

Sign-off started at 08:13 on the GDS of 08:13, with the two variants'
whole runs and the partial shift run side by side at four threads each,
as in the run of a41d067. The partial run passed its eight checks and
wrote the shift variant's figures to runs/signoff.csv. The figures
below are from the checks that had ended at 09:50; LVS and the record
check of both variants, and the mutants check of the func variant, had
not ended then.

==================  =============================================================
Check               Figures (func variant unless named)
==================  =============================================================
drc                 3 of 3 items, 3,753 s; no Metal5 density window below 25%
slack               78 of 78. Func and mbist setup +0.101 ns at the slow corner
                    on the sensor bus (``pix_data[6]`` to ``data_q[6]``); the
                    worst core path +0.257 ns (TILE1 into its collar's
                    ``some_zero[7]``); result bus +0.533 ns (``res_data[0]``);
                    shift setup +1.562 ns, capture +4.172 ns; hold +0.066 ns at
                    the fast corner (the sampler's ``grid_write_address[3]``
                    into GRID1) and +0.125 ns at the slow corner
power, ir           func drop 0.74% on VDD and 0.54% on VSS; shift 70.7 mW
                    (partial run); mbist 147.8 mW, 0.78% and 0.50%; capture
                    49.6 mW, 0.21% and 0.15%; all against 1.6%, and estimates,
                    since the memories have a typical-only model
routing             5 of 5 items, 0 router violations; wire 7.125 m
gatesim             24 of 24
bench, coverage     17 of 17; 8 of 8
other checks        lock, design, size, structure, equiv (6 of 6), antenna,
                    placement, crossings (15 of 15), grid, parasitics,
                    electrical (37 of 37), corners (18 of 18) passed
==================  =============================================================

Own checks: seven of eight passed. The clock check failed in shift mode
on group 3 alone, at 0.669 ns against 0.6 ns, from 2.655 ns at the
result port's ``res_data[3]`` register to 3.324 ns at a sampler
projection register (``clock_skew`` in signoff/pending). Group 3 read
0.596 ns in the run of a41d067 and 0.678 ns in that of 6919d7b, and the
ECO clock window step judges clk alone.

===============  ===============================================================
Own check        Figures
===============  ===============================================================
clock check      func PASS: clk 2.770 to 3.324 ns (0.554 ns), pix_clk 0.358 ns,
                 ring_clk 0.215 ns, result clocks 0.021 and 0.005 ns; shift
                 FAIL: groups 0.575, 0.418, 0.263 and 0.669 ns
hold area        868 delay cells, 0.74% of the cell area
utilization      61.45% routed without filler
floorplan        placed and routed checks passed, the bad inputs failed
scan shift       passed
reset            passed
===============  ===============================================================

Not judged in this record: LVS, the record check and the func variant's
mutants, which had not ended when it was written, and therefore the
verdict of either variant.
