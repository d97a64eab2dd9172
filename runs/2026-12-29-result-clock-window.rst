..  ===========================================================================
..  2026-12-29-result-clock-window.rst   Result clock in the clock window
..  ===========================================================================

==================================================================
2026-12-29  Result clock in the clock window, and a signed-off run
==================================================================

1  Cause
========

The clock check of the make signoff of b207124 failed in shift mode on
group 3 alone, at 0.669 ns against the 0.6 ns limit:

.. code-block:: text

   shift_g3  ... 2.655  3.324 ... 0.669  skew  FAIL
     shift_g3    2.655  ...u_result...res_data[3]...
                 3.324  ...lanes[0].u_projection.product_row[4]...

The earliest sinks of group 3 are the result port's registers. In
functional mode they run on ``res_div``, the clock of the result gate
below group 3's gate, and the ECO clock window step measured clk alone,
so it never moved them. Every clk sink stood at or above 2.770 ns after
that step. In shift mode the result gate is open, and the test clock
reaches the result registers through the same group gate and buffers,
so they read the same 2.655 ns on shift group 3 that they read on
``res_div``. Group 3 read 0.596 ns in the run of a41d067, inside the
limit by chance, since no step aimed at it.

A shift pass of the window step, in its own session with the shift
constraints, was not taken. The shift constraints disable the clock
multiplexers' functional inputs, and reading the functional constraints
again in the same session does not enable them, so the step's setup
guard would time a wrong clock there.

2  Fix
======

Commit 9202b93: the window step measures ``res_div`` as well as clk,
and the result registers below clk's window take buffer levels by the
same rule and setup guard as clk's sinks (Floorplan, section 9.1). On
the tree database of this run, with the window narrowed to 0.42 ns so
that the result registers fell below it, the step put one level on each
of the result clock's eight leaf nets and raised them from 2.724-2.730 ns
to 2.825-2.862 ns. With the 0.6 ns window they stood inside it there,
and the step changed nothing on them.

3  make signoff of 9202b93
==========================

A whole ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=4
SIGNOFF_RECORD=split`` ran in a clean clone of 9202b93 on an empty build
folder, first to the memory clock step's database and then on to
sign-off. The RTL is that of b207124. Every stage up to the window step
gave the figures of the run of b207124 (runs/2026-12-28-finder-datamatrix.rst,
section 4), which ran at the same thread count. The figures are from the
flow's logs:

=======================  ===============================================================
Stage                    Figures
=======================  ===============================================================
synthesis to placement   02:01 to 02:09; setup -0.796 ns after repair at
                         ``u_input.u_capture.data_q[7]``, a sensor bus input, with
                         ideal clocks
clock tree               -0.245 ns at ``u_reader.u_position.module_mask`` after the
                         tree stage's repair
global route             repair to -0.912 ns, then -0.846 ns after the CUGR route, at
                         ``module_mask``; CUGR wire overflow 10
detailed route           0 violations, 02:20 to 02:55
ECO repair after route   19 pins over their limits, 11 drivers buffered
ECO setup, two rounds    6 useful-skew buffers, three levels at ``module_mask``;
                         +0.081 ns
memory clock step        11 buffers; GRID1 0.040 ns short of the window with buf_4
clock window step        121 levels on 119 nets, none taken out by the setup guard;
                         clk 2.767 to 3.325 ns (0.557 ns) before the route; the
                         result registers from 2.655-2.676 ns to 2.779-2.811 ns, one
                         buf_4 level on each of the result clock's eight leaf nets
ECO check                passed: no pin over a limit, no antenna net, no route marker;
                         slow setup +0.081 ns, slow hold +0.078 ns, fast hold +0.034 ns
=======================  ===============================================================

The ECO stage ended at 04:08, two hours and seven minutes after
synthesis started. On the routed database before the final stage, the
clock check with the flow's own slow SPEF read shift group 3 from
2.788 ns (``res_data[6]``) to 3.324 ns, 0.536 ns, and the result clock
from 2.788 to 2.812 ns.

The GDS stage ran from 04:09 to 04:40 with the Metal5 channel fill, and
its density step found no marker (Metal5 52.63% over the die).

