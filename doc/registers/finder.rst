..  ===========================================================================
..  finder.rst   Finder registers, ring node 0x04
..  ===========================================================================

Finder (node 0x04)
------------------

The finder has the eight registers below. Unused bits read as zero and
addresses 0x08 to 0xFF read as zero and ignore writes.

=======  ===========  ======  ==========  ===================================================
Address  Name         Access  Reset       Meaning
=======  ===========  ======  ==========  ===================================================
0x00     CONTROL      W       0x00000000  bit 0 ARM, bit 1 RELEASE, reads as zero
0x01     STATUS       R       0x00000000  window state, bits below
0x02     WINDOW       RW      0x00007F7F  [6:0] last column, [14:8] last row
0x03     RESULT       R       0x00000000  [1:0] symbology, [6:4] pattern count,
                                          [13:8] module count
0x04     CORNER0      R       0x00000000  top-left corner, [15:0] x, [31:16] y
0x05     CORNER1      R       0x00000000  top-right corner
0x06     CORNER2      R       0x00000000  bottom-right corner
0x07     CORNER3      R       0x00000000  bottom-left corner
=======  ===========  ======  ==========  ===================================================

The STATUS bits are listed below. Exactly one of CAPTURING, COMPUTING
and STORED is set, or none when the store is free.

====  ============  ==================================================================
Bit   Name          Meaning
====  ============  ==================================================================
0     ARMED         a capture has been asked for and has not started
1     WINDOW_ARMED  the value of the ``window_armed`` port
2     CAPTURING     a window frame is being stored
3     COMPUTING     the frame ended complete and the results are being computed
4     STORED        the tile store holds a window that has not been released
5     VALID         RESULT and CORNER hold the results of the stored window
6     SHORT         a window frame ended early, cleared by any CONTROL write
====  ============  ==================================================================

Writing 1 to ARM sets ARMED. Writing 1 to RELEASE while STORED is set
frees the store; at any other time it has no effect. When one CONTROL
write sets both bits, the release and the arm both take effect, so the
next window frame is captured as soon as the sampler is idle. A CONTROL
write that meets the start of a capture in the same cycle leaves ARMED
set.

WINDOW fields below 7 are stored as 7. A write to WINDOW while CAPTURING
or COMPUTING is set is ignored, so a capture always uses the size that
held at its frame start.

Corner coordinates are signed 16-bit values in 1/16 pixel, with the
centre of window pixel (x, y) at (16 x, 16 y). Symbology is 0 for none,
1 for QR and 2 for Data Matrix. With no symbol found the module count and
corners read as zero. RESULT and CORNER keep their values until the next
window completes, and VALID is cleared when a capture starts.
