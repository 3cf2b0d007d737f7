Sylhet-DOF floorplan and clocking
=================================

The top level ``sylhet_dof`` is laid out the way the pixels flow, from west
to east. Pixels enter on the west edge, are written to and read back from a
column of nine line SRAMs, pass an interface column of control logic, and
then run along a band of standard cells across the middle of the die, which
holds the window, the center term, the reduction, the divider and the output
register. The six arithmetic tiles sit in two rows above and below the band,
with their pins facing it, so that no tap or sum wire crosses an SRAM or a
tile. The results leave on the east edge.

.. code-block:: text

             +------+--------+----------+--+----------+--+----------+
             |  S8  |        |  tile0   |  |  tile1   |  |  tile2   |
             |  S7  |        |  (R0)    |  |  (R0)    |  |  (R0)    |
             |  S6  | inter- +----------+--+----------+--+----------+
             |  S5  | face   |  window band: rows, prepass, center, |
   s_axis -> |  in  | column |  reduction, divider, output register | -> m_axis
             |  S4  |        +----------+--+----------+--+----------+
             |  S3  |        |  tile3   |  |  tile4   |  |  tile5   |
             |  S2  |        |  (MX)    |  |  (MX)    |  |  (MX)    |
             |  S1  |        |          |  |          |  |          |
             |  S0  |        |          |  |          |  |          |
             +------+--------+----------+--+----------+--+----------+
                         ^               ^             ^
                 APB, scan           clk, scan        scan

Regions
-------

====================  ==========================================  ==============================================
Region                Place                                       Contents
====================  ==========================================  ==============================================
west channel          34.56 um along the west edge                wires around the west end of the SRAMs only
SRAM column           east of the west channel, 596.48 um wide    nine SRAMs in four facing pairs and one single
                                                                  SRAM, with read-data flops along their pins
input channel         middle channel of the column, west edge     ``s_axis`` pins, input capture and ready flops,
                                                                  the settings copies and the radius logic, the
                                                                  rotation mux towards the mouth
interface column      415.68 um wide, between SRAMs and tiles     ingest, SRAM control, line store control, APB,
                                                                  crossings, APB reset synchronizer at the south
                                                                  end; its first 20.16 um are kept free of cells
window band           440 um tall, east of the interface column   window rows, prepass, center term, reduction,
                                                                  divider, output register, core reset
                                                                  synchronizer
tile rows             north and south of the band                 ``u_tile0`` to ``u_tile2`` (north, R0),
                                                                  ``u_tile3`` to ``u_tile5`` (south, MX)
tile channels         20.16 um between neighbouring tiles         clock and scan wires to the south edge
====================  ==========================================  ==============================================

The floorplan script finds the SRAMs and tiles by their masters
(``RM_IHPSG13_1P_256x48_c2_bm_bist`` and ``dof_tile``) and places them in
order of their instance names, so the same script serves any netlist with the
same macros. All sizes are taken from the macros' own LEF views when the
script runs.

SRAM column
~~~~~~~~~~~

The SRAMs have every pin on their bottom edge and block Metal1 to Metal4, so
each pair faces a shared pin channel. From the bottom up the stack is:

============  ===========  ======================================  ==================
Instance      Orientation  Pins face                               Channel (um)
============  ===========  ======================================  ==================
``u_sram0``   MX           channel 0, above                        130.12 to 210.12
``u_sram1``   R0           channel 0, below
``u_sram2``   MX           channel 1                               447.68 to 527.68
``u_sram3``   R0           channel 1
``u_sram4``   MX           channel 2 (the middle channel)          765.24 to 1,103.68
``u_sram5``   R0           channel 2
``u_sram6``   MX           channel 3                               1,341.24 to 1,421.24
``u_sram7``   R0           channel 3
``u_sram8``   R0           channel 4, alone                        1,540.02 to 1,620.02
============  ===========  ======================================  ==================

The channels share the height that the tile rows and the band leave, and
must each be at least 80 um. The core is 1,727.46 um tall and the SRAMs take
9 x 118.78 = 1,069.02 um of it. The four outer channels are held to the
80 um floor (``sram_outer_channel``) and the middle one takes the remaining
338.44 um, so that its mouth covers the band from 765 to 1,104 um. The
middle channel must stay at the middle of the column, because the
``s_axis`` pins sit in it and five SRAMs lie below it. An outer channel
carries at most about 250 level wires through its mouth (the route of run
G38 with 10% less capacity), which 80 um holds on Metal3 and Metal5 at about
23 tracks a gcell, with Metal5 over the SRAMs in reserve.

The rotation mux of the window takes every SRAM's 46 read-data bits into
each of the nine rows, so all 414 read-data nets, its select trees and its
partial words run upright through the place where it stands. With five
equal channels of 131.68 um it stood in the west half of the interface
column beside the middle channel's mouth, and only the 131.68 um of the
mouth offered upright tracks west of it. The global route then overflowed
just above and below the mouth, where the SRAMs close the column (run
record *Route margin of the top*, runs G38 to G41). In the wide channel the
mux stands in the mouth itself, and the channel's rows give it upright
tracks on both sides. Because the middle channel faces both ``u_sram4``
and ``u_sram5``, only three SRAMs send their words round the mouth's north
corner and four round its south corner. The single SRAM, ``u_sram8``, faces
the top channel.

The east edge of the column stands at 641.12 um, 0.32 um past a boundary of
the global route's 7.2 um gcells. At 636.80 um the column cut the gcell
beside it, which kept 8 of about 18 upright tracks at 5% less capacity, and
the wires that turn at the mouth's corners overflowed there (runs G39 and
G40). The west channel took the 4.32 um that the column moved, and the
interface column gave them up.

The read-data flops of each SRAM are kept in a strip 18.9 um deep along its
pin edge, because the read takes 5.6 ns of the 6.734 ns period at the slow
corner with derates. Note that the placer treats a region as a fence, which
also keeps every other cell out of it, so the strips are no deeper than the
flops need. The channels beyond them stay open for the ingest logic and for
the wires that leave east through the channel mouths.

Memory self-test
~~~~~~~~~~~~~~~~

Each SRAM's self-test channel (``u_line_store.u_channelj``) compares the 48
read-data flops of its strip, so its flops and clock gate stand in a box of
60 x 15.12 um beside the strip, on the channel's side, 15% of the SRAM's
width from its west end (``channel_box``). The compare then stays inside
the pin channel, and only its control wires and one report wire pass the
channel's mouth. The box keeps away from the mouth, where the SRAM buses
and the rotation mux turn. The controller ``u_mbist`` stands in a box in
the east half of the interface column, 240 to 390 um from the column's
west edge and from y = 450 to 650 um (``controller_box``), between the
mouths of channels 1 and 2. Its upright wires to the nine channels then run
east of the gcells beside the middle channel's south corner, which had no
room at 5% less capacity (run record *Memory self-test*, G45 to G50). The
floorplan check fails when a controller cell leaves the interface column
or a channel cell leaves its SRAM's pin channel.

Input channel
~~~~~~~~~~~~~

The ``s_axis`` pins are on the west edge within the middle channel, from 874
to 935 um, where release 1.3 put them. The input capture and ready flops are
fenced in a box reaching 100 um from the edge, over the 131.68 um that the
middle channel spanned at release 1.3 (868.60 to 1,000.28 um) rather than
over the whole channel.
The input delay of 4.8 ns leaves 1.714 ns to the first flop at 6.734 ns
(2.39 ns at 7.41 ns), less setup, so
they must stay close to the pins. The active settings of ``u_ingest`` and the
flops of ``u_settings_rx`` share the box. The radius at E1 is computed from
the captured depth and the settings, and without the settings in the box the
placer had moved them south towards the APB crossing, which pulled the radius
logic 700 um away from the capture flops and cost 0.9 ns on that path.

Interface column and band
~~~~~~~~~~~~~~~~~~~~~~~~~

