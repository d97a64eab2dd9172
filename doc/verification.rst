..  ===========================================================================
..  verification.rst   Top-level testbench of the chip
..  ===========================================================================

==========================================
Cardston-BCR verification
==========================================

1  Testbench
============

The top-level testbench ``cardston_tb`` (``tb/cardston_tb.sv``) drives
the pads of ``cardston`` and nothing else. It was written from the
specification, and every expected value comes from the reference models
through ``model/vectors.py``, which writes the frames, ring scripts and
result streams in ``tests/cases/`` (``make bench-vectors``). The bench
reads those files with ``$readmemh`` and compares what it reads over
the ring and at the result port.

The bench is built of four modules.

======================  ============================================================
Module                  Contents
======================  ============================================================
``cardston_tb``         clocks, ``rst_n``, test pins, ring scripts, runs, verdict
``ring_host``           48-bit ring frames on ``ring_en`` and ``ring_din``, responses
``pixel_source``        sensor frames from a case file, early frame ends, noise
``result_sink``         bytes taken at each rising edge of ``res_clk``, ``res_ready``
======================  ============================================================

The SRAMs are simulated with the project's own model
(``tests/models/sram_macros.v``), which every ``[[macro]]`` entry of the
sign-off configuration names, so the bench and the gate-level check take
it in place of the PDK's. It has the PDK model's ports and behaves as its
functional view. ``A_BIST_EN`` selects every input of the BIST port,
writes take the bit mask, a read together with a write returns the
written word, and the read data is registered. A run can make one bit of
each of two memories stuck with ``+sram_fault=NAME:ADDRESS:BIT:VALUE``
and ``+sram_fault_2`` in the same form, whose fields are listed below.

=========  ==============================================================
Field      Meaning
=========  ==============================================================
NAME       instance name of the memory (``u_grid1``), matched against
           whole segments of the model's instance path
ADDRESS    word, 0 to 255 or 0 to 511
BIT        bit of the word
VALUE      0 or 1
=========  ==============================================================

The stuck bit holds its value in every write and read, also in a word
that the simulator filled at the start. The model prints the instance
that takes the fault. A setting that cannot be read or has text after
its fourth field, one that lies outside the named memory, and a second
setting that names the memory of the first stop the run with an error.
In the flat netlist of the gate-level check the macro instance is named
``u_u_core.u_grid1.u_macro``, which the same setting matches.

The sensor model drives ``pix_fval``, ``pix_lval`` and ``pix_data`` on
the rising edge of ``pix_clk``, since the chip samples on the falling
edge. The ring host drives on the falling edge of ``ring_clk`` and takes
each response bit at the falling edge before the rising edge that the
specification names. Each frame is followed by 8 idle ``ring_clk``
cycles, the specification's minimum, counting the cycle in which
``ring_en`` falls. The response to every request is checked in the next frame: no
busy, dropped or empty flag, answered or unanswered as expected, the
request's address and write flag, and the read data under a mask.

Sign-off runs the bench once for each ``+test`` value with
``+period_ns`` of ``clk`` added last. A run passes when its last line is
``BENCH PASS``. Every run has a watchdog in simulated time, and a run
with no check fails.

2  Clocks
=========

The clock periods and the sensor's line blanking of the runs are listed
below. The runs other than those named in the table take ``pix_clk`` at
half the core rate and one blanking cycle between lines, the densest
input that the integration notes allow, where the pixel FIFO runs at the
specification's limit.

===============  ==========  ============  ============  =================
Run              ``clk``     ``pix_clk``   ``ring_clk``  Line blanking
===============  ==========  ============  ============  =================
workload         8.695 ns    20.0 ns       100 ns        24 cycles
bist_fault       8.695 ns    20.0 ns       100 ns        no frame
mbist_power      8.695 ns    20.0 ns       100 ns        no frame
func_power       8.695 ns    20.0 ns       100 ns        24 and 120 cycles
shift_power      10.0 ns     20.0 ns       100 ns        no frame
capture_power    40.0 ns     20.0 ns       100 ns        no frame
every other      8.695 ns    17.39 ns      100 ns        1 cycle
===============  ==========  ============  ============  =================

The six resets over a pixel transfer in reset_chip keep 24 blanking
cycles. In func_power the window frame has 24 blanking cycles and the
location frame 120, so that a 1,280-pixel line takes 28 us. In
capture_power ``clk`` is a 5 ns pulse at the end of each 40 ns tester
cycle, for loading and unloading as well as for the capture pulses, and
it returns to 8.695 ns for the functional check at the end of the run.
``pix_clk`` and ``ring_clk`` keep running in test mode, where the clock
multiplexers take group branches in their place.

3  Cases
========

The case files below are made by ``model/vectors.py``. Each window is
128 x 128 pixels, drawn by the sampler model's ``render_window`` with
blur and noise, or clean by the finder model's ``render_qr`` for the
ranking window and its ``render_points`` (point sampling, dark 30,
light 210) for the strong and spare windows, and sent as 10-bit pixels
whose top eight bits are the window. The corners written to the sampler are those of the drawn
symbol. The finder's own results are compared with the finder model but
are not used.

=============  =============================================  ========  ===========
Case           Symbol                                         Angle     Transposed
=============  =============================================  ========  ===========
location       256 x 64 frame, 11 x 11 code block and a thin  none      none
               line (texture locator model)
wide           1,280 x 17 frame across three QR and three     none      none
               Data Matrix symbols (texture locator model)
left_edge      128 x 108 frame, Data Matrix 12 x 12 and QR    none      none
               version 1-M on its left edge (texture locator
               model)
workload       QR version 10-M, 57 x 57, mask 2, mild         15 deg    no
               perspective
angle0-45      corners of a 57-module square on the           0, 30,    no
               workload window                                45 deg
qr_errors      QR version 5-Q, 4 blocks with t = 9, errors    0 deg     no
               0, 5, 9 and 10
dm_errors      Data Matrix 26 x 26, 4 blocks of 8 data and    30 deg    no
               10 check codewords (t = 5), errors 2, 5, 6
               and 12
turn60-270     QR version 2-M, 25 x 25                        60, 90,   yes
                                                              270 deg
region_edge    corners of a 20-module square of about 39      355 deg   no
               pixels with strong perspective on the
               workload window
dm_blocks      Data Matrix 16 x 16, 4 blocks of 1 and 10      10 deg    no
               blocks of 2 data codewords, no check
               codewords
dm_upright     Data Matrix 22 x 22, one block of 30 data and  0 deg     no
               20 check codewords (t = 10), 7 errors
shear          QR version 2-M, 25 x 25, sheared by 0.36 of    0 deg     none
               its side, finder only
ranking        QR version 2, 25 x 25, random data, 4 pixels   0 deg     none
               a module, corner at pixel (12, 12), light
               210, dark 30, no shading, finder only
strong         QR version 2, 25 x 25, random data, 3.49       0 deg     none
               pixels a module (``placed_qr(439)``), finder
               only
spare          QR version 3, 29 x 29, random data, 3.46       90 deg    none
               pixels a module, outer corner at (13.84,
               13.84), finder only
=============  =============================================  ========  ===========

For each window the generator checks that the model corrects every block
with at most t errors to the original data and flags every block with
more, so each case tests what it is meant to.

Five cases reach corners of the units that the other windows miss.
The region_edge corners are given in 1/16 pixel, because its cycle count
depends on neighbourhoods in the last three columns of a fetched region
(Perspective sampler, section 3.6) and changes with the last bit of a
corner. The dm_blocks mapping matrix is 14 x 14, so its placement uses
the second corner pattern. Its blocks have no check codewords and pass
the decoder unchanged, and once the host stops, a whole two-codeword
block waits in the reader's output queue while the decoder is held. In
the shear window the row hits of the top left finder pattern drift by
the merge tolerance from the pattern's first hit. The generator stops if
it finds no such hit. In the ranking window a false 1:1:3:1:1 pattern of
the data area takes slot 1 with 4 hits, and the true patterns take
slots 0, 2 and 3 with 12 hits each. The triple that the choice takes
(Finder, section 9.1) is therefore not the three lowest pattern slots,
and the generator stops unless it differs from them and the model
reports a 25 x 25 QR symbol. In the strong window a false pattern of 3
hits near the fourth corner forms a triangle with two finder patterns
that scores above the true one, and the generator stops unless the
model reports the 25 x 25 symbol and the choice without its strong bit
(Finder, section 9.1) takes another triple. In the spare window slot 1
holds a weak false pattern with exactly three slots ahead of it, slot 3
among them, when a later hit finds every slot taken, and the generator
stops unless the model replaces slot 1 at such a hit and reports the 29 x 29
symbol. The dm_upright symbol is drawn with its solid edges along the
window axes, which the finder needs to report a Data Matrix (Finder,
section 10), and its 20 x 20 mapping matrix uses the first corner
pattern. The generator stops unless the finder model
reports a 22 x 22 Data Matrix.

