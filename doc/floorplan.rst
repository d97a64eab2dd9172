..  ===========================================================================
..  floorplan.rst   Floorplan, pad ring and power grid
..  ===========================================================================

==================================
Floorplan, pad ring and power grid
==================================

1  Design
=========

The chip is one flat block on a square die. The core holds every
standard cell and the 12 SRAMs, and the pad ring around it holds the 65
pads. The data flow runs from the sensor pads on the west edge to the
result pads on the east edge, so the tall SRAMs are turned 90 degrees and
stand as columns with their pins toward the logic they serve. Metal5 is
horizontal, and every SRAM blocks Metal1 to Metal4, so west-to-east
signals cross the columns on Metal5 and vertical routes run in the
channels between columns. The grid uses TopMetal1 and TopMetal2 only.

The outline is set from the first synthesis of the full RTL and is fixed
at RTL freeze. Section 2 derives it, and the floorplan check in CI holds
the placed database to it.

2  Outline
==========

2.1  Core side
--------------

The core is square at 53% utilization, counted as standard cells and
macros over the core area. Flops are counted at the area of their scan
twin (sg13g2_dfrbpq_1 at 48.99 um2 becomes sg13g2_sdfrbpq_1 at
63.50 um2), because scan is inserted after placement::

    side = sqrt((A_cells + N_flops x 14.52 um2 + A_macros) / 0.53)

The synthesis and placement of the full RTL gave the figures below, which
fix the present outline. Synthesis flattens the design before mapping.
The placed cell area includes the buffers that placement repair adds, and
no clock tree.

=================================  ==============  ==============================
Quantity                           Value           Source
=================================  ==============  ==============================
Standard cells after synthesis     77,519          synthesis, flat
Buffers removed at floorplan       3,803           floorplan stage
Cell area after synthesis          1.227 mm2       synthesis
Cell area after placement          1.308 mm2       placement, 2,280 um core
Flops                              11,128          synthesis
Scan growth                        0.162 mm2       11,128 x 14.52 um2
Macro area                         1.280 mm2       LEF sizes, 12 SRAMs
Core side at 53%                   2,278 um        formula above
Core side used                     2,280 um        rounded up
=================================  ==============  ==============================

Rows snap the core to whole sites and rows, so the placed core is
2,279.52 x 2,275.56 um. The plan's first estimate was 1,950 um for 30,000
cells, and the flat synthesis has 2.6 times that many. The run records
"First synthesis and placement of the full RTL" and "Flat synthesis and
the 2,280 um outline" give the cells by unit and the earlier outlines.
The outline shrinks again if the units come closer to the plan before
RTL freeze.

2.3  Outline at RTL freeze
--------------------------

The RTL is frozen at commit 06506a4. Its placed database (third run of
2026-12-23, scan flops already swapped in) gives the outline below by the
same rule.

=================================  ==============  ==============================
Quantity                           Value           Source
=================================  ==============  ==============================
Cell area after placement          1.488 mm2       placement, scan flops in
Macro area                         1.280 mm2       LEF sizes, 12 SRAMs
Core area at 53%                   5.224 mm2       (1.488 + 1.280) / 0.53
Core side at 53%                   2,286 um        square root
Core used                          2,279.52 x      53.4%, the present rows
                                   2,275.56 um
Die side                           3,080 um        core plus 400 um a side
Die area                           9.486 mm2       3,080 x 3,080 um
=================================  ==============  ==============================

The present core is 0.8% smaller in area than 53% asks for, which the
floorplan check's 2-point tolerance covers, so the outline stays. A goal
on ``die_area_um2`` of at most 9,486,400 um2 holds the die to it.

2.2  Die
--------

The die adds 400 um on each side of the core, 3,080 um in all.

===========================================  =========
Band, from the core outward                  Width
===========================================  =========
Core ring and pad pin escape                 80 um
Pad cells                                    180 um
Bond pads and seal-ring offset               140 um
===========================================  =========

The core ring takes 75 um of the 80 um band (two 30 um rings, 5 um apart,
10 um from the core). It lies on TopMetal1 and TopMetal2 only, so the pad
pins reach the core under it on Metal2 to Metal5.

3  Pad ring
===========

Each edge is one I/O row. Its pads are spread evenly, so a pad sits in the
middle of a slot of (3,080 - 2 x 320) / n um, where n is the number of
pads on the edge. I/O filler closes every gap, so no two supply pads abut.
The order is the inherited board pinout, with one core supply pad between
each group of signal pads. North and south run west to east, east and
west run north to south.

=======  =====  =================================================================
Edge     Pads   Order
=======  =====  =================================================================
West     16     ``pix_clk`` ``pix_fval`` ``pix_lval`` VDD ``pix_data[9:7]`` VSS
                ``pix_data[6:4]`` VDD ``pix_data[3:0]``
East     17     ``res_clk`` VSS ``res_data[7:4]`` VDD ``res_data[3:0]`` VSS
                ``res_valid`` ``res_last`` ``res_ready`` IOVDD IOVSS
South    11     ``ring_clk`` ``ring_en`` ``ring_din`` ``ring_dout`` VDD ``clk``
                VSS ``rst_n`` ``test_mode`` VDD ``scan_en``
North    21     IOVDD ``scan_in[1:0]`` ``scan_out[1:0]`` VSS ``scan_in[3:2]``
                ``scan_out[3:2]`` VDD ``scan_in[5:4]`` ``scan_out[5:4]`` VSS
                ``scan_in[7:6]`` ``scan_out[7:6]`` IOVSS
=======  =====  =================================================================

The clock pad is the sixth of eleven on the south edge, at the middle of
the edge. The scan pads of each group sit together on the north edge,
group 0 at the west end, so that every chain starts and ends above its
own group of the floorplan.

4  Macro placement
==================

4.1  Columns
------------

Turned macros keep their supply pins in rows at a 5.62 um pitch. R90 puts
the pins on the east side and MXR90 on the west side, with the supply
rows at the same heights, so one Metal5 stripe pattern serves both. Each
column holds two macros 40 um apart and is flush with the north edge of
the core. The table below gives the present placement in core
coordinates.

==========  =====================  ===========  ======  ================================
Memories    Macro                  x (um)       Pins    Logic beside the pins
==========  =====================  ===========  ======  ================================
LB0, LB1    512x32, turned         0-191        east    input unit
TILE0, 2    512x64, turned         570-761      east    tile-store crossbar, finder
TILE1, 3    512x64, turned         1,056-1,247  west    tile-store crossbar, finder
GRID0, 1    512x64, turned         1,737-1,928  west    sampler lanes, codeword reader
CW0, CW1    256x16, turned         2,161-2,280  west    Reed-Solomon decoder
HIST        256x64, unturned       0-784        north   texture locator, south edge
COL         256x48, unturned       1,056-1,652  north   finder, south edge
==========  =====================  ===========  ======  ================================

