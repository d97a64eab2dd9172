..  ===========================================================================
..  2026-12-25-clock-branches.rst   Pixel and ring clock branches
..  ===========================================================================

=====================================
2026-12-25  Pixel and ring branches
=====================================

1  Cause
========

On the tree database of main at 6244723 (placement of the revised RTL,
placement estimates, slow corner), ``pix_clk`` and ``ring_clk`` and shift
groups 0 and 1 missed the 0.6 ns skew limit, and ``pix_clk`` reached
3.969 ns. All misses sat below the clock multiplexers. The tree builder
treats a multiplexer as a leaf of its group's gate tree, moves it, and
builds the branch below it as a tree of its own. The walk from group 0's
gate to the last pixel capture register read as below (arrival, slew)::

    clock_group_driver_0                   (1678,1357)  1.714  0.096
    clkbuf_leaf_4_...g_group[0]...         (673,1206)   2.338  0.121  5 loads, 1380 um
    u_pixel_mux.u_cell  sg13g2_mux2_2      (667,1569)   2.809  0.364  2 loads, 462 um
    clkbuf_regs_5_clk                      (667,1565)   3.035
    clkbuf_0_u_core.pixel_clock_regs       (667,1557)   3.156
    clkbuf_1_0_0_u_core.pixel_clock_regs   (612,1693)   3.285
    clkbuf_1_0_1_u_core.pixel_clock_regs   (612,2045)   3.432
    clkbuf_3_0_0_u_core.pixel_clock_regs   (484,1977)   3.578
    wire36802                              (447,1523)   3.726  5 loads, 1025 um

The builder had moved the multiplexer 366 um from where the placement
left it, so the drive-1 ``pix_clk`` inverter drove 384 um into it (0.95
ns in functional mode). The capture registers stand beside their pads
over 2 mm of the west edge, which took five levels.

In shift mode the ring inputs were timed against group 1 only, while the
band copy of the ring multiplexer puts the response register in group 3,
so ``ring_en`` had 4 ns from group 1's edge to group 3's (-3.444 ns). The
test-mode input hold misses on ``pix_data`` came first from the late
pixel branch, and the rest (-0.996 ns in shift, -2.600 ns in capture with
the tree fixed) from the constraints, which counted test-mode port
budgets from the pad edge while the registers see the clock 3 ns later.

2  Change
=========

``clock_balance.tcl`` rebuilds each multiplexer branch after the tree:
it removes the builder's buffers and dummy loads below the multiplexer,
clusters the sinks by halving (at most eight within 60 um), lifts unit
gates two levels, gives every branch the depth of the deepest (three
levels here), and drives it from a buffer beside the multiplexer with a
four-times inverter beside it. Each test input and the functional input
of the smaller copies then get a driver of their own, moved in four
rounds to the tree point that brings the middle of the branch to the
mean of all groups. A move that did worse was taken back once (ring band
3 copy).

The shift and capture constraints now count every non-scan port budget
from the mean clock arrival at the registers (``at_mean_arrival`` of the
sign-off helper). In shift mode the ring inputs are timed at 40% of the
10 ns test clock, which gives the registers of every group 6 ns after the
preceding clk edge, and ``ring_dout`` stays on group 1. Hold repair no
longer exempts test-mode inputs, and in shift mode it cuts only register
paths into D pins.

A first version timed the ring ports against all four group clocks and
cut setup between different groups through them. Sign-off's early run
failed it::

    FAIL  exceptions   2 of 3 items passed, 317 s
            fail paths: 1 of 39 exceptions match no path in any mode:
            set_false_path at flow/constraints/cardston_shift.sdc:144

Its audit looks for the paths with ``-from`` a clock and ``-through`` the
ports for min and max after a timing update. In this OpenSTA that search
returns no path, while the same search for max alone returns 109, so the
exception was dropped for the test clock form, which needs none. ``make
early`` then ended SIGNOFF PARTIAL with exceptions, constrained and sdc
passing.

3  Figures
==========

Both columns are ``make check-clocks`` and the mode timing (timing.tcl,
one mode and corner a session) on ``4_cts`` of the same placement, with
placement estimates. The before column is main at 6244723, with its
constraints.

==============================  ===================  ===================
Figure                          6244723              this run
==============================  ===================  ===================
``clk`` min to max, skew        2.532 to 3.027,      2.534 to 3.031,
                                0.495 ns             0.497 ns
``pix_clk`` min to max, skew    2.549 to 3.969,      2.801 to 3.149,
                                1.420 ns (fail)      0.349 ns
``ring_clk`` skew               0.714 ns (fail)      0.152 ns
result clock, output registers  2.717 ns             2.726 ns
shift groups 0 to 3, skew       1.123, 0.891,        0.471, 0.456,
                                0.486, 0.326 ns      0.486, 0.366 ns
capture, registers more than    292 of 11,817        51 of 11,817
0.3 ns from the mean
func setup, hold (slow)         -0.313, +0.072 ns    -0.313, +0.068 ns
shift setup, hold (slow)        -3.444, -1.973 ns    +0.618, +0.068 ns
capture setup, hold (slow)      +3.809, -3.577 ns    +3.839, +0.068 ns
hold, fast, worst mode          -1.926 ns (capture)  +0.025 ns (capture)
hold buffers                    not read             432, 0.40% of area
==============================  ===================  ===================

The tree alone (constraints of 6244723) gave shift -3.228 and -0.996 ns
and capture hold -2.600 ns. The shift setup margin of +0.618 ns is on
``ring_en`` into a group 3 response register, a path of about 7.9 ns
with 1.8 ns of functional hold delay and a chain of drive-1 placement
buffers. The 51 registers left in capture are 28
pixel FIFO registers up to 3.250 ns, just over mean plus 0.3 ns, and 23
sampler planner registers behind a group 2 gate copy down to 2.564 ns.

4  Tried and not kept
=====================

- Rebuilding the FIFO entry gates' own trees as clusters on the gate
  output: the pixel branch came 0.6 ns later. The gate cell has drive 1,
  and the cause was not traced further.
- Greedy clustering from the outermost sink: one leaf of the pixel
  branch came 0.3 ns after the others. Halving gave compact clusters at
  every level and was kept.
- The group gate's output as a tap for the pixel branch: the branch met
  the mean, but the extra load on the gate made all of group 0 later and
  ``clk`` skew 0.631 ns.

5  Not checked
==============

The database was not routed or extracted, so every figure is a
placement estimate. The trunk from the ``clk`` pad (1.45 mm unbuffered,
0.76 ns) was not changed. Sign-off's own port and clock checks were not
run beyond the early run, and the 51 registers above are not repaired.
Placement was not rerun.
