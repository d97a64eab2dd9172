..  ===========================================================================
..  design_review.rst   Review findings against the plan
..  ===========================================================================

==========================================
Cardston-BCR design review
==========================================

1  Findings
===========

The plan was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below was shown with a failing case
and the plan was changed. The last column names the test or run that
covers it. Runs are those of the top-level testbench (``+test=NAME``)
and of the unit benches (``make unit-NAME``).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two lanes that split a module row by column parity take 29 cycles
       for a 57-module row, so 57 x 29 = 1,653 issue cycles exceed the
       1,650-cycle limit before setup and pipeline.
     - serious
     - Modules are issued in raster order to lane k mod LANES. The
       coefficients are double-buffered so setup overlaps the previous
       symbol. ``sample_cycles`` counts from the first issue to the last
       grid write.
     - ``+test=workload`` (FIGURE sample_cycles, held to 1,650 by the
       specification's goal)
   * - 2
     - A shared 16 x 2 region holds two pixel rows. At 30 degrees the
       lanes' neighbourhoods span three rows in the same banks, so every
       cycle needs two fetches.
     - serious
     - A tile word is a 4 x 2 block in bank {y[1], x[2]}, so one fetch
       returns an 8 x 4 region from any block boundary. The grid is
       walked along the symbol axis nearer the image x axis.
     - ``+test=sampler`` at 0, 30 and 45 degrees, and
       ``make unit-perspective_sampler``, against the model with cycle
       counts
   * - 3
     - Chien search during read-out alters bytes with false roots of a
       degree-14 locator before the root shortfall is known.
     - serious
     - Chien search and Forney's algorithm run over all positions first.
       The block is read out only when the root count equals the locator
       degree, otherwise it is flagged and sent unchanged.
     - ``+test=decoder`` (QR and Data Matrix blocks with t + 1 and more
       errors) and ``make unit-rs_decoder``
   * - 4
     - A 400 LSB edge gives a Sobel magnitude of 1,600, so one edge pixel
       saturates an 8-bit bin and a thin line reads like a code.
     - serious
     - Each pixel adds a weight of 0 to 3 from two magnitude thresholds,
       so a bin is at most 192.
     - ``+test=workload`` location frames and
       ``make unit-texture_locator``, a high-contrast line beside a code
       where only the code is a candidate
   * - 5
     - ``scan_en`` held by case analysis in every mode leaves its path to
       every scan enable and group gate untimed.
     - serious
     - ``scan_en`` is free and timed in capture mode with the budget of
       the other ports.
     - sign-off timing in capture mode, and the early run in CI
   * - 6
     - A pixel soft reset that zeroes only the write pointer leaves the
       read side 27 entries ahead in a 16-entry FIFO.
     - serious
     - Either soft reset clears both FIFO sides through their own reset
       synchronizers, with a release handshake. The write side restarts
       at the next frame start.
     - ``+test=reset_soft`` and ``make unit-input_unit``, soft resets in
       mid-frame followed by a clean frame
   * - 7
     - Lanes that write byte-masked partial words need 9 writes in 8
       cycles at three lanes and 16 at four, on one port.
     - moderate
     - One 64-bit gather register is filled by all lanes in walk order
       and written at most once a cycle.
     - ``make unit-perspective_sampler`` at LANES of 1, 3 and 4
   * - 8
     - HIST is cleared only when a cell row is scored, so a frame after
       an early frame end adds stale sums.
     - moderate
     - The first pixel row of each cell row writes without reading.
     - ``+test=pixel_rate`` and ``make unit-texture_locator``, an early
       frame end followed by a full frame
   * - 9
     - The first floorplan table did not fit its columns, had no halos,
       and put the clock root on a macro.
     - moderate
     - The table was redrawn at about 1,950 um from the LEF sizes with
       20 um pin-side halos and the clock root in the crossbar channel.
     - floorplan check in CI, first placement
   * - 10
     - A result divider balanced with the core registers puts the result
       registers near the 3.5 ns insertion cap, and the output pad adds
       4.1 ns.
     - moderate
     - The divider is clocked from the root, outside the balanced tree,
       and the result clock's insertion is measured at its output
       registers.
     - insertion-delay script after clock tree synthesis

2  Second review
================

A second review of the plan found the cases below. Each holds for the
plan and was fixed in the specification, the model and the RTL.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A symbol turned 90 degrees is walked column first, so the grid is
       stored transposed and the codeword reader reads it as rows.
     - serious
     - The grid is stored in walk order with a transpose bit for each
       buffer. The codeword reader and the host's grid window swap row
       and column when it is set.
     - ``+test=sampler`` at 60, 90 and 270 degrees, decoded to the
       result port, and ``make unit-perspective_sampler``
   * - 12
     - Modules (r, 56) and (r + 1, 0) issue together but lie far apart,
       so one shared region cannot serve both and each row takes 29
       cycles.
     - serious
     - Fetches are issued ahead of the lanes, a second region register
       holds the next row's first region, and a one-word buffer stands
       before the grid write port.
     - ``+test=workload`` (FIGURE sample_cycles) and
       ``make unit-perspective_sampler``
   * - 13
     - The next window from the sensor overwrites the tile store before
       the current symbol has been sampled.
     - serious
     - The host arms each window capture. The finder ignores and counts
       window frames while not armed, and arming takes effect only after
       the host has released the stored window and sampling has ended.
     - ``+test=sampler`` (a window frame during sampling is dropped) and
       ``make unit-finder`` arming case
   * - 14
     - Settings written for the next symbol change the decoding of the
       previous one while it waits for the host.
     - serious
     - One set of settings is kept for each grid buffer, latched when the
       host starts that symbol's decoding, and the field, first root and
       block lengths travel with each block.
     - ``+test=decoder`` settings overlap and
       ``make unit-codeword_reader``

3  Review of the second-pass revision
=====================================

The first full pass was routed and signed off in both variants, and the
specification was then revised: the result clock, the decoder's
iteration, the capture protocol, the clock distribution and the signal
layer check. The revision was reviewed before its RTL was changed. The
review got the requirements and the revised specification only and
worked each case below through them. Rows 15 to 17 were found in the
revised plan before the specification was written.

.. list-table:: Findings of the revision review
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Capture outputs timed at 10 ns: a chain end beside its pad reaches
       ``scan_out`` after about 9.0 ns (3.0 ns clock, 0.8 ns cells, 4.8 ns
       pad at 10 pF, 5% derate), and the next edge already shifts group
       0, so chains 0 and 1 are strobed inside the cycle with none of the
       tester's 40% margin left.
     - serious
     - Stuck-at capture with one 40 ns tester cycle on each side of the
       pulse, every port at 16 ns and 10 pF, the protocol written into
       the specification (clock, reset and test control, section 3.1).
     - sign-off timing in capture mode; the scan shift simulation runs
       the protocol through a capture and unloads every chain
   * - 16
     - The decoder iteration was to be reformulated only if its placed
       path missed by more than 5%. Placement read about -1 ns where the
       extracted route read -4.24 ns, since the path is about 22 cell
       levels (7.7 ns of 8.7 ns without wire), so a layout could pass at
       placement and fail six hours later.
     - serious
     - The iteration is reformulated now (Reed-Solomon decoder, section
       3.3): one multiply and one add a cycle, one iteration a cycle,
       latency unchanged.
     - ``make unit-rs_decoder``, bench ``locator_latency``, sign-off
       timing in func mode
   * - 17
     - A 400 um cluster for the old iteration (about 0.13 mm2 of cells)
       stands at about 80% density before tree and repair cells.
     - minor
     - Dropped with row 16, since the new elements only talk to their
       neighbours.
     - placement density picture of the decoder
   * - 18
     - ``res_clk`` declared as a plain divide-by-two rises with
       ``res_div`` at the same ``clk`` edge, while on the chip the gate
       passes the pulse at which ``res_clk`` falls. Timing then allows
       10.44 ns for the result bus in place of 1.745 ns, and checks hold
       against the launch edge.
     - serious
     - ``res_clk`` is generated from the divider's clock pin on edges 3,
       5 and 7 of ``clk``, one period after each ``res_div`` edge.
     - OpenSTA on the synthesized netlist with propagated clocks: +1.22
       ns on ``res_data[0]`` over one period; sign-off timing in func mode
   * - 19
     - The array theta_0 to theta_47 has no place for the 1 that c = 32
       puts at theta_48. One error 0x01 at p = 0 (every syndrome 1)
       gives Lambda = 1 and no root, and 23 of 24 random c = 32 blocks
       with errors were left uncorrected.
     - serious
     - theta_0 to theta_48, 49 entries like delta.
     - ``make unit-rs_decoder``, c = 32 blocks with 1 to 16 errors
   * - 20
     - The limits still timed capture at 10 ns, so the ports had 4 ns,
       while the specification gave 16 ns of a 40 ns cycle.
     - serious
     - The locked limits now time ``clk`` at 40 ns in capture mode.
     - ``signoff lock``, sign-off timing in capture mode
   * - 21
     - The rotation counter takes ``scan_en`` and sits on the root at
       about 1.3 ns, against about 3.0 ns for every other register, while
       capture mode holds every port register of ``scan_en`` within 0.3
       ns of the mean.
     - serious
     - A buffer chain ahead of the counter's clock pins brings it to the
       groups' mean arrival (1.51 to 3.05 ns on the tree database of the
       banded flow).
     - sign-off port skew in capture mode, ``make check-clocks``
   * - 22
     - The interface called the result outputs valid at most 6.7 ns after
       the falling edge, where the 6.7 ns output delay means valid at
       most 2.0 ns after it.
     - minor
     - The interface states 6.7 ns before the rising edge at the pins.
     - sign-off timing of the result outputs
   * - 23
     - A block with a parameter error and 17 <= c <= 32 leaves syndromes
       in the locator's entries, so a valid block ended at its 255th
       codeword gives Lambda = 0, every position tests as a root and the
       error count wraps.
     - minor
     - On a parameter error the array is loaded as for c = 0.
     - ``make unit-rs_decoder``, parameter-error blocks with valid
       codewords
   * - 24
     - The result divider was on ``clk_group[3]`` in one section and on
       the root in two others, and the clock check still counted the
       result registers from a falling edge.
     - minor
     - The divider is a leaf of group 3 in the result port everywhere;
       the clock check counts the result registers from the edge that the
       half-rate gate passes.
     - ``make check-clocks``
   * - 25
     - The ring-clock registers stand beside the south ring pads, in band
       0, while their test-mode multiplexer was wired to group 1.
     - minor
     - The flow gives each clock multiplexer the branch of the band that
       holds most of its registers, and a copy for every other band.
     - floorplan check (chains per group), shift-mode skew in ``make
       check-clocks``
   * - 26
     - The lockup latch wrapper used a transparent-high latch, while scan
       stitching places a transparent-low one.
     - minor
     - The wrapper names the cell that stitching places
       (sg13g2_dllrq_1).
     - scan shift simulation through every chain
   * - 27
     - The eight-cycle soft reset was explained by four result clock
       cycles during reset, but the divider is itself cleared by that
       reset, so the result clock stops.
     - minor
     - The minimum is derived from ``rst_n`` alone, which must let the
       read side clear its pointers (result port, section 5).
     - ``make unit-result_port`` and the clock control bench, resets of
       exactly eight cycles
   * - 28
     - ``res_clk`` stops low during every chip and core soft reset, which
       the interface did not say.
     - minor
     - Stated in the interface, section 3.
     - ``make unit-result_port`` test mode and reset runs
   * - 29
     - The result port bench lowered ``res_ready`` only at rising edges
       of ``res_clk``, so the three-byte stop case never ran.
     - minor
     - None needed: the bench already drives ``res_ready`` at random
       times unrelated to either clock, and its stall run reaches a byte
       at edge 3. The unit document now says so.
     - ``make unit-result_port`` stall run
   * - 30
     - The clock control synthesis and bench record predated the move of
       the divider.
     - minor
     - Synthesized and run again on the revised unit.
     - ``make unit-cardston_core``
   * - 31
     - The pixel soft reset had two minimum lengths, 40 ns and one pixel
       clock cycle.
     - minor
     - One pixel clock cycle in both units, since the reset asserts
       asynchronously and its synchronizer holds it two more edges.
     - ``make unit-input_unit`` soft reset of one pixel clock cycle

