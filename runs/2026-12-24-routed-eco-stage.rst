..  ===========================================================================
..  2026-12-24-routed-eco-stage.rst   ECO stage on the routed database
..  ===========================================================================

==============================================
2026-12-24  ECO stage on the routed database
==============================================

1  Cause
========

The sign-off run of 8ca4931 left 337 slew and 48 capacitance pins at the
slow corner, scan-out nets at 6.2 ns of slew and one antenna net. The
repair on the global route works on estimates, and the earlier trial on
the routed database (Repair on the extracted routed database) routed the
whole design again, which lost the wires that the repair had been made
for. The flow now has a stage between detailed route and fill that
repairs on extracted wires and routes only the nets that it changes
(Floorplan, pad ring and power grid, section 9).

2  Run
======

The run used the trial routed database of an older commit in the build
folder. Its ``6_final.odb`` had its fillers taken out by remove_fillers in
a scratch session outside the repository, and was written as the
``5_2_route.odb`` that the stage reads. Its RTL is older than this
commit's. No constraint lookup failed in any session of the stage. Each
step ran as flow.mk runs it, with FLOW_THREADS=4, from a shell loop
outside make, because the build folder holds no stamps for the earlier
stages.

The steps took the times below.

==========================  ==========  ==========================================
Step                        Time (s)    Result
==========================  ==========  ==========================================
``5_3_0_eco_extract``       63          92,317 nets extracted
``5_3_1_eco_repair``        250         repair_design: 22 resized, 67 buffers in
                                        124 nets; 20 buf_8 beside drivers; setup:
                                        221 sized up, 207 pin swaps; 1,081 nets
                                        released
``5_3_2_eco_func_fast``     134         67 hold buffers, 1,571 nets released
``5_3_3_eco_func_slow``     86          nothing to repair
``5_3_4_eco_mbist_fast``    84          8 hold buffers, 22 nets released
``5_3_5_eco_mbist_slow``    86          nothing to repair
``5_3_6_eco_shift``         202         nothing to repair
``5_3_7_eco_capture``       152         4 hold buffers, 8 nets released
``5_3_eco``, first try      1,824       see section 3
==========================  ==========  ==========================================

3  Route
========

The first route step started ``global_route -start_incremental`` in a
session of its own and joined one pin of each net without wires anew.
The router then reported no demand on any layer and rerouted nothing::

    [INFO GRT-0009] rerouting 0 nets.
    [INFO GRT-0014] Routed nets: 0

That run was stopped. A plain global route on the same database routed
only the nets without wires, with 13 overflows left::

    eco: 2668 nets without wires
    Total          4234297         45408            1.07%             1 /  0 / 13
    [INFO GRT-0014] Routed nets: 2668

Detailed routing went from 6,835 violations after its first pass to none
in 25 minutes (1 h 36 min of CPU time on 4 threads). Check_antennas then
found 27 nets, and the detailed route after the first repair_antennas
stopped before routing::

    [ERROR DRT-0352] Input route guides are congested.

The session wrote nothing, because the database was written after the
antenna rounds. The stage now writes the routed database before them and
runs the rounds in a session of their own, as the route stage does.

4  Figures
==========

The second try ran the same global and detailed route (13 overflows, no
router violation, 1,621 s). Its routed database was then extracted and
checked at both corners before any antenna round. The table compares it
with the database before the stage. Slack is the func mode with 5% OCV,
setup at the slow corner and hold at the fast one. Pins count every mode
at once, with the board-facing pad pins and the diodes' fanout set aside
as sign-off sets them aside.

==================================  ===============  =================
Figure                              Before the ECO   After the reroute
==================================  ===============  =================
Setup WNS, slow                     -3.718 ns        -2.504 ns
Setup TNS, slow                     -261.2 ns        -143.5 ns
Hold, slow                          -0.835 ns        0.125 ns
Hold, fast                          -0.538 ns        0.030 ns
Slew pins, slow                     78               1
Capacitance pins, slow              33               5
Fanout pins, slow                   0                0
Slew and capacitance pins, fast     1 and 16         none
==================================  ===============  =================

The stage's check failed at the slow corner on the rerouted database, as
it must while pins remain::

    FAIL  slew         0.60         0.60  u_core.u_grid1.u_macro/A_ADDR[4]
    FAIL  capacitance  0.30         0.37  fanout39598/X
    FAIL  capacitance  0.30         0.35  u_core.u_sampler.lanes[1].u_projection.lead_shift_right[0]$_DFF_PN0_/Q
    FAIL  capacitance  0.30         0.32  hold40038/X
    FAIL  capacitance  0.30         0.32  place28361/X
    FAIL  capacitance  0.30         0.30  hold40295/X
    Error: eco_check.tcl, 41 eco: 6 pins over their slew, capacitance or fanout limit at the slow corner

