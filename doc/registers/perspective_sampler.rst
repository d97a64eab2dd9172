..  ===========================================================================
..  perspective_sampler.rst   Perspective sampler registers, ring node 0x05
..  ===========================================================================

Perspective sampler registers
=============================

The perspective sampler answers on ring node 0x05. Its registers are
listed below. All of them are cleared by ``rst_n`` to the reset value
shown. Coordinates are in 1/16 pixel, and the x and y fields sit at the
same bit positions as in the finder's corner registers.

=======  ===============  ======  ==========  ================================================
Addr     Name             Access  Reset       Fields
=======  ===============  ======  ==========  ================================================
0x00     CORNER0          rw      0x0         [10:0] x, [26:16] y of the outer corner of
                                              module (0, 0)
0x01     CORNER1          rw      0x0         [10:0] x, [26:16] y of the corner that ends
                                              row 0
0x02     CORNER2          rw      0x0         [10:0] x, [26:16] y of the corner opposite
                                              CORNER0
0x03     CORNER3          rw      0x0         [10:0] x, [26:16] y of the corner that ends
                                              column 0
0x04     SIZE             rw      0x15        [6:0] modules per side N, 8 to 64
0x05     CONTROL          wo      --          [0] START, [1] clear REFUSED
0x06     STATUS           ro      0x20000     [0] SETUP_BUSY, [1] QUEUED,
                                              [2] SAMPLING_BUSY, [3] REFUSED,
                                              [15:8] symbols finished, modulo 256,
                                              [18:16] LANES
0x07     SAMPLE_CYCLES    ro      0x0         [15:0] sample_cycles of the last finished
                                              symbol, saturating at 0xFFFF
=======  ===============  ======  ==========  ================================================

Addresses 0x08 to 0xFF read as zero and ignore writes, as do writes to
STATUS and SAMPLE_CYCLES. CONTROL reads as zero. A value written to SIZE
below 8 is stored as 8 and one above 64 as 64, so SIZE reads back the
size that will be used.

A write of 1 to START is accepted when SETUP_BUSY and QUEUED are both
clear in the cycle of the write. The setup stage then reads CORNER0 to
CORNER3 and SIZE and sets SETUP_BUSY until the coefficients are stored,
when it clears SETUP_BUSY and sets QUEUED. While SETUP_BUSY is set,
writes to CORNER0 to CORNER3 and SIZE are ignored. They may be written
again as soon as SETUP_BUSY is clear, even while the symbol is queued or
being sampled.

A START written while SETUP_BUSY or QUEUED is set is ignored and sets
REFUSED. The sampler therefore holds at most one symbol being sampled
and one queued behind it, and symbols are sampled in the order of their
accepted STARTs. REFUSED stays set until a write of 1 to CONTROL bit 1.
When one write sets both bits, the clear wins, so REFUSED ends clear
even if that START was refused.

A queued symbol starts sampling when SAMPLING_BUSY is clear and the
codeword reader reports a free grid buffer. QUEUED then clears and
SAMPLING_BUSY sets in the same cycle. A START written in that cycle is
judged on the values before it, so it is refused. SAMPLING_BUSY clears
in the cycle that ``grid_fill_done`` is asserted, and in that same cycle
the symbol count and SAMPLE_CYCLES are updated. LANES reads the value of
the LANES parameter, so the reset value of STATUS shown is that of two
lanes.
