Core reset distribution
=======================

Runs Q1 to Q4 replaced the unplanned buffering of the core reset with a tree
built by script in the place stage (``flow/lib/reset_tree.tcl``), on the
working tree over commit 8b10ce1. Each full run is ``make sylhet_dof.finish``
on the built tile, four threads, followed by ``make flat-timing
FLAT_INPUTS=flow``, so all figures are the flow's own extraction, not the
sign-off's.

Cause
-----

The synchronizer's output reaches 296 flops and the six tile pins. With no
plan, ``repair_design`` hung 94 buffers on it at placement, and later
repairs added to them. In Q1 (the flow without the tree) a trace from the
root found chains of 9 levels and more, many of them ``sg13g2_buf_1``, and
the ``scan_mode`` multiplexer at the root sat about 350 um from the
synchronizer's fence, since its synthesized name keeps it out of the fence.
Five buffers between the last flop and the multiplexer took 0.84 ns at the
slow corner (Q2, placement)::

   u_core_reset.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     0.295
   ...   rebuffer5954/X (sg13g2_buf_1)                      1.139
   _17674_/X (sg13g2_mux2_2)                                1.350

In Q1 the reset was not the least room at any tile: its least room was
2.468 ns (``u_tile5`` in func). The least room of all, 0.238 ns, was
``center_data`` of ``u_tile5`` and 0.262 ns that of ``u_tile2``.

Fix
---

Q2 built the first tree at placement, with every buffer sized for a 0.3 ns
slew. Its tile branches were chains of ``sg13g2_buf_2``, each taking 0.44 ns
over 470 um, and with the multiplexer still behind its five buffers the pin
of ``u_tile2`` was reached 3.12 ns after the last flop's clock, and
``u_tile3/rst_n`` had 0.25 ns less slack than in Q1 (placement, ideal
clocks).
Q3 moved the multiplexer into the synchronizer's region, on the last flop's
output, and sized tile branches at half the listed load. The flat timing of
Q3 showed ``rst_n`` of every tile with the same share in shift and capture
as in func, which can't be right, since those modes take the pin through
the bypass. The script had moved every buffered input of the multiplexer
onto the flop's output, ``rst_n`` included. Q4 moves only the input that
comes from the flop, and the check now fails unless exactly one input of
the root driver comes straight from the synchronizer. Q4's placed netlist
is proved equal to the RTL (``make equiv-sylhet_dof``).

=====================================  ===========  ===========
Figure                                 Q1           Q4
=====================================  ===========  ===========
reset buffers at placement             94           75
levels                                 9 or more    9
least room, u_tile0                    0.974        0.856
least room, u_tile1                    0.914        1.015
least room, u_tile2                    0.262        0.596
least room, u_tile3                    0.956        0.882
least room, u_tile4                    0.907        1.040
least room, u_tile5                    0.238        0.654
``rst_n`` late share, worst (func)     2.732        1.805
``rst_n`` early share, least (fast)    0.743        0.374
``rst_n`` late share, worst (capture)  19.173       18.308
top setup, slow (final report)         +0.509       +0.407
top hold, fast (final report)          +0.038       +0.092
design rule violations (final)         0            0
=====================================  ===========  ===========

Least room is in ns, the smaller of in room and out room at the slow corner,
and is the same in func, shift and capture at every position in both runs.
The top's setup and hold are the func scenes of ``final.summary.rpt``. Q1's
final report comes from a second build of the same inputs. The Q4 tree as
``make reset-tree-check`` prints it on the final layout::

   level  buffers  cells                                     fanout   wire um
   1            1  1 buf_16                                       7     431.8
   2            7  3 buf_2, 4 buf_4                               1     422.2
   3            5  2 buf_2, 2 buf_4, 1 buf_8                      5     482.5
   ...
   9            1  1 buf_8                                        8     258.5
   296 flops: worst recovery 3.602 ns, worst removal 0.462 ns
   75 buffers in 9 levels, 302 loads

The tree came through clock tree, global route and routing with the same
75 buffers, so no repair rebuilt it. ``make reset-tree-cases`` rejects both
of its bad inputs.

Open
----

- Every tile budget keeps at least 0.5 ns in Q4, but the least room is
  ``center_data`` of ``u_tile2`` (0.596 ns), not the reset. That net is not
  planned, and its room moved from 0.262 to 0.596 ns with the placement
  changes around it, so it can fall back with any other change.
- The top's setup fell from +0.509 to +0.407 ns, on the input paths from
  ``s_axis_tdata`` into ``u_ingest.data_e0``, which do not pass the tree.
- Only the flow's extraction was used. The sign-off's reads long wires about
  0.35 ns slower, so flat timing on sign-off outputs was not run.
- The tile's own ``rst_n`` (1,337 flops) keeps its repair buffering. The
  tile is frozen and its abstract feeds every top run.
- The testbench was not run, as no RTL changed.