Three of the six are cells that this stage added (two hold buffers and a
fanout buffer of repair_design), whose nets it judged on placement
estimates. The repair targets those estimates with 20% margins, and one
more round on the rerouted wires, or larger margins for new nets, is the
next step. Setup repair sized cells and swapped pins only. The decoder
path still misses by 2.5 ns.

``make check-eco-bad`` ran the check on the database before the stage.
It exited non-zero with 111 pins printed (78 slew, 33 capacitance) at the
slow corner, so the target passed in 71 s.

5  Antenna rounds
================

The antenna session of the second try was run again to its end, on the
same routed database and with FLOW_THREADS=4. Each round inserted diodes
by repair_antennas with a 10% ratio margin and ran the detailed route
again, whose first passes took most of the time.

=====  ===========  ======  =================  =========  ==========
Round  Nets before  Diodes  First pass         Route (s)  Nets after
=====  ===========  ======  =================  =========  ==========
1      27           46      583 violations     1,062      2
2      2            5       112 violations     972        0
=====  ===========  ======  =================  =========  ==========

Both routes ended with no violation. The session took 43 min 27 s at a
peak of 6.7 GB. No DRT-0352 stop occurred in a session of its own. The
script was edited while this session ran, and OpenROAD reads a script as
it goes, so the session stopped on a fragment of the new text after its
last command, the write of the database, had ended.

Extracted and checked, the result still broke two limits at the slow
corner, and a new test of the check failed on its names::

    FAIL  slew         0.60         0.60  u_core.u_grid1.u_macro/A_ADDR[4]
    FAIL  capacitance  0.30         0.37  fanout39598/X
    FAIL  names        19 nets named like a cell
    [INFO ANT-0002] Found 0 net violations.

The repair step had given each buf_8 beside a driver and its new net the
same name (``eco_drive`` and a number). In the SPEF an inner node of such
a net is written as the net and a node number, which the reader took for
a pin of the cell, so it dropped 291 elements of those nets with
STA-1652 warnings on the second try's route. The buffers' nets now take
their own names, and the check fails on any net named like a cell. On
the first route of section 6 no such warning occurred.

6  Stage under make
===================

The stage was then run by make alone, from the trial ``5_2_route.odb``
to ``6_final.odb``::

    make -o build/flow/results/cardston/5_2_route.odb flow-final \
        ECO_CONSTRAINTS=build/flow/trial/constraints FLOW_THREADS=4

The trial database predates the result port of this commit's RTL, whose
pins this commit's constraints name, so the constraints folder holds the
four SDC files of the branch point 1559fbb, written out by
``git show``. The trial's own commit differs from them only in the
capture mode's tester cycle. The ``-o`` option keeps make from building
the route stage, for which the build folder holds no stamps.

The steps took the times below, each with its make stamp.

==========================  ==========  ==========================================
Step                        Time (s)    Result
==========================  ==========  ==========================================
extraction of ``5_2_route`` 121         both corners
``5_3_1_eco_repair``        298         as in section 2: 111 pins before, 20
                                        buf_8, setup -3.718 to -2.179 ns on
                                        estimates, 1,081 nets released
``5_3_2`` to ``5_3_5``      440         75 hold buffers (func and mbist fast)
``5_3_6``, ``5_3_7``        331         4 hold buffers (capture)
``5_3_8_eco_route``         1,467       2,668 nets routed, 6,835 violations
                                        after the first pass, none at the end
extraction of ``5_3_8``     72          both corners
``5_3_9_eco_touchup``       125         6 pins over a limit, 6 buf_8, 12 nets
                                        released
``5_3_10_eco_reroute``      1,066       12 nets routed, 106 violations after
                                        the first pass, none at the end
``5_3_11_eco_antenna``      2,346       round 1: 24 nets, 41 diodes, 531
                                        violations after the first pass, 895 s;
                                        round 2: 2 nets, 5 diodes, 114, 891 s;
                                        no antenna net and no violation left
extraction of ``5_3_11``    102         both corners
checks and ``6_final``      224         both corners pass, 229,038 fillers
==========================  ==========  ==========================================

