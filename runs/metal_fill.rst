Metal fill and density
======================

Release 1.6 left both levels without fill. Measured on its GDS
(``scripts/layer_density.py``), the tile's Metal1 to Metal5 stood at 9% to
28% of the die and its TopMetal layers at 0%, and the top's Activ at 32.95%,
against the kit's 35% to 60% for the metals, 25% for the top metals and 35%
for Activ. Both levels now fill every judged layer in their finish stage
and set ``decks.density = true`` (*Sylhet-DOF floorplan and clocking*,
section Metal fill and density, which gives the method and the densities).

Fill pieces
-----------

The router's own density fill (``density_fill`` with rules of the kit's
values) was tried first on the tile's routed database, in probes outside
the flow. It places pieces of fixed sizes on one grid and reached 25.9% on
Metal2 and 28.6% on Metal3 with 0.6 um of spacing, and 33.4% and 32.0% at
the rules' least, while its largest pieces put Metal5 at 67.5%, over the
60% limit. We therefore draw the fill ourselves (``flow/lib/fill.py``) from
the free area of each layer, and the database takes it as fill shapes.

=====  ===================================================  ===========================================
Run    Fill                                                 Sign-off DRC of the tile
=====  ===================================================  ===========================================
T14    free area cut on a 5 um grid, each part opened to    F99: AFil.a1, AFil.b, M2Fil.a1 to M4Fil.b
       the least width and split into trapezoids; top       (888 markers), TM1Fil.a1 and
       metals 10 x 30 um                                    TM2Fil.a1 (1,284); density rules passed
T15    one rectangle after another in each part, a second   F100: M2Fil.b, 2 markers
       grid shifted by half a cell; top metals 10 x 10 um
T16    T15, and each part first gives way to the pieces     F101: clean, SIGNOFF PASS
       already taken in its cell
=====  ===================================================  ===========================================

Opening a part by sizing left slivers at its jogs, so the decomposed
trapezoids broke the least width and space of the fill rules. The kit's
rule for the largest fill holds the whole bounding box of a piece to 10 um
on the top metals (``with_bbox_max``), not only its width, so 10 x 30 um
strips failed. In F100 two parts of one cell lay 0.30 um apart across the
corner of a wire's spacing zone, and their rectangles were taken without
regard to each other. T16 cuts each part by the pieces already taken next
to it before it gives rectangles.

The tile's Metal2 and Metal3 reached 34.1% and 35.8% with 0.5 um to the
wires and one grid, so both keep only the rule's 0.42 um to the wires, and
the second grid lifts them to 36.45% and 37.42%. Metal5 takes 3 um pieces
with 1.5 um gaps in one pass (47.73%).

Top
---

The top's Activ could not reach 35% from fill where no cell stands, which
is 4.7% of the die. In the free rows, ``decap_8`` holds 44% Activ over its
width and the row height against 33% for ``fill_8`` (measured on the kit's
GDS). The route stage now places
decaps before detailed routing (103,918 ``decap_8`` and 8,081 ``decap_4``),
and Activ rose to 37.16% before the top's own fill and 39.95% after it.

The tiles' TopMetal fill needs lanes for the top's straps at all six
positions. The TopMetal1 straps stood every 18.9 um with the three tile
columns at different offsets, which left no 5 um band for fill, so their
pitch went from 37.8 to 43.95 um, a sixteenth of the tile step. The
TopMetal2 straps of both tile rows fall within one lane of 17.74 um.

===  ===========================================  ==========  ========  ================
Run  Change                                       Setup (ns)  Hold      Margin at 0/5/10%
===  ===========================================  ==========  ========  ================
R22  release 1.6                                  +0.132      +0.131    9 / 13 / 53 (G50)
R23  TopMetal1 pitch, decaps, fill (tile T14)     +0.176      +0.088    11 / 13 / 126 (G51)
R24  R23, hold margin 0.22 ns                     +0.026      +0.123    not run
R25  R23, hold repaired again on the final        +0.101      +0.125    not run
     global route
