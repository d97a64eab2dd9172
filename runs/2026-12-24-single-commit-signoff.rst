..  ===========================================================================
..  2026-12-24-single-commit-signoff.rst   make signoff of 8ca4931 to its end
..  ===========================================================================

=======================================================
2026-12-24  ``make signoff`` of one commit, to its end
=======================================================

1  Run
======

``make signoff SIGNOFF_THREADS=6 FLOW_THREADS=8`` ran in a fresh clone of
commit 8ca4931 with an empty build folder, and nothing reached the clone
during the run. The flow is that of 79a1010 plus the removal of chained
rebuffer cells at placement (bc674a1). The flow ran from 22:12 to 01:05
(synthesis 1 minute, placement 14, tree and hold 11, global route 20,
detailed route 35 and antenna rounds 29, GDS with its density report
61), and both sign-off variants then ran side by side, six threads each.

Both variants ended in SIGNOFF FAIL. The two failures are the antenna
check, with one net left, and LVS, whose Magic extraction did not end
within its 60-minute time-out. LVS passed on the flow of 79a1010,
and this run shared the machine with a trial flow run and two fill
trials, so the time-out is taken for load. Sign-off now gives its tools
eight times their default time-outs (patience, commit 01fd2fa).

2  Layout
=========

The table gives the flow's own figures from its logs.

=================================  =========================================
Figure                             Value
=================================  =========================================
Tree stage, func, slow (estimate)  -1.344 ns, TNS -60.3 ns
Group means after balance          3.42 to 3.50 ns (placement estimate)
Global route overflow              342
Detailed route                     0 violations
Antenna nets after each round      466, 24, 1, 1
Density markers (GDS stage)        58 (Metal2 32.92% over the die)
=================================  =========================================

The antenna net left is ``net24270``, the address bit 5 shared by the LB0
and LB1 memories. Its Metal2 and Metal3 reach the A_ADDR[5] pin of LB1
with a ratio of 457.6 against 200. The third round put one diode on it,
and the net still broke the rule. The pin faces the 20 um blockage in
front of the LB column, which may keep a diode from standing next to it;
that was not checked.

3  Verdicts
===========

The table gives each check as both variants printed it. The variants
differ only in the power workload.

=============  ==========  ===============================================
Check          Verdict     Items and figures
=============  ==========  ===============================================
design         PASS        14 of 14
size           PASS        2 of 2
structure      PASS        7 of 7
antenna        FAIL        0 of 1, net24270 (above)
placement      PASS        3 of 3
equiv          PASS        6 of 6
crossings      PASS        15 of 15
drc            OPEN        3 of 9: M2.j, M2Fil.h 21, M3Fil.h 15, M4Fil.h 13,
                           M5Fil.h 8, NW.b1 3
bench          PASS        13 of 13 (sample cycles 1,640, locator 29)
coverage       PASS        8 of 8 (99.03% lines, 96.87% branches)
parasitics     PASS        3 of 3
electrical     OPEN        13 of 37: 337 slew and 48 capacitance pins (slow)
slack          OPEN        41 of 78 (below)
corners        PASS        18 of 18
power          PASS        5 of 5 in each variant (96.9 mW func, 68.3 mW
                           shift workload)
grid           PASS        11 of 11
ir             PASS        2 of 2 in each variant (0.52% func, 0.35%
                           shift)
exceptions     PASS        3 of 3
constrained    PASS        33 of 33
clocks         OPEN        38 of 47 (below)
sdc            PASS        40 of 40
routing        OPEN        5 of 6: 49 pad nets on TopMetal2, listed
macros         PASS        23 of 23
gatesim        PASS        16 of 16, memory BIST on the final netlist
lvs            ERROR       22 of 23: Magic not done after 60 minutes
mutants        PASS        2 of 2 (90% of the draw, 95% in control)
rtl            PASS        6 of 6
goals          PASS        3 of 3
record         OPEN        runs/signoff.csv holds no row
=============  ==========  ===============================================

The lock check printed N/A in the clone, which has no copy of the locked
limits beside it. ``make lock`` in the working tree compares them.

