..  ===========================================================================
..  2026-12-26-design-repairs.rst   Design repairs and the first layout of them
..  ===========================================================================

==============================================================
2026-12-26  Design repairs of the pixel input, finder and sampler
==============================================================

1  Faults and repairs
=====================

Five faults were found by driving the chip at its pads against the
specification. Four were in the RTL and one in the constraints. Each was
mended at its cause, in the RTL, the reference model and the
specification together, and each has a test that failed before the
mend.

=====================  ==========================================  ===========================================
Fault                  Cause                                       Repair
=====================  ==========================================  ===========================================
Pixel FIFO overflow,   The core side waited a third cycle after    The wait is gone. A first pixel that
lines one blank        every line or frame marker, so each dense   arrives while word 0 is read takes the
``pix_clk`` apart      line left part of an entry in the FIFO      rows above from the old words, and
                                                                   ``late_column`` rewrites them a cycle later
Wrong QR module        A confirmed centre found no slot once four  Six slots, replacement of a closed slot
count and corners      were taken, and false patterns in the data  that does not lead, and a choice of the
                       kept them; the choice dropped the pattern   three leading slots held to the QR
                       with fewest hits                            triangle (finder sections 7.3, 9.1)
Light areas            The dark threshold was the local mean with  A pixel is dark only 20 grey levels below
binarized dark         no margin, so noise and shading marked      the row's light level, and at or below the
                       half of a light area dark                   mean or near its dark level (section 5)
Sampler maps a         g and h saturated at just under 1, and an   g and h have the range of every view whose
tilted view wrongly    edge ratio does not bound them              far corner lies less than 4 times as deep
                                                                   as its near corner (sampler section 3.3)
Sensor bus timed at    ``pix_clk`` was created at 20 ns while the  ``pix_clk`` at 17.39 ns in the func and
50 MHz                 integration notes allow 57.5 MHz            mbist constraints
=====================  ==========================================  ===========================================

The band step of placement now also keeps each memory, and the gate
that clocks it, on the shift group that the RTL gives it. The band cut
at x = 1,673.4 um had moved COL's gate from group 1 to group 2, which
left COL's clock pins unproved in the whole runs' equivalence check
(pending row ``cardston:equiv``). In the routed database below COL is
on group 1.

2  Tests
========

Each new test failed on the RTL before its mend. The lines below are
from those runs.

* Input unit bench, runs ``limit`` (``pix_clk`` 17.392 ns) and
  ``short`` (20 ns): ``FAIL segment 0: FRAME_COUNT is 0, model 1``,
  ``FAIL segment 1: FIFO_OVERFLOWS is 1, model 0``. All five runs pass
  after the mend.
* Finder unit bench, nineteen windows with the dark bit of every pixel
  and the drawn symbol checked: before, ``register 3: 00001541, model
  00001951`` and ``602 pixels differ``; after, 221 passed, 0 failed.
* Sampler unit bench, the QR version 1 view at 1 + 1.2 u + 1.2 v:
  before, ``g = 65535, exact 78755.7`` and ``13 of 26 codewords read
  wrong``; after, g = h = 78,755, positions within 1.04 of 1/16 pixel and
  every codeword right, at LANES 1 to 4.

The reference model over clean windows (``tests/unit/finder/model_sweep.py``
and the sweep of ``make_cases.py``), before and after both finder
repairs:

======================================================  =========  =========
Windows                                                 Before     After
======================================================  =========  =========
QR versions 2 to 5 at 3 and 4 pixels, 240 windows       195        240
Data Matrix sweep, 40 windows, no noise                 20         40
Data Matrix sweep, 40 windows, noise of 8 grey levels   3          40
======================================================  =========  =========

The top-level bench gained three checks. The runs at the pixel rate
limit now send one blanking cycle between lines. ``pixel_rate`` sends a
frame with symbols on its left edge, the only place where the input
unit's late column rewrite shows in the locator's results, and the
decoder run captures a finder window in which the slot ranking decides
the symbol. ``func_power`` streams 1,280-pixel lines while a symbol is
sampled and another decoded, for the func power variant, and the two
``bist_fault`` runs became one with two stuck bits to free its slot.

