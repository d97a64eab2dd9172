..  ===========================================================================
..  2026-12-27-clock-window.rst   ECO clock window step and a whole run
..  ===========================================================================

=====================================================================
2026-12-27  ECO clock window step, scan enable check, make signoff
=====================================================================

1  Cause
========

The make signoff of 98b96e1 (runs/2026-12-27-eco-setup.rst) read clk
from 2.624 to 3.535 ns in ``make check-clocks`` with sign-off's slow
SPEF on its final database: 0.910 ns of skew against 0.6 ns, and an
insertion delay 0.035 ns over its 3.5 ns limit. A list of every clk
sink's latency on that database and SPEF (nominal delays, as the check
measures) shows where the spread comes from:

=========================  =======  ==================================================
Sinks                      Count    Where
=========================  =======  ==================================================
2.624 to 2.625 ns          4        the sampler plan register's gated band 2, two
                                    buffer levels below its gate
2.825 to 2.935 ns          93       single sinks of group 2's register leaves, the
                                    locator regions' band 1 leaves, the sampler
                                    setup band 2 leaves, four memory clock pins
2.935 to 3.456 ns          11,905   the rest
3.514 to 3.535 ns          17       four buffers of the tree stage's late fanout
                                    split (``clock_split_late_*``) in the sampler
                                    projection's band 3
=========================  =======  ==================================================

A 0.6 ns window from 2.856 ns holds all but 25 sinks. The late split
took a leaf buffer that drove nine registers and gave it two buffers
below it, one level more than its neighbours; the projection's band 3
tree has five buf_16 levels of about 0.17 ns each below its gate. The
plan register's band 2 has four registers, so its gate's tree is two
levels deep.

At the tree stage the same tree read 2.521 to 3.231 ns with placement
estimates, and a window held all but the four plan registers. The
route moved the latest sinks by 0.30 ns and the bulk's earliest by
0.16 ns. The global-route database of 84e479c (the stitch mend) gave
the same figures to the picosecond, so the tree stage did not change
with the stitch.

2  The window step
==================

``eco_clock_window.tcl`` (step ``5_3_25_1``, after the memory clock step;
floorplan document, section 9.1) measures every clk sink as the clock
check does, on the last route's wires:

* For each sink above 3.48 ns, the buffer two levels above it is taken
  out where it drives leaf buffers alone, is driven by a buffer, and
  leaves its input net within the fanout limit of eight. Its leaf
  buffers then hang one level higher.
* Sinks below the new latest sink less 0.55 ns, by clock net, take one
  to three buffer levels at their centre, the strongest of buf_16, buf_8
  and buf_4 that brings them into the window.
* With the SDC's derates, levels whose registers or memory would launch
  a path with under 0.05 ns of setup slack are taken out again.

The hold steps after it repair hold in every mode, and the changed nets
are routed and checked for antennas again, as after the memory step.

