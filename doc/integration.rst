Sylhet-DOF integration notes
============================

Sylhet-DOF goes into the chip as one hard macro, ``sylhet_dof``, in IHP
SG13G2. The macro holds nine line SRAMs, six copies of the hardened tile
``dof_tile`` and the top's own logic, and it is laid out and signed off on
its own. The chip sees a rectangle with signal pins on three edges, two
supply nets on TopMetal2 straps, two clocks, two resets and twenty scan
chains. What the ports do is in the interface document (*Sylhet-DOF
interface*). These notes give what the chip's floorplan, grid, clock tree,
constraints and test need.

The outline, pins, supply straps, layers and scan chains are read from the
final DEFs by ``make pin-tables`` (``scripts/pin_table.py``), which writes
the tables included below. Each table names the DEF it was read from and
the first digits of that file's SHA-256, which the sign-off report of a run
lists among its inputs, so a table can be matched to its run. Every other
figure names its run.

Outline and placement
---------------------

The die is a rectangle with its origin at the south-west corner, and its
size is given in the first lines of the pin table below. The layout of
release 1.2 is ``build/eco/legal_range/final.gds``, with the pins on
datatype 2, beside its netlist ``final.v`` and its extracted wires
``final.spef``. ``make handoff`` collects these with the LEF abstracts and
timing models of both levels (section Release 1.2), and the chip's tools
take the outline and pins from the LEF, which the read-back holds to these
tables.

The macro was checked in R0 only. It may be placed in R0, MX, MY or R180,
which keep its rows, its Metal2 pins and its TopMetal2 straps in the
directions that the kit's technology LEF gives these layers (Metal2 upright,
Metal3 and TopMetal2 level). A quarter turn would put every layer across its
direction and is not allowed. Note that MX swaps the north and south edges of
the pin table and MY swaps west and east.

Inside the die the flow keeps its rows 10.08 um from the west and east edges
and 11.34 um from the south and north edges (the top's flow settings,
``core_margin_x`` and ``core_margin_y``). No cell of the macro lies in that
margin, but its wires do, to the pins and around the west end of the SRAM
column (run record *Top global route*). The chip must keep a halo of 5 um
around the die free of its own cells and wires, except the wires that end on
the macro's pins and its supply feeds to the strap ends. The pins are on
Metal2 and Metal3 at the edge, and the chip's wires reach them from outside
on the pin's own layer, which needs the halo clear on those layers. TopMetal2
lines wider than 5 um must also keep 5 um from the straps that end at the
edge (section Supply). The figure follows from these two rules and was not
checked by a chip-level run.

Pins
----

Every signal pin lies on the die edge, on Metal2 at the south edge and on
Metal3 at the east and west edges, and the chip reaches each from outside
the die on the pin's own layer. The pixel input is on the west edge within
the middle SRAM channel, the pixel output on the east edge within the
window band, and APB, clocks, resets and scan on the south edge (*Sylhet-DOF
floorplan and clocking*, section Pins).

.. include:: generated/sylhet_dof_pins.rst

Tile pins
~~~~~~~~~

The chip never sees the tile's pins. They are listed here because the
per-instance timing below counts the tile's port budgets at them, in the
tile's own frame (R0). In the top the north row ``u_tile0`` to ``u_tile2``
is placed in R0 and the south row ``u_tile3`` to ``u_tile5`` in MX, so every
tile's south edge faces the window band.

.. include:: generated/dof_tile_pins.rst

Layers and routing over the macro
---------------------------------

The top routes its signals on Metal2 to Metal5, with Metal1 inside the
cells, and lays its grid on Metal1 rails, Metal5 over the SRAMs only,
TopMetal1 upright and TopMetal2 level over the whole core (*Sylhet-DOF
floorplan and clocking*, section Power grid). The tiles route on Metal1 to
Metal4 and block Metal1 to Metal5 over their whole outline, and the SRAMs
block Metal1 to Metal4. So every layer from Metal1 to TopMetal2 is in use
over the core (layer tables above), and the chip routes nothing over the
macro, neither signals nor its own grid.

Supply
------

The macro has one supply and one ground net, ``VDD`` and ``VSS``, with
1.20 V at the typical corner. The SRAMs' array supply joins ``VDD`` inside the macro. Their pins
are the level TopMetal2 straps of the supply table above. The two nets
alternate at half the pitch, and every strap runs across the whole core
and ends inside the west and east edges, as the sentence under the table
gives.