The run took 1 h 50 min at a peak of 6.7 GB. The global route of the
first route step, with 13 overflows, and its detailed route matched the
second try of section 4. Every detailed route ended with no violation,
and no DRT-0352 or DRT-1231 stop occurred. Both checks passed::

    eco: no pin over its slew, capacitance or fanout limit, no antenna net and no route marker at the slow corner
    eco: no pin over its slew, capacitance or fanout limit, no antenna net and no route marker at the fast corner

The fast corner's check read a hold slack of -0.031 ns in func mode,
which the check reports and does not judge. The path ends on the address
pin of an SRAM whose slew the touch-up had mended. The buf_8 shortened
the path's slew and delay, and the SRAM's hold time of 0.293 ns was no
longer covered::

    0.052    1.723 ^ eco_touch40495/X (sg13g2_buf_8)
    0.017    1.740 ^ u_core.u_grid1.u_macro/A_ADDR[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.293    1.771   library hold time
            -0.031   slack (VIOLATED)

Hold is therefore repaired again after the touch-up, in func and mbist
at the fast corner and in shift and capture at both, on the extracted
wires of the first route, before the second route (section 7).

7  Hold after the touch-up
==========================

With those four hold steps added, the same make command ran again. Make
ran the six earlier hold steps, because their script had changed, and
they wrote databases identical to those of the first run, so the stamp
of the first route was unchanged and its 25 minutes were not spent
again. The steps after the touch-up took the times below.

==========================  ==========  ==========================================
Step                        Time (s)    Result
==========================  ==========  ==========================================
``5_3_2`` to ``5_3_7``      728         as in section 6
``5_3_10_eco_func_fast``    98          -0.102 ns before, 6 endpoints, 4 hold
                                        buffers, 0.051 ns after, 10 nets released
``5_3_11`` to ``5_3_13``    374         nothing to buffer, no net released
``5_3_14_eco_reroute``      1,061       22 nets routed, 172 violations after
                                        the first pass, none at the end
``5_3_15_eco_antenna``      2,212       round 1: 24 nets, 41 diodes, 519
                                        violations after the first pass, 910 s;
                                        round 2: 2 nets, 5 diodes, 98, 801 s;
                                        no antenna net and no violation left
extraction of ``5_3_15``    96          both corners
checks and ``6_final``      230         both corners pass
==========================  ==========  ==========================================

The run took 1 h 20 min at a peak of 6.5 GB. Both checks passed again, now with positive hold at both corners.
The table sets the database before the stage against the stage's result,
``5_3_15_eco_antenna.odb``, which make copied to ``5_3_eco.odb``. All
figures are on the trial database of 01fd2fa, extracted as in section 4,
with the constraints of 1559fbb.

==================================  ===============  =================
Figure                              Before the ECO   ``5_3_eco``
==================================  ===============  =================
Setup WNS, slow                     -3.718 ns        -2.502 ns
Setup TNS, slow                     -261.2 ns        -132.6 ns
Setup WNS, fast                     not read         0.820 ns
Hold, slow                          -0.835 ns        0.113 ns
Hold, fast                          -0.538 ns        0.032 ns
Slew and capacitance pins, slow     78 and 33        none
Slew and capacitance pins, fast     1 and 16         none
Fanout pins                         none             none
Antenna nets (router's check)       none             none
Detailed route violations           not read         none
==================================  ===============  =================

The stage added 93 buffers for slew and capacitance (67 of repair_design,
20 and 6 buf_8 beside drivers), 83 hold buffers and 46 diodes. Setup
repair sized 223 cells and swapped pins on 207. The decoder path still
misses setup by 2.5 ns.

``make check-eco-bad`` passed in 3 min 35 s. The check failed on the
database before the stage with 111 pins (78 slew, 33 capacitance), and
on the first route step's database (``5_3_8_eco_route``), before the
antenna rounds, with 27
antenna nets, the route marker of ``tests/cases/eco_bad_drc.rpt`` and 6
pins over a limit. Its name test failed on the second try's routed
database of section 5, which is not made again by the flow.

8  Not checked
==============

Setup in mbist, shift and capture was not judged. Hold in those modes
after the second route and the diodes was not read, since the check reads
func mode alone. The clock figures, the GDS and sign-off were not run on
the result. The final stage placed its fillers and wrote ``6_final.odb``. The two nets
that every first antenna round left were not traced. Each antenna round
cost about 15 minutes, almost all in the detailed route's first passes,
so the two rounds and the second route take most of the stage. The trial
database is of an older RTL than this commit, so none of these figures
holds for this commit's own layout.

