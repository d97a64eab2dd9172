..  ===========================================================================
..  config_ring.rst   Ring interface registers, ring node 0x00
..  ===========================================================================

Ring interface registers
========================

The ring interface answers on ring node 0x00. Its registers are listed
below. All of them are cleared by ``rst_n`` and none by a soft reset.
Counters count up, saturate at 0xFFFF and are cleared by any write to
their address. Only one request is in the ring at a time, so a write
never meets a count.

=======  ====================  ======  ==========  ===========================================
Addr     Name                  Access  Reset       Fields
=======  ====================  ======  ==========  ===========================================
0x00     CHIP_ID               ro      0x43425201  [31:0] chip identification
0x01     SOFT_RESET            rw      0x0         [0] pixel soft reset, [1] core soft reset
0x02     SCRATCH               rw      0x0         [31:0] host scratch value
0x03     REQUEST_COUNT         rc      0x0         [15:0] requests launched since the last
                                                   write, the reading request included
0x04     UNANSWERED_COUNT      rc      0x0         [15:0] requests that no node answered
=======  ====================  ======  ==========  ===========================================

Access ``rc`` means read-only, cleared by a write. Addresses 0x05 to
0xFF read as zero and ignore writes.

SOFT_RESET bits are levels. A bit asserts its reset from the core clock
edge after the write and releases it from the edge after the write that
clears it, through the reset synchronizer of each domain. The pixel soft
reset clears the pixel domain of the input unit and both sides of its
FIFO. The core soft reset clears every unit except the ring and the BIST
controller, including the result clock domain. The minimum lengths are
given with the clock and reset control. Any pulse that the host makes
with two frames lasts at least 56 ``ring_clk`` cycles (5.6 us), which is
longer than each of them. A request to nodes 0x02 to 0x08 while the core
soft reset is set is unanswered.