R26  R25 with setup repaired again too            +0.135      +0.125    11 / 15 / 359 (G52)
R27  R23 with tile T16                            +0.088      +0.120    15 / 17 / 311 (G53)
R28  R25 with tile T16                            +0.109      +0.124    15 / 21 / 511 (G54)
R29  R27 from the committed flow                  +0.088      +0.120    15 / 17 / 311 (G55)
R30  R29, tile abstract without TopMetal          +0.009      +0.105    13 / 12 / 47 (G56)
     obstructions, mode shift in hold repair
R31  R30 without shift, scan inputs' hold         -0.018      +0.068    12 / 17 / 52 (G57)
     arrival 0.06 ns earlier
R32  R30, hold repair within the setup margin     +0.044      +0.108    12 / 21 / 133 (G58)
R33  R31, hold repair within the setup margin     +0.012      +0.077    not run
R34  R32 with a setup margin of 0.42 ns           -0.093      +0.052    stopped
===  ===========================================  ==========  ========  ================

The sign-off read these layouts as follows (F102 in full, the others with
``--only slack``):

=====  ======  ==============  ===============  ========================================
Run    Layout  Setup, slow     Hold, fast       Worst
=====  ======  ==============  ===============  ========================================
F102   R29     +0.173          +0.064 (shift)   hold: ``scan_in[17]`` into the window
F104   R30     -0.0002         +0.103           setup: line store E3 into the window
F105   R31     -0.065          +0.072           setup: the same path
F106   R32     +0.012          +0.121           setup: the same path
F107   R33     +0.017          +0.075           hold: SRAM data inputs
=====  ======  ==============  ===============  ========================================

Setup and hold are the flow's own final figures, with the fill in its
extraction. The flow's setup figure includes the tiles' budgets as delay
limits, and from R27 its worst path is ``tap_blur`` of ``u_tile5`` against
that limit, not a register path. R27 and R29 have the same DEF.

R23 left 0.088 ns of hold on scan inputs into the window, because the hold
repair on the global routes reached 0.16 ns and the global route that
follows it took 0.08 ns back. A larger margin (R24) took setup down with
it, and a second repair round (R25, R26) held hold but took 2 to 8 tracks
of route margin. With the filled tile's views the first round alone left
0.120 ns (R27).

R23 to R29 had a flaw that the flow's figures did not show. The tile's
abstract obstructed TopMetal1 and TopMetal2 where its fill stands, and the
grid generator then cut every TopMetal2 strap of the top at each tile, so
the top's supply pins lay in pieces and F102's drop check found its feed
points off the wires. From R30 the abstract leaves both layers open, as in
release 1.6, and the straps cross the tiles again.

F102 also read 0.064 ns of hold in shift at fast, from ``scan_in[17]``
into the window. The scan inputs count from the mean clock arrival, which
at fast lies 0.054 ns lower in shift than in func, where the flow times
them. R30 times mode shift in the hold repair and holds 0.103 ns, but a
delay cell of 0.73 ns landed on a line store path into the window
(``data_e3[2][2]`` to ``position_e4[0][2]``), which the flow read at
+0.24 ns and the sign-off at -0.0002 ns. R32 keeps the setup margin
through hold repair and is the release's layout: setup +0.012 ns, hold
+0.121 ns in the sign-off. The same path is still the worst, through weak
cells that drive long wires (an ``inv_1`` into 108 fF, a ``buf_1`` into
149 fF and a ``nand4_1`` into 69 fF), and the flow reads it 0.23 ns
better than the sign-off, more than its setup margin of 0.3 ns allows for
after the hold cell. R31 and R33 moved the scan inputs' hold arrival
instead, and R34 raised the setup margin, and each came out worse.

The route margin of R32 is 21 tracks at 5% less capacity (G58), over
G50's 13. It sits at the mouth of the middle SRAM channel (x 633 to 662 um,
y 756 to 835 um), as it did in release 1.6, and moved between 12 and 21
tracks with changes that did not touch that area (the tile's timing views,
the repair rounds). No placement change for the mouth was tried in this
release.

So two of release 1.4's floors are not met by the released layout: setup
at slow is +0.012 ns against +0.10 ns, and the route margin is 21 tracks
against 13. Both stand open in README. The sign-off passes, since its
bound is zero.

Fill and timing
---------------

