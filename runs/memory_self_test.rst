Memory self-test
================

Release 1.6 adds the memory self-test of the nine line SRAMs
(*Sylhet-DOF specification*, section Memory self-test) and lays out the
top again. The tile is release 1.4's (T13, F75). This record covers the
first synthesis, the placement of the new logic, the route margin, the
routed top and its sign-off.

Synthesis
---------

The top's own logic grew from 20,855 cells and 4,125 registers (release
1.5, the synthesis behind R21) to 24,342 cells and 4,620 registers (S4), so
3,487 cells more against the plan's 1,500 to 3,000. Synthesized alone, a
channel is about 277 cells, the controller 571 and the APB registers and
result copy 388. The channel's compare works on six rows of eight bits,
since every background is constant along a row or the same in every row;
the first version, bit by bit, took 431 cells a channel. The APB side
copies the 123 bits of the result, as the crossing rules ask, which is
about 125 flops that a direct read of the core's held result would save.
The sign-off counts 24,327 synthesized cells (F90) against its ceiling of
36,000.

Placement and route margin
--------------------------

The margin is measured as for G44 (``make sylhet_dof.route-margin``: the
global route again with 5%, 10% and 15% less capacity). G44 was measured
again on release 1.5's stored global route and gave the same 2, 17, 25 and
61 tracks at 0, 5, 10 and 15%. G45 to G49 ran in a scratch build of the
same flow, G50 is the committed floorplan.

======  ====================================================  ====  ====  =====
Run     Floorplan of the self-test                            0%    5%    10%
======  ====================================================  ====  ====  =====
G44     release 1.5 (no self-test)                            2     17    25
G45     channel boxes at the middle of each SRAM, no          8     18    55
        controller box, three wires back from each channel
G46     G45, controller boxed at the middle channel's mouth   23    111   290
G47     G46, channel boxes near the mouths                    98    108   288
G48     G45 with one report wire a channel                    28    58    148
G49     G48, controller boxed in the interface column's east  19    53    100
        half, y 450 to 650 um
G50     G49, channel boxes near each channel's west end       9     13    53
======  ====================================================  ====  ====  =====

Without boxes the placer put every channel's flops in the middle channel
beside the controller, so the 48-bit compares would have pulled read data
through the channels' mouths, which the plan forbids (review row B5). The
channel boxes keep each channel's flops by its own SRAM's read strip, and
the check now holds them there.

The overflow lies where it lay in G44: upright gcells at the column's east
edge beside the middle channel's south corner (x 633 to 676 um, y 756 to
792 um) and a few beside its north corner (see the pictures). Tracing the
nets of G49's gcells there through buffers, 7 of 27 were the shared write
data ``u_ingest.sram_din``, 2 the new ``din_top`` bits, 4 read data, and
5 the self-test's channel wires and controller. The self-test therefore
adds a few wires where the margin was already thin, and small changes of
the netlist moved the figure from 18 to 58 (G45 and G48), as the spread of
21 to 34 tracks did in release 1.3 (*Route margin of the top*). Two changes
took the self-test's wires away from that corner. The controller stands in
the east half of the interface column, so its upright wires run east of
the congested gcells. Each channel's box sits towards the west end of its
channel, so its compare logic stays out of the mouth, where the SRAM buses
and the rotation mux turn. Each channel also reports on one wire (its fail
during a run, its read-out bit in the read-out) instead of three.

G50 keeps 13 tracks at 5%, within G44's 17, and 53 at 10%, over G44's 25.
The 5% figure is the one held; the 10% figure is worse and is listed.

.. image:: selftest_g44_margin5.png
   :width: 600
   :alt: overflow at 5% less capacity, release 1.5 (G44)

.. image:: selftest_g50_margin5.png
   :width: 600
   :alt: overflow at 5% less capacity, release 1.6 (G50)

Both pictures are ``flow/lib/congestion_map.py`` on the 5% reports (G44
above, G50 below).

Routing and sign-off
--------------------

R22 routed with no DRC violation. The flow's own figures were setup
+0.132 ns and hold +0.131 ns, and the sign-off's timing (F89) gave
+0.141 ns and +0.103 ns, over the floors of +0.10 and +0.08 ns. The full
sign-off F90, run with release 1.5's testbench, passed every check but
coverage, mutants and the record: the bench had no self-test case yet, and
the record still held release 1.5's figures.

===========================  ===============  ===============
Figure                       Release 1.5      R22 (F90)
===========================  ===============  ===============
setup at slow                +0.260 ns        +0.141 ns
hold (fast, the worst)       +0.098 ns        +0.103 ns
workload power, typical      214.77 mW        215.43 mW
synthesized cells            20,840           24,327
cell area                    492,782 um2      565,680 um2
clock insertion, mean        2.93 ns          3.74 ns
===========================  ===============  ===============

Setup fell by 0.12 ns on the stream input, which stays the worst path
(``s_axis_tdata[17]`` to ``u_ingest.data_e0[17]``). The clock tree is one
level deeper (22 against 21) and its mean insertion grew from 2.93 to
3.74 ns, with 4,351 sinks against 4,028. The input's budget counts from the
mean arrival, and the 5% early derate of the capture flop's own, longer
branch takes about 0.2 ns more than before. The capture flops stay within
0.03 ns of the mean late arrival.

Worst paths through the self-test's logic at the slow corner in func
(F90):

=====================================================  ==========================================  =========
From                                                   To                                          Slack ns
=====================================================  ==========================================  =========
``u_line_store.u_sram5.u_macro/A_DOUT[47]``            ``u_line_store.data_e3[5][47]``             +0.483
``u_mbist.state[1]``                                   clock gate enable ``u_mbist.u_first_gate``  +0.436
``u_line_store.u_channel4.background_e3[1]``           ``u_mbist.capture[95]`` (read-out)          +0.541
``u_mbist.state[1]``                                   ``u_line_store.u_channel8.inject_e3``       +0.784
``u_ingest.user_e0[0]`` (radius, behind the test mux)  ``u_ingest.sram_din[45]``                   +0.384
``u_mbist.result_address[0]`` (crossing, 6.734 ns)     ``u_apb.u_mbist_apb.copy_address[0]``       +5.771
=====================================================  ==========================================  =========

No path needed an exception beyond the crossings, which are bounded like
the existing ones (``set_max_delay`` of one core period with
``-ignore_clock_latency`` and no hold check), with their reasons in the
constraints. The sign-off counts 50 exceptions against 38.

The project's own checks on R22 passed: scan shift through all 20 chains,
the reset state, the floorplan check placed and routed, TopMetal2 spacing,
the reset tree (87 buffers, 404 loads), all 206 pins at their places and
flat timing X23. X23 gives the top +0.142 ns and +0.083 ns flat, within
0.05 ns of F89, and holds the tile's budgets in every mode at every
position.

With the self-test's cases in the top's twelve runs, the full sign-off of
the same layout (F91) passed every check but the record, whose figures it
set: coverage 814 of 814 lines and 272 of 273 branches, mutants 29 of 30
and 15 of 20 with the self-test in the draw, and the figures above. The
tile's sign-off F92 on release 1.4's tile layout gave release 1.5's
figures, and flat timing on both (X24) repeated X23.