The LB column stands at y = 700 to 1,573 um, beside the sensor pads. The
other tall columns end at y = 671 um (2 x 784.48 + 40 below the north
edge), and the codeword buffers end at y = 1,766 um, north of the
result-port routes. The channels between columns are where the logic is
placed.

===============================================  ===============
Channel                                          Width
===============================================  ===============
Input unit, texture locator (LB to TILE0)        359 um
Crossbar, finder, clock root (TILE0 to TILE1)    255 um
Sampler lanes, codeword reader (TILE1 to GRID)   470 um
Decoder, result port (GRID to CW)                213 um
===============================================  ===============

The south strip below the columns (y 0 to 671 um) holds HIST at the west
end and COL under the TILE1 column, both with their pins facing north.
The ring interface, the BIST controller and the clock, reset and test
control belong beside the south pads, although no region holds them there
yet. The clock pad faces COL (core x about 1,140 um), so the clock trunk
must run west under the core edge to the 272 um gap between HIST and COL
and then north to the root in the crossbar channel.

4.2  Halos and blockages
------------------------

Each macro has a hard placement blockage of 20 um along its pin edge,
which leaves its Metal2 pins room to escape. The 40 um gap between the two
macros of a column carries a soft blockage, so only repair buffers are
placed there and the channel mouths do not fill with logic. A ring of
hard blockage 3 um wide surrounds every macro. It keeps the n-wells of
standard cells 1.8 um from the memories' own n-wells (rule NW.b1), which
tie cells placed at three macro corners broke in the run of 79a1010.

A net that reaches input pins of two memories (the line buffers share
their address and data, for example) gets one four-times buffer per
memory, 26 um from the memory's pin edge, so no wire runs from one
macro's pins to another's. One such net, LB0 and LB1's address bit 5,
broke the antenna rule at a ratio of 457.6 in the run of 8ca4931. The
placement of the revised RTL at b8bd951 had 66 such nets, which took 132
buffers.

5  Power grid
=============

5.1  Structure
--------------

A core ring on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides)
joins the six VDD and six VSS core pads, which are its only feed points.
TopMetal1 straps run north-south and TopMetal2 straps run east-west across
the whole core, and via stacks join TopMetal1 to the Metal1 rails of
every row. Each SRAM has short Metal5 stripes over its Metal4 supply pins
(VDD!, VDDARRAY! and VSS!), joined up to the TopMetal1 straps above.

==================  ==========  ==========  ===========  ==========================
Layer               Width       Pitch       Direction    Role
==================  ==========  ==========  ===========  ==========================
TopMetal1 ring      30 um       35 um       vertical     core ring, west and east
TopMetal2 ring      30 um       35 um       horizontal   core ring, north and south
TopMetal1 straps    6 um        75.6 um     vertical     core grid
TopMetal2 straps    6 um        75.6 um     horizontal   core grid
Metal5 stripes      2.81 um     44.96 um    horizontal   SRAM supply pins
Metal1 rails        0.44 um     3.78 um     horizontal   standard cell rows
==================  ==========  ==========  ===========  ==========================

Pitch is the repeat of one net, and the VDD and VSS straps of a pair are
6 um apart. On a turned SRAM the Metal5 stripes lie exactly on every
fourth pin of each net, which costs one eighth of the Metal5 tracks over
the column.

5.2  Width and pitch
--------------------

The static drop must stay within 19 mV (1.6% of 1.2 V) at the workload's
power. The grid is sized from a drop budget per level:

==============================  ==========  =========================================
Level                           Budget      Model
==============================  ==========  =========================================
Pads and core ring              8 mV        I/6 per pad along half a ring side
TopMetal1 and TopMetal2 straps  6 mV        uniform load, fed from the ring
Via stacks and Metal1 rails     3 mV        rail between two straps, fed at both ends
Margin                          2 mV
==============================  ==========  =========================================

For a grid of straps of width w and pitch p on both top layers, fed on all
four sides and loaded uniformly by a current I, the drop at the centre is
about::

    V = I x p / (8 w) x R1 R2 / (R1 + R2)

with the sheet resistances R1 = 0.021 ohm (TopMetal1) and
R2 = 0.0145 ohm (TopMetal2). It does not depend on the core side. The
drop of a Metal1 rail of sheet resistance 0.135 ohm, width 0.44 um and
length p between two straps, carrying the rail current density j, is
j x 0.307 ohm/um x p^2 / 8.

With w = 6 um and p = 75.6 um the straps give 0.0135 ohm, so their 6 mV
budget holds up to 0.44 A (530 mW of core power). The Metal1 rails add
well under 1 mV at that current, and so do the via stacks, whose Via1 to
Via4 cuts take about 7 ohm a stack for a few microamperes each.

The ring limits the grid first. A ring side of 30 um on TopMetal2 has
4.83e-4 ohm/um, and the longest stretch between two pads of one net is
about 1,220 um (0.59 ohm), half of the pad row. With each of the six pads
of a net feeding I/6 along it, the drop at the middle of the stretch is
about I/6 x 0.59 ohm / 4 = 0.025 ohm x I, so the 8 mV ring budget holds
up to 0.33 A (390 mW).

===================================  =================  ===================
Figure                               Value              State
===================================  =================  ===================
Core power held by the straps        530 mW             derived
Core power held by the core ring     390 mW             derived
Workload power, functional           not yet measured   sign-off power run
Workload power, shift                not yet measured   sign-off power run
===================================  =================  ===================

A vectorless estimate of the first placement (20% input activity, typical
corner) gave unphysical figures (infinite switching power and 239 W in
the macros), so it is not used. The ring width and the strap pitch are
rechecked once the workload gives the first power figure, and the static
drop itself is judged by the sign-off IR check.

6  Floorplan check
==================

A check in CI reads the placed database and holds it to the targets
below. It fails on any miss, and reports the scan chain part as open
until scan is inserted. Utilization up to 2.5 points above the band is
reported as open, not passed, because logic was added after the outline
was fixed: the reformulated decoder (Reed-Solomon decoder, section 3.3),
0.11 mm2 larger than its estimate (55.6% placed at b8bd951), and the
repairs of the finder's clustering and binarizer and of the sampler's
setup formats, 1.1 points more (55.9% placed at 332c1e3, 57.0% at
98657d7). Further above, the check fails.

