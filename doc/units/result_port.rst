..  ===========================================================================
..  result_port.rst   Result port: clock crossing and pad outputs
..  ===========================================================================

============
Result port
============

1  Design
=========

The result port (``result_port``, ring node 0x08) sends the corrected
data codewords that the Reed-Solomon decoder passes on, one byte per
cycle of ``res_clk``. The bytes cross from ``clk`` to the result side of
the unit through a FIFO of eight entries.

The unit makes its own result clock beside the east pads from
``clk_group[3]``. A divide-by-two register toggles on every rising edge of
``clk`` and drives the ``res_clk`` output. A ``clock_gate`` enabled by that
register passes every second pulse of ``clk``, the one at which ``res_clk``
falls. This half-rate gated clock is the result clock (``res_div`` in the
constraints), and it clocks every register of the result side on its
rising edge. ``res_data``, ``res_valid`` and ``res_last`` therefore change
just after the falling edge of ``res_clk``, and the host samples them on
the rising edge, one ``clk`` period (8.7 ns) later. The divider, the gate
and the output registers are leaves of the same group tree, so the data
and ``res_clk`` leave the core within that group's skew and no multicycle
path is needed.

In test modes the gate's test enable (``test_mode``) holds it open, so
the result side shifts and captures with group 3, and the divider is held
low, so ``res_clk`` does not toggle.

2  Ports
========

Besides the common unit ports (specification section 4.1) and the
result stream (section 4.6), the unit has the ports below. ``scan_en``
is not used because the unit has no clock gate of its own.

==================  =====  ======  ===================================================
Port                Dir    Width   Meaning
==================  =====  ======  ===================================================
``test_mode``       in     1       holds the divider low and the result gate open
``result_rst_n``    in     1       reset of the result side, released on ``clk``
``res_clk``         out    1       divide-by-two register, to the pad
``res_data``        out    8       byte, changes on the falling edge
``res_valid``       out    1       ``res_data`` holds a byte for this rising edge
``res_last``        out    1       last byte of a symbol
``res_ready``       in     1       host accepts bytes, asynchronous
==================  =====  ======  ===================================================

3  Pad protocol
===============

A byte is taken by the host at every rising edge of ``res_clk`` at which
``res_valid`` is high, whatever the level of ``res_ready``. Each byte is
presented for exactly one ``res_clk`` cycle, and no byte is repeated or
skipped. ``res_last`` marks the last byte of a symbol, the one that came
with ``result_last``.

``res_ready`` is asynchronous and passes a two-stage synchronizer on the
result clock, whose edges fall with those of ``res_clk``. A byte is read
from the FIFO at a result clock edge only while the synchronized
``res_ready`` is high. If the first rising edge of ``res_clk`` after
``res_ready`` falls is edge 1, bytes can still be sent at edges 1, 2 and
3, and at edge 4 if the synchronizer's first stage misses the falling
edge after edge 1. ``res_valid`` is low at every rising edge from edge 5
on, for as long as ``res_ready`` stays low, so the port stops within four
``res_clk`` cycles. The host must therefore have room for four bytes
after it lowers ``res_ready``. After ``res_ready`` rises, bytes resume
within four rising edges.

With ``res_ready`` high and the decoder offering a byte every cycle,
the port sends one byte at every rising edge of ``res_clk`` (57.5
Mbyte/s).

4  Clock crossing
=================

The result clock is derived from ``clk``, and its registers are timed
against ``clk`` by the constraints, but the crossing keeps an
asynchronous FIFO with 4-bit Gray-coded pointers, so that its protocol
does not depend on the phase of the divider after a reset. The write
pointer passes a two-stage synchronizer and one more register on the
result clock. The read
pointer passes a two-stage synchronizer on ``clk``. An entry is written
in the ``clk`` cycle before its pointer changes and is read at least two
result clock cycles later.

