..  ===========================================================================
..  2026-12-24-revision-rtl.rst   Revised result port and decoder, placed
..  ===========================================================================

===================================================
Revised result port and decoder to global route
===================================================

1  Cause
========

The revised RTL (result clock made in the result port from group 3, and
the reformulated Berlekamp-Massey array) was held back from main at
a4c9ec8 for two reasons. Two placements of the new result port stopped
in the placer's timing-driven rebuffering::

    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    12# gpl::TimingBase::executeTimingDriven(bool)

and the decoder was estimated to take placed utilization near 56%.

2  Placement abort
==================

Three placements of the revised RTL ran side by side at 6 threads:

==============================================  ======================  ============
Placement                                       Result                  Utilization
==============================================  ======================  ============
``res_clk`` on its port, timing-driven          aborted (twice before)  none
``res_clk`` deleted for global placement        ran to its end          56.1%
no timing-driven global placement               ran to its end          56.4%
==============================================  ======================  ============

The forwarded clock on the ``res_clk`` port is therefore the cause. With
ideal clocks it also made setup repair chase ``res_last`` at -4.2 ns,
which is the divider's and the pad's own delay that the propagated clock
cancels after the tree. ``place.tcl`` now deletes ``res_clk`` after each
constraint read, for the whole placement stage (b8bd951).

3  Decoder area
===============

Unit synthesis of the decoder (``make unit-rs_decoder-synth``, slow
corner, no wires) with one set of operand registers for every 2, 7 and
49 elements gave the figures below.

==========  ==========  ===========
Group       Area        Slack
==========  ==========  ===========
2           0.392 mm2   +2.14 ns
7           0.367 mm2   +3.08 ns
49          0.358 mm2   +0.49 ns
==========  ==========  ===========

Seven elements a group was taken. The decoder unit bench passes on it
(224 blocks, worst locator latency 35 cycles against 38), and the chip
bench passes (locator latency 29, 62 s for the nine runs). The placement
at b8bd951 then gave 55.6% utilization (1.602 mm2 of cells, 1.280 mm2 of
macros), 0.6 points over the floorplan check's 53% +/- 2. The check
lists it as open up to one point over the band, since the decoder was
added after the outline was fixed.

4  Tree stage
=============

The placed setup with scan flops in is -0.171 ns (u_reader module mask),
against -0.984 ns on the decoder at bc674a1 and the criterion of -0.43
ns. After the tree and hold repair (func, mbist, shift and capture, one
mode a session) the clock check on the tree database, with placement
estimates, gave:

============  ========  ========  =========  ======
Clock         Min (ns)  Max (ns)  Skew (ns)  Check
============  ========  ========  =========  ======
clk           2.532     3.027     0.495      pass
pix_clk       2.549     3.969     1.420      fail
ring_clk      2.075     2.789     0.714      fail
res_div       2.713     2.718     0.005      pass
shift_g0      2.769     3.892     1.123      fail
shift_g1      2.532     3.423     0.891      fail
shift_g2      2.541     3.027     0.486      pass
shift_g3      2.622     2.948     0.326      pass
============  ========  ========  =========  ======

The result clock now reaches its registers at 2.72 ns, against 7.467 ns
at 8ca4931, and ``clk`` meets both limits. The misses are all on the
muxed branches. The pixel capture registers come latest (3.97 ns in func
mode, 3.89 ns in shift mode): their clock passes a drive-1 inverter and
the pixel multiplexer and then five buffer levels below it, and in test
modes the multiplexer's test input hangs at a leaf of group 0's tree, so
the whole group tree comes ahead of it.

Timing on the same database, slow corner, one mode a session:

========  ===========  ==========  =============================================
Mode      Setup (ns)   Hold (ns)   Worst endpoint
========  ===========  ==========  =============================================
func      -0.313       +0.072      u_reader module mask
mbist     -0.313       +0.072      u_reader module mask
shift     -3.444       -1.973      ring input into a group 3 ring register
capture   +3.809       -3.577      pix_data into the pixel capture registers
========  ===========  ==========  =============================================

In shift mode the ring registers in band 3 take group 3's branch, while
the ring inputs are timed against group 1, so the path has 4 ns. The
test-mode input hold misses come from the late pixel branch above.

5  Global route
===============