=======================  =====================================================
Item                     Target
=======================  =====================================================
Outline                  core square within 5 um
Utilization              53% within 2 points, cells, scan growth and macros
Macros                   inside the core, on the manufacturing grid, fixed,
                         no overlap
Orientation              every memory but HIST and COL turned 90 degrees,
                         pins on the side of section 4.1
Keep-outs                hard blockage 20 um deep along every pin edge, with
                         no cell or macro in it
Pads                     signal pads on their edge in the order of section 3,
                         supply pads counted by kind and edge
Routing layers           signals up to Metal5, nothing above it; on the
                         routed database no signal or clock wire above
                         Metal5, pad cells and bond pads excluded
Scan chains              eight chains from scan_in to scan_out, chain k in
                         group k/2, lengths within a group differing by one
Scan enable              every scan flop's SCE driven from the scan_en pad
                         through buffers and delay cells alone
=======================  =====================================================

The same check runs on the routed database (``6_final``) in ``make
signoff``. The sign-off routing check cannot hold signal layers on this
chip, because it counts ports and every signal port is a bond pad on
TopMetal2, so the floorplan check holds every core signal and clock wire
to Metal1 to Metal5. The scan enable item is the ground of the shift
constraints' setup cut from the ring inputs to the ring flops' D pins,
and it is judged on every placed and routed database. A bad floorplan
with TILE1 turned to face east, a routed database with one signal wire
on TopMetal1 and a placed database whose first ring scan flop takes SCE
from the test_mode pad are kept as test cases, and the check must fail
on each.

7  Clock tree and area checks
=============================

7.1  Limits
-----------

The sign-off command does not measure clock insertion delay, skew or the
hold buffer area, so three own checks read the final database after it.
``make signoff`` runs the sign-off command and then the three checks on
the same stage, with the slow corner SPEF that the sign-off command has
extracted. Each check can also be run alone (``make check-clocks``,
``check-hold-area``, ``check-utilization``), with ``STAGE`` naming
another stage of the flow or ``ODB`` naming a database, and ``SPEF``
naming its slow corner SPEF. The checks hold the database to the limits
below.

===================  ======================  =====================================================
Figure               Limit                   Measured at
===================  ======================  =====================================================
Insertion delay      3.5 ns from the pad     every register and SRAM clock pin of ``clk``,
                                             ``pix_clk`` and ``ring_clk``, and the output
                                             registers of ``res_data``, ``res_valid`` and
                                             ``res_last`` for the result clock, functional mode
Skew                 0.6 ns                  each clock domain in functional mode, and each
                                             shift group in shift mode
Hold buffers         under 8% of cell area   instances that hold repair inserts
Utilization          reported only           cells and macros over the core area
===================  ======================  =====================================================

7.2  Insertion delay and skew
-----------------------------

The clocks are timed at the slow corner (sg13g2 slow 1p08V 125C) with
the SRAMs' slow views and propagated clocks. The parasitics are the slow
corner SPEF that the sign-off command extracts from the same database
(maximum RC). Without a SPEF they are estimated from placement, and the
output says so. The SDC's derates are removed, so the figures are nominal
delays.

The insertion delay of a sink is the late arrival of the rising
transition at its clock pin, counted from the edge at the clock pad that
causes it. The pixel registers capture on the falling edge of
``pix_clk``, so their delay counts from that edge. The result registers
are rising-edge registers behind the half-rate gate, and their delay
counts from the ``clk`` edge that the gate passes. The output pad is not
part of it. Skew is the spread (maximum minus minimum) of the
insertion delay over the sinks of a domain or group.

In shift mode a group is every sink of the clock defined on the group
gate's output (``shift_g0`` to ``shift_g3``). Its sinks include the
pixel and ring registers that their clock multiplexers move to the
branch of their band in test mode, and the result registers behind the
half-rate gate in group 3. The rotation counter stays on the root and
belongs to no group.

The check fails on a missing database or SPEF, a SPEF older than the
database or one that leaves a core net without parasitics, a clock or
group with no sinks, and any report line it cannot read. Only the nets
between a port and its bond pad may stay without parasitics, because the
bond pad has no timing view.

7.3  Hold buffers and utilization
---------------------------------

Hold repair (``repair_timing -hold``) names every buffer that it inserts
``hold`` followed by a number, and the check adds up the area of those
instances. The standard-cell area is that of every core cell except the
fill and decap cells, which the kit's LEF defines as spacers.

Utilization is given without and with the fill and decap cells. Section 2
sizes the outline for 53%, and the floorplan check holds only the placed
database to it, so the final figure is reported and not judged. The check
fails on a missing database, a database without cells, and cells and
macros that cover more than the core.

7.4  Bad cases
--------------

Each check is run on a copy of the database that a script in
``tests/cases`` has altered, and the target below succeeds only when the
check fails on it and names the fault. The copies have no SPEF, so their
parasitics are estimated.

=========================  ============================  =================================================
Target                     Case                          Fault
=========================  ============================  =================================================
``check-clocks-bad``       ``clock_bad_skew.tcl``        eight delay cells before the clock pin of a
                                                         pixel capture register
``check-hold-area-bad``    ``hold_area_bad.tcl``         delay cells named as hold buffers before
                                                         register data pins, 9% of the cell area
``check-utilization-bad``  ``utilization_bad_core.tcl``  core shrunk to 1,000 um square
=========================  ============================  =================================================

8  Scan chains and clock tree
=============================

8.1  Scan insertion
-------------------

