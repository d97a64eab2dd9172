..  ===========================================================================
..  2026-12-23-scan-and-clock-tree.rst   First scan, clock tree and global route
..  ===========================================================================

====================================================
2026-12-23  Scan insertion, clock tree, global route
====================================================

1  Runs
=======

Two runs took the design from synthesis through scan insertion and the
clock tree to global routing. The first ran the flow at commit 58d3383 on
the RTL of ff94072. The second ran at 283537c on the RTL of 06506a4 (the
BIST diagnostic test and the masked soft resets), and its hold and global
route steps were run again at ce14ba0. Timing below is from the timing
step, one corner a session, with placement parasitic estimates and every
clock propagated.

2  Scan
=======

Flops are swapped for ``sg13g2_sdfrbpq_1`` at the floorplan, and chains
are stitched after global placement. Both runs gave the group shares
that the rebalanced groups were meant to give::

    scan_swap: 11424 flops swapped, 3 kept: result_divide, rotation[0], rotation[1]
    PASS  groups         group 0 holds 2758 scan flops, -3.4% from a quarter
    PASS  groups         group 3 holds 3002 scan flops, +5.1% from a quarter

The first run's shift mode showed two faults. A scan path from
``scan_in[6]`` into a falling-edge result register at a chain's head
missed setup by 15.3 ns, because the falling edge comes 5 ns after the
group's rising edge. The soft reset register, itself a scan flop, drove
the reset pins of the core and result reset synchronizers, whose flops
sit in chains 1, 2 and 7, so shifting a one through it cleared part of
the chains (the scan shift simulation failed those three chains). The
floorplan check also failed chain 7, which ended on a result-port
pointer synchronizer's first stage. The second run masks the soft resets
in test modes (RTL), stitches falling-edge flops last behind a lockup
latch, and moves the last other sink to a chain's end.

3  Clock tree
=============

The tree was built with clusters of eight, buffers every 100 um in the
first run and every 250 um in the second. Neither meets the 3.5 ns
insertion limit. The second run's clock check (placement estimates)::

    clk         10984     1.552     4.643     4.003     3.091  insertion, skew   FAIL
    pix_clk       266     2.598     3.041     2.963     0.443  insertion, skew   PASS
    ring_clk      157     2.520     2.902     2.576     0.383  insertion, skew   PASS
    res_ports      10     4.408     4.542     4.470     0.134  insertion         FAIL
    shift_g1     2840     3.191     4.379     3.818     1.188  skew              FAIL

Of ``clk``'s 3.1 ns spread, the root registers (result divider and
rotation counter, at 1.55 ns) account for most; among the other sinks
the spread is about 1 ns. A path from the pad shows where the delay goes:
0.6 ns in the pad, 0.8 ns on the trunk from the pad to the root, 0.7 ns
in the group gate and about 14 buffer levels below it, many of them
repeaters placed every 100 to 250 um along the platform's clock wire
estimate of 2.5 ohm/um.

4  Repair
=========

Setup repair after the tree with both corners loaded chased a -4.9 ns
miss on ``res_data`` that single-corner timing puts at -0.47 ns, since
the forwarded clock's latency mixes the corners. The tree step now times
the slow corner alone. Hold repair in shift mode delayed ``pix_data`` and
``res_ready`` into D pins that shifting never uses and cost 3 ns of
functional setup; test-mode sessions now leave inputs and D pins alone.

=================================  ==========  ==========  ==========  ==========
Functional slow corner (ns)        Run 1 tree  Run 2 tree  Run 2 hold  Run 2 fixed
=================================  ==========  ==========  ==========  ==========
Worst setup slack                  -1.210      -0.984      -3.180      -1.850
Decoder ``delta`` path             -1.210      -0.991      -0.991      -0.991
``res_data`` output                -0.472      not read    -0.401      -0.401
Worst hold slack, fast corner      -0.573      not read    0.050       0.050
=================================  ==========  ==========  ==========  ==========

Run 2's worst setup path after the fix is the pixel reset synchronizer's
recovery check under its 8.695 ns bound, through three hold delay cells
that functional hold repair put on the shared soft reset request. The
decoder path still passes ten ``buf_1`` rebuffer cells in series (1.1 ns).

5  Global route
===============

With layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5
the first run's global route had not cleared its overflow after 60
extra iterations (40 minutes) and was stopped. A five-iteration probe at
0.5, 0.35, 0.1 and 0.1 left 932 overflow in 695 gcells. The picture
(``2026-12-23-scan-and-clock-tree.png``, overflowed gcells in red) puts
them along the pin edges of the TILE1 and TILE3 column and the GRID
column, in the gaps between the macros of a column, and on rows over the
macros where the SRAM supply stripes leave Metal5 no track.

6  Not checked
==============

Capture mode was timed but not repaired beyond hold and slew (setup
-11.69 ns at ``scan_out[7]``, result outputs and reset recovery). The
clock figures are placement estimates, not extracted.
