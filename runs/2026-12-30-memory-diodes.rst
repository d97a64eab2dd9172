..  ===========================================================================
..  2026-12-30-memory-diodes.rst   Diodes beside the memories
..  ===========================================================================

===========================================
2026-12-30  Diodes beside the memories
===========================================

1  Cause
========

A run of a strict copy of the kit's antenna deck on the GDS of 7cc1e79
(the layout of 9202b93; the project has not repeated that run) found
three memory inputs over the antenna ratio of 200, all joined to their
drivers only through Metal4:

=========================================  ===========  =====
Pin                                        Net          Ratio
=========================================  ===========  =====
``u_core.u_col.u_macro/A_ADDR[5]``         net30953     264
``u_core.u_grid0.u_macro/A_ADDR[5]``       net35720     237
``u_core.u_tile1.u_macro/A_BIST_ADDR[4]``  net36942     224
=========================================  ===========  =====

The kit's deck counts a diode or driver on the net once any metal joins
it, and the router's antenna check does the same, so both passed these
nets. The strict deck counts each metal against a gate only while a
diode or driver is joined through that metal or one below it. A memory
pin also carries the memory's own Metal2, which the technology LEF puts
at up to 41% of the limit.

2  Fix
======

Commits 16a0ca3 and 5ede90a: ``flow/scripts/block_diodes.tcl`` places
an ``sg13g2_antennanp`` beside each memory input, 21.5 um out from the
pin's edge, and beside each gate that a memory drives, at the gate's
pin; a point keeps the nearest unclaimed diode on its net within 40 um
(Manhattan). The global route stage places them after its repairs, and
a new ECO step, ``5_3_35_eco_diodes``, tops them up after the last ECO
route, followed by route, antenna and touch-up rounds (``5_3_36`` to
``5_3_40``). The ECO check fails a point without a diode within reach
(Floorplan, section 8.9).

Sign-off's drc runs the strict deck as the design's own deck
(``own/antenna_strict/RULE``), made at run time by
``scripts/antenna_deck.sh``; ``make check-antenna-deck-bad`` shows that
it flags a gate whose diode only Metal4 joins and passes the same gate
with its diode joined on Metal1.

