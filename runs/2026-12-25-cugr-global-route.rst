..  ===========================================================================
..  2026-12-25-cugr-global-route.rst   Hold corners, CUGR global route
..  ===========================================================================

===========================================================
2026-12-25  Hold repair by corner, global route by CUGR
===========================================================

1  Changes
==========

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7`` ran from a clean
checkout of main, with the build folder of the flow of ff6674d, so that
synthesis, floorplan and placement were taken over unchanged and the run
started at the tree stage. Two changes were made while it ran, each from
what the run showed, and the run was started again from the stage that
changed. Its stages from the tree onward are those of 85c6aa2.

* Hold repair one corner a session in shift and capture mode (a7fa1be),
  at the tree stage and in the ECO stage. With both corners loaded the
  group clocks' latency mixes the corners, and the shift step of the
  last run read -0.787 ns where the fast corner alone read -0.076 ns.
* Global route by CUGR (e715576, 85c6aa2), described in section 2 and
  in the floorplan document, section 8.8.

The far-sink step of 843baf8 ran in this tree stage for the first time
in a flow. It moved 6 of 10 sinks from trunk nets to leaves and left 4.

2  Global route
===============

The first global route of a7fa1be read -3.228 ns (TNS -48.4 ns) after
repair, against -1.708 ns in the last run, on a Chien-Forney sum whose
two drive-1 XOR cells each drove about 0.33 pF. Their nets' guides ran
600 um north of the pins, round the end of GRID0's column and back. A
count of every net whose guides reach more than 150 um beyond the
bounding box of its pins found 524 in that route and 519 in the last
run's, among them clock nets. The clock net that broke the clock-pin
slew limit in the last run, ``clknet_3_7__leaf_...clk_band1``, was one of
them, with 881 um of detour.

FastRoute gives each turned memory column zero horizontal capacity in a
band of two gcell columns near the pin edge (global route capacity
record), so any net that crosses a column must overflow there or go
round the column. The route was stopped in its first detailed route
pass, and the tree database was routed again by FastRoute and by CUGR
in scratch sessions, before any repair, with the func constraints and
global-route parasitics at the slow corner.

