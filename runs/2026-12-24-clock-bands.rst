..  ===========================================================================
..  2026-12-24-clock-bands.rst   Banded clock branches at the tree stage
..  ===========================================================================

===========================================
Banded clock branches at the tree stage
===========================================

1  Cause
========

At 8ca4931 the stock tree builder ran on four group branches whose
registers were spread over the whole core, as the RTL assigned them by
unit. Sign-off's extraction then gave ``clk`` 4.386 ns at its latest sink
and 1.813 ns of skew, and the shift groups 0.86 to 1.68 ns of skew.

2  Change
=========

``clock_bands.tcl`` (b7b4fca) cuts the placed core at three x positions
into four bands of equal scan flop count and moves every register,
memory clock pin, unit clock gate and test clock multiplexer to the
branch of its band. A gate or multiplexer whose registers straddle a cut
is copied into each band. The root cells move to the flop-weighted
centre, and the group gates are no longer balanced by delay ahead of
them. The run used the RTL of 2884a5e (old result port and decoder) and
placement parasitic estimates.

The log of the placement gave these lines.

::

    clock_bands: cuts at x = 952.7 1680.3 2149.4 um
    clock_bands: 2305 clock pins moved to their band's branch, 20 gate and multiplexer copies
    clock_bands: 8 root cells at (1677.7, 1360.8) um
    scan_stitch: chain 0 group 0 1428 flops
    ...
    scan_stitch: chain 7 group 3 1428 flops

3  Figures
==========

The clock check (``scripts/check_clocks.tcl``, func mode from the
commit's own constraints, shift mode) on the tree database gave the
figures below, against the extracted figures of 8ca4931. They are not
comparable one to one: placement estimates against extracted wires.

=====================================  =================  ==================
Figure, slow corner                    8ca4931, extracted  banded tree, est.
=====================================  =================  ==================
clk latest sink                        4.386 ns           3.163 ns
clk skew                               1.813 ns           0.602 ns
shift group skew, groups 0 to 3        0.86 to 1.68 ns    1.035, 0.584,
                                                          0.509, 1.176 ns
scan flops per group                   2,759 to 3,002     2,856 or 2,857
=====================================  =================  ==================

The shift groups 0 and 3 still miss 0.6 ns: group 0 through the pixel
multiplexer and the FIFO entry gates (3.714 ns at a FIFO entry against
2.679 ns at LB1's clock pin), group 3 through the old falling-edge result
registers behind the result multiplexer (3.586 ns) and a lockup latch at
2.409 ns. The result clock of this RTL still came from the root (6.1 ns
at its registers). The rotation counter was brought from 1.509 ns to
3.047 ns against the groups' 3.083 ns mean. Setup at the tree stage was
-4.950 ns on the old decoder path.

Sign-off's equivalence check (``--only equiv`` on this tree database,
4 threads) passed 6 of 6 items in 270 s, so the copied gates and moved
clock pins keep the function.

4  Not done
===========

The run was not routed or extracted. The pre-placed trunk from the pad,
the double-width rule on it, the equal number of levels per group and the
placement of the new RTL (result clock beside the east pads, reformulated
decoder) were not run to the tree stage. Two placements of the new RTL
stopped in the placer's timing-driven rebuffering (an assertion in the
timer's required times) while the result clocks were declared with
``-edges``; the divide-by-two form of 80e748e was not yet through
placement when this record was written.
