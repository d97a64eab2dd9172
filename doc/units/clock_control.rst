..  ===========================================================================
..  clock_control.rst   Clock, reset and test control
..  ===========================================================================

=============================
Clock, reset and test control
=============================

1  Design
=========

``clock_control`` makes every clock and reset of the core and gates the
scan outputs. It stands at the clock root in the crossbar channel, where
the four group clock gates and the result divider are placed together.
The core clock from pad ``clk`` is split into the group branches
``clk_group[3:0]``. The pixel, ring and result clocks are each chosen by
a ``clock_mux`` between their functional source and the branch of the
group that holds their registers. Every domain has a two-stage
``reset_synchronizer``, and ``test_mode`` bypasses all of them.

2  Ports
========

The unit has the ports below.

=========================  =====  ======  ==================================================
Port                       Dir    Width   Meaning
=========================  =====  ======  ==================================================
``clk``                    in     1       core clock from the pad, ungated
``pix_clk``                in     1       sensor pixel clock from the pad
``ring_clk``               in     1       ring clock from the pad
``rst_n``                  in     1       chip reset from the pad
``test_mode``              in     1       scan test mode
``scan_en``                in     1       scan shift enable
``pixel_soft_reset``       in     1       SOFT_RESET[0] of node 0x00
``core_soft_reset``        in     1       SOFT_RESET[1] of node 0x00
``chain_out``              in     8       last scan flop of each chain
``scan_out``               out    8       scan outputs, low outside test mode
``clk_group``              out    4       group branches of the core clock
``pixel_clock``            out    1       inverted ``pix_clk``, or ``clk_group[0]`` in test modes
``ring_clock``             out    1       ``ring_clk``, or ``clk_group[1]`` in test modes
``result_clock``           out    1       divided clock, or ``clk_group[3]`` in test modes
``res_clk``                out    1       divided clock to the ``res_clk`` pad
``clk_rst_n``              out    1       reset of the ring and the BIST controller
``core_rst_n``             out    1       reset of every other unit in the core clock
``pixel_rst_n``            out    1       pixel domain reset
``ring_rst_n``             out    1       ring clock domain reset
``result_rst_n``           out    1       result clock domain reset
=========================  =====  ======  ==================================================

3  Group clocks
===============

Each group branch leaves its own ``clock_gate``. The gate's enable is
high except in shift mode (``test_mode`` and ``scan_en`` high), where
only the gate selected by a two-bit rotation counter is open. The
counter runs on the ungated clock and is cleared in every cycle with
``scan_en`` low. The test pins of the group gates are tied low, because
``scan_en`` must not open them in shift mode. The branches behave as
below.

=============  =========================================  ===================================
Mode           Group gates                                Each group
=============  =========================================  ===================================
functional     all open                                   115 MHz
memory BIST    all open                                   115 MHz
shift          group ``n`` open in cycles ``4k + n``      25 MHz, rising at 10 ns steps
capture        all open                                   one pulse on every group together
=============  =========================================  ===================================

The enable is latched while ``clk`` is low, so the first rising edge
after ``scan_en`` rises reaches group 0, the next group 1, and so on.
Two groups never rise within 10 ns of each other at 100 MHz, and every
group pulse is a full half period wide.

4  Result clock
===============

The result clock is ``clk`` divided by two. A divider register clocked
from the root toggles every cycle and feeds a ``clock_gate``, on whose
output the generated clock ``res_div`` is defined. The gate is open in
functional and BIST modes and closed in test modes, so the ``res_clk``
pad does not toggle while the chains shift. The result port's registers
take ``result_clock`` and launch on its falling edge.

5  Resets
=========

``rst_n`` asserts every reset at once and asynchronously, and each
domain releases it on the second rising edge of its own clock. The soft
resets enter through the reset pins of the synchronizers in the same
way. The resets, what they clear and their minimum lengths are below.

