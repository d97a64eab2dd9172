..  ===========================================================================
..  rs_decoder.rst   Reed-Solomon decoder: syndromes, locator, search
..  ===========================================================================

=====================
Reed-Solomon decoder
=====================

1  Design
=========

The Reed-Solomon decoder (``rs_decoder``, ring node 0x07) corrects the
codeword blocks that the codeword reader sends and passes their data
codewords to the result port. Symbols are bytes of GF(256). Each block
carries its own field polynomial (0x11D for QR, 0x12D for Data Matrix)
and the exponent b of the first generator root (alpha^0 or alpha^1), and
holds n <= 255 codewords of which c <= 32 are check codewords, so up to
t = 16 errors can be corrected.

The decoder is a two-stage pipeline on the codeword buffers CW0 and CW1.
The front stage receives a block into one buffer and forms its
syndromes as the codewords arrive. It then finds the error locator with
the reformulated inversionless Berlekamp-Massey algorithm, one
iteration per cycle, which leaves the error evaluator beside it. The
back stage takes the locator and evaluator, searches all n positions of
the block one per cycle for errors, and
reads the block's data codewords out of its buffer with the errors
applied. While the back stage works on one block, the front stage
receives the next one into the other buffer.

The unit is built from the modules below.

===========================  ==================================================
Module                       Contents
===========================  ==================================================
``rs_decoder``               block framing, buffer ports, hand-over, registers
``rs_syndrome``              33 syndrome accumulators
``rs_berlekamp_massey``      locator and evaluator iteration, locator latency
``rs_chien_forney``          position search, error values, error list
``rs_readout``               buffer reads, correction, result queue
``rs_xor_sum``               balanced sum of byte terms
``gf_multiply``              GF(256) multiplier for both field polynomials
``gf_multiply_wide``         carry-free 8 x 8 product
``gf_reduce``                reduction by either field polynomial
``gf_multiply_late``         multiplier for an operand that arrives late
``gf_multiply_power``        product with a fixed power of alpha, both fields
``gf_inverse``               GF(256) inverse for both field polynomials
===========================  ==================================================

2  Ports
========

Besides the common unit ports of the specification (section 4.1), the
codeword stream (section 4.5), the result stream (section 4.6) and the
functional ports of CW0 and CW1 (section 4.2, ``cw0_*`` and ``cw1_*``),
the unit has no ports. ``scan_en`` is not used because the unit has no
clock gate of its own. The stream ports are summarized below from the
decoder's side.

==========================  =====  ======  ===============================================
Port                        Dir    Width   Use in the decoder
==========================  =====  ======  ===============================================
``codeword_valid``          in     1       a codeword is offered
``codeword_ready``          out    1       registered, low in reset (section 5.1)
``codeword_data``           in     8       the codeword
``codeword_first``          in     1       not used, a block starts after the previous end
``codeword_last``           in     1       ends the block
``codeword_symbol_last``    in     1       taken with the first codeword
``block_length``            in     8       taken with the first codeword, checked at the end
``block_check_count``       in     6       taken with the first codeword
``block_field``             in     1       taken with the first codeword
``block_first_root``        in     1       taken with the first codeword
``result_valid``            out    1       a data codeword is offered
``result_ready``            in     1       the result port takes it
``result_data``             out    8       the corrected data codeword
``result_last``             out    1       last data codeword of a symbol
==========================  =====  ======  ===============================================

3  Operation
============

3.1  Receiving a block
----------------------

A block starts with the first codeword accepted after reset or after the
previous block's end. The block parameters and ``codeword_symbol_last``
are latched from that codeword. The block ends at the codeword that
carries ``codeword_last``, or at its 255th codeword if none does. The
number of codewords received is the block length n used everywhere
below. Codeword i of the block (i = 0 for the first) is written to word i
of the front stage's buffer at bits [7:0] with write mask 0x00FF. Bits
[15:8] of the buffers are never written and never used.

3.2  Syndromes
--------------

