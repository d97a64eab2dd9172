..  ===========================================================================
..  2026-12-22-cell-count.rst   Cell count by unit and the lane count
..  ===========================================================================

===================================
Cell count by unit and lane count
===================================

1  Run
======

The full RTL at commit 68f9922 was synthesized flat by the flow
(``make flow-synth``, Yosys with ABC's default script at -D 8695 against
the slow Liberty). Cells were counted in the netlist by the instance
below ``u_core`` that holds them. The plan's estimates are given beside
them.

2  Result
=========

The table below gives the count of each unit at two sampler lanes.

=========================  ===========  ===========  ========
Unit                       Cells        Plan         Ratio
=========================  ===========  ===========  ========
Perspective sampler        27,225       8,000        3.4
Reed-Solomon decoder       19,244       6,500        3.0
Finder                     11,207       4,500        2.5
Texture locator            6,300        4,500        1.4
Ring interface and nodes   3,899        800          4.9
Codeword reader            2,711        1,500        1.8
Input unit                 2,657        2,000        1.3
BIST controller, collars   1,834        1,500        1.2
Result port                669          300          2.2
Clock control              39           400          0.1
Total                      77,059       30,000       2.6
=========================  ===========  ===========  ========

Buffers and tie cells are 3,762 of the total. The locked ceiling of the
sign-off size check is 1.5 times the limits' 60,000 cells, so the count
passes that check, but it is 2.6 times the plan.

3  Lane count
=============

The lane count was to be set within 1 to 4 to come nearest the planned
30,000 cells. The sampler alone, synthesized the same way, gives the
figures below.

=======  ===========  ===============================
LANES    Cells        Sample cycles, 57 x 57 symbol
=======  ===========  ===============================
1        17,174       about 3,260 (one module a cycle)
2        26,399       1,640 (bench workload run)
=======  ===========  ===============================

One lane would bring the chip to about 67,800 cells, still more than
twice the plan, and would miss the specification's limit of 1,650 sample
cycles by a factor of two. LANES therefore stays at 2. The count is
listed as open in signoff/pending.

4  Causes
=========

The decoder holds 50 general GF(256) multipliers for the one-cycle
Berlekamp-Massey iteration, and both field polynomials in each. The
sampler holds two projection lanes with a reciprocal each, two bilinear
interpolators, two 256-bit region registers and the setup divider. The
finder's corner geometry and run tracking are larger than the plan
allowed. Reductions need architecture changes (a shared search and
iteration datapath in the decoder, narrower position arithmetic in the
sampler) and a new review, and none was made in this run.