=====================================  ============  ============
Figure                                 FastRoute     CUGR
=====================================  ============  ============
Overflow                               441 gcells    8 (CUGR's wire count)
Nets with guides 150 um beyond pins    524           194
Total wire length                      9.58 m        8.90 m
Setup WNS                              -1.921 ns     -0.861 ns
Setup TNS                              -145.1 ns     -38.4 ns
Failing setup endpoints                307           117
Run time                               about 8 min   18 s
=====================================  ============  ============

Scratch sessions that removed the memories' Metal4 band, or every
obstruction of the memory masters, before the route left FastRoute's
resources and overflow unchanged (5,218,385 and 441). With every
obstruction gone the resources must have risen, so the router had read
the masters before the change, and these trials decide nothing about
the cause.
A first attempt with CUGR stopped: a second CUGR route in one session
overflowed 12,691 times and left a net without guides (GRT-0076). The
repaired design is now routed again in a session of its own.

=======================================  ===================  ===================
Global route after repair                Last run (ff6674d)   This run (85c6aa2)
=======================================  ===================  ===================
Setup WNS                                -1.708 ns            -0.557 ns
Setup TNS                                -34.5 ns             -1.754 ns
Hold WNS, slow                           not read             -0.148 ns
Overflow                                 437 gcells           8 (CUGR)
=======================================  ===================  ===================

3  Detailed route and ECO stage
===============================

The detailed route on CUGR's guides reached no violation in its first
pass after 30 minutes (33,660 violations in the first iteration), and
the whole stage with its antenna rounds took 58 minutes at eight threads
against 83 minutes in the last run. The antenna rounds took 236, 19, 2
and 2 nets.

The ECO stage then ran with one mode and one corner a session in every
hold step. The figures are func setup at the slow corner on the
extracted wires or, after a repair, on estimates.

==========================================  ==========================  ==========================
Step                                        Last run (ff6674d)          This run (85c6aa2)
==========================================  ==========================  ==========================
Extracted route, before repair              -0.522 ns, TNS -6.6 ns      -0.329 ns, TNS -0.346 ns
After repair, on estimates                  -0.362 ns, TNS -1.6 ns      -0.190 ns, TNS -0.190 ns
After the first route of changed nets       -0.434 ns, TNS -5.4 ns      -0.223 ns, TNS -0.223 ns
Shift hold before repair, slow and fast     -0.914 ns (both loaded)     -0.031 ns (fast alone)
Shift setup after its hold steps            -0.905 ns (both loaded)     +0.336 ns (slow alone)
Check, slow corner                          pass, -0.436 ns             fail: one antenna net,
                                                                        setup -0.223 ns, hold
                                                                        +0.095 ns
Check, fast corner                          pass, hold +0.051 ns        not run
==========================================  ==========================  ==========================

The check failed on one net over its antenna ratio, so the stage wrote
no ``5_3_eco`` database, and the final stage, the GDS and the sign-off
runs of ``make signoff`` did not run. The net (``net39048``) runs from a
repair buffer (``wire39049``) at (2,510, 1,873) um to GRID0's
``A_DIN[34]`` at (2,137, 2,345) um, 845 um away. Its Metal2 at the pin
reaches a ratio of 446 against 200. Three diodes stand 21 to 24 um from
the pin, beyond the memory's 20 um placement blockage, and the route,
the ECO stage's three antenna sessions and a scratch session with
``repair_antennas -jumper_only`` left it. The memory input buffers of
the floorplan document (section 4.2) stand 26 um from the pins, but only
on nets that reach two memories. A buffer beside every memory input pin
whose driver stands far away would take the long wire off the pin.

The ECO stage now ends with a step that buffers each memory pin still
over its antenna ratio, 26 um out from the pin edge, followed by a route
and antenna rounds of the changed nets (floorplan document, section 9.1).
Run on this database by ``make flow-eco`` with that change, it found the
one pin, inserted one buf_4, routed two nets to no violation, and the
antenna round found no net. The check then passed at both corners:

==========================  ==========================
Check                       Result
==========================  ==========================
slow corner                 pass, setup -0.223 ns,
                            hold +0.095 ns
fast corner                 pass, hold +0.051 ns
==========================  ==========================

The final stage ran after it. The GDS, sign-off and the own checks of
``make signoff`` were not run on the result.

4  Sign-off timing
==================

Sign-off's timing group ran on the last database of the ECO stage,
``5_3_18_eco_antenna``, which holds every repair and differs from what
the check would have passed on only by the one antenna net (``signoff
run -j 8 --only timing -D stage=5_3_18_eco_antenna``, 706 s). The table
gives the worst slack of each mode and corner from its reports, setup
including recovery and hold including removal.

=========  ================  ================  ================  ================
Mode       Setup, slow       Hold, slow        Setup, fast       Hold, fast
=========  ================  ================  ================  ================
func       -0.003 ns         +0.155 ns         +1.287 ns         +0.074 ns
mbist      -0.003 ns         +0.155 ns         +1.287 ns         +0.074 ns
shift      +0.419 ns         +0.159 ns         +3.744 ns         +0.074 ns
capture    +4.187 ns         +0.155 ns         +4.564 ns         +0.074 ns
=========  ================  ================  ================  ================

One endpoint of 26,026 misses, in func and mbist at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.002886 ns (at least 0),
    u_core.u_reader.u_dm_walk.anchor_row[1]$_DFFE_PN0P_/Q to
    u_core.u_reader.u_position.module_mask$_DFFE_PN0P_/D

It is the path of about 25 drive-1 logic levels that also led the last
run's list, whose launch clock arrives about 0.37 ns after its capture
clock. The last run's other five endpoints (the locator histogram, the
sampler lanes and the TILE1 collar) and its seven ``ring_en`` paths in
shift mode pass. Parasitics, electrical, corners, exceptions,
constrained and sdc passed. The clocks group passed every item, the
clock pin of the last run among them, and failed only on its pending
row, under which nothing fails any more; the row is removed.

``make check-clocks`` with sign-off's slow SPEF on the same database:

=========  ==========  ==========  ==========  ======
Clock      Min (ns)    Max (ns)    Skew (ns)   Result
=========  ==========  ==========  ==========  ======
clk        2.555       3.242       0.687       fail
pix_clk    2.128       2.490       0.362       pass
ring_clk   2.031       2.228       0.198       pass
res_div    2.703       2.713       0.011       pass
shift_g0   2.787       3.199       0.412       pass
shift_g1   2.574       3.140       0.565       pass
shift_g2   2.555       3.136       0.581       pass
shift_g3   2.614       3.242       0.628       fail
=========  ==========  ==========  ==========  ======

Insertion is met on every clock (3.5 ns). The earliest clk sink is the
COL memory and the latest ``u_sampler.lanes[1].u_projection.
product_x_high[14]``. The last run read clk 3.676 ns and 1.270 ns.

5  Layout
=========

The picture shows the routed database by unit.

.. image:: 2026-12-25-cugr-global-route.png

6  Not run
==========

No GDS, drc, lvs, power, IR, function or own check after the clock
check ran on this flow. ``make signoff`` stopped at the ECO check, and
the step that clears it came after the run. A setup step after the ECO stage's hold steps (commit
4558b8c, not merged, run on the last run's routed database only) and the
Metal2 channel fill (merged, not yet in a flow GDS) wait for the next
run.