.. image:: 2026-12-29-result-clock-window.png
   :width: 600

The picture is the filled GDS of this run, drawn by
``flow/scripts/gds_picture.py``.

4  Sign-off
===========

Sign-off started at 04:40 on the GDS of 04:40, with the two variants'
whole runs and the partial shift run side by side at four threads each.
The partial run passed its eight checks and wrote the shift variant's
26 figures to runs/signoff.csv. The whole runs ended at 06:06:

.. code-block:: text

   signoff func: SIGNOFF PASS cardston-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (exit 0)
   signoff shift: SIGNOFF PASS cardston-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)

The table below gives the figures, with those of b207124 where they
differ.

==================  =============================================================
Check               Figures (func variant unless named)
==================  =============================================================
drc                 591 rules and density, clean; 4,631 s func, 2,980 s shift
lvs                 passed, 4,863 s func, 4,498 s shift (not ended in the run of
                    b207124)
slack               78 of 78. Func and mbist setup +0.101 ns at the slow corner
                    (``pix_data[6]`` to ``data_q[6]``); core +0.257 ns (TILE1
                    into its collar's ``some_zero[7]``); result bus +0.369 ns
                    (``res_data[0]``, +0.533 ns in b207124, since its registers
                    are now clocked 0.13 ns later); shift +1.562 ns, capture
                    +4.172 ns; hold +0.066 ns at the fast corner (the sampler's
                    ``grid_write_address[3]`` into GRID1), +0.125 ns at the slow
                    corner
power, ir           func 150.9 mW, 0.75% on VDD and 0.54% on VSS; shift 70.7 mW,
                    0.32% and 0.23%; mbist 147.8 mW, 0.78% and 0.50%; capture
                    49.6 mW, 0.21% and 0.15%; all against 1.6%, and estimates,
                    since the memories have a typical-only model
routing             0 violations, 0 opens of 109,412 signal nets; wire 7.125 m
mutants             27 of 30 and 19 of 20 in both variants (survivors 21, 22, 23
                    and 95, as before)
coverage            98.66% of lines, 96.29% of branches
other checks        lock, design, size (87,150 cells against 90,000), structure,
                    equiv (6 of 6), antenna, crossings (15 of 15), placement,
                    grid, gatesim (24 of 24), bench (17 of 17), parasitics,
                    electrical (37 of 37), corners (18 of 18), macros, clocks,
                    sdc, constrained, exceptions passed; record passed 28 of 28
                    in the shift variant
==================  =============================================================

The project's own checks all passed. The clock check, with sign-off's
slow SPEF on the final database:

==========  ==========  ==========  ==========  ==========
Clock       Min (ns)    Max (ns)    Skew (ns)   b207124
==========  ==========  ==========  ==========  ==========
clk         2.770       3.324       0.554       0.554
pix_clk     2.096       2.453       0.358       0.358
ring_clk    2.150       2.365       0.215       0.215
res_div     2.788       2.812       0.024       0.021
shift_g0    2.788       3.364       0.575       0.575
shift_g1    2.787       3.206       0.418       0.418
shift_g2    2.770       3.033       0.263       0.263
shift_g3    2.788       3.324       0.536       0.669
==========  ==========  ==========  ==========  ==========

Hold buffers are 0.74% of the cell area, utilization 61.45% routed
without filler and 57.3% placed (reported open by the floorplan check,
as before), the routed floorplan check found 109,363 signal nets on
Metal2 to Metal5, the scan shift simulation passed 8 of 8 chains and
the reset simulation passed. The pending row ``clock_skew`` is removed.

5  Open
=======

* The result bus lost 0.164 ns of setup to the result clock's new
  level and stands at +0.369 ns.
* No step measures shift groups 0 and 1, whose pixel and ring branches
  take the test clock through their multiplexers. Group 0 reads
  0.575 ns, 0.025 ns inside the limit.
* The Metal5 channel fill adds coupling that the routed database's
  extraction does not see, and its effect on the +0.066 ns hold margin
  was not measured.
* The worst func setup path is the sensor bus (+0.101 ns). Its cause
  was not traced.
