..  ===========================================================================
..  integration.rst   Chip and board integration datasheet
..  ===========================================================================

==========================================
Cardston-BCR integration
==========================================

1  Design
=========

Cardston-BCR is the barcode and 2D symbol decoder front end of an
industrial code-reading camera. It is a flat IHP SG13G2 chip on a
3,080 um square die with 65 pads: 49 signal pads, six VDD and six VSS core supply pads, and two IOVDD
and two IOVSS pad ring supply pads. The sensor bus enters on the west
edge and the result port leaves on the east edge. The configuration
ring, the core clock, the chip reset and the test mode pins are on the
south edge, and the scan data pads are on the north edge.

The core runs on ``clk`` at 115 MHz. The sensor's pixel clock
(``pix_clk``, up to 57.5 MHz) and the ring clock (``ring_clk``, 10 MHz) are
asynchronous to it. The result clock ``res_clk`` is made from ``clk``
in the result port, so the result bus is synchronous to ``clk`` at half
its rate. Scan test reuses the ``clk`` pad at 100 MHz.

This datasheet describes the interface as the specification gives it.
The specification has been revised for a second pass, in which the
result port makes ``res_clk`` from clock group 3 with a divide-by-two
register and a half-rate clock gate (Clock, reset and test control,
section 4). Each measured figure below names the run that made it
(section 10), and the sign-off state and the open items are in section 9.

2  Pads
=======

2.1  Pad cells
--------------

Each signal pad is one of the two pad cells below, and each output is
specified into a 10 pF board load.

=========================  ============  ======  =====
Pad cell                   Use           Drive   Pads
=========================  ============  ======  =====
``sg13g2_IOPadIn``         inputs        none    29
``sg13g2_IOPadOut16mA``    outputs       16 mA   20
=========================  ============  ======  =====

Note that the 10 pF load lies inside the output cell's characterized
tables but above its Liberty max_capacitance (2.1, 4.2 and 6.5 pF at the
slow, typical and fast corners), and sign-off takes that limit as an
exception for this reason. The specification names no board driver, so
the constraints model each input as driven by an ``sg13g2_buf_4``.

2.2  Pinout
-----------

Each edge holds one row of pads spread evenly, so the centre of pad
``i`` (counted from 1) lies at 320 + (i - 0.5) x 2,440 / n um from the
die corner where the edge starts, for an edge of n pads, rounded to
whole micrometres. North and south
run from west to east, east and west from north to south. The west edge
holds the sensor port in the order below (16 pads, 152.5 um slot).

========  =================  ======  ===================  ============================
Position  Pad                Dir     Cell                 Function
========  =================  ======  ===================  ============================
1         ``pix_clk``        in      ``sg13g2_IOPadIn``   forwarded sensor pixel clock
2         ``pix_fval``       in      ``sg13g2_IOPadIn``   frame valid
3         ``pix_lval``       in      ``sg13g2_IOPadIn``   line valid
4         VDD                supply  ``sg13g2_IOPadVdd``  core supply
5 to 7    ``pix_data[9:7]``  in      ``sg13g2_IOPadIn``   pixel value
8         VSS                supply  ``sg13g2_IOPadVss``  core ground
9 to 11   ``pix_data[6:4]``  in      ``sg13g2_IOPadIn``   pixel value
12        VDD                supply  ``sg13g2_IOPadVdd``  core supply
13 to 16  ``pix_data[3:0]``  in      ``sg13g2_IOPadIn``   pixel value
========  =================  ======  ===================  ============================

The east edge holds the result port (17 pads, 143.5 um slot).

========  =================  ======  =======================  ====================================
Position  Pad                Dir     Cell                     Function
========  =================  ======  =======================  ====================================
1         ``res_clk``        out     ``sg13g2_IOPadOut16mA``  result clock, ``clk`` divided by two
2         VSS                supply  ``sg13g2_IOPadVss``      core ground
3 to 6    ``res_data[7:4]``  out     ``sg13g2_IOPadOut16mA``  result byte
7         VDD                supply  ``sg13g2_IOPadVdd``      core supply
8 to 11   ``res_data[3:0]``  out     ``sg13g2_IOPadOut16mA``  result byte
12        VSS                supply  ``sg13g2_IOPadVss``      core ground
13        ``res_valid``      out     ``sg13g2_IOPadOut16mA``  ``res_data`` holds a byte
14        ``res_last``       out     ``sg13g2_IOPadOut16mA``  last byte of a symbol
15        ``res_ready``      in      ``sg13g2_IOPadIn``       host accepts bytes, asynchronous
16        IOVDD              supply  ``sg13g2_IOPadIOVdd``    pad ring supply
17        IOVSS              supply  ``sg13g2_IOPadIOVss``    pad ring ground
========  =================  ======  =======================  ====================================

