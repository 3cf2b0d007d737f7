Electromigration of the supply grids
====================================

Both levels carry their supply on a grid of straps over cell rails. In the
tile the Metal1 rails (0.44 um) rise through stacks of 1 x 5 cuts to upright
Metal4 straps of 2.2 um at 37.44 um, which meet the level Metal5 straps of
2.2 um at 37.8 um through 4 x 4 arrays. The Metal5 straps are the tile's
supply pins. In the top the rails rise through stacks of single cuts
(``pdn_rail_via_options``) to upright TopMetal1 straps of 2.2 um at 37.8 um,
and 5 x 1 TopVia2 arrays join these to the level TopMetal2 straps of 10 um at
75.6 um, which are the macro's pins and are fed at both ends. Over each SRAM
a grid of Metal5 straps (2.0 um at 20 um) takes the upright Metal4 pins
through 4 x 6 arrays and reaches TopMetal1 through 1 x 2 arrays. At each
tile the top's TopMetal1 straps cross the tile's Metal5 pins with 2 x 2
arrays.

The sign-off's power check solves each grid for the workload and writes the
current of every segment, but it judges no current density. ``make em``
(``flow/em.mk``, ``scripts/em_check.py``) holds every segment and via of both
levels to the kit's DC limits and fails if any element is over, if any
segment or via of the current files matches no shape, or if its inputs do
not belong together.

Limits
------

The limits are those of the *SG13G2 Process Specification*, section Maximum
Current Densities, for a lifetime of 11 years at 105 C. The slow corner runs
at 125 C, and the kit gives no derating to it, so none was applied.

==============================  =================================================
Layer                           DC limit
==============================  =================================================
Metal1                          1 mA/um, and 0.36 mA for a wire of 0.16 to 0.36 um
Metal2 to Metal5                2 mA/um, and 0.6 mA for a wire of 0.2 to 0.3 um
TopMetal1                       15 mA/um
TopMetal2                       16 mA/um
Contact                         0.3 mA per contact
Via1 to Via4                    0.4 mA per via
TopVia1                         1.4 mA per via
TopVia2                         10 mA per via
==============================  =================================================

No contact lies on a supply net of either level, so the contact limit is
typed in but holds no element.

Method
------

The script reads the final DEF of a level (special wires, vias of its VIAS
section with their rows and columns, supply pins, placed instances) and the
LEFs of the cells, the SRAM and the tile for their supply pins. A segment of
a current file runs between two nodes on one layer. Its width is the
narrowest metal across it along its length, taken from every rect of the net
on that layer (wires, via metal, pins). The long side of the segment sets
the direction, as in the solver, so a short segment from a rail into a cell's
pin finger takes the finger's 0.26 um. A segment that leaves the metal, or a
width below the limits' range, fails.

A segment between two layers crosses a via. The script finds the via of the
net on the cut layer between them whose cuts lie nearest to a node of the
segment, within 6 um. The solver merges nodes that lie close together on
one wire, so in the current files of release 1.6 the nearer node of a via
segment lies up to 4.1 um from the via's cuts (TopVia2) and the farther up
to 4.8 um. Every via of the DEF is one
element, an array as a whole with its cut count. The solver gives every
array but TopVia2 one segment, and the 5 x 1 TopVia2 arrays two or three, for
parts of their cuts. The element's current is the sum of its segments,
spread evenly over its cuts. A via that no segment crosses, a via with more
segments than cuts, or a segment that lies within 1 um of equally near vias
fails. Taken through a single cut, the worst TopVia2 array of the top would
stand at 11% of its cut's 10 mA, so the even spread hides nothing there.

