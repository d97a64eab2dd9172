..  ===========================================================================
..  rs_decoder.rst   Reed-Solomon decoder registers, ring node 0x07
..  ===========================================================================

Reed-Solomon decoder registers
==============================

The Reed-Solomon decoder answers on ring node 0x07. Its registers are
listed below. Counters count up, saturate at 0xFFFF and are cleared by
any write to their address, whatever the data. When a write and a count
fall in the same cycle the write wins and the count is lost. The same
holds for LOCATOR_LATENCY_MAX, which then reads zero although a block
was measured. All registers are cleared by ``rst_n``.

=======  ======================  ======  =======  ===========================================
Addr     Name                    Access  Reset    Fields
=======  ======================  ======  =======  ===========================================
0x00     BLOCKS_DECODED          rc      0x0      [15:0] blocks whose decision was taken
0x01     BLOCKS_CORRECTED        rc      0x0      [15:0] correctable blocks with one or more
                                                  errors
0x02     BLOCKS_UNCORRECTABLE    rc      0x0      [15:0] uncorrectable blocks, parameter
                                                  errors included
0x03     SYMBOLS_CORRECTED       ro      0x0      [4:0] codewords corrected in the last block,
                                                  check codewords included; 0 when it was
                                                  uncorrectable
0x04     STATUS                  ro      0x0      [4:0] error positions found in the last block,
                                                  [8] the last block was correctable,
                                                  [9] the last block had a parameter error,
                                                  [21:16] its locator length L
0x05     LOCATOR_LATENCY_MAX     rc      0x0      [5:0] largest locator latency in cycles
0x06     LOCATOR_LATENCY_LAST    ro      0x0      [5:0] locator latency of the last block
0x07     STATE                   ro      0x0      [0] a block is being received,
                                                  [1] the front stage holds a received block,
                                                  [2] the back stage is searching,
                                                  [3] the back stage is reading out
=======  ======================  ======  =======  ===========================================

Access ``rc`` means read-only, cleared by a write. Addresses 0x08 to 0xFF
read as zero. Writes to read-only registers are ignored.

The block counters, SYMBOLS_CORRECTED and STATUS change together in the
decision cycle of a block (cycle H + n + 3 of the decoder's cycle table),
which is before its first data codeword is offered. The "last block" is
the last one decided. The two latency registers change in cycle c + 2
after the block's last codeword, and the latency is defined in the
decoder's section 4.2. Every decided block increments BLOCKS_DECODED. An
uncorrectable block also increments BLOCKS_UNCORRECTABLE, and a
correctable block with errors also increments BLOCKS_CORRECTED. STATE
reads zero when the decoder is empty.