The south edge holds the ring, clock, reset and mode pins (11 pads,
221.8 um slot). The ``clk`` pad is at the middle of the edge.

========  =============  ======  =======================  ====================================
Position  Pad            Dir     Cell                     Function
========  =============  ======  =======================  ====================================
1         ``ring_clk``   in      ``sg13g2_IOPadIn``       configuration ring clock
2         ``ring_en``    in      ``sg13g2_IOPadIn``       frame enable
3         ``ring_din``   in      ``sg13g2_IOPadIn``       frame data in
4         ``ring_dout``  out     ``sg13g2_IOPadOut16mA``  response data out
5         VDD            supply  ``sg13g2_IOPadVdd``      core supply
6         ``clk``        in      ``sg13g2_IOPadIn``       core clock, test clock in scan modes
7         VSS            supply  ``sg13g2_IOPadVss``      core ground
8         ``rst_n``      in      ``sg13g2_IOPadIn``       chip reset, active low
9         ``test_mode``  in      ``sg13g2_IOPadIn``       scan test mode
10        VDD            supply  ``sg13g2_IOPadVdd``      core supply
11        ``scan_en``    in      ``sg13g2_IOPadIn``       scan shift enable
========  =============  ======  =======================  ====================================

The north edge holds the scan data pads, grouped by shift group with
group 0 at the west end (21 pads, 116.2 um slot).

========  =================  ======  =======================  =======================
Position  Pad                Dir     Cell                     Function
========  =================  ======  =======================  =======================
1         IOVDD              supply  ``sg13g2_IOPadIOVdd``    pad ring supply
2, 3      ``scan_in[0:1]``   in      ``sg13g2_IOPadIn``       chains 0 and 1, group 0
4, 5      ``scan_out[0:1]``  out     ``sg13g2_IOPadOut16mA``  chains 0 and 1, group 0
6         VSS                supply  ``sg13g2_IOPadVss``      core ground
7, 8      ``scan_in[2:3]``   in      ``sg13g2_IOPadIn``       chains 2 and 3, group 1
9, 10     ``scan_out[2:3]``  out     ``sg13g2_IOPadOut16mA``  chains 2 and 3, group 1
11        VDD                supply  ``sg13g2_IOPadVdd``      core supply
12, 13    ``scan_in[4:5]``   in      ``sg13g2_IOPadIn``       chains 4 and 5, group 2
14, 15    ``scan_out[4:5]``  out     ``sg13g2_IOPadOut16mA``  chains 4 and 5, group 2
16        VSS                supply  ``sg13g2_IOPadVss``      core ground
17, 18    ``scan_in[6:7]``   in      ``sg13g2_IOPadIn``       chains 6 and 7, group 3
19, 20    ``scan_out[6:7]``  out     ``sg13g2_IOPadOut16mA``  chains 6 and 7, group 3
21        IOVSS              supply  ``sg13g2_IOPadIOVss``    pad ring ground
========  =================  ======  =======================  =======================

2.3  Supply pads
----------------

The core supply pads are the only feed points of the core ring and grid.
They are spread over the four edges as below.

=======  =====================  ========  ====  ====  =====  =====  =====
Net      Pad cell               Nominal   West  East  South  North  Total
=======  =====================  ========  ====  ====  =====  =====  =====
VDD      ``sg13g2_IOPadVdd``    1.2 V     2     1     2      1      6
VSS      ``sg13g2_IOPadVss``    0 V       1     2     1      2      6
IOVDD    ``sg13g2_IOPadIOVdd``  3.3 V     0     1     0      1      2
IOVSS    ``sg13g2_IOPadIOVss``  0 V       0     1     0      1      2
=======  =====================  ========  ====  ====  =====  =====  =====

Sign-off times the chip at 1.08 V and 125 C (slow), 1.2 V and 25 C
(typical) and 1.32 V and -40 C (fast) on VDD, with the pad cells at
3.0, 3.3 and 3.6 V on IOVDD. The supply current is given in section 8.

3  Clocks
=========

3.1  Clock pins
---------------

The board supplies three clocks and receives one. The frequencies and
periods are those of the constraints.