The decoder keeps 33 accumulators A_0 to A_32. For every codeword r_i,
A_m becomes A_m alpha^m + r_i, and the first codeword of a block loads
r_i. After the last codeword A_m = r(alpha^m) with
r(x) = sum of r_i x^(n-1-i), so the block's syndromes are
S_k = A_(b+k) for k = 0 to c - 1. Keeping alpha^0 to alpha^32 instead of
two sets of roots halves the constant multipliers. The codeword, its load
and accumulate strobes and the field are registered before the
accumulators, so each codeword reaches them one cycle after its
transfer.

3.3  Error locator and evaluator
--------------------------------

The locator is found by the reformulated inversionless Berlekamp-Massey
algorithm in c iterations, one per cycle. The discrepancy is not summed
from the locator in each iteration. It is held in a register array and
updated alongside the locator, so every register of an iteration is
formed by one multiply and one add from registers. The registers are the
arrays delta_0 to delta_48 and theta_0 to theta_48, the scale gamma and
a signed count k. They start at delta_i = theta_i = S_i for i < c,
delta_(c+16) = theta_(c+16) = 1, every other entry 0, gamma = 1 and
k = 0. Iteration r (0 to c - 1) does the steps below in one cycle.

1. Every delta_i becomes gamma delta_(i+1) + delta_0 theta_i, with
   delta_49 = 0.
2. If delta_0 is not zero and k >= 0, every theta_i becomes delta_(i+1),
   gamma becomes delta_0 and k becomes -k - 1. Otherwise theta and gamma
   are kept and k becomes k + 1.

delta_0 is the discrepancy of iteration r. With S(x) the sum of S_i x^i
for i < c, entry delta_i holds the coefficient of x^(i+r) in
Lambda(x) (S(x) + x^(c+16)), and theta_i the same for the auxiliary
polynomial. Both polynomials have degree at most r, so no entry above 48
is ever needed. theta_48 is used only at c = 32, where it holds the 1
until the first change of length. After the last iteration the array
holds the locator and the evaluator:

    Lambda_j = delta_(16+j) for j = 0 to 16,

    Omega_k = delta_k = sum of Lambda_j S_(c+k-j) over j = k + 1 to 16,
    for k = 0 to 15,

and the locator's length is L = (c - k) / 2, since k = r - 2L after
every iteration. Lambda is the locator of the inversionless algorithm in
its usual form, and Omega is the upper part of S(x) Lambda(x). Both are
the polynomials that the search takes. A block with c = 0, and every
block with a parameter error (section 5.4), runs no iteration and ends
with Lambda = 1, Omega = 0 and L = 0.

These equations hold while the locator has degree at most 16. For a
block with L > 16, which is uncorrectable since 2L > c, the upper part
of S(x) Lambda(x) reaches delta_16 and beyond, so delta_16 to delta_32
are not the locator's low coefficients. The search then runs on those
entries as they are, and the error count in STATUS is the number of
their roots (section 5.2).

Forney's algorithm with this evaluator gives, for an error of value e at
position p (the codeword with i = n - 1 - p, X = alpha^p),

    e = Omega(X^-1) / (X^(b+c) Lambda_odd(X^-1)),

where Lambda_odd holds the odd terms of Lambda. A register h is
multiplied by alpha in every iteration from alpha^b, so it holds
alpha^(b+c) at the end.

The 49 processing elements are alike and each needs only its neighbour,
delta_0 and gamma, so the array is placed as a row beside the syndrome
and search units and needs no region of its own.

3.4  Search
-----------

When the back stage is free it takes Lambda, Omega, h, L and the block
parameters, and the front stage's buffer passes to it. The search then
tests positions p = 0 to n - 1, one per cycle. Register V_j starts at
Lambda_j and is multiplied by alpha^(-j) every cycle, register W_k starts
at Omega_k and is multiplied by alpha^(-k), and register Z starts at 1
and is multiplied by h. Position p is an error position when the sum of
the V_j is zero. Its value is formed in a three-stage pipeline: the
product D = Z Lambda_odd, then 1/D, then Omega(X^-1)/D. Every error
position and value is written to the error list (16 entries). A locator
with L <= 16 has Lambda_0 != 0 and degree at most 16, so it has at most
16 roots and the list cannot overflow.