Every flip-flop is swapped for ``sg13g2_sdfrbpq_1`` at the floorplan,
with its scan enable on ``scan_en``, except the rotation counter, which
runs on the ungated clock, and the result divider, which is held low in
test modes. After global placement and the clock bands, the flops of each
group are split into two chains of equal length that run side by side.
The core-branch flops are split by x into a west and an east half, and
the muxed-branch flops (pixel and ring registers in test mode) lead the
west chain, one tree after the other. Within each part the order is a
serpentine in 60 um bands from the south, and the flop nearest the
chain's ``scan_out`` pad goes last, so each chain ends beside its own pad
and the output path in capture mode is one short wire into the pad. A
lockup latch (``sg13g2_dllrq_1``, reset tied high, clocked by the
launching flop's clock) stands wherever a chain passes from one clock
tree to another. A chain never ends on a synchronizer's first stage, nor
does a tree's part of it ahead of a lockup latch, whose data input would
be a second load of that stage; the stitch stops with an error if it
would put one there. No chain holds a falling-edge flop, since every test-mode clock reaches
its registers without inversion. The order is written to
``cardston.chains`` beside the netlist. The chains of the placement of
the revised RTL at b8bd951 are below. Each ends on a decoder register,
because the decoder stands along the north edge beside the ``scan_out``
pads in that placement.

=======  =====  =====  =======  ======================================
Chain    Group  Flops  Lockups  Last register
=======  =====  =====  =======  ======================================
0        0      1,476  1        Berlekamp-Massey element 46
1        0      1,476  0        Berlekamp-Massey element 46
2        1      1,477  2        Berlekamp-Massey element 9
3        1      1,476  0        Chien-Forney evaluator terms
4        2      1,476  0        Berlekamp-Massey element 7
5        2      1,476  0        Berlekamp-Massey element 6
6        3      1,477  1        Berlekamp-Massey element 5
7        3      1,476  0        Berlekamp-Massey element 5
=======  =====  =====  =======  ======================================

The groups hold 2,952 or 2,953 scan flops, within 0.1% of a quarter of
11,810.

8.2  Clock distribution
-----------------------

The core clock is distributed as a trunk, a root and four group trees,
one for each shift group. The structure is below, from the pad to the
registers.

* Bands. The core is cut at three x positions into four vertical bands,
  group 0 at the west, each holding a quarter of the scan flops within
  10%. The cuts are found from the placed flops. Every register and
  unit clock gate takes the branch of the band that it stands in,
  whatever unit it belongs to, so a unit that straddles a cut has its
  clock gate copied into each band. A memory, and the gate that clocks
  it, keeps the group that the RTL gives it, because equivalence compares
  each macro's clock source with the RTL's and a cut can cross a memory
  (COL). The scan pads of each group stand on the north edge above its
  band.
* Trunk. The ``clk`` pad drives the root buffer of the tree builder
  over about 1.45 mm of wire. A pre-placed chain of sixteen-times buffers
  at most 300 um apart, routed on Metal4 and Metal5 at double width and
  double spacing, is planned for this stage and not yet built.
* Root. The root stands at the flop-weighted centre of the core. The
  four group gates, the rotation counter and a driver for each group
  stand there together.
* Group trees. Each gate's driver feeds a tree over its own band only.
  Leaves are clustered in eights, the kit's fanout limit. A unit clock
  gate stands at the centroid of its registers. No delay chain balances
  a whole group.
* Multiplexed branches. The pixel and ring registers take their clock
  through a clock multiplexer, with a copy of it in each band that holds
  some of them (section 8.3).
* Result clock. The result port's divider, half-rate gate and output
  registers are leaves of the group 3 tree beside the east pads.
* Memory clock pins. Each memory's clock comes through its own clock
  gate and two buffer levels, a shorter branch than the registers'. On
  the routed database of 85c6aa2 six memories stood 0.10 to 0.17 ns
  ahead of the earliest register. The ECO stage gives each memory clock
  pin below the window of the latest sink one more buffer level beside
  it (section 9.1).
* Routed window. On the routed database of the make signoff of 98b96e1
  the clock check read clk from 2.624 to 3.535 ns. The 17 latest sinks
  hung on the tree stage's late fanout split, a leaf buffer that drove
  nine sampler registers and then drove two buffers instead, one level
  more than its neighbours; every other sink stood at or below
  3.456 ns. The four earliest were the registers of a small gated band
  of the sampler's plan register, two levels below its gate, and the
  next earliest stood at 2.825 ns. The ECO stage's window step
  (section 9.1) takes out the buffer above such leaf buffers where its
  input net stays within the fanout limit, and gives the sinks below
  the window of the new latest sink one to five buffer levels at
  their centre.

The insertion delay of each stage at the slow corner is below, measured
on the tree database of the clock branch run of 2026-12-25 in shift mode
with placement estimates and nominal delays. The plain register is a
group 0 register without a unit gate, the gated register a group 0
register behind a unit gate, and the pixel register the last pixel
capture register.

=====================================  ==========  ==========  ==========
Stage                                  Plain       Gated       Pixel
=====================================  ==========  ==========  ==========
input pad                              0.56 ns     0.56 ns     0.56 ns
trunk, 1.45 mm and two root buffers    0.76 ns     0.76 ns     0.76 ns
root gate                              0.20 ns     0.20 ns     0.20 ns
group driver                           0.19 ns     0.19 ns     0.19 ns
group tree                             1.26 ns     0.58 ns     none
unit clock gate                        none        0.22 ns     none
tree below the unit gate               none        0.38 ns     none
branch input driver and wire           none        none        0.60 ns
branch driver and three levels         none        none        0.81 ns
total at the register pin              2.99 ns     2.90 ns     3.13 ns
limit                                  3.5 ns      3.5 ns      3.5 ns
=====================================  ==========  ==========  ==========

Skew must stay within 0.6 ns over all of ``clk`` and within each shift
group. In capture mode every register is a port register of ``rst_n``
and ``scan_en``, so the sign-off port skew limit holds the whole ``clk``
tree within 0.3 ns of its mean arrival. The tree is judged with ``make
check-clocks`` on the tree database and again after the global route,
and detailed routing starts only when both limits are met there.

8.3  Multiplexed branches
-------------------------

A clock multiplexer passes the functional clock (``pix_clk`` inverted, or
``ring_clk``) to its registers, and in test modes the branch of the group
that holds them. The tree builder treats the multiplexer as a leaf of the
group's gate tree and builds the branch below it as a tree of its own, so
the branch comes after the rest of the group. The clock stage therefore
rebuilds every branch after the tree as below.

* The builder's buffers and dummy loads below the multiplexer are
  removed. The sinks are clustered by halving their set across its wider
  side until each cluster holds at most eight sinks within 60 um, and
  each level above clusters the one below in the same way.
* A unit gate in the branch joins two levels above the registers,
  because the gate and its own tree follow it.
* Every branch gets as many levels as the deepest branch, so that the
  copies of one multiplexer start level in functional mode.
* A sixteen-times buffer beside the multiplexer drives the top level, and
  a functional inverter that feeds the multiplexer alone stands beside it
  as a four-times cell.
* Each test input gets a driver of its own, which is moved to the buffer
  of the group tree that brings the middle of the branch's arrivals
  nearest the mean arrival of all groups. The functional input of every
  copy but the largest is moved in the same way within the largest
  copy's branch, which carries the same clock in functional mode. A move
  that leaves a branch further off is taken back.

The driver of its own keeps the long wire to the multiplexer off the tree
point and its registers. The mean of all groups is the target, because in
capture mode every register is a port register. The result on the tree
database of the clock branch run of 2026-12-25 is below (slow corner,
placement estimates, nominal delays).

============  ==========  ==========  ==========  ======
Clock         Min (ns)    Max (ns)    Skew (ns)   Check
============  ==========  ==========  ==========  ======
``clk``       2.534       3.031       0.497       pass
``pix_clk``   2.801       3.149       0.349       pass
``ring_clk``  2.310       2.462       0.152       pass
shift_g0      2.778       3.250       0.471       pass
shift_g1      2.534       2.990       0.456       pass
shift_g2      2.541       3.027       0.486       pass
shift_g3      2.625       2.991       0.366       pass
============  ==========  ==========  ==========  ======

In capture mode the same database holds 51 of 11,817 registers more than
0.3 ns from the mean of 2.921 ns. They are 28 pixel FIFO registers at
most 3.250 ns and 23 sampler planner registers behind a gate copy of
group 2 at least 2.564 ns.

8.4  Fanout of clock nets
-------------------------

The kit's fanout limit of 8 binds clock nets too. On the tree database of
the rebuilt branches the tree builder left one root buffer driving all 16
or 32 registers of six small gated nets (four sampler region clocks, the
sampler's setup clock and the ring clock). After the tree, and again after
the balance, the clock stage gives every clock net whose driver takes
more than eight loads the cluster levels of section 8.3 below its driver,
and the stage stops if any such net is left. On the run of 2026-12-25
("Fanout, reset trees and the ECO touch-up") the six nets took one or two
levels each, and ``make check-clocks`` on the tree database still passed
every insertion and skew limit.

The tree builder can also leave a register on an upper level net, far
from that net's buffer. In the flow of ff6674d a sampler lane's register
hung on a buf_16 of its band branch 352 um away, together with five leaf
buffers. Extracted, the wire gave the register's clock pin 555 ps of
slew at the typical corner and delayed the leaves on the same net to
3.68 ns, so the routed tree missed insertion and skew (run of 2026-12-25,
"Test-mode input delay, tile read register, fanout trees"). Placement
estimates hid it, and the tree database passed every limit. Before the
late split, the clock stage therefore moves every register or memory
more than 150 um (Manhattan) from the driver of a net that also drives
tree buffers to the nearest leaf net below it, when that leaf's buffer
is nearer. On that run's placement the tree stage found ten such sinks
and moved six, the register above among them, now 22 um from a leaf
buffer; the other four have no nearer leaf below their net and are
reported. ``make check-clocks`` on that tree database reads clk 0.528 ns
of skew (0.575 ns before); it has not been routed.

8.5  Fanout trees
-----------------

The synchronized core reset reaches 9,916 register resets, and in the
test modes ``rst_n`` reaches them through the same net. Placement
buffers such a net for fanout alone, as a chain of ``sg13g2_buf_1`` in
which each buffer splits off a few loads and drives the next. On the ECO
route of the routed database of 71d8b27 the core reset's path to a
decoder register ran through eleven buffers, nine of them in series, and
recovery missed by 0.67 ns on 307 registers. Data nets have the same
shape. On the tree database of run C of 2026-12-25 ("Fanout, reset trees
and the ECO touch-up") each GRID and TILE collar's data register reached
the 64 BIST data pins of its memory through eight to ten buffers in
series, and at sign-off GRID1's last eight pins missed setup by
0.149 ns.

The chains come from the repair that timing-driven global placement
keeps: on run C's placement 3,939 of the 4,078 buffers on the nets
rebuilt below are its ``place`` buffers. Placement's own repair_design,
run on a copy of that placement with those nets unbuffered, still left
62 of the 163 nets chained, so the nets are rebuilt after the clock tree
instead.

The clock stage therefore rebuilds every net that meets all of the rules
below as a tree of cluster levels.

* A standard cell other than a buffer drives it. Nets from a pad
  (``scan_en``, ``test_mode``, ``rst_n``) or a memory keep their
  buffering, and so does a tree with a port on one of its nets.
* Its buffer tree reaches at least 32 pins.
* The tree has at least two buffers more in series than the tree that
  would replace it, which consists of its cluster levels and a driver.

The sinks are clustered in eights within 120 um, a memory pin at its own
position. A ``sg13g2_buf_2`` drives each cluster, a ``sg13g2_buf_8``
each cluster of the level above, and a ``sg13g2_buf_16`` beside the root
drives the top level. The loads that the root drives itself stay on it,
because setup repair may have placed a critical one there. A memory's own
input buffer (section 4.2) ends a tree. The trees are built in the
database itself, since insert_buffer estimates the whole net again at
each call, and the stage stops if any net still meets the rules.

The thresholds come from the tree database of run C. Of its 553 buffered
nets with 16 to 31 pins, 7 were two or more buffers deeper than a tree of
eights, so chains are rare below 32 pins. With 32 pins or more, 132 nets
were one buffer deeper than their rebuilt tree. Rebuilt, they gained
0.91 ns of tree delay on average, but 13 of them lost more than 0.05 ns
of setup slack, because a critical pin early in the chain came later in
the balanced tree, and their buffers took another 15,800 um2. The 160
nets two or more buffers deeper gained 1.3 to 7.2 ns on average by depth,
and 7 of them lost slack.

The rules applied to a copy of run C's tree database give the results
below (slow corner, placement estimates, after legalization). The tree
delay is the latest sink arrival after the root pin's. Of the 160 nets
rebuilt, 8 lost more than 0.05 ns of slack, to +0.750 ns at the least.

================================================  ==============  ==============
Figure                                            Before          After
================================================  ==============  ==============
mean tree delay of the 160 nets                   2.55 ns         0.81 ns
GRID1 collar tree, buffers in series and delay    10, 8.12 ns     2, 0.75 ns
GRID1 ``A_BIST_DIN[63]`` setup slack              +0.228 ns       +7.501 ns
worst BIST data slack of GRID and TILE memories   +0.228 ns       +7.452 ns
standard cell area                                1,804,914 um2   1,826,041 um2
================================================  ==============  ==============

The five reset nets of run C qualify in the same way on its placement.
Recovery with ideal clocks and placement estimates rose from +1.260 ns
to +4.542 ns there, against +4.548 ns with the earlier reset-only trees
of eight-times buffers in clusters within 60 um. Finding and building
the trees took 54 s on that placement (163 nets).

8.6  Repair of constant nets
----------------------------

test_mode is held by case analysis in every mode, and each memory's
A_BIST_EN in each mode, so repair in any one mode takes their nets as
constant and leaves them unbuffered. In the run of 8ca4931 the test_mode
pad drove 20 gates across the die alone, the antenna rounds hung 187
diodes on that net, and its slew reached 6.31 ns against 2.51 ns.
Placement and the repair on the global route therefore free both before
repair_design. Slew and capacitance on the global route are repaired with
30% margins, since the extracted wires of that run still broke the
limits on long decoder nets with 10%.

8.7  Metal fill
---------------

The kit's metal fill keeps 1.5 to 2 um from wires and from its own
squares, which left Metal2 at 32.9% over the die against the 35% minimum
and 58 windows of 800 um under 25% on Metal2 to Metal5. The kit's script
now fills TopMetal1 and TopMetal2 only, and the project's fill lays Metal1
to Metal5. Each layer takes 2.5 um squares 0.8 um apart, then 1 x 4 um
bars along its routing direction, then 1 um squares, each 0.45 um from any
other shape of the layer and 1 um from TRANS. The area is cut into
stripes of four 100 um tiles, each filled in a process of its own, eight
at a time, so the filler works on polygons of a stripe at most. Memories are kept
clear up to Metal4, their top metal. Metal5 takes no bars. On the GDS of
the run of 8ca4931 the kit's density deck then found 8 markers in place
of 58 (M2Fil.h 7, M3Fil.h 1), with Metal2 at 39.1% over the die.

The arrays still left Metal2 short between the memory columns, because a
fill array takes one origin for each free polygon and the narrow room
between Metal2 routing tracks rarely lines up with it. In the worst
window of the GDS of ff6674d, (1200, 400) to (2000, 1200) um, the arrays
gave 5.9% of the window and left another 12.8% free in pieces at least
1 um wide. The memories and the spacing to wires were not the cause (run
of 2026-12-25, "Metal2 density and channel fill").

Metal2 therefore takes a channel step after the arrays. The room left at
0.45 um from wires and fill is opened to a width of 1 um and cut by
0.45 um cuts at a 5.45 um pitch. Each piece is split into its horizontal
and vertical slabs, since a piece that is not a rectangle can have a neck
under 1 um across a corner, which M2Fil.a1 measures as Euclidian. Opening
can grow a piece past a 45-degree edge, so the opened pieces are clipped
back to the room, and slabs along such an edge, which are not rectangles,
are dropped. The largest slabs are kept first, each 0.45 um from the
slabs already kept in its grid cell, so every channel shape is a
rectangle of 1 to 5 um on a side. The table below gives Metal2 with fill
in the seven windows that failed M2Fil.h, by their lower left corner in
die coordinates, on the GDS of ff6674d and on the same GDS filled again
with the channel step.

===================  ==========  ==========
Window (um)          Before      After
===================  ==========  ==========
(1200, 400)          22.33%      29.28%
(1200, 800)          22.69%      29.45%
(1600, 400)          22.88%      29.82%
(800, 400)           23.34%      29.86%
(1600, 800)          23.63%      30.27%
(1200, 1600)         24.26%      30.35%
(1200, 1200)         24.64%      30.62%
===================  ==========  ==========

On the refilled GDS the kit's density deck found no marker, with Metal2
at 42.1% over the die, and the kit's rules M2Fil.a1, M2Fil.b, M2Fil.c,
M2Fil.d and M2Fil.a2 found no error. Metal1, Metal3 and Metal4 keep the
arrays alone, because they pass and every fill shape adds coupling that
the extraction of the routed database does not see.

Metal5 takes the channel step as well. Its wires cover only 14 to 16% of
the core windows, and on the GDS of a41d067 the arrays left the window
(1200, 800) to (2000, 1600) um at 24.37% against the 25% of M5Fil.h, with
another 13.7% of the window free in pieces at least 1 um wide. Windows
taken every 40 um read as low as 23.75%, at (1280, 600) um, between the
deck's windows at a 400 um step. The step runs over the whole die.
Confined to the windows under 30%, the coverage below which the kit's
rules note a higher sheet resistance of narrow lines, it would still have
placed 76% of its fill.

The table below gives Metal5 with fill on that GDS and on the same layout
filled again with the channel step. The windows are measured with KLayout
and given by their lower left corner, and the die figures are the kit's
density deck.

==========================  ==========  ==========
Window (um)                 Before      After
==========================  ==========  ==========
(1200, 800)                 24.36%      33.90%
(1600, 800)                 25.39%      34.83%
(1200, 1600)                25.60%      34.36%
(1200, 1200)                26.09%      34.95%
Lowest at 40 um steps       23.75%      33.12%
Highest at 40 um steps      62.96%      66.35%
Die                         47.52%      52.53%
==========================  ==========  ==========

On the refilled GDS the kit's density deck found no marker, with Metal5
under the 60% global maximum (M5.k) and every window under the 75% of
M5Fil.k. The kit's tables metaln and metalnfiller found no error, among
them M5.a to M5.i, M5Fil.c and M5Fil.a2. The kit's maximal deck, which
holds M5Fil.a1 and M5Fil.b, was not run, and a KLayout measurement found
no Metal5 fill under 1 um wide, none within 0.42 um of other fill and
none off the 5 nm grid. The fill of every other layer is unchanged. With
four processes the fill took 18 min, of which 68 s for Metal5.

8.8  Global route
-----------------

The global route uses the CUGR router in place of FastRoute. FastRoute's
capacity model gives each turned memory column zero horizontal capacity
in a band of two gcell columns 34 to 45 um inside the pin edge, although
the detailed router crosses the band on Metal5. The cause of the zero
was not found. FastRoute therefore takes nets round the
ends of the columns, and on the tree database of a7fa1be 524 nets had
guides that reach more than 150 um beyond their pins, clock nets among
them. The table compares both routers on that database, before repair,
with global-route parasitics at the slow corner.

=====================================  ============  ============
Figure                                 FastRoute     CUGR
=====================================  ============  ============
Overflow                               441 gcells    8 (CUGR's wire count)
Nets with guides 150 um beyond pins    524           194
Total wire length                      9.58 m        8.90 m
Setup WNS                              -1.921 ns     -0.861 ns
Setup TNS                              -145.1 ns     -38.4 ns
Failing setup endpoints                307           117
Run time                               about 8 min   18 s
=====================================  ============  ============

CUGR keeps its first route's usage within a session, and a second route
of the same database in one session overflowed 12,691 times. The repair
on the global route therefore writes its database (``5_1_grt_repair``),
and a session of its own routes the repaired design again
(``grt_route.tcl``). During the repair, CUGR could not restore the
segments of some nets that the repair changed (GRT-0304), and their
parasitics were then left out of the estimate (EST-0026).

CUGR puts more of the route on Metal4 and Metal5 and less on Metal2.
Whether it applies the layer adjustments of the FastRoute settings was
not checked. The incremental route of the ECO stage still uses FastRoute
for the few nets that it changes.

8.9  Diodes beside the memories
-------------------------------

The technology LEF's antenna model of a memory pin holds the pin's gate
area and the memory's own Metal2 (13.9 um2 for a 0.20 um2 gate on
``A_ADDR[5]`` of the 512 x 64 memory, a ratio of 69), and the router's
antenna check counts a driver or diode on the net whatever metal joins
it. The kit's antenna rule counts a diode or driver only from the metal
that joins it, so a memory input that the route joins to its driver
only through Metal4 carries its Metal2 and Metal3 wire, and the
memory's, against its gate alone. The same holds for a gate on a memory
output, whose driver sits inside the memory. The router's check passes
such nets.

``block_diodes.tcl`` therefore gives each memory input and each gate
that a memory drives a diode (``sg13g2_antennanp``) of its own. A memory
input's diode stands 21.5 um out from the pin's edge, just outside the
20 um keep-out, in line with the pin; a gate's diode stands at the
gate's pin. The global route stage places them after its repairs, so
that the route joins each one by the short wire beside its gate, and the
ECO stage tops them up after its last route, since its repairs buffer
nets into and out of the memories (section 9.1). A point keeps the
nearest diode on its net within 40 um (Manhattan) that no other point
has taken. Memory pins stand 1.375 um apart (the median), closer than a
diode's 1.44 um width, and the rows outside the keep-out also hold the
memory input buffers, so legalisation spreads the diodes along the
edges. The 40 um reach follows from the ratio: at most 61.5 um of
0.2 um wide wire from pin to diode is 12.3 um2, a ratio of 61 on a
memory pin's gate, which with the memory's own Metal2 stays under 200.

Sign-off runs a strict copy of the kit's antenna deck as the design's
own deck, made at run time by ``scripts/antenna_deck.sh`` (``make
antenna-deck``), which counts each metal against a gate only while no
diode or driver is joined through that metal and those below it.
``make check-antenna-deck-bad`` holds it to two small layouts: it must
flag a gate whose diode only Metal4 joins, below which the gate carries
a Metal3 plate, and pass the same gate with its diode joined on Metal1.

9  Repair on the routed database
================================

9.1  Steps
----------

The routed database is repaired on its extracted wires before fill, in
the sessions below, and only the nets that the repairs change are routed
again. Each session loads one mode's constraints and one corner, because
with both corners loaded a generated clock's latency mixes them: the
result clock's latency at the fast corner took the slow delay up to its
divider, and in the flow of ff6674d the shift step read -0.787 ns of hold
with both loaded where the fast corner alone read -0.076 ns.

==========================  ===============  ==========================================
Step                        Mode, corner     Work
==========================  ===============  ==========================================
``5_3_1_eco_repair``        func, slow       repair_design, a buf_8 beside each driver
                                             still over a limit, setup repair by sizing
                                             and pin swaps
``5_3_2`` to ``5_3_5``      func and mbist,  hold repair, one corner a session
                            fast, then slow
``5_3_6``, ``5_3_7``        shift, capture,  hold repair, one corner a session
                            fast, then slow
``5_3_8_eco_route``         none             global and detailed route of the nets
                                             without wires
``5_3_9_eco_touchup``       func, slow       a buf_8 beside each driver that the
                                             extracted route puts over a limit
``5_3_10`` to ``5_3_13``    func and mbist   hold repair as in ``5_3_2`` to ``5_3_7``
                            fast, shift and  on the first route's extracted wires
                            capture
``5_3_14_eco_reroute``      none             route as in ``5_3_8``, skipped when no
                                             net lost its wires
``5_3_15_eco_antenna``      none             up to three rounds of repair_antennas
                                             and detailed route
``5_3_16`` to ``5_3_18``    func, slow       touch-up, route and antenna rounds again
``5_3_19``                  none             a buf_4 26 um out from each memory pin
                                             still over its antenna ratio
``5_3_20``, ``5_3_21``      none             route and antenna rounds again
``5_3_22_eco_setup``        func, slow       a buf_1 ahead of the clock pin of each
                                             register near a setup miss (useful
                                             skew), then setup repair by buffer
                                             removal, sizing, pin swaps, buffering
                                             and cloning, hold and delay cells
                                             kept, and chained new buffers taken
                                             out
``5_3_23``, ``5_3_24``      none             route and antenna rounds again
``5_3_24_1`` to             func, slow       ``5_3_22`` to ``5_3_24`` again, on the
``5_3_24_3``                                 extracted wires of ``5_3_24``
``5_3_25_eco_clock_``       func, slow,      a buffer level beside each memory clock
``memories``                nominal delays   pin ahead of the registers' window
``5_3_25_1_eco_clock_``     func, slow,      the buffer above leaf buffers of a
``window``                  nominal delays,  clk sink over the insertion ceiling
                            setup derated    (3.48 ns) taken out, then one to five
                                             buffer levels for sinks below the
                                             window of the latest sink, taken out
                                             again where launch setup would fall
                                             below 0.05 ns, on the wires of
                                             ``5_3_24_3``
``5_3_26`` to ``5_3_29``    func and mbist   hold repair as in ``5_3_10`` to
                            fast, shift and  ``5_3_13``, on the wires of
                            capture          ``5_3_24_3``
``5_3_30``, ``5_3_31``      none             route and antenna rounds again
``5_3_32`` to ``5_3_34``    func, slow       touch-up, route and antenna rounds again
``5_3_35_eco_diodes``       none             a diode beside each memory input and
                                             each gate on a memory output that has
                                             none within 40 um (section 8.9)
``5_3_36``, ``5_3_37``      none             route and antenna rounds again
``5_3_38`` to ``5_3_40``    func, slow       touch-up, route and antenna rounds again
``5_3_eco``                 func, each       extraction and the check of section 9.2
==========================  ===============  ==========================================

A diode cannot stand inside a memory's 20 um placement blockage, so a
long net into a memory pin can stay over its ratio after every antenna
round. In the flow of 85c6aa2, GRID0's ``A_DIN[34]``, driven from a
repair buffer 845 um away, kept a Metal2 ratio of 446 against 200
through the route's and the ECO stage's rounds and a round of
``repair_antennas -jumper_only``. Its buffer from ``5_3_19`` took the
ratio under the limit, and the check then passed at both corners.

The first setup repair (``5_3_1``) sizes and swaps pins only, since a
new buffer brings a new net whose route is not known yet. On the flow
of 85c6aa2 it left the reader's ``module_mask`` at -0.003 ns by
sign-off: about 25 levels of drive-1 cells with no larger size, four
fanout-one placement buffers and a ``nand4_1`` on 22 fF of wire. The
last setup step (``5_3_22``) offers buffer removal and buffering too,
and its changed nets are routed in ``5_3_23``. On a copy of that flow's
last database it took sign-off's func setup to +0.122 ns, with hold
unchanged (runs/2026-12-26-eco-setup-last-route.rst). Without an earlier
question to the global router in the session, repair_timing stopped on
signal 11 in it at its first pin swap or buffering; the step first asks
``grt::have_routes`` and then runs to the end. The cause in the router
was not traced. On the flow of 98657d7 it stopped instead with
RSZ-0074: the stored global route of one net in the ``module_mask`` cone
reached two of its three pins (runs/2026-12-26-design-repairs.rst).
repair_timing's command sets the parasitics source to detailed routing
on a routed block, and the resizer then builds its buffer trees from the
stored global routes. It stopped the same way with the guides of a new
global route of every net read in, and with an incremental global route
started before the repair. The step therefore calls the resizer's
``repair_setup`` with placement as the source, so that changed nets and
buffer trees are estimated on Steiner trees and every other net keeps
its extracted wires (runs/2026-12-27-eco-setup.rst).

Those estimates were optimistic on that flow's ``5_3_21`` database. With
a margin of 0.3 ns and 200 passes the repair read +0.078 ns on
``module_mask`` (-0.211 ns before), and the extracted route of its nets
read -0.158 ns. The buffer move had strung twelve buf_1 side by side on
one branch of the cone, 1.1 ns of delay in the path that then bound.
Each new buffer of the repair that is the only load of another new
buffer within 20 um is now taken out after the repair, and the same
repair then read +0.038 ns on the extracted route. The cone also starts
late: anchor_row is launched at 3.06 ns and module_mask captured at
2.73 ns (late and early clock), while the paths that the end registers
launch have 5 ns of slack and those that they capture 2 ns of hold
slack. Before the repair, each clk register with setup slack under
0.1 ns, at least 1 ns of setup slack on its own paths and 1 ns of hold
slack on its inputs gets up to three buf_1 levels ahead of its clock
pin, about 0.1 ns each, until its slack reaches 0.1 ns, as long as it
stays 0.1 ns below the latest clk sink, so that the clock check's skew
is unchanged. On the flow of f74276d the repair read +0.137 ns and the
extracted route -0.003 ns, so the three steps run a second time on the
extracted wires of that route (``5_3_24_1`` to ``5_3_24_3``).

Extraction uses the platform's OpenRCX pattern rules, which are nominal.
The slow corner takes its capacitance 12% above nominal and the fast
corner 12% below, as sign-off does. Extraction drops the detailed
router's patches from the wires, so it runs in a session that writes no
database.

The resizer keeps the extracted parasitics of every net that it does not
change and estimates the nets that it does from placement. Routed nets
carry up to four times the placement estimate's wire capacitance, so
repair_design alone leaves weak drivers on long wires. Each driver whose
net is still over a limit after it gets a buf_8 at its pin. Cells that
keep their master are locked while the new and resized cells are
legalized, and every net with a changed pin, master or location loses its
wires.

An incremental global route in a session after the repairs routed no
net on the trial database, even with a pin of each changed net joined
again inside that session, so it is not used. On a routed database
the plain global route routes only the nets without wires, and the
detailed router keeps the wires of the others unless a new route forces
them aside. The repairs judge their new nets on placement estimates, so
the first route can leave a few pins over a limit. The touch-up step
buffers exactly those drivers, and the second route takes their nets.
A stronger driver speeds its path up, and on the trial database the
touched-up address pin of an SRAM then missed hold by 0.031 ns at the
fast corner, so hold is repaired again before the second route.
The antenna rounds run in a session of their own, because in the route
session the detailed route after repair_antennas stopped with DRT-0352
(input route guides are congested).

The window step measures clk and the result clock ``res_div`` at every
sink as the clock check does (nominal delays, the last route's wires,
and no wires yet on the nets that the memory step and the step itself
change). A clk sink above 3.48 ns, 0.02 ns under the insertion limit,
loses a level where the buffer two levels above it drives leaf buffers
alone, is driven by a buffer, and leaves its input net within the
fanout limit of eight. Its leaf buffers then hang on that buffer's
input net. Sinks of either clock below the new latest clk sink less
0.55 ns, grouped by their clock net, then take buffer levels of buf_16,
buf_8 or buf_4 at their centre (26 um out from a memory's edge for a
memory pin), the strongest size that brings them into the window, up
to five levels. With the SDC's derates, a group whose registers or
memory would then launch a path with less than 0.05 ns of setup slack
loses its levels again.

The result port's registers are held to clk's window because they share
shift group 3 with clk's group 3 sinks. In shift mode the result gate
is open, and the test clock reaches them through the same group gate
and buffers as in functional mode, so the arrival that the step gives
them on ``res_div`` is the one that the shift group reads. The pixel
and ring branches, which make shift groups 0 and 1 with clk's sinks,
take the test clock through their multiplexers, and the step does not
measure them in shift mode. The clock check does.

In the make signoff of 9202b93 the step put 121 levels on 119 nets and
read clk from 2.767 to 3.325 ns before the route. One buf_4 level on each
of the result clock's eight leaf nets raised its sinks from 2.655 to
2.676 ns to 2.779 to 2.811 ns, and the clock check then read shift group
3 at 0.536 ns on sign-off's extraction
(runs/2026-12-29-result-clock-window.rst).

The constraints come from the folder that the make variable
``ECO_CONSTRAINTS`` names, ``flow/constraints`` by default. A routed
database of an older commit must be timed with that commit's own
constraints, since the result clock's pins were renamed.

9.2  Check
----------

The routed result is extracted again and checked at the slow and the
fast corner, one session each, with the functional constraints and
test_mode, scan_en and every A_BIST_EN freed, so that the slews of every
mode are judged at once. The check fails the stage and prints a line for
each of the following:

- a pin over its Liberty slew, capacitance or fanout limit
- a net named like a cell, whose inner SPEF nodes the timer reads as that
  cell's pins, dropping their capacitance with a warning (STA-1652)
- a net that the router's antenna check finds over its ratio
- a memory input, or a gate on a memory output, without a diode on its
  net within 40 um of its place (section 8.9)
- a marker in the report of the stage's last detailed route, or no such
  report

Two exceptions are made, as sign-off makes them:

- pad pins on a top-level port, and those ports, which face the board
  and are held to the pad's tables by sign-off
- antenna diodes, which count as capacitance and not as fanout

The database becomes ``5_3_eco.odb`` only when both corners pass.
``make check-eco-bad`` succeeds only when the check fails on two bad
inputs: the routed database before the repairs, on its slew and
capacitance pins, and the first route before its antenna rounds, on its
antenna nets, with a report that holds one route marker
(``tests/cases/eco_bad_drc.rpt``).