==============  =====  ============  ===========  ==================================================
Clock           Dir    Frequency     Period       Note
==============  =====  ============  ===========  ==================================================
``clk``         in     115 MHz       8.695 ns     functional and memory BIST modes
``clk``         in     100 MHz       10 ns        scan shift, 40 ns cycles around a capture
``pix_clk``     in     57.5 MHz      17.39 ns     asynchronous to ``clk``, at most half its rate
``ring_clk``    in     10 MHz        100 ns       continuous, up to 10 MHz, asynchronous to ``clk``
``res_clk``     out    57.5 MHz      17.39 ns     ``clk`` divided by two
==============  =====  ============  ===========  ==================================================

``res_clk`` stops low while ``rst_n`` or the core soft reset holds the
result side in reset, and in test modes.

3.2  Insertion delay and skew
-----------------------------

The specification limits the insertion delay of each clock to 3.5 ns
from its pad and the skew to 0.6 ns within each clock domain and each
shift group. The insertion delay counts from the pad edge that causes a
sink's clock edge (the falling edge for ``pix_clk``) at the slow corner
without derates, and for the result clock it ends at the output
registers of the result bus, so the output pad is not part of it. The
figures below are ``make check-clocks`` with sign-off's slow SPEF on the
final database of the ``make signoff`` of 9202b93 (run record of
2026-12-29, "Result clock in the clock window, and a signed-off run").
Every clock and shift group meets both limits.

=============  ============  ========  ====================================
Clock          Insertion     Skew      Earliest and latest sink
=============  ============  ========  ====================================
``clk``        3.324 ns      0.554 ns  a sampler setup register, a sampler
                                       projection register
``pix_clk``    2.453 ns      0.358 ns  the frame valid capture register, a
                                       pixel FIFO entry
``ring_clk``   2.365 ns      0.215 ns  the ring's frame shift register, a
                                       lockup latch
result clock   2.812 ns      0.024 ns  the result port's registers
shift group 0  3.364 ns      0.575 ns  the ring's frame shift register, a
                                       pixel FIFO entry
shift group 1  3.206 ns      0.418 ns  TILE3, a finder geometry register
shift group 2  3.033 ns      0.263 ns  a sampler setup register, a sampler
                                       interpolator
shift group 3  3.324 ns      0.536 ns  a result bus register, a sampler
                                       projection register
=============  ============  ========  ====================================

The ECO stage's memory clock step gives each memory clock pin ahead of
the registers' window one more buffer level, and its clock window step
brings the earliest and latest ``clk`` sinks and the result clock's
sinks into one window (Floorplan, pad ring and power grid, section 9.1).
The ten result bus registers are clocked within 6 ps of each other, and
the result clock's 34 sinks within 24 ps.

The board sees these delays only through the timing at the pins
(section 4). The forwarded clock's delay from the ``clk`` pad to the
``res_clk`` pad is not a limit, because the host times the result bus
against ``res_clk`` itself.

4  Board timing
===============

4.1  Sensor port
----------------

Pixels are sampled on the falling edge of ``pix_clk``. A frame is the
time for which ``pix_fval`` is high, and a line the time for which
``pix_lval`` is high inside it. ``pix_clk`` may run up to half the core
clock, because the core takes one pixel every second ``clk`` cycle. The
sensor must meet the timing below at the pins.

==============================================  =======  =======  =====
Parameter                                       Min      Max      Unit
==============================================  =======  =======  =====
``pix_clk`` frequency                                    57.5     MHz
``pix_data``, ``pix_fval``, ``pix_lval`` valid           7.5      ns
after the rising edge of ``pix_clk``
hold after the next rising edge                 0                 ns
==============================================  =======  =======  =====

4.2  Result port
----------------

``res_data``, ``res_valid`` and ``res_last`` are launched by the
``clk`` edge at which ``res_clk`` falls, and the host samples them on
the rising edge of ``res_clk``. A byte is taken at every rising edge
with ``res_valid`` high, whatever the level of ``res_ready``. After
``res_ready`` falls, at most four more bytes are sent, so the host must
keep room for four bytes. With ``res_ready`` high the port sends one
byte a cycle (57.5 Mbyte/s). The chip meets the timing below at the
pins.

=========================================  =====  ===  ====
Parameter                                  Min    Max  Unit
=========================================  =====  ===  ====
``res_clk`` period                         17.39       ns
result bus valid before the rising edge    6.7         ns
of ``res_clk``
result bus change after the falling               2.0  ns
edge of ``res_clk`` (8.695 - 6.7)
hold after the rising edge of ``res_clk``  0           ns
=========================================  =====  ===  ====