3.5  Decision and read-out
--------------------------

A block is correctable when all of these hold:

* it has no parameter error (section 5.4),
* 2L <= c,
* the number of error positions found equals L.

The decision is taken when the search has ended. The data codewords
i = 0 to n - c - 1 are then read from the buffer in order. For a
correctable block every codeword whose index is in the error list is
combined with its value by exclusive OR. An uncorrectable block is sent
as it was received. ``result_last`` is high with the last data codeword
of a block that was latched with ``codeword_symbol_last``. When the last
data codeword has been taken by the result port, the buffer is free and
the back stage takes the next block.

4  Timing
=========

4.1  Cycle table
----------------

Cycle 0 is the cycle in which the block's last codeword is transferred.
The front stage then runs as below. The figures assume no wait for the
back stage.

==================  =====================================================
Cycle               Front stage
==================  =====================================================
1                   the last codeword enters the syndrome accumulators
2                   start: delta, theta, gamma, k and h are loaded
3 to c + 2          iterations r = 0 to c - 1
c + 3               locator and evaluator ready, the latency registers show it
c + 3 on            waiting for the back stage, hand-over when it is free
==================  =====================================================

``codeword_ready`` is low from cycle 1 until the cycle after the
hand-over. If the hand-over is in cycle H, the back stage runs as below.

==================  =====================================================
Cycle               Back stage
==================  =====================================================
H + 1 to H + n      search of positions p = 0 to n - 1
H + n + 3           decision, counters and last-block registers updated
H + n + 4 on        read-out, at most one data codeword per cycle
==================  =====================================================

4.2  Locator latency
--------------------

The locator latency of a block is the number of cycles from the
transfer of its last codeword to the first cycle in which its locator is
complete, which is c + 3 by the table above. It is at most 35 cycles,
within the specification's limit of 38. A block never waits for the
locator logic, because the front stage accepts a block only after
handing the previous one over. The latency is measured by a counter
that starts at the last transfer, and LOCATOR_LATENCY_LAST and
LOCATOR_LATENCY_MAX are written in cycle c + 2, so they show the new
value from cycle c + 3. A block with a parameter error has latency 3.

4.3  Throughput
---------------

The back stage holds a block for its search (n + 4 cycles) and its
read-out, which takes one cycle per data codeword when ``result_ready``
stays high. The result port takes one codeword every two cycles, so a
block of 255 codewords with 32 check codewords holds the back stage for
about 255 + 4 + 2 x 223 = 705 cycles. The front stage receives the next
block meanwhile, so the decoder sends about 0.32 data codewords per
cycle for such blocks and more for short ones.

5  Special cases
================

5.1  Both buffers busy
----------------------

The front stage accepts the first codeword of a block only when it holds
no block. After its last codeword the front stage keeps its block and
buffer until the back stage is free, which is when the previous block's
last data codeword has been taken. ``codeword_ready`` stays low
meanwhile, so a new block waits on the codeword stream and nothing is
lost or overwritten. ``codeword_ready`` is high while a block is being
received and never drops inside a block.

5.2  More than t errors
-----------------------

A block with more errors than c / 2 usually gives L > c / 2, or fewer
roots in positions 0 to n - 1 than L, and is then uncorrectable and sent
unchanged. It is counted in BLOCKS_UNCORRECTABLE and STATUS.correctable
is low. As with every Reed-Solomon decoder, such a block can also lie
within c / 2 of another codeword, and it is then corrected to that
codeword and counted as corrected. The model shows the same outcome.

A block can end with L > 16 only when c >= 17, and it is then
uncorrectable. Its search runs on delta_16 to delta_32 (section 3.3),
so the error count in STATUS is the number of roots of that polynomial
and not of the locator. delta_16 can be zero. If all 17 entries were
zero, every position would count as a root, the count would wrap at 32
and the error list would be overwritten. The block is sent unchanged in
every case, and the model gives the same count.

