..  ===========================================================================
..  2026-12-22-timing-repair.rst   Long paths fixed in RTL and by repair
..  ===========================================================================

=====================================
Long paths fixed in RTL and by repair
=====================================

1  Run
======

The RTL at commit 7d0257e was synthesized flat, placed at the 2,280 um
core and timed in the four modes (``make flow``, six threads, 8 minutes
34 seconds). The picture beside this record shows the placed core.

2  Cause
========

The placement before this run (commit 68f9922) missed the func period by
1.112 ns. Its worst paths, taken from the unit report, were the decoder's
Berlekamp-Massey iteration (two GF multiplies, a 17-term sum and the
discrepancy update in one cycle), the finder's geometry product (3.5 ns
of operand selection ahead of a ripple-carry multiplier), the sampler's
region planner and the SRAM read data into the BIST collars and the
codeword reader. The placement stage repaired slew and capacitance only.

.. code-block:: text

   u_decoder     -1.112   u_berlekamp_massey.delta_copy[36]
   u_finder      -0.891   u_geometry.product[16]
   u_sampler     -0.291   region1[219]   (TILE1 read data)
   top           -0.226   res_data[7]

3  Fix
======

The RTL was changed in each unit on its own path: a registered
discrepancy with copies for each group of locator cells in the decoder,
registered operands and a two-stage product in the finder's geometry,
precomputed region terms and registered lane steps in the sampler, and a
register at the SRAM read data in the collars and the codeword reader.
Every unit bench and the chip testbench passed after each change. The
placement stage now runs ``repair_timing -setup`` after the electrical
repair, which on the previous database alone took the worst path from
-1.112 to -0.763 ns.

.. code-block:: text

   [INFO RSZ-0040] Inserted 68 buffers.
   [INFO RSZ-0051] Resized 92 instances: 92 up, 0 up match, 0 down, 0 VT
   worst slack max -0.368
   tns max -4.777

The table below compares the two placements at the slow corner with 5%
OCV, 250 ps uncertainty and placement parasitics.

===========================  ==============  ==============
Figure                       68f9922         7d0257e
===========================  ==============  ==============
func and mbist WNS           -1.112 ns       -0.368 ns
func and mbist TNS           -53.6 ns        -4.8 ns
shift WNS                    +0.850 ns       +1.280 ns
capture WNS                  -9.345 ns       -9.125 ns
Hold WNS before repair       -0.767 ns       -0.762 ns
Synthesized cells            77,059          77,427
Overflowed tiles (placer)    9.95%           9.73%
Utilization with scan        52.9%           53.2%
===========================  ==============  ==============

The func and mbist WNS are now within 5% of the period (-0.43 ns). The
worst paths left are the decoder's iteration (-0.368 ns), the result
output ``res_last`` against its pad budget (-0.172 ns) and a sampler
projection product (-0.045 ns).

4  Not checked
==============

No global route, clock tree or hold repair was run, so the figures rest
on placement estimates with ideal clocks. Capture mode misses by 9.1 ns
because ``rst_n`` is timed through a reset tree that does not exist yet,
and the result outputs in test mode miss their 40% budget. The SRAM
timing views are the kit's slow ones.
