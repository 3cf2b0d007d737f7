Flat timing against the sign-off
================================

Flat timing times the top with every tile's own netlist and parasitics,
where the sign-off times it with the tile's timing view. In release 1.2
the two disagreed on the top's own paths, which the views do not touch.
Flat timing (X10) read the worst setup path of the top, red's bit 0 from
``u_divide.quotient_e16[0][0]`` into ``u_output.m_axis_tdata[0]``, at
+0.261 ns at slow in func, where the sign-off of the top (F46) read
+0.437 ns for that path and +0.391 ns for its worst path overall. The
runs below read copies of the sign-off outputs of F44 (tile) and F46
(top), and every one uses the place-and-route tool with four threads.

Cause
-----

Two settings of ``flow/lib/flat_timing.tcl`` differed from the sign-off's.

The first is the cells' Liberty. Flat timing read the file that the
flow's kit settings name, the kit's own copy in ``libs.ref``, which is
revision 0.1.4. The sign-off's timing scripts of F44 and F46 read the copy
of the layout flow's platform, revision 0.1.3. At slow the newer revision
has slower cells and larger pin loads. On red's bit 0 the data path was
0.153 ns longer, the capture clock 0.073 ns earlier against the launch
and the clock reconvergence pessimism 0.049 ns larger, 0.176 ns in all
(Y1 against Y4):

.. code-block:: text

   Y1  u_divide.quotient_e16[0][0]$_DFF_P_/CLK   4.5755
   Y1  u_output.m_axis_tdata[0]$_DFF_PP0_/D      10.9812   data arrival time
   Y1                                             0.3661   clock reconvergence pessimism
   Y1                                             0.2614   slack (MET)
   Y4  u_divide.quotient_e16[0][0]$_DFF_P_/CLK   4.5367
   Y4  u_output.m_axis_tdata[0]$_DFF_PP0_/D      10.7891   data arrival time
   Y4                                             0.3166   clock reconvergence pessimism
   Y4                                             0.4378   slack (MET)

The second is the reference of the port budgets. The top's constraints
count each budget from the register nearest the mean clock arrival. In
the sign-off the tiles are views, so only the top's own registers count.
Flat timing counted the tiles' registers too, and picked
``u_tile4/taps_e5[72]`` as the reference of ``clk``, 0.044 ns earlier than
the sign-off's. Every port path of ``clk`` then read 0.044 ns better than
the sign-off, such as ``s_axis_tdata[6]`` at +0.436 ns against +0.391
(Y4 against Y2).

Delay calculation, parasitics, derates and clock pessimism removal were
not at fault. Both read the same SPEF files (the corner in the unit line,
``*C_UNIT 1.12 PF`` at slow), the same constraints with their 5% derates
and uncertainties, and time with on-chip variation and pessimism removal.
Y3 repeated Y2 with the SPEF read again after the constraints, on-chip
variation set explicitly and only real clocks propagated, as the
sign-off's script does, and gave the same slacks to 0.1 ps.

Runs
----

====  ==================================================================  =========  ===========
Run   What                                                                Red bit 0  tdata[6]
====  ==================================================================  =========  ===========
F46   sign-off of the top                                                 +0.437     +0.391
Y1    ``make flat-timing`` as released (same report as X10)               +0.261     +0.361
Y2    top with the sign-off's settings: platform Liberty, tile views      +0.438     +0.393
Y3    Y2 with the sign-off's SPEF re-read, analysis type and clocks       +0.438     +0.393
Y4    Y1 with the platform Liberty alone                                  +0.438     +0.436
Y5    Y2 with the kit's Liberty alone                                     +0.261     +0.309
Y6    ``make flat-timing`` with the Liberty fixed                         +0.438     +0.436
Y7    ``make flat-timing`` with both fixes and the comparison             +0.438     +0.393
Y8    ``make flat-timing-cases`` on the same inputs                       --         --
====  ==================================================================  =========  ===========

Fix
---

``flow/lib/flat_timing.tcl`` now reads the cells' Liberty of the layout
flow's platform, as the sign-off does. While the top's constraints are
read, the clock is cut at each tile's first cells, so that the budgets'
references are chosen among the top's own registers, and the run logs the
reference pins (``flat timing: port budgets count from ...``) and writes
the constraints as read to ``MODE_CORNER.sdc``. The tiles' budget checks
are unchanged and all held in Y7.

The run now also times again every path that the sign-off reports of both
levels for the mode and corner (its ``setup.rpt`` and ``hold.rpt``) and
writes them side by side to ``MODE_CORNER.compare.txt``. It does so by
default when the inputs are the sign-off's (``FLAT_COMPARE=0`` turns it
off), and fails when a path of the top's own, or a tile's path between
its own registers, differs by more than 0.05 ns
(``FLAT_COMPARE_LIMIT``). The new case ``flat_timing_top_spef_fast``
gives the top's slow SPEF the fast corner's capacitance unit, and the run
fails with 19 of the sign-off's paths apart by up to 0.411 ns (Y8).
``make flat-timing-cases`` skips the report table's own cases, which its
loop had picked up as unknown, and rejected all 4 cases in Y8.