The wide frame is a strip of two cell rows across six symbols of
``model/symbols.py``, drawn at 2 to 4 pixels a module with the levels and
noise of the location frame. Four of the symbols start above the strip,
so only their middle rows are in it. The locator model finds 13 regions
from 40 candidates. Five of them span both cell rows, and the right-most
lies at cells 147 to 149. The generator stops unless every symbol holds
a region, every region lies on a symbol and the table is not full.

The left_edge frame holds a Data Matrix 12 x 12 with its solid edge in
column 0 and a QR version 1-M cut by the left edge, both at 3 pixels a
module with the levels and noise of the location frame. The dark
modules in column 0 make the first window of every line, centred on
x = 1, count in the scores of cell column 0. The locator model finds 7
regions from 40 candidates. The generator stops unless each symbol
gives a region in cell column 0 and the table changes when the windows
centred on x = 1 are left out.

Two frames of the pixel_rate run are drawn by the bench instead. The
first is 256 x 32 pixels, black, with a 4 x 4 square of level 1000 in
the middle of every third cell of cell rows 0 and 3. The gradients of
each square stay inside its cell, so the 22 cells are separate
candidates. The second has four lines of 1,290 pixels at level 512.

4  Runs
=======

The runs and their checks are listed below.

=============  ===================================================================
Run            Checks
=============  ===================================================================
workload       The workload window is captured and checked against the finder
               model. Three location frames then stream back to back, and in
               each one the stored window is sampled and decoded: four grid
               samples, SAMPLE_CYCLES, every result byte and flag, and the
               decoder registers against the models. The region table is
               checked after each frame. Prints ``sample_cycles`` and
               ``locator_latency``.
pixel_rate     A location frame, a frame that ends after 37 of 64 lines, and a
               full frame. The region table equals the model after both full
               frames, so no stale histogram sum is added. MAX_PIXEL_INTERVAL
               is 2 and no FIFO overflow or long line is counted. The squares
               frame fills the region table: STATUS reads 0x109 (done, full,
               16 regions), CANDIDATES 22, and regions 0 and 15 hold cells
               (0, 0) and (12, 3). The long-line frame then starts while the
               table is held, so SKIPPED_FRAMES is 1 and LONG_LINES 4. A write
               to FRAME_COUNT leaves EARLY_FRAMES and LONG_LINES as they are,
               and every input unit counter and SKIPPED_FRAMES read zero after
               a write to its own address. Last, the region table of the
               left_edge frame equals the model. Prints ``pixel_interval``.
sampler        A window frame that ends after 20 lines leaves the store free
               and rearms the finder (STATUS 0x43, with SHORT), and the ARM
               write of the next capture clears SHORT. The workload window
               sampled with the corners of a 57-module
               square at 0, 30 and 45 degrees and with the region_edge
               corners, with grid samples and cycle counts against the
               model. A window that arrives while the stored one is sampled,
               after the host has released and armed, is dropped
               (DROPPED_WINDOWS is 1, the store stays armed and free) and the
               sampled symbol still decodes correctly. The next
               frame is captured. Symbols at 60, 90 and 270 degrees are walked
               transposed and decode correctly.
decoder        The QR symbol is decoded while ``res_ready`` is low, so no byte
               leaves, and meanwhile the Data Matrix window is captured and
               sampled and its settings are written. After ``res_ready`` rises
               the QR symbol decodes with its own settings, then the Data
               Matrix symbol, during which ``res_ready`` falls for 2 us and at
               most four more bytes arrive. Blocks with up to t errors are
               corrected, and blocks with t + 1 and more are flagged and sent
               unchanged, in both fields. The shear, ranking, strong and
               spare windows are captured and their finder results are
               checked. The dm_blocks
               symbol is then decoded with ``res_ready`` low for 20 us, during
               which no byte leaves, and every byte, flag and decoder register
               is checked after ``res_ready`` rises. Last, dm_upright is
               captured, checked against the finder model, sampled and
               decoded.
ring           A writable register of every node, both magnitude thresholds of
               the locator, the WINDOW clamp of both fields, unused addresses, nodes 0x09 and 0x7F (unanswered and
               counted, then UNANSWERED_COUNT cleared), REQUEST_COUNT. Three
               symbols are sampled from the tile store's contents with
               mirrored corners. With both grid buffers full the third is
               queued, a fourth START sets REFUSED, and START with the clear
               leaves it clear. The reader refuses a START whose table has no
               blocks, and GRID1 released out of turn leaves the third symbol
               waiting for GRID0. A table of 30 codewords on a 21 x 21
               placement of 26 sets the reader's overrun bit and gives 20
               bytes with one last flag. A block of 40 check codewords is a
               parameter error (decoder STATUS bit 9, latency 3) and gives one
               byte. Only counts and flags are compared, since the samples
               are not known. Memory BIST under the core soft reset passes
               on all 12 memories and on the subset 0x5A3. The diagnostic test
               of the other memories (0xA5C) gives FAIL 0xA5C, PASS 0 and
               STATUS 0x6, and FIRST_FAIL holds 511 or 255 for each of them
               and 0 for the others. A normal test of all 12 then passes with
               CONTROL 0. A window decoded after the tests.
reset_chip     ``rst_n`` for 100 ns in mid-frame and during a ring frame, with
               every register at its reset value after. A frame whose
               ``pix_fval`` rises in the first pixel cycle after reset is not
               taken, and the next one is. Two resets from random states
               (random register writes and random sensor bits). ``rst_n`` at
               each of 48 core cycles after a ring frame ends, and at each of
               6 core cycles of a pixel transfer, each followed by a working
               ring and a short frame.
reset_soft     The pixel soft reset in mid-frame ends the frame early and keeps
               every register. The core soft reset while a symbol is sampled
               and a frame streams: units 0x02 to 0x08 are unanswered during
               it, the BIST node answers, every unit register is at its reset
               value in the first frame after, and no result byte leaves. Both
               soft resets together in mid-frame. A location frame and a
               window decode work after.
shift_power    ``scan_out`` is low outside test mode while ``scan_in`` toggles.
               In shift mode at 10 ns, random data enter every chain once per
               group rotation for 3,000 rotations, and each ``scan_out``
               repeats its ``scan_in`` after a fixed number of rotations. The
               chip works after a reset in functional mode.
bist_fault     With ``+sram_fault=u_tile2:300:41:1`` and
               ``+sram_fault_2=u_grid1:511:63:0``, memory BIST of all 12
               memories under the core soft reset gives STATUS 0x6, PASS
               0xDDF, FAIL 0x220, FIRST_FAIL 300 for TILE2, 511 for GRID1 and
               0 for the others. A test of the other ten then passes (STATUS
               0x2, FAIL 0). The stuck-at 1 and the stuck-at 0 exercise both
               compare reductions, and the second lies in the top bit of the
               last word of a 512-word memory. The memories and words
               expected are read from the same settings, and the run fails
               when ``+sram_fault`` names no memory or both name the same.
mbist_power    Memory BIST of all 12 memories under the core soft reset,
               without a fault. STATUS reads running 35 us after the start
               write. After done STATUS is 0x2, PASS 0xFFF, FAIL 0 and every
               FIRST_FAIL 0, and the sampler answers again after the release.
               Prints ``bist_from_ns`` and ``bist_to_ns``.
