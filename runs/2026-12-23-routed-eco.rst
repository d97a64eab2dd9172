..  ===========================================================================
..  2026-12-23-routed-eco.rst   Repair on the extracted routed database
..  ===========================================================================

=====================================================================
2026-12-23  Repair on the extracted routed database, and placed timing
=====================================================================

1  Runs
=======

Three changes were tried against the worst setup paths, which all lie in
the decoder's Berlekamp-Massey iteration. Each started from a database of
the clean-clone run of commit 79a1010. Timing is the func mode at the
slow corner with 5% OCV and 250 ps uncertainty. Routed figures come from
an OpenRCX extraction with the platform's pattern rules, placed figures
from placement estimates.

2  Rebuffer chains at placement
===============================

The placed database read -4.196 ns. Its worst path ran through 75 buf_1
cells in series, each driving only the next, which setup repair had put
on one side load of the decoder (3.2 ns of the path)::

    0.199    0.925 v rebuffer36111/X (sg13g2_buf_1)
    0.257    1.182 ^ ..._xnor2_1_A/Y (sg13g2_xnor2_1)
    0.197    1.379 ^ rebuffer36203/X (sg13g2_buf_1)
    ...
    0.107   11.085 ^ rebuffer36127/X (sg13g2_buf_1)

Removing the chain cells and repairing again without buffering gave the
figures below on the same database. The change is in placement (commit
bc674a1). A repair that could buffer again put 72 chain cells back. A
clean-clone CI run of bc674a1 placed the design anew, removed 75 chain
cells and read -0.984 ns (TNS -37.0 ns) in func and mbist.

==========================  ==========  ==========
Placed, func, slow          WNS (ns)    TNS (ns)
==========================  ==========  ==========
As placed                   -4.196      -58.3
Chain cells removed         -0.961      -42.7
Second repair, no buffers   -0.960      -40.0
==========================  ==========  ==========

The worst path left starts at the iteration counter, passes the
``iteration + 1 < iteration_count`` compare that selects the window's
input, then a gate driving 0.147 pF (1.17 ns), the term products, the
discrepancy sum and its reduction, and ends on ``delta_copy``. It misses
the specification's 5% criterion (-0.43 ns) by 0.53 ns.

3  Registered iteration compares
================================

On a branch that was not merged, the window input's select, the last
iteration flag and the length test were made registers, updated where
the iteration counter is. A k-induction proof (SymbiYosys, depth 6)
showed the module equal to the frozen one at its ports, and failed on a
copy with a late window select. The decoder's unit bench, the top-level
bench and coverage passed. Placed again from synthesis, the compares
left every failing path, but the worst slack became -1.903 ns (TNS
-67.7 ns). An xnor2_1 in the discrepancy sum then drove 0.149 pF to a
buffer 790 um away, as the locator's cells spread over 1.1 mm of the
core. The kit has no stronger XOR cell, so repair cannot mend it by
sizing. The RTL stays frozen at 06506a4, and the change was not kept.

4  Repair on the routed database
================================

A stage after detailed routing extracted the routed database, repaired
slew, capacitance and setup at the slow corner on the extracted wires,
locked every cell that kept its master while the new cells were
legalized, took up every signal wire and routed the design again. The
router ended with no violation, and the antenna loop with no net.

==================================  ==========  ==========  ===========
Routed, func, slow, extracted       WNS (ns)    TNS (ns)    Hold (ns)
==================================  ==========  ==========  ===========
Before the repair                   -3.657      -276.7      -0.649
Repaired, same wires                -2.221      -104.8      -0.649
Routed again                        -4.684      -522.7      -0.529
==================================  ==========  ==========  ===========

The new route took the decoder's nets elsewhere. Its worst path has an
xnor2_1 driving 0.360 pF (3.39 ns), and the antenna diodes of the last
round loaded the scan output nets to 6.75 ns of slew, so 485 pins broke
a slew, capacitance or fanout limit. The repair had been made for wires
that the second route did not keep. The stage was not added to the flow.

5  Not checked
==============

Hold at the fast corner, the test modes and the clock figures were not
read on the rerouted database. Placement noise between runs was not
measured; each placed figure is from one run.
