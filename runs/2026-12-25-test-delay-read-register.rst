..  ===========================================================================
..  2026-12-25-test-delay-read-register.rst   Test-mode input delay, tile read
..  ===========================================================================

===================================================================
2026-12-25  Test-mode input delay, tile read register, fanout trees
===================================================================

1  Changes
==========

Sign-off timing of run C (2026-12-25 record on fanout and reset trees)
left three classes of func setup misses after the ECO stage. Each was
fixed at its cause, and the flow ran again from synthesis on main at
ff6674d (eight threads).

* Test-mode input delay (b22e913). With pin-edge budgets in shift and
  capture, the registers beside the ``rst_n``, pixel, ``res_ready`` and
  ``scan_in`` pads needed about 1.5 ns of hold delay at the fast corner.
  The hold repair put it on the shared wire, where it took 4 ns at the
  slow corner and broke the functional budgets (``pix_data`` setup
  -0.846 ns, ``rst_n`` recovery -1.731 ns, ``scan_in[6]`` -1.421 ns).
  Those 22 inputs now enter the core through six delay cells on a
  multiplexer leg that ``test_mode`` selects (interface, section 1).
  The floorplan keeps the delay cells through the removal of synthesis
  buffers, the chains start at the multiplexer, and the floorplan check
  and the scan shift simulation follow its test leg.
* Tile read register (367e6f6). A TILE memory's read data (6.83 ns
  after the clock at the slow corner) crossed the die to the sampler's
  region registers in the same cycle, and 77 endpoints missed by up to
  0.560 ns. Each bank's 64 read bits are now registered beside the bank
  ahead of the crossbar, and the tile read takes three cycles (plan,
  section 4.3). 315 registers were added.
* Fanout trees (5904487). The tree stage rebuilds every net from a logic
  cell whose buffer tree reaches 32 pins or more through at least two
  buffers more in series than a balanced tree, as the reset trees were
  rebuilt before (floorplan, section 8.5). A BIST collar's data register
  had reached GRID1's last eight data pins through eight drive-1
  buffers (-0.149 ns).

2  Tree stage and global route
==============================

The tree stage built 153 fanout trees in 42.5 s, the five reset nets
among them. The table below compares the new run with run C. Figures are
func at the slow corner with placement or global-route estimates.

==============================  ====================  ====================
Figure                          Run C (ffea6aa)       This run (ff6674d)
==============================  ====================  ====================
Tree stage setup                -0.313 ns             -0.245 ns, TNS -0.504
Tree stage recovery             +3.205 ns (GRT)       +4.555 ns
``rst_n``, ``scan_in`` setup    not read              +1.029 ns, +0.945 ns
``pix_data`` setup              not read              +0.709 ns
Global route setup              -0.923 ns             -1.708 ns
Global route TNS                -73.7 ns              -34.5 ns
Failing endpoints at GRT        not read              82
Overflow                        435                   437
==============================  ====================  ====================

Every endpoint that fails at global route is internal to the core clock:
58 in the sampler's projection lanes, 8 Chien-Forney sums, 5 in the
reader's position unit and a few others. No input, reset or tile read
path is among them. The worst, a Chien-Forney denominator sum, runs
through an XNOR of drive 1 on 0.29 pF (3.7 ns slew), which the global
route's repair left; the ECO stage repairs such nets on extracted wires.

``make check-clocks`` on the tree database passes every limit: clk
0.575 ns of skew (2.528 to 3.104 ns), pix_clk 0.350 ns, ring_clk
0.152 ns, shift groups 0.448, 0.445, 0.497 and 0.474 ns.

The shift hold step ended at -0.787 ns with both corners loaded
(RSZ-0064, ring inputs into ring registers). With the fast corner alone
the same database reads -0.076 ns on ``ring_en``, so most of that figure
is the mixing of corners in the shift group clocks' latency.

3  Fill on the grid
===================

Run C's GDS was filled again from its kit-metal stage, and sign-off's drc
ran on it (four threads). With the fill script of cffcfb4, which moves
every fill placement onto the 5 nm grid, no off-grid shape was left
(115,156 on run C's GDS), but the density windows rose from 7 to 10.
That script placed fewer shapes than run C's (Metal2 431,312 against
453,907, 38.4% of the die against 39.0%), though its snap moved no Metal2
placement. The difference was the snap of the free region to the grid
before each fill shape, which run C's script (c1ba7e8) had and cffcfb4
dropped. With both snaps (a1f9a6a) the fill placed run C's shape counts
again, and drc failed only M2Fil.h.

===============  ===============  ===============  ===============
Rule             Run C (c1ba7e8)  cffcfb4          a1f9a6a
===============  ===============  ===============  ===============
off grid         115,156          0                0
M2Fil.h          7                9                7
M3Fil.h          0                1                0
drc time         3,236 s          3,594 s          3,059 s
===============  ===============  ===============  ===============

The seven windows lie in the middle of the die, where Metal2 outside the
memories stays under 20% with fill. The fill's 1 um shapes at 0.42 um
spacing find no more room there between pin-access pads and wires, so
the remedy has to add Metal2 that the design owns, for example Metal2
supply stripes in the logic area. That was not tried.

4  Detailed route and ECO stage
===============================

