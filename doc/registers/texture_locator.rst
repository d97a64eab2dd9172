..  ===========================================================================
..  texture_locator.rst   Texture locator registers, ring node 0x03
..  ===========================================================================

Texture locator registers
=========================

The texture locator answers on ring node 0x03. Its registers are listed
below. All of them are cleared by ``rst_n``. The thresholds are used as
they stand in each cycle, so the host must write them while the locator
is idle to get a defined frame.

=========  ====================  ======  =======  ===========================================
Addr       Name                  Access  Reset    Fields
=========  ====================  ======  =======  ===========================================
0x00       STATUS                rw1c    0x0      [0] done, write 1 to clear,
                                                  [1] early: the frame ended early,
                                                  [2] busy,
                                                  [3] full: a candidate was lost,
                                                  [8:4] regions in use, 0 to 16
0x01       MAGNITUDE_LOW         rw      0x0C8    [12:0] threshold for weight bit 0
0x02       MAGNITUDE_HIGH        rw      0x320    [12:0] threshold for weight bit 1
0x03       SCORE_MIN             rw      0x18     [7:0] lowest score of a candidate
0x04       CANDIDATES            ro      0x0      [15:0] candidate cells of the frame
0x05       SKIPPED_FRAMES        rc      0x0      [15:0] frames not processed
0x10-0x1F  REGION_BOX n          ro      0x0      [7:0] x0, [15:8] x1, [22:16] y0,
                                                  [29:23] y1, [31] valid
0x20-0x2F  REGION_SCORE n        ro      0x0      [15:0] score
=========  ====================  ======  =======  ===========================================

Access ``rc`` means read-only, cleared by a write, and ``rw1c`` means
that writing 1 to the bit clears it and other bits of the write are
ignored. A region that is not in use reads as zero in both registers.
When STATUS.done is set and cleared in the same cycle it stays set, and
a frame start in the cycle of the clearing write is skipped. When a
write to SKIPPED_FRAMES and a skipped frame fall in the same cycle the
write wins. Unused addresses read as zero.
