..  ===========================================================================
..  mbist.rst   Memory BIST: March C- controller and SRAM collars
..  ===========================================================================

===========
Memory BIST
===========

1  Design
=========

Memory BIST tests the 12 SRAMs through the BIST port of each macro. The
controller (``mbist_controller``, ring node 0x01) stands beside the ring
interface in the south strip and runs a March C- sequence on all
selected memories at once. It broadcasts one registered command a cycle
to the 12 collars. Each collar (``mbist_collar``) sits at its macro's
pins, registers the command, drives the macro's BIST port, compares the
read data and reports a mismatch. The controller keeps the fail flag and
the first failing address of every memory. The host starts a test and
reads the results through the ring registers.

The memories are numbered as below. The number is the bit of the SELECT,
PASS and FAIL registers.

======  ========  ==================  ========  =====  =====
Number  Memory    Wrapper             Owner     Words  Bits
======  ========  ==================  ========  =====  =====
0       LB0       ``sram_512x32``     input     512    32
1       LB1       ``sram_512x32``     input     512    32
2       HIST      ``sram_256x64``     locator   256    64
3       TILE0     ``sram_512x64``     finder    512    64
4       TILE1     ``sram_512x64``     finder    512    64
5       TILE2     ``sram_512x64``     finder    512    64
6       TILE3     ``sram_512x64``     finder    512    64
7       COL       ``sram_256x48``     finder    256    48
8       GRID0     ``sram_512x64``     reader    512    64
9       GRID1     ``sram_512x64``     reader    512    64
10      CW0       ``sram_256x16``     decoder   256    16
11      CW1       ``sram_256x16``     decoder   256    16
======  ========  ==================  ========  =====  =====

2  Ports
========

The controller has the common unit register ports of the specification
without ``scan_en``, since it holds no clock gate, and the ports below.

=========================  =====  ======  ==================================================
Port                       Dir    Width   Meaning
=========================  =====  ======  ==================================================
``bist_run``               out    12      test running and memory selected, per memory
``command_select``         out    1       an access this cycle
``command_write``          out    1       write access
``command_read``           out    1       read access
``command_address``        out    9       word address, 0 to 511
``command_data``           out    1       background written, or value expected by a read
``mismatch``               in     12      registered compare result of each collar
=========================  =====  ======  ==================================================

The collar has the parameters ``ADDRESS_WIDTH`` (8 or 9) and
``DATA_WIDTH`` (16 to 64), the broadcast inputs above for one memory
(``bist_run`` and the ``command_*`` bus), the wrapper's BIST port
outputs (``bist_enable``, ``bist_select``, ``bist_write``, ``bist_read``,
``bist_address``, ``bist_write_data``, ``bist_write_mask``), the
wrapper's ``read_data`` as input, and the output ``mismatch``. It is clocked by the owning
unit's ungated group branch, the same clock as its wrapper.

3  Test sequence
================

A write of 1 to CONTROL[0] latches SELECT, clears the results and
starts the sequence below over addresses 0 to 511. Every memory is
tested in parallel. A 256-word collar skips broadcast addresses 256 to
511, which keeps the address order of every element.

=========  ==========  ==================  ====================
Element    Order       Operations          Cycles
=========  ==========  ==================  ====================
M0         up          write 0             512
M1         up          read 0, write 1     1,024
M2         up          read 1, write 0     1,024
M3         down        read 0, write 1     1,024
M4         down        read 1, write 0     1,024
M5         up          read 0              512
=========  ==========  ==================  ====================

The backgrounds are solid, all zeros or all ones in every bit of the
word. The sequence finds stuck-at, transition and address decoder faults
and coupling faults between words. It does not find coupling between
bits of one word. One test takes 5,120 cycles plus five to drain the
pipeline, 44.6 us at 115 MHz. The bench counts 5,126 cycles from the
start write to done.

4  Collar
=========

The controller's command registers feed the collar's own registers,
which drive the macro through the wrapper. The wrapper opens its clock
gate for each access, so the BIST clock is the macro's own gated clock.
The read data arrives one cycle after the read. The slow corner Liberty
of the 512 x 64 macro gives 6.42 to 6.56 ns from clock to read data,
about 6.76 ns with the 5% derate, so only one gate fits between the
macro and a register with 1.5 ns to spare. The compare therefore takes
two stages.

1. Each group of four bits is reduced by one gate into two registers,
   one set when a bit of the group is one and one set when a bit is
   zero. Both are kept, because a choice by the expected background at
   this point would add a gate level.
