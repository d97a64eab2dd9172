..  ===========================================================================
..  input_unit.rst   Input unit: pixel capture, FIFO, line buffers
..  ===========================================================================

==========
Input unit
==========

1  Design
=========

The input unit (``input_unit``, ring node 0x02) takes the sensor's 10-bit
pixels on the pixel clock, carries them into the core clock through an
asynchronous FIFO and hands them on in one of two forms. In location mode
it keeps the two previous pixel rows in the line buffers LB0 and LB1 and
presents a 3 x 3 window around every interior pixel to the texture
locator. In window mode it truncates each pixel to 8 bits and streams it
to the finder with its window coordinates. The mode is a register that
takes effect at the next frame start.

The unit is built from four modules.

=========================  ===========  ================================================
Module                     Clock        Contents
=========================  ===========  ================================================
``pixel_capture``          pixel        input registers, frame and line edges, FIFO entries
``pixel_fifo``             both         16-entry FIFO, Gray pointers, reset handshake
``input_line_buffer``      core         LB0 and LB1 schedule, 3 x 3 window assembly
``input_unit``             core         FIFO read, frame tracking, streams, registers
=========================  ===========  ================================================

2  Ports
========

Besides the common unit ports of the specification (section 4.1) and the
functional ports of LB0 and LB1 (section 4.2, ``lb0_*`` and ``lb1_*``),
the unit has the ports below. ``test_mode`` is needed because the unit
holds its own reset synchronizers, which are bypassed in test modes like
those of the clock and reset control.

=========================  =====  ======  ================================================
Port                       Dir    Width   Meaning
=========================  =====  ======  ================================================
``pixel_clock``            in     1       inverted ``pix_clk`` (functional modes)
``pixel_rst_n``            in     1       pixel domain reset, includes the pixel soft reset
``test_mode``              in     1       bypass the unit's reset synchronizers
``pix_data``               in     10      sensor pixel
``pix_fval``               in     1       sensor frame valid
``pix_lval``               in     1       sensor line valid
``window_*``               both           finder stream, specification section 4.7
``locator_*``              out            texture locator window, section 7
=========================  =====  ======  ================================================

3  Pixel capture and FIFO
=========================

3.1  Capture
------------

``pix_data``, ``pix_fval`` and ``pix_lval`` are registered on the rising
edge of ``pixel_clock``, which is the falling edge of ``pix_clk``, and
registered once more to find edges. A cycle is a pixel when both
``pix_fval`` and ``pix_lval`` are high. A frame start is a rising edge of
``pix_fval`` seen while the write side is running (section 6). Only
frames that start this way are written into the FIFO, so after a reset,
an overflow or a frame without a start the write side waits for the next
rising edge of ``pix_fval``.

3.2  FIFO entries
-----------------

The FIFO holds 16 entries of 14 bits. An entry is either a pixel or a
marker, in the format below. A line end is written when a pixel is
followed by a cycle that is not a pixel. A frame end is written when
``pix_fval`` falls, in the same marker as the line end if ``pix_lval``
was still high.

======  ==============================  ==============================
Bits    Pixel entry (bit 13 low)        Marker entry (bit 13 high)
======  ==============================  ==============================
13      0                               1
12      first pixel of the frame        frame end
11      first pixel of a line           line end
10      entries were lost before it     entries were lost before it
9:0     pixel value                     zero
======  ==============================  ==============================

The FIFO pointers are 5 bits, Gray-coded, and each crosses to the other
clock through five ``synchronizer`` instances. The write side compares
its pointer with the synchronized read pointer for full, and the read
side compares with the synchronized write pointer for empty. The storage
is 16 registers in the pixel domain, each on its own ``clock_gate``, and
the read side selects one with its pointer.

3.3  Overflow
-------------

