Placement at eight taps
=======================

Runs P1 and P2 placed both levels with eight taps per tile, on the working
tree that was committed as 06d2e38. They decided the flow's shape and showed
the size problem that led to six taps (run record *First synthesis and tap
count*).

The tile (P1) was sized from its netlist: (271,077 um2 of cells and 1,822
scan twins at 14.5 um2 more each) x 1.20 / 0.58 gave a core of 814.56 x
759.78 um, against the plan's 700 x 650. It placed at +0.365 ns with 50.0%
utilization, and a trial global route had one overflowing edge. Every one of
the 20 worst paths ran from E7 into E8 (Booth partial products into the first
carry-save levels), 17 to 24 cells deep.

The top (P2) then needed a die of 3,429.60 x 1,912.68 um. With the plan's
200 um interface column and 280 um band, global routing overflowed on 51,406
edges. Widening them to 300 and 340 um cut that to 21,848, still mostly on
Metal3 in the band at x = 1,400 to 2,000 um. Placement reached -2.186 ns,
but every failing path started at a ``scan_in`` port, into the tiles' scan
inputs, which their timing views keep although ``scan_en`` is 0 in func. The
worst other path had +0.007 ns.

=========================  ==========  ==========
Figure                     P1 tile     P2 top
=========================  ==========  ==========
die (um)                   824 x 775   3,430 x 1,913
worst setup slack (ns)     +0.365      -2.186 (+0.007 without scan_in)
global-route overflow      1 (trial)   21,848
=========================  ==========  ==========

What followed: six taps per tile, and a false path on the scan data ports in
func with its reason in the constraints. Not run: clock tree, routing,
equivalence.