Every wire between a pin channel and the band turns north or south in the
interface column, because nothing can run upright over an SRAM. That is 414
read-data nets and about 140 SRAM input nets, so the column is 415.68 um
wide rather than the 200 um first planned (see Sizes and Global route). Its
first 20.16 um along the SRAM column hold no cells, because the wires that
leave the pin channels turn right at their mouths. Wires between the middle
channel and the west ends of the other channels run around the west end of
the SRAM column instead, through a 34.56 um channel beside each SRAM that is
also kept free of cells. The APB reset synchronizer is fenced in a small box
at the column's south end, by the APB logic. The core reset synchronizer is
fenced in the middle of the band, at the centre of its fan-out, because its
release must reach the output register at the east edge and every tile in
one clock. At the south end, its recovery into the output register had
+0.098 ns through a chain of small buffers, and in the band +1.74 ns (flow
figures of the routed top).

In the band the window rows run along x, each with its entry register
(dx = +w) at the west end and dx falling towards the east, so that each tile
column takes the taps of the window columns beside it. The center term, the
reduction and the divider follow eastwards, and the placer finds their
places from the tiles' pin positions. In the current placement the reduction
settles about 650 um west of the band's middle and the divider near the
middle, and the output register at x = 2,700 um, 700 um short of the east
edge, where its 3.214 ns to the ``m_axis`` pins is ample. A fence that held
the output register at the east edge was tried and dropped: it drew the
output's 13-stage delay line of center colors across the band, raised the
global route overflow from 21,848 to 30,800 and cost 0.7 ns on the rotation
mux and the divider. One row along each tile's pin edge is kept clear for
pin access.

Tile rows
~~~~~~~~~

The tiles are 683.04 x 642.60 um, the outline frozen with the RTL (section
Tile outline). The north row is upright and the south row mirrored about x,
so both pin edges face the band.
The channels between tiles are 20.16 um wide, with soft placement blockages:
global placement leaves them empty, and repair may put buffers there for the
wires that run through them.

Tile outline
~~~~~~~~~~~~

The tile is planned at 58% utilization, and its outline is fixed at RTL
freeze. The first outline was derived from the netlist with 20% growth for
the tree and repair, which came to 15%, so the routed tile (run T1) filled
only 53% of it. The frozen outline is derived from the routed cell area
instead. At the first outline's aspect, 244,086 um2 of cells at 58% give a
core of 673.44 x 623.70 um in whole sites and rows. The diodes at the tile's
inputs and the repair for its 5.5 ns output budget then took the routed
cells to 246,713 um2, which would need a die of about 441,800 um2 at 58%.
The sign-off's bound is 440,000 um2 and leaves one row of rounding, so the
core is 673.44 x 627.48 um (166 rows), the die 683.04 x 642.60 um
(438,922 um2), and the routed tile is at 58.4% (run T4).
``make check-floorplan-routed`` holds the routed tile to 58% within one
point.

A wider, lower tile would shorten the top's die by twice its loss of height
and lengthen it by three times its gain of width. Over the heights that keep
the SRAM channels above 80 um, the die area stays within 0.1%, so the tile
keeps the first outline's aspect.

Tile pins
~~~~~~~~~

The tile's pins are placed by ``flow/dof_tile/floorplan.tcl`` in groups
along its south edge, each pin found by name and its position computed from
the outline. A change of the tile's netlist moves no pin, and so neither the
top's wiring to it. Pins sit 1.44 um apart on Metal2 (three tracks), with
2.88 um between groups:

==========================  ==================================  ===========================================
Group                       Place                               Reason
==========================  ==================================  ===========================================
``clk``                     the middle of the edge              the top's tree and the tile's own are
                                                                balanced at the middle
``sum_data[46:0]``          west of ``clk``                     the six tiles' sums meet in the reduction
``sum_data[93:47]``         east of ``clk``                     (see below)
control and center          east of the sums                    ``rst_n``, ``tap_valid``, ``tap_blur``,
                                                                ``tile_index`` and ``center_data`` feed the
                                                                E5 registers of every slot and the E5 gate
tap slots 1, 0, 2           west of the sums, west to east      each slot's window column (see below)
tap slots 3, 5, 4           east of the control, west to east
scan                        the west end                        the top's openings lie west of each tile
==========================  ==================================  ===========================================

The sums of the three tile columns run along the band to one reduction, so
their length over the six positions is least where the middle column's pins
face it, and the reduction's own best place is then the band's middle. The
sum pins are therefore at the middle of the edge, either side of the clock.

Each slot takes another window column at each of the six positions (section
Tiles and taps of the specification), so no order of the tap words suits
every position. ``scripts/tile_pin_order.py`` scores every order of the six
slots by the level distance from each slot's pins to its window column over
the six positions, with the columns dx = +4 to +2 over the west tile column,
+1 to -1 over the middle one and -2 to -4 over the east one, each at the
middle of its third. Its output for the frozen outline
(``--width 683.04 --west-pins 47 --middle-pins 69``):

===========  ==================  ==============
Order        Slots west to east  Tap wire (mm)
===========  ==================  ==============
best         1 0 2 3 5 4         403.4
slot order   0 1 2 3 4 5         409.1
worst        3 5 4 1 2 0         447.4
===========  ==================  ==============

The tile takes the best order. The model is coarse, and the best order
saves only 1.4% over the slot order, because the pattern's symmetry gives
every slot the same mean offset. The order matters less than that it stays
fixed.

Sizes
-----

The outline follows from the macros and two planned widths. Positions are
rounded up to the 0.48 um site and the 3.78 um row.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Terms
     - um
   * - core width
     - 34.56 + 596.48 + 415.68 + 3 x 683.04 + 2 x 20.16, in whole sites
     - 3,136.32
   * - core height
     - 2 x 642.60 + 440, in whole rows
     - 1,727.46
   * - die
     - core plus margins of 10.08 um (x) and 11.34 um (y) on each side
     - 3,156.48 x 1,750.14

The first estimate of 2,950 x 1,650 um assumed tiles of 700 x 650 um. The
synthesized tile came out at 283,000 um2 of cells rather than 215,000 to
235,000 um2, so its outline grew to 824.16 x 774.90 um, and the die with it.
At six taps the tile was first 713.76 x 669.06 um, and at the outline frozen
with the RTL it is 683.04 x 642.60 um. The band grew from 340 um to 440 um
for the top's global route (section Global route). The SRAM channels were
131.68 um each up to release 1.3, and are now 80 um with a middle channel of
338.44 um (section SRAM column).
The interface column and the band were first drawn at 200 um and 280 um.
The synthesized top fits that easily by area, but global routing of that
layout overflowed on 6% of the die, upright in the interface column and level
in the middle of the band. The wider column and taller band cost 100 um of
width and 57 um of height, and leave less than half the overflow (see
Results).

The floorplan stage checks the area of the top's own cells and prints the
terms (lines starting with ``floorplan:``):

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - synthesized cells (21,051 cells, 4,649 flops)
     - 383,268
   * - scan twins, 14.5 um2 a flop
     - 67,481
   * - growth for the clock tree and repair, 20%
     - 90,150
   * - rows needed at 58%
     - 932,585
   * - rows in the core
     - 1,902,349

So the top's cells fill about 28% of its rows. The die is set by the tiles
and the SRAM column, and the spare area goes to routing. After placement the
band is 39% full, the interface column 23% and the SRAM column 19%.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix found after
integration needs only new metal (*Sylhet-DOF integration notes*, section
Spare cells and metal-only fixes). A group is the mix that most small fixes
are built from:

