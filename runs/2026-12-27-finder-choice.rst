..  ===========================================================================
..  2026-12-27-finder-choice.rst   Finder choice over every triple, and a run
..  ===========================================================================

=====================================================================
2026-12-27  Finder choice over every triple of patterns, make signoff
=====================================================================

1  Cause
========

Two clean, upright QR windows drawn by point sampling (dark 30, light
210, no noise or shading) read wrong at 1c2a00e, in the model and in
the RTL alike:

==========================  ==============  ===================================================
Window                      RESULT          Slots at the end of the window
==========================  ==============  ===================================================
version 1 at 4.128 px,      0x00000050      12 hits at (39.5, 35.5), 12 at (97.5, 35.5), 12 at
outer corner (25.2, 21.1)   (no symbol)     (68.5, 39.5), 4 at (89.0, 72.5), 12 at (39.5, 93.5)
version 2 at 3.239 px,      0x00001541      10 at (40.0, 33.5), 10 at (98.5, 33.5), 11 at
outer corner (28.7, 22.1)   (QR, 21)        (85.6, 78.5), 10 at (40.0, 91.5)
==========================  ==============  ===================================================

In each a dark block of the data area passes the row and column checks
on as many rows as a finder pattern's core, and takes a slot ahead of
the bottom left pattern in the hit ranking (slot 2 against slot 4, or
11 hits against 10). The choice took the three leading slots, so the
bottom left pattern was left out: in the first window the triple missed
the triangle test and no symbol was reported, in the second it passed
with the block as a corner, and the corners and module count were
wrong. The replacement rule took the lowest closed slot outside the
leading three, so a closed pattern with many hits in a low slot went
before a weaker one in a higher slot.

2  Mend
=======

Commit 6ee2c4a, in the model, the RTL and Finder sections 7.3, 9.1 and
9.4, with register stages added at d65d544 (section 4.1):

* The search takes each of the 20 slot triples whose three slots hold
  patterns through the geometry up to the triangle test, without the
  module division, and scores a triple that passes as its squared legs
  less twice its misfit, the two differences that the triangle test
  bounds. A leading bit ranks a triple of strong patterns, each with at
  least half the hits of the strongest, above any other. The first
  triple with the highest key is then taken through the whole geometry.
* With no slot free, the closed slot outside the leading three that is
  ranked last (fewest hits, the higher slot on a tie) is replaced.

Other choices were tried on the model first, with its sweep script and
2,000 to 6,000 placed windows (section 3.1):

* Legs alone, with a replacement of the closed slot ranked last among
  all closed slots: 83 of the 120 version 2 and 3 windows of the model
  sweep right, since a loose triangle of two finder patterns and a false
  one has longer legs than the true one.
* The score with that replacement and without the strong bit: 4 of
  2,000 placed windows wrong. In two, a false pattern of 3 hits at the
  fourth corner formed as good a triangle with two finder patterns as
  the third finder pattern. In two, the replacement overwrote the top
  right finder pattern when the only other closed slot was a finder
  pattern too, which the leading slots' protection prevents.
* Misfit weights of 2 and 4 gave the same counts on 6,000 placed
  windows. The weight 2 was kept, since the true triangle can then be
  more distorted before a smaller, well-formed false one wins.

3  Checks
=========

==============================================  ==================================================
Check                                           Result at 6ee2c4a
==============================================  ==================================================
unit bench (``make unit-finder``), 21 windows   243 passed, 0 failed; the RTL of 1c2a00e with the
                                                same cases: 229 passed, 14 failed, the 7 checks of
                                                each new window
the two windows, model and RTL                  QR 21 and QR 25, RESULT 0x1551 and 0x1941, every
                                                corner within 0.2 px of the drawn one
``model_sweep.py``, first four sets             120, 120, 700 and 920 right, as at 1c2a00e
``model_sweep.py``, placed set (6,000)          5,996 right; the model of 1c2a00e: see section 3.1
Data Matrix windows reported as QR              1 of 640, as at 1c2a00e
``make bench`` (three threads)                  17 of 17 runs passed; the committed top-bench
                                                cases are unchanged (``model/vectors.py``)
==============================================  ==================================================

3.1  Placed windows before the mend
-----------------------------------

