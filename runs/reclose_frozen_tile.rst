Re-close at the frozen tile outline
===================================

The layouts of F4 and F9 left four things between the macro and sign-off:
the tile filled 53% of its outline against a plan of 58%, its pins followed
the netlist, the top broke the tile's port budgets at several positions, and
the top's global route sat close to its limit. These runs fix the tile's
outline and pins, split its budgets from the top's measured need, and route
the top again around the new tile. Layout figures are the flow's own (both
corners loaded from T3 on, so hold is the worse of slow and fast), and
sign-off figures are from runs of the layout, logic, deck, timing and project
groups without the benches (``--only logic,layout,decks,timing,project``).

Tile
----

The outline was derived from the routed cell area of T1 at 58%, at the first
outline's aspect: a core of 673.44 x 623.70 um (T3). Its pins are placed by
``flow/dof_tile/floorplan.tcl`` in fixed groups, each data input has an
antenna diode, and the layout stages repair hold at the fast corner as well.
T3 routed on Metal2 to Metal4 with no router violation, and its physical
sign-off (F10) passed every check that it ran but record, whose figures had
moved.

The router writes its congestion report only when some gcell is over
capacity, and the grt stage read the report that an earlier run had left.
A clean checkout showed it, because its tile stage then stopped on the
missing report. The tile's figures of 2 (T3) and 4 tracks were such stale
reports. The stage now deletes the report before each route and reads a
missing one as no overflow, and the tile's global route of T4 has none.

The budget split of X1 (below) gave ``sum_data`` an output budget of 5.5 ns,
which the tile met by repair on the E10 paths. With the 301 diodes its cells
grew to 246,713 um2, which at 58% would need a die of about 441,800 um2,
over the goal's 440,000. The core took the one row of rounding that the goal
leaves (T4, 673.44 x 627.48 um), and the tile is at 58.4%.

======================  ==========  ==========  ==========  ==========
Figure                  F4          F10         F12         Limit
======================  ==========  ==========  ==========  ==========
die (um2)               477,548     436,340     438,922     440,000
routed utilization      53%         58.4%       58.4%       58%
setup slack, slow (ns)  +0.698      +0.334      +0.276      0
hold slack, fast (ns)   +0.028      +0.089      +0.076      0
static drop             0.056%      0.054%      0.060%      1.0%
placed cells            17,547      17,705      17,892      --
DRC, LVS                clean       clean       clean       clean
======================  ==========  ==========  ==========  ==========

F4's drop fed the grid over every strap, and F10 and F12 feed it only where
the top's TopMetal1 straps cross the tile's Metal5 straps at ``u_tile0``.
The worst setup path of F12 is ``tap_blur`` into the E5 clock gate, with
5.2 ns of the period outside the tile.

Top
---

With the new tile and the floorplan of R1, the global route overflowed by
1,238 tracks (G13), level in the band over the east half of the west tile
column and the west end of the middle one. The same floorplan with the tile
of T4 gives 1,584 tracks in the same place (``reclose_g13_congestion.png``),
against 24 with the tile of T1 and its netlist-ordered pins
(``top_global_route_congestion_final.png``, run G10). The nets in those gcells were
window rows, sums and the center word, so the band was out of level tracks.

==========================================  ==========  =========  ========
Run and change                              Overflow    WNS (ns)   Hold
==========================================  ==========  =========  ========
G13 fixed tile pins, band 340 um            1,238       +0.399     --
G14 band 400 um                             2           +0.166     --
R2  routed                                  2           +0.098     +0.067
R3  core reset synchronizer in the band     13          +0.390     +0.087
G15 reduction fenced at the middle column   1,264       +0.230     --
G16 band 440 um, no fence                   7           +0.540     --
R4  routed                                  7           +0.537     +0.066
R5  after the budget split, 0.3 ns repair   11          +0.666     +0.082
R6  after the APB fix (row R11)             23          +0.681     +0.087
==========================================  ==========  =========  ========

The worst path of R2 was the core reset's recovery into the output register
at the east edge, through 30 small buffers from the synchronizer at the
south end of the interface column. Fenced in the middle of the band, the
synchronizer left +1.74 ns on that path. R3 also no longer puts a diode
beside every tile input: the tile's abstract now states the area of its own
diodes, and the top's repair added 5.

G15 drew the reduction to the middle tile column to split the sums' traffic,
but its 200 um box gathered all 564 sum wires and the center term and made a
wall of level overflow at its west edge (``reclose_g15_fence.png``). It was
dropped. Routed again with 10% less capacity on every layer, G14 gave 519
tracks, in the band round the reduction and upright at the middle SRAM
channel's mouth (``reclose_g14_margin10.png``). The band of 440 um took that
to 74 in R5, all at the channel's mouth (``reclose_r5_margin10.png``):

