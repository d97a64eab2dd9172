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
is not used, because the test enable of the unit's clock gate is
``test_mode``.

==================  =====  ======  ===================================================
Port                Dir    Width   Meaning
==================  =====  ======  ===================================================
``test_mode``       in     1       holds the divider low and the result gate open
``result_rst_n``    in     1       reset of the result side, released on ``clk_group[3]``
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
after it lowers ``res_ready``. Counted in the same way from its rise,
bytes waiting in the FIFO resume at edge 4 at the latest, or at edge 5
if the first stage misses.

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
result clock. The read pointer passes a two-stage synchronizer on
``clk``. An entry is written at the ``clk`` edge that moves the write
pointer past it, so it is stable before its pointer reaches the read
side.

The depth follows from the pointer round trip. The write pointer passes
the result side's three registers at the first three result clock edges
after the write, and the byte is read at the fourth (the fifth if a
synchronizer stage misses). It reaches the pad at the next rising edge
of ``res_clk``, 8 or 9 ``clk`` cycles after the write, depending on the
divider's phase. The read pointer reaches the write side at the second
``clk`` edge after the read, and the freed entry can be written at the
third. One entry thus serves a byte every 11 ``clk`` cycles at most,
which is 5.5 result clock cycles. Six entries would just keep the
sustained rate of section 3, so eight keep it with margin, while four
would not.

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
``rst_n`` alone            ``result_ready`` low at once. ``res_valid`` can still be high
                           at three rising edges of ``res_clk`` after the reset asserts
                           (four if a synchronizer stage misses), with bytes taken
                           before the reset, in order. The other bytes in the FIFO are
                           dropped.
``result_rst_n`` alone     ``res_valid`` and ``res_clk`` low at once, and the result
                           clock stops. ``result_ready`` falls at the second ``clk``
                           edge after the reset asserts (the third if a stage misses),
                           and bytes taken before that are dropped with the FIFO
                           contents.
both                       every register cleared, FIFO empty, ``res_clk`` low
=========================  ============================================================

Each reset must be held for at least four result clock cycles (eight
``clk`` cycles, the minimum length of the core soft reset), so that the
other side's synchronizer samples the alive flag low. The length is set
by ``rst_n`` alone. The read side clears its pointers at most four
result clock cycles after ``rst_n`` asserts: one until the first result
clock edge, one more if the first stage misses and two through the
synchronizer. This must happen before the write side samples the read
pointer again after the release. While ``result_rst_n`` is asserted the
divider is held low and the result clock stops, and the write side
clears its pointer within three ``clk`` cycles, well inside the minimum.

After both resets have ended, ``result_ready`` rises within six ``clk``
cycles. A byte offered in the first cycle after either reset ends is
taken as soon as ``result_ready`` rises.

BYTES_SENT and SYMBOLS_SENT count from the read pointer as the core side
sees it. Around a reset of the result side alone they may miss a byte
sent in the three cycles before it, or count one more, because the read
pointer and the alive flag pass separate synchronizers.

6  Verification
===============

The unit bench (``make unit-result_port``) drives the result stream
with random gaps in ``clk`` and a host model on ``res_clk``, which the
unit makes itself as on the chip. Every byte carries its stream index,
so each received byte is matched to the one byte sent with it. Each
reset is asserted just after a ``clk`` edge, held for exactly eight
``clk`` cycles and released just after a ``clk`` edge, as by the reset
synchronizers. The source offers a byte in the first cycle after every
release. ``res_ready`` toggles at random times, unrelated to either
clock. The bench runs with four seeds, and its checks and results are
listed below.

=====================  ==============================================================
Check                  Result (seeds 1 to 4)
=====================  ==============================================================
sustained rate         400 bytes in 400 ``res_clk`` cycles with ``res_ready`` high
``res_ready`` stalls   pass, about 15,000 bytes at random stalls, none lost or
                       repeated, bytes at most at edge 3 after a fall (limit: none
                       at edge 5)
output timing          pass, outputs change only at the ``clk`` edge at which
                       ``res_clk`` falls
test mode              pass, 201 bytes in 200 ``clk`` cycles, ``res_clk`` still
registers              pass, BYTES_SENT and SYMBOLS_SENT equal the host's counts and
                       clear on write, STATUS as expected when idle
resets                 pass, 60 resets of eight ``clk`` cycles: 24 at random points
                       and 36 in each of 12 cycles of one byte's transfer, each
                       reset alone and both. No repeated or foreign byte,
                       ``result_ready`` low in reset and high again within 4
                       cycles, at most 3 ``res_valid`` edges after ``rst_n``, the
                       byte offered in the first cycle after each reset received
=====================  ==============================================================

The bench was seen to fail on five broken copies. With two more
register stages after the ``res_ready`` synchronizer it reported bytes
at the fifth rising edge after ``res_ready`` fell. With the FIFO entries
cleared by ``rst_n`` it reported a byte that was never sent after a core
reset. With ``res_clk`` inverted it reported outputs changing away from
the falling edge, with the gate's test enable tied low it received no
byte in test mode, and with the divider running in test mode it
reported repeated bytes. With resets of one ``clk`` cycle the byte
offered after a reset was lost, while resets of two to six cycles
passed. Zero-delay simulation never makes a synchronizer stage miss an
edge, which is what the eight-cycle minimum allows for, and the cases of
sections 3 and 5 that need a miss were not seen. Gate-level and timed
simulation were not run.

7  Synthesis
============

Synthesis of the unit alone with Yosys and the slow corner library
(1.08 V, 125 C) gives 745 cells (15,454 um2), of which 197 are flops and
one is the half-rate clock gate. The two 32-bit counters take about
half. In OpenSTA at 8.695 ns, with ideal clocks and no wires, the worst
register-to-register slack is 1.554 ns on the counters in ``clk`` and
7.674 ns in ``res_div``.
