..  ===========================================================================
..  2026-12-22-flat-synthesis-outline.rst   Flat synthesis and the 2,280 um outline
..  ===========================================================================

=======================================
Flat synthesis and the 2,280 um outline
=======================================

1  Cause
========

Synthesis now flattens the design before mapping, so the decoder's and
the sampler's multipliers with a constant operand fold into XOR networks,
and ABC runs its default script under -D. With the newer RTL the cell
count fell from 134,733 to 77,519, and the 2,460 um outline was left
half empty:

.. code-block:: text

   77519 1.23E+06 cells
   11128 5.45E+05   sg13g2_dfrbpq_1
   FAIL  utilization    45.4% with scan flops (placed 42.7%, cells 1301977 um2, scan 158782 um2, macros 1280339 um2), target 53.0 +/- 2.0%

The floorplan check failed the flow on it, as it must.

2  Fix
======

The core side was derived again from the placed cell area,
sqrt((1.308 + 0.162 + 1.280) mm2 / 0.53) = 2,278 um, and set to 2,280 um.
The columns keep their x positions, the codeword buffers stay flush with
the east edge, and the tall columns now end at y = 671 um. The table
below compares the two outlines on the same flat netlist family.

===============================  ==============  ==============
Figure                           2,460 um core   2,280 um core
===============================  ==============  ==============
Utilization with scan flops      45.4%           53.0%
Utilization as placed            42.7%           49.9%
Placed cell area                 1.302 mm2       1.308 mm2
func WNS, slow, OCV              -1.654 ns       -1.263 ns
func TNS                         -61.3 ns        -56.2 ns
shift WNS                        +1.028 ns       +1.122 ns
capture WNS                      -7.339 ns       -9.856 ns
Hold WNS, slow, before repair    -0.753 ns       -0.761 ns
Overflowed routing tiles         not read        9.95%
===============================  ==============  ==============

The flow took 7 minutes 44 seconds from synthesis through the checks in
all four modes on 6 threads.

3  Timing by unit
=================

The worst func-mode endpoints of the 2,280 um placement are below.

=====================  ==========  =====================================================
Unit                   Slack (ns)  Endpoint
=====================  ==========  =====================================================
Decoder                -1.263      u_decoder.u_berlekamp_massey.delta_copy[21]
Finder                 -0.478      u_finder.u_geometry.product[17]
Result port outputs    -0.189      res_data[2]
Sampler                -0.183      u_sampler.region1[23]
TILE0 BIST collar      -0.027      u_tile0_collar.some_zero[15]
=====================  ==========  =====================================================

The func and mbist WNS still misses the -0.43 ns target, by the decoder's
Berlekamp-Massey iteration and the finder's geometry product.

4  Congestion and layout
========================

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 18137 (9.95%)

The picture beside this record (2026-12-22-flat-synthesis-outline.png)
shows the cells spread through every channel and the south strip. The
corners north of the LB column and south-east of the GRID column stay
nearly empty, so the outline has room that the channels lack, and the
overflow estimate is higher than at 2,460 um. No global route was run.

5  Not checked
==============

Scan chains (open in the floorplan check), clock tree, routing, hold
repair and IR drop were not run. Capture mode still misses reset
recovery, now by 9.9 ns, for the reason given in the first placement
record.