capture_power  ``scan_out`` is low outside test mode. In test mode random data
               are shifted into every chain for 2,000 rotations, a burst of
               eight capture pulses follows with ``scan_en`` low, and 2,064
               rotations unload the chains while new data enter. Each chain
               must repeat its ``scan_in`` after one fixed number of rotations
               both before and after the burst, and the unloaded bits that
               the burst left in a chain must differ from the loaded bits in
               at least one place. Before scan insertion every chain is
               empty, which the run reports, so only the shift checks apply.
               The chip works after a reset in functional mode. Prints
               ``capture_from_ns`` and ``capture_to_ns``.
func_power     The workload window is captured and sampled into GRID0 as in
               workload. The wide frame then streams. The reader starts on
               GRID0 20 us before line 3, and the sampler samples the window
               again into GRID1 from the start of line 3. Inside the window the sampler reads SAMPLING_BUSY with
               one symbol finished, the locator reads busy and result bytes
               leave. The symbol's last byte leaves after the window, and
               line 3 is still being sent at its end. Every result byte and
               flag and the decoder registers of the first symbol, and the
               grid samples and SAMPLE_CYCLES of the second, are compared with
               the models, and after the frame the region table, STATUS and
               CANDIDATES against the locator model. Both frames are counted,
               with no early frame, long line, overflow or skipped frame.
               Prints ``func_from_ns`` and ``func_to_ns``.
=============  ===================================================================

4.1  Power workloads
--------------------

Sign-off measures power and static IR drop on one bench run for each
variant of the configuration, simulated on the final netlist. Each
variant file (``signoff/power_VARIANT.toml``) names the mode, whose
constraints give the clock periods and the port loads, the run, and the
window in which activity is counted. A window is given by the two
figures that its run prints. The variants are listed below.

=========  =======  =============  ===============================================
Variant    Mode     Run            Window
=========  =======  =============  ===============================================
func       func     func_power     13.3 us of the second sampling, inside line 3
                                   of the wide frame
shift      shift    shift_power    whole run
mbist      mbist    mbist_power    40 us from the end of the start write
capture    capture  capture_power  the burst, eight tester cycles of 40 ns
=========  =======  =============  ===============================================

The test takes 5,126 cycles (44.6 us) and starts within the 8 idle ring
cycles after the start write, so the mbist window lies inside it. The
capture window begins where ``scan_en`` falls, 5 ns after the last shift
pulse has ended, and closes where ``scan_en`` rises 5 ns after the last
capture pulse has ended. ``+capture_pulses=N`` sets the length of the
burst.

The func run is the specified workload, full-frame location with
sampling and decoding alongside. Sampling begins about 0.5 us after the
sampler's START frame ends, after the ring latency and the 49 setup
cycles, and lasts SAMPLE_CYCLES. The window starts 1 us after the frame
end and closes SAMPLE_CYCLES after it, so it lies inside the sampling at
both ends (13.27 us for 1,641 cycles). It lies in the active part of
line 3, where the locator takes a pixel in every ``pix_clk`` cycle, so
no line blanking falls inside it. The reader's lead places the end of
the first block's walk, its decoding and its 43 result bytes inside the
window. The run takes 1,414 us, of which the 17 lines take 476 us. The
power and IR checks have not been run on it yet.

The sign-off command compares the usual period of each clock over the
whole run, not only over the window, with the mode's period. For this
reason capture_power shifts on the same 40 ns tester cycles as its
capture pulses, and each group shifts once in 160 ns instead of the
protocol's 40 ns. Its functional check at the end takes about 2,000
``clk`` cycles at 8.695 ns against about 16,600 tester cycles.

The targets ``make power-mbist`` and ``make power-capture`` run the
sign-off's power and IR checks on the routed database for the two
variants, each in its own output folder. The func and shift variants are
judged in full by ``make signoff``.

5  Results
==========

The results below were measured by the sign-off command's bench check
(``signoff run signoff/cardston.toml --only lock,design,bench``) at
commit 71ae34a, on the RTL with the PDK's SRAM models built with
``FUNCTIONAL``. The runs took 30.6 s of CPU time in all, while the
machine was shared with other jobs, and every clock was applied at its
period.

=============  ======  ==========  ======  ==========================================
Run            Result  Simulated   CPU     Figures
=============  ======  ==========  ======  ==========================================
workload       pass    2,030 us    3.5 s   sample_cycles 1,640, locator_latency 29
pixel_rate     pass    1,743 us    2.5 s   pixel_interval 2
sampler        pass    3,628 us    7.8 s   sample_cycles 1,640, 1,640 and 1,657 at 0,
                                           30 and 45 degrees, 449 at 60 degrees
                                           (25 x 25)
decoder        pass    3,165 us    5.5 s   locator_latency 21
ring           pass    1,717 us    2.5 s
reset_chip     pass    2,448 us    3.7 s
reset_soft     pass    3,324 us    4.9 s
shift_power    pass    146 us      0.1 s   chains of zero length before scan insertion
=============  ======  ==========  ======  ==========================================

At 02f81e6, with the reformulated locator of the decoder, the same
check passed 13 of 13 items with the same figures (locator_latency 29
in workload and 21 in decoder). Its runs took 69 s of CPU time in all
while the machine ran other jobs, over the 40 s that keeps gatesim and
mutants short. The eight runs were then repeated one after another on
the idle machine with the bench built by that check, and with the bench
that the same check built from 4bc4b63, the commit before the change.
They took 47.4 s and 56.2 s, so the new locator makes the bench faster,
but it stays above 40 s on this machine.

At 367e6f6, where the finder registers the tile bank outputs and the
sampler waits three cycles for a region, the same check passed 17 of 17
items. Every sample_cycles figure is one cycle higher than in the table
above: 1,641 in workload, 1,641, 1,641 and 1,658 at 0, 30 and 45
degrees in sampler, and 450 at 60 degrees. locator_latency stays 29 and
pixel_interval 2.

The mutant check (``--only lock,design,bench,mutants``, 50 minutes with
four threads) was run at commit 3a25f6e, before 9fc4488 and 71ae34a
(section 6). It caught 27 of its 30 drawn mutants (90%) and 17 of the 20
in control logic (85%). Earlier runs added the region_edge, dm_blocks
and shear cases for four mutants that had survived, and each of them
still fails its run: the planner's fit test without its
last-three-columns term (sampler, SAMPLE_CYCLES one cycle high), bit 0
of the finder's slot 0 distance inverted (decoder, two corners of
shear), the Data Matrix second corner pattern reading every bit from
row M - 3 (decoder, a dm_blocks byte) and the last flag lost when the
reader's queue moves up (decoder, BLOCKS_DECODED 13 instead of 14). The
survivors are listed below with the likely reason, which was not
proven unless a later change is named.

==========================================  ===================================================
Survivor                                    Likely reason
==========================================  ===================================================
result FIFO entries never reset             no input sequence at the chip's pins can observe
                                            it, proven formally from 6fba02b (section 5.4).
                                            The result port alone can show it (section 5.1).
``front_state == FRONT_LOCATE`` stuck at 1  equivalent, argued below and proven formally
in the decoder's handover                   from 8f9750d (section 5.4)
result clock multiplexer test input stuck   the result clock is used in test mode only by
at 1                                        the scan chains, which are not inserted yet. The
                                            multiplexer itself was removed when the result
                                            clock moved into the result port, for the clock
                                            structure, and the mutant no longer exists.
QR walk's ``row_count`` never reset         every walk start loads it before it is used,
                                            proven formally from 7c3ca05 (section 5.4)
tile port's ``output_parity_x`` never       no input sequence outside test mode can observe
reset                                       it (below), proven formally from 7c3ca05
                                            (section 5.4)
COL collar's ``bist_run`` stuck at 1        in its access enable. No run left COL out of a
                                            test, which the diagnostic test of 0xA5C does
                                            from 68bb112.
``reg_address == 8'h05`` stuck at 1         in the input unit's LONG_LINES clear. No run
                                            wrote another input unit register while
                                            LONG_LINES was not zero, which pixel_rate does
                                            from 9fc4488.
==========================================  ===================================================

