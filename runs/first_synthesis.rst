First synthesis and tap count
=============================

Runs S1 to S3 synthesized both levels at the slow corner with the project's
synthesis script, from the working tree that was committed as b1321bf to
06d2e38. S1 used eight taps per tile, as planned. S2 and S3 regenerated the
tap tables for six and seven taps in a copy of that tree and changed nothing
else.

=====  =====  ===========  ==============  ===========  ==============  ==========
Run    Taps   Tile cells   Tile um2        Top cells    Top own um2     Six tiles
                                                                        and top
=====  =====  ===========  ==============  ===========  ==============  ==========
S1     8      20,289       270,991         21,051       383,182         142,785
S2     6      15,390       212,323         20,364       354,857         112,704
S3     7      17,855       242,234         20,542       367,044         127,672
=====  =====  ===========  ==============  ===========  ==============  ==========

Top cells include the nine SRAMs and six tile instances, and the top's area
above leaves out the SRAMs (637,649 um2). The plan was about 15,000 cells a
tile and 108,000 placed cells in all. The tile came out a third larger than
planned because the kit has no full-adder or three-input XOR cell, so every
3:2 counter of the carry-save trees takes about four cells. Each channel of
the tile is about 5,000 cells at eight taps.

The placed tile of run P1 (tile placement record) had 22,049 cells, 8.7% more
than its netlist. With the same growth, six taps give about 122,000 placed
cells, seven about 139,000 and eight about 155,000. Six taps come nearest
108,000 on every count, so ``TAPS_PER_TILE`` was set to 6 and the specification
redrew the pattern (section Tap pattern). The synthesis report of S1 also
showed the top at -1.16 ns on the divider's first stage with ideal clocks.
The divider was then given two-bit stages, which later runs time.

Not checked here: timing of S2 and S3, and equivalence of any netlist.