The script checks that its inputs belong together. The DEF and the tile's
LEF must be the files that the sign-off run read (its report's digests), and
the currents leaving the feed points must add up to the run's power over its
supply within 1%. A feed point is held at the supply, so no current flows
into its node and the segments at the node carry what it feeds.

Corner and scale
~~~~~~~~~~~~~~~~

The sign-off's current files are at the typical corner. The current of a
level is its workload power over the corner's supply, from the power of
each level at every corner that ``make handoff`` computes from the
sign-off's activity (release 1.6, V5, ``runs/handoff_figures.json``):

===========  =========  =========  =========  ==========
Level        Corner     Supply     Power      Current
===========  =========  =========  =========  ==========
sylhet_dof   slow       1.08 V     180.36 mW  167.00 mA
sylhet_dof   typ        1.20 V     215.43 mW  179.52 mA
sylhet_dof   fast       1.32 V     267.13 mW  202.37 mA
dof_tile     slow       1.08 V     15.79 mW   14.62 mA
dof_tile     typ        1.20 V     18.89 mW   15.74 mA
dof_tile     fast       1.32 V     22.95 mW   17.38 mA
===========  =========  =========  =========  ==========

The fast corner draws the most current at both levels, because its power
grows by 21% (tile) and 24% (top) over the typical while its supply grows by
10%. We scale the
typical currents rather than run the power check at the fast corner. The
check counts each tile at the typical figure of the tile's own run, so a run
at fast would still need the tiles' fast figures, and the grid is linear in
its loads, so scaling every load by the same ratio scales every current by
it. The parts of the top do not grow alike. The tiles' current grows by
1.1042 and that of the top's own cells and SRAMs by 1.1529 (267.13 mW less six
tiles at 22.95 mW, against 215.43 mW less six at 18.89 mW), so we take the
larger, 1.1529, for every element of the top, where the top as a whole gives
1.1273. The tile takes 1.1042. When the hand-off check has run, the script
reads its ``power.csv`` instead of the record, and it only takes the ratios.

Test modes
~~~~~~~~~~

In a self-test run every SRAM is accessed in every clock, so the SRAMs draw
more than in the workload. ``make power-selftest`` and ``make
power-scan-shift`` give every instance's power in the two modes, and the
script bounds each element's current in each mode from them. It splits a
level's loads into groups (each SRAM, each tile, the top's own cells) and
takes the largest ratio of a group's mode power to its workload power. Every
element is held at its workload current times that ratio. A segment inside a
cell's own supply pin takes that cell's current in the mode. A rail segment
or a stack takes, on top of its scaled workload current, the mode current of
all cells on its stretch of rail between two stacks (both stretches for a
stack). The second term covers cells that idle in the workload and run in the
mode, such as the self-test controller. The first covers the current that
passes along a rail from stack to stack. In the workload 161,057 of the top's
432,416 rail elements carry more than the cells of their stretch draw.

The ratios on the layout of release 1.6:

==========  ==========  =====================================================  =========
Level       Mode        Largest group                                          Ratio
==========  ==========  =====================================================  =========
sylhet_dof  self-test   ``u_sram5`` to ``u_sram8``, 7.639 of 5.985 mW each     1.2763
sylhet_dof  shift       the top's own cells, 18.270 of 47.298 mW               0.3863
dof_tile    self-test   a tile, 0.328 of 18.893 mW                             0.0174
dof_tile    shift       a tile, 6.335 of 18.893 mW                             0.3353
==========  ==========  =====================================================  =========

``u_sram0`` to ``u_sram4`` grow by 1.239, the tiles in the top's self-test by
0.017 and the top's own cells by 0.389. In the self-test 4,829 of the top's
cells draw more than in the workload (6.56 mW more in all, at most 0.103 mA
more on one stretch at fast), and in shift 14,277 cells (3.94 mW). So both
modes load some elements harder than the workload, and the check holds both.

Results
-------