2. The group results of the expected background are ORed (any zero bit
   where ones are expected, any one bit where zeros are expected) and
   the one-bit mismatch is registered.

``DATA_WIDTH`` must therefore be a multiple of four. The mismatch
reaches the controller four cycles after the command left it. The
controller delays the broadcast address by four cycles, sets the
memory's fail flag and records that address as the first failing one if
the flag was clear. It sets done five cycles after its last command, in
the same cycle in which the last result is recorded.

The collar holds ``bist_enable`` high while its memory is selected and a
test runs, from one cycle before the first access to one cycle after
done. The macro then takes every access from the BIST port and ignores
its functional port, and its read data is the test's. The functional
port must therefore be idle during a test. The simplest way is to set
the core soft reset before the start and clear it after done, because
every unit drives its memory selects low in reset. A functional access
during a test is not detected and leaves the unit's data and the test
result undefined.

5  Diagnostic test
==================

The diagnostic test shows from the ring that the compare and the result
path of each selected memory can report a failure. It is started by
writing 0x3 to CONTROL. The sequence, the addresses, the written
backgrounds and the run time are those of the normal test. Only the
value that the reads of M3 and M4 expect is inverted on the command bus,
so every read of a working memory in those elements mismatches. The
setting is latched with the start into one register of the controller.

The command bus is common to all collars, so the diagnostic test applies
to every memory in SELECT, and a memory is left out by clearing its
SELECT bit. The results after done are listed below for a memory that
is selected and works.

=============  =====================================================
Register       Value
=============  =====================================================
CONTROL        0x2 until the next start
STATUS         0x6
PASS           bit clear
FAIL           bit set
FIRST_FAIL     511, or 255 for a 256-word memory (first read of M3)
=============  =====================================================

A fault found in M1 or M2 keeps the address of that read, as in the
normal test. A selected memory that passes the diagnostic test has a
collar or result path that cannot report a mismatch.

6  Verification
===============

The unit bench ``tests/unit/mbist`` (target ``unit-mbist``) connects the
controller to five collars and wrappers with the kit's SRAM models
(LB0, HIST, TILE0, COL and CW0, built with ``FUNCTIONAL``). Faults are
injected by rewriting one bit of a model's memory array after every
clock edge. The runs below pass in Icarus 13.

===================================  ==================================================  ======
Run                                  Checks                                              Result
===================================  ==================================================  ======
Registers after reset                SELECT 0xFFF, STATUS 0, unused address 0            pass
No fault                             PASS equals the mask, FAIL 0, CONTROL 0, 5,126      pass
                                     cycles, LB0 takes 2,560 writes, 1,024 of them ones
Start and SELECT written while       start ignored, mask latched at start                pass
running
Stuck-at 0 in LB0 (word 300, bit     FAIL 0x401, FIRST_FAIL 300 and 255, STATUS 0x6      pass
17), stuck-at 1 in CW0 (word 255,
bit 15)
LB0 left out of SELECT               LB0 neither passes nor fails, result cleared        pass
Stuck-at 0 in HIST (word 0, bit 40)  FAIL 0x004, FIRST_FAIL 0                            pass
Faults that appear in M5 (TILE0      FAIL reads 0x009 in the cycle in which done first   pass
word 511, LB0 word 450)              reads 1, FIRST_FAIL 511 and 450
Stuck-at 1 in TILE0 (word 20, bit    FAIL 0x088, FIRST_FAIL 20 and 30                    pass
63), stuck-at 0 in COL (word 30,
bit 47)
Diagnostic test                      FAIL equals the mask, PASS 0, STATUS 0x6, CONTROL   pass
                                     0x2, FIRST_FAIL 511 (LB0, TILE0) and 255 (HIST,
                                     COL, CW0), 5,126 cycles, LB0's writes equal to
                                     those of the normal test in order, address and
                                     data
Diagnostic test with the stuck-at 0  LB0 FIRST_FAIL 300, CW0 reads 0 in FAIL and         pass
in LB0 and CW0 left out of SELECT    FIRST_FAIL
Normal test after it                 CONTROL 0, PASS equals the mask, FAIL 0             pass
Functional access after a test       write and read through the functional port          pass
Reset in mid-test                    results cleared, BIST port released, next test      pass
                                     passes
===================================  ==================================================  ======

The bench was run against three broken copies of the RTL: a collar
that leaves out the last group of four bits, a controller with a
three-cycle address delay, and a controller that sets done one cycle
early. Each failed. It also failed against four copies of the
controller with a broken diagnostic test: one that inverts the written
data of M3 and M4 as well, one that inverts the reads of every element,
one that never takes CONTROL[1], and one that keeps CONTROL[1] set after
a normal start.