The decoder's hand-over survivor is equivalent to the RTL, so no input
sequence can observe it. The locator sequencer leaves its idle state
only on ``block_end``, and in that cycle the front stage enters
FRONT_LOCATE. ``block_end`` needs a transfer, and ``codeword_ready`` is
low in every cycle in FRONT_LOCATE, because it is registered from
``front_state_next != FRONT_LOCATE``. The front stage leaves FRONT_LOCATE
only on ``handover``, which also returns the sequencer from its done
state to idle, and ``handover`` needs that done state. Both start idle
from ``rst_n``. The sequencer is therefore out of its idle state exactly
while the front stage is in FRONT_LOCATE, and ``locate_done`` implies
``front_state == FRONT_LOCATE``, so the term never decides
``handover``. This holds for the reformulated locator as it did before.
Section 5.4 proves it formally.

The decoder run was seen to fail against a copy of the cases with one
expected result byte changed, and against a copy of the RTL in which
``res_last`` is held low.

At e7b28cc, on the revised result port and decoder, the mutant check
(``make mutants``, four threads) took 1,257 s and caught 26 of its 30
drawn mutants (86.7%, one more proved equivalent) and 19 of the 20 in
control logic (95%). Of the 51 mutants, 37 are the same changes as in
the last full CI run and have the same verdicts. The survivors are the
result FIFO entries, the hand-over term and the QR walk's
``row_count`` above, and two new ones. The GRID1 collar's
``some_zero`` term stuck at 1 (mutant 30) is explained in section 5.2.
MAGNITUDE_HIGH's write enable stuck at 0 (mutant 29) survived because
no run wrote that register, and the ring run has done so since 684b759.
Both also survived all nine runs of the bench of 7492665, whose
stimulus is that of b8bd951, built by hand against the same mutated
RTL. Against 684b759 only mutant 29 was run again, and it failed the
ring run. The times and their causes are given in the run record "CI
time of the chip bench and its checks".

The bank output registers of the tile port (commit 367e6f6) changed the
drawn set. At d39e963, ``make mutants`` (four threads, 984 s) caught 27
of the 30 drawn mutants (90%) and 19 of the 20 in control logic (95%).
The survivors are 21, 22 and 93 as before and 23, the tile port's
``output_parity_x`` without its reset. Outside test mode ``core_rst_n``
comes from a reset synchronizer on the finder's own clock branch, so it
stays low over at least two edges of that clock. At each of them the
register loads ``read_x[0]``, which the reset holds at 0, and it leaves
every reset with the value the reset would have given it. Until the
first such edge only ``output_parity_x`` itself differs, and
``parity_x``, which selects the crossbar, is reset. No input sequence
outside test mode can therefore observe the mutant, and no test was
added for it. Section 5.4 proves it formally. ``make coverage`` (133 s)
at the same commit gave 99.01% of lines and 96.84% of branches.

5.1  Reset of the result FIFO entries
-------------------------------------

The reset of the result port's FIFO entries by ``result_rst_n`` cannot
be observed at the chip's pins in functional or BIST mode, so no bench
of the chip can catch the mutant that removes it. The entries are read
in two places only. The output registers load the entry at the read
pointer when ``read_enable`` is high, which needs the read pointer to
differ from the write pointer that the result side holds. The symbol
counter reads the last flag of the entry behind the read pointer that
the core side sees, and only when that pointer has moved on by one
(``byte_left``).

After a reset of the result side, the output registers read only
entries written after it, for the reasons below.

1. When ``result_rst_n`` asserts, the read pointer, the result side's
   copy of the write pointer and its synchronizers are cleared, and the
   divider is held low, so the result clock stops until the release.
2. The write side sees the result side's alive flag fall at the second
   ``clk`` edge (the third if a stage misses) and then holds its write
   pointer at zero. It takes no byte while it does not see that flag, so
   the pointer moves again only with bytes written after the reset.
3. The reset lasts at least eight ``clk`` cycles, and the result side
   samples the write pointer first at the second ``clk`` edge after the
   release, so it finds the pointer at zero. From then on every step of
   the pointer that it sees belongs to a byte written after the reset,
   and the read pointer never passes that pointer.

A reset of ``rst_n`` alone does not clear the entries in the design or
in the mutant. In the chip, ``rst_n`` and the core soft reset assert
``core_rst_n`` and ``result_rst_n`` together (Clock, reset and test
control, section 5), so the symbol counter and its synchronizers are
cleared with the read pointer, and the counter reads no entry until
bytes written after the reset have been sent. Section 5.4 proves that
the mutant then changes no output of the result port, also with either
reset released one edge late.

The result port's own ports also allow ``result_rst_n`` alone (section
5 of the result port), and the mutant is then observable through
SYMBOLS_SENT. The core side counts a symbol from the last flag of the
entry behind the read pointer that it sees, and it goes on counting for
two ``clk`` edges after ``result_rst_n`` asserts, until it sees the
alive flag fall. A read that it sees in that window is counted from an
entry that the reset has just cleared in the design but not in the
mutant. A hand simulation in Icarus showed this, with ``result_port``
beside a copy in which entry 5 is left out of the reset loop. A byte
with ``result_last`` was offered in every cycle with ``res_ready`` high,
and ``result_rst_n`` alone was asserted for nine ``clk`` cycles at 81
points half a cycle apart. At the 8 points in the cycle after the read
of entry 5, SYMBOLS_SENT read 42 in the design and 43 in the copy after
the reset, and every pad output stayed equal at all 81. Both counts are
among those that the result port's specification leaves open around a
reset of the result side alone, so no bench may expect either of them.
The entries' reset pins can be observed only through the scan chains,
which the RTL bench does not have.

Note that a 57 x 57 symbol 84 pixels wide at 45 degrees takes 1,658 cycles, above the
1,650 of the specification's limit, which is held at the workload
symbol. The model gives the same counts. The sampler's section 4 gives
the largest count seen for other views.

The bist_fault run was added at commit 0b36f4f, where ``make bench``
(``SIGNOFF_THREADS=4``) passed all nine runs with the project's SRAM
model. The runs were then repeated one after another from the same
build, with one compiler job of another check running alongside. Their
CPU times are listed below.

=============  ======  ==========  ======  ========
Run            Result  Simulated   CPU     Checks
=============  ======  ==========  ======  ========
workload       pass    2,030 us    7.3 s   1,890
pixel_rate     pass    1,743 us    6.1 s   345
sampler        pass    3,628 us    12.4 s  1,574
decoder        pass    3,165 us    11.4 s  962
ring           pass    1,717 us    6.0 s   703
reset_chip     pass    2,448 us    12.6 s  715
reset_soft     pass    3,324 us    13.6 s  1,157
shift_power    pass    146 us      0.2 s   244
bist_fault     pass    274 us      0.9 s   128
=============  ======  ==========  ======  ========

The nine runs took 70 s together, and the sign-off's own count in that
``make bench`` was 75 s. The eight runs without bist_fault took 78 s in
a ``make bench`` at commit 4bc4b63, while unit benches ran alongside,
against the 30.6 s measured at 71ae34a. The 40 s aim of the sign-off
command is therefore missed on this machine with or without the new
run, which adds under 1 s. The simulated times of
the eight older runs are unchanged.

From e7b28cc the runs other than the workload send four blanking cycles
between lines, and every ring frame ends with exactly 8 idle cycles.
The nine runs then simulate 17,588 us instead of 18,643 us, with the
same check counts and figures. Side by side with the bench of b8bd951
on the loaded machine they took 60.2 s of CPU time against 62.8 s, so
they stay above 40 s. Counted before the change, 1,826 ring frames at
10 MHz took 10.4 ms of the 18.6 ms, and nearly every frame is a check.

The check of bist_fault was seen to fail. The ring run, which expects
every memory to pass, was run by hand with
``+sram_fault=u_grid1:300:41:1`` and failed with 7 mismatches, among
them::

    mismatch at 687.800 us: node 0x1 register 0x2 is 0x6, expected 0x2
    mismatch at 693.500 us: node 0x1 register 0x3 is 0xdff, expected 0xfff
    mismatch at 699.200 us: node 0x1 register 0x4 is 0x200, expected 0x0
    mismatch at 927.200 us: node 0x1 register 0x19 is 0x12c, expected 0x1ff
    BENCH FAIL ring: 7 of 703 checks failed

