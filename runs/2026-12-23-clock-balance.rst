..  ===========================================================================
..  2026-12-23-clock-balance.rst   Group gate drivers and tree balance
..  ===========================================================================

=======================================
2026-12-23  Group gate drivers, balance
=======================================

1  Cause
========

The clean-checkout sign-off of 2026-12-23 missed setup by 4.9 ns in
functional mode and measured 7.0 ns of clock insertion and 5.8 ns of skew.
The routed database of the flow run at b6e5338 was extracted with OpenRCX
and the platform's rules (nominal, not the sign-off's maximum corner) and
timed at the slow corner without derates. Each group gate
(sg13g2_slgcp_1) drove the wire to its tree's first buffer alone, and the
tree builder places that buffer at the centroid of the group's sinks, up
to a millimetre from the root. Group 3 lost 2.9 ns there::

     2    0.451    2.841    1.809   32.894 ^ ...g_group[3].u_group_gate.u_cell/GCLK (sg13g2_slgcp_1)
     2    0.097    0.152    1.079   33.973 ^ clkbuf_0_...g_group[3].u_group_gate.gated_clock/X (sg13g2_buf_16)

Group 0, nearest the root, lost 1.1 ns in the same two stages. The
placement estimate read the gate's load as 0.269 pF instead of 0.451 pF,
which is why repair before routing did not see the spread.

2  Fix
======

``clock_balance.tcl`` (commit 372748f) runs after the tree. A
sg13g2_buf_16 beside each group gate drives its output. Then sg13g2_buf_4
chains go ahead of the early groups' gates until every group's mean
arrival is within 0.1 ns of the latest group's, and ahead of the rotation
counter and result divider up to the groups' mean. The drivers cannot go
in before the tree, because the builder takes a net that a clock buffer
drives as already built (CTS-0105) and leaves the whole group untreed.

The run below is the b6e5338 placement taken through the new tree stage
(without the root-register chain, which came after it), hold repair,
global and detailed route. Both columns come from the same extraction
method and the project's clock check (make check-clocks with the SPEF):

=====================================  ==============  ==============
Figure (slow corner, no derates)       b6e5338         group balance
=====================================  ==============  ==============
clk insertion, latest sink             5.86 ns         4.45 ns
clk mean arrival                       4.25 ns         3.26 ns
clk skew                               4.68 ns         3.27 ns
Group means, shift mode                3.14 to 5.25    2.99 to 3.44
Skew in groups 0, 1, 2, 3              0.85, 1.24,     0.83, 1.22,
                                       1.46, 1.16      1.52, 0.99
Result port registers                  4.86 ns         4.84 ns
=====================================  ==============  ==============

The clk skew is still set by the rotation counter and divider on the
root (1.18 ns). The chain ahead of them moved their mean from 1.64 to
3.69 ns on placement estimates, against the groups' 3.52 ns; no routed
run has it yet. Inside the groups, the sampler's pipeline gate (1,472
sinks under group 2) arrives last, 4.45 ns, because its tree starts below
the group's.

3  Timing on the balanced tree
==============================

Functional setup at the slow corner moved from -4.9 ns (sign-off) to
-4.07 ns on this extraction. The decoder's Berlekamp-Massey path is now
the worst, and 3.4 ns of it is two weak drivers on long wires::

     1    0.265    3.379    2.593   10.318 ^ ...delta[3]..._sg13g2_xnor2_1_Y/Y (sg13g2_xnor2_1)
     3    0.032    0.488    0.815   13.359 ^ ...delta[3]..._sg13g2_xnor2_1_Y/Y (sg13g2_xnor2_1)

Recovery misses by 0.83 ns where an sg13g2_inv_1 drives the core reset
into 0.376 pF. The same extraction counts 674 pins over a slew,
capacitance or fanout limit. Repair had only ever seen placement
estimates, so commit af06e19 repairs slew and capacitance on the first
global route's wires (162 slew and 79 capacitance pins, 249 buffers in
a trial run) and then routes the design globally again.

4  Tried and not kept
=====================

- Drivers before the tree: the builder skipped every group (CTS-0105),
  and group sinks then spread from 2.0 to 8.3 ns. clock_tree_synthesis
  -balance_levels ran in that same run, so its effect was not measured.
- Incremental global route after repair on the global route: not ended
  after 25 minutes. A second full global route takes 2 minutes.
- Setup repair on the global route: its worst endpoints were res_last and
  res_data[7] at -5.26 ns, which read -0.10 ns extracted, and four passes
  moved the worst slack by 0.28 ns.
- Repair on the routed database with an incremental detailed route
  (extract, repair_design and repair_timing, legalize new cells only,
  destroy the wires of changed nets, incremental global route, detailed
  route). The router stops reading back its own connections to the
  off-grid SRAM and pad pins (DRT-1010, diagonal jogs). With the wires of
  those 2,410 nets destroyed as well, its first iteration ended with
  1,006,272 violations and the run was stopped.
