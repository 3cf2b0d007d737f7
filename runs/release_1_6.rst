Release 1.6
===========

Release 1.6 adds the at-speed memory self-test of the nine line SRAMs
(*Sylhet-DOF specification*, section Memory self-test) and lays out the top
again; the tile is release 1.4's (T13). The layout and its first sign-off
are in the run record *Memory self-test*, the power of the test modes in
*Power of the test modes*.

Candidate from a clean clone
----------------------------

A clean clone of 124d09d, whose design files are those of the release,
ran ``make signoff`` in 29 minutes:

========================  ======  ===============================================
Step                      Run     Result
========================  ======  ===============================================
sign-off of ``dof_tile``  F93     SIGNOFF PASS, 29 checks, the figures of F92
sign-off of the top       F94     SIGNOFF PASS, 31 checks, the figures of F91
flat timing               X25     the figures of X24, every tile budget held
project's checks          --      scan shift (20 chains), reset state, floorplan
                                  placed and routed, TopMetal2 spacing, reset
                                  tree, pin places, power breakdown and its 8 bad
                                  inputs: all passed
========================  ======  ===============================================

The top's final DEF is the same file as R22's (sha256 c4c673b962df). In the
same clone ``make power-selftest`` and ``make power-scan-shift`` gave 89.130
and 61.666 mW (W14 and W15), and ``make handoff`` with the runs named
(V5) and ``make handoff-check`` (H5) gave the hand-off that the integration
notes describe.

In the project's build, before the clone, the hand-off V4 and its read-back
H4 on the layout of F91 passed every part but signoff, which requires the
top's verdict PASS; F91 had failed its record check alone, since it set the
release's figures. The halo check of H4 found no violation. V5 and H5 on the
clone's sign-off runs passed every part: layout, liberty, sdc, budgets
(worst 11.2 ps off the expected difference, limit 15 ps), parent (view
against flat timing within 3.7 ps at slow, typ and fast), signoff, manifest,
power (within 0.00%) and halo (no violation in 16 windows). The integration
notes' figures are extracted from F93, F94, X25, P2, V5, H5, W14 and W15.

The release
-----------

Release 1.6 is commit 3f42a66. A clean clone of 2ebf610 ran the release's
sign-off; the two commits after it change only bad inputs of CI's checks
(``tests/cases``), whose expected lines named release 1.5's figures, so its
design, flow and sign-off files are the release's. From that clone:

=================================================  ======  ==========================================
Step                                               Run     Result
=================================================  ======  ==========================================
``make signoff``, ``dof_tile``                     F95     SIGNOFF PASS, 29 checks
``make signoff``, ``sylhet_dof``                   F96     SIGNOFF PASS, 31 checks, every mode, the
                                                           period and power goals met
``make signoff``, flat timing                      X26     the figures of X24, budgets held
``make signoff``, the project's checks             --      all passed (scan shift, reset state,
                                                           floorplan, TopMetal2, reset tree, pins,
                                                           power breakdown and its bad inputs)
``signoff run --release``, ``dof_tile``            F97     SIGNOFF PASS
``signoff run --release``, ``sylhet_dof``          F98     SIGNOFF PASS
``make handoff`` and ``make handoff-check``        V6, H6  every part passed
=================================================  ======  ==========================================

``make signoff`` took 31 minutes, and the top's final DEF is again R22's
(sha256 c4c673b962df). ``runs/release_1_6_signoff.txt`` holds the check
lines of F95 to F98. CI of 2ebf610 stopped at the reset tree's bad input,
and the run of the remaining steps stopped at the integration's bad inputs,
both for expected lines that named release 1.5's load count and figures;
5f87e4d and 3f42a66 mend them. CI (``.ci/run``, 39 steps) then passed
every step with an empty HOME on a clean clone of 3f42a66, in 38 minutes.

===============================  ==============  ==============
Figure                           Release 1.5     Release 1.6
===============================  ==============  ==============
setup at slow, top               +0.260 ns       +0.141 ns
hold, top (fast)                 +0.098 ns       +0.103 ns
workload power, typical          214.77 mW       215.43 mW
self-test run, typical           --              89.13 mW
scan shift at 25 MHz, typical    not computed    61.67 mW
route margin at 5% / 10%         17 / 25         13 / 53
top's synthesized cells          20,840          24,327
logic cells, all levels          111,054         114,646
===============================  ==============  ==============