An entry that meets a full FIFO is lost. The write side then stops
writing until the next frame start, and bit 10 is set in the first entry
written after that, which increments FIFO_OVERFLOWS when it is read. The
frame that overflowed is ended early at the core side (section 4.4).
The write side forms at most one entry, pixel or marker, in each pixel
clock cycle, and the read side takes one every two ``clk`` cycles
(section 4.1). With ``pix_clk`` at most half of ``clk`` the FIFO
therefore cannot fill, whatever the line lengths and the blanking, and
an overflow means that the clocks are outside the specification.

4  Core side
============

4.1  Reading the FIFO
---------------------

The read side takes an entry when the FIFO is not empty, at most once
every two ``clk`` cycles, for markers as for pixels. This is the
specification's limit on the pixel rate: the core accepts an entry every
second cycle, 57.5 MHz at 115 MHz, which is above the sensor's 50 MHz.
Lines one blank cycle apart are therefore taken at the full rate. A
first pixel that ends an open frame (section 4.2, case 2) is held for
two more cycles.

Each entry is handled in the cycle after it is read. Pixels are numbered
by column x from 0 at the first pixel of a line and by row y from 0 at
the first line of a frame. A line holds at most 1280 pixels. Pixels from
column 1280 on are read from the FIFO and discarded, and the line is
counted once in LONG_LINES. The line count stops at 1023, so rows
beyond 1022 are all numbered 1022. The sensor's 960 rows are well inside
this.

4.2  Frames
-----------

At the first pixel of a frame the unit latches CONTROL.mode and
EXPECTED_LINES for the whole frame. A frame ends in one of four ways.

1. A frame end marker. The frame is early if it had fewer lines than the
   latched EXPECTED_LINES.
2. The first pixel of a new frame while a frame is open. The open frame
   is ended, always early, one cycle before the new frame starts, so a
   frame end and a frame start are never presented in the same cycle.
3. A pixel soft reset or core soft reset, which resets the FIFO read side
   while a frame is open (section 6). The frame is ended early.
4. An overflow, which leads to case 2 at the next frame.

Every end increments FRAME_COUNT, and an early end also EARLY_FRAMES. A
line counts toward the frame if at least one of its pixels arrived. A
``pix_fval`` pulse without pixels is not a frame.

4.3  Location mode
------------------

LB0 holds row y - 1 and LB1 holds row y - 2 while row y arrives. A
32-bit word holds three pixels, pixel x in word x / 3 at bits
[10 (x mod 3) +: 10], so a 1280-pixel row fills words 0 to 426 and
bits 31:30 are never written. Each word of the new row moves the old word
of LB0 into LB1 and the new word into LB0. The accesses per word of three
pixels are these.

==================  ================================================  ==================
Pixel x mod 3       Access                                            Port
==================  ================================================  ==================
0                   read word x / 3 + 1 of LB0 and LB1 (prefetch)     both, read
2                   write the new word into LB0, the old LB0 word     both, write
                    into LB1
line end            if the line ended before x mod 3 = 2: the same    both, write
                    write, with LB0 masked to the pixels received
line end + 1        read word 0 of LB0 and LB1 for the next line      both, read
==================  ================================================  ==================

The first pixel of the next line can be read two cycles after the line
end, in the cycle in which word 0 leaves the memories. That pixel then
takes its rows above from the previous words, and the two window
entries are written again from word 0 in the next cycle, which never
holds a pixel. No window is changed by this, and the memory read data
drives only the word registers.

At each pixel the column of three pixels (x, y - 2), (x, y - 1), (x, y)
is shifted into the window. From x = 2 and y = 2 on, the window centred
on (x - 1, y - 1) is presented to the locator. The windows therefore
cover every centre with 1 <= x <= W - 2 and 1 <= y <= H - 2 of a W x H
frame, and the first and last rows and columns are never centres. After
each line from y = 2 on, a line end follows the last window.

A line that is longer than the line before it reads line-buffer words
that the shorter line did not write, so its windows beyond that point
contain older pixels. The reference model keeps the same buffer contents
and shows the same windows.

4.4  Window mode
----------------