======================  =====  =====  =====  =====
Capacity kept back      0%     5%     10%    15%
======================  =====  =====  =====  =====
G14 (band 400 um)       10     79     519    5,461
R5 (band 440 um)        5      47     74     323
R6                      14     40     70     323
R7                      16     51     116    304
======================  =====  =====  =====  =====

In R7 the tracks left at 10% are 86 upright gcells at the middle channel's
mouth and 5 level ones (``reclose_r7_margin10.png``).

Sign-off of R4 (F11) passed every check it ran but levels (the tile's run was
open), goals (which need the benches) and record. Its setup slack at the slow
corner was +0.165 ns, on the prepass into an output clock gate, against
+0.537 ns by the flow. The sign-off's slow extraction reads the top's long
wires about 0.35 ns slower than the flow's own, so from R5 the top's repair
aims for 0.3 ns of setup slack.

Flat timing and budgets
-----------------------

Flat timing of F10 and F11 (X1) had positive slack everywhere, but four tiles
broke budgets. The per-port shares, now in the report, were:

================  ===================  ============  =========  ==========
Port              Largest share (ns)   At            Budget     New budget
================  ===================  ============  =========  ==========
``center_data``   4.020                ``u_tile2``   4.0        4.5
``rst_n``         4.696                ``u_tile2``   5.2        5.2
``tap_blur``      4.736                ``u_tile0``   5.2        5.2
``sum_data``      5.212                ``u_tile5``   4.0        5.5
``tap_data``      2.653                ``u_tile4``   4.0        4.0
================  ===================  ============  =========  ==========

The sums of the east tiles reach the reduction, which settles west of the
middle tile column, through its carry-save tree, and the center word runs
from the window's center to the east column. The tile needs little of the
period at these pins, so the new budgets are the need plus about 0.45 ns, or
0.3 ns on ``sum_data``, where the tile's E10 paths take the rest. F12 then
kept +0.437 ns on the tile's own output paths.

Final runs
----------

F13, the physical sign-off of R5, was stopped in its DRC after 41 minutes,
once its LVS had failed on the tile, whose own run was then still open. With
the benches extended (*Sylhet-DOF testbench*, section Surviving mutants),
the whole sign-off of the tile (F14) ended in SIGNOFF PASS: 28
checks passed, with 20 of 20 control mutants caught and 100% of lines and
branches covered.

The testbench work also found two faults in the crossings of the settings
and the status (rows R11 and R12 of the review table), each fixed by one
line of RTL after the freeze. R6 is the top after the first fix and R7 after
the second. The physical sign-off of R6 (F15) passed every check that it ran,
DRC and LVS included, but goals and record. Its report was emptied by F16,
the physical run of R7, which was stopped after its LVS had passed to start
the whole run. Flat timing held every budget at every position on both:

==========  ============  ===========  ==========================  ======
Run         Worst setup   Worst hold   Least room of a budget      Layout
==========  ============  ===========  ==========================  ======
X2          +0.154        +0.075       0.180 (``center_data``)     R6
X3          +0.470        +0.059       0.344                       R7
==========  ============  ===========  ==========================  ======

The whole sign-off of R7 (F17) then ended in SIGNOFF PASS, with all 30
checks passing: setup +0.598 ns at the slow corner, hold +0.096 ns at the
fast one, a static drop of 0.403% from the strap ends, 18 of 20 control
mutants caught (90%), 100% of lines and 99.3% of branches covered. Flat
timing of F14 and F17 (X4) gave the same figures as X3, and every budget
held. Both runs wrote their figures to ``runs/signoff.csv``.

========================  =====================  =====================
Figure                    F9                     F17
========================  =====================  =====================
setup slack, slow (ns)    +0.663                 +0.598
hold slack, fast (ns)     +0.047                 +0.096
static drop               0.087%                 0.403%
die (um)                  3,248.64 x 1,701.00    3,156.48 x 1,750.14
logic cells, all levels   111,021                111,141
verdict                   OPEN                   PASS
========================  =====================  =====================

F9's drop fed the grid over every strap along its whole length, and F17's
only at the strap ends. With the tile's 0.060% the two levels drop 0.46%
together, against 2% a rail.

A stricter copy of the kit's antenna deck, which counts a net as protected
only by a diode of its own, as the sign-off's notes suggest for a top with
hardened blocks, found no marker in the GDS of R6 (11 minutes). The top
then relies on the tile's own diodes and a few repair diodes of its own
(4 in R7).

Not run here: the project's own gate-level checks, which ``make signoff``
runs.
