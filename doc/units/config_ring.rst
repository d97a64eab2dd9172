..  ===========================================================================
..  config_ring.rst   Configuration ring: serial port, handshake, nodes
..  ===========================================================================

==================
Configuration ring
==================

1  Design
=========

The configuration ring gives the host access to every register of the
chip over four pins. The host shifts a 48-bit request frame into the
ring interface (``config_ring``) on ``ring_clk``. At the end of the frame
the request crosses into the core clock by a four-phase handshake and
travels once around a daisy chain of ring nodes (``ring_node``), one
register stage per node. The node whose number the frame names writes
the unit's register or fills in its read data, and the request returns
to the interface. The result is shifted out on ``ring_dout`` while the
host sends the next frame.

The ring interface is node 0x00 and holds its own registers
(``ring_registers``). Nodes 0x01 to 0x08 follow in the order of the
specification's unit table, each beside its unit and clocked by the
unit's group branch.

The ring is built from three modules.

=====================  ================  ====================================================
Module                 Clock             Contents
=====================  ================  ====================================================
``config_ring``        ring, core        frame shifter, response shifter, handshake, launch
``ring_node``          core              one node: address match, strobe, read data capture
``ring_registers``     core              node 0x00 registers and soft reset outputs
=====================  ================  ====================================================

2  Ports
========

The ring interface has the ports below. The request bus leaves the
interface after node 0x00 and comes back from node 0x08.

=========================  =====  ======  ==================================================
Port                       Dir    Width   Meaning
=========================  =====  ======  ==================================================
``clk``                    in     1       core clock, group 1 branch
``rst_n``                  in     1       ``clk_rst_n``
``ring_clock``             in     1       ``ring_clk`` in functional modes
``ring_rst_n``             in     1       ring clock domain reset
``ring_en``                in     1       frame enable, from the pad
``ring_din``               in     1       frame data, from the pad
``ring_dout``              out    1       response data, to the pad
``request_out_*``          out    50      request bus to node 0x01
``request_in_*``           in     43      request bus back from node 0x08 (no node field)
``pixel_soft_reset``       out    1       SOFT_RESET[0]
``core_soft_reset``        out    1       SOFT_RESET[1]
=========================  =====  ======  ==================================================

The request bus carries the fields below between nodes. Every field is
registered in each node.

=====================  ======  ==============================================================
Field                  Width   Meaning
=====================  ======  ==============================================================
``valid``              1       a request is in this stage, high for one cycle
``write``              1       write request
``node``               7       addressed node
``address``            8       register address
``data``               32      write data, or read data once a node has answered
``taken``              1       a node has answered
=====================  ======  ==============================================================

A ``ring_node`` drives the common unit register ports of the
specification (``reg_write``, ``reg_address``, ``reg_write_data``) and
samples ``reg_read_data``. Its ``unit_ready`` input is the unit's reset.
The node answers only when the request is valid, names its number and
``unit_ready`` is high. It then pulses ``reg_write`` for a write, or
replaces the data field by ``reg_read_data`` for a read, and sets
``taken``. Every other request passes unchanged. ``reg_address`` and
``reg_write_data`` come from the node's input register, so a unit's
read decode has one full cycle.

3  Frames
=========

A frame is 48 bits, sent most significant bit first while ``ring_en``
is high. The interface samples ``ring_en`` and ``ring_din`` on the rising
edge of ``ring_clk``.

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
47       write        1 writes, 0 reads
46:40    node         ring node number, 0x00 to 0x08
39:32    address      register address in the node
31:0     data         write data, ignored by a read
=======  ===========  =================================================

``ring_clk`` runs continuously at up to 10 MHz. After ``rst_n`` rises the
host waits at least four ``ring_clk`` cycles, and the first frame after
a reset starts only after ``ring_en`` has been sampled low once. A frame
ends at its 48th bit. Frames may follow each other with ``ring_en`` held
high, but a response then shows busy (section 5).

``ring_dout`` changes just after each rising edge of ``ring_clk`` and is
sampled by the host on the next rising edge. The port budget of the
specification is 45 ns of input and output delay against ``ring_clk``.
Launching ``ring_dout`` on the rising edge leaves 100 - 45 = 55 ns for
the clock insertion delay, the register and the output pad, which need
about 10 ns together. A launch on the falling edge would leave 5 ns and
was not chosen.

4  Responses
============

Response bit ``i`` is on ``ring_dout`` at the rising edge at which the
interface samples request bit ``i`` of the next frame. Bit 47 is
therefore driven before the frame starts, while ``ring_en`` is low. The
response has the format below.

=======  ===============  ================================================================
Bits     Field            Meaning
=======  ===============  ================================================================
47       busy             the previous request had not completed when the frame started,
                          bits 45:0 are zero
46       dropped          a frame was discarded since the last response (section 6)
45       empty            no request has completed since the ring was reset, bits 44:0
                          are zero
44       unanswered       no node answered: the node does not exist, or its unit is held
                          in reset
43       write            the request was a write
42:40    zero
39:32    address          the request's address
31:0     data             read data for an answered read, otherwise the request's data
=======  ===============  ================================================================