====================  =====  ==============================================
Cell                  Count  Use
====================  =====  ==============================================
``sg13g2_nand2_1``    3      gating, and any function with inverters
``sg13g2_nor2_1``     2      gating, set and clear terms
``sg13g2_inv_1``      2      polarity
``sg13g2_inv_4``      1      polarity on a long or loaded net
``sg13g2_a21o_1``     1      AND-OR, such as an added enable term
``sg13g2_a21oi_1``    1      AND-OR-invert
``sg13g2_mux2_1``     2      select and hold
``sg13g2_xor2_1``     1      comparison and inversion by a control
``sg13g2_sdfrbpq_1``  1      one more register, with reset
``sg13g2_buf_2``      1      delay and drive
``sg13g2_buf_4``      1      drive
====================  =====  ==============================================

Each group takes about 218 um2, and its tie cells 36 um2 more. The amount is
1.5% of the logic cells at the tile (14 groups, 224 cells, against about
15,200) and 1.5% at the top (20 groups, 320 cells, against 20,780 in run
S5), which is the usual share for a block that is integrated once and may
need a few gate-level fixes. A group is placed after the scan stitch and
legalized with the rest. At the tile two groups sit by the E5 control and
four by the sum registers of E10, and eight spread over the whole tile.

Top groups by their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top each group is anchored to the registers that a late fix would
change, named by instance patterns in ``spare_units``
(``flow/sylhet_dof/setup.tcl``). The groups of a unit stand at the centers
of k-means clusters of its anchors, so a unit whose registers lie in two
places gets a group in each. Release 1.2 showed why: its groups stood at the
centers of whole units, and the output stage's change had to take gates
300 to 1,000 um from the E17 flops.