The depth follows from the pointer round trip. A byte written at a
``clk`` edge becomes readable at the third or fourth result clock edge
after it, and an entry freed by a read reaches the write
side after two or three ``clk`` cycles. The loop is therefore about five
result clock cycles, so eight entries keep the sustained rate of section
3 with margin, while four would not.

5  Resets
=========

The core side is cleared by ``rst_n``, the result side (read pointer,
output registers, FIFO entries) by ``result_rst_n``. Each side keeps an
alive flag that is set in the first cycle after its reset and passes a
synchronizer to the other side. While a side does not see the other one
alive, it holds its own pointer at zero. The write side then keeps
``result_ready`` low, and the read side keeps ``res_valid`` low. Either
reset alone thus empties the FIFO, and no port accepts a transfer while
the logic behind it is in reset.

The write pointer's extra register on the result side makes sure that a
pointer cut to zero by ``rst_n`` is used only after the read side has
seen the core side leave. The FIFO entries are cleared by
``result_rst_n`` and not by ``rst_n``, so that a core reset alone never
changes a byte that the read side may still send before it sees that
reset.

The effects of each reset are listed below.

=========================  ============================================================
Reset                      Effect
=========================  ============================================================
``rst_n`` alone            ``result_ready`` low at once. Up to three bytes taken before
                           the reset may still leave, in order, within three result
                           clock cycles. The other bytes in the FIFO are dropped.
``result_rst_n`` alone     ``res_valid`` low at once. ``result_ready`` falls within three
                           ``clk`` cycles, and bytes taken in that time are dropped
                           with the FIFO contents.
both                       every register cleared, FIFO empty
=========================  ============================================================

Each reset must be held for at least four result clock cycles (eight
``clk`` cycles, the minimum length of the core soft reset), so that the
other side's synchronizer samples the alive flag low. After both resets
have ended, ``result_ready`` rises within six ``clk`` cycles. A byte offered in the first cycle after
``rst_n`` ends is taken as soon as ``result_ready`` rises.

BYTES_SENT and SYMBOLS_SENT count from the read pointer as the core side
sees it, and they may miss a byte sent in the three cycles around a
reset of the result side alone.

6  Verification
===============

The unit bench (``make unit-result_port``) drives the result stream
with random gaps in ``clk`` and a host model on ``res_clk``, with the
result clock divided from ``clk`` as on the chip. Every byte carries its
stream index, so each received byte is matched to the one byte sent
with it. It runs with four seeds, and its checks and results are listed
below.

=====================  ==============================================================
Check                  Result (seeds 1 to 4)
=====================  ==============================================================
sustained rate         400 bytes in 400 ``res_clk`` cycles with ``res_ready`` high
``res_ready`` stalls   pass, about 15,000 bytes at random stalls, none lost or
                       repeated, at most 2 bytes after a fall (limit: none at edge 4)
output timing          pass, outputs change only while ``res_clk`` is low
registers              pass, BYTES_SENT and SYMBOLS_SENT equal the host's counts and
                       clear on write, STATUS as expected when idle
resets                 pass, each reset alone and both, 12 runs at random points and
                       minimum length, no repeated or foreign byte, ``result_ready``
                       low in reset
=====================  ==============================================================

The bench was seen to fail on two broken copies: with two more register
stages after the ``res_ready`` synchronizer it reported bytes at the
fourth rising edge after ``res_ready`` fell, and with the FIFO entries
cleared by ``rst_n`` it reported a byte that was never sent after a core
reset. Zero-delay simulation never makes a synchronizer miss an edge,
so the three-byte case of section 3 was not seen. Gate-level and timed
simulation were not run.

Synthesis with the slow corner library (1.08 V, 125 C) gives 772 cells
(15,494 um2), of which 194 are flops. The two 32-bit counters take
about half. The worst register-to-register slack at 8.695 ns in
OpenSTA, ideal clocks and no wires, is 1.55 ns.
