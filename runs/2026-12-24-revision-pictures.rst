..  ===========================================================================
..  2026-12-24-revision-pictures.rst   Unit and clock group pictures
..  ===========================================================================

=====================================================
2026-12-24  Unit and clock group pictures of the tree
=====================================================

1  Run
======

Both pictures were drawn from the tree database (``4_cts.odb``) of the
revised RTL at 4cf2556, with the picture scripts of f69c23d. The database
was taken as it stood in the build folder and was not rebuilt. The build
folder held no stage stamps, so make was told to treat the database as
up to date, since it would otherwise have rerun the flow from synthesis::

    make -o build/flow/results/cardston/4_cts.odb flow-picture \
        PICTURE_STAGE=4_cts PICTURE_COLOUR=unit FLOW_THREADS=2
    make -o build/flow/results/cardston/4_cts.odb flow-picture \
        PICTURE_STAGE=4_cts PICTURE_COLOUR=group FLOW_THREADS=2

``2026-12-24-revision-units.png`` colours every standard cell by its unit.
Memory wrappers with their BIST collars share one colour, and so do the
ring nodes (``u_node_*``). Buffers and inverters outside ``u_core`` (clock
tree, repair, hold and macro input buffers) are grey.
``2026-12-24-revision-groups.png`` colours every register and clock tree
cell by the shift group whose gate reaches its clock pin. Other logic is
light grey, and each memory is shaded with the colour of its group.

2  Units
========

The band cuts were not in a log, because the placement was not run here.
They are read from the group run below, where the registers of adjacent
groups meet, at x = 924.8, 1,669.0 and 2,180.5 um in die coordinates.
The table below counts the cells of each unit by band, from the centre of
each cell in the boxes file of the unit picture.

=====================  ======  ======  ======  ======  ======
Unit                   Band 0  Band 1  Band 2  Band 3  Total
=====================  ======  ======  ======  ======  ======
u_decoder              6,865   4,876   9,840   5,140   26,721
u_sampler              0       5,938   15,443  4,826   26,207
u_finder               1,296   8,007   722     1,076   11,101
u_locator              6,054   1       0       0       6,055
u_node_*               1,031   824     173     860     2,888
u_reader               0       0       0       2,562   2,562
u_input                2,387   124     0       0       2,511
memories               455     634     604     415     2,108
u_ring                 0       803     0       208     1,011
u_core                 161     297     182     210     850
u_result               0       0       0       655     655
u_mbist                262     371     0       0       633
u_clock_control        2       36      9       1       48
top                    4       7       2       4       17
tree and repair        4,041   4,904   4,879   3,681   17,505
all                    22,558  26,822  31,854  19,638  100,872
=====================  ======  ======  ======  ======  ======

The decoder is spread over all four bands along the north edge, above the
sampler, which fills bands 1 to 3. The locator and the input unit stay in
band 0, the reader and the result port in band 3.

3  Clock groups
===============

The group run printed these lines.

::

    picture: group_0 2953 registers, centres at x 409.2 to 925.7 um, median 725.0 um
    picture: group_1 2955 registers, centres at x 923.8 to 1670.6 um, median 1291.0 um
    picture: group_2 2952 registers, centres at x 1667.3 to 2180.4 um, median 1904.9 um
    picture: group_3 2955 registers, centres at x 2180.6 to 2671.4 um, median 2459.8 um
    picture: no_group 2 registers, centres at x 1724.4 to 1739.3 um, median 1739.3 um

The registers of each group by unit are below, from the same log.

=====================  =======  =======  =======  =======
Unit                   Group 0  Group 1  Group 2  Group 3
=====================  =======  =======  =======  =======
u_decoder              374      341      680      664
u_sampler              0        689      1,937    1,051
u_finder               108      1,195    174      147
u_locator              1,528    0        0        0
u_input                699      48       0        0
u_reader               0        0        0        478
u_result               0        0        0        197
u_ring                 0        282      0        84
u_mbist                101      111      0        0
u_node_*               27       152      34       180
memories               115      125      127      153
u_clock_control        0        10       0        0
top                    1        2        0        1
=====================  =======  =======  =======  =======

The memories take the groups of their bands: HIST, LB0 and LB1 on group 0,
the four tile banks on group 1, COL on group 2, and GRID0, GRID1, CW0 and
CW1 on group 3. The GRID column stands east of the third cut, so it is
clocked by group 3. The two registers on no group are the rotation
counter in ``u_clock_control``. Every pixel and ring register reaches a
group through its clock multiplexer, so no register is on ``pix_clk`` or
``ring_clk`` alone. The 40 other cells on no group were listed from the
same labels. They are the tree buffers of ``clk``, ``core_clk``, ``core_clk_regs``,
``core_pix_clk`` and ``core_ring_clk`` (13 cells), the 24
``clock_root_delay`` buffers, two ``pix_clk`` inverters in
``u_clock_control`` and one repair buffer (``wire``), none of which lies
behind a group gate. No group clock pin ended on a data input.

4  Not checked
==============

The group picture was also drawn from ``3_place.odb``, which gave the same
register counts and ranges, but it is not kept. The routed databases were
not drawn. The trace follows ``sg13g2_buf``, ``sg13g2_inv``,
``sg13g2_slgcp`` and ``sg13g2_mux2`` cells only, so a clock that passed
through another cell type would show its registers on no group. The run
table has no row for this run, since no timing, overflow or area was read.
