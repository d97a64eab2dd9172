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
----------------------------------------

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

5  Open
=======

* A new flow from synthesis at ff93bef or later, its sign-off in every
  mode, the own checks and the README's layout figures. The figures of
  section 4.2 are the best guide to what that flow will read, since the
  change is one gate of the search's control.
* Fast hold read +0.028 ns at the d65d544 ECO check, against +0.042 ns
  in the 6919d7b run, whose sign-off read +0.069 ns.
* The clock window step of d65d544 left clk at 0.590 ns of skew before
  the route, 0.010 ns inside the limit.
* ``SIGNOFF_RECORD=split`` (35f3247) has not run through to sign-off.
  If its shift record passes, the pending row ``cardston-shift:record``
  must go, since a row under which nothing fails makes the run fail.