The bist_fault run failed with no ``+sram_fault`` and with the name
``u_grid7`` (STATUS 0x2, expected 0x6). It passed by hand with a stuck-at
0 in CW0 (``u_cw0:255:15:0``) and in LB1 (``u_lb1:0:0:0``). These hand
runs were made from the build of the run's first version, which wrote
out the three BIST register accesses that ``test_memories`` now makes.

5.2  GRID1 collar compare of bits 63 to 60
------------------------------------------

Mutant 30 forces the AND of GRID1's read data bits 63 to 60 to 1, so
``some_zero[15]`` of that collar stays low and a word read as zeros in
those bits passes a compare against all ones. The only stuck bit of the
bench was bit 41 stuck at 1, which the ``some_one`` reduction of group
10 finds, and every other run reads fault-free memories. The mutant was
therefore unobservable with the bench's faults. Run by hand from the
mutant build of the clean-clone CI run of e7dc381, a bist_fault run with
``+sram_fault=u_grid1:511:63:0`` failed 4 of its 128 checks with the
mutant and passed without it. That fault is the second of the bench's
bist_fault run. With it, ``make mutants`` at 072b7ce (four threads,
1,206 s) caught 28 of the 30 drawn mutants and 19 of the 20 in control
logic. The survivors are 21, 22 and 93 of the table above.

5.3  Power workload runs
------------------------

The mbist_power and capture_power runs were added at commit 50be52c,
where ``make bench`` (``SIGNOFF_THREADS=3``) passed all 12 runs in 90 s
while the machine ran other jobs. The runs took 52 s of CPU time in all,
and the ten older runs printed the same lines as before the change. The
two new runs are listed below.

=============  ======  ==========  ======  ========
Run            Result  Simulated   CPU     Checks
=============  ======  ==========  ======  ========
mbist_power    pass    180.5 us    0.4 s   71
capture_power  pass    682.2 us    0.4 s   245
=============  ======  ==========  ======  ========

The sign-off probe read ``clk`` at 8.696 ns in mbist_power and at
40.000 ns in capture_power. On the RTL every chain is empty, and
capture_power reports so. Its capture check was therefore run on a
netlist with scan chains, which the sign-off command's power check
(``--only power``, capture variant) wrote from a copy of a placed
database of a separate flow run. The check itself stopped at the
extraction, because that database has no routing, but its workload run
had passed, and the program it built holds the whole bench. The runs
below were made with that program and, where named, with the RTL build
of ``make bench``.

============================================  =======  ==========================================  ======
Run                                           Netlist  Result                                      CPU
============================================  =======  ==========================================  ======
capture_power                                 placed   pass, 8 chains of 1,476 and 1,477 flops,    25.7 s
                                                       347 to 603 bits of each changed by the
                                                       burst, 253 checks
capture_power ``+capture_pulses=0``           placed   fail, 8 of 253 checks (no bit changed in    24.9 s
                                                       any chain)
capture_power ``+capture_pulses=0``           RTL      pass, the chains are empty                  0.5 s
mbist_power                                   placed   pass, 71 checks                             47.5 s
mbist_power ``+sram_fault=u_tile2:17:5:1``    placed   fail, 4 of 71 checks                        58.9 s
mbist_power ``+sram_fault=u_tile2:17:5:1``    RTL      fail, 4 of 71 checks                        0.5 s
============================================  =======  ==========================================  ======

With the stuck bit in TILE2 the run reported these lines on both::

    mismatch at 90.900 us: node 0x1 register 0x2 is 0x6, expected 0x2
    mismatch at 96.500 us: node 0x1 register 0x3 is 0xfdf, expected 0xfff
    mismatch at 102.100 us: node 0x1 register 0x4 is 0x20, expected 0x0
    mismatch at 135.700 us: node 0x1 register 0x15 is 0x11, expected 0x0

The sign-off's workload run took the window from the figures
(``+so_from_ns=334245.0 +so_to_ns=334565.0``, eight tester cycles).

``make power-mbist`` and ``make power-capture`` were run at commit
fff9b2b with three threads on a copy of a routed database (``6_final.odb``
with its ``1_synth.v``) of the same RTL from a separate flow run. Both
ended SIGNOFF PARTIAL with the power and IR checks passed. For
comparison, the same two checks were run for the func variant on that
database at 65b028c. Every one of the 355,950 pins was annotated from the
simulation, and each clock ran at its mode's period (``clk`` at 8.696,
8.696 and 40 ns). The figures are below, at the typical corner.

=====================  ==========  ==========  ============
Figure                 mbist       capture     func
=====================  ==========  ==========  ============
Window                 40,000 ns   320 ns      2,008,600 ns
Power                  142.8 mW    35.2 mW     90.0 mW
Clock power            42.5 mW     10.9 mW     42.2 mW
Sequential power       39.6 mW     13.4 mW     38.9 mW
Combinational power    1.9 mW      3.6 mW      1.2 mW
Macro power            58.8 mW     4.2 mW      0.35 mW
Pad power              0.07 mW     3.1 mW      7.3 mW
IR drop, VDD           0.745%      0.166%      0.444%
IR drop, VSS           0.532%      0.122%      0.341%
Time of the run        21.1 min    21.1 min    26.1 min
=====================  ==========  ==========  ============

Every drop is within the 1.6% limit, and memory BIST gives the largest,
because all 12 memories are accessed in every cycle of the test. The IR
checks analyse VDD and VSS only, fed at their pads, since IOVDD and
IOVSS feed no logic cell or macro. The capture figure is the mean over
the eight tester cycles of the burst. Every group is clocked by the same
edge in each 40 ns cycle, and a static analysis does not show the peak
current of that edge.

With the 12 runs at commit 9bf0c00, ``make mutants`` (three threads,
1,356 s) caught 28 of the 30 drawn mutants and 19 of the 20 in control
logic, with the same survivors 21, 22 and 93, and ``make coverage``
(176 s) gave 99.004% of lines and 96.831% of branches as before.

From a71578e the two bist_fault runs are one run with a stuck bit in
each of TILE2 and GRID1, and from bec4392 func_power is the twelfth run
of the bench. At bec4392, ``make bench`` (``SIGNOFF_THREADS=2``) passed
all 12 runs while the machine ran other jobs. The runs, repeated one
after another from that build, are listed below. They took 17.6 s of
CPU time together, within the sign-off's 40 s, against 17.8 s for the 12
runs of the commit before a71578e measured in the same way.

=============  ==========  ======  ========
Run            Simulated   CPU     Checks
=============  ==========  ======  ========
workload       2,008.6 us  1.7 s   1,890
pixel_rate     1,659.0 us  1.6 s   345
sampler        3,404.8 us  2.7 s   1,574
decoder        2,916.8 us  3.5 s   962
ring           1,659.8 us  1.2 s   708
reset_chip     2,412.4 us  2.3 s   715
reset_soft     3,123.5 us  2.5 s   1,157
shift_power    145.6 us    0.1 s   244
bist_fault     269.3 us    0.3 s   131
mbist_power    180.5 us    0.2 s   71
capture_power  682.2 us    0.2 s   245
func_power     1,414.3 us  1.5 s   808
=============  ==========  ======  ========

``make coverage`` (two threads, 97 s) gave 98.836% of lines and
96.648% of branches, with the same uncovered points as the commit
before a71578e. The mutant and gate-level checks were not run on the
new runs.

From e72dabb the decoder run also captures the ranking window, which
adds 355 us of simulated time (3,238.3 us and 996 checks) and about 1 s
of CPU time. At that commit ``make mutants`` (two threads, 1,294 s)
caught 27 of the 30 drawn mutants (90%) and 18 of the 20 in control
logic (90%). Mutant 2, bit 0 of the constant in ``ahead + 3'd1`` of the
finder's slot ranking inverted, fails the decoder run on the ranking
window (RESULT 0x40 against 0x1941). The read RTL unrolls the ranking
loop, and the drawn adder is the one that counts slot 3 ahead of slot 1,
so only a window in which a pattern of slot 3 outranks one of slot 1
can show it. The survivors of that draw are 21, 22 and 23 of section
5.4, the QR walk's ``row_count`` without its reset (94), and 92,
``pixel_valid`` inverted in the input line buffer's ``late_column``,
which the left_edge frame of section 5.5 catches.

