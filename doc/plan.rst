..  ===========================================================================
..  plan.rst   Cardston-BCR specification: structure and clocking
..  ===========================================================================

==========================================
Cardston-BCR specification
==========================================

1  Design
=========

Cardston-BCR is the barcode and 2D symbol decoder front end of an
industrial code-reading camera. It sits between a 1280 x 960 monochrome
sensor with a 10-bit parallel bus and the camera's host processor. It is
a flat IHP SG13G2 chip: the top module ``cardston`` holds the 65 pad
cells and one instance of ``cardston_core``, which holds every unit and
all 12 SRAMs. The core clock is 115 MHz (8.695 ns).

The chip works in three phases on the pixel stream.

1. Location. A full frame passes through the input unit and the texture
   locator, which leaves a table of candidate regions.
2. Window. The host reads the table over the configuration ring and
   programs the sensor to send one region as a window of at most
   128 x 128 pixels in the next frame. The finder stores the window in
   the tile store and locates the finder patterns and four corners.
3. Symbol. The perspective sampler resamples the module grid, the
   codeword reader turns modules into codewords, and the Reed-Solomon
   decoder corrects each block and sends it out of the result port.

The behaviour of each unit is given in its own unit description, and the
ports and registers in the Cardston-BCR interface document. The
floorplan, pad ring and power grid are derived in their own section, and
the verification section lists what each testbench run checks. The
pinout, board timing, test protocols and power as seen from the board
are collected in the Cardston-BCR integration datasheet. Scan and
memory BIST follow common practice. Test-data compression, as surveyed in
"Research on test data compression of SoC based on state correlativity
and power division" (chapters 2 to 4), is not part of this tapeout.

2  Units
========

The units are the modules under ``cardston_core``, in data-flow order.
The ring node number is the value of the node field of a ring frame
(section 6) that reaches the unit's registers.

=========================  =========================  ====  ======  ===========================
Unit                       Module                     Node  Group   Memories
=========================  =========================  ====  ======  ===========================
Ring interface             ``config_ring``            0x00  1       none
Memory BIST                ``mbist_controller``       0x01  0       all 12, through collars
Input unit                 ``input_unit``             0x02  0       LB0, LB1
Texture locator            ``texture_locator``        0x03  0       HIST
Finder                     ``finder``                 0x04  1       TILE0 to TILE3, COL
Perspective sampler        ``perspective_sampler``    0x05  2 *     none (writes GRID0, GRID1)
Codeword reader            ``codeword_reader``        0x06  3       GRID0, GRID1
Reed-Solomon decoder       ``rs_decoder``             0x07  3       CW0, CW1
Result port                ``result_port``            0x08  3       none
Clock, reset, test         ``clock_control``          none  root    none
=========================  =========================  ====  ======  ===========================

The group column names the shift group (section 8) whose clock branch
drives the unit's registers. It follows the floorplan and is rebalanced
from the synthesized flop counts. The sampler (marked \*) takes three
branches: its setup stage runs on group 1, beside the finder that
supplies the corners, and its fetch planner on group 3, beside the
codeword reader. With one group per unit the sampler alone held 3,727
of 11,424 scan flops, 30% over a quarter.

3  Conventions
==============

Every register is reset by an active-low reset that asserts
asynchronously and is released synchronously in its own clock domain.
Names use whole words in lower case. Buses are little-endian
(``[N-1:0]``). A signal called ``*_valid`` qualifies data in the same
cycle, and a transfer happens in a cycle in which both ``*_valid`` and
``*_ready`` are high. Valid never depends combinationally on ready.

Every SRAM, clock gate, clock multiplexer, lockup latch and synchronizer
is instantiated through its wrapper, never as a kit cell in a unit.

=========================  ===================================================
Wrapper                    Kit cell
=========================  ===================================================
``sram_512x32``            RM_IHPSG13_1P_512x32_c2_bm_bist, with clock gate
``sram_256x64``            RM_IHPSG13_1P_256x64_c2_bm_bist, with clock gate
``sram_512x64``            RM_IHPSG13_1P_512x64_c2_bm_bist, with clock gate
``sram_256x48``            RM_IHPSG13_1P_256x48_c2_bm_bist, with clock gate
``sram_256x16``            RM_IHPSG13_1P_256x16_c2_bm_bist, with clock gate
``clock_gate``             sg13g2_slgcp_1
``clock_mux``              sg13g2_mux2_2
``lockup_latch``           sg13g2_dllrq_1, reset tied high, the cell that scan
                           stitching places between chains
