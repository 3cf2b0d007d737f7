Route margin of the top
=======================

The margin of a global route is measured by routing it again with a further
share of every layer's capacity kept back, beyond the flow's own
adjustments (``make sylhet_dof.route-margin``). Release 1.0 kept 51 tracks
of overflow at 5% and 116 at 10% (R7), release 1.1 and 1.2 kept 114 and 144
(R12). Both figures were measured again on the stored global routes of the
two releases with the same script, and came out the same.

Where the margin went
---------------------

The congestion maps of R7 and R12 at 5% agree on the place: upright gcells
along the east edge of the SRAM column, at the mouths of the channels on
either side of the band (about y = 600 and 1000 um) and beside the middle
channel, which also brings the pixel input. The overflow is on the upright
layers alone. Counting the nets in the overflowing gcells east of the
column (x from 550 to 900 um):

======================================  =====  =====
Nets in the overflowing gcells          R7     R12
======================================  =====  =====
repair buffers' and unnamed nets        483    959
line store read data (``data_e3``)      48     143
clock nets                              10     31
gcells over capacity                    36     77
======================================  =====  =====

Release 1.1 put eight of its twenty spare groups into the SRAM channels
that open there: both ingest groups, two line store groups, one settings
group and two spread groups stood in channels 1, 2 and 3, whose rows hold
the logic at the SRAM pins. That logic moved out towards the mouths, and
the read data left the channels through them (the nets of ``data_e3``
tripled). Release 1.1 also added capture mode to the flow's repair, and
the buffer and clock nets of the same gcells doubled and tripled; how much
of that came from capture's hold repair was not separated.

What takes the capacity there
-----------------------------

The gcells of the hot spots hold 13 to 15 upright tracks where their
neighbours hold 20 (run G28). Each of them contains a TopMetal1 strap, and
the grid joined every strap to every rail under it by a stack of five cuts,
2.2 um wide on Metal2 to Metal5, every 3.78 um. Along a strap no upright
wire finds a way between the stacks, so a strap took about five tracks of
Metal2 and five of Metal4. The SRAM buses turn north and south right where
this happens, at the column's edge.

Runs
----

Release 1.3's layout has a shallower clock tree, a reset tree and new
spare groups. Every run below starts from the same synthesis and tile and
routes the top globally, then measures the margin. Overflow is in tracks.

======  ==================================================  ====  ====  =====
Run     Change                                              0%    5%    10%
======  ==================================================  ====  ====  =====
G28     release 1.3's settings, spares by plan              34    131   338
G29     mouth strip 60 um instead of 20                     35    171   640
G30     mouth strip 50 um                                   20    96    339
G19     no spares at all (a probe, not a layout)            38    153   264
G22     placement aims at 90% of route capacity             99    167   294
G25     cell density held to 40% over 160 um east of the    507   936   1,395
        column
G31     spares kept out of the SRAM column                  25    114   281
G32     G31, two cuts a rail up to TopMetal1                18    33    219
G33     G31, one cut a rail                                 18    27    225
G34     G31, two cuts, the stacks on the routing tracks     20    28    226
G35     G33, mouth strip 60 um                              7     34    216
G36     G33, mouth strip 40 um                              15    21    171
======  ==================================================  ====  ====  =====

Moving cells away from the column's edge did not help: a strip of 40 um
gave 335 tracks on the first placement of release 1.3 and 80 um gave
1,175 (G17, G21), and density screens of 25% and 50% gave 737 and 4,025
(G26, G27). Placement's own aim at a margin changed nothing, with or
without routability-driven placement (G22, G24), because the demand there
is the SRAM buses themselves.
The spares' share is small in release 1.3's placement (G19), since the plan
now anchors them to registers. Capacity is what changed the figure: one cut
a rail frees about four tracks of each upright layer at every strap. That
costs the rails' connection to the straps four cuts of five, where the
static drop had 0.6 percentage points in hand (run record *Release 1.3*
gives the drop of the released layout). Spare groups other than the
capture's stay out of the SRAM column, which the floorplan check holds.