``make em EM_LAYOUT_DIR=/var/cache/ref16
EM_SIGNOFF_DIR=/var/cache/ref16/signoff`` ran on release 1.6: the final
DEFs of R22 and of the tile, the tile's LEF and the sign-off runs F91 (top)
and F92 (tile), with the mode tables of ``make power-selftest`` and ``make
power-scan-shift`` on the same layout (89.130 and 61.666 mW, W14's and W15's
figures). Both levels passed, with no fault and no element over its limit.
The DEFs and the tile's LEF are those of the runs, and the feed points carry
179.53 of 179.52 mA at the top and 15.74 of 15.74 mA at the tile.

The tables give each layer's and via type's worst element at the fast
corner. The two mode columns give the worst element of the same group in
that mode, which may be another element.

Top, ``sylhet_dof``:

=========================  ========  ===============================================  ======  =======  =====  =========  =====
Layer or via               Elements  Worst element                                    mA      Limit    Use %  Self-test  Shift
=========================  ========  ===============================================  ======  =======  =====  =========  =====
Metal1                     382,475   VSS, pin finger of ``rebuffer6278`` at           0.0891  0.360    24.75  44.12      10.40
                                     (2847.65, 669.06), 0.25 um
Via1 to Via4, 1 cut, each  15,035    VDD stack at (1512.63, 1065.96)                  0.0392  0.400    9.79   47.77      11.17
Metal4                     5,856     VSS pin of ``u_sram4`` at (55.93, 705.85 to      0.4522  5.620    8.05   10.27      3.11
                                     711.46), 2.81 um
Via4, 4 x 6                5,424     VSS on ``u_sram4`` at (55.93, 711.46)            0.1917  9.600    2.00   2.55       0.77
Metal5                     9,932     VSS pin of ``u_tile1`` at (2098.53 to 2101.68,   0.8687  4.400    19.74  25.20      7.63
                                     1113.21), 2.2 um
TopVia1, 1 x 2             1,674     VDD, SRAM grid at (76.23, 761.46)                0.4133  2.800    14.76  18.84      5.70
TopVia1, 2 x 2             3,498     VDD on ``u_tile3`` at (1399.23, 618.03)          0.6649  5.600    11.87  15.15      4.59
TopVia1, 1 cut             15,035    VDD stack at (1512.63, 1065.96)                  0.0392  1.400    2.80   13.65      3.19
TopMetal1                  23,922    VSS at (2098.53, 1104.50 to 1113.21), 2.2 um     0.8663  33.000   2.63   3.35       1.01
TopVia2, 5 x 1             3,787     VDD at (76.23, 1669.54), two segments            1.1018  50.000   2.20   2.81       0.85
TopMetal2                  14,085    VDD at the feed (15.08, 81.94), 10 um            5.9052  160.000  3.69   4.71       1.43
=========================  ========  ===============================================  ======  =======  =====  =========  =====

Tile, ``dof_tile``:

=========================  ========  ===============================================  ======  =======  =====  =========  =====
Layer or via               Elements  Worst element                                    mA      Limit    Use %  Self-test  Shift
=========================  ========  ===============================================  ======  =======  =====  =========  =====
Metal1                     153,996   VDD rail at (250.30 to 251.02, 18.90), 0.44 um   0.0461  0.440    10.48  7.40       9.47
Via1 to Via3, 1 x 5, each  3,006     VDD stack at (182.64, 18.90)                     0.0480  2.000    2.40   1.45       3.65
Metal4                     2,988     VDD at (107.76, 26.46 to 34.02), 2.2 um          0.1092  4.400    2.48   0.04       0.83
Via4, 4 x 4                594       VDD at (107.76, 35.91)                           0.1293  6.400    2.02   0.04       0.68
Metal5                     5,247     VDD at (32.10 to 36.30, 35.91), 2.2 um           0.1176  4.400    2.67   0.05       0.90
=========================  ========  ===============================================  ======  =======  =====  =========  =====

The currents and limits are in mA at the fast corner.

No Metal2 or Metal3 segment carries current along its layer at either level,
since those layers hold only the stacks' via metal.