Results
-------

The worst paths of the top's own and of the tile's own registers, in ns.
The sign-off's figures are F46 and F44, before is Y1 (X10) and after is
Y7. The tile's reports list only port paths, so its figures between
registers come from the per-endpoint slacks of F44's timing folders, and
flat timing gives the worst of the six tiles.

=====  =======  ======  =====================================================  ========  ======  =====  ==========
Level  Mode     Corner  Path (sign-off's worst), check                         Sign-off  Before  After  Difference
=====  =======  ======  =====================================================  ========  ======  =====  ==========
top    func     slow    ``s_axis_tdata[6]`` to ``data_e0[6]``, setup            0.391    0.261   0.393  +0.002
top    func     slow    red's bit 0, setup                                      0.437    0.261   0.438  +0.001
top    func     slow    ``sram_addr[21]`` to ``u_sram2`` ``A_ADDR[5]``, hold    0.300    0.256   0.301  +0.001
top    func     fast    setup                                                   1.582    1.547   1.583  +0.001
top    func     fast    hold                                                    0.108    0.086   0.108  0.000
top    shift    slow    ``send_settings[4]`` to ``settings_word[4]``, setup     4.377    4.369   4.377  0.000
top    shift    slow    hold                                                    0.300    0.241   0.301  +0.001
top    shift    fast    setup                                                   6.337    6.332   6.337  0.000
top    shift    fast    hold                                                    0.100    0.032   0.100  0.000
top    capture  slow    setup                                                   4.377    4.369   4.377  0.000
top    capture  slow    hold                                                    0.300    0.241   0.301  +0.001
top    capture  fast    setup                                                   6.337    6.332   6.337  0.000
top    capture  fast    hold                                                    0.100    0.032   0.100  0.000
tile   func     slow    ``color_e7[13]`` to ``early_bit[15]``, setup            0.575    0.312   0.573  -0.002
tile   func     slow    ``color_e6[9]`` to ``color_e7[9]``, hold                0.361    0.321   0.361  0.000
tile   func     fast    setup                                                   4.607    4.443   4.607  0.000
tile   func     fast    hold                                                    0.113    0.090   0.113  0.000
tile   shift    fast    hold                                                    0.113    0.038   0.110  -0.003
=====  =======  ======  =====================================================  ========  ======  =====  ==========

Every one of the 173 paths of the top's own that the sign-off reports in
the six modes and corners agrees within 0.028 ns in Y7, and all but two
within 0.006 ns. The two are ``u_apb.apb_pslverr`` to ``scan_out[19]`` in
shift and capture at slow, +23.008 against +22.980. In shift and capture
the tiles' setup columns of the flat report hold the top's paths into the
tiles, so only the tile's hold is compared there.

What remains
------------

Some paths cross a tile's pin, and there the difference is real. The
sign-off reads such a path up to the view's arc, and flat timing follows
it to the tile's own registers with their clock tree. Of the top's paths
through a tile's pin, ``rst_n`` into the tiles in capture reads up to
0.047 ns less in flat timing, and ``u_tile5`` to ``scan_out[11]`` in shift
0.358 ns less at slow (+21.379 against +21.736) and 0.089 ns less at fast
(Y7, rows ``pin``). The view's clock-to-output arc of that scan output is
short of the real path by that much, with more than 21 ns of slack left.
The tile's port paths (rows ``port``) compare the tile's sign-off, which
assumes the whole budget outside, with the real path. Flat timing gives
``tap_blur`` into ``u_gate_e5`` +0.854 ns in ``u_tile3`` where the tile's
sign-off gives +0.319. These rows are shown and not held to the limit.

The budgets' reference register of ``clk`` differs between the tools'
helpers (``u_output.g_color[6].color[15]`` in flat timing,
``u_output.g_color[7].color[7]`` in F46), which moves the port paths of
``clk`` by 0.002 ns.

The layout flow itself (synthesis, placement, repair, the flow's own
timing and the tile's timing views) read the kit's revision 0.1.4 up to
release 1.2, so its timing was about 0.18 ns more pessimistic at slow than
the sign-off's on red's bit 0, and the top's sign-off timed the tile's arcs
with the newer cells and its own with the older. From release 1.3 the flow
reads the sign-off's files as well (the timing views of the kit settings),
and flat timing reads them from there. Not run here: flat timing with the
flow's inputs (``FLAT_INPUTS=flow``) and the typical corner. The generated
table of the README and the integration notes changes with the next ``make
flat-timing-table``.