4.3  Configuration ring
-----------------------

A frame is 48 bits, sent most significant bit first on ``ring_din``
while ``ring_en`` is high: write flag, 7-bit node, 8-bit address and
32-bit data. The response to a frame leaves on ``ring_dout`` during the
next frame, with busy, dropped, empty, unanswered and write flags in
bits 47 to 43, the address in bits 39:32 and the data in bits 31:0
(Configuration ring, section 4). ``ring_clk`` runs continuously at up to
10 MHz. The host leaves at least 8 ``ring_clk`` cycles with ``ring_en``
low between frames. The port timing is below.

==============================================  =======  =======  =====
Parameter                                       Min      Max      Unit
==============================================  =======  =======  =====
``ring_clk`` frequency                                   10       MHz
``ring_en``, ``ring_din`` valid after the                45       ns
rising edge of ``ring_clk``
hold after the next rising edge                 0                 ns
``ring_dout`` valid before the next rising      45                ns
edge
==============================================  =======  =======  =====

4.4  Other pins
---------------

``rst_n`` and ``res_ready`` are asynchronous. ``rst_n`` asserts all
resets at once, and its release passes the reset synchronizers, so the
constraints bound it to one core period and check no hold. ``test_mode``
is static in all modes. In functional and memory BIST modes the scan
pads are timed at 40% of the core period against ``clk`` (3.478 ns),
the tester's budget. The shift and capture timing of the test pins is
given in section 6.

4.5  Slack at the pins
----------------------

