..  ===========================================================================
..  2026-12-25-fanout-reset-eco.rst   Fanout, reset trees and the ECO touch-up
..  ===========================================================================

=======================================================
2026-12-25  Fanout, reset trees and the ECO touch-up
=======================================================

1  Runs
=======

Three runs shared the machine, each in a worktree of its own with its own
build folder and a pinned thread count.

=====  ==================================================  ===========================  =======
Run    Database and scripts                                Stages                       Threads
=====  ==================================================  ===========================  =======
A      routed database of 71d8b27 (placement and tree of   ECO stage, final, GDS,       5, 4, 3
       4cf2556, first record of 2026-12-25), ECO scripts   sign-off groups
       of ac36734 and c397040
B      flow of ac36734 from synthesis (reused) to global   floorplan to global route    8
       route; its detailed route was stopped
C      placement of B, clock tree stage of ffea6aa         tree to GDS                  6, 8
       (reset trees), ECO of bfc9260
=====  ==================================================  ===========================  =======

2  Changes
==========

* Clock nets over the kit's fanout limit of 8 are split into cluster
  levels after the tree and again after the balance, and the tree stage
  stops if one is left (7a37a47). The tree builder had left one root
  buffer driving 16 or 32 registers on six small gated nets: four
  sampler region clocks, the sampler's setup clock and the ring clock.
* The ECO's buffering gives a driver over the fanout limit a buf_8 for
  each part of its loads, at the part's centre, in place of one buffer
  beside it that took over every load (ac36734).
* The ECO stage ends with a last touch-up, route of its nets and antenna
  round after the antenna rounds (c397040), since the diodes and reroutes
  of those rounds put a memory's data output over its limit.
* Register resets are rebuilt as balanced trees at the clock tree stage
  (ffea6aa, floorplan document section 8.5), in place of placement's
  fanout chains.
* The global route writes its worst paths and failing endpoints to its
  reports (4fde3f0).
* The shift and capture constraints count test-mode port budgets from the
  clock edge at the pad again (bfc9260), after sign-off's sdc check failed
  the mean-arrival references of 14fc2db in run A (section 4).

3  Run A: the ECO stage on the revised RTL's routed database
============================================================

The ECO stage ran by make from 06:27 to 07:58 (five threads), with make
told to take the routed database as built. Figures are the stage's own,
one corner a session on extracted wires, slow corner unless named.

==========================================  ===============================================
Step                                        Figure
==========================================  ===============================================
Repair on the extracted route               setup -2.821 ns (TNS -109.4 ns) to -0.556 ns on
                                            estimates; 107 pins over their limits to none;
                                            six drivers over the fanout limit split (the ring
                                            clock and the sampler's setup clock at 32 loads
                                            into four parts each, four region clocks at 16
                                            into two)
Hold, func, mbist, shift, capture           650, 113 and 38 changed nets; shift from
                                            -1.398 ns to -0.940 ns with both corners loaded,
                                            the repair warning RSZ-0064
First route of 1,446 nets                   setup -0.938 ns, TNS -109.5 ns
Touch-up                                    35 pins over, 13 drivers buffered
Second hold round, reroute of 70 nets       func fast +0.014 ns to +0.050 ns; shift -0.983
                                            ns to -0.758 ns, RSZ-0064 again
Antenna round                               39 violations, then none
Check on the antenna round's database       setup -0.815 ns, TNS -95.3 ns, hold +0.105 ns;
                                            failed on one pin: TILE3 ``A_DOUT[31]`` at 70 fF
                                            against 60 fF
Last touch-up, route and antenna round      1 driver buffered, 2 nets routed, no antenna net
Check, slow corner                          pass: no pin over a limit, no antenna net, no
                                            route marker; setup -0.815 ns, hold +0.105 ns
Check, fast corner                          pass; hold +0.040 ns
==========================================  ===============================================

Sign-off's timing, placement, routing and antenna groups then ran on the
final database (``signoff run signoff/cardston.toml --only
timing,placement,routing,antenna -j 3``, 43 minutes, on a loaded
machine):