The release takes G33's settings, with the groups of the settings and
status registers by those registers at the middle channel's west end, and
with the tiles' budgets held by repair. Its layout R18 keeps 13, 22, 123
and 416 tracks at 0, 5, 10 and 15% (G37), where release 1.2 kept 13, 114,
144 and 254 and release 1.0 16, 51, 116 and 304. The 5% case still
overflows by about 20 to 30 tracks, in gcells beside the middle channel's
mouth, so no overflow at 5% is not reached, nor 10%. The spread between
G33, G35 and G36 (21 to 34 tracks) is that of small changes of placement,
and a mouth strip of another width is not taken for it.

Floorplan at the middle channel
-------------------------------

The clock now runs at 6.734 ns, and runs G38 to G43 start from that
synthesis and the tile built with it. G38 is the floorplan of release 1.3
as it stands. Its margin is 13 tracks at 5% and 166 at 10%, all upright
at 5%, in two stripes along the column's east edge, from y = 828 to 871 um
and from 994 to 1,044 um. Those are the gcells just below and just above
the middle channel's mouth, where ``u_sram4`` and ``u_sram5`` close the
column, as the map of the 10% report shows (``flow/lib/congestion_map.py``
on ``reports/5_1_grt_margin_0.10.congestion.rpt``).

We counted the nets that ``make sylhet_dof.route-margin`` lists in the
overflowing gcells east of the column (x from 550 to 900 um) and traced
each one through buffers to the registers and macros at its ends:

=========================================================  ====  =====
Nets in the overflowing gcells, G38                        5%    10%
=========================================================  ====  =====
read data into the rotation mux (``data_e3`` to a row)     54    259
rotation mux: partial words and ring-select trees          43    371
SRAM inputs from ``u_ingest``                              20    35
ingest logic, reset, scan enable and others                29    48
clock nets                                                 5     7
gcells over capacity                                       11    104
=========================================================  ====  =====

The rotation mux of ``u_window`` feeds each of the nine rows from every
SRAM, so all 414 read-data nets, 81 select trees and the mux's partial
words meet where it stands. The placer put its 2,538 cells in the west half
of the interface column (x from 640 to 850 um) at the band's height, next
to the channel mouths that bring its inputs. We routed G38 again with 10%
less capacity and wrote its guides, then counted the upright wires that
cross a level line in that strip:

==============================  =============  =================
Line and stretch                Upright wires  Wires a gcell
==============================  =============  =================
y = 850, x 637 to 850 um        664            22.4
y = 1,010, x 637 to 850 um      638            21.6
y = 850, x 850 to 1,057 um      288            10.0
y = 950, x 10 to 637 um         684            7.9
==============================  =============  =================

A gcell there holds 15 to 18 upright tracks at 10%, so the mux's strip is
full wherever the SRAMs close the column, while at the height of the mouth
(y = 950) the wires spread west into the channel. None of the placement
remedies of G17 to G36 changes that, since the demand is the crossbar
itself. The floorplan has to give the mux upright tracks on both sides of
its strip, and the only place for them within the outline is a taller
middle channel. The outer channels can give up 51.68 um each. Their mouths
carry at most 254 level wires (channel 3 in the same guides), which 80 um
holds at about 23 level tracks a gcell, with Metal5 over the SRAMs in
reserve. The pins must not move, so the ``s_axis`` pins and the capture
box keep their span (868.60 to 1,000.28 um).

Each later run keeps the changes before it:

* G39: outer channels of 80 um and a middle channel of 338.44 um, from
  765.24 to 1,103.68 um. The mux moved into the channel's mouth (x from
  400 to 750 um), and the stripes went. What was left at 5% sat at the
  mouth's corners, upright in the gcell that the column's edge cuts
  (x = 633.6 um, 8 tracks where its neighbours have 17), and level in the
  band at the tiles' pin edges. At 15%, 420 tracks filled the west channel,
  which read data from the outer channels now took to reach the mux.
* G40: ``u_sram5`` faces the middle channel, and ``u_sram8`` faces the
  top channel alone. Of the 140 upright wires that cross y = 1,108.8 um
  just east of G39's north corner (x from 633.6 to 700 um, guides at 10%),
  100 were read data of the four north SRAMs, 59 of them from ``u_sram5``
  and ``u_sram6``. The north corner cleared, and the south corner kept 3 tracks.
