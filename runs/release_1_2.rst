Release 1.2
===========

Release 1.2 holds each channel of a valid output beat to 4..1019, so that
the codes that serial digital video reserves for timing references never
leave the engine (*Sylhet-DOF specification*, section Output; review row
R13). It is a change of function after release 1.1, made on release 1.1's
routed top. The tile is not changed.

The base
--------

``rtl/``, ``model/``, ``tb/`` and the layout flow are those of release 1.1,
so make rebuilds release 1.1's layouts before the ECO. A clean clone of
commit 2a0c2db, built with ``make dof_tile.finish dof_tile.abstract
sylhet_dof.finish`` into an empty build folder, gave the same files as the
build of the release 1.2 tree (SHA-256, first 16 digits):

==============================  ================  ================
File                            2a0c2db           release 1.2 tree
==============================  ================  ================
``dof_tile/final.gds``          dcfafae86ca2e66d  dcfafae86ca2e66d
``dof_tile/final.def``          57bd25fdb3baa3ab  57bd25fdb3baa3ab
``dof_tile/dof_tile.lef``       806d03288be6e1a4  806d03288be6e1a4
``dof_tile/dof_tile_slow.lib``  21529976e0842efd  21529976e0842efd
``dof_tile/dof_tile_fast.lib``  ab98c857dbc1c3b4  ab98c857dbc1c3b4
``sylhet_dof/final.gds``        a2584f9e1036318e  a2584f9e1036318e
``sylhet_dof/final.def``        f329e9516a8d2a71  f329e9516a8d2a71
``sylhet_dof/final.v``          5566d641e68ca218  5566d641e68ca218
==============================  ================  ================

The tile's sign-off (F34) passed 29 checks with every recorded figure equal
to release 1.1's, and the base top's ``rtl`` check (F35, ``--only rtl``)
proved its netlist equal to release 1.1's RTL.

Metal-only attempt
------------------

``eco/legal_range_spares.eco`` builds the limit from the top's spare groups
alone. Each channel needs 17 gates, so two groups, and the groups within
reach stand 150 to 1,000 um from the E17 flops (*Sylhet-DOF floorplan and
clocking*, section Release 1.2 ECO, which lists the spares taken).

=====  ===========================================  ================  ===========
Run    Change                                       Worst new path    At sign-off
=====  ===========================================  ================  ===========
E3     59 spares, low pairs in the farther groups   -0.758 ns (flow)  --
E4     59 spares, chain and output gates nearest    -0.689 ns (flow)  -1.032 ns
=====  ===========================================  ================  ===========

F33 is the sign-off's slack check on E4. Its worst path runs from
``u_output.blur_e[16]`` to ``m_axis_tdata[2]``, through red's low bits in
``reduce_divide2`` and back to ``spread3``. Blue, in the two nearest groups,
met the clock; red and green did not. No ECO net made a detour and the base
layers stayed equal, so the change failed on distance and drive, not on the
route. It is kept as a record (``make eco-spares``).

.. image:: release_1_2_spares.png
   :width: 100%
   :alt: output stage after the metal-only attempt: taken spares far from the E17 flops

The picture (``make eco-pictures``) shows x = 1,250 to 2,700 um and y = 800
to 1,000 um of E4: the E17 data flops in blue, the 59 taken spares in
orange and the free ones in green.

New cells
---------

The released change adds cells by the flops on release 1.1's placement
(``ECO_LAYERS=all``). The stage places each in the nearest run of fill wide
enough, removes only the fill under it, routes the changed nets, refills the
gaps and fails if any other cell moved.

=====  =====================================================  =============  ===========
Run    Change                                                 Worst new      At sign-off
                                                              path (flow)
=====  =====================================================  =============  ===========
E5     32 cells: 4-input AND and NOR, AND3, AOI, XNOR, muxes  +0.430 ns      +0.211 ns
E6     56 cells: NAND/NOR pairs, red's outputs misplaced      -0.196 ns      --
E7     56 cells, red's outputs placed by bits 2 and 1         +0.427 ns      +0.239 ns
E8     E7 with an ``sg13g2_a21oi_2`` clamp, blue first         +0.633 ns      +0.391 ns
=====  =====================================================  =============  ===========