==========================  ============================================================
Group                       Result
==========================  ============================================================
placement, parasitics,      pass
corners, routing,
antenna, exceptions,
constrained
electrical                  every limit met in every mode and corner; the group failed
                            only because the pending row ``cardston:electrical`` had
                            nothing under it
slack, func and mbist       setup -0.739 ns (TILE3 collar data into ``A_BIST_DIN[63]``,
                            103 endpoints); recovery -0.557 ns (core reset synchronizer
                            into decoder registers, 180 endpoints); hold met at every
                            corner (+0.065 ns fast, sampler interpolator)
slack, shift                hold -0.657 ns slow, -0.453 ns fast, one endpoint
                            (``scan_in[2]`` into the pixel write reset synchronizer's
                            second stage); setup +0.121 ns (``ring_en``)
slack, capture              every check met: setup +12.893 ns, hold +0.143 ns slow and
                            +0.065 ns fast, removal +1.180 ns, recovery +11.513 ns
clocks                      one clock pin over its slew at the typical corner
                            (``u_lockup_0/GATE_N``, 176 ps against 150 ps) in each
                            mode; every port-register skew item passes
sdc                         failed: the test-mode input and output delays of shift and
                            capture stand 1.584 ns (shift) and 2.947 ns (capture) after
                            the pin edge at their minimum, where the limits ask at most 0
==========================  ============================================================

