..  ===========================================================================
..  README.rst   Table of flow runs
..  ===========================================================================

==========
Flow runs
==========

1  Runs
=======

Every run that decided something has a record in this folder. The table
below gives each run's stage reached and its figures. Timing is the func
mode at the slow corner with 5% OCV and 250 ps uncertainty, from placement
parasitic estimates with ideal clocks (the result clocks propagated).
Hold is the worst hold slack at the slow corner before any hold repair.
Overflow is the placer's share of overflowed routing tiles. No run has
been routed, so no DRC count exists yet.

=======================================  ========  =========  ========  ========  ========  ========  =====  =========  ======
Run                                      Core      Stage      WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cells      Util.
=======================================  ========  =========  ========  ========  ========  ========  =====  =========  ======
2026-12-22-first-placement               2,420 um  placement  -2.591    -272.0    -0.763    9.0%      none   1.776 mm2  54.7%
2026-12-22-first-placement               2,460 um  placement  -1.964    -366.8    -0.759    8.7%      none   1.778 mm2  53.0%
2026-12-22-shift-port-clocks             2,460 um  placement  -2.607    -285.7    -0.750    8.7%      none   1.779 mm2  53.0%
2026-12-22-flat-synthesis-outline        2,460 um  placement  -1.654    -61.3     -0.753    not read  none   1.302 mm2  45.4%
2026-12-22-flat-synthesis-outline        2,280 um  placement  -1.263    -56.2     -0.761    9.95%     none   1.308 mm2  53.0%
2026-12-22-timing-repair                 2,280 um  placement  -0.368    -4.8      -0.762    9.73%     none   1.311 mm2  53.2%
2026-12-23-scan-and-clock-tree, run 1    2,280 um  tree       -1.210    not read  -0.573    high      none   not read   57.2%
2026-12-23-scan-and-clock-tree, run 2    2,280 um  global rt  -1.850    -36.1     0.050     402       none   not read   56.9%
2026-12-23-first-route                   2,280 um  GDS        -1.850    -32.0     0.052     400       0      1.662 mm2  56.7%
2026-12-23-clock-balance                 2,280 um  final      -4.070 x  -246.5 x  -0.475 x  372       0      not read   not read
2026-12-23-release-signoff               2,280 um  GDS        -3.657 x  -276.7 x  -0.649 x  349       0      not read   not read
2026-12-23-routed-eco, placement         2,280 um  placement  -0.960    -40.0     not read  not read  none   not read   not read
2026-12-23-routed-eco, routed again      2,280 um  final      -4.684 x  -522.7 x  -0.529 x  377       0      not read   not read
2026-12-24-single-commit-signoff         2,280 um  GDS        -4.241 s  -257.9 s  -0.554 s  342       0      1.665 mm2  56.8%
2026-12-24-clock-bands                   2,280 um  tree       -4.950    -39.2     not read  not read  none   1.486 mm2  53.3%
2026-12-24-revision-rtl, tree            2,280 um  tree       -0.313    -0.4      0.072     not read  none   1.602 mm2  55.6%
2026-12-24-revision-rtl, second route    2,280 um  global rt  -6.992    -195.9    -0.205    413       none   not read   not read
2026-12-24-ci-time                       none      bench      not run   not run   not run   not run   none   not run    none
2026-12-24-routed-eco-stage              2,280 um  ECO        -2.502 x  -132.6 x  0.032 x   13        0      not read   not read
2026-12-25-global-route-capacity         2,280 um  global rt  -1.949    -59.1     -0.283    412       none   not read   not read
2026-12-25-global-route-capacity, area   2,280 um  tree       -1.947    -27.4     not read  552       none   not read   not read
2026-12-25-clock-branches                2,280 um  tree       -0.313    -0.4      0.025     not read  none   not read   not read
2026-12-25-routed-revision               2,280 um  final      -2.587 s  -78.1 s   -0.225 s  412       0      1.757 mm2  not read
2026-12-25-fanout-reset-eco, A           2,280 um  ECO        -0.739 s  -22.1 s   0.065 s   412       0      not read   not read
2026-12-25-fanout-reset-eco, B           2,280 um  global rt  -2.741    -127.7    -0.317    416       none   not read   not read
2026-12-25-fanout-reset-eco, C           2,280 um  global rt  -0.923    -73.7     -0.278    435       none   not read   not read
2026-12-25-fanout-reset-eco, C routed    2,280 um  ECO        -1.421 s  -22.8 s   0.070 s   435       0      not read   not read
2026-12-25-test-delay-read-register      2,280 um  global rt  -1.708    -34.5     -0.180    437       none   not read   not read
2026-12-25-test-delay-read-register      2,280 um  ECO        -0.436 x  -5.4 x    0.051 x   437       0      not read   not read
2026-12-25-metal2-channel-fill           2,280 um  GDS        not read  not read  not read  not read  none   not read   not read
2026-12-25-cugr-global-route             2,280 um  global rt  -0.557    -1.8      -0.148    8         none   not read   not read
2026-12-25-cugr-global-route             2,280 um  ECO        -0.003 s  -0.003 s  0.074 s   8         0      not read   not read
2026-12-26-eco-setup-last-route          2,280 um  ECO        0.122 s   0.000 s   0.074 s   8         0      not read   not read
2026-12-26-memory-clock-level            2,280 um  ECO        0.122 s   0.000 s   0.074 s   8         0      not read   not read
2026-12-26-make-signoff, cdbe3cc         2,280 um  GDS        -0.003 s  -0.003 s  0.074 s   8         0      1.821 mm2  59.8%
2026-12-26-make-signoff, 332c1e3         2,280 um  GDS        0.122 s   0.000 s   0.074 s   8         0      1.821 mm2  59.8%
2026-12-26-design-repairs, 98657d7       2,280 um  global rt  -0.611    not read  -0.047    7         none   1.676 mm2  57.0%
2026-12-26-design-repairs, 98657d7       2,280 um  ECO        -0.211 x  -0.226 x  not read  7         0      not read   not read
2026-12-27-eco-setup, trial H            2,280 um  ECO        0.125 x   0.000 x   not read  7         0      not read   not read
2026-12-27-eco-setup, 98b96e1            2,280 um  GDS        0.329 s   0.000 s   0.057 s   11        0      1.889 mm2  61.1%
2026-12-27-clock-window, 6919d7b         2,280 um  GDS        0.285 s   0.000 s   0.069 s   7         0      1.897 mm2  61.3%
2026-12-27-finder-choice, 6ee2c4a        2,280 um  global rt  -2.051    not read  not read  not read  none   not read   not read
2026-12-27-finder-choice, d65d544        2,280 um  ECO        0.159 x   not read  0.067 x   8         0      not read   not read
2026-12-27-finder-choice, a41d067        2,280 um  GDS        0.166 s   0.000 s   0.042 s   10        0      1.919 mm2  61.7%
2026-12-28-finder-datamatrix, b207124    2,280 um  GDS        0.101 s   0.000 s   0.066 s   9         0      1.907 mm2  61.4%
2026-12-29-result-clock-window, 9202b93  2,280 um  GDS        0.101 s   0.000 s   0.066 s   10        0      1.907 mm2  61.4%
2026-12-30-memory-diodes, 5ede90a        2,280 um  GDS        0.126 s   0.000 s   0.060 s   12        0      1.929 mm2  not read
=======================================  ========  =========  ========  ========  ========  ========  =====  =========  ======

