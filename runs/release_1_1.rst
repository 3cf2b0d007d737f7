Release 1.1
===========

Release 1.1 adds spare cells at both levels, a metal-only ECO stage, and the
scan capture mode (``capture``: ``scan_mode`` 1, ``scan_en`` 0) to the
constraints, the layout flow's repair, the sign-off, flat timing and the
hand-off. The RTL is that of release 1.0. The testbench gained the timed
STATUS reads after ``presetn`` that catch the last surviving control mutant
of the top.

Spares and capture on the 1.0 flow
----------------------------------

T5 and R8 were the first layouts with spares and capture. Every sign-off
check of the tile passed (F22) but the record, whose figures 1.0 set, and
the tile's hold came out at +0.063 ns on ``tap_data`` into ``taps_e5``,
under release 1.0's +0.076 ns. The tile's hold margin in the flow went from
0.05 to 0.08 ns (T6), and its sign-off then read +0.089 ns of hold and
+0.319 ns of setup (F24, F26, F28).

The first top sign-off (F23, on R8) passed DRC in 59 minutes, but its LVS
and levels checks failed because the tile's GDS had no passing run of its
own yet. Both passed on R9 once the tile was signed off (F27).

================================  =========  =========  =========
Figure                            1.0        R8 / F23   R9 / F27
================================  =========  =========  =========
top setup at slow (ns)            +0.598     +0.427     +0.391
top hold at fast (ns)             +0.096     +0.100     +0.100
top shift setup at slow (ns)      +4.686     +4.505     +4.377
top power, workload (mW)          219.2      --         219.6
================================  =========  =========  =========

The top's worst setup paths are the same as in 1.0, ``s_axis_tdata`` into
``u_ingest.data_e0``. On R9 the mean clock arrival, from which their budget
counts, is 4.516 ns where 1.0 had 4.226 ns, while the capture flop's clock
stayed near 4.0 ns, and the delay cell that the fast corner's hold needs on
the input grew from 0.67 to 0.80 ns. Two layouts were tried and dropped:
a setup margin of 0.5 ns after the tree and on the global routes (R10,
+0.262 ns in the flow against +0.297) and a tree built with the func clocks
alone (R11, +0.276 ns). R9 stays, with +0.391 ns at sign-off.

Flat timing
-----------

The first flat run on R9 (X6) found the top taking 20.7 to 21.4 ns of the
tile's 20 ns ``rst_n`` budget in capture at ``u_tile2``, ``u_tile3`` and
``u_tile5``: the top's 16 ns at the pin and up to 5.4 ns from the south pin
through the reset bypass. The tile's capture budget became 22 ns (F28 signed
it off), and X6 also counted the spares' open outputs as drivers without
wires, which the check now skips. X7 then held every budget in every mode.
The least room is 0.154 ns, on ``rst_n`` of ``u_tile3`` in func, which now
takes 5.046 ns of 5.2 where 1.0 took 3.271 ns. Its path from the bypass
multiplexer to ``u_tile3`` passes 12 buffers, several of them
``sg13g2_buf_1`` from the repair's rebuffering.

Route margin
------------

``make sylhet_dof.route-margin`` on R9 (R12):

============================  ======  ======
Capacity kept back            R7      R12
============================  ======  ======
0%                            16      13
5%                            51      114
10%                           116     144
15%                           304     254
============================  ======  ======

So the route keeps less than 5% of margin where 1.0 kept 5 to 10%.

ECO trial
---------

``make eco-trial`` took R9's routed top and inverted STATUS bit 0
(``stream_error``) through the spare inverter ``spare_apb0_inv_1_0``, by the
five lines of ``eco/status_bit0_inverted.eco`` (E1):

.. code-block:: text

   changed nets 3, wire 95.55 um before, 332.00 um after, +236.46 um
   taken spares 1: spare_apb0_inv_1_0
   cells unchanged yes
   base layers equal: 8 layers, 19296258 shapes

Its sign-off against the patched RTL is in section Release runs. The same
change with the spare moved by one site (E2, ``make eco-cases``) was
refused by the stage (``cells changed: 1 gone or moved``) and by the
base-layer check, which found Activ, GatPoly, Cont and pSD changed.

Record
------

``runs/signoff.csv``, which the sign-off's record check compares each run
with, holds the figures of F28 and F27, written from their reports by
``scripts/signoff_record.py``.

Release runs
------------

Release 1.1 is commit 2a0c2db. Its sign-off was repeated from a clean clone
of that commit with an empty build folder: ``make signoff``, which builds
both levels from the committed files, runs the sign-off command at each
level and then the project's own checks, with ``signoff run --release`` of
the tile and then of the top started once ``make signoff`` had signed the
tile off, beside the top's run of ``make signoff``. ``make handoff``,
``make handoff-check`` and ``make handoff-check-cases`` followed. CI
(``.ci/run``) ran on a second clean clone of the same commit at the same
time.

======================================================  =====  =======================  ========
Step                                                    Run    Verdict                  Time
======================================================  =====  =======================  ========
``make signoff``: sign-off of ``dof_tile``              F29    SIGNOFF PASS, 29 checks  36 min
``make signoff``: sign-off of ``sylhet_dof``            F30    SIGNOFF PASS, 31 checks  in all
``make signoff``: the project's own checks              X8     passed
``signoff run --release`` of ``dof_tile``               F31    SIGNOFF PASS, 29 checks  7 min
``signoff run --release`` of ``sylhet_dof``             F32    SIGNOFF PASS, 31 checks  15 min
hand-off views, read-back and its 9 bad-input cases     --     passed                   3 min
``make ci``                                             --     25 of 25 steps passed    20 min
======================================================  =====  =======================  ========

The layouts of the clean build are the same files as R9 and T6 (the same
SHA-256 of both final DEFs and GDS files), every figure of F29 to F32
equals that of F28 and F27, the record check passed at both levels against
``runs/signoff.csv``, and the flat timing report of X8 is the same file as
that of X7. The top's DRC, which F27 left out, passed in F30 and F32. The
hand-off read-back timed the top's views in a small parent within 5.8 ps of
flat timing, and its manifest names commit 2a0c2db with a clean tree.

The ECO trial's sign-off (E1, ``--only drc,lvs,rtl,frozen`` on the changed
layout against the patched RTL) passed all four checks. The frozen check
found the same cells in the same places and the same base layers as R9,
and the RTL check proved the changed netlist equal to the trial's RTL, with
21 of 16,003 compare points resting on random cycles, as the sign-off
notes.

``runs/release_1_1_signoff.txt`` holds the check lines and verdicts of F31,
F32 and E1.

Not run: a chip-level check of the halo, a typical-corner parent for the
timing models, and any measurement of silicon.