5.3  Odd or zero check count
----------------------------

The iterations run over all c syndromes, so an odd c corrects up to
(c - 1) / 2 errors and uses the last syndrome for detection. QR version
1 blocks have c = 7, 13 or 17. The QR standard's misdecode protection,
which corrects fewer errors in these blocks, is left to the host, which
can read the error count in STATUS. A block with c = 0 has no syndromes.
Its locator is 1, so it is correctable with no error and all n codewords
are sent unchanged.

5.4  Parameter errors
---------------------

A block has a parameter error when c > 32, when c >= n, when n differs
from the latched ``block_length``, or when it was ended at its 255th
codeword without ``codeword_last``. The locator then runs no iteration
(latency 3), the search runs as usual and finds no error, and the block
is uncorrectable and sent unchanged as its first n - c codewords. When
c >= n no codeword is sent, and if the block carried
``codeword_symbol_last`` the symbol gets no ``result_last``. Codewords
after the 255th of an unended block start a new block with the
parameters on the stream at that time.

5.5  Reset
----------

The unit has one reset, the core reset ``rst_n``, which includes the
core soft reset. Every register is cleared asynchronously, so one
``clk`` cycle of reset is enough. Blocks in flight are dropped, the
counters and registers read zero, and both buffers are free.
``codeword_ready`` and ``result_valid`` are low during reset.
``codeword_ready`` is a register and rises at the first clock edge
after the release, so a codeword offered in the first cycle after reset
is accepted one cycle later.

6  Implementation
=================

6.1  Iteration path
-------------------

Each processing element of section 3.3 forms gamma delta_(i+1) and
delta_0 theta_i as carry-free products, adds them and reduces the sum
once by the block's field polynomial, so an iteration is one multiply
and one add, about ten cell levels, from registers to registers. The
select of step 2 starts from the delta_0 register and the sign of k.

delta_0 and gamma drive all 49 elements, and each operand bit enters
eight AND gates of a product. They are therefore held in seven register
copies, one for each group of seven elements, so no operand bit has more
than 56 loads, which placement buffers to the kit's fanout limit. The
copies carry the ``keep`` attribute, since synthesis would merge equal
registers. Each group also has its own field, sign of k, start strobe and
iteration strobe. delta_0 of the array is the copy of the first group and
has no register of its own. With one copy for each pair of elements (25
copies), the decoder synthesized to 0.392 mm2 with 2.14 ns of slack; with
seven it was 0.367 mm2 with 3.08 ns, since a buffer costs less area than
a scan flop (``make unit-rs_decoder-synth``, slow corner, no wires).

The syndrome accumulators are driven by registered strobes, one set per
group of four accumulators, for the same reason. This register costs one
cycle of locator latency (section 4.2).

The check count is latched in cycle 1 of the cycle table, and the start
values of cycle 2 are decoded from it (S_i for i < c, the 1 at c + 16).
The array holds its values from the last iteration to the hand-over.

6.2  Synthesis and timing
-------------------------

The unit is synthesized flat with Yosys and ABC (``make
unit-rs_decoder-synth``, ``abc -D 8695``) on the slow library (1.08 V,
125 C). The netlist is timed in OpenROAD with the 8.695 ns clock and
250 ps of uncertainty after fanout repair, without wires and without
placement, and only register-to-register paths count. The figures
below come from that target at 02f81e6, and for the previous iteration
from the same commands on the RTL of 4bc4b63.

=========================================  ==============  ==============
Figure                                     Previous        Reformulated
=========================================  ==============  ==============
cells after synthesis                      17,994          27,840
of which flip-flops                        1,674           2,411
cell area                                  255,777 um2     389,202 um2
worst slack                                +2.14 ns        +2.43 ns
worst slack with 5% on-chip variation      +1.84 ns        +2.14 ns
worst iteration slack with 5% variation    +1.84 ns        +4.57 ns
cell levels of the worst iteration path    24              10
=========================================  ==============  ==============

