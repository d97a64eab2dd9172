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

5  Not checked
==============

The antenna session of the second try found 27 nets, as the first try
had. Its detailed route after repair_antennas did not stop with DRT-0352,
and it had 583 violations after its first pass, 14 minutes in, when the
run was ended for this record. The antenna count after the rounds and
the limit check after the diodes are therefore not known, and no
``5_3_eco.odb`` was written. Setup in the
test modes, hold after the reroute in mbist, shift and capture, the clock
figures and the fill and GDS stages were not run on the result. The
stage has not run under make from the route stage, since the build
folder holds no stamps for the stages before it.
