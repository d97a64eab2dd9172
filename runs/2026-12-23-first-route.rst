..  ===========================================================================
..  2026-12-23-first-route.rst   First routed database and GDS
..  ===========================================================================

=================================
2026-12-23  First routed database
=================================

1  Run
======

The third run of the day is the first to reach a routed database and a
GDS. Synthesis to hold repair ran at commit 3a25f6e (RTL of 06506a4 with
the BIST diagnostic test of 8f3b225), global route with the script of
3c2b291 and detailed route with that of 254f980, then the final stage
and the GDS stage of 7fbd81c. The picture
(``2026-12-23-first-route.png``) is the filled GDS with the seal ring.

2  Route
========

Global route ran 15 overflow iterations in 4 minutes and left 400
overflow, 332 of it on Metal5 over the SRAM columns::

    Metal3         1247353        326710           26.19%             2 /  0 / 22
    Metal4         1289303        235324           18.25%             0 /  2 / 46
    Metal5         1857951        107351            5.78%             5 /  0 / 332

Detailed route cleared it. It took 19.5 minutes on ten threads (2 h 52 min
of CPU), and the violations fell from 30,909 after the first iteration to
242 after the fourth and to none after the 49th. The signal wire is
6.63 m long: 1.84 m on Metal2, 2.32 m on Metal3, 1.70 m on Metal4 and
0.77 m on Metal5. Antenna repair had been left out of global route, and
the routed database has 469 nets (580 pins) over the antenna ratio::

    [INFO ANT-0002] Found 469 net violations.
    [INFO ANT-0001] Found 580 pin violations.

3  Database
===========

=================================  ================================
Figure                             Value
=================================  ================================
Standard cells (no fill)           92,761, 1.662 mm2
Utilization without fill           56.7% of the 2,280 um core
Hold buffers                       1,044, 1.03% of the cell area
Scan chains                        8, 1,379 to 1,501 flops
=================================  ================================

The scan shift simulation on the netlist written from this database
passed all eight chains in 1,565 shifts (104 s), and the four-state
reset simulation passed, with 424 flops that load memory read data
listed as a note.

4  Timing and clocks
====================

The timing step on the hold-repaired tree (placement estimates) gave a
functional setup slack of -1.85 ns at the slow corner, on the pixel reset
synchronizer's recovery check through three hold delay cells that the
two-corner hold session had placed on the soft reset requests; the
decoder's ``delta`` path is at -0.90 ns and ``res_data`` at -0.36 ns.
Functional hold is met at both corners (0.05 ns). With parasitics
extracted by sign-off, the clock check reads 6.86 ns of insertion and
5.64 ns of skew on ``clk`` and 5.24 ns on the result clock, against
3.5 ns and 0.6 ns.

5  GDS
======

The GDS stage streamed every cell, via and wire, added the kit's seal
ring and metal fill and the own Activ, GatPoly and Metal1 fill. The
density deck then found 55 markers, and the stage (at that commit)
withheld the GDS::

    Metal2       32.89%  35.00  60.00
    M2Fil.h          20
    M3Fil.h          15
    M4Fil.h          13
    M5Fil.h           6
    M2.j              1

Routing takes room that the kit's fill needs, so Metal2 is under its
35% minimum over the die and some 800 um windows on Metal2 to Metal5
are under theirs. The stage now keeps the GDS and leaves density to
sign-off's drc.

6  Not checked
==============

Sign-off was started on this database and stopped after its first
checks (lock, design, size and structure passed), to leave the machine
to the clean-checkout run. Capture-mode timing was not read.