The first global route (both corners loaded) ended with 433 overflows
(Metal5 359, Metal4 57, Metal3 17), -6.230 ns of setup and 637 failing
endpoints. The worst path is a Chien-Forney denominator sum whose
register stands 250 um east of its driver across GRID0 and whose net
read 0.45 pF after the router took it round the column. The overflow
lies in one-gcell columns over TILE0 and TILE2 (x about 1,110 um), TILE1
and TILE3 (1,490 um) and GRID0 and GRID1 (2,174 um), where only Metal5
crosses the macros.

The decoder is not held in any region, and the placer spread its 26,721
cells over the whole north half, from x = 400 to 2,800 um. Two trial
placements held the decoder in an inclusive region, and both stopped in
the placer before it moved a cell:

===================================  ==========================================
Region                               Placer
===================================  ==========================================
east of GRID, x 2,340 to 2,675 um    GPL-0305, region density set to -0.73
TILE1 to the east edge, x 1,660 to   GPL-0301, region utilization 264.971%
2,675 um, y 1,000 to 2,670 um
===================================  ==========================================

The second region covers 1.695 mm2, and the placer counted 1.491 mm2 of
fixed instances in it, far more than the 0.36 mm2 of GRID0, GRID1, CW0
and CW1, the only macros inside it. What else the placer counted was not
traced::

    [INFO GPL-0015] Region area:                1695050.000 um^2
    [INFO GPL-0017] Fixed instances area:       1490925.139 um^2
    [INFO GPL-0018] Movable instances area:     540871.745 um^2
    [ERROR GPL-0301] Utilization 264.971 % exceeds 100%.

A region on this floorplan therefore cannot hold the decoder as the
placer stands, and another means (placement blockages that keep other
units out of a decoder area, or a floorplan with a decoder channel) is
needed.

Two changes followed for the second global route (4cf2556): the stage
loads the slow corner alone, since with both corners loaded the forwarded
result clock read ``res_data`` at -4.1 ns against +0.1 ns with the slow
corner alone, and setup is repaired on the route's wires by sizing and
then by buffering. The figures at the slow corner, global routing
estimates, are below.

===================================  ============  ============
Figure                               First route   Second route
===================================  ============  ============
Overflow after repair                433           413
Metal5 overflow                      359           334
Setup WNS                            -6.230 ns     -6.992 ns
Setup TNS                            -312.7 ns     -195.9 ns
Hold WNS                             -1.202 ns     -0.205 ns
===================================  ============  ============

The repair took TNS down by a third, but the worst nets are still the
Chien-Forney denominator sums across GRID0 (slew 5.8 to 6.4 ns against
2.51 ns after the repair and reroute), because a buffer at either end
leaves the detour round the column in place. They stay until the
decoder is kept on one side of the column, which needs a place for 0.54
mm2 of decoder cells in the floorplan. Detailed routing was not started,
since neither the overflow nor the timing is near its limit.

6  Verification of the revised RTL
==================================

The checks below ran on the revised RTL at this record's commits.

========================================  =========================================
Check                                     Result
========================================  =========================================
``make unit`` (every unit bench)          pass, b8bd951 less the operand grouping;
                                          ``make unit-rs_decoder`` pass after it
chip bench (``make bench-ci``)            pass, nine runs in 55 s of CPU time
mutants (same run)                        27 of 30 and 19 of 20 in control caught;
                                          survivors 21, 22, 30 and 93
coverage (``make coverage``)              pass, 259 s
equivalence, ``--only equiv`` on the      pass, 6 of 6, 266 s, compared with
tree database                             scan_en and test_mode low
scan shift simulation, placed netlist     pass, 8 of 8 chains, 1,541 shifts, a
(``make scan-shift-sim-placed``)          capture and an unload, 690 s
four-state reset simulation, placed       pass, 51.5 s
netlist (``make reset-x-sim-placed``)
========================================  =========================================

Survivors 21 (result FIFO entries never reset) and 22 (the decoder's
hand-over term) are the two of the last full run. Survivor 30 (a GRID1
collar term stuck at 1) and 93 (the QR walk's row counter never reset)
are new in this draw, and no better test or proof exists for them yet.

The placed timing step of CI (``make flow``, ideal clocks) reads capture
mode at -261.761 ns on the test enables of the unit clock gates (FIFO
entry, TILE0 and LB0 gates). On the tree database the same mode reads
+3.809 ns, so the figure belongs to the ideal clocks of the placed
database, and its cause was not traced.

7  Not run
==========

Detailed route, extraction, sign-off timing, the routed ECO stage and
the gate-level BIST run have not run on the revised RTL. The test-mode
input hold misses were not repaired, since they come from the late
pixel branch, and delay on the pixel inputs would land on their
functional setup.
