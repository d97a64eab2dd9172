..  ===========================================================================
..  mbist_controller.rst   Memory BIST registers, ring node 0x01
..  ===========================================================================

Memory BIST registers
=====================

The memory BIST controller answers on ring node 0x01. Its registers are
listed below. All of them are cleared by ``rst_n`` and none by a soft
reset. Bit ``m`` of SELECT, PASS and FAIL and register 0x10 + ``m`` belong
to memory ``m`` of the memory BIST description (LB0 is 0, CW1 is 11).

=========  ====================  ======  =======  ===========================================
Addr       Name                  Access  Reset    Fields
=========  ====================  ======  =======  ===========================================
0x00       CONTROL               rw      0x0      write [0] = 1 starts a test, [1] = 1
                                                  with the start selects the diagnostic
                                                  test, read [0] running, [1] diagnostic
0x01       SELECT                rw      0xFFF    [11:0] memories to test
0x02       STATUS                ro      0x0      [0] running, [1] done, [2] some memory
                                                  failed, the OR of FAIL, set at the first
                                                  failing read
0x03       PASS                  ro      0x0      [11:0] tested and passed, valid with done
0x04       FAIL                  ro      0x0      [11:0] failed
0x10-0x1B  FIRST_FAIL_0 to 11    ro      0x0      [8:0] address of the first failing read of
                                                  memory 0 to 11
=========  ====================  ======  =======  ===========================================

Addresses 0x05 to 0x0F and 0x1C to 0xFF read as zero and ignore writes.
A start clears done, FAIL and every FIRST_FAIL register and latches
SELECT. A start written while a test is running is ignored, and a write
to SELECT during a test takes effect at the next start. FIRST_FAIL is
valid only while the memory's FAIL bit is set. A memory that is not
selected reads 0 in both PASS and FAIL.

CONTROL[1] is taken only by a write that starts a test, and it reads
back the kind of the last test started. A start with CONTROL[1] clear
runs the normal test. The diagnostic test is described in Memory BIST,
section 5.
