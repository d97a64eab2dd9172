..  ===========================================================================
..  2026-12-25-routed-revision.rst   First detailed route of the revised RTL
..  ===========================================================================

===================================================
2026-12-25  First detailed route of the revised RTL
===================================================

1  Run
======

The global route database of the record "Global route overflow and
Metal5" (Metal5 not held back, 412 overflowed gcells, all of them over the
memories' Metal4 band) was routed in detail with the route and final
stages of 71d8b27, eight threads. Its placement and tree are those of
4cf2556, which the scripts of 71d8b27 give unchanged. make was told to
take the global route database as built::

    make flow-final -o build/flow/results/cardston/5_1_grt.odb FLOW_THREADS=8

The detailed route and its three antenna rounds took 90 minutes, and the
final stage one. The ECO stage was not in the flow of that commit, so
this database has not been repaired on its extracted wires.

===================================  ==========================================
Step                                 Result
===================================  ==========================================
Detailed route                       33,369 violations after the first pass,
                                     then 8,641, 7,699, 185, 4, 1, 1 and 0
Antenna rounds                       479 nets, then 17, 1 and 0, each reroute
                                     ending with no violation
===================================  ==========================================

The overflow of the global route left no mark on the detailed route.
``2026-12-25-routed-revision.png`` shows the routed database by unit.

2  Sign-off on the routed database
==================================

The sign-off command's timing and layout groups ran on the database
(``signoff run signoff/cardston.toml --only timing,placement,routing,antenna
-j 6``, 18 minutes). placement, parasitics, corners, exceptions,
constrained, sdc and routing passed. The antenna check found no
violation; it failed only because the pending row for the net of
8ca4931 had nothing under it.

=============================  ==============================================================
Item                           Figure
=============================  ==============================================================
Setup, func, slow              -2.587 ns, ``sum_denominator[4]`` of the Chien-Forney unit, 391 endpoints
Hold, func, fast               -0.225 ns, TILE1 collar's BIST address into ``A_BIST_ADDR[2]``, 117 endpoints
Removal, func, fast            -0.010 ns, pixel FIFO write reset into an entry, 3 endpoints
Setup, shift, slow             -3.151 ns, ``ring_en`` into ``response_shift[30]``, 43 endpoints
Hold, shift, slow              -1.900 ns, ``pix_data[1]`` into the capture register, 27 endpoints
Hold, capture, slow            -3.337 ns, ``pix_data[1]``, 43 endpoints
Removal, capture, slow         -1.907 ns, ``rst_n`` into the ring reset synchronizer, 22 endpoints
Clock-pin slew, typical        176 ps against 150 ps on one pin (``u_lockup_0/GATE_N``)
Port register skew             passes in every mode: clk 0.302 ns (func, slow), 0.789 ns in capture
Slew, func, slow               74 pins, worst 5.53 ns on the same Chien-Forney net
Capacitance, func, slow        26 pins, worst 614 fF (sampler interpolator)
Fanout, func, slow             6 pins, two tree buffers of the ring and sampler setup clocks at 32
=============================  ==============================================================

Against the single-commit sign-off of 8ca4931 the func setup miss went
from -4.241 ns to -2.587 ns, clock-pin slew from 36 pins at up to 1,027
ps to one pin at 176 ps, and the port registers of every clock now lie
within their limits. The func setup miss and most slew pins are the
Chien-Forney nets that the global route's repair could not reach, the
work of the ECO stage. The shift and capture misses on ``ring_en``,
``pix_data`` and ``rst_n`` are those that the pixel and ring branch work
on branch ``clocks`` treats. Neither was in this run.

3  ECO stage on this database
============================

The ECO stage merged at 4fde714 was run on this routed database from a
worktree at that commit, five threads, with make told to take the routed
database as built. It ran from 03:40 to 04:50 and its check failed, so
no ECO database and no final database came out of it.

=====================================  =================================================
Step                                   Figure
=====================================  =================================================
Repair on the extracted route          func setup -2.821 ns (TNS -109.4 ns) to -0.556 ns
                                       on estimates, 107 pins over their limits to 6
Route of 1,264 changed nets            no route violation
Touch-up                               51 pins over on the rerouted wires, 18 drivers
                                       buffered, 134 nets routed again
Antenna round                          25 nets, then 0
Check, slow corner                     setup -1.020 ns (TNS -134.1 ns), hold +0.106 ns,
                                       6 fanout pins over 8 (32 and 16 loads)
=====================================  =================================================

The six fanout failures are touch-up buffers (``eco_touch40422`` to
``40427``) that each took over every load of a driver whose fanout was
already over the limit, such as the tree buffers of the ring and sampler
setup clocks at 32 loads in section 2. The touch-up buffers a driver and
does not split its loads, so a fanout miss passes through it unchanged.
The stage's check caught it, as it should. The setup figure of the check
is the stage's own (one corner a session, extracted wires) and is not
sign-off's.

4  Not run
==========

No GDS was written from this database, so DRC, LVS and the own checks
on the routed database (clocks, floorplan, scan shift simulation) were
not run on it. Function, power, IR and the record were not run.