F36, the first whole sign-off of E5, stopped in the netlist reader: each
output gate had the name of the net it drove. The description now gives
every new cell a ``u_`` in front. F37 then passed 30 checks and read
+0.211 ns of setup on green's bit 10, where a four-input NOR rose in
0.67 ns and a single-drive AND-OR-invert drove the clamp to three gates. E6
took red's bit 0, which lies in the west, as the place of all its output
gates, a fault of the generator. E7 and E8 are the sign-off's slack checks
F38 and F39. On E8 the top's worst setup is again release 1.1's input path,
``s_axis_tdata[6]`` into ``u_ingest.data_e0[6]``, at +0.391 ns.

E8 is released. The same window shows its 56 new cells in red, among the
E17 flops:

.. image:: release_1_2_cells.png
   :width: 100%
   :alt: output stage after the released ECO: new cells among the E17 flops

From its ``eco.rpt``:

.. code-block:: text

   changed nets 87, wire 4083.93 um before, 14513.68 um after, +10429.75 um
   added cells 56, fill cells removed 67
   new logic: worst setup slack 0.633 ns at slow, u_divide.quotient_e16[0][0]$_DFF_P_/Q to u_output.m_axis_tdata[0]$_DFF_PP0_/D
   new logic: worst hold slack 0.213 ns at fast, u_output.g_color[16].color[1]$_DFF_P_/Q to u_output.m_axis_tdata[1]$_DFF_PP0_/D
   base layers differ: Activ.drawing, GatPoly.drawing, Cont.drawing (3 of 8 layers)

F40, the whole sign-off of E8 with ``signoff/sylhet_dof_eco.toml``, passed
31 checks. The frozen check found no change of ports, pins, outline or
placement, with 56 cells added and 102 nets rerouted. Its one failure was
the record check, which had no row for the new configuration yet;
``scripts/signoff_record.py`` wrote the rows from F40.

================================  =========  =========
Figure                            1.1 (F30)  1.2 (F40)
================================  =========  =========
top setup at slow (ns)            +0.391     +0.391
top hold at fast (ns)             +0.100     +0.100
top shift setup at slow (ns)      +4.377     +4.377
top power, workload (mW)          219.6      219.6
top IR drop (%)                   0.405      0.405
control mutants caught            19 of 20   19 of 20
lines and branches covered        524, 141   532, 144
================================  =========  =========

Testbench
---------

``make eco-bench-base`` runs the patched bench's ``test=extremes +seed=7``
on both RTLs. On release 1.1's it fails at its first output:

.. code-block:: text

   ERROR at 15346.11 ns (extremes): output (4, 4) of stripe 1: rgb 1 1019 3 last 0 user 11, expected rgb 4 1019 4 last 0 user 11
   BENCH FAIL: 200 errors in extremes, stopped early

On the patched RTL it passes, and in F40 all twelve runs passed with the 18
bins of section Legal range of *Sylhet-DOF testbench* filled. The mutant
check caught 30 of 30 mutants and 19 of 20 control mutants; the one
survivor is ``u_line_store.valid_e2`` never reset, proved equal as in
release 1.1.

Flat timing
-----------

X9 timed the top after the ECO flat with the tiles' own netlists (F34,
F40). Every budget held in every mode. The least room fell from 0.154 to
0.110 ns, on ``rst_n`` of ``u_tile3`` in func, which now takes 5.090 ns of
5.2. The path is release 1.1's, from the core reset synchronizer through
buffers that also reset the output stage, where the ECO added cells and
wire. A comparison of the routes in the base and the ECO's DEF found no
changed net outside the ECO's own 87, so the 0.044 ns come from the
extraction of the new wires beside the reset buffers' nets. Which
neighbours gained how much was not traced. Flat timing reads the top's own worst setup path as red's bit 0
through the new cells at +0.261 ns, where OpenSTA on the sign-off's
netlist and parasitics reads +0.437 ns for the same path and the sign-off
+0.391 ns for its worst path overall. The flat run's delay calculator
reads this 5.4 ns path 0.15 ns slower and its clock skew 0.07 ns larger;
the difference was 0.04 ns on release 1.1's worst path (X7 against F27).