Against the same database without the ECO stage (record "First detailed
route of the revised RTL"), func setup went from -2.587 ns to -0.739 ns,
slew, capacitance and fanout pins from 74, 26 and 6 to none, shift hold
from -1.900 ns to -0.657 ns (one endpoint), and capture hold and removal
from -3.337 ns and -1.907 ns to met. The recovery miss was hidden there
behind the setup figure.

The recovery path runs from the core reset synchronizer through eleven
buffers, nine of them ``sg13g2_buf_1`` in series as placement's
repair_design left them for fanout, 6.9 ns to a decoder register. That
is the cause of the reset trees in section 5.

Fill density on the GDS of this database, by the GDS stage's own run of
the kit's density deck: 10 markers (M2Fil.h 9, M3Fil.h 1), the windows
of 800 um over the middle of the die at 22.2% to 24.97% Metal2 against
25%. In the worst window, (1200, 400) to (2000, 1200) um, memories cover
14.2% and hold 37.2% Metal2 inside; outside them Metal2 is 19.7%, of
which the project's fill gives 6.3% of the window. Between pin-access
pads and Metal2 wires little room is left for fill of the 1 um minimum
width at 0.42 um spacing. Metal2 over the whole die is 38.1%.

4  Test-mode port budgets
=========================

The clock branch work of 14fc2db referred the shift and capture port
budgets to the register nearest the mean clock arrival (the sign-off
helper ``at_mean_arrival``), so that an input entering beside its
registers would not need the tree's insertion delay as hold delay. The
locked limits give these ports no ``against`` entry, and for pads the
default is the pin. Sign-off's sdc check measured the minimum delays
1.584 ns and 2.947 ns after the pin edge and failed them (section 3).
The constraints now count the budgets from the clock edge at the pad, as
before 14fc2db (bfc9260). On the tree database of run C they leave hold
at -0.549 ns in shift (22 endpoints, ten of them pixel capture
registers) and -2.154 ns in capture (37, eleven pixel capture
registers), which the modes' hold repair has to give as delay. The
earlier miss of this kind cost a pixel input 3 ns of functional setup in
a run of the first pass; run C is the first with the budgets back at the
pin and its figures decide whether the hold repair keeps within the
sensor's functional window.

5  Runs B and C: clock nets, reset trees and the global route
=============================================================

Run B took main's flow at ac36734 from the reused synthesis through the
global route. At the tree stage (placement estimates) ``make
check-clocks`` passed in func and shift: ``clk`` 2.523 to 3.031 ns
(skew 0.508 ns), ``pix_clk`` 2.801 to 3.149 ns, ``ring_clk`` 2.308 to
2.460 ns, the result clock 2.726 ns, shift groups 0.471, 0.479, 0.486
and 0.366 ns. Hold buffers are 0.40% of the cell area (432 cells).

Run C rebuilt the clock tree stage on B's placement with the reset trees
of ffea6aa. The five nets found were the core reset (9,920 sinks, 1,616
placement buffers removed, four levels), the clock-control reset (1,338),
the result reset (107), the ring reset (155) and the pixel capture's
write reset (263); building them took under 30 s.

============================  ====================  ====================
Figure                        B (ac36734)           C (ffea6aa)
============================  ====================  ====================
Tree stage setup, TNS         -0.313 ns, -0.495 ns  -0.313 ns, -0.393 ns
Global route overflow         416                   435
Global route setup            -2.741 ns             -0.923 ns
Global route TNS              -127.7 ns             -73.7 ns
Global route hold (slow)      -0.317 ns             -0.278 ns
Recovery at global route      +0.358 ns             +3.205 ns
Worst path at global route    Berlekamp-Massey      TILE2 ``A_DOUT[59]``
                              element 26: an XNOR   into a sampler region
                              of drive 1 on 0.412   register: a buf_4 on
                              pF, 5.3 ns slew       0.427 pF after the
                                                    memory's 6.8 ns read
============================  ====================  ====================

In C the core reset reaches its registers 4.4 ns after the synchronizer's
clock pin, against 7.1 ns in B. 162 of C's 217 failing endpoints at
global route are sampler region registers fed from the four TILE
memories through one ``mux4``: the read takes 6.8 ns of the 8.695 ns
period at the slow corner, so the wire across the die to the sampler has
about 1 ns. B's detailed route was stopped at 08:15 in favour of C.

6  Run C: detailed route, ECO stage and sign-off
================================================

Run C's detailed route (8 threads, 75 minutes) ended with no violation,
and its antenna rounds found 14 nets, then 1 and 0. The ECO stage ran
with the pin-edge constraints of bfc9260, whose test-mode hold misses it
repaired on the extracted wires:

==========================================  ===============================================
Step                                        Figure
==========================================  ===============================================
Repair on the extracted route               setup -1.566 ns (TNS -67.6 ns) to -0.541 ns on
                                            estimates, 161 pins over their limits to none
Hold in shift, first round                  -0.937 ns to -0.028 ns
Hold in capture, first round                -1.907 ns to -0.072 ns
First route of 1,239 nets                   setup -1.453 ns, TNS -52.0 ns
Hold in capture, second round               -0.427 ns to +0.051 ns
Check, slow corner                          pass; setup -1.744 ns, TNS -37.4 ns, hold
                                            +0.105 ns
Check, fast corner                          pass; hold +0.051 ns
==========================================  ===============================================

Sign-off's timing, placement, routing and antenna groups on its final
database (``-j 4``):

==========================  ============================================================
Group                       Result
==========================  ============================================================
placement, parasitics,      pass
corners, antenna
electrical                  pass, every limit in every mode and corner
slack, func and mbist       setup -1.421 ns, 103 endpoints, 22.78 ns in all; recovery
                            -1.731 ns (``rst_n`` into the pixel reset synchronizer, 6
                            endpoints); hold met (+0.070 ns fast)
slack, shift                every check met (hold +0.070 ns fast)
slack, capture              hold -0.025 ns on one endpoint (``scan_in[0]`` at the
                            fast corner), every other check met
clocks                      every item met: clock-pin slew at the typical corner and
                            every port-register item in every mode; the group failed
                            only because the pending row ``cardston:clocks`` had nothing
                            under it, and the row is removed
sdc, exceptions,            pass; the pin-edge test-mode budgets of bfc9260 meet the
constrained, routing        limits' port items
==========================  ============================================================

The run took 32 minutes and ended SIGNOFF FAIL with only the slack group
open and the clocks group failed on its emptied pending row.

By startpoint, the func misses of the two runs are:

====================================================  =========  =========
Class                                                 Run A      Run C
====================================================  =========  =========
memory read into the sampler (TILE ``A_DOUT``)        69         77
BIST data from a collar register through a chain      31         8
of drive-1 buffers
test-mode inputs: ``pix_data``, ``pix_fval``,         0          17
``pix_lval``, ``res_ready``, ``scan_in``, and
``rst_n`` recovery into the reset synchronizers
core reset recovery                                   180        0
other                                                 3          2
====================================================  =========  =========

The reset trees removed the recovery class. The test-mode input class is
new in run C: the pin-edge budgets of shift and capture ask each of
these paths for about the tree's insertion delay as hold delay, the hold
repair of those modes gives it with delay cells, and the same cells are
about twice as slow at the slow corner, where the functional budgets of
the same pins (7.5 ns of the pixel clock's half period, the tester's 40%
of the core clock, the bound on ``rst_n`` into its synchronizers) then
miss. No delay on a shared path meets both; the remedy is a path whose
delay only the test modes see, or a tester strobe later than the pin
edge, and neither is made.

``make check-clocks`` on run C's final database with sign-off's slow
SPEF (extracted, nominal delays): ``clk`` 2.420 to 3.275 ns, skew 0.855
ns, fails (the COL memory's clock pin earliest, a decoder syndrome
register latest); ``pix_clk`` 0.345 ns, ``ring_clk`` 0.147 ns and the
result clock (2.833 ns at its registers) pass; shift groups 0.528,
0.605, 0.522 and 0.345 ns, group 1 failing by 5 ps. Every insertion is
within 3.5 ns. At the tree stage by placement estimates ``clk`` had
0.508 ns of skew.

Run C's GDS (c1ba7e8, fill polygons snapped to the grid) leaves 7
density markers by the GDS stage's own run of the kit's density deck
(M2Fil.h 7, none on Metal3; Metal2 38.7% over the die), against 10 on
run A's. Sign-off's drc on it (``--only drc -j 8``, 3,236 s, machine
otherwise idle) confirms the 7 M2Fil.h windows and finds the off-grid
fill again, more of it: 15,072 Metal1, 1,296 Metal3, 32,820 Metal4 and
65,968 Metal5 shapes, all outside the core. Snapping the polygons did
not help, because the filler shifts its pattern in 1 nm steps to fit
each polygon: 934 fill placements of run C's GDS stand off the 5 nm
grid, while every array step and every shape inside the fill cells is
on it. The fill now moves each placement to the nearest grid point; on
a copy of run C's GDS the same code left 0 of 934 placements off the
grid. No GDS has been written with it, and drc has not checked it.
``2026-12-25-fanout-reset-eco.png`` shows run C's final database by
unit: the sampler spreads between the TILE columns, the decoder along
the north edge.

The tree-stage databases of run C's build folder were built again at
12:04 to 12:15 by the scripts of c1ba7e8 (pin-edge constraints), when a
picture target started the flow's chain in that folder; its final
database, GDS and sign-off figures above are those of 10:53 and 12:07
and were not touched.

7  Not run
==========

The density markers were not cleared; the fill has no more room at its
spacing, and the next attempt is the global route's Metal2 setting or
fill in the memories' free area. Sign-off's drc and lvs on run A's GDS ran
as one run of 7,261 s at four threads, beside run C's route and ECO
stage: LVS passed every item (28 of 29; the group failed only because
the pending row ``cardston:lvs`` had nothing under it, and the row is
removed), in about 2,790 s after the drc group's 4,469 s. The drc group
found, besides the ten density windows, 62,156 fill
shapes of Metal1, Metal3, Metal4 and Metal5 off the 5 nm drawing grid,
all in the pad ring; c1ba7e8 snapped the fill polygons to the grid,
which did not help (section 6). Capture-mode power and the own checks
were not run on run A's database. The clock-pin slew on
``u_lockup_0/GATE_N`` was not treated on its own; on run C's database
it is within the limit.
