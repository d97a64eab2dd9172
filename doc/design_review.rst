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