At chip level two benches in ``tests/unit/cardston_core`` run the test
through the ring pins with the units held in the core soft reset. The
first tests all 12 memories without a fault, and PASS reads 0xFFF. The
second places a stuck-at 0 in bit 0 of word 10 + ``m`` of memory ``m``.
FAIL then reads 0xFFF, every FIRST_FAIL register holds its own word, and
the masks 0x555 and 0xAAA give exactly themselves in FAIL, which shows
that each collar tests its own macro. The second bench failed on a copy
in which CW0's collar took CW1's run bit.

The top-level testbench runs the diagnostic test from the pads in its
ring run (Cardston-BCR verification, section 4). Its two subset tests
leave every memory out of SELECT once. That run failed on a copy in
which COL's collar took every access as if selected (FAIL 0xADC instead
of 0xA5C), a mutant that the sign-off's mutant check had left alive.

The top-level testbench and the sign-off's gate-level check simulate the
memories with the project's own SRAM model, which can hold one stuck bit
in each of two memories (Cardston-BCR verification, section 1). The
bench's bist_fault run makes bit 41 of word 300 of TILE2 stuck at 1 and
bit 63 of word 511 of GRID1 stuck at 0, and tests all 12 memories from
the pads. FAIL then reads 0x220, PASS 0xDDF, STATUS 0x6, FIRST_FAIL_5
300, FIRST_FAIL_9 511 and every other FIRST_FAIL 0, and a second test
without TILE2 and GRID1 passes on the other ten. A stuck-at 1 is found
by the first read of M1 and a stuck-at 0 by the first read of M2, both
at the faulty word, so FIRST_FAIL holds that word for either value.

An earlier form of the run with the GRID1 stuck-at 1 alone passed in the
sign-off's gate-level check on ``1_synth.v`` at commit 0b36f4f. The ring
run, which expects every memory to pass, failed with that fault
injected: STATUS 0x6, PASS 0xDFF and FAIL 0x200 in both normal tests of
all 12, and FIRST_FAIL_9 300 instead of 511 in the diagnostic test.

The unit bench also passed in Verilator 5, with the cell models that the
sign-off command builds from the kit's Liberty, when every register and
the memory arrays started at random (seeds 1 to 3). That run was made
with the one-stage compare and has not been repeated since.

7  Synthesis
============

The modules were synthesized alone with Yosys and the slow corner
Liberty and timed register to register with OpenSTA at 8.695 ns, ideal
clocks, no wires and no uncertainty. The last row times the collar
together with ``sram_512x64``, the macro's slow corner Liberty and a 5%
late derate, from the macro clock to the first register. The results
are below.

==========================================  =====  ==========  ============
Module                                      Cells  Area (um2)  Slack (ns)
==========================================  =====  ==========  ============
``mbist_controller``                        798    16,241      1.20
``mbist_collar``, 512 x 64                  110    3,282       not run
``mbist_collar``, 512 x 32                  74     2,230       not run
``mbist_collar``, 256 x 48                  91     2,700       not run
``mbist_collar``, 256 x 16                  55     1,647       not run
``mbist_collar`` with ``sram_512x64``,      117    3,322       1.54
read data to first register
==========================================  =====  ==========  ============

Before the diagnostic test the controller gave 828 cells, 16,167 um2
and 3.57 ns. Its worst path now ends behind the start decode, which Yosys
maps to one gate with 158 loads and no buffer, against 54 loads before.
The controller and 12 collars came to about
1,950 cells (49,500 um2) before the diagnostic test,
against about 1,600 cells (32,800 um2) with the one-stage compare, which
gave 0.86 ns on the last row. In a synthesis of the whole chip with the
same timing setup, every path from a macro's read data to a collar
register has one gate and at least 1.51 ns of slack (TILE0 to TILE3),
against 1.01 ns and seven gates before. The 250 ps setup uncertainty of
the sign-off comes off these figures. The clock gate in the wrapper
delays the macro's clock against the collar's and will take a further
part after clock tree synthesis.

After placement of the whole chip (mbist mode, 250 ps uncertainty, 5%
derate, placement wire estimates, ideal clocks) the worst collar path
has -0.07 ns at TILE0 and -0.00 ns at GRID0, against -1.20 ns and
-0.91 ns in the first placement. What remains is the wire from the
macro's pins to the first register, about 0.7 to 1.2 ns through two to
five repeaters, so the first registers must be placed at the pins.