Every port budget is met in the ``make signoff`` of 9202b93 (run record
of 2026-12-29, "Result clock in the clock window, and a signed-off
run"), which ended SIGNOFF PASS in both variants. The slack check times every mode in each
variant, and each item names the worst path of its kind over all ports
and registers. The port budgets are those of section 4 and section 6:
the sensor bus 7.5 ns against ``pix_clk``, the result bus 6.7 ns
against ``res_clk``, the ring 45 ns against ``ring_clk``, and the test
pins 16 ns of the tester cycle.

========  ======================  ======  ===========  ==============================================================
Mode      Check                   Corner  Slack        Path                                                          
========  ======================  ======  ===========  ==============================================================
func      result bus setup        slow    +0.291 ns    u_core.u_result.res_data[7]/Q to res_data[7]
func      output hold             fast    +2.705 ns    u_core.u_ring.response_shift[47]/Q to ring_dout
func      setup, worst endpoint   slow    +0.122 ns    u_core.u_reader.u_dm_walk.anchor_row[1]/Q to u_core.u_reader.u_position.module_mask/D
func      hold, worst endpoint    fast    +0.074 ns    u_core.u_input.u_fifo.entries[7].value[8]/Q to u_core.u_input.u_fifo.entries[6].value[8]/SCD
func      recovery                slow    +1.309 ns    rst_n to u_core.u_clock_control.u_result_reset.u_stage_2/RESET_B
func      removal                 fast    +0.259 ns    u_core.u_input.u_fifo.u_read_reset.u_stage_2/Q to u_core.u_input.u_fifo.u_write_release.u_stage_2/RESET_B
shift     setup, worst endpoint   slow    +0.419 ns    ring_en to u_core.u_ring.response_shift[43]/D
shift     output hold             fast    +2.106 ns    u_core.u_result.res_data[4]/Q to res_data[4]
capture   setup, worst endpoint   slow    +4.186 ns    u_core.u_ring.request_hold[4]/Q to u_lockup_2/D
capture   output setup            slow    +14.391 ns   u_core.u_ring.response_shift[47]/Q to ring_dout
capture   removal                 fast    +0.243 ns    rst_n to u_core.u_clock_control.u_pixel_reset.u_stage_2/RESET_B
capture   hold, worst endpoint    fast    +0.074 ns    u_core.u_input.u_fifo.entries[7].value[8]/Q to u_core.u_input.u_fifo.entries[6].value[8]/SCD
========  ======================  ======  ===========  ==============================================================

5  Power-up, reset and modes
============================

5.1  Power-up
-------------

The specification gives no order for the VDD and IOVDD supplies.
``rst_n`` must be held low until the supplies are stable and for its
minimum length after that (section 5.2), with ``test_mode`` and
``scan_en`` low. The registers that a reset clears
are cleared asynchronously, so no clock needs to run while ``rst_n`` is
low. Each clock domain leaves reset on the second rising edge of its own
clock after ``rst_n`` rises, so a domain whose clock is stopped stays in
reset until that clock has run.

After ``rst_n`` rises the host waits at least four ``ring_clk`` cycles,
and the first frame starts only after ``ring_en`` has been sampled low
once. The first response shows empty, and a read of CHIP_ID (node 0x00,
address 0x00) returns 0x43425201. SRAM contents are undefined after
power-up.

5.2  Resets
-----------

``rst_n`` asserts all resets. The two soft resets are the bits of
SOFT_RESET (node 0x00, address 0x01), bit 0 for the pixel domain and
bit 1 for the core. Each reset, what asserts it and its minimum length
are listed below (Clock, reset and test control, section 5).

================  ========================  ============================  ===========================
Reset             Asserted by               Clears                        Minimum length
================  ========================  ============================  ===========================
``clk_rst_n``     ``rst_n``                 ring interface and nodes,     100 ns
                                            BIST controller and collars
``core_rst_n``    ``rst_n``, SOFT_RESET[1]  every other unit on ``clk``   100 ns, or 8 ``clk`` cycles
                                                                          (70 ns) as soft reset
``result_rst_n``  ``rst_n``, SOFT_RESET[1]  result side of the result     as ``core_rst_n``
                                            port, released on
                                            ``clk_group[3]``
``pixel_rst_n``   ``rst_n``, SOFT_RESET[0]  pixel capture and pixel FIFO  100 ns, or one ``pix_clk``
                                                                          cycle as soft reset
``ring_rst_n``    ``rst_n``                 ring frame and response       100 ns
                                            shifters
================  ========================  ============================  ===========================

The 100 ns of ``rst_n`` cover the pad, the reset tree and the four
result clock cycles that the result port's crossing needs. A soft reset
pulse made with two ring frames lasts at least 56 ``ring_clk`` cycles
(5.6 us), well above both soft reset minimums. Neither soft reset
touches the ring, so the host can always clear them. A request to nodes
0x02 to 0x08 while the core soft reset is set is unanswered. In test
modes each reset follows ``rst_n`` directly and the soft resets are
masked.

5.3  Modes
----------

The mode is set by the two test pins, the clock on ``clk`` and, for
memory BIST, a write over the ring. The modes are listed below.

=============  =============  ===========  ========================================  ================================
Mode           ``test_mode``  ``scan_en``  ``clk``                                   Entered by
=============  =============  ===========  ========================================  ================================
functional     0              0            115 MHz                                   release of ``rst_n``
memory BIST    0              0            115 MHz                                   CONTROL[0] of node 0x01
scan shift     1              1            100 MHz, each group at 25 MHz             tester
scan capture   1              0            one 5 ns pulse in a 40 ns tester cycle    tester
=============  =============  ===========  ========================================  ================================

``scan_out`` is held low outside test mode, and ``scan_in`` has no
effect while ``scan_en`` is low. In test modes ``pix_clk`` and
``ring_clk`` are not used, since their registers run on the group
branches of ``clk``.

5.4  Operating sequence
-----------------------

A symbol is read in the steps below. Registers are given in the
Cardston-BCR interface, section 5.

1. After reset, read CHIP_ID and set the locator thresholds and the
   input unit's frame size.
2. Send a full frame in location mode and read the region table.
3. Program the sensor to send one region as a window, switch the input
   unit to window mode and arm the finder.
4. After the window frame, read the finder's results and write the four
   corners and the module count to the sampler, then start it.
5. Write the symbol's settings to the codeword reader (symbology, size,
   mask and block table) and start its grid buffer. Release the window
   when the sampler has finished.
6. Take the corrected data codewords from the result port. The decoder's
   status registers flag any block that could not be corrected.

The host can sample the next symbol and write its settings while the
previous one is still being decoded, because the settings are kept for
each grid buffer. Symbols of 8 to 64 modules a side are sampled. A block
with more than 32 check codewords is a parameter error and is sent
unchanged, flagged as uncorrectable.

6  Scan test
============

6.1  Shift
----------

The eight chains sit in four shift groups, chain ``k`` in group
``k/2``, and each group is clocked by its own gated branch of ``clk``.
With ``test_mode`` and ``scan_en`` high the tester drives ``clk`` at
100 MHz and the group gates open in rotation. The first rising edge of
``clk`` after ``scan_en`` rises reaches group 0, the next group 1, and
so on, so each group shifts once every 40 ns and no two groups rise
within 10 ns of each other. A group pulse is 5 ns wide. The rotation
counter is cleared in each cycle with ``scan_en`` low, so the rotation
always restarts at group 0. Before the first load of a test, ``rst_n``
low or one ``clk`` edge with ``scan_en`` low clears it.