At the first pixel of a window-mode frame the unit samples
``window_armed``. If it is high the frame is sent, and otherwise the
frame is dropped and counted in DROPPED_WINDOWS. Every pixel of a sent
frame with x < 128 and y < 128 is sent as ``window_pixel`` = pixel[9:2]
with ``window_x`` = x and ``window_y`` = y. The first pixel carries
``window_frame_start``. ``window_frame_end`` is a one-cycle pulse after
the last pixel whenever a sent frame ends, early or not.
``window_pixel_valid`` is high for one cycle at most every two cycles.

5  Pixel interval
=================

MAX_PIXEL_INTERVAL holds the largest number of ``clk`` cycles between
the reading of one pixel and the reading of the next pixel of the same
line (from the second pixel of a line on, with no marker between them)
since the register was last written. It saturates at 255. When the
FIFO is never empty inside a line the value is exactly 2, which is the
specification's limit. With a slower pixel clock it shows the sensor's
own interval (2 or 3 at 50 MHz), and a late resolution of a synchronizer
can add one cycle to one interval. The limit is therefore measured with
``pix_clk`` at 57.5 MHz, half the core rate, where the FIFO keeps up
exactly with the sensor.

6  Resets
=========

The unit has two reset inputs. ``pixel_rst_n`` is the pixel domain reset
from the clock and reset control and already includes the pixel soft
reset. ``rst_n`` is the core reset and includes the core soft reset.
Either one clears both sides of the FIFO, which avoids the fault in which
a side that kept its pointer sees more entries than the FIFO holds.

=====================  =================================================  ===================
Reset                  Clears                                             Minimum length
=====================  =================================================  ===================
``pixel_rst_n``        capture, FIFO write side, FIFO read side           1 pixel clock cycle
``rst_n``              everything, including registers and counters       1 core clock cycle
=====================  =================================================  ===================

The AND of both resets is asserted asynchronously on each side and
released through each side's own ``reset_synchronizer`` (two stages).
Every register it clears is cleared asynchronously, so one cycle of the
reset's own clock is enough, and there is no pipeline that needs clock
edges to empty. After release each side stays idle until the other
side's release has come back through a ``synchronizer``. The read side
then runs. The write side then waits for the next frame start. After
the later of the two releases the write side takes a frame start at the
earliest four ``pixel_clock`` cycles later, and the read side runs at
most two ``pixel_clock`` cycles plus four ``clk`` cycles later.

While a side is in reset or waiting, it accepts nothing: the write side
discards the sensor bus and the read side reads no entry. A pixel soft
reset leaves the registers, counters and line buffers alone. If a frame
is open at the core side when the read side is reset, the frame is ended
early (section 4.2), so the locator and finder always see a frame end.
In test modes ``test_mode`` bypasses both reset synchronizers and the
AND of both resets drives each side directly.

7  Texture locator window
=========================

The window to the texture locator is the interface below. At most one
event (a window, a line end, a frame start or a frame end) is presented
every two cycles, except that a line end and a frame end share a cycle
when a frame ends during a line. There is no ready signal. The locator
must take every event.

==========================  =====  ======  ==================================================
Port                        Dir    Width   Meaning
==========================  =====  ======  ==================================================
``locator_window_valid``    out    1       a 3 x 3 window this cycle
``locator_window``          out    90      pixel (row r, column c) at [10 (3r + c) +: 10]
``locator_x``               out    11      centre column, with valid
``locator_y``               out    10      centre row, with valid or line end
``locator_line_end``        out    1       after the last window of centre row ``locator_y``
``locator_frame_start``     out    1       a location frame starts
``locator_frame_end``       out    1       the location frame ends
``locator_frame_early``     out    1       with frame end, the frame ended early
==========================  =====  ======  ==================================================

Row 0 and column 0 of the window are the top left pixel. Frame start and
frame end are given only for location-mode frames.

8  Verification
===============