5.4  Proofs of the surviving mutants
------------------------------------

At a7fa1be, ``make mutants`` (three threads, 1,423 s) caught 27 of the
30 drawn mutants (90%, one more proved equivalent by the sign-off
command) and 19 of the 20 in control logic (95%). The survivors are 21,
22, 23 and 93 of the table above. Mutant numbers follow each commit's
draw, and from the finder's six slots on the ``row_count`` survivor is
94; the tables below give the current numbers. Each of them is proven unobservable by
a formal equivalence proof at the smallest unit that holds the mutation
and the outputs that can see it. ``make formal`` runs the proofs with
SymbiYosys (smtbmc engine, yices) and fails unless every one ends as a
complete proof by k-induction. A bounded pass, an undecided induction, a
time-out or an error fails the target. CI does not run it, because the
decoder's proof alone takes 16 to 28 minutes.

Each proof is a miter (``formal/UNIT_miter.sv``) of two copies of the
unit with the same inputs. The script of each proof reads the RTL with
``read_slang``, as the mutant check does, and then applies the mutation
to copy 1 with the Yosys ``mutate`` command on the same cell and pin
that the check changes. A lost reset is the register's load pin tied
inactive, and the hand-over term is the output of its comparison tied
to 1. The proof asserts that every output of the two copies is equal in
every step. Both copies start in the same state, which is otherwise
free. For the three lost resets the start is out of reset, so that the
first reset leaves the mutant's register at any value that it can hold.
``formal/comparisons.py`` lists the outputs and registers of the
elaborated unit, so that no output is left out of the comparison. The
induction invariants assert that every other register of the two copies
is equal and add the invariants of each unit, listed below.

========  ====================  =========================================================
Survivor  Unit                  Further invariants
========  ====================  =========================================================
21        ``result_port``       From the first reset, the alive flags and their
                                synchronizer stages hold in order, the write pointer is
                                zero while the write side does not see the result side
                                alive, and the read pointer and the read side's copy of
                                the write pointer are zero while the read side does not
                                see the core side alive. While entry 5 differs, the
                                write pointer is at most 5 and every copy of a pointer
                                lags the one that it follows.
22        ``rs_decoder``        The front state is never 3. The locator state is at most
                                4 and is out of idle exactly while the front stage is in
                                FRONT_LOCATE, where ready is low.
23        ``tile_store_port``   The synchronizer's second stage is high only with its
                                first, and ``output_parity_x`` is equal while the first
                                stage is high.
94        ``codeword_reader``   While ``row_count`` differs, the QR walk is stopped, and
                                the walk state is IDLE or INIT or the symbol is a Data
                                Matrix.
========  ====================  =========================================================

The inputs of each unit are free in every step, except for the
assumptions below.

========  ==============================================================  ==================================
Survivor  Assumption                                                      Source
========  ==============================================================  ==================================
all       A reset is asserted at any time and released just after a       Cardston-BCR specification,
          rising clock edge.                                              section 4.1
21, 23    ``test_mode`` is low, so each reset comes from its              Clock, reset and test control,
          synchronizer.                                                   section 5
21        ``core_rst_n`` and ``result_rst_n`` come from one request       Clock, reset and test control,
          through synchronizers on the same clock. They assert            section 5, and Result port,
          together, each is released on the same edge or one edge         section 5
          later, and each lasts at least eight ``clk`` cycles.
23        The finder's reset comes from a two-stage synchronizer on its   Clock, reset and test control,
          own clock and is released on the second rising edge.            section 5
22        The decoder starts under reset.                                 Cardston-BCR integration,
                                                                          section 5.1
========  ==============================================================  ==================================

The units with a clock gate (21 and 23) are proven in the multiclock
mode, in which ``clk`` and every input can change in any step. The clock
gates and the synchronizer flops are the zero-delay models of
``tests/models/kit_cells.v``. In that mode a register whose reset is
released in the step of a clock edge still holds its reset value after
that edge, as behind a synchronizer. The other two units have no clock
gate and are proven one ``clk`` cycle a step, in which a reset is
asserted for whole cycles. The results are below, from ``make formal``
at 7ced8b7 on a machine shared with other jobs, 29.0 minutes in all.
The decoder's proof took 971 s at 8f9750d and 1,373 s at d69e5e9.

========  ====================  =====  ========  ======================
Survivor  Unit                  Steps  Time      Result
========  ====================  =====  ========  ======================
21        ``result_port``       8      5 s       proven
22        ``rs_decoder``        1      1,688 s   proven
23        ``tile_store_port``   8      16 s      proven
94        ``codeword_reader``   4      24 s      proven
========  ====================  =====  ========  ======================

Each miter was seen to fail. ``make formal-bad`` puts an observable
mutation into the same miter, without the register invariants, and
passes only when each one fails with a trace (49 s at 7ced8b7). The
target ``make formal-UNIT FORMAL_TASK=bad`` runs one of them on its own
and then fails. The mutations and the steps of the traces are listed
below.

====================  ==========================================================  ======
Unit                  Observable mutation                                         Fails
====================  ==========================================================  ======
``result_port``       ``res_last`` never reset                                    step 1
``rs_decoder``        ``back_state == BACK_IDLE`` stuck at 0 in the hand-over     step 6
``tile_store_port``   data input of ``output_parity_x`` inverted                  step 3
``codeword_reader``   ``module_row`` of the position stage never reset            step 1
====================  ==========================================================  ======

The proof of mutant 23 rests on its reset assumption. Run by hand with
the tile port's reset taken from a free input in place of the
synchronizer, the miter with mutant 23 failed at step 3, where a reset
pulse between two clock edges leaves ``output_parity_x`` at its old
value.

``make formal-reach`` shows that the reset assumptions leave room for
the cases that matter. After the mutant's register has differed, the
tile port delivers a valid read at step 11. After a reset the result
port raises ``result_ready`` at step 25, which needs the eight-cycle
reset released and both alive flags passed. That cover runs without the
mutation, so that Yosys merges the two copies, because with the
mutation the search stood at step 22 after 25 minutes. The decoder and
the codeword reader have no assumption on their reset after the start
and no such cover. A cover of a QR walk after ``row_count`` had
differed found no trace in 600 s, when the search stood at step 7.

The proofs leave out the following.

* In test modes every reset equals ``rst_n``. A reset pulse between two
  clock edges then leaves the mutant's ``output_parity_x`` at its old
  value, and ``parity_x`` takes it at the next edge. The proof of mutant
  23 holds in functional and BIST modes only.
* The pointer and flag synchronizers inside the result port take their
  input at the next edge. A stage that misses an edge is not modelled.
* At the result port alone, ``result_rst_n`` can be asserted without
  ``rst_n``, and the mutant is then observable (section 5.1). The chip
  never asserts it alone.
* Gate-level netlists are not compared.

5.5  First windows at the pixel rate limit
------------------------------------------

With lines one blanking cycle apart at the limit rate, the first pixel
of a line arrives in the cycle in which word 0 of LB0 and LB1 is read
out, and its two window entries from the rows above are written again
from word 0 in the next cycle (Input unit, section 4.3). A scratch build
of the bench with a counter in the line buffer found that cycle at 303
of the 309 line ends of pixel_rate, 1,152 of 1,797 in reset_chip and
195 of 197 in reset_soft, and at none in the other runs. Without the
rewrite the two entries keep column 255 of the rows above. In the
location frame that column is background like column 0, so the weights
of the centres at x = 1 stay 0 and the table is unchanged, and the
squares frame is black at both edges. The left_edge frame (section 3)
has dark modules in column 0, and its table shows the rewrite.

At 209ce22, ``make mutants`` (four threads, 641 s) caught 27 of the 30
drawn mutants (90%, one more proved equivalent) and 19 of the 20 in
control logic (95%). Mutant 92, ``pixel_valid`` inverted in the
``late_column`` term of the line buffer, fails pixel_rate with 16 of
its 463 checks, all in the left_edge table. The same lines came from a
copy of the RTL with that change, run by hand::

    mismatch at 1925.200 us: node 0x3 register 0x0 is 0x61, expected 0x71
    mismatch at 1930.800 us: node 0x3 register 0x4 is 0x29, expected 0x28
    mismatch at 2026.000 us: node 0x3 register 0x20 is 0x21, expected 0x18
    BENCH FAIL pixel_rate: 16 of 463 checks failed

