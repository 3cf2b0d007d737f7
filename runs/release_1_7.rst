Release 1.7
===========

Release 1.7 delivers both levels with metal fill and the top with decaps,
holds their GDS to the kit's density rules, and adds the project's checks
of the supply grids' current, the signal nets' current and the peak supply
current. The testbench adds stored-bit faults to the self-test's cases. The
RTL and the tile's netlist are release 1.6's. The layouts and their first
sign-off runs are in the run record *Metal fill and density*, the current
checks in *Electromigration of the supply grids* and *Signal-net current
and peak supply current*.

The release
-----------

Release 1.7 is commit 0fcceee. Its design, flow and sign-off files are
those of fe49b70; the commits after fe49b70 change documents, records and
generated tables only.

A clean clone of 8fdc7f2, whose design, flow and sign-off files are the
release's, ran ``make signoff`` in 41 minutes. The tile signed off (F108).
The top passed every check but the record (F109), whose figures it set for
this release, and ``make signoff`` stopped there. ``runs/signoff.csv`` took
F109's figures in ca1ad9e. In the same clone, at ca1ad9e and then fe49b70:

=================================================  ======  ==========================================
Step                                               Run     Result
=================================================  ======  ==========================================
``make signoff``, ``dof_tile``                     F108    SIGNOFF PASS, 29 checks, density included
``make signoff``, ``sylhet_dof``                   F109    30 checks passed, the record failed alone
the project's checks of ``make signoff``           --      scan shift, reset state, floorplan placed
                                                           and routed, TopMetal2 spacing, reset tree,
                                                           pins: passed; power breakdown failed on
                                                           the decaps' rows, mended in fe49b70 and
                                                           then passed with its 9 bad inputs
flat timing                                        X27     every tile budget held, least room
                                                           0.910 ns
power of the test modes                            W16,    self-test 90.545 mW, scan shift 63.035 mW
                                                   W17
``make em``                                        E1      passed at both levels
``signoff run --release``, ``dof_tile``            F110    SIGNOFF PASS, 29 checks
``signoff run --release``, ``sylhet_dof``          F111    SIGNOFF PASS, 31 checks, every mode, the
                                                           period and power goals met
``make handoff`` on F108 and F109                  V7, H7  layout, liberty, sdc, budgets, parent,
                                                           power and manifest passed; signoff failed
                                                           on F109's verdict; the halo was not run
``make handoff`` on F110 and F111                  V8, H8  every part passed: layout, liberty, sdc,
                                                           budgets, parent (within 3.7 ps), signoff,
                                                           manifest, power (within 0.00%), halo (no
                                                           violation in 16 windows), then ``make em``
``make signal-current``, ``make peak-current``     J6, J7  worst signal net 80.5%; 253.7 mA at most
=================================================  ======  ==========================================

A second clean clone, of ca1ad9e, ran ``make signoff`` again (brought to
fe49b70 during the run, which changed the power breakdown's script and
one of its bad inputs only): the tile and the top signed off (F112, F113,
SIGNOFF PASS, 29 and 31 checks, the figures of F108 and F109), flat timing
repeated X27 (X28), the project's checks passed, the power of the test
modes repeated W16 and W17 (W18, W19), and ``make em`` passed (E2), in 56
minutes under the load of the other runs.

The tile's final DEF is T16's and the top's is R32's (sha256 237bd22b6ae4,
without its header lines), in both clones. ``runs/release_1_7_signoff.txt``
holds the check lines of F108 to F113. CI (``.ci/run``, 40 steps) passed
every step with an empty HOME on clean clones of 8fdc7f2 and of 0fcceee.

===============================  ==============  ==============
Figure                           Release 1.6     Release 1.7
===============================  ==============  ==============
setup at slow, tile              +0.224 ns       +0.224 ns
setup at slow, top               +0.141 ns       +0.012 ns
hold, tile (fast)                +0.113 ns       +0.113 ns
hold, top (fast)                 +0.103 ns       +0.121 ns
workload power, typical          215.43 mW       216.77 mW
static drop, top                 0.549%          0.590%
route margin at 5% and 10%       13 and 53       21 and 133
top's mutants                    29/30, 15/20    30/30, 19/20
===============================  ==============  ==============

Floors not met
--------------

Release 1.4's floors for a layout that changes are met but for two: setup
at slow on the top is +0.012 ns against +0.10 ns, and the route margin at
5% less capacity is 21 tracks against 13 (G58). Both are in the run record
*Metal fill and density*, with the runs that tried to recover them. The
sign-off's extraction leaves the fill out, and the flow's extraction with
the fill shows the top's worst path 0.27 ns slower, so the top's closure
with the fill in is not shown.