The reference model is ``model/input_unit.py``. For a sequence of
frames, modes and ``window_armed`` values it gives the locator events,
the finder stream and the counters. The unit bench in
``tests/unit/input_unit`` (``make unit-input_unit``) drives the sensor bus
of the RTL from a step script, with the PDK's SRAM models behind LB0 and
LB1, and runs in Verilator (the same runs also pass in Icarus). After
every frame it compares each event of both
streams, their spacing and every register with the model. In a frame hit
by a reset or an overflow the events must be a prefix of the model's
events for the whole frame, followed by the early frame end. ``clk``
runs at 8.696 ns so that its half period is a whole number of
picoseconds. The runs and their results are listed below.

==========  ==================================================================  =======
Run         Checks                                                              Result
==========  ==================================================================  =======
main        ``pix_clk`` at 50 MHz. Location frames 40 and 37 pixels wide, an    pass
            early end with a cut last line, 1290-pixel lines (LONG_LINES),
            lines longer than the line before, window frames armed, not armed
            and larger than 128 x 128, a pixel soft reset of one pixel clock
            cycle in a window frame and in a location frame, and a core soft
            reset of one ``clk`` cycle in a location frame, each followed by a
            clean frame that must match the model exactly
interval    ``pix_clk`` at 57.5 MHz (17.392 ns), 256 x 8 frames with four and   pass, 2
            one blanking cycles. MAX_PIXEL_INTERVAL must be exactly 2
overflow    ``clk`` at 25 MHz for one frame. The overflow is counted once, the  pass
            open frame is ended early at the next frame start, and that frame
            matches the model
limit       ``pix_clk`` at 57.5 MHz, one blanking cycle between lines and four  pass
            between the frame edges and the lines. Location frames of 40
            lines of 64 pixels, of 600 lines of one, of two and of one to
            three pixels, and of six 1280-pixel lines, then armed window
            frames of 40 x 64 pixels and of 600 lines of one or two pixels.
            Every frame must match the model, with FIFO_OVERFLOWS 0
short       ``pix_clk`` at 50 MHz with the blanking of limit. Location frames   pass
            of 600 lines of one and of two pixels and an armed window frame
            of 600 lines of one or two pixels
==========  ==================================================================  =======

The bench was seen to fail, in Icarus with all five runs, on each of
the broken copies below, built in the build folder from the RTL with one
change.

=================================================  ==========================================
Change                                             Failure seen
=================================================  ==========================================
read side reset by ``rst_n`` only (the pointer     window stream after the pixel soft reset
is kept through a pixel soft reset)                differs from the model
LB1 written from the prefetched word               first window differs
first pixel's rows above not written again         interval and limit runs, first window of
from word 0                                        a line
one cycle of hold-off after each marker            limit and short runs, FIFO overflow, frame
                                                   left open
write side running from its own reset release,     main run, frames after the pixel soft
without the handshake                              reset in the window frame
early rule uses <= instead of <                    frame end flagged early, EARLY_FRAMES
frame end and restart one cycle apart              spacing check in the overflow run
interval counter started at 0                      MAX_PIXEL_INTERVAL reads 1
=================================================  ==========================================

Synthesis with Yosys and the slow (1.08 V, 125 C) library, followed by
fanout repair in OpenROAD without placement and an OpenSTA check at
8.695 ns (the pixel clock at 20 ns), gives the figures below. Wires,
placement, scan flops and on-chip variation are not included, so they
are estimates. The worst ``clk`` path runs from the read side's release
through the entry decode to the line-buffer word registers. Its figure
depends on how that decode is mapped, and small RTL changes that add no
gate level to the design's longest path have moved it by up to 1 ns.

===========================  =========
Figure                       Value
===========================  =========
Cells                        2,717
Area                         55,793 um2
Flip-flops                   746
Worst slack, ``clk``         1.87 ns
Worst slack, pixel clock     17.37 ns
===========================  =========

Not run: a full-size frame in this bench (the locator bench runs one
through the input unit), gate-level simulation, the ``test_mode`` bypass
of the reset synchronizers, and resets started in every cycle of a FIFO
transfer, which the top-level testbench covers.