``synchronizer``           two sg13g2_dfrbpq_1 in series
``reset_synchronizer``     two sg13g2_dfrbpq_1 in series, asynchronous assert
=========================  ===================================================

4  Internal interfaces
======================

4.1  Common unit ports
----------------------

Every unit has the ports below. A unit with more than one clock names
the others after their domain (``pixel_clock``, ``ring_clock``,
``result_clock``) with their own resets.

=====================  =====  ======  ==================================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==================================================
``clk``                in     1       the unit's group branch of the core clock
``rst_n``              in     1       core reset, asynchronous assert, synchronous release
``scan_en``            in     1       test enable of every clock gate in the unit
``reg_write``          in     1       one-cycle write strobe from the unit's ring node
``reg_address``        in     8       register address
``reg_write_data``     in     32      write data
``reg_read_data``      out    32      read data for ``reg_address``, combinational
=====================  =====  ======  ==================================================

A register read has no side effect. An address that the unit does not
decode reads as zero and ignores writes. Registers are 32 bits wide and
unused bits read as zero.

4.2  SRAM wrappers
------------------

Each SRAM wrapper holds its macro and a clock gate that is open in any
cycle with ``select`` or ``bist_select`` high. Read data appears one
cycle after a read and holds until the next read. ``A_DLY`` is tied high.
The BIST port has the same meaning as the functional port and takes over
the macro while ``bist_enable`` is high.

=======================  =====  ========  ==========================================
Port                     Dir    Width     Meaning
=======================  =====  ========  ==========================================
``clk``                  in     1         ungated clock of the owning unit
``scan_en``              in     1         clock gate test enable
``select``               in     1         access this cycle (MEN)
``write``                in     1         write (WEN)
``read``                 in     1         read (REN)
``address``              in     A         word address
``write_data``           in     D         write data
``write_mask``           in     D         bit write mask, 1 writes the bit
``read_data``            out    D         read data, one cycle after the read
``bist_enable``          in     1         BIST port owns the macro
``bist_select``          in     1         as ``select``
``bist_write``           in     1         as ``write``
``bist_read``            in     1         as ``read``
``bist_address``         in     A
``bist_write_data``      in     D
``bist_write_mask``      in     D
=======================  =====  ========  ==========================================

Units expose the functional port of each memory they own as module ports
named ``<memory>_select``, ``<memory>_write``, ``<memory>_read``,
``<memory>_address``, ``<memory>_write_data``, ``<memory>_write_mask``
and ``<memory>_read_data`` (memory names in lower case, for example
``lb0_address`` or ``tile2_read_data``). ``cardston_core`` instantiates
the wrappers and one ``mbist_collar`` beside each.

4.3  Tile store read port (finder to sampler)
---------------------------------------------

The tile store holds the window as blocks of 4 x 2 pixels. The block
at pixel (x, y) has block column x[6:2] and block row y[6:1], and lies
in bank {y[1], x[2]} at word address {y[6:2], x[6:3]}. A request names a
block (``tile_block_x``, ``tile_block_y``) and returns the 8 x 4 pixel
region whose top-left block it is, one word from each bank.

=======================  =====  ======  ==============================================
Port                     Dir    Width   Meaning
=======================  =====  ======  ==============================================
``tile_request``         in     1       sampler asks for a region this cycle
``tile_block_x``         in     5       block column of the top-left block, 0 to 30
``tile_block_y``         in     6       block row of the top-left block, 0 to 62
``tile_accept``          out    1       the request of this cycle is taken
``tile_data_valid``      out    1       high exactly three cycles after an accepted request
``tile_data``            out    256     pixel (row r, column c) at bits [8*(8r+c) +: 8]
``sampler_busy``         in     1       the sampler is reading the stored window
=======================  =====  ======  ==============================================

``tile_accept`` is a function of the finder's registered state and of
``tile_request`` only. The finder's own accesses take priority.

``tile_data`` is driven from registers through the finder's crossbar.
The bank outputs are registered beside the banks, ahead of the
crossbar, because a TILE macro's access at the slow corner leaves too
little of the cycle for the wire across the die to the sampler.

4.4  Grid buffers (sampler to codeword reader)
----------------------------------------------

The codeword reader owns GRID0 and GRID1 and the multiplexer on their
ports. A buffer is free, filling (sampler), full, or reading (reader).