The shift timing at the pins is given against the clock of each group,
whose rising edges are the ``clk`` edges that reach it.

=============================================  =======  =======  =====
Parameter                                      Min      Max      Unit
=============================================  =======  =======  =====
``clk`` period in shift                        10                ns
``scan_in[k]`` valid after the edge of group            16       ns
``k/2``
hold after the next edge of that group         0                 ns
``scan_out[k]`` valid before the next edge of  16                ns
group ``k/2``
=============================================  =======  =======  =====

A load or unload takes four ``clk`` cycles for each flop of the longest
chain. ``test_mode`` and ``rst_n`` are static during a pattern.

6.2  Capture
------------

A stuck-at capture takes one 40 ns tester cycle on each side of the
capture pulse, in the steps below (Clock, reset and test control,
section 3.1).

====  ===========  ==============================================================
Step  Time         Action
====  ===========  ==============================================================
1     0            last shift pulse of the load, any group
2     0 to 40 ns   ``clk`` held low for one tester cycle, ``scan_en`` falls
3     40 ns        capture pulse, 5 ns wide, on all four groups together
4     40 to 80 ns  ``clk`` low, ``scan_en`` rises after the pulse has ended,
                   the chain ends are strobed on ``scan_out``
5     80 ns        first shift pulse of the unload, on group 0
6     90 ns on     shift at 100 MHz, groups 1, 2, 3, 0 and so on
====  ===========  ==============================================================

Inputs, ``scan_en`` included, change within the first 16 ns of a
tester cycle, and outputs are strobed at its end. The constraints count
these 16 ns, and the 16 ns of a group period for the pixel and result
pins in shift, from the mean clock arrival at the registers, as the
specification's port budgets do. In shift the ring inputs change within
4 ns of a ``clk`` edge, 40% of the test clock period, because their
registers can stand in more than one group. That arrival is about 2.9 ns after the
``clk`` edge at the pad on the tree database, so an input must not
change before it. ``scan_en`` must not
rise while the capture pulse is high, because a register that captures
on the falling edge would then shift in place of capturing.

6.3  Chains
-----------

All flops are scan flops except the rotation counter and the result
divider, which run on the ungated clock. Each group's flops are cut into
two chains whose lengths differ by one at most. A lockup latch
(``sg13g2_dllrq_1``) stands where a chain passes from a core branch to
the pixel, ring or result branch, and ahead of the first-pass
falling-edge result registers. The chains of the final database of the
``make signoff`` of 9202b93 are below, as its chain order file gives
them.

=======  =====  ===============  ================  =====  ========
Chain    Group  Input pad        Output pad        Flops  Lockups
=======  =====  ===============  ================  =====  ========
0        0      ``scan_in[0]``   ``scan_out[0]``   1,596  2
1        0      ``scan_in[1]``   ``scan_out[1]``   1,596  0
2        1      ``scan_in[2]``   ``scan_out[2]``   1,550  1
3        1      ``scan_in[3]``   ``scan_out[3]``   1,549  0
4        2      ``scan_in[4]``   ``scan_out[4]``   1,573  0
5        2      ``scan_in[5]``   ``scan_out[5]``   1,572  0
6        3      ``scan_in[6]``   ``scan_out[6]``   1,573  1
7        3      ``scan_in[7]``   ``scan_out[7]``   1,573  0
=======  =====  ===============  ================  =====  ========