The flow's extraction counts the metal fill, as grounded metal, which
bounds its effect from above, since the fill floats. The tile's flow setup
fell from +0.246 to +0.223 ns with the fill (T13 to T16) and its hold rose
from +0.120 to +0.124 ns. At the top, R32's worst flow setup fell from
+0.095 ns after detailed routing to +0.044 ns with the fill, and hold from
+0.110 to +0.108 ns.

The sign-off's extraction leaves the DEF's fill out: F101 reads the tile's
setup and hold as +0.224 and +0.113 ns, the figures of F92 on the unfilled
tile, to the picosecond. The tile's timing views are written from the
flow's extraction, so the top's sign-off sees the fill inside the tiles,
but not the top's own. We timed the sign-off's worst paths of R32 in the
flow with the parasitics of the layout before and after fill:

=============================================  ==============  ==========  ==========
Path (slow, func)                              Sign-off, F109  Flow, no    Flow, with
                                                               fill        fill
=============================================  ==============  ==========  ==========
``u_line_store.data_e3[2][2]`` to              +0.012          +0.51       +0.24
``u_window.gen_row[4].position_e4[0][2]``
``u_sram0`` ``A_DOUT[11]`` to                  +0.047          +0.10       +0.04
``u_line_store.data_e3[0][11]``
hold, ``u_sram1`` ``A_DIN[13]`` (fast)         --              +0.11       +0.11
=============================================  ==============  ==========  ==========

The line store's path into the window loses 0.27 ns to the fill in the
flow's extraction. Its wires are long and its drivers weak (an ``inv_1``
into 108 fF, a ``buf_1`` into 149 fF, a ``nand4_1`` into 69 fF), so the
fill's capacitance above and below them counts double. Taken on the
sign-off's figure, that path would miss setup by about 0.26 ns at slow with
the fill extracted as grounded metal. The tile's closure holds with the
fill (about +0.20 ns); the top's is not shown. The Activ and GatPoly fill
lies under Metal1, in no extraction's model, and is left out.

Not run
-------

- A placement change for the route margin at the middle channel's mouth.
- An ECO on the routed top that sizes the cells of the paths under +0.10 ns
  against the sign-off's own parasitics.
- A sign-off timing run with the fill extracted; the flow's timing above
  stands in for it.
- A fill that keeps clear of the tracks above and below the top's paths
  under +0.5 ns, or repair of those paths with the fill in the flow's
  extraction.

Release 1.8: clearance from critical wires
------------------------------------------

The fill generator now keeps 2 um from the wires of the top's paths under
0.5 ns of setup at slow on their own layer and 1 um from their outline on
the layers above and below, and keeps the clock branches of their
launching registers clear as well (*Sylhet-DOF floorplan and clocking*,
section Metal fill and density, which gives the derivation). The runs on
release 1.7's routed top, with the flow's extraction of that release and
its capacitance times 1.12:

=====  ====================================================================
Run    What it showed
=====  ====================================================================
M1     50 variants of R32's fill cut back around the wires of the 100 worst
       setup endpoints: fill within 1 um beside a wire's outline on the
       adjacent layers adds 72% of the fill's capacitance, the fill
       straight over it 8%; 2 and 1 um leave 7% on the signal nets and 5%
       on the clock nets, and the mean loss falls from 0.080 to 0.009 ns
M2     the finish with the clearance: 2,213 nets (296 of the clock) of
       paths to 176 endpoints, 0.03% (Metal1) to 1.35% (Metal4) of the die
       taken, the least window at 31.9%; the line store path into the
       window loses 0.012 ns instead of 0.295 ns
M3     the sign-off's DRC with the density rules on M2's GDS: clean (51 min)
M4     one path a endpoint instead of each pin's worst slack: dropped,
       since the ingest path then lost 0.055 ns through a second path to
       the same endpoint
M5     the generator without clearance: R32's fill, shape for shape
M6     the tile's finish with the new generator: T16's fill, shape for
       shape
=====  ====================================================================

The flow's extraction with fill counted it at about 63% of a grounded
net's load (run record *Timing with the metal fill*, K1), so the figures of
this record's section Fill and timing understate the grounded bound that
they claimed: the 0.27 ns loss of the line store path is 0.42 ns in the
sign-off's extractor with the fill as a grounded net (K3).