Utilization counts cells, scan growth and macros over the core, as the
floorplan check does, and cells are the placed standard cell area. The
ci-time run ran the benches and their sign-off checks only, with no
flow stage.

From 2026-12-23 on, timing is read on the hold-repaired clock tree with
every clock propagated, one corner a session, and hold is the worst at
the fast corner after repair. Overflow is then the global router's total
after its iterations, and DRC the detailed router's count; utilization
leaves out filler cells. Figures marked x are from an OpenRCX extraction
of the routed database at the slow corner (hold too), not estimates.
Figures marked s are sign-off's own (5% OCV, slow corner for setup,
fast corner for hold). The row of 2026-12-24-routed-eco-stage takes the extraction's
capacitance 12% above nominal for setup at the slow corner and 12% below
for hold at the fast corner, as sign-off does. It is read on the stage's
result after its antenna rounds, on the trial database of the older
commit 01fd2fa, timed with that RTL's constraints.

The rows of 2026-12-25-fanout-reset-eco are run A, sign-off's timing
group on the routed database of 71d8b27 after the ECO stage of c397040
(its TNS is the sum of the 103 failing endpoints' setup slack, and its
hold the func fast figure; shift hold reads -0.657 ns on one endpoint),
runs B and C at global route, the slow corner only, before and
after the reset trees, and run C's routed database after the ECO stage
of bfc9260 by sign-off's timing group.

