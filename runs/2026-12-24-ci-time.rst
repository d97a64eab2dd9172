..  ===========================================================================
..  2026-12-24-ci-time.rst   CI time of the chip bench and its checks
..  ===========================================================================

==========================================
CI time of the chip bench and its checks
==========================================

1  Cause
========

The last full CI run on record, at an earlier commit, took 90 min 37 s.
Its sign-off checks reported these times::

    PASS  bench        13 of 13 items passed, 1999 s
    PASS  mutants      2 of 2 items passed, 5111 s
    PASS  coverage     8 of 8 items passed, 2240 s

At b8bd951 ``make bench`` with two threads took 34 min 34 s, and the
bench check 2,073 s, of which the nine runs took 55 s. Nearly all of it
was one gcc job. Verilator copies every task call into its caller, so
the dispatcher's initial block, which calls all nine runs, became one
coroutine of 256,661 lines in a 17.5 MB file (``Vbench_cardston_tb__0.cpp``).
Such a coroutine cannot be split over files, and one ``cc1plus`` had
used 28 minutes of CPU time on it when it was looked at. The mutant and
coverage checks build the same bench and paid the same again. In the
CI log above, the mutant check's own build ran from 04:47 to 05:23 and
its 50 mutants from 05:24 to 05:38.

2  Changes
==========

The changes are listed below, each with its commit.

=========  ==================================================================
Commit     Change
=========  ==================================================================
7492665    Each run is forked as a process of its own, and one ring driver
           process shifts every frame and checks every response. A ring
           access now costs its caller a hand-over of its request. The
           largest coroutine is 15,796 lines. Checks and their order are
           unchanged.
e7b28cc    Runs that take ``pix_clk`` at the input's limit also send four
           blanking cycles between lines instead of 24, and every ring
           frame ends with exactly the 8 idle cycles of the specification
           (the ring host gave 9).
d316176    CI in three phases within 15 cores (section 4).
=========  ==================================================================

3  Figures
==========

The build and check times are listed below. The machine was shared with
physical-design runs throughout (load 5 to 7), so times are those of a
loaded machine.

======================================  ===============  ===============
Figure                                  Before           After
======================================  ===============  ===============
``make bench``, 2 threads               34 min 34 s      2 min 10 s
                                        (b8bd951)        (7492665)
bench check, 2 threads                  2,073 s          129 s (7492665),
                                                         136 s (e7b28cc)
coverage check, 2 threads               2,240 s (CI      234 s (7492665)
                                        log)
coverage check, 4 threads               not run          159 s (684b759)
mutant check                            5,111 s (CI      1,257 s
                                        log, 4 threads)  (e7b28cc, 4)
mutant check's bench build              36 min (CI log)  82 s (e7b28cc)
======================================  ===============  ===============

The runs are listed below with their simulated time, their check count
and their CPU time. The CPU times are the least of two runs of the bench
of b8bd951 and that of e7b28cc side by side, so that both met the same
load. Check counts and every printed figure are the same before and
after.

=============  ==========  ==========  ======  ========  ========
Run            Simulated   Simulated   Checks  CPU       CPU
               b8bd951     e7b28cc             b8bd951   e7b28cc
=============  ==========  ==========  ======  ========  ========
workload       2,029.4 us  2,008.6 us  1,890   7.08 s    7.14 s
pixel_rate     1,742.6 us  1,659.0 us  345     5.73 s    5.94 s
sampler        3,627.2 us  3,404.8 us  1,574   12.83 s   12.39 s
decoder        3,165.1 us  2,916.8 us  962     11.19 s   10.22 s
ring           1,717.0 us  1,648.6 us  703     5.61 s    5.27 s
reset_chip     2,448.2 us  2,412.4 us  715     8.84 s    8.57 s
reset_soft     3,323.8 us  3,123.5 us  1,157   10.68 s   9.93 s
shift_power    146.0 us    145.6 us    244     0.17 s    0.18 s
bist_fault     274.1 us    269.3 us    128     0.63 s    0.56 s
total          18,643 us   17,588 us   7,718   62.8 s    60.2 s
=============  ==========  ==========  ======  ========  ========

At 684b759 the ring run holds 708 checks and simulates 1,659.8 us.

Coverage at 7492665, with the stimulus of b8bd951, reached 99.004% of
lines (3,380 of 3,414) and 96.831% of branches (1,589 of 1,641).
At 684b759, with the new stimulus and the added MAGNITUDE_HIGH check,
it gave the same figures.

The mutant check at e7b28cc with the default seed caught 26 of 30
mutants (86.7%, bar 85%, one more proved equivalent) and 19 of 20 in
control logic (95%, bar 70%). The last full CI run, on the earlier
RTL, caught 27 of 30 and 19 of 20. Of the 51 mutants, 37 are the same
changes as there, all with the same verdict, and the others lie in
changed code. Two survivors are new, and both also survived all nine
runs of the bench of 7492665 (the stimulus of b8bd951), built by hand
against the same mutated RTL, so no verdict was lost::

    survivor 29 (all): rtl/texture_locator.v:194: u_core.u_locator.reg_write stuck at 0 in 'reg_write & (reg_address == 8'h02)', in the logic of u_core.u_locator.magnitude_high
    survivor 30 (all): rtl/mbist_collar.v:103: '~&read_data[4 * group +: 4]' stuck at 1, in the logic of u_core.u_grid1_collar.some_zero

No run wrote MAGNITUDE_HIGH. The ring run writes it from 684b759, and
mutant 29 alone was run again there and failed it::

    mismatch at 123.700 us: node 0x3 register 0x2 is 0x320, expected 0xaaa

Mutant 30 is not answered yet. The full mutant check was not repeated
at 684b759.

The ring run with ``+sram_fault=u_grid1:300:41:1`` still fails with the
same 7 mismatches as before the ring driver, among them::

    mismatch at 687.600 us: node 0x1 register 0x2 is 0x6, expected 0x2
    BENCH FAIL ring: 7 of 703 checks failed

4  CI schedule
==============

``scripts/ci.sh`` now runs in the phases below. Every phase fits the 15
cores.

=====  ============================================  =========
Phase  Steps and threads                             Threads
=====  ============================================  =========
1      flow 8, unit benches 3, bench 2, coverage 2   15
2      flow 8, mutants 7 once phase 1's short        15
       steps have ended
3      early sign-off 4 as soon as the flow ends,    11
       mutants 7
=====  ============================================  =========

In the CI log above the flow took about 26 minutes with 6 threads, and
early sign-off 315 s after it. The flow is now the longest step, so CI
is expected to take about 31 minutes unless the flow gains from its two
extra threads.

A clean clone of e7dc381, which runs the flow at 6 threads, passed
``.ci/run`` with an empty HOME in 41 min 40 s. A global route of 6
threads and the scan shift simulation ran beside it for its first 20
minutes, so the figure is an upper bound. Its mutant step took 790 s
with 7 threads.

5  Not checked
==============

The whole of ``.ci/run`` has not run on an idle machine. The order and
failure paths of ``ci.sh`` were checked with a stand-in for make and by
the clean-clone run above, which passed, so its failure paths were not
seen in a real run.

The nine runs still take about 60 s of CPU time on the loaded machine,
above the 40 s that the sign-off command asks, and sign-off's own count
in the bench check of 684b759 was 66 s with four runs side by side. A
copy of the bench of 7492665 that counted ring frames gave 1,826 frames
in the nine runs, 10.4 ms of the 18.6 ms simulated. Each frame takes 56 ``ring_clk`` cycles at 10 MHz,
and nearly every one is a check, so the rest cannot be cut without
fewer checks.
