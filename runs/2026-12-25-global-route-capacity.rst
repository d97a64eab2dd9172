..  ===========================================================================
..  2026-12-25-global-route-capacity.rst   Global route overflow and Metal5
..  ===========================================================================

=============================================
2026-12-25  Global route overflow and Metal5
=============================================

1  Metal5 held back
===================

The global route of the revised RTL at 4cf2556 read -6.992 ns at the slow
corner, on the Chien-Forney denominator sums, which the router took round
the GRID0 column with slews near 6 ns. The route held 5% of Metal5 back,
and Metal5 is the only layer that crosses a memory column. The same tree
database was routed again with nothing held back on Metal5 and otherwise
the script of 6244723 (Metal2 0.50, Metal3 0.35, Metal4 0.10), with four
threads. The timing below was read with one script from both databases,
global-route parasitics, func constraints and propagated clocks.

===================================  ============  ============
Figure                               Metal5 0.05   Metal5 0.0
===================================  ============  ============
Overflow, first route                433           385
Overflow after repair and reroute    413           412
Setup WNS                            -6.992 ns     -1.949 ns
Setup TNS                            -195.9 ns     -59.1 ns
Hold WNS                             -0.205 ns     -0.283 ns
===================================  ============  ============

The worst path is still a Chien-Forney sum, ``sum_denominator[4]``. One
drive-1 XOR now drives 0.373 pF at a slew of 4.80 ns and takes 3.52 ns of
the path, against the 2.51 ns slew limit. The repair before the second
route did not see that net at its new length, so it waits for the
routed-database repair. The next paths are the sampler planner
(``tile_block_y[1]``, -1.462 ns) and the reader's ``module_mask``
(-0.897 ns). The change is in 072b7ce.

2  Where the overflow lies
==========================

Every overflowed gcell of the second route with Metal5 at 0.0 lies in
the gcell columns at x = 1,108.8 to 1,123.2, 1,490.4 to 1,504.8 and
2,174.4 to 2,181.6 um. They sit 34 to 45 um inside the pin edge of the
TILE0 and TILE2, TILE1 and TILE3, and GRID columns, where each turned
memory has a Metal4 obstruction band across its whole length (y = 39.1 to
45.2 um in the macro's own frame) and its supply pins break. The
congestion report gives those gcells zero horizontal capacity::

    violation type: Horizontal congestion
        srcs: net:u_core.u_sampler.next_y_negative
        comment: capacity:0 usage:1 overflow:1
        bbox = (1490.4000, 1375.2000) - (1497.6000, 1382.6000) on Layer -

The overflow of that route is counted by gcell column below.

=============================  ==========  ==========
Gcell columns (x, um)          Horizontal  Vertical
=============================  ==========  ==========
1,490.4 and 1,497.6 (TILE1)    205         19
2,174.4 and 2,181.6 (GRID)     106         10
1,108.8 and 1,116.0 (TILE0)    59          6
elsewhere                      0           0
=============================  ==========  ==========

The memory's abstract has nothing on Metal5. Quick routes of the first
global placement (four threads, no repair) then took away the supply
shapes and added obstructions over the memories, and none of them
removed the zero:

=================================================  ========  ======================
Quick route of the first global placement          Overflow  Capacity 0 at 1,490.4
=================================================  ========  ======================
Metal5 at 0.05, grid as built                      513       yes
Metal5 at 0.0, half the memory stripes             418       yes
Metal5 at 0.0, no memory stripes                   418       yes
as above, Metal2 to Metal4 obstructed over memory  418       yes
Metal5 at 0.0, every supply shape over a memory    453       yes (135 overflows)
removed (stripes and vias)
=================================================  ========  ======================

The detailed router does cross the band. The routed trial database of
01fd2fa, on the same macro placement, has 288 Metal5 wires across the
GRID column's band. The zero is therefore in the global router's model
of the turned memories, not in the layout, and no placement or
adjustment removes it. The global route's overflow stays a listed miss.
Its cause is recorded here, and the detailed route is judged by its own
violation count.

3  Decoder area trial
=====================

A trial on branch ``fence`` (9655857, not merged) moved the decoder into
an area of its own after the first global placement and placed the whole
design again from there. The area covered the corner south of GRID1, the
strip between GRID and the east edge and the gap between GRID0 and CW
(0.86 mm2). The decoder's cells were moved by rank and the cells of other
units in the area took the places it left. The placer's own regions
cannot serve, because the region check counts every fixed instance of
the die against the region's area, and the rest of the design is kept
out of an inclusive region as well. With an inclusive region over the
east 1,020 um, the placer raised the rest's target density to 0.77.

======================================  =================  ==============
Figure                                  Main's placement   Decoder area
======================================  =================  ==============
Decoder cells inside the area           not held           76.8%
Placed setup WNS (ideal clocks)         -0.171 ns          -0.447 ns
Tree setup WNS                          -0.313 ns          -1.947 ns
Quick route, Metal5 0.05                513                697
First route, Metal5 0.0                 385                552
======================================  =================  ==============

The decoder stayed together, but the sampler was pushed across the two
tile columns, and the crossings of those columns went up (609 sampler
and tile nets over TILE1 against 600 nets before, mostly decoder). The
tree stage's worst path moved to the sampler's setup unit
(``u_setup.step_a[20]``). A second area, the TILE1 to GRID channel, held
only 63.1% of the decoder after the second placement, since nothing keeps
the cells there once it starts. The trial was stopped during the repair
of its global route and not adopted. It did find a fault in
``clock_bands.tcl``. The root row moved to a column's west side was set
only 20 um out, so two root registers and a group gate landed inside
TILE3 (DPL-0033). The row now clears the memory by its own width
(5ccc96a).

4  Not run
==========

No detailed route was run in these trials. The tree database of the
first row is that of 4cf2556, not rebuilt with the scripts of main, whose
placement and tree scripts are unchanged for it.