On 68162c6 ``make mutants`` (three threads, 919 s) caught 27 of 30
drawn mutants and 19 of 20 in control logic. The survivors are 21, 22,
23 and 94, each proven unobservable by ``make formal`` on units whose
RTL has not changed. Before the two new checks, mutants 2 (the finder's
slot ranking) and 92 (the input unit's late column) survived. ``make
coverage`` at 1e8df2d gave 98.46% of lines and 95.92% of branches.

The sampler's cycle count of a 57 x 57 symbol was measured over 80,000
random views with the reference model (seeded sweep, module pitch 1.0
to 2.2 pixels, any angle, tilt up to 0.3). The worst is 1,778 cycles
near 45 degrees at about 1.5 pixels a module with a tilt of 0.29, 1,685
without tilt, against 1,641 for the workload symbol and the limit of
1,650 held there (sampler section 4).

3  Flow of the repaired RTL
===========================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7`` ran from a clean
clone of 98657d7 with an empty build folder. That commit holds every RTL
and flow change above. The later commits change the testbench, the
documents and the GDS fill only.

The stages ran at eight threads on a machine shared with other jobs.

==========================  ==========  ==================================================
Stage                       Finished    Figures
==========================  ==========  ==================================================
Synthesis, floorplan, grid  20:37       2 minutes
Placement                   20:47       57.0% utilization with scan flops; floorplan
                                        check OPEN on it after e45e128 (FAIL before)
Tree stage                  20:58       setup -1.298 ns at a ring scan hop (below)
Global route                21:01       overflow 7; clk setup -0.611 ns (module_mask),
                                        sensor bus +0.559 ns at 17.39 ns
Detailed route              21:36       0 violations; antenna rounds 296, 12, 0 nets
ECO to ``5_3_21``           22:18       antenna clean; setup on the extracted wires
                                        -0.211 ns (module_mask) and -0.015 ns
                                        (module_column[5]) once the scan hops are bounded
ECO setup step ``5_3_22``   stopped     RSZ-0074 (below)
==========================  ==========  ==================================================

On the extracted wires of ``5_3_21_eco_antenna`` the sensor bus has
+0.529 ns of setup at the slow corner (``data_q[5]``), and the result bus
+0.171 ns. The equivalence fix holds: the picture of the routed database
by shift group (2026-12-26-design-repairs-groups.png) has COL on group 1.

Two faults stopped the run's ECO stage, and the run was not started
again in this session.

* The pixel and ring clocks have no common period at 17.39 ns
  (STA-1010). The two scan chain hops from the pixel-domain lockup latch
  ``u_lockup_0`` into the ring registers were then checked against an
  edge pair 1.5 ns apart, -1.081 and -0.974 ns of setup and -0.10 ns of
  hold in func mode, and every repair step spent its passes on them.
  The func and mbist constraints now bound them as asynchronous paths
  (d521b4d); on the same database they read +7.98 and +8.01 ns.
* The ECO setup step stopped with ``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin 'place24823/X' and net 'net24823':
  found route to 2 pins, expected 3``. The net lies in the reader's
  module_mask cone, and its stored route reaches two of its three pins.
  The unbuffer and buffer moves build their trees from the stored
  routes, so the step stops with them in its sequence, with or without
  the bound above. Without the router's routes (guides set aside before
  it is first asked) the first pin swap stops with signal 11 in
  ``grt::GlobalRouter::addDirtyNet``, as on the flow of 85c6aa2. Sizing
  and pin swaps alone ran to the end but read -0.413 ns afterwards, with
  the changed nets estimated. Which step left the net's route short of a
  pin was not found. The step is unchanged on main, so ``make signoff``
  stops there until it is mended.

4  GDS fill
===========

A profile of ``gds_fill.py`` (cProfile, one process) on the GDS of the
routed database of 12f2a0c took 2,436 s, of which 1,586 s were in the
17 calls of ``fill_region`` and 296 s in merging regions. The Metal2
channel step's slab search took about 2 s, not most of the layer's time
as the record of the last make signoff read it. The grid snap joins the
100 um tiles into polygons that span the die, and the filler is slow on
large polygons.

The metal fill now runs in stripes of four tiles, each in a forked
process, eight at a time in the flow (50de9f4). On the same input:

==========================  ==============  ==============
Figure                      One process     Four processes
==========================  ==============  ==============
Whole script                40 min 39 s     14 min 5 s
Metal fill of the layers    about 2,170 s   144 s
Resident memory             5.1 GB          5.5 GB
Metal2 density (kit deck)   43.71%          43.71%
Metal1 density              48.84%          48.76%
Density markers             AFil.g, GFil.g  AFil.g, GFil.g
==========================  ==============  ==============

Both outputs gave the same two markers, because that database has no
filler cells yet. A worker then kept its own fill of one stripe in its
copy of the layout, where the next stripe of the same layer counted it
as drawn metal, so eight processes placed one Metal5 row 0.155 um away
from four. Each worker now deletes its fill cells after a stripe
(a commit after e3f58ed), and the outputs at four and eight processes
are equal on every fill layer (XOR of the flattened fill empty); eight
processes took 86 s for the metal fill and about 12 minutes in all,
beside another fill run. The fill differs near the stripe edges, so the shape
counts differ by up to 8% on a layer. Neither GDS went through
sign-off's drc. The four-process run shared the machine with a flow.

5  Not run
==========

* Sign-off of the repaired RTL: the ``make signoff`` of 98657d7 stopped
  in its ECO stage, so nothing here is signed off, and the pending rows
  keep the figures of 332c1e3.
* Power and IR on the ``func_power`` window, which need that layout.
* ``make formal`` was not rerun; its four units are unchanged.
* The striped fill has not run inside ``make flow-gds``.