``tests/unit/finder/model_sweep.py`` of 6ee2c4a was run on the model
of 1c2a00e (a copy of that commit's model folder) and on the model of
6ee2c4a:

=================================  ==========  ==========
Placed windows, seeds 0 to 5,999   1c2a00e     6ee2c4a
=================================  ==========  ==========
right                              5,989       5,996
no QR                              3           0
wrong module count                 3           0
a corner over half a module off    5           4
=================================  ==========  ==========

The four windows left are version 4 at 3.01 to 3.07 pixels a module,
where the top right finder pattern collects 6 or 7 hits against 9 or 10
and its centre lies off (Finder, section 10). Three of them read the
same before the mend, and the fourth (seed 5705) gave no QR. The first four sets of the script and the Data Matrix set gave
the same counts on both models.

3.2  Latency
------------

The geometry's latency was measured in the unit bench: 449, 944, 1,934
and 3,584 cycles for QR with 3, 4, 5 and 6 patterns, and 703 for four
patterns with no triple on the triangle (Finder, section 9.4). It was
243 cycles for QR before. The worst case, 3,584 cycles, is 31.2 us at
115 MHz, after a window frame of at least 32,768 cycles.

4  Run
======

4.1  make signoff of 6ee2c4a, stopped
-------------------------------------

A whole ``make signoff`` (eight flow threads, ``SIGNOFF_RECORD=split``
from the hold stages on) in a clone of 6ee2c4a ran from synthesis into
the ECO stage. Its placement read -1.35 ns after repair, global route
-2.05 ns and the routed ECO repair -1.53 ns, all at
``u_finder.u_geometry.strong_held``: the most hits of six slots were
taken by a chain of six compare-and-select steps and then compared with
each slot's doubled count in one cycle. ``score_key`` read -0.78 ns at
global route (two absolute differences, their sum and the score in one
cycle). Detailed route had 0 violations. The run was stopped in the ECO
stage's route step, since no repair closes 1.5 ns, and the placement's
report, which showed the path, had not been read before the route.

d65d544 registers the most hits (a tree of maxima, taken in every
cycle; the start waits for the slot updates, so the register holds the
final maximum in SELECT) and puts the key's differences and the key in
two register stages, judged in NEXT. The latency is unchanged (449 to
3,584 cycles in the unit bench), the unit bench passes 243 of 243,
``make bench`` 17 of 17, and ``make mutants`` (three threads, 1,045 s)
27 of 30 and 19 of 20 with the same survivors and catches.

4.2  make signoff of d65d544
----------------------------

A whole ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_RECORD=split`` in the same clone, pulled to d65d544, ran from
synthesis, since the RTL had changed, through the ECO and final stages
to the GDS stream. Sign-off did not run in this session. Figures from
the flow's logs and reports:

=======================  ===============================================================
Stage                    Figures (d65d544; the make signoff of 6919d7b in brackets)
=======================  ===============================================================
placement                setup -0.808 ns after repair, at ``u_input.u_capture.data_q[0]``
                         with ideal clocks (-0.817 ns); no finder endpoint among the worst
global route             setup -0.71 ns at ``u_reader.u_position.module_mask``, 39
                         endpoints below zero (-0.60 ns, 27), no finder endpoint among
                         them; CUGR wire overflow 8 (7)
detailed route           0 violations after one antenna round (0)
ECO repair after route   -0.556 ns before, -0.325 ns after (-0.368, -0.165)
ECO setup, two rounds    14 useful-skew buffers and +0.118 ns estimated in the first;
                         +0.054 ns after its route and +0.258 ns estimated in the
                         second
memory clock step        6 buffers; GRID1 0.033 ns short of the window with buf_4
clock window step        clk latest 3.238 ns (3.454 ns); 12 levels on 8 nets, clk 2.648
                         to 3.238 ns (0.590 ns) before the route, two locator region
                         leaves 0.040 ns short with three levels (190 levels on 172
                         nets)
ECO check                slow setup +0.159 ns, slow hold +0.067 ns, fast hold +0.028 ns;
                         no pin over a limit, no antenna net, no route marker (+0.228,
                         +0.057, +0.042 ns)
=======================  ===============================================================

4.3  A fault of d65d544, found on reading
-----------------------------------------

Reading d65d544 again after the run showed that its NEXT state judged
the twentieth triple and ended the search in the same cycle, with
``best_found`` as it stood before that judgement. A window whose only
passing triple is slots 3, 4 and 5 then gave no QR symbol. No window of
the benches had its only passing triple there. ff93bef takes the
judgement's result (``better``) into the end of the search, and adds
``geometry_tb.v``, which drives ``finder_geometry`` with slot contents
and compares RESULT and the corners with the model: the RTL of d65d544
fails its first case (14 passed, 10 failed), ff93bef passes 24 of 24.
With it ``make unit-finder`` passes 243 of 243 and 24 of 24, ``make
bench`` 17 of 17, and ``make mutants`` (eight threads, 472 s) 27 of 30
and 19 of 20 with the same survivors. The layout of d65d544 therefore holds the
fault; its run was stopped at the GDS density check.

4.4  make signoff of a41d067
----------------------------

A whole ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_RECORD=split`` in the same clone ran from synthesis at
60fe3f7, whose RTL is ff93bef's. make was stopped between stages and
started again three times, and each time the content stamps skipped the
stages whose inputs had not changed:

* after global route, at c1d07cf, to record the shift variant by
  ``SIGNOFF_RECORD=split`` (the pending row ``cardston-shift:record``
  went at that commit); 4247387 then started the own checks and the
  other power workloads beside the long layout checks;
* from the clock window step, at 202dd40, which gives an early sink up
  to five buffer levels, from three (below);
* after the ECO check failed at 202dd40, at a41d067, which adds a
  touch-up, route and antenna round (``5_3_32`` to ``5_3_34``) after the
  clock window's hold steps.

The stages from synthesis to the memory clock step therefore ran once,
on inputs equal by content to a41d067's. Figures from the flow's logs
and reports, with those of d65d544 (section 4.2) in brackets:

=======================  ===============================================================
Stage                    Figures
=======================  ===============================================================
placement                setup -0.820 ns after repair, at ``u_input.u_capture.data_q[0]``
                         with ideal clocks (-0.808 ns); no finder endpoint among the worst
global route             repair from -1.031 to -0.709 ns at ``u_reader.u_position.
                         module_mask``; after the CUGR route -0.68 ns there, 25 endpoints
                         below zero, none in the finder; CUGR wire overflow 10 (8)
detailed route           0 violations after one antenna round, 50 minutes (0)
ECO repair after route   -0.326 ns before, -0.243 ns after; 18 pins over their limits,
                         11 drivers buffered (-0.556, -0.325)
ECO setup, two rounds    35 useful-skew buffers and 33 chained new buffers taken out,
                         -0.284 to +0.150 ns estimated in the first; +0.087 ns after its
                         route and +0.196 ns estimated in the second
memory clock step        6 buffers; CW0, CW1, GRID0 and GRID1 0.052 to 0.134 ns short
                         of the window with buf_4
clock window step,       338 levels on 311 nets; clk 2.715 to 3.395 ns (0.680 ns) before
three levels (4247387)   the route: locator region 10's band gate drove one register at
                         2.347 ns, 0.5 ns before every other sink, and three buf_4
                         levels left it 0.130 ns short
clock window step,       340 levels on 311 nets, that register at 2.961 ns; the step's
five levels (202dd40)    own measure read clk 2.781 to 3.395 ns (0.614 ns), and the same
                         measure on its legalized database 2.832 to 3.395 ns (0.563 ns)
ECO check of 202dd40     failed at the slow corner: TILE3 ``A_DOUT[30]`` 0.08 pF against
                         0.06 pF and ``A_BIST_REN`` slew 0.64 ns against 0.60 ns
touch-up (a41d067)       2 drivers buffered, 4 nets routed again, 0 route violations,
                         no antenna net
ECO check of a41d067     passed: no pin over a limit, no antenna net, no route marker;
                         slow setup +0.108 ns, slow hold +0.034 ns, fast hold -0.010 ns
                         (+0.159, +0.067, +0.028 ns)
=======================  ===============================================================

The ECO check judges pins, antennas and route markers, and prints
slack without judging it. Its fast hold miss is one path: the finder's
``s2_x[5]`` into TILE2's ``A_ADDR[2]``, whose hold time is 0.290 ns, on
a clock pin at 1.358 ns at the fast corner (OpenSTA on ``5_3_34`` with
the flow's fast extraction). The hold steps after the clock window
repair on the wires of ``5_3_24_3``, before the window's levels and the
memory step's buffer beside TILE2's clock pin are routed; no hold repair
runs on the wires of the last route.

4.5  Sign-off of a41d067
------------------------

Sign-off started at 01:33 on the GDS of 01:33, with the two variants'
whole runs and the partial shift run side by side at four threads each.
The partial run (size, placement, bench, power, slack, routing,
constrained, exceptions, with ``--record``) passed all eight checks
and wrote the shift variant's 26 figures to runs/signoff.csv in 13
minutes. The mbist and capture power runs then started, and the own
checks once the func run's parasitics had printed. The whole runs ended
at 02:48 (func) and 02:50 (shift).

* func: **SIGNOFF FAIL**, 28 passed, failed: drc; not applicable:
  frozen, rebuilt, levels, faults, and record, which wrote 26 figures.
* shift: **SIGNOFF FAIL**, 29 passed, failed: drc; record passed 28 of
  28 items against the figures that the partial run had written.
* Own checks: all eight passed.

==================  =============================================================
Check               Figures (func variant unless named)
==================  =============================================================
drc                 3 of 4 items. M5Fil.h: one 800 um window of Metal5, (1200,
                    800) to (2000, 1600) um, at 24.37% against 25% (4,065 um2
                    short); 2,438 s func, 3,291 s shift. The flow's density step
                    had reported the same marker and left it to sign-off. In that
                    window 15.3% of the area is drawn Metal5 and 9.1% fill; three
                    windows beside it read 25.4 to 30.0% (KLayout on the GDS)
slack               78 of 78. Func and mbist setup +0.166 ns at the slow corner
                    (GRID0 ``A_DOUT[61]`` into ``grid0_collar.some_zero[15]``),
                    sensor bus +0.391 ns (``pix_data[8]``), result bus +0.651 ns
                    (``res_data[1]``), shift setup +1.589 ns, capture +3.935 ns,
                    hold +0.042 ns at the fast corner, on the path that the ECO
                    check read at -0.010 ns (``s2_x[5]`` into TILE2
                    ``A_ADDR[2]``), and +0.082 ns at the slow corner
clocks              47 of 47; clk port skew 0.092 ns at the slow corner
power, ir           func 154.3 mW on ``func_power``, drop 0.79% on VDD and 0.55%
                    on VSS; shift 71.9 mW, 0.33% and 0.24%; mbist 151.3 mW, 0.80%
                    and 0.51%; capture 40.0 mW, 0.19% and 0.13%; all against
                    1.6%, and estimates, since the memories have a typical-only
                    model
lvs                 28 of 28, 4,403 s func, 4,435 s shift
routing             0 violations, 0 open of 109,479 signal nets; wire 7.114 m
gatesim             24 of 24
bench               17 of 17; coverage 98.66% of lines and 96.29% of branches;
                    mutants 27 of 30 and 19 of 20, survivors 21, 22, 23 and 95
size, placement     91,863 cells after synthesis, 109,826 placed; cell area
                    1.919 mm2, utilization 61.67%
own checks          clock check: clk 2.836 to 3.389 ns (0.553 ns), shift groups
                    0.541, 0.539, 0.212 and 0.596 ns, every clock met; hold
                    buffers 0.69% (809 delay cells); floorplan checks with 12,581
                    scan flops on the scan_en pad, utilization 57.3% placed;
                    scan shift simulation 8 of 8 chains; reset simulation passed
==================  =============================================================

The clock check now meets shift groups 0 and 3 (0.541 and 0.596 ns),
which read 0.614 and 0.678 ns in the run of 6919d7b. Group 0's latest
sink is now a lockup latch at 3.304 ns. No change in this run aimed at
the shift groups, and the cause of the change was not traced; group 3
is 0.004 ns inside the limit. The pending row ``clock_skew`` is removed.

5  Open
=======

* drc: the Metal5 density window (``cardston:drc:rule/M5Fil.h``). The
  fill's Metal5 shapes are 2.5 um squares at 0.8 um spacing and 1 um
  squares at 0.45 um, each 0.45 um from wires, and Metal5 takes no bars,
  so as to stay under the 60% global maximum; the dense Metal5 routing
  in that window leaves gaps that take none. Metal5 fill in those gaps
  where a window lies near the minimum, then the GDS stage and sign-off
  again, is the next step; it has not been tried.
* Hold at the fast corner rests on sign-off's extraction: the flow read
  -0.010 ns on the one path where sign-off read +0.042 ns. The hold
  steps after the clock window repair on the wires of ``5_3_24_3``, and
  nothing repairs hold on the wires of the last route.
* The clock window step's own measure read clk 2.781 to 3.395 ns
  (0.614 ns) before legalization; the clock check on the final database
  read 0.553 ns. The step gives an early sink up to five buffer levels,
  while the deeper cause, a band gate that drives a single register
  0.5 ns before every other sink, lies in the tree stage.
* Shift group 3 meets its skew by 0.004 ns.
