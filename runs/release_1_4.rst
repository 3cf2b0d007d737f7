Release 1.4
===========

Release 1.4 is the 148.5 MHz grade of release 1.3 (run record *The 148.5
MHz grade* gives its timing record, plan, review and result). Its figures
come from the sign-off runs F75 (``dof_tile``, layout T13) and F77
(``sylhet_dof``, layout R21), flat timing X19, the tile power runs P2, the
metal-only trials E12 and E13, and the hand-off of those layouts.

Project checks on the candidate
-------------------------------

On T13 and R21, after F75 and F77, the steps of ``make signoff`` that
follow the sign-off runs passed: ``make scan-shift`` (20 chains),
``reset-state``, ``check-floorplan``, ``check-floorplan-routed``,
``check-tm2`` (27.8 um at the least), ``flat-timing`` (X19, every budget
held, agreement within 0.05 ns), ``reset-tree-check``,
``pin-places-check`` (206 pins at release 1.3's places),
``power-breakdown`` (214.77 mW reconciled) and its 8 bad inputs. ``make
handoff`` and ``make handoff-check`` read the views back, and ``make
tile-replay`` checked 3,818 beats of each tile's trace against the model
and the sums of 8,462 cycles against the top's tiles.

The output trial (``make eco-output-trial``, E12) took 17 spares, metal
only; its sign-off of slack, frozen and rtl passed (F74), and the base
layers of the two GDS files were equal.

Release runs
------------

Release 1.4 is commit fc830a1. Its design files are those of 754fd3f, on
which the candidate runs above were made, and the commit after it changes a
bad input of the reset tree check whose expected count had followed release
1.3's netlist. In a clean clone of fc830a1 (``build`` a link to an empty
folder), ``make signoff`` rebuilt both levels and gave:

=====  ==========  =============  ==================================================
Run    Level       Verdict        Figures
=====  ==========  =============  ==================================================
F79    dof_tile    SIGNOFF PASS   29 checks; setup +0.224 ns, hold +0.113 ns, 18.893 mW
F80    sylhet_dof  SIGNOFF PASS   31 checks; setup +0.260 ns, hold +0.098 ns, 214.77 mW
X20    both        passed         flat timing, every budget held, equal to X19
=====  ==========  =============  ==================================================

The layouts were the same files as T13 and R21 (equal DEF digests), every
figure equalled F75's and F77's, and the record check passed against
``runs/signoff.csv``. The project's checks of ``make signoff`` passed:
scan shift (20 chains), reset state, both floorplan checks, TopMetal2
spacing, flat timing, the reset tree, the pin places, and the power
breakdown with its 8 bad inputs. ``signoff run --release`` then passed at
the tile (F81, 29 checks) and at the top (F82, 31 checks), with nothing
open in ``signoff/pending``.

CI (``.ci/run`` with an empty ``HOME``) passed 32 of 32 steps in 1,212 s
on a clean clone of fc830a1, and 33 of 33 steps in 1,546 s on one of
c5c702a, which adds ``make prove-grade`` to CI.

``runs/release_1_4_signoff.txt`` holds the check lines of F79 to F82.
