Tile budget split (withdrawn)
=============================

Flat timing of the signed-off layouts (runs F4 and F9) has positive slack
everywhere, but the top spends more than the tile's 4.0 ns input budget on
``tap_blur`` (4.24 to 4.67 ns, through the prepass) and on ``rst_n`` (4.30 to
4.78 ns at u_tile2, u_tile4 and u_tile5), and more than 16 ns on the tiles'
scan ports in shift (16.25 to 17.2 ns). Runs T2 and G12 tried the fix: the
tile's inputs at 5.0 ns and its scan ports at 20 ns in shift, in its
constraints and sign-off configuration, on the working tree over commit
adf6c2f.

The first try (T2a) moved the tile's outline, because the outline was
derived from the netlist, and synthesis had seen the new budgets. The tile's
core is now frozen at 704.16 x 653.94 um in ``flow/dof_tile/setup.tcl``, and
the derived figure is only printed. With that, the tile (T2) signed off with
every check passing but mutants (open) and record, whose figures had moved:

==================  ==========  ==========
Figure              F4          T2
==================  ==========  ==========
setup slack, slow   +0.698      +0.477
hold slack, fast    +0.028      +0.031
placed cells        17,547      17,470
==================  ==========  ==========

The top (G12) was then rebuilt against the new tile and its global route
overflowed by 1,544 tracks, against 24 in G10, with the same floorplan and
settings. The new tile's netlist and views changed the top's placement enough
to undo the tuning of runs G1 to G11, which run G11 had already shown to be
that sensitive. There was no time left to tune it again, so the budget
change was withdrawn and the layouts of F4 and F9 stand. The frozen outline
was kept, since it gives the same tile as F4.

Next: make the split again, and before detailed routing of the top, find
what moved in its congestion map and fix that in the floorplan.

After the change was withdrawn, a rebuild of both levels from the committed
files of 14d92ba gave the layouts of T1 and R1 again, figure for figure (tile
+0.563 ns setup and +0.115 ns hold, top +0.613 ns and +0.167 ns with 31 tracks
of global-route overflow), so the flow repeats exactly at four threads.
