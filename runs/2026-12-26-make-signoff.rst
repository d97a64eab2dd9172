..  ===========================================================================
..  2026-12-26-make-signoff.rst   Two make signoff runs of the revised RTL
..  ===========================================================================

=====================================================
2026-12-26  make signoff of cdbe3cc and of 332c1e3
=====================================================

1  Runs
=======

Two ``make signoff`` runs ran side by side, each in a clone of its own
with a build folder of its own. Both took the stages through the ECO
stage's antenna buffer from the flow of 85c6aa2 in the build cache,
reused by content (runs/2026-12-25-cugr-global-route.rst).

Run A, cdbe3cc, ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7``, in a
clone updated by ``git pull``:

* It reused every stage through ``6_final`` and started at the GDS. The
  fill took 3,103 s for Metal2 alone, most of it in the channel step,
  and the GDS stage about two hours in all.
* Its func variant was ended by the kernel's out-of-memory killer
  after 1,975 s, at its power item (14.7 GB resident). At that time the
  two variants, run B's GDS stage and a timing group and clock checks
  of the trials (runs/2026-12-26-memory-clock-level.rst) shared the
  48 GB machine. Its drc and density children went on without it and
  were ended by hand.
* The run was ended by hand during its own checks, after the power
  runs, so that run B's sign-off would have the machine's memory.

Run B, ``make signoff FLOW_THREADS=4 SIGNOFF_THREADS=7``, started at
eba2b71 in a copy of run A's clone, updated by ``git pull`` so that the
files that did not change kept their dates:

* A first start, from a fresh clone of f98c1cc, extracted the routed
  database again, since the SPEF rule is by date and a fresh clone
  dates every script anew. The SPEF's header holds the date, so its
  content changed and every ECO step would have run again. It was
  stopped, the build folder's SPEF and stamp were restored, and the
  copied clone was used instead.
* The second start, of f98c1cc, stopped on signal 11 in repair_timing
  in the new setup step (runs/2026-12-26-eco-setup-last-route.rst);
  eba2b71 mends it.
* From eba2b71 it ran the ECO stage's last setup step, route and
  antenna session at four threads. Their database is byte for byte the
  trial's (same MD5), and the ECO check passed at both corners (setup
  -0.080 ns on its own extraction, hold +0.095 and +0.051 ns).
* Before it reached sign-off, the clone was moved to 332c1e3 on the
  branch ``signoff-run``: ea37f2d, which adds read_binary[4] to the
  pixel FIFO's Gray pointer crossing, and the removal of the
  cardston:drc pending row, both from run A's findings. The flow's
  files are those of eba2b71. Main's memory clock steps (7fab5a3) are
  not in it.

2  Run A, shift variant
=======================

SIGNOFF FAIL, 24 items passed; failed: equiv, crossings, drc; open:
slack, record.

* crossings: one crossing not listed, ``u_input.u_fifo.read_binary[4]``
  into the read pointer's synchronizer. Synthesis merged the top Gray
  bit with the equal top bit of the binary count, as on the write side.
  ea37f2d lists it; ``signoff run --only crossings`` then passed 15 of 15.
* drc: every item passed (4,817 s), and the check failed only because
  nothing failed under the pending row cardston:drc any more. The
  Metal2 channel fill of 35ed22f cleared the M2Fil.h windows. The row
  is removed.
* lvs: 28 of 28 items passed, 5,990 s.
* equiv: 4 of 6 items; COL's clock gate ``u_col.u_clock_gate.u_cell``
  and COL's A_CLK and A_BIST_CLK differ from the synthesized netlist.
  ``signoff run --only equiv`` on the same
  ``6_final`` database passed 6 of 6 in the func and in the shift
  variant. Alone it also passed in both variants on the placed
  database (``3_place``), and in the func variant on run B's
  ``4_1_cts``, ``5_2_route``, ``5_3_7_eco_capture``,
  ``5_3_18_eco_antenna`` and ``6_final``. The logs give the
  difference: the whole run's equivalence step ran ABC with a conflict
  limit of 100 (``&fraig -x -C 100; &sat -a -z -C 100``), the check
  alone with 1,000, and the whole run lists the three points as not
  proved. The RTL clocks COL from group 1,
  and the band step of the placement moved its gate to group 2, since
  the band cut at x = 1,673.4 um crosses COL and its centre lies in
  band 2; no other memory's gate changed group. A trial that kept
  memory gates on their RTL group passed the check alone at placement
  as well, which cannot tell the two apart at that limit, so it was not
  kept. With the gate on its RTL group the layout's clock gate would be
  the synthesized one, which needs no search to prove.
* slack: func and mbist setup -0.003 ns on ``module_mask``, as on the
  ECO database before it; shift +0.419 ns, capture +4.187 ns, hold
  +0.074 ns.
* power, ir, grid, clocks, electrical, sdc, constrained, exceptions,
  routing, macros, gatesim, rtl, mutants, goals and the rest passed.

Power and IR of the other workloads (``--only power,ir``, typical
corner, memories on their typical-only model, so these are estimates):