The mode columns of the rails and stacks are bounds, not solutions. The
stack with the highest self-test bound, VSS at (435.33, 1394.82) between
``u_sram6`` and ``u_sram7``, has clock buffers on its two stretches that
draw 0.155 mW in the self-test and 0.134 mW in the workload. Taken with the
workload's own cells, the same bound gives at most 43.45% at the top and
27.84% at the tile. The group ratio holds every other element of the top at
1.2763 times its workload current in the self-test, so that column
overstates the tiles' elements, whose tiles draw 1.7% of their workload
power in a self-test run.

Elements that carry the most current
------------------------------------

The feed points at the die's edges are the top's 44 VDD and 46 VSS points,
5 um inside both ends of every TopMetal2 strap. At fast each feeds 3.67 to
5.91 mA (VDD) and 3.57 to 5.55 mA (VSS), 207.0 mA in all with the top's
scale, and the worst TopMetal2 segment at a feed uses 3.69% of its 160 mA.
The tile's feed points, where the top's TopMetal1 straps cross its Metal5
straps, take 0.007 to 0.143 mA each at fast.

The top's connection to each tile position is its 2 x 2 TopVia1 arrays over
the tile's Metal5 pins:

=========  =========  =============  =============  =============
Tile       Arrays     mA at fast     Worst array %  Worst pin %
=========  =========  =============  =============  =============
u_tile0    272, 306   18.15, 18.15   11.74, 6.58    9.02, 13.95
u_tile1    288, 289   18.30, 18.28   8.50, 10.15    18.00, 19.74
u_tile2    288, 306   20.04, 20.12   10.15, 8.08    18.18, 18.54
u_tile3    272, 306   18.15, 18.15   11.87, 6.65    9.16, 14.12
u_tile4    288, 289   18.31, 18.30   8.42, 10.04    17.88, 19.45
u_tile5    288, 306   20.07, 20.15   10.12, 8.08    18.13, 18.53
=========  =========  =============  =============  =============

Each pair gives VDD and then VSS.

A tile draws 15.74 mA at typical, 18.15 mA with the top's scale, which is
what ``u_tile0`` and ``u_tile3`` take. The others also pass current of the
top's grid along their Metal5 straps. The solver ties an instance to its pin
shapes at their centers, so the pin segments near the middle of each tile
carry the tile's whole current there, more than they do in silicon.

The SRAMs' supply pins (``VDD!``, ``VDDARRAY!`` on VDD and ``VSS!``) are
upright Metal4 straps of 2.81 um. Each SRAM takes 264 or 312 of the 4 x 6
Via4 arrays on each net, 7.9 to 10.5 mA at fast. That is more than an SRAM's
own 5.8 to 5.9 mA, because the solver joins all pins of one supply of an instance
at one node, so current also passes through the macro from pin to pin. The
worst array uses 2.00% and the worst pin segment 8.05% (``u_sram4``, VSS),
10.27% in the self-test.

The standard-cell rails between straps carry the most at the top in the
band between the two rows of tiles. The worst rail segment, VSS at (2809.63 to 2811.26, 669.06),
carries 0.1012 mA at fast of its 0.44 mA (23.01%), and the worst single-cut
stack 0.0392 mA (9.79% on Via1 to Via4, 2.80% on TopVia1). In the tile the
worst rail segment uses 10.48% and the worst 1 x 5 stack 2.40%. The worst
Metal1 element of the top is not a rail but a pin finger of the buffer
``rebuffer6278`` on the same rail (24.75%).

Bad inputs
----------

``make em-cases`` runs the check on the small grid ``tests/cases/em_grid``
(two cells, a rail, a stack and two straps on each net), which must pass,
and on five copies of it, each spoiled by one case. It takes 1.6 s.

============================  ===============================================================
Case                          Failure
============================  ===============================================================
``em_segment_over.sed``       VDD Metal1 (10.000, 3.780) to (16.000, 3.780): 0.5114 mA at fast
                              against 0.440 mA of 0.440 um, 116.2%
