..  ===========================================================================
..  2026-12-26-memory-clock-level.rst   A buffer level at early memory clocks
..  ===========================================================================

================================================================
2026-12-26  A buffer level ahead of the early memory clock pins
================================================================

1  Cause
========

On the routed and extracted database of 85c6aa2, ``make check-clocks``
with sign-off's slow SPEF read clk skew 0.687 ns and shift group 3
0.628 ns, against 0.6 ns (runs/2026-12-25-cugr-global-route.rst). A list
of every clk sink's latency on that database showed where the spread
comes from:

* The earliest nine sinks are memory clock pins: COL 2.555 ns, TILE2
  2.574, TILE3 2.590, TILE1 2.612, GRID1 2.614, TILE0 2.622, CW1 2.685,
  CW0 2.691 and GRID0 2.697 ns. The earliest register is at 2.727 ns.
  Each memory's clock comes through its own clock gate and two buffer
  levels, a shorter branch than the registers'.
* The latest 23 sinks, 3.186 to 3.242 ns, are three leaves of the
  sampler's band 3 tree (``clk_band3``). That gate's clock input is at
  the end of a 0.31 pF net 487 um long from the group 3 driver, and its
  tree runs south and back north to the three leaves. Only these 23
  sinks stand above 3.155 ns.

Moving the band 3 leaves would change the launch and capture clock of
about 300 registers, and loading the band's first buffer with their
wires would delay every other leaf of the band. The memories instead
take one more buffer level each, which moves 12 pins at most. Their
read paths then start later: the worst memory read setup on the
database of the last setup step was 0.45 ns at the slow corner, and the
level adds about 0.1 ns.

2  Change
=========

``eco_clock_memories.tcl`` (step ``5_3_25``; floorplan document,
section 9.1) measures every clk sink on the extracted wires of
``5_3_24`` with nominal delays, as the clock check does. The clock
check's latency measurement moved into ``clock_latency.tcl``, which
both read. Each memory clock pin below the window of the latest sink
(latest minus 0.6 ns, plus 0.05 ns of guard) gets a buffer 26 um out
from the memory edge nearest the pin, driving the memory's A_CLK and
A_BIST_CLK. Of buf_16, buf_8 and buf_4, the strongest that brings the
pin into the window is kept, or the one nearest it. Hold is then
repaired in every mode on the last route's wires, as in the steps after
the first route, and the changed nets are routed and checked for
antennas again.

3  Run
======

The steps ran by hand with the scripts' commands at four threads, on
the database and SPEF of ``5_3_24_eco_antenna`` of the trial of
runs/2026-12-26-eco-setup-last-route.rst. That database is byte for
byte the one that the ``make signoff`` of eba2b71 wrote (same MD5).

The memory step, by its log (our extraction, nominal delays):

========  ==========  ==========  ========
Memory    Before      After       Buffer
========  ==========  ==========  ========
COL       2.555 ns    2.675 ns    buf_4, 0.017 ns short of the window
TILE2     2.574 ns    2.693 ns    buf_4
TILE3     2.590 ns    2.707 ns    buf_4
TILE1     2.612 ns    2.706 ns    buf_16
GRID1     2.614 ns    2.708 ns    buf_16
TILE0     2.622 ns    2.717 ns    buf_16
CW1       2.685 ns    2.780 ns    buf_16
CW0       2.691 ns    2.787 ns    buf_16
========  ==========  ==========  ========

GRID0 (2.698 ns), HIST, LB0 and LB1 were in the window and kept their
clock. The step released 16 nets. Hold at the fast corner in func mode
then read -0.004 ns, and the func step repaired it to +0.051 ns (82 nets
released); the mbist, shift and capture steps found nothing to repair.
The route step ended with no violation, and the antenna session found
no net over its ratio. The ECO check (``eco_check.tcl``) then passed at
both corners: setup -0.080 ns on its own extraction, hold +0.146 ns
(slow) and +0.051 ns (fast), no slew, capacitance, fanout, antenna or
route marker.

``make check-clocks`` on ``5_3_31_eco_antenna`` with sign-off's slow
SPEF of that database (nominal delays, slow corner):

==========  ==========  ==========  ==========  ======
Clock       Min         Max         Skew        Result
==========  ==========  ==========  ==========  ======
clk         2.681 ns    3.242 ns    0.561 ns    PASS
pix_clk     2.128 ns    2.490 ns    0.362 ns    PASS
ring_clk    2.031 ns    2.228 ns    0.198 ns    PASS
res_div     2.703 ns    2.713 ns    0.011 ns    PASS
shift_g0    2.787 ns    3.199 ns    0.412 ns    PASS
shift_g1    2.697 ns    3.139 ns    0.441 ns    PASS
shift_g2    2.681 ns    3.136 ns    0.455 ns    PASS
shift_g3    2.697 ns    3.242 ns    0.544 ns    PASS
==========  ==========  ==========  ==========  ======

Insertion is met on every clock (clk 3.242 ns, result port registers
2.712 ns). Before the step, clk read 0.687 ns and shift group 3
0.628 ns on the database of 85c6aa2.

Sign-off's timing group on ``5_3_31_eco_antenna``
(``signoff run -j 3 --only timing -D stage=5_3_31_eco_antenna``,
1,720 s on a loaded machine): parasitics, electrical, slack, corners,
exceptions, clocks (47 items, clock-pin slew among them), constrained
and sdc pass. Setup +0.122 ns (func and mbist, ``module_mask``), hold
+0.074 ns (fast corner, every mode).

The refactored clock check gave the same table as before on the
database of 85c6aa2 (clk 0.687 ns, shift group 3 0.628 ns), and
``make check-clocks-bad`` still fails on its bad case (pix_clk skew
4.727 ns).

4  Not run
==========

* The steps are not yet in a whole ``make signoff``. The make signoff of
  eba2b71 (pulled to ea37f2d before sign-off) ran without them.
* No GDS, drc, lvs, power, IR or function check ran on this database.
* The band 3 tree's late leaves are unchanged; they set the latest sink
  at 3.242 ns.
