..  ===========================================================================
..  interface.rst   Cardston-BCR ports and registers
..  ===========================================================================

==========================================
Cardston-BCR interface
==========================================

1  Ports
========

Cardston-BCR has 49 signal pads. Inputs use the kit's input pad cell and
outputs its 16 mA output pad cell. Every output drives a 10 pF board
load. The table below lists the signal ports by edge.

==================  =====  =====  ==========  ==================================================
Port                Dir    Width  Edge        Meaning
==================  =====  =====  ==========  ==================================================
``pix_clk``         in     1      west        forwarded sensor pixel clock, up to 57.5 MHz
``pix_fval``        in     1      west        frame valid
``pix_lval``        in     1      west        line valid
``pix_data``        in     10     west        pixel value
``res_clk``         out    1      east        result clock, core clock divided by two
``res_data``        out    8      east        result byte
``res_valid``       out    1      east        ``res_data`` holds a byte
``res_last``        out    1      east        last byte of a symbol
``res_ready``       in     1      east        host accepts bytes, asynchronous
``clk``             in     1      south       core clock, 115 MHz (100 MHz in test modes)
``rst_n``           in     1      south       chip reset, active low, asynchronous
``ring_clk``        in     1      south       configuration ring clock, 10 MHz
``ring_en``         in     1      south       frame enable
``ring_din``        in     1      south       frame data in
``ring_dout``       out    1      south       response data out
``test_mode``       in     1      south       scan test mode
``scan_en``         in     1      south       scan shift enable
``scan_in``         in     8      north       scan chain inputs
``scan_out``        out    8      north       scan chain outputs, low outside test mode
==================  =====  =====  ==========  ==================================================

In shift and capture the tester changes every input within 40% of its
cycle from the test clock's edge at the pin, and may change it at that
edge, while the registers see the edge one clock tree insertion later.
``rst_n``, ``pix_fval``, ``pix_lval``, ``pix_data``, ``res_ready`` and
``scan_in`` feed registers next to their pads, so each enters the core
through a test-mode input delay (``test_input_delay``): six delay cells
(about 2.2 ns at the fast corner and 4.2 ns at the slow one) on a
multiplexer leg that ``test_mode`` selects. With ``test_mode`` low the
input passes the multiplexer alone, so the delay takes nothing from the
functional budgets below.

2  Sensor port
==============

Pixels are sampled on the falling edge of ``pix_clk``. The sensor must
hold ``pix_data``, ``pix_fval`` and ``pix_lval`` stable from 7.5 ns after
a rising edge until the following rising edge. A frame is the time for
which ``pix_fval`` is high, and a line the time for which ``pix_lval``
is high inside it.

3  Result port
==============

``res_data``, ``res_valid`` and ``res_last`` change on the falling edge
of ``res_clk`` and are sampled by the host on its rising edge. At the
pins they are valid 6.7 ns before that rising edge, so at most 2.0 ns
(8.695 - 6.7 ns) after the falling edge. A byte is taken
on every rising edge of ``res_clk`` with ``res_valid`` high. After
``res_ready`` falls, at most four more bytes are sent. ``res_clk`` stops
low while ``rst_n`` or the core soft reset holds the result side in
reset, and in test modes.

4  Configuration ring
=====================

The ring port is sampled and driven on ``ring_clk``. Frames and
responses are specified in the configuration ring section of the unit
descriptions.

5  Registers
============

Every register is reached by a ring frame that names its node and
address. The tables below give each node's registers.

.. include:: registers/config_ring.rst
.. include:: registers/mbist_controller.rst
.. include:: registers/input_unit.rst
.. include:: registers/texture_locator.rst
.. include:: registers/finder.rst
.. include:: registers/perspective_sampler.rst
.. include:: registers/codeword_reader.rst
.. include:: registers/rs_decoder.rst
.. include:: registers/result_port.rst
