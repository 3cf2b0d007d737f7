Timing with the metal fill
==========================

The finish stage puts the metal fill into the database as fill shapes, so
the final DEF carries it, but the sign-off's extraction passes over them:
F101 read the filled tile to the picosecond as F92 read it unfilled.
``make fill-timing`` (``flow/lib/fill_timing.tcl``, ``flow/fill_timing.mk``,
``scripts/fill_timing.py``) stands in for that part of the sign-off, and
``make signoff`` runs it after the sign-off's own runs.

Method
------

Each level's final DEF is extracted twice with the sign-off's extractor,
rules and cut resistances: once with every fill shape turned into the
stripe of a grounded special net (``fill_ground``), once with the fill
deleted. One nominal extraction serves every corner, its capacitance
scaled by 1.12 at slow and 0.88 at fast in the SPEF's unit, as the
sign-off does. Each reading is then timed in func, shift and capture at
slow and fast, one session each, with the committed constraints (derates
and uncertainties included), the tiles and SRAMs by their Liberty views
and propagated clocks. Real fill floats, and a floating piece adds less
load than the same piece tied to ground, so the reading with fill bounds
the fill's effect from above.

The check fails unless the reading without fill gives the sign-off's worst
setup and hold at each level, mode and corner within 0.02 ns, the reading
with fill keeps +0.05 ns of setup at slow and of hold at fast in every mode
at both levels, and every figure, file and report section is there. It
writes one table of both readings, the capacitance of all nets with and
without fill, and the 100 worst setup endpoints of func at slow with their
loss.

Extractors and fill
-------------------

A probe on release 1.7's tile (K1, not kept) compared the two extractors
with and without the fill:

=====================================  ====================  =====================  ======================
Extractor, all nets / ``clknet_3_3``   without fill          fill shapes            fill as a grounded net
=====================================  ====================  =====================  ======================
the sign-off's                         123.513 pF / 58.4 fF  123.513 / 58.4         133.703 / 83.3
the layout tool's                      126.865 / 59.3        134.110 / 75.4         138.356 / 85.7
=====================================  ====================  =====================  ======================

The sign-off's extractor ignores fill shapes, so the check turns them into
a grounded net first. The layout tool's counts them, but at about 63% of
the grounded net's load. The flow's own extraction with fill, which run
record *Metal fill and density* described as grounded metal, therefore
read less than this bound: its 0.27 ns loss on release 1.7's worst top
path is 0.42 ns here.

The same check run in the layout tool (K2) missed the 0.02 ns agreement
without fill in five rows, by up to 0.110 ns (the tile's shift setup at
slow) and 0.023 ns at the top's func setup, for the two causes of run
record *Flow timing against the sign-off* (short nets read heavier, another
reference register for the port budgets). The check therefore runs in the
sign-off's own open extractor and timer (``tools/README.rst``).

Runs
----

K3 is release 1.7's layouts, K5 a repeat of it with the same figures, K6
and K7 the top's layouts R37 and R39 of this release with release 1.7's
tile (T16, whose layout this release keeps). Worst slack in ns with fill,
and the change from the reading without fill, which equalled the sign-off's
figure in every row (0.0000 ns apart):

==========  =======  ======  =====  ===============  ===============  ===============
Level       Mode     Corner  Check  K3, release 1.7  K6, R37          K7, R39
==========  =======  ======  =====  ===============  ===============  ===============
dof_tile    func     slow    setup  +0.185 (-0.040)  +0.185 (-0.040)  +0.185 (-0.040)
dof_tile    func     fast    hold   +0.120 (+0.006)  +0.120 (+0.006)  +0.120 (+0.006)
dof_tile    shift    slow    setup  +18.324          +18.324          +18.324
sylhet_dof  func     slow    setup  -0.412 (-0.424)  +0.301 (+0.043)  +0.268 (-0.032)
sylhet_dof  func     slow    hold   +0.282 (-0.059)  +0.307 (-0.094)  +0.290 (-0.075)
sylhet_dof  func     fast    hold   +0.102 (-0.018)  +0.120 (-0.032)  +0.137 (-0.004)
sylhet_dof  shift    slow    setup  +4.085 (-0.092)  +4.096 (-0.101)  +4.402 (-0.131)
sylhet_dof  shift    fast    hold   +0.102 (-0.018)  +0.120 (-0.032)  +0.137 (-0.004)
sylhet_dof  capture  fast    hold   +0.102 (-0.018)  +0.120 (-0.032)  +0.137 (-0.004)
==========  =======  ======  =====  ===============  ===============  ===============