A first try with a 25 um reach stopped the global route stage: on the
repaired tree database legalisation had moved 86 of the 3,556 diodes
farther than that from their places. The reach was raised to 40 um,
which keeps the pin-to-diode wire, at most 61.5 um of 0.2 um wire
(a ratio of 61 on a memory pin's gate), and the memory's own Metal2
under 200 together.

3  Flow
=======

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_RECORD=split``
ran from synthesis at 5ede90a on an empty build folder, on 2026-12-29
from 19:16, and was stopped in the ECO route after the diode step
(``5_3_36``) at 01:05. It was started again on 2026-12-30 at 02:27 in a
fresh checkout of e856660, whose flow inputs are those of 5ede90a (the
commits between change documents, the pending list, CI and the strict
deck's test). The content stamps skipped every finished stage. The
figures are from the flow's logs:

=======================  ===============================================================
Stage                    Figures
=======================  ===============================================================
synthesis to tree        19:16 to 19:46
global route             3,556 diodes placed after the repairs, the farthest 33.3 um
                         from its place; CUGR wire overflow 12 (10 in the run of
                         9202b93); -0.828 ns of setup at the slow corner (-0.846 ns)
detailed route           20:01 to 21:27, 0 violations; the first antenna round found
                         185 nets, the next none
ECO repair to clock      21:27 to 00:49; the last setup round +0.107 ns on the flow's
window                   extraction; the clock window step put 118 levels on 116
                         nets, clk from 2.718 to 3.276 ns (0.557 ns) before the route
ECO diode step           kept 3,432 diodes, added 114 for gates that the ECO repairs
                         had made, and released 82 nets; the farthest diode 34.9 um
                         from its place (3,546 points)
ECO route and antenna    82 nets routed again; no antenna net; the touch-up after it
                         found no pin over a limit
ECO check                passed at both corners: no pin over a limit, no antenna net,
                         no memory gate without a diode, no route marker; slow setup
                         +0.100 ns, slow hold +0.113 ns, fast hold +0.028 ns
=======================  ===============================================================

Every step from ``5_3_1`` to ``5_3_37`` kept its database of 2026-12-29.
The GDS stage ran from 02:36 to 03:34 on 2026-12-30, and its density
step found no marker.

.. image:: 2026-12-30-memory-diodes.png
   :width: 600

The picture is the filled GDS of this run, drawn by
``flow/scripts/gds_picture.py``.

4  Strict antenna deck
======================

The strict deck ran on the filled GDS outside sign-off as well, at four
threads, from 03:11 to 05:11 (2 h 0 min 51 s, 6.6 GB). Inside sign-off's
drc it ran on the same GDS from 03:34 to 05:37 (func) and 05:35 (shift).
All three reports hold the same eight markers, two gate shapes of one
input under four rules, read with ``scripts/antenna_deck_result.py
REPORT cardston --expect none``:

.. code-block:: text

   Ant.b_Metal4:     sum_m1_m3 2.244  sum_m1_m4 200.816
   Ant.b_Metal5:     sum_m1_m5 200.816
   Ant.b_TopMetal1:  sum_m1_tm1 200.816
   Ant.b_TopMetal2:  sum_m1_tm2 200.816
   at (1918.32, 1711.12) and (1918.58, 1709.52)

The gate is the D input (0.226 um2) of the scan flop
``u_core.u_sampler.lanes[0].u_projection.recip_value[3]``, on net
``net25020``. Its driver, the ``sg13g2_buf_1`` ``place25020``, stands
745 um away (Manhattan) beside the reciprocal logic, and the route runs
about 226 um on Metal4 and 519 um on Metal5, so that the driver joins
only through Metal5 and the gate carries the Metal4 alone (read from the
final database's wire). No memory input and no gate that a memory
drives is in the report, so none of the memory pins is over the ratio
in this layout.

5  Sign-off
===========

Sign-off started at 03:34 with the two variants' whole runs and the
partial shift run side by side at four threads each; both variants had
ended when the summary was read at 07:40:

.. code-block:: text

   signoff func: SIGNOFF OPEN cardston-func (not signed off): 28 passed; open: drc
   signoff shift: SIGNOFF OPEN cardston-shift (not signed off): 29 passed; open: drc

drc passed 4 of 8 items (the kit's rules and density) and left the four
strict-deck items open (11,002 s func, 10,764 s shift); lvs passed
28 of 28 (6,197 s shift), slack 78 of 78, the record check 28 of 28 in
the shift variant. Func setup +0.126 ns, hold +0.060 ns at the fast
corner. Power and IR drop, estimates on the memories' typical-only
model: func 151.0 mW at 0.75%, shift 70.8 mW at 0.32%, mbist 148.0 mW
at 0.78%, capture 49.7 mW at 0.21%. Cell area 1,928,627 um2, wire
7.184 m. Mutants 27 of 30 and 19 of 20 (survivors 21, 22, 23 and 95).

Of the project's own checks, seven passed and the clock check failed on
shift group 0:

==========  ==========  ==========  ==========  ==========
Clock       Min (ns)    Max (ns)    Skew (ns)   9202b93
==========  ==========  ==========  ==========  ==========
clk         2.716       3.276       0.559       0.554
pix_clk     2.108       2.487       0.379       0.358
ring_clk    2.104       2.297       0.193       0.215
res_div     2.728       2.766       0.038       0.024
shift_g0    2.716       3.333       0.617       0.575
shift_g1    2.758       3.276       0.518       0.418
shift_g2    2.728       2.979       0.251       0.263
shift_g3    2.728       3.211       0.482       0.536
==========  ==========  ==========  ==========  ==========

Group 0 runs from a locator register at 2.716 ns to a pixel FIFO entry
at 3.333 ns. signoff/pending holds ``clock_skew`` and the strict deck's
items.

6  Open
=======

* The D input of ``recip_value[3]`` stands at 200.8 against 200 in the
  strict deck. No step gives a diode to a gate whose driver is far and
  joined only through a high metal; the next is a diode beside each
  sink of a net whose wire below its top layer could reach 200 times
  that sink's gate area.
* Shift group 0 is 0.017 ns over the skew limit; no step measures
  groups 0 and 1 in shift mode.
* The register ``recip_value[3]`` stands 745 um from the logic that
  drives it; the cause in placement was not traced.
* The SPEF of each extraction step is made by a date rule, and each
  SPEF holds its date, so that on a fresh checkout the extraction of
  ``5_2_route`` ran again and changed the stamps of the steps after it.
  This run restored its two SPEF files' date lines from the stamps
  (the contents matched byte for byte by SHA-256) and went on.
* The strict deck takes about two hours on the full GDS, and sign-off's
  drc about three.
