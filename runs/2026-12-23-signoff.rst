..  ===========================================================================
..  2026-12-23-signoff.rst   First make signoff from a clean checkout
..  ===========================================================================

==========================================================
2026-12-23  First ``make signoff`` from a clean checkout
==========================================================

1  Run
======

``make signoff FLOW_THREADS=6 SIGNOFF_THREADS=5`` ran in a fresh clone
with an empty build folder. The clone was made at commit 2e98f4e, and the
whole flow, synthesis to GDS, ran from it (66 minutes, 04:35 to 05:41).
Two commits reached the clone during the run: 7fbd81c before the GDS
stage's density step (the stage keeps the GDS when the density deck
finds markers, where it had stopped the run) and 11e6ca2 before the
sign-off runs (the kit's extra rules left out as at a release, and the
pending list). No flow input other than the density step changed. Both
variants then ran side by side, five threads each. The clone has no
project lock folder beside it, so ``lock`` printed N/A; CI compares the
lock.

2  Layout
=========

=================================  =========================================
Figure                             Value
=================================  =========================================
Scan                               11,425 scan flops, 8 chains, 4 lockups
Global route overflow              360 (Metal5 291, Metal4 48, Metal3 21)
Detailed route                     no violation, 23.7 min on six threads
Antenna nets                       457
Density markers                    54 (Metal2 32.9% over the die)
=================================  =========================================

3  Verdicts
===========

The checks of both variants are below as the run printed them. "Row
only" marks a FAIL whose only failed item is a pending row under which
nothing failed: the check itself passed, and the row is gone from the
pending list.

=============  ==========  ==========  ===============================================
Check          func        shift       Items and figures
=============  ==========  ==========  ===============================================
design         PASS        PASS        14 of 14
size           PASS        PASS        77k cells within 1.5 x 60,000
structure      PASS        PASS        four lockup latches listed
coverage       PASS        PASS        8 of 8
bench          PASS        PASS        13 of 13
crossings      row only    row only    15 of 16
equiv          row only    row only    6 of 7
placement      row only    row only    3 of 4
grid           row only    row only    11 of 12
lvs            row only    row only    28 of 29
parasitics     row only    row only    3 of 4
corners        row only    row only    18 of 19
sdc            row only    row only    40 of 41
constrained    row only    row only    33 of 34
exceptions     row only    row only    3 of 4
macros         row only    row only    23 of 24
rtl            row only    row only    6 of 7, compared with scan_en and test_mode 0
mutants        PASS        PASS        2 of 2; survivors 20, 21, 25
goals          row only    row only    3 of 4, the bench figures
record         OPEN        OPEN        runs/signoff.csv not recorded
power          row only    OPEN        shift: the workload failed on the netlist
ir             row only    OPEN        func: 0.49% on VDD, 0.36% on VSS
gatesim        OPEN        OPEN        15 of 16: shift_power on the final netlist
antenna        OPEN        OPEN        457 nets
drc            OPEN        OPEN        3 of 9: density rules, NW.b1 (3)
routing        OPEN        OPEN        5 of 6: 49 pad nets on TopMetal2
electrical     OPEN        OPEN        13 of 37: 519 slew and 185 capacitance pins
clocks         OPEN        OPEN        34 of 47: port skew, clock-pin slew
slack          OPEN        OPEN        47 of 78 (below)
=============  ==========  ==========  ===============================================

The own checks on the same database, run beside sign-off: hold buffers
782, 0.77% of the cell area (pass); utilization 56.6% without fill
(reported); scan shift simulation, eight chains (pass); reset simulation
(pass); clock insertion and skew (fail, section 4).

Slack at the func mode's slow corner, from the shift variant's run::

    fail recovery/func/slow_1p08V_125C: -2.0757 ns, rst_n to u_pixel_reset.u_stage_1/RESET_B
    fail setup/func/slow_1p08V_125C: -4.9052 ns, u_berlekamp_massey.delta_copy[32] to delta_copy[3]; 526 of 24614 endpoints
    fail output_setup/func/slow_1p08V_125C: -0.10332 ns, u_result.res_last to res_last
    fail hold/func/slow_1p08V_125C: -2.076 ns, u_mbist.run_mask[8] to u_grid0_collar.bist_enable; 726 of 24595 endpoints
    fail hold/func/fast_1p32V_m40C: -0.93062 ns, same path; 939 of 24595 endpoints

4  Causes
=========

The extracted clock tree is the main cause. On this run's database the
clock check, with the slow corner's extracted parasitics, reads::

    clk         10984     1.196     7.025     4.711     5.829  insertion, skew   FAIL
    shift_g0     2763     3.103     3.930     3.302     0.827  skew              FAIL
    shift_g2     2830     4.830     6.532     5.362     1.702  skew              FAIL
    shift_g3     3008     5.466     7.025     6.242     1.558  skew              FAIL

The four group trees are built apart, each from its gate at the root, and
nothing balances them against each other: group 3's registers in the east
see the clock 2.9 ns later on average than group 0's. Every path between
groups carries that difference, so setup and hold both miss by up to 5
and 2 ns, where the placement estimate used by the flow's repair had put
the tree at 4.6 ns with 3.1 ns of spread. The electrical misses come
from the same gap: repair ran on placement estimates, and nothing
repairs the routed database yet. The recovery miss on the pixel reset
synchronizer comes from rst_n being timed as a synchronous input; commit
9ce1593 bounds it as asynchronous, and a run of the flow at b6e5338 then
had no reset path among its misses (timing step, tree stage, slow corner
-1.375 ns on the decoder, hold met).

The shift workload failed its toggle check on ``scan_out[6]``: the bar
of a quarter of 3,000 rotations ignored the 1,501 rotations in which the
chain puts out its reset state. Commit 5c18f60 counts toggles after the
chain's length. Power and IR drop of the shift variant, and gatesim, wait
for a rerun.

The routing check counts the pads' connections to their bond pads on
TopMetal2 as signal nets above Metal5. The pad ring's metal is the pad
cells' own, and the specification keeps core signals on Metal1 to
Metal5, so the limit as written misreads the pads; the item stays open.

5  Verdict
==========

Both variants ended in SIGNOFF FAIL, the func run after 1 h 55 min and
the shift run after 1 h 50 min. Every FAIL is a stale pending row, and
the open checks are those of section 3. The run's figures include::

    synth_cells=77271 die_area_um2=9.4864e+06 core_area_um2=5.1872e+06
    cell_area_um2=1.656e+06 wire_length_um=6.6082e+06 power_mw=96.815
    setup_slack_ns=-11.875 hold_slack_ns=-5.7391

    SIGNOFF FAIL cardston-func (not signed off): 6 passed; failed: equiv, rtl,
    crossings, placement, macros, grid, power, ir, lvs, corners, parasitics,
    sdc, constrained, exceptions, goals; open: gatesim, routing, antenna, drc,
    slack, clocks, electrical, record

The worst slacks over all modes are in capture mode, whose result
outputs and reset recovery were not repaired.

6  Flow after the run
=====================

A run of the flow at b6e5338 (rst_n bounded as asynchronous, antenna
repair on the routed database) reached its final database but was not
signed off. Its tree-stage timing at the slow corner has no reset path
among its misses (worst -1.375 ns on the decoder, hold met at both
corners), and its route stage took the antenna nets from 437 to 19 and
then to none in two rounds of diodes, with no router violation, in 49
minutes on a loaded machine.