Detailed routing started on the global route above, with its 437
overflowed gcells over the memories' Metal4 band, since every failing
endpoint was internal and of the kind that the ECO stage repairs on
extracted wires. It ran 83 minutes at eight threads beside a CI run:
34,575 violations in the first pass to none, and antenna rounds of 419,
19, 2 and 0 nets. The ECO stage followed in about an hour, and its check
passed at both corners.

==========================================  ==========================  ==========================
Step                                        Run C                       This run
==========================================  ==========================  ==========================
Setup on the extracted route, before        -1.566 ns, TNS -67.6 ns     -0.522 ns, TNS -6.6 ns
repair
After repair, on estimates                  -0.541 ns                   -0.362 ns, TNS -1.6 ns
After the first route of changed nets       -1.453 ns, TNS -52.0 ns     -0.434 ns, TNS -5.4 ns
Shift hold, both corners loaded             -0.937 to -0.028 ns         -0.914 to -0.124 ns
Check, slow corner                          pass, setup -1.744 ns,      pass, setup -0.436 ns,
                                            TNS -37.4 ns                TNS -5.4 ns, hold +0.133 ns
Check, fast corner                          pass, hold +0.051 ns        pass, hold +0.051 ns
==========================================  ==========================  ==========================

The picture shows the routed database by unit. The decoder still spreads
over the three memory columns of the north half, and the sampler fills
the middle.

.. image:: 2026-12-25-test-delay-read-register.png

5  Sign-off timing
==================

Sign-off's timing group ran on the final database of ff6674d (``signoff
run --only timing -j 8``, 13 minutes). The table below gives the worst
slack of each check against run C's.

=======================  ===========================  ==========================
Check                    Run C                        This run
=======================  ===========================  ==========================
func, mbist setup        -1.421 ns, 103 endpoints     -0.235 ns, 6 endpoints,
                                                      TNS -0.669 ns
func recovery            -1.731 ns (``rst_n``)        +0.349 ns
func hold, fast          met                          +0.071 ns
shift setup              met                          -0.034 ns, 7 endpoints
shift hold, fast         met                          +0.071 ns
capture hold, fast       -0.025 ns (``scan_in[0]``)   +0.071 ns
capture removal, fast    met                          +0.385 ns
electrical, sdc,         pass                         pass
exceptions, constrained
clocks                   pass                         fail: one clock pin at
                                                      555 ps against 150 ps
=======================  ===========================  ==========================

The six func endpoints are logic paths of the core clock:

* ``u_reader.u_position.module_mask`` from ``u_dm_walk.anchor_row[1]``,
  -0.235 ns;
* ``u_locator.u_histogram.candidate_valid`` from ``total[25]``, -0.194 ns;
* the sampler lanes' ``x[27]``, -0.135 and -0.056 ns;
* two TILE1 collar compare registers from the memory's read data,
  -0.045 and -0.003 ns.

No test-mode input, reset or tile read path is among them. The shift
misses are ``ring_en`` into ring registers on the 10 ns test clock's 6 ns
window, by 0.034 ns at most. The tree stage's and the ECO's shift hold
repairs run with both corners loaded, and there the group clocks'
latency mixes the corners (section 2), so they give ``ring_en`` more
delay than the fast corner needs.

The clock pin is ``u_sampler.lanes[0].u_projection.recip_value[2]``. The
tree stage's ``clock_tree_synthesis`` left it on an upper level net of
its lane clock's band branch (``clknet_3_7__leaf_...clk_band1``), whose
buf_16 stands 230 um west and also drives five leaf buffers. The tree
database already had it so, and neither ``make check-clocks`` nor the ECO
check judges clock-pin slew at the typical corner.

The same net costs the routed clock tree its limits. ``make check-clocks``
with sign-off's slow SPEF reads clk from 2.406 ns (COL memory) to
3.676 ns (``recip_value[10]`` of the same lane, on the same net), so
insertion (3.5 ns) and skew (1.270 ns against 0.6 ns) both fail, as
does shift group 1 (0.898 ns). pix_clk (0.339 ns), ring_clk (0.250 ns),
the result clock and shift groups 0, 2 and 3 (0.530, 0.538 and 0.458 ns)
pass. At the tree stage the check had passed on placement estimates (clk
0.575 ns). The next tree stage must move every register off a net that
drives clock buffers, onto the nearest leaf, and fail on any left.

6  Far clock sinks at the tree stage
====================================

After this run the tree stage moves every register or memory more than
150 um from the driver of a clock net that also drives tree buffers to
the nearest leaf below (floorplan, section 8.4). Run alone on this run's
placement (``cts.tcl``, six threads), it found ten such sinks and moved
six, ``recip_value[2]`` among them, which now hangs on a split leaf
buffer 22 um away. Tree stage setup stayed at -0.245 ns (TNS -0.346 ns),
and ``make check-clocks`` on that database passes every limit, clk at
0.528 ns of skew (0.575 ns before). The holds, route and ECO stage have
not run on it.

7  Not run
==========

The GDS stage wrote this run's GDS with the fill of a1f9a6a, and its own
density run found M2Fil.h in 7 windows and nothing else. Function, power,
IR, drc and lvs were not run on this run's database. CI passed on a clean clone of ff6674d with an
empty HOME in 35 min 46 s (``make ci``), beside the detailed route.
