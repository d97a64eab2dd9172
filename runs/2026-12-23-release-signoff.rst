..  ===========================================================================
..  2026-12-23-release-signoff.rst   make signoff from one commit
..  ===========================================================================

====================================================
2026-12-23  ``make signoff`` from one clean commit
====================================================

1  Run
======

``make signoff SIGNOFF_THREADS=4 FLOW_THREADS=6`` ran in a fresh clone of
commit 79a1010 with an empty build folder, and nothing else reached the
clone. It is the first whole run with the group gate drivers, the group
and root balance, and the repair on the global route's wires. The flow
ran from 11:50 to 15:33 (synthesis 24 minutes, global route 20, detailed
route with three antenna rounds 105, GDS with its density report 51) on
a machine shared with other runs, and both sign-off variants started at
15:35, side by side, four threads each.

The run had not ended when this record was last written (18:50). The
checks below are those the func variant had printed by then; clocks,
gatesim, mutants, the remaining checks and the own checks had
not reported.

2  Layout
=========

The table gives the flow's own figures from its logs.

=================================  =========================================
Figure                             Value
=================================  =========================================
Tree stage, func, slow (estimate)  -1.375 ns, TNS -58.2 ns
Group means after balance          3.42 to 3.50 ns (placement estimate)
Global route overflow              349 (Metal5 282, Metal4 46, Metal3 21)
Detailed route                     0 violations
Antenna nets after each round      486, 17, 5, 0
Density markers (GDS stage)        55 (Metal2 32.9% over the die)
=================================  =========================================

3  Verdicts so far
==================

The checks that had reported, as the run printed them, were the same in
both variants.

=============  ==========  ===============================================
Check          Verdict     Items and figures
=============  ==========  ===============================================
design         PASS        14 of 14
size           PASS        2 of 2
structure      PASS        7 of 7, four lockup latches listed
placement      PASS        3 of 3
equiv          PASS        6 of 6
drc            OPEN        3 of 9: M2.j, M2Fil.h 20, M3Fil.h 15, M4Fil.h 12,
                           M5Fil.h 7, NW.b1 3
bench          PASS        13 of 13
antenna        PASS        1 of 1
crossings      PASS        15 of 15
coverage       PASS        8 of 8
lvs            PASS        28 of 28
power          PASS        5 of 5 (func)
ir             PASS        2 of 2 (func)
grid           PASS        11 of 11
parasitics     PASS        3 of 3
corners        PASS        18 of 18
electrical     OPEN        13 of 37: 447 slew and 73 capacitance pins (slow)
slack          OPEN        47 of 78 (below)
=============  ==========  ===============================================

Slack of the func mode, as the run printed it (shortened)::

    fail setup/func/slow_1p08V_125C: -4.2112 ns, u_berlekamp_massey.lambda[81]
         to delta_copy[21]; 249 of 24624 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.38278 ns, rst_n to
         u_result_reset.u_stage_2/RESET_B; 2 of 11428 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.039716 ns, res_last
    fail hold/func/slow_1p08V_125C: -0.66909 ns, u_planner.plan_chosen_y[2]
         to skid_chosen_y[9]/SCD; 142 of 24595 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.55782 ns, same path; 514 endpoints

Against the run of 2e98f4e, setup went from -4.905 to -4.211 ns (526 to
249 endpoints), hold from -2.076 to -0.669 ns at the slow corner and from
-0.931 to -0.558 ns at the fast one, recovery from -2.076 to -0.383 ns
and the result output from -0.103 to -0.040 ns. The worst slew is now on
the scan output nets, where the last antenna round put its diodes
(6.238 ns against 2.507 ns on ``core_scan_out[6]``).

Antenna passes for the first time: the repair loop on the routed
database took the nets from 486 to none in three rounds. The drc items
are the fill density and the three NW.b1 markers of the earlier run;
the density report of the GDS stage gives the same figures::

    Metal2       32.90%  35.00  60.00
    M2.j              1
    M2Fil.h          20
    M3Fil.h          15
    M4Fil.h          12
    M5Fil.h           7

4  Not checked
==============

No verdict of the whole run exists yet, so this run does not close the
sign-off record. Slack, clocks and electrical of this layout are known
only from the flow's estimates and from the extraction in the routed
repair record of the same day (func, slow: -3.657 ns, TNS -276.7 ns,
hold -0.649 ns on this run's routed database).