The rows of 2026-12-25-test-delay-read-register are the flow of ff6674d
from synthesis at eight threads: global route at the slow corner only,
and the ECO stage's own check on extracted wires (slow setup, fast
hold).

The row of 2026-12-25-metal2-channel-fill is the final database of
ff6674d with its GDS filled again by the fill script alone. No flow stage
ran, so it has no timing or route figure of its own.

The rows of 2026-12-25-cugr-global-route are the flow of 85c6aa2 from
the tree stage at eight threads: global route by CUGR at the slow corner
only, before hold repair on its wires, whose overflow is CUGR's own wire
count, and sign-off's timing group on the ECO stage's last database
(``5_3_18_eco_antenna``), which its check failed on one antenna net.

The row of 2026-12-26-eco-setup-last-route is sign-off's timing group
on ``5_3_24_eco_antenna``, the result of the last setup step and its
route on a copy of the flow of cdbe3cc, run by hand at four threads.

The row of 2026-12-26-memory-clock-level is sign-off's timing group on
``5_3_31_eco_antenna``, the memory clock step, its hold steps and route
on the database of the row above, run by hand at four threads.

The rows of 2026-12-26-make-signoff are the two whole runs' sign-off
figures (shift variant); cells and utilization are sign-off's for
cdbe3cc and the utilization check's for 332c1e3, routed, without filler.

The rows of 2026-12-26-design-repairs are the flow of 98657d7, the
repaired RTL, at eight threads: global route at the slow corner, the
core clock's worst (a scan hop from the pixel into the ring clock read
-1.400 ns before such hops were bounded as asynchronous), and the
extracted wires of ``5_3_21_eco_antenna`` read with the bound of d521b4d
(the ECO stage stopped at its setup step). The global route's hold is
the slow corner's.

The rows of 2026-12-27-eco-setup are trial H of the mended ECO setup
step on a copy of ``5_3_21_eco_antenna`` of the flow of 98657d7 (the
extracted wires of ``5_3_24_eco_antenna`` after it, func setup at the
slow corner), and the make signoff of 98b96e1: sign-off's func setup
and fast-corner hold (shift setup read -0.964 ns there), CUGR's wire
overflow, sign-off's cell area, and the utilization check's routed
figure without filler on the final database.

``signoff.csv`` in this folder is generated: sign-off writes it with
``--record``, here through ``make signoff SIGNOFF_RECORD=split`` in the
make signoff of a41d067 (the func variant's whole run and a partial
shift run of the checks that give the recorded figures), and its record
check compares later runs with it. It holds both variants' figures.

The row of 2026-12-27-clock-window is the make signoff of 6919d7b, the
first whole run with the ECO clock window step: sign-off's func setup
and fast-corner hold, CUGR's wire overflow, sign-off's cell area, and
the utilization check's routed figure without filler.

The rows of 2026-12-27-finder-choice are the make signoff of 6ee2c4a,
stopped in its ECO stage (global route at the slow corner, the core
clock's worst, at the finder's ``strong_held``), and that of d65d544,
whose sign-off has not run and whose RTL holds a fault mended at
ff93bef: the ECO check's setup and hold at the slow corner on the flow's
extraction (fast hold read +0.028 ns there), CUGR's wire overflow and the
detailed route's violations.

The row of 2026-12-28-finder-datamatrix, b207124 is the make signoff of
b207124, the first whole run of the finder's Data Matrix mend and the
Metal5 channel fill: sign-off's func setup (on the sensor bus) and
fast-corner hold, CUGR's wire overflow, sign-off's cell area and the
utilization check's routed figure. Its drc passed; LVS and the record
check had not ended when the row was written.

The row of 2026-12-27-finder-choice, a41d067 is the make signoff of
a41d067, the first whole run of the finder choice repair: sign-off's
func setup and fast-corner hold, CUGR's wire overflow, sign-off's cell
area and utilization. Its sign-off failed on drc alone (one Metal5
density window), so its DRC column counts the router's violations, as
in the other rows.

The row of 2026-12-30-memory-diodes is the make signoff of e856660 on
the flow of 5ede90a, the first layout with the memory diodes: sign-off's
func setup and fast-corner hold, CUGR's wire overflow, the router's
violations and sign-off's cell area. Both variants ended SIGNOFF OPEN on
the strict antenna deck's one gate at 200.8 against 200.
