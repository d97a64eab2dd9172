..  ===========================================================================
..  clock_control.rst   Clock, reset and test control
..  ===========================================================================

=============================
Clock, reset and test control
=============================

1  Design
=========

``clock_control`` makes every clock and reset of the core and gates the
scan outputs. Its group clock gates stand together at the clock root.
The core clock from pad ``clk`` is split into the group branches
``clk_group[3:0]``. The pixel and ring clocks are each chosen by a
``clock_mux`` between their functional source and the branch of the
group that holds their registers. The result clock is made in the result
port from ``clk_group[3]`` (section 4). Every domain has a two-stage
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

3.1  Scan protocol
------------------

The tester drives ``clk`` at 100 MHz while ``scan_en`` is high, so each
group shifts once in every 40 ns and the groups rise 10 ns apart. A
stuck-at capture takes the steps below. Every ``clk`` cycle around the
capture pulse is a 40 ns tester cycle.

====  ===========  ==============================================================
Step  Time         Action
====  ===========  ==============================================================
1     0            last shift pulse of the load (any group)
2     0 to 40 ns   ``clk`` held low for one tester cycle; ``scan_en`` falls
3     40 ns        capture pulse, 5 ns wide like a shift pulse, which reaches
                   all four groups together
4     40 to 80 ns  ``clk`` low after the pulse; ``scan_en`` rises once the
                   pulse has ended; the captured chain ends are strobed on
                   ``scan_out``
5     80 ns        first shift pulse of the unload, on group 0
6     90 ns on     shift at 100 MHz, groups 1, 2, 3, 0 and so on
====  ===========  ==============================================================

The rotation counter is cleared while ``scan_en`` is low, so the first
pulse after ``scan_en`` rises always reaches group 0. Every input,
``scan_en`` included, changes within the first 16 ns after the tester
cycle starts (40% of 40 ns), and every output is strobed at its end, with
10 pF on each output pad. ``scan_en`` must not rise while the capture
pulse is high, or a flop that captures on the falling edge would shift in
place of capturing. ``test_mode`` and ``rst_n`` are static during the
pattern. The capture constraints (``cardston_capture.sdc``) time
``clk`` at a 40 ns period with these budgets.

4  Result clock
===============

The result clock is made beside the east pads, as leaves of the group 3
tree, so that it reaches the result port's registers with the core's own
insertion delay. ``clock_control`` keeps no divider of its own. The
result port holds the parts below, all clocked by ``clk_group[3]``.

==========================  ==========================================================
Part                        Function
==========================  ==========================================================
divide-by-two register      toggles on every rising edge of ``clk`` in functional and
                            BIST modes, held low in test modes, drives the
                            ``res_clk`` pad
half-rate clock gate        ``clock_gate`` enabled by the divider register, so it
                            passes every second ``clk`` pulse, the one at which
                            ``res_clk`` falls; its test enable is ``test_mode``
result registers            every register of the result side, on the gate's output
==========================  ==========================================================

The generated clock ``res_div`` is defined on the output of the half-rate
gate (edges 1, 2 and 5 of ``clk``), and ``res_clk`` is generated on the
output port from the divider register's clock pin, divided by two. Both
come from the same ``clk`` leaf level, so the result data and ``res_clk``
leave the core within the skew of one group. In test modes the gate is
held open by its test enable, so the result registers shift and capture
with group 3 and no clock multiplexer is needed. The divider is not a
scan flop. It is cleared by ``result_rst_n`` and held low while
``test_mode`` is high, so the ``res_clk`` pad is still in test modes.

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
``core_rst_n``      ``rst_n``, core soft       every other unit in the core        100 ns, or 8 ``clk``
                    reset                      clock                               cycles (70 ns) for
                                                                                   the soft reset
``result_rst_n``    ``rst_n``, core soft       result side of the result port,     as ``core_rst_n``
                    reset                      released on ``clk_group[3]``
``pixel_rst_n``     ``rst_n``, pixel soft      pixel capture and FIFO write side   100 ns, or one
                    reset                                                          ``pix_clk`` cycle
                                                                                   for the soft reset
``ring_rst_n``      ``rst_n``                  ring frame and response shifters    100 ns
==================  =========================  ==================================  ===================

Every register that a reset clears is cleared asynchronously, so no
clock has to run while a reset is asserted and no pipeline needs clock
edges to empty. ``rst_n`` must last 100 ns, which covers the pad, the
reset tree and the four result clock cycles that the result port's
crossing needs (section on the result port).
The core soft reset must last eight ``clk`` cycles, which are four
cycles of the result clock. Its synchronizers see it in two, and the
result port's own crossing needs four result clock cycles of reset on
each side, so that each side's synchronizer samples the other side's
alive flag low (section 5 of the result port). The pixel soft reset must
last one ``pix_clk`` cycle, as the input unit states, since it asserts
the pixel domain's reset asynchronously and the synchronizer then holds
it for two more edges. The host holds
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
``unit-cardston_core``) runs ``clock_control`` with a ``result_port``
clocked by ``clk_group[3]`` and reset by ``core_rst_n`` and
``result_rst_n``, as in the core, with ``clk`` at 115 MHz in functional
mode and 100 MHz in test modes. Each soft reset request rises just after
a ``clk`` edge, as from its ring register, and lasts exactly its minimum
length. A source offers counting bytes to the result port throughout.
The runs below pass in Icarus 13.

===================================  ==================================================  ======
Run                                  Checks                                              Result
===================================  ==================================================  ======
``rst_n`` low 50 ns, clocks stopped  all resets assert at once, release after clock      pass
                                     edges
Functional mode, 100 cycles          100 edges on each group, 50 on ``res_clk``,         pass
                                     ``scan_out`` low
Soft resets, 12 runs at random       core soft reset (8 ``clk`` cycles), pixel soft      pass
points                               reset (40 ns) and both: each reset output asserts
                                     at once and is released at the second edge of its
                                     clock, the ring resets stay released,
                                     ``result_ready`` low during the core reset, the
                                     byte offered in the first cycle after it is the
                                     first received, 521 bytes in order
Shift mode, 400 cycles               100 edges a group, closest edges 10.00 ns, every    pass
                                     pulse 5.00 ns, order 0 1 2 3, ``res_clk`` still,
                                     ``scan_out`` follows the chains
Capture pulse                        one edge on every group, next shift starts at 0     pass
Test mode reset                      every reset follows ``rst_n``                       pass
Clock multiplexers, every run        each domain clock follows its source                pass
===================================  ==================================================  ======

The bench was run against a broken copy in which the group enable
decoded only the low bit of the counter. It failed. It also failed with
the result reset synchronizer fed by ``rst_n`` alone (the core resets
were not held together), and with a result port whose ``result_ready``
ignores the result side's alive flag (bytes out of order after a soft
reset).

The chip bench ``tests/unit/cardston_core/cardston_core_tb.v`` checks at
the pads that ``scan_out`` is low in functional mode and follows
``scan_in`` through the zero-length chains in test mode, and that
``res_clk`` runs in functional mode and stops in test mode. It passes.

8  Synthesis
============

``clock_control`` synthesizes with Yosys and the slow corner Liberty to
51 cells (1,016 um2): 12 flip-flops, four clock gates, two clock
multiplexers and the reset and scan output logic. The only
register-to-register path, the rotation counter, has 7.939 ns of slack
at 8.695 ns in OpenSTA without wires or clock tree.