==================  =========================  ==================================  ===================
Reset               Asserted by                Clears                              Minimum length
==================  =========================  ==================================  ===================
``clk_rst_n``       ``rst_n``                  ring interface, ring nodes, BIST    100 ns
                                               controller and collars
``core_rst_n``      ``rst_n``, core soft       every other unit in the core        100 ns, or 35 ns
                    reset                      clock                               for the soft reset
``result_rst_n``    ``rst_n``, core soft       result port output registers        as ``core_rst_n``
                    reset
``pixel_rst_n``     ``rst_n``, pixel soft      pixel capture and FIFO write side   100 ns, or 40 ns
                    reset                                                          for the soft reset
``ring_rst_n``      ``rst_n``                  ring frame and response shifters    100 ns
==================  =========================  ==================================  ===================

Every register that a reset clears is cleared asynchronously, so no
clock has to run while a reset is asserted and no pipeline needs clock
edges to empty. ``rst_n`` must last 100 ns, which covers the pad, the
reset tree and the four result clock cycles that the result port's
crossing needs (section on the result port).
A soft reset must last two cycles of the slowest clock that it clears
(the result clock for the core soft reset, ``pix_clk`` for the pixel soft
reset) so that the synchronizer of that domain sees it. The host holds
each soft reset for at least one frame and gap (5.6 us), which is far
longer. The release handshake between both sides of the pixel FIFO is
described with the input unit.

In test modes each reset output equals ``rst_n``, which then behaves as
a plain asynchronous reset for the scan tester. The soft resets are
masked in test modes, because their registers are in the scan chains and
would otherwise reset the synchronizers' own flops while data shifts.

6  Scan outputs
===============

Each ``scan_out`` bit is the AND of ``test_mode`` and the end of its
chain, so the north outputs stay low in functional and BIST modes.
Before scan insertion the core connects ``scan_in`` straight to
``chain_out``. The flow stitches the chains between those two points.

7  Verification
===============

The bench ``tests/unit/cardston_core/clock_control_tb.v`` (target
``unit-cardston_core``) runs ``clock_control`` alone, with ``clk`` at
115 MHz in functional mode and 100 MHz in test modes. The runs below
pass in Icarus 13 and in Verilator 5 with the sign-off command's cell
models.

===================================  ==================================================  ======
Run                                  Checks                                              Result
===================================  ==================================================  ======
``rst_n`` low 50 ns, clocks stopped  all resets assert at once, release after clock      pass
                                     edges
Functional mode, 100 cycles          100 edges on each group, 50 on ``res_clk``,         pass
                                     ``scan_out`` low
Core soft reset for one cycle        ``core_rst_n`` and ``result_rst_n`` only, release   pass
                                     after two edges
Pixel soft reset for one cycle       ``pixel_rst_n`` only, release after two edges       pass
Shift mode, 400 cycles               100 edges a group, closest edges 10.00 ns, every    pass
                                     pulse 5.00 ns, order 0 1 2 3, ``res_clk`` still,
                                     ``scan_out`` follows the chains
Capture pulse                        one edge on every group, next shift starts at 0     pass
Test mode reset                      every reset follows ``rst_n``                       pass
Clock multiplexers, every run        each domain clock follows its source                pass
===================================  ==================================================  ======

The bench was run against a broken copy in which the group enable
decoded only the low bit of the counter. It failed.

The chip bench ``tests/unit/cardston_core/cardston_core_tb.v`` checks at
the pads that ``scan_out`` is low in functional mode and follows
``scan_in`` through the zero-length chains in test mode, and that
``res_clk`` runs in functional mode and stops in test mode. It passes.

The unit bench also passes in Verilator 5 from random start states
(seeds 1 to 3).

8  Synthesis
============

``clock_control`` synthesizes with Yosys and the slow corner Liberty to
68 cells (1,121 um2): 13 flip-flops, five clock gates, three clock
multiplexers and the reset and scan output logic. The only
register-to-register path, the rotation counter, has 7.85 ns of slack at
8.695 ns in OpenSTA without wires or clock tree.
