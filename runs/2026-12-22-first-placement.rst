..  ===========================================================================
..  2026-12-22-first-placement.rst   First synthesis and placement of the full RTL
..  ===========================================================================

=============================================
First synthesis and placement of the full RTL
=============================================

1  Run
======

The full RTL (commit 9025d1a, the sampler files not yet committed) was
synthesized and placed for the first time, through the floorplan, power
grid, global placement, repair and legalization, and timed in all four
modes. Two placements were made: the first at a 2,420 um core, the second
at 2,460 um after the utilization it showed.

2  Cause
========

The outline of 1,950 um assumed 30,000 cells. Synthesis gave 4.5 times as
many, and two units hold two thirds of them:

.. code-block:: text

   134733 1.68E+06 cardston
    55148           rs_decoder (with its submodules)
    35363           perspective_sampler (with its submodules)
    10000   489888   sg13g2_dfrbpq_1

The cells by unit, with hierarchy kept and synthesis buffers included,
are given below against the plan's estimate.

===========================  ==========  ==========  =========
Unit                         Plan        Cells       Area mm2
===========================  ==========  ==========  =========
Input unit                   2,000       3,507       0.062
Texture locator              4,500       9,948       0.151
Finder                       4,500       16,803      0.207
Perspective sampler          8,000       35,363      0.444
Codeword reader              1,500       4,295       0.052
Reed-Solomon decoder         6,500       55,148      0.627
Result port                  300         985         0.017
Ring interface and nodes     800         4,358       0.069
Memory BIST and collars      1,500       4,125       0.055
Clock, reset and test        400         74          0.001
SRAM clock gates, pads       none        127         0.002
Total                        30,000      134,733     1.684
===========================  ==========  ==========  =========

At 1,950 um the cells and macros would fill about 80% of the core, so the
core side was derived afresh from the synthesized area and rounded up to
2,420 um. The first placement then showed 54.7% with the scan flops
counted, because placement repair added cells:

.. code-block:: text

   [INFO RSZ-0038] Inserted 12727 buffers in 3260 nets.
   PASS  utilization    54.7% with scan flops (placed 52.2%, cells 1775692 um2, scan 144296 um2, macros 1280339 um2)

3  Fix
======

The core side was set from the placed cell area, sqrt(3.200 mm2 / 0.53)
= 2,457 um, rounded to 2,460 um, and the columns kept their x positions.
The core ring was widened from 20 to 30 um, since the ring limits the
grid's current (specification, floorplan section 5.2). The table below
compares the two placements.

===============================  ==============  ==============
Figure                           2,420 um core   2,460 um core
===============================  ==============  ==============
Utilization with scan flops      54.7%           53.0%
Utilization as placed            52.2%           50.6%
Placed cell area                 1.776 mm2       1.778 mm2
func WNS, slow, OCV              -2.591 ns       -1.964 ns
func TNS                         -272.0 ns       -366.8 ns
Hold WNS, slow, before repair    -0.763 ns       -0.759 ns
Overflowed routing tiles         9.0%            8.7%
===============================  ==============  ==============

4  Timing by unit
=================

The worst func-mode endpoints of the 2,460 um placement are listed by
unit below. Figures rest on placement estimates with ideal clocks, and
the SRAM views are the kit's slow ones.

=====================  ==========  =====================================================
Unit                   Slack (ns)  Endpoint
=====================  ==========  =====================================================
Sampler                -1.964      u_sampler.u_planner.predicted_x[4]
Decoder                -1.745      u_decoder.u_berlekamp_massey.auxiliary[101]
TILE0 BIST collar      -1.643      u_tile0_collar.mismatch
GRID0 BIST collar      -1.184      u_grid0_collar.mismatch
Codeword reader        -1.067      u_reader.u_assembly.sample[3]
Result port outputs    -0.374      res_last
Input unit             +0.297      u_input.u_capture.data_q[1]
=====================  ==========  =====================================================

The placed WNS misses the -0.43 ns target in func and mbist. The collar
paths start at the SRAM read data, which arrives late at the slow corner,
and the collars of the tall macros are far from the SRAM pins that they
compare. The collar figures come from RTL that has since moved the compare
into one registered bit. The sampler and decoder paths are long logic
cones that need another pipeline stage or a shorter cone.

5  Congestion and layout
========================

The placer's routability estimate did not reach its target:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 17780 (8.70%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1590
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The picture beside this record (2026-12-22-first-placement.png) shows the
2,460 um placement: SRAM columns in grey with their pin-side halos in
orange, cells in blue by density, signal pads in green and supply pads in
red. Cells spread over the whole core at an even density, including the
south strip. No global route was run, so the overflow figure is the
placer's estimate only.

6  Not checked
==============

The scan chain part of the floorplan check is open, because scan is not
inserted. Capture mode misses reset recovery by up to 5.7 ns, because
``rst_n`` reaches every flop within 6 ns of its 4 ns input budget before
any reset tree exists. The vectorless power estimate gave unphysical
figures, so the grid is sized by its current limits (specification,
floorplan section 5.2) and not by a measured power. Clock tree, routing,
hold repair and IR drop were not run.
