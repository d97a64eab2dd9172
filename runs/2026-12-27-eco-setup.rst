..  ===========================================================================
..  2026-12-27-eco-setup.rst   ECO setup step mended: placement estimates,
..                             chain removal and useful skew
..  ===========================================================================

================================================================
2026-12-27  ECO setup step: placement estimates, useful skew
================================================================

1  Cause of the stop
====================

The ``make signoff`` of 98657d7 stopped in ``5_3_22_eco_setup`` with
RSZ-0074: the resizer could not build a buffer tree from the stored
global route of ``net24823`` in the ``module_mask`` cone, which reached
two of its three pins (runs/2026-12-26-design-repairs.rst).

repair_timing's Tcl command sets the parasitics source to
``detailed_routing`` whenever the block is routed (read from the
command's body in OpenROAD 26Q2), whatever source the session set
before. With that source the resizer takes its trees from the stored
global routes. Three trials on a copy of the ``5_3_21_eco_antenna``
database and SPEF of that flow, with the constraints of d521b4d:

* the guides of a new global route of every net (FastRoute, every wire
  taken up, ``write_guides``) read in with ``read_guides`` before the
  repair: RSZ-0074 on another net of the same cone;
* ``global_route -start_incremental`` before the repair and
  ``-end_incremental`` after it: RSZ-0074 on ``net24823`` again;
* the resizer's ``rsz::repair_setup`` called with the source that the
  session set, placement: it ran to the end, with Steiner-tree
  estimates for the changed nets and the extracted wires of every other
  net. This is what the step now does.

2  Trials of the repair
=======================

Each row is a run of the step on that copy, at three or four threads.
"Estimate" is the repair's own final worst slack (func, slow corner).
Where the step was followed by the route (``eco.tcl``), the antenna
rounds (``eco_antenna.tcl``) and the extraction, "Extracted" is the
worst func setup slack of ``5_3_24_eco_antenna`` on its extracted wires
(``report_checks`` at the slow corner, as ``load_routed`` reads it).
Every routed trial ended with 0 route violations and 0 antenna nets.
Before the step the worst slack was -0.211 ns (``module_mask``).

=====  =====================================  ======  =======  ======  =========  =========
Trial  Moves, margin, passes                  Sized   Buffers  Swaps   Estimate   Extracted
=====  =====================================  ======  =======  ======  =========  =========
1      unbuffer, sizeup, swap, buffer;        4       16       13      -0.039     not routed
       0.1 ns; 20
A      every move; 0.1 ns; 100                8       18       17      +0.020     not routed
B      as 1 and clone; 0.2 ns; 100            33      28       27      +0.048     not routed
D      as B; 0.3 ns; 200                      96      46       35      +0.078     -0.158
E      unbuffer, sizeup, swap, clone;         100     0        35      -0.091     -0.190
       0.3 ns; 200
F      D, then chained buffers taken out      96      46       35      +0.078     +0.038
G      F with one useful-skew level           81      28       28      +0.075     +0.017
H      F with up to three levels (f74276d)    79      30       25      +0.154     +0.125
=====  =====================================  ======  =======  ======  =========  =========

In D the binding path after the route ran through twelve buf_1 that the
buffer move had placed side by side (``rebuffer41262`` to
``rebuffer41273``, all within 10 um) on one branch of the cone, 1.13 ns
of delay by the repair's estimate and 1.36 ns on the extracted wires.
A chain of buffers with one load each adds delay and no drive. F takes
out each new buffer of the repair that is the only load of another new
buffer within 20 um (17 in F, 11 in H), and the extracted slack rose by
0.196 ns.

The end registers of the cone start late: ``anchor_row`` is launched at
3.06 ns and ``module_mask`` captured at 2.73 ns (late and early clock),
while ``module_mask`` launches paths with 7.2 ns of setup slack and
captures paths with 3.5 ns of hold slack. Before the repair, each clk
register with setup slack under 0.1 ns, at least 1 ns of setup slack on
the paths that it launches and 1 ns of hold slack on its inputs gets a
buf_1 ahead of its clock pin (0.10 to 0.11 ns each), up to three levels,
until its slack reaches 0.1 ns, and only while its clock arrival stays
0.1 ns below the latest clk sink, so that the clock check's skew is
unchanged. In G a single level let the repair stop at the same
estimate with less sizing, and the route then gave less than F. In H
``module_mask`` took two levels (the third passed the ceiling and was
taken out), ``module_column[5]`` two, and three more registers one.

3  Flow of 25bc7f3 and f74276d
==============================

A clean clone of 25bc7f3 ran the flow to ``5_3_21_eco_antenna`` and its
extraction at eight threads (``make ... FLOW_THREADS=8``, build folder
empty at the start), then was moved to f74276d, which changes only the
ECO setup step and documents, and ``make signoff`` went on from
``5_3_22``. On that flow the worst func setup slack before the step was
-0.460 ns (``module_mask``), with ``module_column[5]`` at -0.127 ns and
``module_data`` at -0.076 ns.

The step skewed nine registers with 15 buf_1 (``module_mask``,
``module_column[5]`` three levels each; ``module_data`` and
``module_column[4]`` two), and ``module_mask`` went to -0.201 ns; the
repair then read +0.137 ns, with one chained buffer taken out. After
the route of 279 nets and the antenna rounds, the extracted wires of
``5_3_24_eco_antenna`` read -0.003 ns on ``module_mask``: 0.14 ns below
the estimate, against 0.03 ns in trial H. The run was stopped there,
and 98b96e1 runs the three steps a second time on those extracted wires
(``5_3_24_1_eco_setup`` to ``5_3_24_3_eco_antenna``).

In the second round (``make signoff`` of 98b96e1 in the same clone,
from ``5_3_22`` again, since the step's inputs now name
``clock_latency.tcl``; ``5_3_22`` to ``5_3_24`` gave the same figures)
``module_mask`` took one more level (3.504 to 3.598 ns, against a
ceiling of 3.612 ns; a second passed the ceiling and was taken out),
and the repair read +0.122 ns with 54 nets to route again. The
extracted wires of ``5_3_24_3_eco_antenna`` read +0.106 ns on
``module_mask``, the next endpoint +0.256 ns (``module_row[4]``).

4  make signoff of 98b96e1
==========================

The clone of section 3 went on from ``5_3_22`` to the GDS and
``scripts/signoff.sh`` at eight flow threads and four sign-off threads
a variant, with nothing else heavy beside the variants. The clone lies
outside the folder that holds the locked limits, so sign-off's ``lock``
item read N/A there; ``signoff lock`` passes in the repository.

Flow, from the logs and the ECO check:

* placement at 55.4% (the placer's own figure), global route by CUGR
  with a wire overflow of 11, detailed route with 0 violations;
* ECO check at both corners passed on ``5_3_31_eco_antenna``: setup
  +0.106 ns and hold +0.109 ns at the slow corner, hold +0.025 ns at
  the fast corner (flow extraction);
* GDS fill 12 minutes (``6_final_gds_fill``), and the kit's density
  deck passed every rule on the filled GDS.

Sign-off, both variants (``build/signoff/run-func.log`` and
``run-shift.log``):

=============  ===================================================================
Check          Result
=============  ===================================================================
equiv          six items proved; FAIL on the pending row ``cardston:equiv`` alone,
               which nothing failed under any more (row removed in afd65bf)
crossings      FAIL, 14 of 15: ``u_write_reset.u_stage_1`` feeds its second stage
               and ``u_lockup_2``; the stitch is mended in afd65bf
slack          FAIL, 77 of 78: shift setup -0.964 ns, ``ring_en`` to
               ``response_shift[43]/D`` (3 endpoints); func and mbist setup
               +0.329 ns (``tile3_collar.some_zero[11]``; ``module_mask``
               +0.352 ns), pixel bus +0.531 ns, result bus +0.463 ns, capture
               +3.985 ns, hold +0.057 ns (fast corner); the shift constraints of
               5fdb974 cut these paths, whose D input scan_en deselects
clocks         PASS, 47 of 47
drc            PASS, 3 of 3 (func 3,794 s, shift 3,933 s)
lvs            PASS, 28 of 28 (func 4,746 s, shift 4,962 s)
power, ir      PASS (see below)
record         OPEN: runs/signoff.csv has no row yet
others         design, size, structure, antenna, placement, bench, grid,
               coverage, parasitics, electrical, corners, exceptions,
               constrained, sdc, routing, macros, gatesim (24 of 24),
               mutants, rtl, goals: PASS
=============  ===================================================================

Each variant ended "SIGNOFF FAIL ... 25 passed; failed: equiv,
crossings, slack; open: record; not applicable: lock, frozen, rebuilt,
levels, faults", in 95 minutes side by side (about 14 GB each). Its
figures line gives, among others, synth_cells=90881,
cell_area_um2=1.8887e+06, wire_length_um=7.0327e+06, power_mw=150.01
(func), setup_slack_ns=-0.96365 and hold_slack_ns=0.057279.

With the cut of 5fdb974 in the shift constraints, OpenSTA on this run's
final database with sign-off's slow SPEF reads shift setup +1.575 ns
(``tile3_collar.some_zero[11]``); that is a reading by hand, not a
sign-off run.

The own clock check (``make check-clocks`` with sign-off's slow SPEF)
fails: clk 2.624 to 3.535 ns, a skew of 0.910 ns and an insertion delay
over the 3.5 ns limit, at a sampler projection register; the shift
groups read 0.738, 0.600, 0.669 and 0.702 ns. pix_clk (0.452 ns),
ring_clk (0.235 ns) and the result clock meet it. None of the latest
or earliest sinks is a register that the useful-skew step delayed.

Power at the typical corner from sign-off's instance table
(``power/instances.tsv``), an estimate since the memories have a
typical-only model:

========  ============================  =========  =========  =========
Variant   Window                        Power      Drop VDD   Drop VSS
========  ============================  =========  =========  =========
func      ``func_power``, 13.27 us      150.0 mW   0.78%      0.53%
shift     ``shift_power``, whole run    70.4 mW    0.32%      0.22%
========  ============================  =========  =========  =========

The func figure is the first on the ``func_power`` window, against the
limit of 1.6% at the workload's power. Of the 150.0 mW, the standard
cells take 127.7 mW, the memories 14.2 mW and the pads 8.1 mW.

``scripts/signoff.sh`` then ran power and IR of memory BIST (146.9 mW,
0.77% on VDD, 0.50% on VSS) and of the capture burst (35.6 mW, 0.17% and
0.11%), each SIGNOFF PARTIAL with its two items passed, and the own
checks: the hold buffer share is 0.78% (902 delay cells), utilization
61.09% routed without filler, and the floorplan check passes with
utilization open at 57.0% placed. The clock check is in section 4
above.

The scan shift simulation (``make scan-shift-sim``, 362 s) failed on
chain 0 and passed the other seven chains: chain 0 did not repeat
``scan_in[0]`` at any length. The netlist was read with odb from the
chain's first flop, ``u_core.u_input.u_capture.data_q[0]``, back to the
pad (one delay cell, the test-mode input delay multiplexer, four delay
cells, the pad), all connected, and a bench copy with a monitor showed
that flop taking ``scan_in[0]`` at each group 0 edge. Compared with the
pattern, the unload of chain 0 matched it at the chain's length except
for the first bit loaded. The bench raised scan_en at the same instant
as the first shift edge, and group 0's first flop then took D or SCD as
the simulator ordered the events of the scan enable (behind three delay
cells in this layout) and of the clock. The bench now raises scan_en in
the low phase of the cycle before the first shift edge. With that, the
check passed 8 of 8 chains on this run's final netlist (266 s, run by
hand), and ``make scan-shift-sim-case`` and ``make scan-shift-sim-bad``
behave as before: the small case passes and each bad case fails with
its fault. The reset simulation passed.