4  Findings of the routed revision
===================================

Sign-off timing of the routed revision (run C of the 25 December run
record on fanout and reset trees) showed two faults of the plan that no
placement or repair could remove. Both were fixed in the specification
and the RTL, and the table below gives each.

.. list-table:: Findings of the routed revision
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - In shift and capture the tester may change an input at the test
       clock's edge at the pin, and the registers beside the pixel, reset,
       ``res_ready`` and ``scan_in`` pads see that edge about 1.5 ns later
       at the fast corner. The hold delay that these inputs need took
       4 ns at the slow corner on the shared wire, so the functional
       budgets broke: ``pix_data`` setup -0.846 ns, ``rst_n`` recovery
       -1.731 ns, ``scan_in[6]`` -1.421 ns.
     - serious
     - Each of those inputs enters the core through a delay that only
       ``test_mode`` selects (interface, section 1).
     - sign-off timing in every mode; the scan shift simulation through
       the delayed scan inputs; the floorplan check's chain trace
   * - 33
     - A TILE memory's read data leaves its macro 6.83 ns after the clock
       at the slow corner and crossed the die to the sampler's region
       registers in the same 8.695 ns cycle, so 77 endpoints missed setup
       by up to 0.560 ns after routing and repair.
     - serious
     - Each bank's read data is registered beside the bank ahead of the
       crossbar, so the tile read takes three cycles (plan, section 4.3).
     - ``make unit-finder`` three-cycle latency and back-to-back reads;
       ``make unit-perspective_sampler``; sign-off timing