The fill adds 8.25% to the tile's wire capacitance and 10.2% to the top's
(K3), 10.7% on R39 (K7). On release 1.7 the top's worst path, from
``u_line_store.data_e3[2][2]`` into ``u_window.gen_row[4].position_e4[0][2]``,
fell from +0.012 to -0.412 ns with fill, 13 of the top's 12,165 setup
endpoints went negative and 32 fell under +0.05 ns. On R39 the top keeps
+0.268 ns of setup and +0.137 ns of hold with fill. Its worst setup
endpoints are the stream inputs, whose budgets count from a clock arrival
that the fill delays as well, so R37's worst setup rose with the fill.

K8 and K9 take the top's fill with the clearance from critical wires
(*Sylhet-DOF floorplan and clocking*, section Metal fill and density) on
R39's routed layout: K8 clears the clock branches of every register on a
critical path, K9 only those of the launching registers, which is the
release's fill (R41). Both keep the tile's figures:

==========  =======  ======  =====  ===============  ===============
Level       Mode     Corner  Check  K8               K9, R41
==========  =======  ======  =====  ===============  ===============
sylhet_dof  func     slow    setup  +0.235 (-0.065)  +0.231 (-0.069)
sylhet_dof  func     fast    hold   +0.131 (-0.009)  +0.131 (-0.009)
sylhet_dof  shift    slow    setup  +4.403 (-0.130)  +4.403 (-0.130)
sylhet_dof  shift    fast    hold   +0.131 (-0.009)  +0.131 (-0.009)
sylhet_dof  capture  fast    hold   +0.131 (-0.009)  +0.131 (-0.009)
==========  =======  ======  =====  ===============  ===============

The 100 worst setup endpoints of func at slow with fill:

=====  ==============  =============  ==========
Run    Level           Mean loss      Worst loss
=====  ==============  =============  ==========
K3     dof_tile        0.086 ns       0.161 ns
K3     sylhet_dof      0.135 ns       0.471 ns
K6     sylhet_dof      0.007 ns       0.134 ns
K7     sylhet_dof      0.017 ns       0.389 ns
K8     sylhet_dof      0.040 ns       0.210 ns
K9     sylhet_dof      0.039 ns       0.210 ns
=====  ==============  =============  ==========

On the same 100 endpoints, the worst without fill, release 1.7's fill
(K7) and the clearance (K9) both lose at most 0.154 ns, and 0.007 ns less
and 0.023 ns more on average than none. The clearance takes the worst loss
among the endpoints that the fill makes the worst from 0.389 to 0.210 ns,
but the worst slack with fill falls from +0.268 to +0.231 ns, at the
stream input ``s_axis_tvalid`` into ``u_ingest.valid_e0``. That path is
not slowed by the fill: its budget counts from the clock arrival of a
register near the mean, which moves with the fill on the clock nets, so
its slack moves by a few hundredths with any change of the fill. K8 and K9
differ by 0.004 ns.

``make fill-timing-cases`` (K4, 35 s) rejects 13 bad inputs, each with its
own message: a DEF without its fill, func constraints that fail to source,
a mode without constraints, a hold floor above the measured figure, a
missing DEF, SPEF, tile LEF, tile Liberty or report, a sign-off figure
missing from the report or 0.08 ns away, an unparsed result line, and a
filled SPEF with less capacitance than the unfilled one. ``make
fill-timing`` took 77 to 93 s on a shared machine (K3, K5).

Not checked: the floating fill itself, only its grounded bound; the Activ
and GatPoly fill, which no extraction models; the typical corner.
