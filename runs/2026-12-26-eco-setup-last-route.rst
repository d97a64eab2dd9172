..  ===========================================================================
..  2026-12-26-eco-setup-last-route.rst   Setup repair on the last ECO route
..  ===========================================================================

================================================================
2026-12-26  Setup repair on the wires of the last ECO route
================================================================

1  Change
=========

Three steps follow the ECO stage's last antenna session
(``5_3_21_eco_antenna``; floorplan document, section 9.1):

* ``5_3_22_eco_setup`` (``eco_setup.tcl``): setup repair at the slow
  corner in func mode on the extracted wires of ``5_3_21``, with buffer
  removal, sizing, pin swaps and buffering, a margin of 0.1 ns and every
  hold and delay cell kept;
* ``5_3_23_eco_reroute`` and ``5_3_24_eco_antenna``: global and detailed
  route of the changed nets, then the antenna rounds, as in the steps
  before them.

The ECO stage's first repair (``5_3_1_eco_repair``) sizes and swaps
pins only. On the flow of 85c6aa2 that left one endpoint failing, the
reader's ``module_mask``: about 25 levels of drive-1 cells, four
fanout-one placement buffers, and a ``nand4_1`` driving 22 fF of wire at
a 0.44 ns slew (runs/2026-12-25-cugr-global-route.rst).

2  Run
======

The steps ran by hand with the committed scripts' commands, at four
threads, on a copy of the ``5_3_21_eco_antenna`` database and SPEF of
the flow of cdbe3cc (the flow of 85c6aa2 with the memory-pin antenna
buffer), in a build folder of their own. The ECO check
(``eco_check.tcl``) then ran at both corners, and sign-off's timing
group ran on the result:

    signoff run -j 4 --only timing -D stage=5_3_24_eco_antenna --out ... signoff/cardston.toml

What the steps did, by their logs:

* The repair found 3 endpoints within the margin. It inserted 5
  buffers, sized 3 cells up, swapped pins on 14 and removed no buffer.
  Its own estimate went from -0.223 to -0.123 ns. The step released 43
  nets.
* The route step routed them to no violation, and the antenna session
  found no net over its ratio.
* The first two trials stopped on signal 11 in the global router: in
  ``addDirtyNet`` at the first pin swap, and in ``getPinGridPositions``
  at the first buffering. The third, which asked ``grt::have_routes``
  and then cleared the route guides, ran to the end. Two more runs of
  that step, one with the guides cleared after the question and one
  with them kept, wrote the same database byte for byte (same MD5). A
  ``make signoff`` of f98c1cc, whose script cleared the guides without
  the question, stopped on the same signal at the first pin swap. The
  script now asks the question and keeps the guides. The cause in the
  router was not traced.

Figures (ns):

==================================  ========  ========  =========================
Check                               Before    After     Source
==================================  ========  ========  =========================
ECO check, setup at slow            -0.223    -0.080    own extraction
ECO check, hold at slow             +0.095    +0.095    own extraction
ECO check, hold at fast             +0.051    +0.051    own extraction
Sign-off, func and mbist setup      -0.003    +0.122    sign-off, slow corner
Sign-off, shift setup               +0.419    +0.419    sign-off, slow corner
Sign-off, capture setup             +4.187    +4.187    sign-off, slow corner
Sign-off, hold (every mode)         +0.074    +0.074    sign-off, fast corner
==================================  ========  ========  =========================

The "before" sign-off figures are those of ``5_3_18_eco_antenna``
(runs/2026-12-25-cugr-global-route.rst). The last step of cdbe3cc
changed one net after that database. Sign-off's timing group was not
run on ``5_3_21``, so its -0.003 ns is not read on that database.

Sign-off's timing group on ``5_3_24_eco_antenna`` (844 s at -j 4):
parasitics, electrical, corners, constrained, exceptions, clocks and
sdc pass. Slack passes every item and fails only on the pending row
``cardston:slack``, under which nothing fails any more, so the row is
removed. Worst items:

* func and mbist setup +0.122 ns, still on ``module_mask``, from
  ``u_dm_walk.anchor_row[1]``;
* hold +0.074 ns at the fast corner in every mode, on an input FIFO
  entry's scan path (``entries[7].value[8]`` to ``entries[6].value[8]``,
  SCD);
* recovery +1.309 ns (slow), removal +0.243 ns (capture, fast).

3  Not run
==========

* The run above is not a whole ``make signoff``. In the flow, these
  steps run at ``FLOW_THREADS``, and a different thread count can give
  a different result.
* No GDS, drc, lvs, power, IR or function check ran on this database.
* The clock tree was not changed, so the clock skew of the previous run
  stands (clk 0.687 ns, shift group 3 0.628 ns).
