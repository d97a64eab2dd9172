..  ===========================================================================
..  integration.rst   Notes for board and system integration
..  ===========================================================================

==========================================
Cardston-BCR integration notes
==========================================

1  Supplies and pads
====================

The core runs from VDD at 1.2 V through six VDD and six VSS pads spread
over the four edges. The pad ring runs from IOVDD at 3.3 V through two
IOVDD and two IOVSS pads. Every signal pad is the kit's input pad or its
16 mA output pad, and every output is specified into 10 pF. The pad order
on each edge is given in the floorplan section.

2  Clocks
=========

The board must supply the clocks below. ``ring_clk`` must run without
gaps while the ring is in use, because the ring interface answers a
frame only after eight further ``ring_clk`` cycles.

==============  ============  ==========================================
Clock           Frequency     Note
==============  ============  ==========================================
``clk``         115 MHz       100 MHz in scan test modes
``pix_clk``     50 MHz        forwarded by the sensor, at most 57.5 MHz
``ring_clk``    10 MHz        asynchronous to ``clk``
==============  ============  ==========================================

``res_clk`` is ``clk`` divided by two and forwarded with the result bus.
The host samples ``res_data``, ``res_valid`` and ``res_last`` on its
rising edge.

3  Reset
========

``rst_n`` is asynchronous and must be held low for at least 100 ns. Each
clock domain releases it on the second edge of its own clock, so
``clk``, ``pix_clk`` and ``ring_clk`` should run during the release. Two
soft resets, one for the pixel capture and one for the core pipeline, are
ring registers of node 0x00. The host holds each for at least one ring
frame.

4  Operating sequence
=====================

A symbol is read in the sequence below. Register names and addresses are
given in the interface document.

1. After reset, read CHIP_ID over the ring and set the locator
   thresholds and the input unit's frame size.
2. Send a full frame in location mode and read the region table.
3. Program the sensor to send one region as a window, switch the input
   unit to window mode and arm the finder.
4. After the window frame, read the finder's results, correct them if
   needed, and write the four corners and the module count to the
   sampler. Start the sampler.
5. Write the symbol's settings to the codeword reader (symbology, size,
   mask and block table) and start its grid buffer. Release the window
   when the sampler has finished.
6. Take the corrected data codewords from the result port. The decoder's
   status registers flag any block that could not be corrected.

The host may start the next symbol's sampling and write its settings
while the previous symbol is still being decoded, because the settings
are kept for each grid buffer.

5  Limits of use
================

Symbols of up to 64 x 64 modules are sampled. The decoder corrects
blocks with up to 32 check codewords, so QR symbols up to version 11 and
Data Matrix symbols up to 26 x 26 are corrected. A larger Data Matrix
symbol has more check codewords per block, and its blocks are passed
through unchanged and flagged as uncorrectable.

6  Test
=======

With ``test_mode`` high, ``clk`` carries the 100 MHz test clock and the
eight scan chains shift in four staggered groups while ``scan_en`` is
high. ``scan_out`` is low outside test mode. Memory BIST is started over
the ring from node 0x01 and tests all 12 SRAMs through their BIST ports.
The units that own a memory must be idle while it is tested.