=====================  ======  ===================================================  ==================================
Unit                   Groups  Anchors                                              Why
=====================  ======  ===================================================  ==================================
``output``             4       ``u_output.m_axis_tdata*``, ``m_axis_tvalid*``,      the E17 register and the mux in
                               ``m_axis_tlast*``                                    front of it (release 1.2's change)
``pass_count``         1       ``u_output.pass_count*`` (count and counter)         pass counter
``ingest``             2       ``u_ingest.data_e0*``, ``user_e0*``, ``valid_e0*``,  stream input capture and ready
                               ``last_e0*``, ``s_axis_tready*``
``prepass``            2       cone of ``u_tile0/tap_blur``                         the blur decision
``apb``                2       ``u_apb.*``                                          APB registers and read mux
``settings_status``    2       ``u_settings_rx.*``, ``u_status_tx.*``               settings and status handshakes
``spread``             7       every cell                                           line store, window, reduction,
                                                                                    divider
=====================  ======  ===================================================  ==================================

The patterns name registers only, and the check counts only registers
among what they match. The prepass has no registers and keeps no
names, so its anchors are the cells of the cone behind a tile's
``tap_blur``, the logic that a change of the decision would touch. That
cone runs the length of the band, so its two groups serve its middle, and
a fix at one of its ends will need a spread group as well. The
``m_axis_tuser`` flops are left out of the output's anchors: in run S4
``m_axis_tuser[0]`` was placed about 1,500 um west of the other E17 flops, and
took a group of its own. The capture flops are fenced in the input box, so
the legalizer puts their groups just outside it, about 100 um from the
flops. The seven spread groups remain for fixes elsewhere, where no place
is likelier than another. Each of them stands at the center of 2,400 to
5,100 cells (run S5).

No spare group of another unit stands in the SRAM column or its mouth
strip (``spare_column_units``): the spread groups are clustered over the
cells east of it, and a group whose center falls in it is moved to the
column's edge. In release 1.1 eight of the twenty groups stood in the
channels, whose rows hold the logic at the SRAM pins, and the global
route's margin fell at the channels' mouths (run record *Route margin of
the top*). The groups of the capture and of the settings and status
registers stay, at the west end of the middle channel, by their registers.
The floorplan check fails on a spare of any other unit west of the
column's edge, and ``tests/cases/floorplan_sylhet_dof_spare_in_column.py``
is its bad input.

Reach
~~~~~

A fix built from spares crosses from its registers to the group and back,
so its path carries the wire to the group twice, and single-drive spares
drive most of it. From the slow Liberty (1.08 V, 125 C; delay against load
between 23 and 65 fF at 0.1 ns input slew), the spares' outputs act as
these resistances:

=========================================  ===========
Spare                                      kOhm
=========================================  ===========
``inv_1``, ``mux2_1``, ``a21o_1``          3.7 to 4.4
``nand2_1`` falling, ``nor2_1`` rising,    6.8 to 9.1
``xor2_1``, ``a21oi_1``
``buf_4``, ``inv_4``                       0.9 to 1.1
=========================================  ===========

The flow's wire model gives 2.07 ohm and 0.173 fF a micron, so a wire of
length L driven through R adds R c L + r c L^2 / 2. At 4.4 kOhm that is
0.76 ps/um times L plus 0.18 ps for each 1,000 um^2 of L^2:

============  ===========  ===========
Wire          4.4 kOhm     9.1 kOhm
============  ===========  ===========
100 um        0.08 ns      0.16 ns
250 um        0.20 ns      0.40 ns
500 um        0.43 ns      0.83 ns
1,000 um      0.94 ns      1.75 ns
============  ===========  ===========

In release 1.2 the latest bits of a channel reached the E17 flops 1.8 ns
before the clock at the slow corner. A fix four gates deep (NAND, NOR,
AND-OR-invert, mux at 23 fF: 0.18, 0.30, 0.31 and 0.27 ns) takes about
1.05 ns, and the sign-off read E4 0.34 ns slower than the flow did. That
leaves about 0.4 ns for the two crossings, 0.2 ns each, which a 4.4 kOhm
spare reaches at 250 um. The weaker outputs reach half as far, so they
belong inside the group and the long wires go to muxes, AND-ORs and the
``buf_4``. The same estimate puts a 1,000 um crossing at 0.94 ns, about
the 1.03 ns by which E4 missed, while blue's gates in the two nearest
groups met the clock.

``spare_reach`` is therefore 250 um. The floorplan check
(``scripts/check_floorplan.py``, ``make check-floorplan``) gives each of a
unit's anchors to the group nearest it, and fails if any spare of a group
stands more than 250 um (level plus upright) from the centroid of its
anchors, or if a group has no anchor at all. It also logs the farthest
anchor of each group. ``make check-floorplan-cases`` moves ``output1``
400 um west (``tests/cases/floorplan_sylhet_dof_spare_group_away.py``) and
``pass_count0`` 400 um north (``floorplan_sylhet_dof_spare_group_far.py``),
which the check must reject. The spread groups have no anchors and no reach.

On the placed top of run S5 the check reads:

=================  =======  ===============  ==============  ===============
Group              Anchors  Centroid (um)    Spares (um)     Farthest (um)
=================  =======  ===============  ==============  ===============
output0            8        2,497, 817       20              44
output1            9        2,548, 812       17              34
output2            8        2,613, 816       19              36
output3            7        2,687, 802       21              47
pass_count0        44       697, 205         15              106
ingest0            27       36, 958          99              131
ingest1            18       36, 900          115             133
prepass0           63       1,299, 953       23              544
prepass1           162      2,193, 898       21              1,033
apb0               38       511, 187         21              132
apb1               64       705, 67          18              117
settings_status0   26       99, 917          44              209
settings_status1   28       672, 163         21              144
=================  =======  ===============  ==============  ===============

The pass counter sits by the APB at the south end of the interface column,
not by the E17 flops, so its group is there too. The table below gives each
group's place after global placement and its greatest distance to the
cells nearest it, which for the spread groups is the whole block:

.. include:: generated/spares.rst

The spares count in the cell area. The tile keeps its frozen outline, and
its routed utilization is 58.5% without the spares and 59.4% with them
(``make check-floorplan-routed``, run T6), against the plan's 58% with one
point either way, which the check holds for the figure without spares. The
floorplan check also holds the share of spares to 1% to 2% of the logic
cells, every spare input to a tie cell and every spare output open.

A trial on the routed top of run S5 (``make eco-output-trial``, run S6)
holds blue to 64..959 from 16 spares of the four output groups, metal only.
Its worst path through the new logic met setup by 1.265 ns at the slow
corner at sign-off, and the base layers stayed equal (run record *Spares
by plan*).

Release 1.2 ECO
---------------

This section is the record of how release 1.2 was built. From release 1.3
the function is in the RTL, and the layout is a new placement.

Release 1.2 holds each output channel to 4..1019 (*Sylhet-DOF
specification*, section Output). The change lands in front of the E17 data
flops: a channel is clamped when its bits 9 to 2 are all ones, or all zeros
in a valid beat, and then only the D inputs of its bits 2 to 0 change. So
the ECO taps the D nets of bits 9 to 0 of each channel and drives three new
D nets a channel, nine in all. The tile does not change.

The E17 flops are not in one place. Blue, and red but for bits 0, 3 and 5,
sit between x = 2,412 and 2,677 um, green's bits 10 to 14 and red's three
between x = 1,680 and 1,775 um, all near y = 950 um. The latest bits of
each channel arrive 1.8 to 2.5 ns before the clock at slow, so the added
logic has about that much time, less whatever its load costs the tapped
nets.

We first built it from the spares alone, metal only
(``eco/legal_range_spares.eco``, ``make eco-spares``). Each channel takes
17 gates, which needs two groups a channel, and six groups lie within reach:

==============  ======  =============================================  =============
Group           Spares  Cells taken                                    Farthest load
==============  ======  =============================================  =============
output1         12      3 NAND, 2 NOR, AOI, AO, 2 mux, XOR, 2 buffers  890 um
prepass1        12      3 NAND, 2 NOR, AOI, AO, 2 mux, XOR, 2 buffers  1,011 um
spread3         13      3 NAND, 2 NOR, AOI, AO, 2 mux, XOR, INV, buf   628 um
reduce_divide2  6       NAND, NOR, AO, 2 mux, XOR                      312 um
reduce_divide1  11      3 NAND, 2 NOR, AOI, AO, 2 mux, XOR, INV_4      864 um
spread2         5       2 NAND, 2 NOR, AO                              249 um
==============  ======  =============================================  =============

Blue, in the two groups nearest its flops, met the clock, but red and green
needed groups 300 to 1,000 um away, driven by cells of the smallest drive.
The change took 59 spares and 115 nets and added 19,583 um of wire. Its
worst path through the new logic, from ``u_output.blur_e[16]`` to
``m_axis_tdata[2]``, missed setup by 0.689 ns in the flow (run E4) and by
1.032 ns at sign-off (F33). A first allocation, with the low bits' gates
farther out, missed by 0.758 ns (E3). No ECO net made a detour: the longest,
1,035 um, runs 2% over its pins' span, no net whose pins lie more than
100 um apart runs more than 13% over it (``u_output.valid_e[16]``, 578 um
against 512), and the larger ratios are on nets a few microns long. The
route's narrow margin (run record *Release 1.1*, Route margin) was
therefore not the cause. The base layers stayed equal.

The released change places 56 new cells by the flops on release 1.1's
placement (``eco/legal_range.eco``, ``make eco-release``, run E8). Each
takes the nearest run of fill that is wide enough, within 48 um of its
point. Only the 67 fill cells under them go, and the gaps beside them take
55 new fill cells. No other cell moved. A channel tests each half of bits 9
to 2 with two NAND and two NOR gates on pairs of bits, joined by a NOR (all
ones) and a NAND (any bit set). A three-input NOR with the inverted valid
gives all zeros in a valid beat, an ``sg13g2_a21oi_2`` the clamp (active
low), and an XNOR and two multiplexers the new bits 2 to 0. Green's halves
lie 880 um apart, so its high half's two results and its bit 5 cross on
``sg13g2_buf_8``, as does red's bit 0 to its flop in the west, and one
inverter gives the inverted valid to all three channels.

A first version with four-input gates (32 cells, E5) met setup by +0.211 ns
at sign-off on green's bit 10 (F37): the four-input NOR rises slowly, and a
single-drive AND-OR-invert drove each clamp to three gates. With two-input
pairs, the stronger clamp, and blue, whose flops sit among red's where fill
is short, placed first, the worst path through the new logic has +0.633 ns
of setup at slow and +0.213 ns of hold at fast in the flow, and the top's
worst setup at sign-off is again the input path of release 1.1 (+0.391 ns,
F39).

The change touched 87 nets and added 10,430 um of wire, and no net made a
detour: the longest, the inverted valid at 1,158 um, runs 6% over its
pins' span, and no net whose pins lie more than 100 um apart runs more than
20% over it. The base-layer check finds Activ, GatPoly and Cont changed,
which is what new cells on fill should change. No spare is taken, so all
320 of the top's spares remain for later fixes.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``s_axis_*``
     - west
     - middle channel of the SRAM column
   * - ``m_axis_*``
     - east
     - within the band
   * - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``scan_mode``,
       chains 12 and 19
     - south
     - south end of the interface column
   * - chains of tiles 0 and 3, chains 13 and 14
     - south
     - east end of the interface column (the last 40 um)
   * - ``clk``, chains of tiles 1 and 4, chain 15
     - south
     - channel west of ``u_tile1`` and ``u_tile4``
   * - chains of tiles 2 and 5, chains 16 to 18
     - south
     - channel west of ``u_tile2`` and ``u_tile5``

A chain here is a pair ``scan_in[k]`` and ``scan_out[k]``, and tile t has
chains 2t and 2t + 1. Each tile's scan pins are at the west end of its pin
edge, so each tile pair's chains leave by the opening west of it. The stitch
gives chains 12 to 18 the top's ``clk`` flops in strips from west to east,
and each chain's pins go to the opening nearest its strip. Horizontal pins
are on Metal3 and vertical ones on Metal2.

The pin placer followed this plan up to release 1.3, but its choice within
each stretch of edge changes with the netlist and with the macros' places,
and after the clock period fell to 6.734 ns it moved 143 of the 206 signal
pins (run G38). The chip's integration holds the pins where release 1.3 put
them, so the floorplan now places every signal pin from a list of those
places (``flow/sylhet_dof/pin_places.tcl``, written from release 1.3's layout
by ``scripts/pin_places.py``), and the stage fails on a port that the list
leaves out. ``make pin-places-check`` compares a stage's DEF with the list.

Power grid
----------

=============  ======  ========  =====================================  ===================================
Layer          Width   Pitch     Place                                  Joins
=============  ======  ========  =====================================  ===================================
Metal1         0.44    rows      rails of the standard-cell rows        TopMetal1 by stacked single cuts
Metal5         2.00    20.00     over each SRAM only                    SRAM Metal4 pins, TopMetal1
TopMetal1      2.20    43.95     upright over the whole core            tile Metal5 pins, TopMetal2
TopMetal2      10.00   75.60     level over the whole core              block supply pins
=============  ======  ========  =====================================  ===================================

The pitch is that of one net, and VDD and VSS alternate at half the pitch.
The supply nets are ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` join ``VDD`` and ``VSS!`` joins ``VSS``. Their pins run upright
on Metal4, so a macro grid crosses them with Metal5 straps, which TopMetal1
then joins. The tiles' supply pins are level stripes on Metal5, crossed by
the core's TopMetal1 straps. Metal5 carries no straps elsewhere, to leave it
to the band's level wires.

Each rail joins each TopMetal1 strap above it through a stack of single cuts
(release 1.3). A stack of five cuts, 2.2 um wide on Metal2 to Metal5 every
3.78 um along a strap, left the upright layers 13 to 15 of their 20 tracks in
every gcell beside a strap, where the SRAM buses turn out of their channels
(run record *Route margin of the top*). The grid generator pads the single
cuts on the layers between with short fill shapes for their minimum area.
The top's drop rose from 0.405% to 0.445% with it (F46, F54).

Since release 1.7 the TopMetal1 pitch is 43.95 um, where it was 37.8 um.
The tile step of 703.2 um is 32 half pitches, so the straps cross all six
tiles at the same places, 10.99 um from a tile's west edge plus whole half
pitches. The tile's own fill leaves lanes free there (section Metal fill
and density). The straps' via stacks to the rails fell by 14% with it.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must be 5 um apart (rule TM2.bR). The straps are 10 um wide and 27.8 um
apart, and there is no ring. The static drop allowed in the top is 1.0% of
the supply on each net, the other 1.0% being the tile's.

The chip's grid meets the macro at the ends of the TopMetal2 straps, at the
west and east edges of the block. The sign-off of the top is fed there, at
both ends of every strap, 5 um inside the edge. A tile is fed where the
top's TopMetal1 straps cross its Metal5 straps, which the sign-off of the
tile takes at the place of ``u_tile0``. The other tiles see the same straps
shifted by less than one pitch. ``scripts/feed_points.py`` writes both sets
of points from the final DEFs into ``signoff/sylhet_dof.feed.toml`` and
``signoff/dof_tile.feed.toml``, which the sign-off configurations include.

Metal fill and density
----------------------

Both levels are delivered filled, and their sign-off holds the filled GDS to
the kit's density rules (*SG13G2 Layout Rules*, sections 5.6 Activ:filler,
5.9 GatPoly:filler, 5.18 Metal(n):filler, 5.23 TopMetal1:filler and 5.26
TopMetal2:filler, and the global and 800 um window densities of each
layer). Every metal layer must cover 35% to 60% of the die (TopMetal1 and
TopMetal2 25% to 70%) and Activ 35% to 55%, and every window of 800 um,
stepped by 400 um, 25% to 75% on the metals and 25% to 65% on Activ. The
fill generator checks these ranges itself and fails where one is missed.

The finish stage of each level draws the fill with ``flow/lib/fill.py``
on the layout with its rows full. The free area of a layer is the die less
every shape bloated by the rule's spacing, and it is cut on a grid of the
rule's largest piece (5 um, 10 um on the top metals) with a gap of 0.5 um
(0.6 um on Activ, 3.2 um on the top metals). Each part of a grid cell gives
rectangles, largest first, at least the rule's least width. A second grid,
shifted by half a cell, takes what the first one left. The metal fill goes
into the database as fill shapes, so the flow's extraction, the timing views
and the DEF carry it. The database has no Activ layer, so the Activ and
GatPoly fill is added to the GDS alone (``flow/lib/add_fill.py``), only
where no cell stands. Their effect on wires is left out, since they lie
under Metal1.

The tile fills every layer. The top's TopMetal1 and TopMetal2 straps cross
it, so the tile's fill on those two layers leaves lanes for them, and its
abstract obstructs those layers only where its fill stands:

=========  =======================  ========  ==========================================
Layer      Lane centre from the     Pitch     Lane width
           tile's edge (um)         (um)
=========  =======================  ========  ==========================================
TopMetal1  10.99 (west)             21.975    11.98, the 2.2 um strap and 4.89 um aside
TopMetal2  5.67 (south)             37.8      17.74, the straps of both rows and 3.2 um
=========  =======================  ========  ==========================================

The top fills around the tiles and over the SRAMs from Metal5 up, and keeps
every layer clear of the tiles' outlines. With fill cells alone the top's
Activ stood at 32.95%, under the rule's 35%. Before detailed routing the
top therefore places decap cells in the free rows (``decap_8`` holds more
Activ than ``fill_8`` over the same length), which the router then works
around, and fill cells take what is left after it.

Tile Metal2 and Metal3 keep only the rule's 0.42 um from the wires, because
with 0.5 um they stayed at 34% and 36%. The tile's Metal5 takes 3 um pieces
with 1.5 um gaps in one pass, because the densest fill would pass 60%.

Density in percent of the die, from the finish stage's report
(``build/BLOCK/reports/density.rpt``) and, for release 1.6, from the
release's GDS (``scripts/layer_density.py``). The top's figures count the
tiles' and SRAMs' shapes, and before its own fill they hold the filled
tiles and the decaps.

=========  =========  =========  =========  ===================  =========  ==============  =========
Layer      Tile, 1.6  Tile, 1.7  Top, 1.6   Top, 1.7 before its  Top, 1.7   Top, 1.7 with   Top, 1.8
           (T13)      (T16)      (R22)      own fill (R32)       (R32)      clearance (M2)  (R41)
=========  =========  =========  =========  ===================  =========  ==============  =========
Activ      35.63      37.44      32.95      37.16                39.95      39.95           39.98
GatPoly    22.27      22.27      23.58      24.55                24.55      24.55           24.50
Metal1     27.82      45.84      25.21      42.24                45.16      45.13           45.16
Metal2     9.45       36.45      11.33      24.27                41.83      41.38           41.83
Metal3     16.05      37.42      16.70      26.88                42.31      41.73           41.97
Metal4     22.12      45.55      18.96      30.13                48.41      47.07           48.08
Metal5     11.14      47.73      11.80      29.33                51.70      50.88           51.57
TopMetal1  0.00       32.79      11.29      25.34                40.38      39.21           40.30
TopMetal2  0.00       33.30      25.55      41.42                56.83      56.83           56.83
=========  =========  =========  =========  ===================  =========  ==============  =========

GatPoly needs no fill on either level, and the few pieces that fit where no
cell stands change it by less than 0.01%. The sign-off's density check
passed at both levels (runs F108 and F109).

Clearance from critical wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill adds capacitance to the wires beside, above and below it. With
R32's fill the top's line store path into the window
(``u_line_store.data_e3[2][2]`` to ``u_window.gen_row[4].position_e4[0][2]``)
loses 0.30 ns of setup slack at slow, timed with the func constraints, the
tiles by their views and the flow's extraction with the capacitance times
1.12, as the sign-off reads the slow corner. The top's fill therefore keeps
a wider space from the wires of the paths with little setup slack. Before
it fills, the finish stage writes those wires to a file
(``flow/lib/critical_wires.tcl``). They are the signal nets whose driver has
a setup path under ``fill_clear_slack`` at slow, and the clock nets from
each register that launches such a path back to the root. The capturing
registers' branches keep their fill, which delays the capture and gives
setup back. The generator keeps its
fill 2 um from these wires on their own layer and 1 um from their outline
on the layers above and below. Where a window would miss its density, the
fill comes back to 1 um and 0.5 um there, and the density report gives
the fill area that the clearance cost on each layer. The tile's fill keeps
no such clearance, since its setup fell by only 0.023 ns with the fill (T13
to T16) and its Metal2 and Metal3 stand close to 35%.

We chose the distances by cutting R32's fill back around the wires of the
100 worst setup endpoints (439 signal and 141 clock nets) and extracting
each variant (run M1). The table gives the capacitance that the fill still
adds to those nets, in percent of what R32's fill adds (277 fF to the
signal nets, 521 fF to the clock nets), and the setup slack that the 100
endpoints lose against the layout without fill.

=========================  ======  ======  =========  ==========  ==========
Clearance (um) on own /    Signal  Clock   Mean loss  Worst loss  Fill taken
adjacent layers            nets    nets    (ns)       (ns)        (um2)
=========================  ======  ======  =========  ==========  ==========
rules' 0.5 / none (R32)    100     100     0.080      0.322       0
2.0 / none                 75      67      0.065      0.251       30,947
0.5 / outline only         92      95      0.067      0.300       5,538
0.5 / 1.0                  28      42      0.023      0.087       58,686
1.0 / 1.0                  18      26      0.017      0.068       65,228
2.0 / 1.0                  7       5       0.009      0.062       84,911
2.0 / 2.0                  6       5       0.008      0.058       129,582
=========================  ======  ======  =========  ==========  ==========

Most of the capacitance comes from fill on the adjacent layers within 1 um
beside the wire's outline, not from the fill straight over it. Together with
2 um on the wire's own layer, 1 um on the adjacent layers cuts the mean loss
to a ninth, and a wider space there takes half as much fill again for a
thousandth of a nanosecond. The clock nets must be kept clear too. With the
signal nets alone, even a space of 10 um left 0.12 ns of loss on the line
store path, because the fill slowed the long clock branch to its launching
register by 0.19 ns and the capturing one by only 0.09 ns.

With R32's fill the 100 endpoints lose 0.080 ns on average and 0.322 ns at
most. Of the 4,146 endpoints timed, every one with 0.5 ns or more before
fill kept at least 0.21 ns with R32's fill, above the top's floor of 0.10
ns, so ``fill_clear_slack`` is 0.5 ns. The slack is taken on the route
stage's extraction, whose slow corner carries the sign-off's capacitance
scale of 1.12 (run record *Flow timing against the sign-off*); the probes
above used release 1.7's flow extraction with that factor applied by hand.
On release 1.7's routed top (run M2)
this selects 2,213 nets (296 of the clock) of paths to 176 endpoints, and
the clearance takes 0.03% (Metal1) to 1.35% (Metal4) of the die, with no
window under 31.9%. The 100 worst endpoints of the layout without fill then
lose 0.005 ns on average and 0.024 ns at most, against 0.060 ns and 0.295 ns
with R32's fill, and the flow's final setup at slow is +0.095 ns, its figure
before fill, against +0.044 ns for R32.

On this release's top (R41, the fill of R39) the finish stage selects 158
nets (19 of the clock) of paths to 45 endpoints, and the clearance takes
0.03% to 0.11% of the die on Metal2 to TopMetal1, the window minimum
staying at 32.7% (Metal3). Timed with the fill as grounded metal in the
sign-off's extractor (run record *Timing with the metal fill*, K7 and K9),
the 100 worst setup endpoints with fill lose 0.039 ns on average and 0.210
ns at most, against 0.017 and 0.389 ns with release 1.7's fill on the same
routed layout. The worst setup with fill, at a stream input whose budget
counts from a clock arrival that the fill also moves, is +0.231 ns against
+0.268 ns.

Clocking
--------

``clk`` enters from the south edge in the channel west of ``u_tile1`` and
``u_tile4`` and runs north to the root of the tree at the middle of the band,
from where a trunk runs along the band in both directions. Each tile's clock
pin is at the middle of its pin edge, and the top's tree is balanced against
the tile's own insertion delay as its timing view gives it.

The SRAMs are clocked about 1 ns before the flops around them
(``sram_clock_advance`` in ``flow/sylhet_dof/clock.tcl``). Their inputs need
up to 1.38 ns of hold at the slow corner on the address and 1.0 to 1.25 ns on
the write data, which a balanced clock would leave to several hundred delay
cells in the pin channels. The read path keeps its setup slack: with the
clock 1 ns early, 6.734 + 1.0 - 0.22 - 5.59 leaves about 1.9 ns for the
read-data flop's setup and the short wire to it. The SRAM clock pins are
left off the clock net while the tree is built. Each SRAM then gets a buffer
of its own just off its pin edge, fed from the tree net whose arrival is
closest to 1 ns ahead of the flops' mean arrival.

``pclk`` serves only the APB logic at the south end of the interface column
and gets a small tree of its own.

The root buffer is placed in the middle of the band before the tree is
built. The tree takes clusters of up to 120 um, buffers up to 300 um apart
and a slew aim of 0.20 ns at the clock pins, which halved the buffers of
release 1.2's settings (1,199 against 2,592 in F46, F54) for 9.3 mW instead of
17.2. On the routed layout of run R18 with the flow's extracted wires the
tree gives these arrivals (``flow/sylhet_dof/clock_report.tcl``):

==============================  ==============  ==============
Figure                          slow            fast
==============================  ==============  ==============
flops of ``clk``, mean          3.583 ns        1.502 ns
flops of ``clk``, range         3.402 to 3.800  1.415 to 1.573
tile clock pins                 2.131 to 2.238  0.893 to 0.940
SRAM clock pins, ahead of mean  0.591 to 1.143  0.238 to 0.476
hold into the SRAMs, worst      +0.415          +0.159
ready flop against the mean     +0.032          -0.007
==============================  ==============  ==============

The tiles' views give about 1.2 to 1.6 ns of insertion delay at the slow
corner (1.6 to 2.0 in release 1.2), so a tile's flops are clocked about when
the top's are. The figures of the
long paths below were taken with ideal clocks.

Core reset distribution
-----------------------

The core reset ``rst_n`` is released through the two-flop synchronizer
``u_core_reset``, fenced in the middle of the band, and a ``scan_mode``
multiplexer behind it passes the pin straight through in scan. The
multiplexer's output resets 296 of the top's flops and the ``rst_n`` pin of
each of the six tiles. Each tile gives the top 5.2 ns of that pin's budget,
counted from the mean clock arrival at the tile's registers (22.0 ns in
capture), and it must not see the release before that mean at the fast
corner, since the tile's own removal checks assume an early share of 0.

The place stage builds a tree for this net by script
(``flow/lib/reset_tree.tcl``) right after ``repair_design`` and ahead of the
spare cells, so that one legalizing pass places both. The buffers that
synthesis and ``repair_design`` put on the net are removed first, and the
tree is then built in this order:

#. The multiplexer is moved beside the synchronizer's last flop, into its
   region, and takes that flop's output directly. Placement had left it
   about 350 um away, behind five buffers that took 0.84 ns at the slow
   corner (run Q2). Its other inputs, ``rst_n`` and ``scan_mode``, keep
   their own nets.
#. Each tile pin gets a branch of its own: a buffer at the pin, and
   repeaters spaced evenly back towards the root whenever the distance is
   over ``reset_max_wire`` (500 um).
#. The top's flops are cut into clusters of at most ``reset_cluster_size``
   (8) across the longer side of their spread, with one buffer at each
   cluster's centroid. The cluster buffers are clustered again the same way
   until the root has room for what is left beside the six branches.
#. A root buffer beside the multiplexer drives the branches and the top
   subtree.

Every buffer is the smallest of ``reset_buffers`` whose listed load covers
its pins plus a star of wires to them. A listed load is where the cell's
output slew reaches about 0.3 ns at the slow corner, about 30% of its
Liberty limit. On a tile branch a cell may take only half its listed load
(``reset_branch_share``), for a sharper edge at the tile:

==================  =============
Cell                Listed load
==================  =============
``sg13g2_buf_2``    0.09 pF
``sg13g2_buf_4``    0.18 pF
``sg13g2_buf_8``    0.36 pF
``sg13g2_buf_16``   0.72 pF
==================  =============

The tree's cells and nets, and the synchronizer's output net, are set
dont_touch, so the repairs after the clock tree and on the global routes
leave it as built. The nets must therefore meet their slew, capacitance and
fanout limits as built, which the sizing above provides. The stage fails if
no listed cell drives a load, if a load is left off the tree or a tile
branch is shared, and on any design rule broken on the tree.
``make reset-tree-check`` repeats the check on a later database
(``RESET_TREE_STAGE``, ``final`` by default) and prints one line for each
level, with the arrival at each tile pin. ``make reset-tree-cases`` shows it
rejecting a flop taken off the tree and a plain buffer put in front of a
tile pin.

The built tree (run Q4, ``make reset-tree-check`` on the final layout) has
75 buffers in 9 levels, 6 of them ``sg13g2_buf_16``, and no net over 8
loads. The levels count the repeaters, so a tile sees 2 to 5 buffers, the
root buffer included, and a flop up to 9. In flat timing of the same layout
(``make flat-timing FLAT_INPUTS=flow``) the tile pins take the following
shares of their 5.2 ns budget in func:

=========  ==================  ==================
Tile       Late share, slow    Early share, fast
=========  ==================  ==================
u_tile0    1.064 ns            0.380 ns
u_tile1    1.313 ns            0.483 ns
u_tile2    1.727 ns            0.604 ns
u_tile3    1.041 ns            0.374 ns
u_tile4    1.301 ns            0.481 ns
u_tile5    1.805 ns            0.635 ns
=========  ==================  ==================

Note that a faster tree moves the early share towards 0 as well, by about a
third of what it saves at the slow corner (runs Q1 and Q4). The tree is therefore not made
faster than the late side needs. The west tiles, nearest the synchronizer,
have the least early share.

Long paths
----------

Three paths may each want a transport stage, while the latency holds only
one in reserve. ``flow/sylhet_dof/long_paths.tcl`` reports each of them:

==================================  =====================================================
Path                                From and to
==================================  =====================================================
read data to rows dy = +-4          ``u_line_store.data_e3*`` to the entry registers of
                                    window rows 0 and 8
tile pairs to the reduction         ``sum_data`` of ``u_tile0`` and ``u_tile3`` (west
                                    pair), of ``u_tile2`` and ``u_tile5`` (east pair), to
                                    ``u_reduce``
input capture to ingest             ``s_axis`` pins to the capture flops, and the capture
                                    flops to the E1 registers of ``u_ingest``
==================================  =====================================================

Running it
----------

The floorplan, the grid and placement are the flow's floorplan and place
stages (``make sylhet_dof.place``). The macro part of the grid is
``flow/sylhet_dof/pdn.tcl``, which the grid stage sources. Two scripts of the
top read the placed database, each run by the layout tool with
``BLOCK=sylhet_dof``. ``flow/sylhet_dof/long_paths.tcl`` writes
``build/sylhet_dof/reports/3_place.long_paths.rpt``, and
``flow/sylhet_dof/ir_drop.tcl`` with ``CORNER=typ`` writes the power and the
voltage of every supply pin, and logs the worst drop of each net. The
tiles' timing views carry no power, so each tile counts at
``tile_power_mw`` (102 mW, the tile's own placed netlist at the typical
corner with the default switching activity).

Results
-------

These first results are from the eight-tap layout (run record *Placement at
eight taps*), which set the band's height and first widened the interface
column. They are placement at the slow corner with the func constraints, the
tiles' slow timing views and ideal clocks, after design rule repair and
before any timing repair. Global routing used the kit's usual adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). Both columns come from the same
scripts with only the two widths changed. The six-tap layout, with the column
at 420 um, is timed and routed in the run records *Placement at six taps*,
*Top clock tree*, *Top global route* and *Top routing and sign-off*.

.. list-table::
   :header-rows: 1

   * - Figure
     - 200 um column, 280 um band
     - 300 um column, 340 um band
   * - die (um)
     - 3,329.76 x 1,855.98
     - 3,429.60 x 1,912.68
   * - global route overflow (tracks)
     - 51,406, 6% of the die over capacity
     - 21,848
   * - worst overflow
     - upright, interface column below the band
     - level, band at x = 1,400 to 2,000 um
   * - read data to rows dy = +-4 (ns)
     - 2.881
     - 3.265
   * - west tile pair to reduction (ns)
     - 1.413
     - 0.974
   * - east tile pair to reduction (ns)
     - 1.412
     - 0.684
   * - pins to capture (ns)
     - 1.650
     - 1.643
   * - capture to ingest (ns)
     - 0.701
     - 0.755
   * - worst setup slack (ns)
     - -1.531
     - -2.186
   * - worst setup slack not from ``scan_in`` (ns)
     - 0.024
     - 0.007
   * - static drop, VDD and VSS, at 678 mW
     -  0.38% and 0.32%
     -  0.53% and 0.53%

Global route
~~~~~~~~~~~~

After the clock tree the top's global route first overflowed by 12,667
tracks, mostly level in the middle pin channel and upright in the interface
column beside the band. The overflow fell to 24 tracks, against the adjusted
capacity and in single gcells at blockage edges, by these changes, each
judged at global route:

=================================================  ==================
Change                                             overflow (tracks)
=================================================  ==================
first route, Metal3 capacity cut by half           12,667
Metal3 cut by 0.15 like the layers above it        5,772
interface column 420 um instead of 300             3,391
placement density 0.50 instead of 0.62             1,851
west channel of 20.16 um beside the SRAMs          2,676
Metal2 cut by 0.5 instead of 0.65                  389
placement density 0.45                             312
west channel widened to 30.24 um                   156
20.16 um without cells at the channel mouths       52
Metal2 cut by 0.4                                  24
=================================================  ==================

The west channel cleared the west edge but its new placement crowded the
interface column again, which the next two rows undid. A capture box
reaching 120 um instead of 100 um gave 271 and was dropped. Repair of design
rules on the global routes buffered 1,399 long wires with 15,736 cells and
doubled the overflow, so the grt stage repairs only setup and hold.

These settings were tuned to a tile whose pins the pin placer had put in the
order of its netlist. Once the tile's pins were placed by design, at the
frozen outline, the same floorplan overflowed by 1,238 tracks (run G13),
level wires in the band in two stripes, over the east half of the west tile
column and the west end of the middle one
(``runs/reclose_g13_congestion.png`` shows it with the final tile, 1,584
tracks). The nets there were window rows
(the 46-bit hops between positions, which jump across a tile column where a
row has no tap for it), the sums on their way to the reduction and the
center word. The band had run out of level tracks, so it grew:

=================================================  ==================  ==================
Change                                             overflow (tracks)   Run
=================================================  ==================  ==================
fixed tile pins, 340 um band                       1,238               G13
band of 400 um                                     2                   G14
reduction fenced at the middle tile column         1,264               G15
band of 440 um, no fence                           7                   G16
=================================================  ==================  ==================

The fence was meant to split the sums' traffic evenly, but the box drew all
564 sum wires and the center term into 200 um of band, and made a wall of
level overflow at its west edge. ``make sylhet_dof.route-margin`` routes the
global-route database again with a further share of every layer's capacity
kept back, which shows how far a route is from its limit. With the 400 um
band, 5% less capacity gave 79 tracks and 10% gave 519, in the band around
the reduction and upright at the middle channel's mouth. With 440 um the
final layout (run R7) gives:

================================  ==================
Capacity kept back beyond flow    overflow (tracks)
================================  ==================
0%                                16
5%                                51
10%                               116
15%                               304
================================  ==================

So 10% less capacity still leaves about a hundred tracks, almost all upright
at the middle SRAM channel's mouth in the interface column, with the band
clear (``runs/reclose_r7_margin10.png``). The 12 tracks of the
flow's own route are upright, in 10 single gcells of the interface column at
the middle SRAM channel's mouths, and the detailed router finished them with
no violation. Against the die before the
tile's outline was frozen, the die is 92 um narrower and 49 um taller, with
the same area within 0.1%.

None of the three long paths needs a transport stage at this point. The
tile pairs' sums reach the reduction with 0.68 ns to spare, the least of the
three, and the tree and routing will take some of that.

Every failing path starts at a ``scan_in`` port. In mode func the scan inputs
keep the stream's 4.8 ns input delay, and the tiles' timing view asks 1.24 to
1.28 ns of setup at ``scan_in``. That leaves about 1.0 ns for 800 to 1,150 um
from the south edge to a tile's pin edge, and somewhat more to the first flop
of one of the top's own chains, which placement places by its own logic. The
buffers that design rule repair puts on these wires are the smallest ones
(``sg13g2_buf_1``), and no step so far repairs timing.

Antenna diodes
--------------

The top's wires end on the tiles' inputs, and the antenna rules of the kit
judge such a wire by the gates and diodes behind the pin. Each of the tile's
301 data inputs therefore has an antenna diode of its own, placed by the
tile's grt stage beside the pin, and the tile's abstract states its area on
the pin with the gate area behind it. The top's antenna repair then judges
its own wires from the abstract, and in the final layout (run R7) it added 4
diodes, where the top once placed one beside each of the 1,806 tile inputs
because no diode was stated. The clock pin has no diode, to keep its load.
A stricter copy of the kit's antenna deck found no marker in the top's GDS
(run record *Re-close at the frozen tile outline*).

Checks outside sign-off
-----------------------

Two checks of the layout run beside the sign-off. One applies the
wide-line spacing of TopMetal2 to the DEF from the floorplan on, and the
other times the top with the tiles' own netlists and wires in place. Each
has a make target of its own.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

``make check-tm2`` runs ``scripts/check_tm2_spacing.py`` on the top's
floorplan DEF, or on the DEF that ``TM2_DEF`` names. It reads every
TopMetal2 shape in the DEF: the grid's special wiring (straps and rings),
regular wiring, pin shapes, fill, and the TopMetal2 pads of vias, whose
definitions come from the DEF and the kit's technology LEF. Repeated and
enclosed shapes are dropped, and pieces of one line that meet end to end are
joined. Every pair of lines that falls under rule TM2.bR (see Power grid) is
then measured, and a pair closer than the rule's spacing fails the check with
its coordinates. The check also fails on a DEF without TopMetal2 or with a
statement it can't read. The macros' own views are not read, because neither
the SRAMs nor the tile use the layer. Note that the sign-off's DRC applies
the same rule to a finished GDS, among the kit's recommended rules. This
check sees the grid in CI, where no GDS is made.

On the top's floorplan DEF and on its final DEF the check gives the same
figures:

==========================================  ==========
Figure                                      Value
==========================================  ==========
TopMetal2 shapes read                       3,902
lines after joining                         44
pairs under the rule                        946
smallest spacing                            27.8 um
==========================================  ==========

The 44 lines are the straps of both nets, and the nearest pairs are
neighbouring VDD and VSS straps. A separate KLayout run on the top's final
GDS found the same 44 polygons and no pair under the rule closer than 5 um.

``make check-tm2-cases`` edits copies of the DEF and passes only if the
check rejects each of them with the lines that the case expects. Both
targets run in CI after the floorplan cases.

======================  ==================================================================
Case                    Edit
======================  ==================================================================
``tm2_strap_close``     the lowest VSS strap and its pin shape moved to 3 um below the
                        VDD strap above it
``tm2_ring``            a VDD ring side, 10 um wide, 3 um below the lowest strap
``tm2_signal_wire``     a signal wire of the default width, 100 um long, 3 um below the
                        lowest strap
``tm2_no_shapes``       the grid drawn on TopMetal1 instead
``tm2_unparsed``        a strap width written with a unit
======================  ==================================================================

Flat timing
~~~~~~~~~~~

The top's sign-off times each tile by its timing view, so it sees neither
the tile's inside against the top's clock tree nor whether the top keeps to
the tile's port budgets. ``make flat-timing`` times ``sylhet_dof`` flat in
modes func and shift at the slow and fast corners, each in a session of its
own, with ``flow/lib/flat_timing.tcl``. A session reads the kit's Liberty of
the corner for cells and SRAMs and the final netlists of both levels, links
the top, reads the top's SPEF and the tile's SPEF once for each instance
(``read_spef -path u_tile0`` and so on), and then the mode's constraints with
the clock tree built. By default it reads the sign-off outputs of both levels
(``layout/final.v`` and ``parasitics/CORNER.spef`` under
``build/signoff/NAME/``), and with ``FLAT_INPUTS=flow`` the flow's
``final.v`` and ``final.spef``. A missing file, a top without its six
``dof_tile`` instances or a loaded net without parasitics fails the run. It
writes ``build/flat_timing/report.txt``, with one line for each tile, mode
and corner, and the paths behind each figure in ``MODE_CORNER.rpt``.

=======================  ==============================================================
Column                   Meaning
=======================  ==============================================================
setup, hold              worst slack of the paths that end inside the tile
in-setup, in-hold        worst slack of the paths that enter through its inputs
out-setup, out-hold      worst slack of the paths that leave through its outputs
clock                    mean clock arrival at the tile's registers (ns)
in-room, out-room        least time left of a port's budget on the late side
in-min, out-min          least time that the top takes on the early side
budgets                  held, or broken at one port or more
=======================  ==============================================================

The row ``top`` gives the worst setup and hold slack of paths that start and
end outside the tiles. Note that the top's own port budgets then count from
a mean clock arrival that includes the tiles' registers, which its sign-off
does not see.

The tile's constraints give the top a share of the period outside each port
(*Sylhet-DOF specification*, section Unit ports): 4.0 ns at most ports,
4.5 ns on ``center_data``, 5.2 ns on ``rst_n``, 4.8 ns on ``tap_blur`` and
``sum_data`` (5.2 and 5.5 ns up to release 1.3, at 7.41 ns), and 20.0 ns at
the scan ports in shift, counted from the mean
clock arrival at the tile's registers. On the early side the top must take
at least 0.0 ns. The run measures the top's share at every position at the
tile's port buffers, which sit at its pins. At an input it is the arrival
less the mean clock arrival, and at an output it is the period plus the mean
clock arrival, less the setup uncertainty and the required time. The detail
report gives each port's largest and least share at each tile (lines
``share``). For example, ``sum_data`` of ``u_tile2`` needs the top's
4.577 ns before E11 at the slow corner, which leaves 0.923 ns of its 5.5 ns.

The first flat run at the frozen outline (run X1) had positive slack
everywhere, but the sums of four tiles took up to 5.21 ns of their then
4.0 ns, and the center word up to 4.02 ns. Those budgets were split again
from the measured need (run record *Re-close at the frozen tile outline*).
From the sign-off outputs of runs F34 (tile) and F40 (top after the
release 1.2 ECO), run X9, every slack is positive and every budget holds at
every position, in the three modes and at both corners:

.. include:: generated/flat_timing.rst

The least room on the late side is 0.110 ns (``rst_n`` of ``u_tile3`` in
func, which takes 5.090 ns of 5.2; release 1.1's run X7 read 5.046). The
largest shares at the slow corner are:

================  ==========  =============  =================
Port              Share (ns)  At             Budget
================  ==========  =============  =================
``center_data``   3.807       ``u_tile2``    4.5
``rst_n``         5.090       ``u_tile3``    5.2
``rst_n``         21.388      ``u_tile3``    22.0 (capture)
``tap_blur``      4.567       ``u_tile3``    5.2
``tap_data``      3.167       ``u_tile3``    4.0
``tap_valid``     2.779       ``u_tile2``    4.0
``sum_data``      4.121       ``u_tile5``    5.5
``scan_in``       16.493      ``u_tile2``    20.0 (shift, capture)
``scan_out``      16.883      ``u_tile5``    20.0 (shift, capture)
================  ==========  =============  =================

The shares move with each layout of the top. On R6 (run X2) ``sum_data``
took 5.302 ns and ``center_data`` 4.320 ns, and on R7 (run X4) ``rst_n``
took 3.271 ns. On R9 the path from the reset bypass multiplexer to
``u_tile3`` passes 12 buffers, several of them ``sg13g2_buf_1`` from the
repair's rebuffering, which leaves 0.154 ns of the budget (0.110 ns after
the release 1.2 ECO, run X9). In capture the
same pin takes the top's 16 ns at its south pin and up to 5.4 ns through the
bypass, so its capture budget is 22 ns. The reset's recovery and removal
are timed at both corners by the sign-off of each level.

With ``FLAT_INPUTS=flow`` the figures differ by a few tenths of a
nanosecond, because the flow extracts its wires with other rules.

The flat run is not in CI, because it needs both levels routed and signed
off. ``make flat-timing-cases`` runs it in mode func at the slow corner on
bad inputs and passes only if each is rejected with the lines that the case
expects:

=====================================  ====================================================
Case                                   Input
=====================================  ====================================================
``flat_timing_tile_renamed``           the top's netlist with ``u_tile3`` renamed
``flat_timing_no_tile_spef``           no SPEF of the tile
``flat_timing_top_net_unextracted``    the top's SPEF without the net of ``apb_paddr[0]``
=====================================  ====================================================
