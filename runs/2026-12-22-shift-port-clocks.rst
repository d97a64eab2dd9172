..  ===========================================================================
..  2026-12-22-shift-port-clocks.rst   Shift-mode port budgets by group clock
..  ===========================================================================

======================================
Shift-mode port budgets by group clock
======================================

1  Cause
========

In the first placement, shift mode missed setup by 4.4 ns on the result
outputs, and by up to 6.7 ns on reset recovery. Both came from the
constraints, not the logic:

.. code-block:: text

   Startpoint: u_core.u_result.res_last$_DFFE_NN0P_ (... clocked by shift_g3')
   Endpoint: res_last (output port clocked by clk)
     35.000   clock shift_g3' (rise edge)
      4.501   40.161 ^ u_pad_res_last/pad (sg13g2_IOPadOut16mA)
     40.000   clock clk (rise edge)
     -4.000   35.750   output external delay
     -4.411   slack (VIOLATED)

The result registers run on the group 3 branch in test modes, yet their
ports were timed against the 10 ns test clock. The reset was left free in
shift mode, so its recovery was timed against every group edge.

2  Fix
======

In shift mode each functional port is now timed against the group clock
that clocks its registers, at 40% of the 40 ns group period: pixel inputs
against ``shift_g0``, ring ports against ``shift_g1``, result ports and
``res_ready`` against ``shift_g3``. ``rst_n`` is held inactive by case
analysis in shift mode only, since a reset during a load would clear it.
It stays free and timed in the other three modes.

==============================  ============  ============
Shift mode, slow corner         Before        After
==============================  ============  ============
WNS                             -4.411 ns     +0.564 ns
TNS                             -51.4 ns      0.0 ns
==============================  ============  ============

The run after the fix also took newer RTL (134,364 cells), so func mode
moved from -1.964 to -2.607 ns, now led by the sampler planner
(``plan_row[6]`` to ``predicted_y[0]``, 63 cells deep).

3  Not checked
==============

Capture mode still misses reset recovery by up to 6.9 ns and the result
output budget by about 4 ns. Both need a reset tree or a decision on the
test-mode budgets, and neither was changed here. Scan chains do not exist
yet, so scan data ports drive nothing and were not timed.