The survivors are 21, 22 and 23 and the QR walk's ``row_count`` without
its reset (94).

With both the left_edge frame and the ranking window, at 68162c6,
``make mutants`` (three threads, 919 s) caught 27 of the 30 drawn
mutants (90%) and 19 of the 20 in control logic (95%). The survivors
are 21, 22, 23 and 94, each proven unobservable in section 5.4, whose
units' RTL has not changed since the proofs ran.

At the finder choice repair (6ee2c4a), with that commit's bench,
``make mutants`` (four threads, 803 s) caught 26 of the 30 drawn mutants
and 18 of the 20 in control logic. Mutant 2, the slot ranking's adder
that counts slot 3 ahead of slot 1, survived, since the ranking window no
longer depends on which slots lead, and so did mutant 90, which holds
the strong pattern register at its reset value, since no window
depended on the strong bit. The strong and spare windows of the decoder
run (section 3) were added for them, and the decoder run's watchdog went
from 4,000 to 5,000 us (the run now takes 4,038.9 us with 1,104
checks). With them ``make mutants`` (four threads, 780 s) caught 27 of
the 30 (90%) and 19 of the 20 (95%); both mutants fail the decoder run.
At d65d544, where the most hits and the key take register stages, it
(three threads, 1,045 s) gave the same counts, survivors and catches,
and so it did at ff93bef (eight threads, 472 s), which mends the end of
the search.
The survivors are 21, 22, 23 and the QR walk's ``row_count`` without its
reset, now numbered 95, proven in section 5.4.

The figures before and after the left_edge frame are below. At 209ce22
``make bench`` (``SIGNOFF_THREADS=2``) passed 17 of 17 items with the
same figures as before. The CPU times are those of the 12 runs repeated
one after another from the build of that check at each commit, while
the machine ran other jobs. The other runs keep their check counts and
simulated times. The pixel_rate watchdog is 2,500 us. ``make coverage``
(two threads, 122 s) left the same points uncovered at both commits.

========================  ===========================  ===========================
Figure                    dfad03f                      209ce22
========================  ===========================  ===========================
pixel_rate simulated      1,648.2 us                   2,115.6 us
pixel_rate checks         345                          463
pixel_rate CPU            2.3 s                        2.5 s
CPU of the 12 runs        22.8 s                       23.5 s
Lines                     98.576% (3,393 of 3,442)     98.576% (3,393 of 3,442)
Branches                  96.184% (1,588 of 1,651)     96.184% (1,588 of 1,651)
========================  ===========================  ===========================

The gate-level check was not run with the new frame.

6  Coverage
===========

Coverage is measured by the sign-off command's coverage check, which
``make coverage`` runs (``signoff run signoff/cardston.toml --only
coverage``). It builds the bench with Verilator's line coverage, adds the
points of all eight runs and counts the instances of a module as one.
The bar is 90% of the RTL's lines and 90% of its branches, a branch being
each arm of an if or ``?:`` and each case item. CI runs the check beside
its other short steps with two threads. At commit 71ae34a it took
19 minutes, most of them in the compiler, while the machine was
shared with other jobs. At 7492665, where each run became a process of
its own, it took 234 s with two threads.

The figures before and after the cases added for coverage are given
below. Both were measured on a clean export of the commit.

========  ============  =========================  =========================
Commit    Threads       Lines                      Branches
========  ============  =========================  =========================
58d3383   4             97.34% (3,399 of 3,492)    94.18% (1,570 of 1,667)
71ae34a   2             99.03% (3,455 of 3,489)    96.87% (1,611 of 1,663)
========  ============  =========================  =========================

The cases added for coverage are the squares and long-line frames and
the counter clears of pixel_rate, the short window frame of sampler,
dm_upright in decoder, and the clamps, clears and requests that meet
busy units in ring (section 4). Altered copies of the RTL were run to
see them fail. The table below lists each alteration and the check that
failed.

==========================================  ==========  ==============================================
Alteration                                  Run         Failing check
==========================================  ==========  ==============================================
region table never sets STATUS.full         pixel_rate  LOCATOR STATUS 0x101, expected 0x109
any input unit write clears LONG_LINES      pixel_rate  LONG_LINES 0 after the FRAME_COUNT write,
                                                        expected 4
finder never sets SHORT                     sampler     FINDER STATUS 0x03, expected 0x43
first corner pattern takes row 2 for bit 5  decoder     dm_upright SYMBOLS_CORRECTED 8, expected 7
START with the clear leaves REFUSED set     ring        SAMPLER_STATUS 0x20A, expected 0x202, then the
                                                        poll for the third symbol ends at the watchdog
==========================================  ==========  ==============================================

The last copy also never set the reader's overrun bit. The ring run
stopped at the watchdog before it reached that check, so the overrun
check was not seen to fail.

Five points are left out of the count, each by a ``[[coverage.exclude]]``
entry with its reason in the sign-off configuration. They are listed
below.

=========================  ======================================  =============================================
Module                     Points                                  Reason
=========================  ======================================  =============================================
``rs_decoder``             default items of the front and back     the state registers are only loaded with
                           stage state cases                       three of their four codes
``rs_berlekamp_massey``    default item of the locator state case  the register is only loaded with five of its
                                                                   eight codes
``finder_geometry``        default item of the geometry state      the register is only loaded with 28 of its
                           case                                    32 codes
``perspective_sampler``    step multiple 3                         occurs with three or more lanes only, and
                                                                   the core sets LANES = 2
``perspective_sampler``    wrap of a symbol's first step           needs a lane index plus LANES of at least
                                                                   SIZE, which is never below 8
=========================  ======================================  =============================================

The points that stay uncovered are listed in ``coverage/uncovered.txt``
of the run. They can all be reached, but not by the present cases or
within a short run. They are grouped below.

=====================  ===========================================================================
Points                 Cause
=====================  ===========================================================================
QR data masks 3 to 5   the decoded QR cases use masks 0, 1, 2, 6 and 7
Data Matrix 64 x 64    no case of that size, the only one with four regions a side
finder corner push     module counts other than 21, 25, 29 and 53, which are the only counts
                       that the finder reports for the cases' windows
saturations            CANDIDATES, a region score, SAMPLE_CYCLES and a column's run count need
                       65,535 events or a column of 63 runs
row ceiling            row numbers held at 1022 need a frame of more than 1,023 lines
sampler corners        the projection clamps, 13 reciprocal table segments, the planner's issue
                       stall and its region choice at block column 31 need positions, W values
                       and fetches that the cases do not produce
=====================  ===========================================================================

7  Gate-level simulations
=========================

Two checks simulate the chip's gate-level netlist in Icarus Verilog, which
keeps X and Z, with the kit's cell, pad and SRAM models (the SRAMs built
with ``FUNCTIONAL``). The sign-off command neither traces scan chains nor
runs a four-state simulation, so both checks are the project's own. By
default they read the flow's final netlist ``6_final.v`` and its chain
order file ``cardston.chains``. The make variables ``SIM_NETLIST`` and
``SIM_CHAINS`` name other files.

The kit's flop models change Q in zero time, and Icarus clocks a flop
behind a deeper clock buffer some delta cycles after the flop before it,
which has by then passed on its new value. Both checks therefore wrap every
kit flop in a model that delays Q by 100 ps, built under ``build/sims``
from a renamed copy of the kit's models. With the kit's models used
directly, every chain of the small scan case below came out one or two
shifts short.

7.1  Scan shift
---------------

The check holds ``test_mode`` and ``scan_en`` high and ``rst_n`` inactive,
runs ``clk`` at 10 ns and shifts a pseudo-random sequence, different for
each chain, into every ``scan_in``. Four ``clk`` cycles with ``scan_en``
low come first and clear the rotation counter. Each bit is then held for
four ``clk`` cycles and changed in the low phase after its group's pulse,
group 0 first. Flops start at X and are not reset, so a known value at the
end of a chain can only have come from its ``scan_in``. Every chain is
shifted 64 times more than the longest chain holds. A chain's length counts
its flops only, because a lockup latch adds no shift.