Trial on a copy of the memory step's output of the make signoff of
98b96e1 (database and SPEF of that run's ``5_3_24_3``, two threads):

* Two buffers taken out (``clkbuf_leaf_6`` and ``clkbuf_leaf_13`` of
  the projection's band 3). The latest sink then read 3.456 ns.
* 33 levels on 29 nets: one buf_16 on each of 27 nets, and buf_4,
  buf_4, buf_16 on each of the plan register's two leaf nets (2.624 to
  2.984 ns).
* clk from 2.907 to 3.456 ns (0.549 ns) before the route, from 2.624 to
  3.535 ns. The setup guard took nothing out, and func setup stayed at
  +0.106 ns by the flow's extraction.

Three attempts in the same session failed before this version and were
changed:

* ``remove_buffers`` on a clock buffer left its loads on no net; the
  step moves loads with the database's own calls, as the tree stage's
  moves do.
* ``est::estimate_parasitic_net`` on one changed net stopped the session
  on signal 11, and with a full placement estimate first, a later
  ``insert_buffer`` stopped with EST-0104. Changed nets therefore keep
  the route's parasitics for the pins they had, or none, until the
  route, as in the memory step.
* A first rule walked up the whole path of a late sink and took out the
  band's root buffer, so the unit gate (drive 1) drove two buf_16 inputs
  and the latest sink read 3.770 ns. The rule now looks two levels up
  only.

3  Shift groups
===============

The clock check judges each shift group's skew too. On the database of
98b96e1:

* Group 0 ran from 2.938 to 3.676 ns. Its 29 latest sinks are the pixel
  FIFO's entries 2 and 3 and the capture registers, which take the test
  clock through the pixel multiplexer. The multiplexer stands at
  (810, 2385) um beside the pixel pads; its test input is taken from
  group 0's driver at the clock root, (1680, 1393) um, the earliest
  point below the group gate. The 1.9 mm wire and the multiplexer take
  0.58 ns (2.032 ns at the input driver, 2.609 ns at the multiplexer's
  output), and each FIFO entry's own gate (slgcp_1) 0.37 ns.
* Group 3 ran from 2.833 ns at the result port's registers, which are
  result clock sinks in functional mode, to the late split's sinks.
* Groups 1 and 2 had their earliest sinks among those that the window
  step moves (locator regions' band 1 leaves, the plan register).

A shift pass inside the window step's session was written and not used:
the shift constraints disable the clock multiplexers' functional inputs
(``set_disable_timing``), and reading the functional constraints again
after them does not enable them, so the setup guard would time a wrong
clock. Group 0's window (below 3.126 ns) held 668 of its 3,185
registers, which would each take a level. A repeater on the multiplexer's test-input wire, or a
multiplexer placed nearer the root, would address its cause; neither
was tried.

4  Scan enable check
====================

The shift constraints cut setup from the ring inputs to the ring scan
flops' D pins, because scan_en holds SCE at 1 for the whole shift. The
floorplan check now holds that ground on every placed and routed
database: every scan flop's SCE must be driven from the scan_en pad
through buffers and delay cells alone. On the final database of
98b96e1 and the placement of 84e479c it passes with 12,461 scan flops.
Its bad case moves the first ring scan flop's SCE to the test_mode pad
and fails, naming the flop and the pad.

5  make signoff of 6919d7b
==========================

A whole ``make signoff`` in the clone of 84e479c at
/var/cache/cardston/run2, eight flow threads, pulled forward between
stages:

* Synthesis to detailed route ran at 84e479c and e2b338a, whose stage
  inputs equal 6919d7b's (the stamps are content hashes; every file
  changed since is an input of the ECO stage or later, or no stage's).
  make was stopped twice between stages and started again, so that the
  new ECO step's make rules and ``SIGNOFF_RECORD=func`` were read; the
  stage running each time finished on its own.
* The ECO stage, the final stage and the GDS ran at c2b2920 to
  6919d7b, whose ECO inputs are equal.
* Sign-off ran both variants side by side at four threads, the func
  variant with ``--record``.

Flow
----

* Global route (CUGR): wire overflow 7. Detailed route: 0 violations.
* The ECO setup step's first round added 10 useful-skew buffers; the
  second round none, and took out 11 chained new buffers. The second
  round's repair read +0.302 ns (extracted wires, changed nets
  estimated).
* Memory clock step: 8 buffers; GRID1 stayed 0.075 ns short of the
  window with buf_4.
* Window step, on this layout: no sink was above the 3.48 ns ceiling
  (latest 3.454 ns), so no buffer was taken out; clk read 2.532 to
  3.454 ns, and 837 sinks on 172 nets below 2.904 ns took 190 levels.
  They are the sampler's region clock leaves (48 nets), the finder tile
  store's bank data leaves (24), the locator regions' leaves (28) and
  smaller bands. The plan register's two leaf nets stayed 0.010 and
  0.012 ns short with three levels. clk then read 2.846 to 3.454 ns
  (0.608 ns) before the route; the setup guard took nothing out.
* Hold steps after it: func fast -0.054 ns before, +0.051 ns after (92
  nets); the other modes found nothing to repair.
* ECO check: slow setup +0.228 ns, slow hold +0.057 ns, fast hold
  +0.042 ns; no pin over a limit, no antenna, no route marker.
* clk on the ECO stage's last database with the flow's extraction
  (nominal delays, the clock check's measure, by hand): 2.895 to
  3.454 ns, 0.559 ns. Shift groups: 0.614 ns (group 0, from 2.876 ns at
  a ring register to 3.490 ns at a pixel FIFO entry), 0.507, 0.424 and
  0.678 ns (group 3, from 2.776 ns at a result port register to
  3.454 ns at the late split's sampler registers).

Sign-off
--------

The func variant: **SIGNOFF PASS**, 28 passed; not applicable: lock
(the clone lay outside the folder with the locked limits), frozen,
rebuilt, levels, faults, and record, which wrote 26 figures to
runs/signoff.csv.

=============  ===================================================================
Check          Figures (func variant)
=============  ===================================================================
slack          78 of 78. Func and mbist setup +0.285 ns at the slow corner
               (GRID0 ``A_DOUT[59]`` into ``grid0_collar.some_zero[14]``), sensor
               bus +0.536 ns (``pix_data[7]``), result bus +0.365 ns
               (``res_data[0]``), shift setup +1.666 ns, capture +3.832 ns,
               hold +0.125 ns slow and +0.069 ns fast
clocks         47 of 47; clk port skew 0.256 ns at the slow corner
power, ir      152.1 mW on ``func_power`` (typical corner), drop 0.784% on VDD
               and 0.539% on VSS, against 1.6%; estimates, since the memories
               have a typical-only model
drc            3 of 3, 591 KLayout rules with density, 4,196 s
lvs            28 of 28, 6,082 s
routing        0 violations, 0 open of 108,362 signal nets
gatesim        24 of 24
bench          17 of 17; coverage 98.46% of lines, 95.92% of branches;
               mutants 27 of 30 and 19 of 20
=============  ===================================================================

The shift variant: SIGNOFF OPEN, 28 passed, record open (runs/signoff.csv
holds no shift row; ``cardston-shift:record``). Its figures: power
71.3 mW and drop 0.33% on VDD and 0.22% on VSS on the shift workload,
drc 3,591 s, lvs 6,866 s, the other checks as in the func variant. The
two variants ran side by side from 09:24 to 11:05 and 11:18 (101 and
114 minutes).

Power and IR of the other workloads (``--only power,ir``, SIGNOFF
PARTIAL, both items passed): mbist 148.2 mW, 0.77% on VDD and 0.51% on
VSS; capture 36.0 mW, 0.17% and 0.11%. All power figures are estimates,
since the memories have a typical-only model.

Own checks
----------

=======================  =====================================================
Check                    Result
=======================  =====================================================
check-clocks             open: func PASS, clk 2.895 to 3.454 ns (0.559 ns),
                         pix_clk 0.453 ns, ring_clk 0.190 ns, result clock
                         0.020 ns, every insertion delay met; shift FAIL on
                         group 0, 0.614 ns (``u_ring.frame_shift[32]`` 2.876 ns
                         to ``u_fifo.entries[2].value[0]`` 3.490 ns), and
                         group 3, 0.678 ns (``u_result.res_data[3]`` 2.776 ns
                         to ``lanes[0].u_projection.product_y_low[11]``
                         3.454 ns); groups 1 and 2 0.507 and 0.424 ns
check-hold-area          PASS, 0.81% (945 delay cells)
check-utilization        PASS, 61.25% routed without filler (reported)
check-floorplan          open on utilization alone (57.0% placed); scan
                         enable PASS, 12,461 flops
check-floorplan-routed   PASS, 108,313 routed signal nets on Metal2 to
                         Metal5; scan enable PASS
check-floorplan-routed-  PASS (the bad case failed as it must)
bad
scan-shift-sim           PASS, 8 of 8 chains
reset-x-sim              PASS
=======================  =====================================================

The clock check's figures on sign-off's SPEF equal, to the picosecond,
those read by hand on the ECO stage's last database with the flow's
extraction (section 5, Flow).

6  What the run decided
=======================

* The scan stitch mend (afd65bf) and the shift constraints' ring cut
  (5fdb974) hold in a whole run: crossings 15 of 15 and slack 78 of 78
  in both variants.
* clk's skew was met with the window step's levels. Every insertion
  delay was met; on this layout the latest sink stood at 3.454 ns
  before the step, so it took no buffer out. It put levels on 172 nets,
  against 29 on the trial copy of 98b96e1's, since more sinks stood
  early on this layout (from 2.532 ns). The step's setup guard took nothing
  out. Func setup at sign-off read +0.285 ns, 0.044 ns below the make
  signoff of 98b96e1's +0.329 ns, both on a memory's read data into its
  BIST collar, a path whose launch the memory clock step delays; which
  step moved it was not traced. The ECO check read +0.228 ns on the
  flow's extraction, against +0.106 ns in that run.
* Shift groups 0 and 3 remain over the skew limit; their cause is in
  section 3 and the pending row ``clock_skew``.
* The record holds the func variant alone; a shift row needs a run with
  ``SIGNOFF_RECORD=shift`` or ``1``.
