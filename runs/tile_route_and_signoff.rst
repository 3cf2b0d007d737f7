Tile clock tree, routing and sign-off
=====================================

Run T1 took ``dof_tile`` from its placement (P3) through the clock tree,
global and detailed routing, fill and GDS, and wrote its LEF abstract and
its three timing views from the final database. Runs F1 to F4 are whole
sign-off runs of it. They ran on the working tree over commits 3c93c29 to
8699891, which change no input of the layout stages, with the new stage
scripts not yet committed (``make dof_tile.abstract``, four threads).

The tree has 641 buffers on 12 levels for 1,337 sinks. Leaf clusters are held
to 8 sinks by the kit's fanout limit, and that makes the tree deep, with an
insertion delay of 1.60 to 1.64 ns at the slow corner and 40 ps of skew as
the tree builder measures it. On the routed layout the registers lie 1.43 to
1.68 ns from the clock pin, and the clock gates earlier. With no bound on
skew (``cts_max_skew``) the builder would have spent skew on timing, which the top can't
see through the tile's views, so it is bounded at 0.10 ns. Hold repair added
14 buffers after the tree and 201 on the global routes.

Global routing kept back 0.65 of Metal2 and 0.15 of Metal3 and Metal4. It
ended with 2 tracks over the adjusted capacity in two gcells next to the clock
root, where the layers still have free tracks, so the tile lets detailed
routing start at up to 4. A cut of 0.10 on Metal4 was tried and gave the same
spots. Detailed routing ended with no violation and no antenna fault.

=========================  ===========  ===========  ===========
Figure                     placed (P3)  tree         routed (T1)
=========================  ===========  ===========  ===========
setup WNS, slow (ns)       +0.520       +0.378       +0.563
hold WNS, slow (ns)        +0.254       +0.048       +0.115
cell area (um2)            231,488      242,184      244,086
utilization                50%          53%          53%
=========================  ===========  ===========  ===========

The final layout has 17,547 cells besides 23,424 fill cells. The first
sign-off run (F1, four jobs, on a layout routed before repair of design rules
was taken out of the grt stage) failed only ``mutants`` and ``record``, the
latter because ``runs/signoff.csv`` had no row for the tile. F2 ran on the
final layout with ``-j 8 --record`` and ended ``SIGNOFF OPEN``. Its GDS still
carried KLayout's dates, so a rebuild of the same layout gave another file,
which the top's ``levels`` check would not match with this run. The merge
now writes no dates, and F3 repeated F2 on the byte-stable GDS with the same
figures. F4 repeated it once more after the merge gave each level's vias the
level's name (run R1 tells why), again with the same figures::

   PASS  lvs          8 of 8 items passed, 191 s
   OPEN  mutants      1 of 2 items passed, 274 s
   PASS  drc          3 of 3 items passed, 330 s
   SIGNOFF OPEN dof_tile (not signed off): 26 passed; open: mutants

=========================  ===========  ===========  ===========
Sign-off (func)            slow         typ          fast
=========================  ===========  ===========  ===========
setup slack (ns)           +0.698       +2.103       +2.476
hold slack (ns)            +0.172       +0.084       +0.028
clock arrival, mean (ns)   1.592        1.011        0.689
=========================  ===========  ===========  ===========

Port skew was at most 0.030 ns (limit 0.3), the clock slew 57.65 ps, the
static drop 0.056% on VDD, and the wires 714,575 um with no router violation.
The only open item is the control bar of ``mutants`` (11 of 20, bar 70%),
whose survivors are the stage enables and the distance mux default and stand
on the pending list. The hold slack at the fast corner is the thinnest
figure: the flow repairs hold at the slow corner alone, with a margin of
0.05 ns after the tree and 0.03 ns on the routes.