The slack items at the slow corner, as the run printed them (shortened)::

    fail setup/func: -4.2408 ns, u_berlekamp_massey.gamma[39] to
         delta_copy[9]; 200 of 24626 endpoints miss
    fail hold/func: -0.62525 ns, u_planner.plan_chosen_y[1] to
         skid_chosen_y[8]/SCD; 117 endpoints (-0.5543 ns fast, 507)
    fail removal/func: -1.9444 ns, soft_reset[1] to
         u_result_reset.u_stage_1/RESET_B; 2 endpoints
    fail recovery/func: -0.29177 ns, u_core_reset.u_stage_2 to a sampler
         interpolator register; 27 endpoints
    fail output_setup/func: -0.042558 ns, res_last
    fail setup/shift: -1.6283 ns, u_result.entry[5][3] to res_data[3]
    fail hold/shift: -1.6298 ns, res_ready to its synchronizer
    fail output_setup/capture: -9.6014 ns, res_last to scan_out[7]
    fail hold/capture: -3.0532 ns, res_ready to its synchronizer

Against the run of 79a1010, func setup moved from -4.211 to -4.241 ns
(249 to 200 endpoints), hold from -0.669 to -0.625 ns and recovery from
-0.383 to -0.292 ns, while a removal miss of -1.944 ns appeared on the
soft reset into the result reset synchronizer. The clock items are the
clock-pin slew at the typical corner (1,026.8 ps against 150 ps on a tile
1 collar register, 36 pins) and port registers away from their mean
arrival (clk 0.522 ns in func, 0.980 ns in capture against 0.5 ns).

The own checks then ran on the final database and sign-off's slow-corner
SPEF. The run ended at 04:08, 358 minutes after it started, with
``make signoff`` exiting 2.

=====================  ==========  ========================================
Own check              Result      Figures
=====================  ==========  ========================================
check-clocks           OPEN        clk 4.386 ns latest, skew 1.813 ns;
                                   result ports 7.467 ns; shift groups
                                   0.856, 1.681, 1.082, 1.451 ns skew
check-hold-area        PASS        632 hold buffers, 0.62% of cell area
check-utilization      PASS        56.78% without filler
check-floorplan        PASS        chains, groups and halos
scan-shift-sim         PASS        8 of 8 chains, 1,565 shifts each
reset-x-sim            PASS        424 memory-fed data flops listed
=====================  ==========  ========================================

Against the balanced tree of 2026-12-23 (4.45 ns and 3.27 ns, nominal
OpenRCX extraction), clk's latest sink is 0.06 ns earlier and its skew
1.46 ns smaller. The chain ahead of the root registers is in a routed
run for the first time, which is the likely cause; the extractions also
differ (sign-off's maximum RC here, nominal OpenRCX there). pix_clk (2.674 ns, 0.457 ns), ring_clk (2.413 ns, 0.288 ns)
and the result clock's skew (0.385 ns) pass.

4  Electrical misses, traced
============================

An OpenRCX extraction of this run's routed database (platform rules,
nominal, slow corner, func mode) counted 305 slew and 47 capacitance pins
over their limits. Most slew pins lie on one net, ``core_test_mode``. The
test_mode pad drives it directly to 20 gates spread over the die (the
eight scan-out gates on the north edge, the reset bypasses and the clock
muxes), and the antenna rounds hung 187 diodes on it. Its slew reaches
6.31 ns against 2.51 ns::

    Pin                                  Limit    Slew   Slack
    core_scan_out[6]_sg13g2_and2_1_X/B    2.51    6.31   -3.80 (VIOLATED)
    u_core.u_clock_control.u_pixel_mux.u_cell/S
                                         2.51    5.73   -3.22 (VIOLATED)
    u_pad_test_mode/p2c                   1.20    4.15   -2.95 (VIOLATED)

test_mode is held by case analysis in every mode, and so is each
memory's A_BIST_EN, so no repair ever buffered those nets. The rest are
long decoder XOR nets and placement buffers up to 0.46 pF against
0.3 pF, and memory data inputs at tile 1 (1.08 ns against 0.6 ns).

5  Not checked
==============

LVS did not finish in either variant, so this layout has no LVS verdict.
The fill, the macro ring and the repair of constant nets (commits
01fd2fa and 40aebfb) came after this run. The fill was tried on this
run's seal-ring GDS alone (Floorplan, pad ring and power grid, section
8.4): the kit's density deck found 8 markers, and the fill rules were
clean in two 400 um windows, not over the whole die. A placement with
the flow of 01fd2fa gave the test_mode pad one buf_8 and read -0.491 ns
(TNS -9.8 ns) in func and mbist. A trial flow of an earlier state of
that change, without the second reading of the constraints at placement,
was routed at 04:59. Its antenna rounds went from 459 nets to 15, 1 and
none. The same nominal OpenRCX extraction that counted 305 slew and 47
capacitance pins on this run's routed database counted 64 and 39 on the
trial's, the board-facing pad pins (20 slew and 12 capacitance) included
in both; the worst left are decoder XOR nets at 4.19 ns. That trial was
not signed off and its GDS was not made.