The chip's grid must meet the straps at these ends, which are the intended
feed points. It runs TopMetal2 into the margin from outside the die and
joins every strap end on that layer, at both the west and the east edge.
Nothing can reach the straps from above, since TopMetal2 is the kit's top
metal. Note that the kit's rule TM2.bR also binds the chip's wires beside the
macro. TopMetal2 lines wider than 5 um that run side by side for more than
50 um must be 5 um apart. Neighbouring straps are half a pitch less one
width apart (27.8 um with the straps of the table above), so feeds of the
straps' own width and place keep the rule.

The current is taken from the sign-off's power figure of the workload run
at the typical corner (1.20 V). In that figure each tile counts with the
power of its own sign-off run, and the activity comes from a simulation
without cell delays, so glitch power is left out.

==========================================  ===========  =====
Figure                                      Value        Run
==========================================  ===========  =====
power at the workload, typical corner       193.9 mW     F54
of which the tiles and SRAMs                152.0 mW     F54
current into VDD and out of VSS             162 mA       F54
==========================================  ===========  =====

The requirement on the static drop is 2% of the supply on each rail, that
is 24 mV, from the feed points to any cell inside the macro, the tiles'
own grids included. The limit is shared between the levels, 1% each. The
sign-off of the top feeds its grid at both ends of every TopMetal2 strap,
5 um inside the west and east edges, and the sign-off of the tile feeds the
tile where the top's TopMetal1 straps cross its Metal5 straps
(``signoff/*.feed.toml``, written by ``scripts/feed_points.py``):

=====  ===========  ======================  ====================  ===========  ==========
Net    Requirement  Top, from strap ends    Tile, from crossings  Sum          Runs
=====  ===========  ======================  ====================  ===========  ==========
VDD    2%, 24 mV    0.445%, 5.34 mV         0.053%, 0.64 mV       0.498%       F54, F51
VSS    2%, 24 mV    0.437%, 5.25 mV         0.052%, 0.63 mV       0.489%       F54, F51
=====  ===========  ======================  ====================  ===========  ==========

The worst points of the top lie in the middle of the die, furthest from
both edges' feeds, on the clock tree's buffers. The tile's figure is the
worse of its two nets.

Clocks
------

``clk`` (148.5 MHz, 6.734 ns) and ``pclk`` (50 MHz, 20.0 ns) are asynchronous
to each other, and both enter on the south edge (pin table above). Inside
the macro ``clk`` runs north to a root buffer in the middle of the window
band and ``pclk`` feeds a small tree of its own at the south end of the
interface column (*Sylhet-DOF floorplan and clocking*, section Clocking).

The chip's tree must be balanced against the macro's insertion delay, the
mean arrival of each clock at the macro's registers after its pin. The
sign-off's figures are the ones to balance against. The flow's clock report
(``flow/sylhet_dof/clock_report.tcl``, in
``build/sylhet_dof/reports/final.clock_slow.rpt`` and ``_fast.rpt``) adds the
spread over the registers, with the flow's own extraction. R18 and F54 are
the same layout, so their means differ only by extraction. The tiles and SRAMs are
not among the registers counted, since the tree balances the tiles' pins
against their own views and clocks the SRAMs about 1 ns early on purpose.

===================================  ==============  =====  ==============  =====
Figure (ns)                          slow            typ    fast            Run
===================================  ==============  =====  ==============  =====
``clk`` at the registers, mean       3.566           2.201  1.421           F54
``pclk`` at the registers, mean      0.526           0.328  0.218           F54
``clk`` at the registers, mean       3.583           --     1.502           R18
``clk`` at the registers, range      3.402 to 3.800  --     1.415 to 1.573  R18
===================================  ==============  =====  ==============  =====

The macro is timed in three modes, set by ``scan_en`` and ``scan_mode``
through case analysis in its constraints:

=======  =======  =========  ================  ================
Mode     scan_en  scan_mode  ``clk``           ``pclk``
=======  =======  =========  ================  ================
func     0        0          6.734 ns          20.0 ns
shift    1        1          40.0 ns (25 MHz)  40.0 ns (25 MHz)
capture  0        1          40.0 ns (25 MHz)  40.0 ns (25 MHz)
=======  =======  =========  ================  ================

In functional use the chip holds both pins at 0. The setting with
``scan_en`` at 1 and ``scan_mode`` at 0 is not timed and must not be used.

Port budgets
------------

Every budget is the time that the chip may spend outside the macro, and it
counts from the mean arrival of the port's clock at the macro's registers,
not from the clock pin (*Sylhet-DOF specification*, section Port budgets and
clock arrival). An input must reach its pin within its budget after the edge
reaches the macro's registers, which is the budget plus the insertion delay
after the edge reaches the clock pin. An output leaves the chip its budget,
before the next edge at the macro's registers, to reach the capturing flop.
So if the chip's tree clocks its own flops when the macro's registers are
clocked, the budgets are plain clock-to-pin and pin-to-flop times. On the
early side the chip takes at least 0.0 ns at every port, that is, an input
never changes before the edge at the macro's registers and an output needs
no hold beyond it.

==============  ================================================  =====  ==============  ============  ============
Interface       Ports                                             Clock  Modes           Input (ns)    Output (ns)
==============  ================================================  =====  ==============  ============  ============
pixel input     ``s_axis_tdata``, ``tvalid``, ``tlast``,          clk    all             4.8 and 0.0   4.8 and 0.0
                ``tuser`` in, ``s_axis_tready`` out
pixel output    ``m_axis_*``                                      clk    all             --            3.3 and 0.0
APB             ``apb_*``                                         pclk   all             9.0 and 0.0   9.0 and 0.0
scan            ``scan_in[18:0]``, ``scan_out[18:0]``,            clk    shift, capture  16.0 and 0.0  16.0 and 0.0
                ``scan_en``, ``scan_mode``
scan            ``scan_in[19]``, ``scan_out[19]``                 pclk   shift, capture  16.0 and 0.0  16.0 and 0.0
reset           ``rst_n``                                         clk    capture         16.0 and 0.0  --
reset           ``presetn``                                       pclk   capture         16.0 and 0.0  --
==============  ================================================  =====  ==============  ============  ============

Each pair is the late and the early budget, from the top's constraints of
each mode, which the sign-off configuration repeats. In func the scan data
ports keep the pixel input's 4.8 ns but are cut by a false path, because no
flop takes scan data there. In func and shift the resets have no budget
(section Resets), and in capture they are inputs of their own clock. The
macro was timed with an ``sg13g2_buf_4`` driving every input and 20 fF on
every output, so the chip's drivers must be at least that strong and its
loads no larger.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low and asynchronous. Assertion takes effect at once, and
release passes a two-flop synchronizer in the domain's own clock, so each
domain leaves reset two cycles of its own clock after its pin rises, and the
chip need not time the release against either clock. Inside the macro the
path from each reset pin is bounded to one period of its clock (6.734 ns and
20.0 ns in func, 40.0 ns in shift) and has no hold check.

Each reset must stay low for at least 100 ns, that is 15 ``clk`` or 5
``pclk`` periods. Both minimums assume that both clocks run, since each is
set by a synchronizer in the other domain (*Sylhet-DOF specification*,
section Resets). What each reset does alone:

=========  ===============================================================================
Reset      Alone
=========  ===============================================================================
rst_n      empties the pipeline, so no output beat leaves for an input beat accepted
           before it, clears ``stream_error`` and the pass counter, and drops the core's
           copy of the settings. ``s_axis_tready`` stays low until the APB side has sent
           the settings again, and beats are then dropped until a frame start.
presetn    returns the APB registers to 0 and sends the zero settings to the core, which
           uses them from the next frame start and keeps processing until then.
           ``apb_pready`` is low during the reset and for three ``pclk`` cycles after it.
=========  ===============================================================================

With both asserted together, both sides start from their reset values and
the zero settings are sent once both have left reset (*Sylhet-DOF
interface*, section Resets).

In shift and capture ``scan_mode`` bypasses the synchronizers, so the reset
pins reach every flop of their domain directly. The chip must hold both
resets high while the chains shift. In capture each reset is a test input of
its own clock, with the budget above, and its release is timed for recovery
and removal inside the macro.

Scan
----

Every flop of the macro is a scan flop, on one of twenty chains between
``scan_in[k]`` and ``scan_out[k]``. A chain stays within one clock:

==========  =====================================  =====
Chains      Flops                                  Clock
==========  =====================================  =====
0 to 11     tile k on chains 2k and 2k + 1         clk
12 to 18    the top's own, in strips west to east  clk
19          the top's own                          pclk
==========  =====================================  =====

The lengths are those of the scan table above, traced through the tiles by
``scripts/scan_lengths.py``, whose Inverts column tells whether a chain
inverts its data. The chains shift at 25 MHz with ``scan_en`` and
``scan_mode`` at 1 and both resets high, so a full load takes the longest
chain's length times 40 ns. The flow holds every chain to at most 1,000
flops, and no chain ends on a synchronizer's first stage.

Every chain's pins are on the south edge, in four groups, each beside the
opening of the floorplan that its flops are nearest to. From west to east:

===========================================  =============================================
Place                                        Chains and other pins
===========================================  =============================================
south end of the interface column            12 and 19, with APB, ``pclk``, the resets,
                                             ``scan_en`` and ``scan_mode``
east end of the interface column             tiles 0 and 3 (0, 1, 6, 7), 13 and 14
channel west of ``u_tile1`` and ``u_tile4``  tiles 1 and 4 (2, 3, 8, 9), 15, with ``clk``
channel west of ``u_tile2`` and ``u_tile5``  tiles 2 and 5 (4, 5, 10, 11), 16 to 18
===========================================  =============================================

SRAM test pins
--------------

Memory test is not part of this macro. The wrapper ``dof_sram`` ties every
test pin of each SRAM (``RM_IHPSG13_1P_256x48_c2_bm_bist``) inside the
macro, and none of them reaches a port:

=======  ==================================================================================
Tied to  SRAM pins
=======  ==================================================================================
0        ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
         ``A_BIST_ADDR[7:0]``, ``A_BIST_DIN[47:0]``, ``A_BIST_BM[47:0]``
1        ``A_DLY``, and ``A_BM[47:0]``, so that every bit of a word is written
=======  ==================================================================================

The SRAMs are on no scan chain, so the chip's test sees the read-data
registers beside them, but not the arrays.

Scan capture
------------

A pattern is loaded in shift, captured in capture and unloaded in shift.
Each capture cycle pulses exactly one clock, ``clk`` or ``pclk``, once, while
the other stays low. A pattern that tests both domains captures ``clk`` first
and ``pclk`` second, at least 40 ns apart, between one load and its unload
(*Sylhet-DOF specification*, section Scan capture). The crossings between
the clocks are bounded as in func and have no hold check in capture, so a
pattern that pulses both clocks in one cycle is not timed and must not be
used. The chip's ATPG must be set up for this one-clock capture.

The SRAMs take their clock from ``clk`` through the tree, with no clock gate,
so every ``clk`` pulse reaches them in shift and in capture. Their other
inputs come from scan flops of the ingest: ``A_MEN`` of SRAM j from
``u_ingest.sram_men[j]``, ``A_WEN`` from ``u_ingest.sram_wen[j]``,
``A_ADDR`` from ``u_ingest.sram_addr[8j+7:8j]``, and ``A_DIN[45:0]`` from
``u_ingest.sram_din[45:0]``, which all nine share. A capture pulse therefore
starts a read, or a write-through when ``sram_wen[j]`` is also 1, whenever
the pattern loads ``sram_men[j]`` at 1. The shift pulses do the same with
whatever the chains hold, so a load writes unknown words at unknown
addresses. At the capture edge each ``A_DOUT`` holds the word of its SRAM's
last access, which depends on the array and on the shift, not on the
pattern alone.

The only flops that take SRAM outputs are the 414 read-data registers
``u_line_store.data_e3[j][45:0]``, 46 for each SRAM. None takes SRAM outputs
alone: each loads its ``A_DOUT`` bit when ``u_line_store.valid_e2`` is 1 and
otherwise holds its own bit. The count is from ``make sram-capture`` on the
final netlist:

.. include:: generated/sram_capture.rst

The chip's ATPG must treat each SRAM as a black box whose outputs are an X
source at every capture edge. With ``u_line_store.valid_e2`` loaded at 1 the
414 registers capture X, which the unload must mask. Constraining
``valid_e2`` to 0 in capture keeps X out of every pattern, at the cost of the
SRAM side of the hold multiplexer. A RAM model does not make the outputs
known after a load, because the shift pulses access the SRAMs too.

Stuck-at scan with the SRAMs as X sources does not reach the arrays, the
SRAMs' own logic (decoders, write drivers, sense amplifiers, output latches,
the BIST multiplexer in its functional position and the bit mask at all
ones), the nets from the ingest flops to the SRAM inputs, or the nets from
``A_DOUT`` to the read-data registers. The chip's memory test must cover
them. The macro gives it no direct access, since the BIST pins are tied
inside, so it must go through the pixel stream: a bypass frame returns bits
29:0 of addresses 4 to 243 of every SRAM through window row 0, and the other
bits and addresses need blurred frames compared with the reference model.
This coverage was not measured.

Spare cells and metal-only fixes
--------------------------------

Both levels carry spare cells, so that a fix found after integration can be
made in metal and vias alone. Each group holds three two-input NANDs, two
NORs, two small inverters and one large, an AND-OR and an AND-OR-invert,
two 2:1 multiplexers, an XOR, a scan flop with reset and two buffers, 16
cells in all. Every input is tied low through ``sg13g2_tielo`` cells of at
most eight loads each, every output is open, and the spares are on no scan
chain. The layout flow marks them dont_touch, so repair neither sizes nor
removes them. ``dof_tile`` has 14 groups and ``sylhet_dof`` 20, placed by
the units where a fix is likeliest (*Sylhet-DOF floorplan and clocking*,
section Spare cells). ``make handoff`` lists every spare and tie with its
group, cell, place and orientation in ``dof_tile.spares.csv`` and
``sylhet_dof.spares.csv``. The tile's list is in the tile's own coordinates
and holds for each of the six instances. The column ``state`` of each spare
reads ``free`` when every input is still on a tie net of its own group
(``spare_GROUP_low_N``) and ``used`` when a fix has connected its inputs to
other nets. The list is read from the DEF's nets, and a spare with some
inputs tied and some not, or with an input on no net, stops it.

A fix is described as a short list of connection changes, for example the
trial below, which inverts STATUS bit 0 through a spare inverter of the APB
group::

   eco_take spare_apb0_inv_1_0
   eco_net eco_status_bit0
   eco_connect spare_apb0_inv_1_0/A u_apb.status_copy\[23\]
   eco_connect spare_apb0_inv_1_0/Y eco_status_bit0
   eco_connect _18500_/B1 eco_status_bit0

``eco_take`` frees a spare's inputs from their tie, and each freed input
must then be connected. ``make BLOCK.eco ECO=FILE`` applies the list to a
copy of the routed block, reroutes only the changed nets on the routed
database and writes the new DEF, netlist, SPEF and GDS to
``build/eco/NAME/``. It fails if any cell was moved, added or removed.
``scripts/check_base_layers.py`` then compares the front-end layers of the
old and new GDS (wells, active, implants, gate poly, contacts and the
kit's front-end marker layers) and passes only when they are equal. The
sign-off of the changed layout runs DRC, LVS, equivalence with the changed
RTL and the frozen placement and base layers (``make eco-trial`` does all of
this for the trial). The trial changed 3 nets and added 236 um of wire
(run E1, run record *Release 1.1*). It is not part of the released
function.

Timing by instance
------------------

The macro's sign-off times each tile by its timing view. The flat run
(``make flat-timing``, *Sylhet-DOF floorplan and clocking*, section Flat
timing) times the top with every tile's own netlist and wires in place and
gives each tile's slack and port budgets at its position. The table takes
the final run's ``build/flat_timing/report.txt``, in ns, with the columns
of that report: worst setup and hold inside a tile, into it and out of it,
the mean clock arrival at its registers, the least room left of a port
budget on the late side and the least time taken on the early side, and
whether every budget held. The row ``top`` holds the paths that start and
end outside the tiles.

.. include:: generated/flat_timing.rst

The run is X9, on the sign-off outputs of F34 and F40 (the top after the
release 1.2 ECO). Every slack is
positive and every budget held at every position in every mode. The tile's
budgets are in *Sylhet-DOF specification*, section Unit ports.

Sign-off
--------

Only SIGNOFF PASS at both levels, with the project's own checks passing,
signs the macro off (``make signoff``). The status of the last whole
sign-off run of each level is:

==================================================================  =====  =================================  ====
Level or check                                                      Run    Verdict                            Open
==================================================================  =====  =================================  ====
``dof_tile``                                                        F44    SIGNOFF PASS                       none
``sylhet_dof`` after the release 1.2 ECO                            F46    SIGNOFF PASS                       none
scan shift, reset state, floorplan, TopMetal2 spacing, flat timing  X10    passed                             none
==================================================================  =====  =================================  ====

These are the runs of ``make signoff`` from a clean checkout of release 1.1
(commit 2a0c2db). The release runs of both levels (``signoff run
--release``, F31 and F32) are in the run record *Release 1.1*.

Release 1.2
-----------

Release 1.2 holds each 10-bit channel of a valid output beat to the legal
video range, 4 to 1019 (*Sylhet-DOF specification*, section Output). The
change is an ECO on the top's routed layout of release 1.1. Fifty-six new
cells, placed in the fill beside the E17 output flops, clamp bits 2 to 0
of a channel when its bits 9 to 2 are all ones, or all zeros in a valid
beat. Only fill cells made room for them, and no other cell moved
(*Sylhet-DOF floorplan and clocking*, section Release 1.2 ECO). The macro's
ports, pins, outline, supply straps and scan chains are those of release
1.1, so the chip's floorplan, grid and test setup need no change.

In release 1.2 ``make handoff`` delivered the top from the ECO's layout in
``build/eco/legal_range`` and its sign-off run in
``build/signoff/sylhet_dof_eco``, under the block name ``sylhet_dof`` as
before (commit 59622f8). Each block's layout folder and sign-off run are set in
``flow/handoff.mk`` (``HANDOFF_LAYOUT_DIR_BLOCK`` and ``HANDOFF_RUN_BLOCK``),
and only the top's differ from ``build/BLOCK`` and ``BLOCK``.

The tile is not changed. Nothing that its layout, its sign-off or its views
are made from has changed since release 1.1 (commit 2a0c2db), and its
sign-off in ``make signoff`` for release 1.2 passed, with every figure that
its record check compares equal to the one recorded for release 1.1. The
tile's views are therefore those of release 1.1, and only its spare list
gains the column ``state``.

The top's views against those that the same command makes from release
1.1's layout (``build/sylhet_dof``):

==========================  =================================================================
View                        Release 1.2
==========================  =================================================================
``sylhet_dof.gds``          changed, with the new cells, their wires and the fill beside them
``sylhet_dof.v``            changed, with the new cells and the nets they drive
``sylhet_dof.lef``          the same file
``sylhet_dof.*.spef``       changed, as extracted by the ECO's sign-off run
``sylhet_dof_*.lib``        changed, as timed on the new netlist and wires
``sylhet_dof.*.sdc``        the same commands and clocks, budgets changed in the last digits
``sylhet_dof.spares.csv``   the same spares, all free
``signoff/sylhet_dof/``     the report and summary of the ECO's sign-off run
==========================  =================================================================

The comparison was made by ``make handoff HANDOFF_PARASITICS=flow`` on both
layouts, the second time with
``HANDOFF_LAYOUT_DIR_sylhet_dof=build/sylhet_dof HANDOFF_RUN_sylhet_dof=sylhet_dof``,
on the layout of run E8. The two LEF files are the same, and the
constraints differ only in the budgets' numbers, by at most 2.2 ps, and in
the comment that names the register of the earliest clock arrival. Each
budget adds the clock arrival at one of the macro's registers (section Port
budgets), and the new wires shift those arrivals slightly.

The top's timing views changed in these figures (the largest value of each
table, at the slow and the fast corner, against the views of release 1.1's
layout, from the same comparison); every other arc is the same to 0.5 ps:

============================================  ==========  ==========
Arc of ``sylhet_dof_*.lib``                   Slow (ps)   Fast (ps)
============================================  ==========  ==========
``m_axis_tdata`` clock to output              +67.2       +26.9
``rst_n`` and ``scan_mode`` recovery          +35.8       +13.4
``scan_en`` setup                             +4.3        +1.9
``clk`` minimum period                        +4.4        +1.8
``m_axis_tvalid`` clock to output             +2.6        +1.0
============================================  ==========  ==========

No route outside the ECO's own nets changed, so these come from the new
cells' loads and the extraction of the new wires beside the output stage's
nets. The sign-off of the top after the ECO (F40) times every port against
its budget, and all pass.

The released ECO adds cells and takes no spare, so all 320 of the top's
spares are free (``sylhet_dof.spares.csv`` of ``make handoff``):

=================  ======  =====
Group              Spares  Free
=================  ======  =====
apb0               16      16
apb1               16      16
ingest0            16      16
ingest1            16      16
line_store0        16      16
line_store1        16      16
line_store2        16      16
output0            16      16
output1            16      16
prepass0           16      16
prepass1           16      16
reduce_divide0     16      16
reduce_divide1     16      16
reduce_divide2     16      16
settings_status0   16      16
settings_status1   16      16
spread0            16      16
spread1            16      16
spread2            16      16
spread3            16      16
=================  ======  =====

The tile's list gives all 224 spares of its 14 groups as free.
``make spare-list-eco`` holds the column to the ECO descriptions: it finds
no spare used in the released layout and exactly the 59 that
``eco/legal_range_spares.eco`` takes in the metal-only attempt
(``build/eco/legal_range_spares``).

The read-back (``make handoff-check``, part parent) times the top's timing
view in a small parent and compares it with flat timing of the hand-off's
netlists and parasitics of both levels. The parent clocks its ports ideally,
without the chip's tree that meets the macro's insertion delay (section
Clocks), and sets its own port delays (2.0 ns on ``s_axis_tdata``, 1.0 ns on
``m_axis_tdata``, 2.0 ns on ``apb_prdata``). Its slacks therefore test the
view and are not the macro's budgets, and some are negative. The worst slack
at each group of ports, in ns, from ``parent_slow.txt``, ``flat_slow.txt``,
``parent_fast.txt`` and ``flat_fast.txt`` of the read-back's output folder:

======  ================  =====  ========  ========  ===============
Corner  Ports             Check  View      Flat      Difference (ps)
======  ================  =====  ========  ========  ===============
slow    ``m_axis_tdata``  setup  1.4515    1.4561    -4.6
slow    ``m_axis_tdata``  hold   5.4219    5.4244    -2.5
slow    ``s_axis_tdata``  setup  7.7781    7.7781    0.0
slow    ``s_axis_tdata``  hold   -0.5966   -0.5966   0.0
slow    ``apb_prdata``    setup  16.8415   16.8423   -0.8
slow    ``apb_prdata``    hold   3.0171    3.0171    0.0
fast    ``m_axis_tdata``  setup  4.5032    4.5038    -0.6
fast    ``m_axis_tdata``  hold   2.7252    2.7264    -1.2
fast    ``s_axis_tdata``  setup  6.3184    6.3184    0.0
fast    ``s_axis_tdata``  hold   1.0160    1.0160    0.0
fast    ``apb_prdata``    setup  17.5281   17.5286   -0.5
fast    ``apb_prdata``    hold   2.4194    2.4194    0.0
======  ================  =====  ========  ========  ===============

Every difference is within the read-back's limit of 10 ps. The view is
timed with the parasitics of the top's sign-off run F54 (``make handoff``
and ``make handoff-check`` on its outputs).

Release 1.3
-----------

Release 1.3 is a new placement of both levels. The function is release
1.2's, now in the RTL, and ``make handoff`` delivers the base layouts again
(``build/BLOCK`` and the sign-off runs ``build/signoff/BLOCK``). For the chip:

- The outline (3,156.48 x 1,750.14 um), the pins' names, edges and layers,
  the supply straps and the scan chains' ports are those of release 1.2.
  143 of the 208 pins moved along their edge, as the new placement put
  them; the pin table above gives their places.
- The workload power fell from 219.6 to 193.9 mW (F54), the current into
  VDD from 183 to 162 mA, and the static drop from 0.465% to 0.498% of
  the supply with the tiles' share (section Supply).
- The macro's insertion delay fell: ``clk`` reaches the registers at
  3.57 ns at the slow corner where it reached about 4.5, and the view's
  ``max_clock_tree_path`` fell from 5.09 to 4.16 ns at slow and from 2.17
  to 1.72 ns at fast. The chip's tree must be balanced again.
- The port budgets and modes are unchanged.

The timing views' arcs against release 1.2's, as the largest value of each
arc's tables (``scripts/liberty_compare.py`` on the hand-off of release 1.2
and that of F54; the eight largest changes at slow):

==================  ==============  ===========  ===========  ===========
Pin                 Arc             1.2 (ns)     1.3 (ns)     Change (ns)
==================  ==============  ===========  ===========  ===========
``scan_en``         setup           9.783        14.089       +4.306
``scan_mode``       hold            2.998        0.507        -2.491
``m_axis_tdata``    clock to out    8.388        6.648        -1.741
``m_axis_tvalid``   clock to out    7.770        6.169        -1.601
``s_axis_tready``   clock to out    7.170        6.129        -1.042
``scan_in``         hold            3.881        2.903        -0.979
``clk``             insertion       5.090        4.164        -0.927
``rst_n``           setup           2.198        1.368        -0.830
==================  ==============  ===========  ===========  ===========

``scan_en`` reaches the clock gates' test pins, which the tile's 12 new
color gates and the top's tree now see later against the clock. The tile's
view has the same ports and outline, and its clock insertion fell from 1.77
to 1.49 ns at the largest table value (1.45 to 1.25 ns of mean arrival).

The spares of both levels are all free, and the top's groups now stand by
the registers that a late fix would change (*Sylhet-DOF floorplan and
clocking*, section Spare cells; ``sylhet_dof.spares.csv``):

=================  ======  =====  ================================================
Group              Cells   Free   Anchor registers
=================  ======  =====  ================================================
output0 to 3       4 x 16  all    ``u_output.m_axis_tdata``, ``tvalid``, ``tlast``
pass_count0        16      all    ``u_output.pass_count``
ingest0, 1         2 x 16  all    the stream capture flops and ``s_axis_tready``
prepass0, 1        2 x 16  all    the cone of the tiles' ``tap_blur``
apb0, 1            2 x 16  all    ``u_apb``
settings_status0,  2 x 16  all    ``u_settings_rx``, ``u_status_tx``
1
spread0 to 6       7 x 16  all    none, at centers of all cells east of the SRAMs
=================  ======  =====  ================================================

Release 1.4, the 148.5 MHz grade
--------------------------------

Release 1.4 runs ``clk`` at 148.5 MHz (6.734 ns) with release 1.3's
function, ports, register map and latency (*Sylhet-DOF specification*,
section Port budgets and clock arrival). A parent sees:

- The period: ``clk`` is 6.734 ns in func. ``pclk`` stays 20 ns and both
  scan modes 25 MHz. The port budgets keep their absolute figures, and
  every reset and crossing inside the macro is bounded to 6.734 ns.
- The pins: every signal pin stands where release 1.3 put it (``make
  pin-places-check``), with the same names, edges, layers and sizes, and the
  outline is unchanged. Inside, the SRAM column has a wider middle channel
  (*Sylhet-DOF floorplan and clocking*, section SRAM column), which a parent
  does not see.
- The insertion delay fell again. ``clk`` reaches the registers at a mean of
  2.896 ns at slow, 1.810 at typical and 1.209 at fast (run F77), where
  release 1.3 gave 3.566, 2.201 and 1.421 (F54). The view's
  ``max_clock_tree_path`` is 3.731 ns at slow and 1.544 at fast (4.164 and
  1.724 in release 1.3). The chip's tree must be balanced again.
- The workload power at the typical corner is 214.8 mW at 6.734 ns (F77),
  where release 1.3 drew 193.9 mW at 7.41 ns and 213.2 mW at 6.734 ns. The
  static drop is 0.504% of the supply at the top and 0.066% in a tile
  (F77, F75).

The timing views' arcs against release 1.3's, as the largest value of each
arc's tables (``scripts/liberty_compare.py`` on the hand-off of release 1.3
and that of F77; the eight largest changes at slow):

==================  ==============  ===========  ===========  ===========
Pin                 Arc             1.3 (ns)     1.4 (ns)     Change (ns)
==================  ==============  ===========  ===========  ===========
``scan_en``         setup           14.089       15.474       +1.385
``scan_out``        clock to out    7.533        6.342        -1.191
``s_axis_tvalid``   setup           -2.011       -1.071       +0.940
``scan_en``         hold            3.082        2.206        -0.876
``scan_en``         hold (pclk)     0.478        -0.375       -0.853
``s_axis_tvalid``   hold            3.184        2.382        -0.802
``s_axis_tready``   clock to out    6.129        5.342        -0.787
``m_axis_tlast``    clock to out    7.466        6.773        -0.693
==================  ==============  ===========  ===========  ===========

At the ``s_axis`` pins the macro now wants its data up to 0.94 ns earlier
against the clock pin and holds it up to 0.80 ns less, which the 4.8 ns
budget, counted from the mean arrival, already allows for: the sign-off
reads +0.260 ns on that path (F77). The tile's view has
the same ports and outline; its ``tap_blur`` and ``sum_data`` budgets are
4.8 ns, and its clock insertion is 1.48 ns of mean arrival (F75).

The spares of both levels are all free, in the same groups as release
1.3's, and a metal-only trial in the output stage signs off at 6.734 ns in
every mode (*The 148.5 MHz grade*, section Result).

Flat timing and the sign-off's figures
--------------------------------------

A parent should use the sign-off's figures and the macro's timing views,
because these are what the chip's tools read and what the port budgets
above are counted from. Flat timing now reads the sign-off's cell library
and budget references and agrees with it within 0.028 ns on every path of
the top's own that the sign-off reports, and within 0.003 ns on the tile's
worst paths between its registers (run record *Flat timing against the
sign-off*, runs F44, F46 and Y7). Where a path crosses a tile's pin, the
flat figure is the real one and may be smaller, by up to 0.358 ns on
``u_tile5`` to ``scan_out[11]`` in shift at slow, where more than 21 ns of
slack remain, so no figure a parent uses changes.
