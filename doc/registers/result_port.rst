..  ===========================================================================
..  result_port.rst   Result port registers, ring node 0x08
..  ===========================================================================

Result port registers
=====================

The result port answers on ring node 0x08. Its registers are listed
below. All of them are cleared by ``rst_n``.

=======  ==============  ======  =======  ==================================================
Addr     Name            Access  Reset    Fields
=======  ==============  ======  =======  ==================================================
0x00     BYTES_SENT      rc      0x0      [31:0] bytes sent at the pads, wrapping
0x01     SYMBOLS_SENT    rc      0x0      [31:0] bytes sent with ``res_last``, wrapping
0x02     STATUS          ro      0x0      [0] FIFO empty, [1] FIFO full, both as the core
                                          side sees them, [2] ``res_ready`` synchronized
                                          to ``clk``, [3] result side alive
=======  ==============  ======  =======  ==================================================

Access ``rc`` means read-only, cleared by a write of any value.
Addresses 0x03 to 0xFF read as zero and ignore writes.

The counters advance two or three ``clk`` cycles after the byte leaves
the pad, when the core side sees the read pointer move. A write clears
a counter in the second cycle after the write. A byte counted in that
same cycle is kept, so the counter then reads 1.