The chain order file opens each chain with a header line that gives its
pads, group, length and lockup count, followed by one line for each
element in shift order (chain, group, position, ``flop`` or ``lockup``,
instance). The scan stage writes it, and the hand-off copy is the same
file.

::

    chain 1 group 0 scan_in u_pad_scan_in_1 scan_out u_pad_scan_out_1 length 1379 lockups 1
    1 0 0 flop u_core.u_locator.u_regions.regions[7].score[15]$_DFF_PN0_

With ``--no-simulation`` the check compares the file with the netlist and
stops before the simulation. The hand-off load check runs it that way.

The check fails on any of the faults below.

==============  ==============================================================
Item            Fault
==============  ==============================================================
Chain file      a line that cannot be read, a chain outside 0 to 7 or missing,
                a group other than chain/2, positions other than 0 to n-1, an
                instance that is not in the netlist, a flop that is not a scan
                flop, a lockup that is not a latch
Chain header    a chain without exactly one header line, a header whose group,
                length (flops) or lockup count differs from the chain's lines,
                a ``scan_in`` pad that is not the input pad of that chain's
                port or does not reach the first element through buffers and
                delay cells, a ``scan_out`` pad that is not the output pad of
                that chain's port or has the last element more than eight
                logic levels back
Coverage        a scan flop (``sg13g2_sdf*``) that is in no chain and not on a
                ``# excluded INSTANCE reason`` line
Output          ``scan_out`` X, Z or different from the bit that entered
                ``scan_in`` one chain length earlier, from the chain's length on
Order           in the last 32 shifts, an element that does not hold the bits
                that its position gives (a lockup latch shows the flop before it)
==============  ==============================================================

On an output fault the check reports the length at which ``scan_out`` does
repeat ``scan_in``, and on an order fault the position whose bits the
element holds.

7.2  Reset
----------

The check drives every input to a known value, with ``test_mode`` and
``scan_en`` low, runs ``clk``, ``pix_clk`` and ``ring_clk`` at 8.695, 20
and 100 ns, and holds ``rst_n`` low for the specification's minimum of
100 ns. Flops and memories start at X. The outputs are read at every
``clk`` edge from 1,000 ns after the release (ten ``ring_clk`` cycles) for
400 ns, and the flops are read at the end. The check fails on any of the
faults below.

==============  ==============================================================
Item            Fault
==============  ==============================================================
Outputs         any output except ``res_data`` X or Z at a read
Flops           X or Z in a flop whose reset or set pin is driven by a net
                that is not tied
==============  ==============================================================

Flops with tied reset pins are counted but not read. An X flop whose D
input has memory read data in its fan-in is listed as a note and not as a
fault, because a memory's read data is unknown until its first read in
the kit's model and such a register holds data, not control.

7.3  Targets
------------

The checks are run by the make targets below.

===========================  ===================================================
Target                       Runs
===========================  ===================================================
``scan-shift-sim``           the scan shift check on ``SIM_NETLIST`` and
                             ``SIM_CHAINS``
``reset-x-sim``              the reset check on ``SIM_NETLIST``
``scan-shift-sim-placed``    the scan shift check on a netlist written from the
                             placed database, with the flow's chain file
``reset-x-sim-placed``       the reset check on the same netlist
``scan-shift-sim-case``      the scan shift check on a small netlist of eight
                             chains (37 scan flops, two lockup latches, one
                             excluded flop, six-level clock trees)
``reset-x-sim-case``         the reset check on a small netlist that passes
``scan-shift-sim-bad``       five bad chain files, each of which must fail with
                             the fault that it names
``reset-x-sim-bad``          a small netlist with ``res_valid`` unreset and a
                             flop whose reset is blocked, which must fail on both
===========================  ===================================================

7.4  Results
------------

The runs below were made at commit d8f80b0 on one thread. The placed
database is the first one with scan chains (11,424 scan flops, three lockup
latches), written before the soft resets were masked in test modes.

==================================  =======================================  ======
Run                                 Result                                   Time
==================================  =======================================  ======
``scan-shift-sim-case``             pass                                     0.3 s
``scan-shift-sim-bad``              each of the four files fails with its    1.3 s
                                    fault
``scan-shift-sim-placed``           chains 0, 3, 4, 5 and 6 pass, chains 1,  104 s
                                    2 and 7 fail
``scan-shift-sim``                  all eight chains pass on a copy of the   84 s
                                    placed netlist with both soft resets
                                    tied low
``reset-x-sim-case``                pass                                     0.3 s
``reset-x-sim-bad``                 fails on ``res_valid``, ``res_last``     0.3 s
                                    and the blocked flop
``reset-x-sim`` on ``1_synth.v``    424 of 11,428 flops X, outputs known     16 s
``reset-x-sim-placed``              424 of 11,427 flops X, outputs known     17 s
==================================  =======================================  ======

The three chains of the placed netlist fail because the soft reset
register, itself a scan flop, drives the reset pins of the core, pixel and
result reset synchronizers, whose flops are in those chains. Shifted data
clears them, so every element behind them holds no bit of ``scan_in``::

    FAIL chain 2: position 197 (u_core.u_clock_control.u_core_reset.u_stage_1) holds no bit of scan_in[2]
    FAIL chain 7: scan_out[7] does not repeat scan_in[7] at any length (first difference after 1502 shifts)

Commit 06506a4 masks the soft resets in test modes. The flow has not been
run since, so a copy of the placed netlist with both soft reset inputs of
the request gates tied low stands in for it, and passes.

The 424 X flops are the ``some_one`` and ``some_zero`` registers of the 12
BIST collars (296) and ``read_word0`` and ``read_word1`` of the codeword
reader's assembly stage (128). Each loads its memory's read data in every
cycle without an enable, and no memory is read after reset, so each is
marked as fed by memory read data. They are data registers, which the
check lists as a note, and ``reset-x-sim`` on ``1_synth.v`` then passes
(19 s).

Neither check has run on ``6_final.v``, which the flow has not written
yet, and ``make signoff`` does not call them yet.

7.5  Sign-off gate-level check
------------------------------

The sign-off command's own gate-level check (``signoff run
signoff/cardston.toml --only gatesim -j 4``) was run at commit 0b36f4f
on ``1_synth.v`` from ``make flow-synth``. It builds the netlist as one
flat module with the project's SRAM model and runs every bench run from
three random starts and from all ones. The final netlist does not exist
yet, so its half of the check could not run and the check as a whole
reports an error. The results are below.

=============================  ================================  ========
Netlist                        Result                            Time
=============================  ================================  ========
``1_synth.v``                  all nine runs pass from seed1,    42 min
                               seed2, seed3 and ones
final netlist                  not run (no ``6_final.odb``)      none
=============================  ================================  ========

Most of the 42 minutes went into the compiler. The bist_fault runs took
2.6 to 3.4 s of CPU time each and the ring runs 22 to 23 s. The model
took the fault at ``cardston_tb.dut.u_u_core.u_grid1.u_macro.u_array``
and FAIL read 0x200 from every start. The ring run with the same fault,
made by hand from an earlier build of the same netlist (seed 1, random
start), failed with the same 7 mismatches as on the RTL.

8  Not covered
==============

A memory fault is shown from the pads only through the SRAM model's
stuck bits, one word and one bit in each of two memories. The bench
places a stuck-at 1 in TILE2, which is found in M1, and a stuck-at 0 in
GRID1, which is found in M2. Transition, address decoder and coupling
faults are not modelled. The diagnostic test shows that each collar and
the result registers can report a failing memory. The soft resets are tested at
the shortest pulse that the host can make with two ring frames (5.6 us),
which is longer than their minimum lengths. The minimum lengths (eight
``clk`` cycles for the core soft reset, 40 ns for the pixel soft reset)
are tested in the clock control unit bench, with a result port behind
its resets. The scan chain check is
trivial before scan insertion and was not run on a netlist. The capture
check of capture_power sees nothing on the RTL, so the bench and the
mutant check pass it with or without capture pulses. It was seen to fail
only on the placed netlist (section 5.3).