In normal operation the host leaves at least 8 ``ring_clk`` cycles with
``ring_en`` low between frames, and every response belongs to the frame
just before. After the last bit of a frame the request is held in the
ring clock domain and a request flag is raised. The flag reaches the
core clock through a two-stage ``synchronizer``, the request is launched
and passes the launch register and nine node stages, and an acknowledge
returns through a second synchronizer. About 14 core clock cycles and
4 ring clock cycles pass before the response is loaded. The bench
measures 5 idle cycles as the shortest gap, so 8 leaves 3 cycles of
margin for the synchronizer phases.

5  Special cases
================

The cases below cover frames that do not follow the normal sequence.

=================================  ==========================================================
Case                               Outcome
=================================  ==========================================================
Frame starts before the previous   Its response has busy set. Its own request is executed
request has completed              if the previous one completes before it ends, which
                                   takes less than 8 cycles.
Frame ends before the previous     The frame is discarded. The next response has dropped
request has completed              set and carries the result of the request that was still
                                   running when the discarded frame ended. This needs a
                                   stopped or very slow core clock.
``ring_en`` falls before bit 48    The partial frame is discarded without a trace.
Chip reset during a frame          The frame is discarded. Bits that follow the reset are
                                   ignored until ``ring_en`` is sampled low.
Chip reset during a request        The request is either completed in full or not executed.
                                   The next response shows empty.
Request to a unit in reset         Unanswered, and the unit sees no strobe. Node 0x00 and
                                   node 0x01 are never in a soft reset.
=================================  ==========================================================

Only one request is in the ring at a time, so two requests never meet
on one register. The dropped flag is reported once, in the first frame
that starts after it was set.

6  Resets
=========

The ring clock domain is reset by ``ring_rst_n`` and the core clock side
by ``clk_rst_n``. Both follow ``rst_n`` alone, so neither soft reset
touches the ring and the host can always clear them. The minimum length
of ``rst_n`` is given with the clock and reset control. While either
domain is in reset the interface takes no frame and launches no request.

7  Verification
===============

The unit bench ``tests/unit/config_ring`` (target ``unit-config_ring``)
connects the interface, eight ring nodes with four bench registers each
and ``clock_control``, with ``clk`` at 115 MHz, ``pix_clk`` at 50 MHz and
``ring_clk`` at 10 MHz. It drives frames at the pins and checks every
response bit. The runs below pass in Icarus 13 with the zero-delay kit
cell models, and in Verilator 5 with the cell models that the sign-off
command builds from the kit's Liberty.

===================================  ==================================================  ======
Run                                  Checks                                              Result
===================================  ==================================================  ======
Reset, 50 ns                         first response empty, then chip identification      pass
Node 0x00 registers                  scratch write response and read back, counters      pass
Nodes 0x01 to 0x08                   write and read one register each, neighbour         pass
                                     register unchanged
Missing node 0x09                    unanswered, UNANSWERED_COUNT is 1                   pass
Back-to-back frames                  busy response, both writes executed                 pass
Gap sweep 12 to 1 cycles             shortest gap with a response is 5 (limit 8)         pass
Short frame                          20-bit frame ignored                                pass
Core clock stopped                   busy, then dropped, dropped frame not executed      pass
Core soft reset                      unit unanswered, BIST node answers, unit answers    pass
                                     in the first frame after release
Pixel soft reset                     only ``pixel_rst_n`` asserted                       pass
Both soft resets                     pixel, core and result resets asserted, ring not,   pass
                                     unit answers after release
Chip reset in mid-frame              rest of frame and two back-to-back frames           pass
                                     ignored, empty response, soft reset bits cleared
Chip reset in each of 70 core        write whole or absent, empty response, ring works   pass
cycles of a round trip
Random start, seeds 1 to 3           every run above, with every register and bench      pass
                                     variable starting at random (Verilator)
===================================  ==================================================  ======

The bench was run against four broken copies of the RTL (a node that
never sets taken, a dropped flag that is never set, a frame one bit
short, framing armed straight out of reset). Each failed.

8  Synthesis
============

Each module was synthesized alone with Yosys and the slow corner
Liberty (1.08 V, 125 C) and timed register to register with OpenSTA at
8.695 ns, without wires or clock tree. The results are below.

=======================================  =====  ==========  ============
Module                                   Cells  Area (um2)  Slack (ns)
=======================================  =====  ==========  ============
``config_ring`` with node 0x00           1,011  25,827      3.38
``ring_node``                            209    3,902       8.05
=======================================  =====  ==========  ============

A node's read path runs through its unit's read decode, so its slack is
set in the unit. Eight nodes and the interface come to about 2,700
cells, because every node holds a full 50-bit request stage.

The chip bench ``tests/unit/cardston_core/cardston_core_tb.v`` (target
``unit-cardston_core``) drives the same frames at the pads of
``cardston``. A read of address 0x00 of every node from 0x00 to 0x08 is
answered and node 0x09 is not, and nodes 0x02 to 0x08 are unanswered
while the core soft reset is set. It passes in Icarus 13 and in a
scratch run of the sign-off command's design and bench checks with all
units in place.