============================  =====  ======  =========================================
Port                          Dir    Width   Meaning
============================  =====  ======  =========================================
``grid_free``                 out    1       a buffer can be filled
``grid_fill_start``           in     1       sampler takes the free buffer (one cycle)
``grid_write``                in     1       write one 64-bit word of the filling buffer
``grid_write_address``        in     9       word address
``grid_write_data``           in     64      eight modules, module i at bits [8i +: 8]
``grid_fill_done``            in     1       the symbol is complete (one cycle)
``grid_fill_size``            in     7       modules per side, valid with done
``grid_fill_transpose``       in     1       stored column-major, valid with done
============================  =====  ======  =========================================

4.5  Codeword stream (reader to decoder)
----------------------------------------

Codewords leave the reader de-interleaved, block by block. The block
parameters are valid with the first codeword of each block.

=========================  =====  ======  ===========================================
Port                       Dir    Width   Meaning
=========================  =====  ======  ===========================================
``codeword_valid``         out    1
``codeword_ready``         in     1
``codeword_data``          out    8
``codeword_first``         out    1       first codeword of a block
``codeword_last``          out    1       last codeword of a block
``codeword_symbol_last``   out    1       the block is the symbol's last
``block_length``           out    8       codewords in the block, n
``block_check_count``      out    6       check codewords, 2t, at most 32
``block_field``            out    1       0 for x^8+x^4+x^3+x^2+1, 1 for x^8+x^5+x^3+x^2+1
``block_first_root``       out    1       first root of the generator, alpha^0 or alpha^1
=========================  =====  ======  ===========================================

4.6  Result stream (decoder to result port)
-------------------------------------------

Only the corrected data codewords of each block are sent.

=========================  =====  ======  ===========================================
Port                       Dir    Width   Meaning
=========================  =====  ======  ===========================================
``result_valid``           in     1
``result_ready``           out    1
``result_data``            in     8
``result_last``            in     1       last byte of the symbol
=========================  =====  ======  ===========================================

4.7  Pixel streams (input unit)
-------------------------------

In location mode the input unit presents a 3 x 3 window to the texture
locator. In window mode it sends 8-bit pixels to the finder.

=========================  =====  ======  ==================================================
Port                       Dir    Width   Meaning
=========================  =====  ======  ==================================================
``window_pixel_valid``     out    1       one window pixel
``window_pixel``           out    8       pixel value, the top 8 of 10 bits
``window_x``               out    7       column in the window
``window_y``               out    7       row in the window
``window_frame_start``     out    1       with the first pixel of a window frame
``window_frame_end``       out    1       one cycle, after the last pixel of a window frame
``window_armed``           in     1       the finder accepts the next window frame
=========================  =====  ======  ==================================================

5  Clocks and resets
====================

``clock_control`` makes every clock and reset of the core. The core
clock enters on pad ``clk`` and is split by four root clock gates into
the group branches ``clk_group[3:0]``. In functional and BIST modes the
four gates are open. The result clock is made in the result port, beside
the east pads, from the group 3 branch: a divide-by-two register drives
the ``res_clk`` pad, and a clock gate enabled by it passes every second
``clk`` pulse to the result registers.

==================  ==================================  ==========================
Reset               Clears                              Released in
==================  ==================================  ==========================
``clk_rst_n``       ring interface, BIST controller     ``clk``
``core_rst_n``      every other unit                    ``clk``
``pixel_rst_n``     pixel capture and FIFO write side   ``pix_clk`` (falling edge)
``ring_rst_n``      ring shift register                 ``ring_clk``
``result_rst_n``    result side of the result port      ``clk`` (group 3 branch)
==================  ==================================  ==========================

6  Configuration ring
=====================

A frame is 48 bits, sent most significant bit first on ``ring_din`` while
``ring_en`` is high: write flag, 7-bit node, 8-bit address, 32-bit data.
The response to the previous frame leaves on ``ring_dout`` during the
next frame. Inside the core the request passes through the ring nodes
in the order of section 2, one register stage each, and returns to the
interface.

7  RTL freeze
=============

The RTL is frozen at commit 06506a4. From then on a change to ``rtl/``
needs a reason from a report, a review finding or a failing test, and
its commit message gives that reason. The core and die outline that the
frozen netlist gives at 53% utilization is derived in the floorplan
description (section 2.3): a 2,280 um core and a 3,080 um die, 9.486 mm2.
