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
