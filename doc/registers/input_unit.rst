..  ===========================================================================
..  input_unit.rst   Input unit registers, ring node 0x02
..  ===========================================================================

Input unit registers
====================

The input unit answers on ring node 0x02. Its registers are listed
below. Counters count up, saturate at their largest value and are
cleared by any write to their address. When a write and a count fall in
the same cycle the write wins and the count is lost. CONTROL and
EXPECTED_LINES are latched at the first pixel of each frame, so a write
during a frame takes effect at the next frame. All registers are cleared
by ``rst_n``, and none by the pixel soft reset.

=======  ====================  ======  =======  ===========================================
Addr     Name                  Access  Reset    Fields
=======  ====================  ======  =======  ===========================================
0x00     CONTROL               rw      0x0      [0] mode: 0 location, 1 window
0x01     EXPECTED_LINES        rw      0x3C0    [9:0] lines in a full frame
0x02     STATUS                ro      0x0      [0] mode of the current or last frame,
                                                [1] a frame is open at the core side,
                                                [2] the window frame is being sent,
                                                [3] FIFO read side running
0x03     FRAME_COUNT           rc      0x0      [15:0] frames ended
0x04     EARLY_FRAMES          rc      0x0      [15:0] frames that ended early
0x05     LONG_LINES            rc      0x0      [15:0] lines longer than 1280 pixels
0x06     FIFO_OVERFLOWS        rc      0x0      [15:0] overflows of the pixel FIFO
0x07     DROPPED_WINDOWS       rc      0x0      [15:0] window frames not sent
0x08     MAX_PIXEL_INTERVAL    rc      0x0      [7:0] largest pixel interval in cycles
=======  ====================  ======  =======  ===========================================

Access ``rc`` means read-only, cleared by a write. Addresses 0x09 to 0xFF
read as zero. The counters and the interval are defined in the input
unit's sections 4 and 5. STATUS[3] is low while the read side is in
reset or waiting for the write side's release.