``em_via_array_over.sed``     VDD via4_5_2200_2200_4_4_480_480 (10.000, 20.000): 6.8182 mA at
                              fast against 6.400 mA of 16 cuts, 106.5%
``em_current_missing.drop``   current file .../ir/VSS.current.csv missing
``em_unknown_layer.sed``      layer Metal9 is none that the limits name
``em_segment_off_grid.sed``   VDD Metal1 (16.000, 5.280) to (26.000, 5.280): no Metal1 shape
                              of VDD holds the segment
============================  ===============================================================

Run time
--------

``make em`` on both levels with both modes took 64 to 84 s while other
runs loaded the machine, 16 to 20 s of it the tile and 45 to 64 s the top.
Without the modes the tile takes 6 s.

Left out and unchecked
----------------------

- Only the DC limits were held. No peak or RMS current of the grids was
  computed, and the currents are averages over the workload.
- The layouts of release 1.7 (with metal fill) have no sign-off yet, so the
  figures above are release 1.6's. The check reads the build's final DEFs
  and current files, and fill that is not on a supply net adds no width.
- Before the hand-off runs, the corner ratios come from the record of the
  last hand-off. They move with the libraries far more than with the layout,
  and the report names the file that it read.
- The modes are held by bounds from their instance power, not by a solution
  of the grid for their loads. The group ratio assumes that a load grows in
  the mode no more than its group, which the rail term covers for the cells
  on each rail.
- A via array's current is spread evenly over its cuts. No current crowding
  within an array or at a strap's end was computed.
- Capture cycles are single pulses and were not run, and glitch power is
  left out, as in the sign-off.
- The chip's grid up to the feed points is outside the macro and was not
  checked.

Release 1.7
-----------

``make em`` on release 1.7's layouts (run E1, in the clean clone's ``make
signoff``, on the sign-off runs F108 and F109) passed at both levels in
164 s, with no element over its limit and every segment and via matched to
a shape. The top's currents are its typical solution at 216.77 mW
(180.64 mA), scaled by 1.1529 to the fast corner. The worst use at fast:

====================================  =======  ===============
Element                               Use      Self-test bound
====================================  =======  ===============
top Metal1, a cell's supply pin       36.44%   50.15%
top single-cut stacks, Via1 to Via4   11.40%   50.29%
top Metal4, an SRAM's supply pin      8.11%    10.36%
top Via4 arrays onto the SRAMs        2.03%    2.59%
top Metal5                            16.16%   20.64%
top TopVia1 arrays onto the tiles     13.35%   17.04%
top TopMetal1                         2.82%    3.61%
top TopVia2 arrays                    2.38%    3.03%
top TopMetal2                         3.70%    4.72%
tile Metal1                           10.68%   9.63% (shift)
tile Via1 to Via3 stacks              2.38%    3.73% (shift)
tile Via4 arrays                      2.05%    0.70% (shift)
tile Metal4 and Metal5                2.83%    0.96% (shift)
====================================  =======  ===============

Against release 1.6 the top's Metal1 rose from 24.75% to 36.44%: the
worst element is now a cell's pin of 0.28 um on a rail in the band, where
the decaps and the new placement moved the currents. The cell rails
between straps reach 33.4%, and their bound for the self-test 53.5%. Each
tile position takes 18.2 to 20.1 mA a net, each SRAM 7.5 to 9.9 mA, and
each feed point at most 5.9 mA.

Release 1.8
-----------

On release 1.8's layouts (E3, ``make em`` in the clean clone's ``make
signoff``) no element is over its limit. The top's worst use at fast is
35.6% on a cell's Metal1 supply pin (36.4% in release 1.7), the self-test's
bound 46.2% on the same layer and 45.9% on the single-cut stacks from the
rails, and the worst cell rail between two straps carries 30.1% of its
limit. The tile's figures are release 1.7's, since its layout is.
