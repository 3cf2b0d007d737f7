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