==========  ==========  ===========  ===========
Workload    Power       Drop, VDD    Drop, VSS
==========  ==========  ===========  ===========
shift       68.67 mW    0.307%       0.218%
mbist       144.5 mW    0.758%       0.494%
capture     40.76 mW    0.196%       0.136%
==========  ==========  ===========  ===========

Own checks before the run was ended: check-clocks open (its pending
row), check-hold-area, check-utilization and check-floorplan passed.

3  Run B, 332c1e3
=================

Shift variant: slack passed 78 of 78 items, crossings 15 of 15, drc 3
of 3 (4,301 s); clocks, electrical, sdc, constrained, exceptions,
corners, parasitics, power, ir, grid, routing, macros, gatesim, rtl,
mutants, coverage, goals and lvs (28 of 28, 6,251 s) passed. equiv
failed as in run A, on the same three points (section 2). The verdict:
SIGNOFF FAIL, 27 passed; failed: equiv; open: record.

Func variant: every item up to its power item passed (slack 78 of 78,
crossings 15 of 15, clocks, electrical, sdc and the rest), and at
1,966 s the kernel's out-of-memory killer ended it (14.7 GB resident)
while equivalence checks of section 2 ran beside it. Its power and IR
were then run alone on the same database (``signoff run --only
power,ir -D variant=func``, 749 s for power): 92.5 mW at the typical
corner, drop 0.461% on VDD and 0.303% on VSS, against 1.6%. The
memories' typical-only model makes the power an estimate.

Timing, the worst item of each kind, from sign-off's report:

========  ======================  ======  ===========  ==============================================================
Mode      Check                   Corner  Slack        Path                                                          
========  ======================  ======  ===========  ==============================================================
func      result bus setup        slow    +0.291 ns    u_core.u_result.res_data[7]/Q to res_data[7]
func      output hold             fast    +2.705 ns    u_core.u_ring.response_shift[47]/Q to ring_dout
func      setup, worst endpoint   slow    +0.122 ns    u_core.u_reader.u_dm_walk.anchor_row[1]/Q to u_core.u_reader.u_position.module_mask/D
func      hold, worst endpoint    fast    +0.074 ns    u_core.u_input.u_fifo.entries[7].value[8]/Q to u_core.u_input.u_fifo.entries[6].value[8]/SCD
func      recovery                slow    +1.309 ns    rst_n to u_core.u_clock_control.u_result_reset.u_stage_2/RESET_B
func      removal                 fast    +0.259 ns    u_core.u_input.u_fifo.u_read_reset.u_stage_2/Q to u_core.u_input.u_fifo.u_write_release.u_stage_2/RESET_B
shift     setup, worst endpoint   slow    +0.419 ns    ring_en to u_core.u_ring.response_shift[43]/D
shift     output hold             fast    +2.106 ns    u_core.u_result.res_data[4]/Q to res_data[4]
capture   setup, worst endpoint   slow    +4.186 ns    u_core.u_ring.request_hold[4]/Q to u_lockup_2/D
capture   output setup            slow    +14.391 ns   u_core.u_ring.response_shift[47]/Q to ring_dout
capture   removal                 fast    +0.243 ns    rst_n to u_core.u_clock_control.u_pixel_reset.u_stage_2/RESET_B
capture   hold, worst endpoint    fast    +0.074 ns    u_core.u_input.u_fifo.entries[7].value[8]/Q to u_core.u_input.u_fifo.entries[6].value[8]/SCD
========  ======================  ======  ===========  ==============================================================

Own checks. The make targets that ``signoff.sh`` calls after the
variants were run by hand in the run's clone on its final database
while the variants ran, so that their figures would be in before the
session ended:

=============================  ======  ==========================================
Check                          Result  Figure
=============================  ======  ==========================================
check-clocks                   open    clk 0.687 ns, shift group 3 0.628 ns,
                                       insertion met (clk 3.242 ns), the other
                                       clocks and groups within 0.6 ns
check-hold-area                PASS    584 delay cells, 0.52% of cell area
check-utilization              PASS    59.78% without filler, 96.49% with it
check-floorplan                PASS    utilization 55.9% listed as open by the
                                       check's own rule; groups within 0.1%
check-floorplan-routed         PASS    no signal or clock wire above Metal5
check-floorplan-routed-bad     PASS    fails on a net drawn on TopMetal1
scan-shift-sim                 PASS    8 of 8 chains, 1,580 shifts, capture
                                       between 40 ns cycles, 467 s
reset-x-sim                    PASS    424 memory-fed data flops listed
=============================  ======  ==========================================

The layout picture ``2026-12-26-make-signoff.png`` is this run's GDS
with seal ring and fill (``make flow-gds-picture``).

4  Not run, and weaknesses
==========================

* Neither run gave a func verdict: both func variants were ended by the
  out-of-memory killer. Each variant holds about 15 GB; other runs
  beside them (a third sign-off, the equivalence trials) took the rest.
* Run B's checkout moved from eba2b71 to 332c1e3 during the run. The
  two differ in the sign-off configuration and the pending list, and
  the flow's files are the same.
* runs/signoff.csv was not recorded.
* The memory clock step of 7fab5a3 was in neither run.