Release runs
------------

Release 1.2 is commit 59622f8. Its sign-off was repeated from a clean clone
of that commit with an empty build folder: ``make signoff``, which builds
both levels from the committed files, applies the ECO, runs the sign-off
command on the tile, the base top's ``rtl`` check and the sign-off of the
top after the ECO, and then the project's own checks. ``signoff run
--release`` of the tile ran beside the top's sign-off, and that of the top
after it. The hand-off, its read-back and bad inputs, the ECO cases, the
metal-only record and the spare check followed. CI (``.ci/run``) ran on a
second clean clone of commit baff932, whose design, RTL, patches and flow
are those of 59622f8.

=========================================================  =====  =======================  ========
Step                                                       Run    Verdict                  Time
=========================================================  =====  =======================  ========
``make signoff``: sign-off of ``dof_tile``                 F44    SIGNOFF PASS, 29 checks  31 min
``make signoff``: ``rtl`` of the base top                  F45    passed                   in all
``make signoff``: sign-off of the top after the ECO        F46    SIGNOFF PASS, 32 checks
``make signoff``: the project's own checks                 X10    passed
``signoff run --release`` of ``dof_tile``                  F47    SIGNOFF PASS, 29 checks  5 min
``signoff run --release`` of the top after the ECO         F48    SIGNOFF PASS, 32 checks  9 min
hand-off views, read-back and its 11 bad-input cases       --     passed                   2 min
``make eco-spares`` (E9) and its slack check               F49    setup -1.032 ns, kept    2 min
``make spare-list-eco``                                    --     passed
``make eco-cases``                                         --     failed, then passed
``make ci`` (on baff932, and again on 82f3bc4)             --     29 of 29 steps passed    19 min
=========================================================  =====  =======================  ========

The clean build gave the same base layouts as the clone of 2a0c2db (section
The base) and the same ECO layout as E8 (SHA-256 of the top's final GDS,
DEF and netlist), every figure of F44 to F48 equals that of F34 and F40,
the record check passed at both levels, and the flat timing report of X10
is the same file as that of X9. ``scripts/signoff_record.py`` on F44 and
F46 writes ``runs/signoff.csv`` unchanged. The hand-off read-back timed the
top's views in a small parent within 5.8 ps of flat timing, and its
manifest names commit 59622f8 with a clean tree. The metal-only attempt
rebuilt as E9 gave the same layout as E4, the same base layers and the same
-1.032 ns at sign-off (F49), and ``make spare-list-eco`` found exactly its
59 spares used and none in the released layout.

``make eco-cases`` failed at 59622f8: the added inverter of the bad case
drives nothing, and the new line of ``eco.rpt`` that gives the worst slack
through the new cells found no path and stopped the stage before it
refused the moved cell. Commit a86236b reports that no path was timed
instead; ``make eco-cases`` then passed, and ``make eco-release`` at
a86236b gave the same ECO layout files. The released layouts and sign-off
are not affected.

``runs/release_1_2_signoff.txt`` holds the check lines and verdicts of F47,
F48 and F49. F41 to F43 were a first clean run in a folder where the lock
check has no reference to compare with (the tile passed with the lock check
not applicable); it was stopped during the top's sign-off and run again as
F44 to F46.

Not run
-------

The route margin was not measured again after the ECO, which leaves the
base's global route alone. The metal-only attempt was timed at sign-off
but not signed off whole. CI ran on baff932 and on 82f3bc4, which holds
the ECO report's fix and the records; the commits after 82f3bc4 change
documents only. No chip-level check of the halo, no
typical-corner parent for the timing models, and no measurement of
silicon.