* G41: every pin placed from a table of release 1.3's places, because the
  pin placer had moved 143 of 206 signal pins against release 1.3 in G38
  already, and 142 more between G38 and G40. The column moved 4.32 um east,
  so that its edge (641.12 um) lies 0.32 um past the gcell boundary at
  640.8 um. The west channel grew to 34.56 um and the interface column gave
  up the same.
* G42: the middle channel's edges on the 7.2 um gcell grid as well (770.40
  to 1,101.60 um, outer channels of 82.58 and 81.04 um). The south corner's
  overflow moved up one gcell with the edge, and 10% and 15% came out worse,
  so G42 is not taken.
* G43 (reference, not an attempt): release 1.3's floorplan with the pin
  table of G41, to tell the pins' share of the timing from the floorplan's.

==========  ====  ====  =====  =====  ===========  ===========  ==========  ==========  =======
Run         0%    5%    10%    15%    grt setup    grt hold     place       place       cells
                                                                setup       hold
==========  ====  ====  =====  =====  ===========  ===========  ==========  ==========  =======
G38 (base)  8     13    166    214    +0.212       +0.107       -0.278      -0.687      29,061
G39         8     16    26     488    +0.341       +0.117       -0.254      -0.568      29,221
G40         5     7     19     151    +0.188       +0.094       -0.093      -0.519      29,422
G41         7     10    8      44     +0.146       +0.131       -1.018      -0.571      29,056
G42         9     13    14     67     +0.128       +0.103       -0.142      -0.563      29,330
G43         5     14    115    188    -0.019       +0.135       -0.236      -0.650      29,040
==========  ====  ====  =====  =====  ===========  ===========  ==========  ==========  =======

Overflow is in tracks (``reports/5_1_grt.margin.rpt``), slack in ns from
the summaries of the place and grt stages (worst of all scenes), and cells
are the standard cells of ``5_1_grt.def``, spares, ties and diodes
included. Place is before any timing repair.

G41 is the layout that the files hold. Against G38 it cuts the overflow at
10% from 166 to 8 tracks and at 15% from 214 to 44, and at 5% from 13 to
10. Its 5% overflow is 6 tracks at the middle channel's south corner (level
in the channel's last gcell before the mouth, y = 763 to 784 um, and
upright just east of the column at y = 756 um) and 4 level tracks in the
band at x = 2,038 um, beside the ``sum_data`` pins of ``u_tile4``. The
south corner takes the read data of four SRAMs into the mux, where the north
corner takes three, and G42 showed that moving the corner moves the
overflow with it. Level spots in the band beside the south tile row's pin
edge, between x = 1,850 and 2,080 um, appear in every run, at 10% in G38
and at 5% in G39 to G42, and no change of the column reaches them.

The worst setup path of every run at the grt stage is a ``s_axis`` input
into the capture flops, whose slack is set by the hold delay cells that
repair puts there and by the capture flops' early clock. With release
1.3's pins that path has -0.019 ns on release 1.3's floorplan (G43) and
+0.146 ns on G41, so the floorplan gains 0.165 ns. Against G38, whose pins
the pin placer had moved, G41 is 0.066 ns short of the base and misses the
bound of 0.05 ns. The place stage's -1.018 ns of G41 is the ``tap_blur``
path from a row's entry register, which repair then meets. Hold at grt is
+0.131 ns against +0.107.

G41 also went through detailed routing and finishing (``make
sylhet_dof.finish``): the router reported 0 violations and the antenna
check 0, with +0.187 ns of setup and +0.127 ns of hold at the route stage.
Every one of the 208 pins of its ``final.def`` has the layer, shape and
place of release 1.3's ``final.def``. The target of no overflow at 5% is not
reached, so this was a check of the layout and not the run that the target
asks for.
Not checked: sign-off, the static drop (the grid is unchanged, but the
SRAMs' Metal5 grids moved with them), flat timing and the power breakdown.
