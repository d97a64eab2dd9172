..  ===========================================================================
..  codeword_reader.rst   Codeword reader registers, ring node 0x06
..  ===========================================================================

Codeword reader registers
=========================

The codeword reader answers on ring node 0x06. Its registers are listed
below. All of them are cleared by ``rst_n`` to the reset value shown.

=======  ===============  ======  ==========  ================================================
Addr     Name             Access  Reset       Fields
=======  ===============  ======  ==========  ================================================
0x00     SETTINGS         rw      0x00008000  [0] symbology, 0 QR, 1 Data Matrix,
                                              [1] INVERT, light modules read as 1,
                                              [6:4] QR data mask,
                                              [15:8] THRESHOLD, a sample below it is dark
0x01     BLOCKS           rw      0x0         [3:0] G1, blocks of the first group,
                                              [7:4] G2, blocks with one more data codeword,
                                              [15:8] D, data codewords of a G1 block,
                                              [21:16] C, check codewords per block
0x02     START0           wo      --          [0] start GRID0, [1] release GRID0
0x03     START1           wo      --          [0] start GRID1, [1] release GRID1
0x04     STATUS           r/w1c   0x0         [1:0] GRID0 state, [3:2] GRID1 state,
                                              [4] buffer the sampler gets next,
                                              [5] walk busy, [6] buffer being walked,
                                              [7] window read busy,
                                              [8] START refused, write 1 to clear,
                                              [9] overrun, write 1 to clear
0x05     GRID_INFO        ro      0x0         [6:0] GRID0 size, [7] GRID0 transpose,
                                              [14:8] GRID1 size, [15] GRID1 transpose
0x06     WINDOW_ADDRESS   rw      0x0         [0] buffer, [13:8] symbol row,
                                              [21:16] symbol column
0x07     WINDOW_DATA      ro      0x0         samples of (row, column + k) at [8k +: 8],
                                              k = 0 to 3, columns modulo 64
=======  ===============  ======  ==========  ================================================

Addresses 0x08 to 0xFF read as zero and ignore writes. START0 and
START1 read as zero. Writes to read-only registers are ignored.

SETTINGS and BLOCKS are staging registers. A write changes the settings
of no buffer. A START with bit 0 set is accepted when the buffer is full
and the settings pass the checks of the reader's section 4.2. It then
copies SETTINGS, BLOCKS and nothing else into the buffer's own settings,
and the buffer becomes reading. Bit 1 alone releases a full buffer
without reading it. Bit 0 takes precedence when both are set. A START
that is not accepted, for either reason, sets bit 8. A write of zero
does nothing.

The states in STATUS are coded 0 free, 1 filling, 2 full and 3 reading.
Bits 5 and 6 show the buffer whose walk is running, and bit 6 keeps its
last value when the walk is idle. Bit 9 is set when a codeword that
holds zero bits beyond the end of the placement is sent. When a write
of 1 to bit 8 or 9 falls in the cycle in which the same event sets the
bit, the bit stays set.

GRID_INFO shows the size and transpose flag that the sampler gave with
``grid_fill_done`` for each buffer. They keep their values until the
buffer's next ``grid_fill_done``.

A write to WINDOW_ADDRESS starts a read of four samples of the named
buffer in symbol coordinates, with the buffer's transpose flag applied,
and sets bit 7. The read waits while the buffer is filling, then makes
four grid reads in consecutive cycles ahead of the walk, which stalls
for those cycles. Bit 7 falls in the cycle in which WINDOW_DATA holds
all four samples, seven cycles after the write when the buffer is not
filling. A write while bit 7 is set starts the read again at the new
address, and WINDOW_DATA then ends with the new samples.