The groups hold 3,192, 3,099, 3,145 and 3,146 scan flops, each within
1.5% of a quarter. The staggered scan shift simulation on that run's
final netlist passed all eight chains in 1,660 shifts each at 10 ns
spacing, with a capture pulse between 40 ns tester cycles and an unload
(310 s; run record of 2026-12-29, "Result clock in the clock window, and
a signed-off run").

6.4  Chain order file
---------------------

The chain order is handed over as a plain text file beside the netlist.
For each chain it holds one header line, then one line for every element
in shift order. The first element takes its scan input from the chain's
``scan_in`` pad and the last one drives its ``scan_out`` pad. The lines
are listed below.

==============  ====================================================================
Line            Fields, separated by blanks
==============  ====================================================================
header          ``chain``, chain number, ``group``, group number, ``scan_in`` and
                its pad instance, ``scan_out`` and its pad instance, ``length``
                and the number of flops, ``lockups`` and the number of latches
element         chain number, group number, position, ``flop`` or ``lockup``,
                instance name as in the netlist
==============  ====================================================================

Lines that start with ``#`` are comments. The length counts flops only,
because a lockup latch adds no shift. A chain of length ``L`` therefore
needs ``L`` pulses of its group to load, and the first bit shifted in
reaches ``scan_out`` after ``L`` pulses. For example, the header of chain
0 reads ``chain 0 group 0 scan_in u_pad_scan_in_0 scan_out
u_pad_scan_out_0 length 1476 lockups 1`` in the placement of 4cf2556.
``make handoff`` delivers the file as ``cardston.chains``, exactly as the
scan shift simulation reads it.

7  Memory BIST
==============

7.1  Registers
--------------

The memory BIST controller answers on ring node 0x01 and tests the
selected SRAMs in parallel through its BIST port with a March C-
sequence. Its registers are below (Cardston-BCR interface, section 5).

=========  ====================  ======  =======  ===========================================
Address    Name                  Access  Reset    Fields
=========  ====================  ======  =======  ===========================================
0x00       CONTROL               rw      0x0      write [0] = 1 starts a test, [1] = 1 with
                                                  the start selects the diagnostic test,
                                                  read [0] running, [1] diagnostic
0x01       SELECT                rw      0xFFF    [11:0] memories to test
0x02       STATUS                ro      0x0      [0] running, [1] done, [2] some memory
                                                  failed
0x03       PASS                  ro      0x0      [11:0] tested and passed, valid with done
0x04       FAIL                  ro      0x0      [11:0] failed
0x10-0x1B  FIRST_FAIL_0 to 11    ro      0x0      [8:0] address of the first failing read
=========  ====================  ======  =======  ===========================================

Bit ``m`` of SELECT, PASS and FAIL and register 0x10 + ``m`` belong to
memory ``m`` below.

======  ========  =====  =====
Number  Memory    Words  Bits
======  ========  =====  =====
0       LB0       512    32
1       LB1       512    32
2       HIST      256    64
3       TILE0     512    64
4       TILE1     512    64
5       TILE2     512    64
6       TILE3     512    64
7       COL       256    48
8       GRID0     512    64
9       GRID1     512    64
10      CW0       256    16
11      CW1       256    16
======  ========  =====  =====

7.2  Procedure
--------------

The units that own the memories must be idle during a test, because the
BIST port takes over the macro and a functional access is neither
detected nor defined. The core soft reset keeps them idle, while
the ring and the BIST controller keep running. The host runs a test with
the frames below, given as 48-bit hexadecimal values.

====  ==================  ==============================================================
Step  Frame               Action
====  ==================  ==============================================================
1     0x800100000002      set the core soft reset (SOFT_RESET = 0x2)
2     0x810100000FFF      write SELECT, here all 12 memories
3     0x810000000001      start the normal test (0x810000000003 starts the diagnostic
                          test)
4     0x010200000000      read STATUS, repeated until bit 1 (done) is set
5     0x010300000000      read PASS
6     0x010400000000      read FAIL
7     0x01nn00000000      read FIRST_FAIL of each failing memory, nn = 0x10 + ``m``
8     0x800100000000      clear the core soft reset
====  ==================  ==============================================================

Each response arrives during the next frame, so the read of step 7 is
answered by the frame of step 8. A test takes 5,120 ``clk`` cycles and
five more to drain, about 44.6 us at 115 MHz, which is the time of
eight ring frames with their gaps. A start written during a test is
ignored, and SELECT is latched at the start.

7.3  Results
------------

The results after done are listed below for the normal test and for
the diagnostic test, which inverts the values that the reads of two
March elements expect and so shows that each selected collar can
report a failure.

=============================  ======  ===============  =============  ===========================
Test and outcome               STATUS  PASS             FAIL           FIRST_FAIL_m
=============================  ======  ===============  =============  ===========================
normal, all selected memories  0x2     SELECT           0              not valid
pass
normal, memory ``m`` fails     0x6     bit ``m`` clear  bit ``m`` set  first failing word of ``m``
diagnostic, selected memories  0x6     0                SELECT         511, or 255 for a 256-word
work                                                                   memory
=============================  ======  ===============  =============  ===========================

After a diagnostic test CONTROL reads 0x2 until the next start. Memory
BIST passed from the pads on the final netlist in the gate-level check
(gatesim, 24 of 24 items) of both variants of the ``make signoff``
of 9202b93.

8  Power
========

8.1  Workloads and IR drop
--------------------------

The specification limits the static IR drop to 2% per rail at 1.25
times the power of each of two workloads, which is 1.6% at the
workload's own power. The functional workload is full-frame location
with sampling and decoding alongside: bench run ``func_power``, over the
window in which 1,280-pixel lines stream into the locator while a
symbol is sampled and another decoded (Cardston-BCR verification,
section 4), the shift workload is every group shifting random data (bench run
``shift_power``), memory BIST is the bench's BIST run and capture a
burst of capture pulses with all groups together. Each is held to the
same limit. Power is at the typical corner, with the memories on their
typical-only model, so every figure below is an estimate.

==========  =============  ===========  ===========  ===========  =======
Workload    Mode           Power        Drop, VDD    Drop, VSS    Limit
==========  =============  ===========  ===========  ===========  =======
func        functional     150.9 mW     0.75%        0.54%        1.6%
shift       scan shift     70.7 mW      0.32%        0.23%        1.6%
mbist       memory BIST    147.8 mW     0.78%        0.50%        1.6%
capture     scan capture   49.6 mW      0.21%        0.15%        1.6%
==========  =============  ===========  ===========  ===========  =======

Every figure is from the ``make signoff`` of 9202b93 (run record of
2026-12-29, "Result clock in the clock window, and a signed-off run"):
the func workload over the ``func_power`` window, the others over theirs.
The grid itself is sized for up to
390 mW of core power by the core ring (Floorplan, pad ring and power
grid, section 5.2).

8.2  Supply current
-------------------

No run reports the current of each supply pad. Taken at 1.2 V, the
functional 150.9 mW is 126 mA from VDD and memory BIST's 147.8 mW is
123 mA, about 21 mA for each of the six VDD pads if they share
it evenly. These are averages derived from the estimated power above,
not measurements. The IOVDD current of the
output pads into their board loads has not been measured or estimated,
and no pending row holds it.

9  Sign-off state
=================

The present layout, that of the flow of 5ede90a with a diode beside
every memory input and every gate that a memory drives, is not signed
off. In its ``make signoff`` of e856660 (run record of 2026-12-30,
"Diodes beside the memories") both variants, func and shift, ended
SIGNOFF OPEN with drc alone open: the design's strict antenna deck finds
one gate over the antenna ratio, the D input of the sampler register
``recip_value[3]`` at 200.8 against 200 from Metal4 up. No memory input
and no gate that a memory drives is over the ratio. The project's clock
check fails shift group 0 at 0.617 ns against 0.6 ns. The pending list
of the sign-off configuration holds both items
(``cardston:drc:own/antenna_strict/*`` and ``clock_skew``). The table
gives the figures of the make signoff of 9202b93, the layout before the
diodes, which ended SIGNOFF PASS before sign-off's drc ran the strict
deck, except the rows marked e856660. The items that bear on integration are below.

=====================  ====================  ===================================
Item                   Limit                 Figure
=====================  ====================  ===================================
setup, hold, ports     no negative slack in  func and mbist setup +0.101 ns,
                       any mode              shift +1.562 ns, capture
                                             +4.172 ns, hold +0.066 ns
sensor bus             7.5 ns at 57.5 MHz    +0.101 ns
result bus             no negative slack     +0.369 ns
clock insertion        3.5 ns                ``clk`` 3.324 ns, every clock met
clock skew             0.6 ns                e856660: ``clk`` 0.559 ns; shift
                                             group 0 0.617 ns (pending),
                                             groups 1 to 3 0.518, 0.251,
                                             0.482 ns
reset crossings        two-stage             15 of 15 items pass
                       synchronizers
equivalence            layout equals RTL     six items proved
DRC                    kit rules, clean      e856660: kit rules and density
                                             clean; strict antenna deck: one
                                             gate at 200.8 against 200
                                             (pending)
LVS                    clean                 passes in both variants
record                 figures within 2% of  both variants recorded; shift
                       the recorded run      compared, 28 of 28 items
=====================  ====================  ===================================

The items below are open without a pending row.

* The IOVDD current has not been measured.
* The specification names no supply sequence and no board driver.

10  Runs cited
==============

The figures in this datasheet come from the run record below.

=========================================================  =========  =============================================
Run record                                                 Commit     Figures used
=========================================================  =========  =============================================
2026-12-29 Result clock in the clock window, and a         9202b93    slack, sensor and result bus, insertion and
signed-off run                                                        skew, crossings, equivalence, power and IR
                                                                      drop of every workload, lvs, record
2026-12-30 Diodes beside the memories                      e856660    sign-off state, drc, clock skew
=========================================================  =========  =============================================