The worst path of the unit now starts at the search's field register,
which drives 236 loads before placement buffers it, and ends at the
search's denominator register. The worst iteration path runs from the first pair's delta_0
copy through element 0 to the 25 copies of the next delta_0. The
previous iteration reached -4.24 ns on the routed and extracted chip
(func, slow corner, 8ca4931), about 6 ns below its figure here, and the
array has not been placed or routed yet.

The array adds 133,425 um2 of cells and 737 flops, more than twice the
plan's estimate of 0.06 mm2. Most of it is the 98 general products and
49 reductions. With the scan growth of section 2.1 of "Floorplan, pad
ring and power grid", the placed cells of the outline at RTL freeze
(section 2.3 there) would rise from 1.488 to about 1.632 mm2, which puts
the core at about 56% against 53% within 2 points. This is an estimate
from synthesis, not a placed figure.

7  Verification
===============

The reference model is ``model/rs.py``. It gives the result stream and
the registers of a sequence of blocks and holds the encoder that other
models use to build symbols. Its encoder reproduces the check codewords
of the worked examples in the QR standard (ISO/IEC 18004, Annex I,
"01234567" at 1-M) and the Data Matrix standard (ISO/IEC 16022,
"123456" in a 10 x 10 symbol). Random blocks in both fields with up to
c / 2 errors decode to the sent data, and every miscorrection of a block
with more errors lands on a codeword.

The model runs the iteration of section 3.3 on the same 49-entry
arrays. Before the RTL was changed, its locator, evaluator and L were
compared once with those of the previous formulation (the model at
4bc4b63, window and 16 evaluator cycles) on 10,856 blocks: both fields,
both first roots, every c from 0 to 32 with 0 to c / 2 + 3 and 40
errors in bursts at both ends and at random positions, 200 parameter
errors and 6,000 random words with c from 29 to 32. All results agreed
in 10,853 blocks. The other three had L = 17 and differed only in the
error count (section 5.2). The same run with theta_48 left out gave
another locator in 748 of 3,000 random blocks, which is why the array
has 49 theta entries. The comparison script is not kept in the
repository.

The unit bench (``make unit-rs_decoder``) is built by Verilator with the
kit's SRAM models. ``tests/unit/rs_decoder/make_vectors.py`` writes a
stream of 224 blocks (26,691 codewords) and the model's results into the
build folder. The stream holds the two worked examples with errors, full
blocks of both fields with 0 to 18 errors at c = 32, first roots not
tied to the field, errors at the first and last positions, 16 errors in
a burst at either end and 17 at the end of full blocks, every c from 0
to 31 with 0, c / 2 and c / 2 + 1 errors, two random words with L = 17,
blocks of 1 to 3 codewords, 60 random blocks and the parameter errors
of section 5.4. The bench compares every result byte and
``result_last``, STATUS and SYMBOLS_CORRECTED after every decision,
LOCATOR_LATENCY_LAST after every locator and all registers at the end.
At every hand-over it compares L, h, Lambda and Omega as the search
takes them, through hierarchical references into ``rs_decoder``. It
also measures each locator latency itself from the last transfer and
fails above 38 cycles, checks that ``codeword_ready`` never drops inside
a block and that no data codeword is offered before its block's
decision, and tests the clearing writes, including one in each update
cycle. The runs are listed below with their results. A broken copy is
made in the build folder from the RTL with the one change named, and
its plain run is counted in errors.

=====================================  ===================================================  =========
Run                                    Checks                                               Result
=====================================  ===================================================  =========
plain                                  the stream with ``result_ready`` always high         pass
stall                                  random gaps on both streams (seed 3)                 pass
reset                                  random gaps and a reset at codeword 9000, then the   pass
                                       whole stream, with the first cycle after reset
theta select of element 20 inverted    broken copy, plain run                               fails, 896
theta_48 never loaded                  broken copy, plain run                               fails, 378
parameter error ignored except c > 32  broken copy, plain run                               fails, 24
=====================================  ===================================================  =========

The worst locator latency measured in every run is 35 cycles, at
c = 32. The gate netlist has not been simulated, and the reset was
tested only with its one-cycle minimum length at one point of the
stream.
