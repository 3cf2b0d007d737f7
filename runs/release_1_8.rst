Release 1.8
===========

Release 1.8 closes the filled top at the 148.5 MHz grade again. The layout
flow now reads its parasitics as the sign-off does, the top is laid out
again on them with the middle SRAM channel's read strips twice as deep,
its fill keeps clear of the wires of its paths with little setup slack,
and ``make fill-timing`` times both levels with the fill extracted. The
function, registers, ports, pins, outline, RTL, the tile's layout and the
grade's budgets are release 1.7's. The layouts and their first sign-off
runs are in the run records *Flow timing against the sign-off*, *Timing
with the metal fill*, *Metal fill and density* and *Line SRAM model
against the kit's*.

The release
-----------

Release 1.8 is commit 80c7305. Its design, flow and sign-off files are
those of e8cca86; the commits after e8cca86 change documents, records,
pictures and generated tables only.

A first clean clone, of d69f9cb (before the fill's clearance), ran ``make
signoff``: the tile signed off (F119) and the top passed every check but the
record (F120), whose figures it set for this release, in 12a6458. Its power
breakdown's bad inputs then showed one case tied to an instance of release
1.7's layout, mended in 0613835. A second clean clone, of e8cca86, ran
``make signoff`` in 63 minutes, with every step passing:

=================================================  ======  ==========================================
Step                                               Run     Result
=================================================  ======  ==========================================
``make signoff``, ``dof_tile``                     F121    SIGNOFF PASS, 29 checks, density included
``make signoff``, ``sylhet_dof``                   F122    SIGNOFF PASS, 31 checks, every mode, the
                                                           period and power goals met
the project's checks of ``make signoff``           --      scan shift, reset state, floorplan placed
                                                           and routed, TopMetal2 spacing, reset tree,
                                                           pins, power breakdown and its 9 bad inputs
flat timing                                        X29     every tile budget held, least room
                                                           1.449 ns
power of the test modes                            W20,    self-test 90.221 mW, scan shift 63.404 mW
                                                   W21
``make em``                                        E3      passed at both levels
``make fill-timing``                               K10     passed: top +0.231 ns of setup and +0.131
                                                           ns of hold with fill, the sign-off's
                                                           figures exactly without it
``make sram-model-check``                          L6      478,978 read words the same
``signoff run --release``, ``dof_tile``            F123    SIGNOFF PASS, 29 checks
``signoff run --release``, ``sylhet_dof``          F124    SIGNOFF PASS, 31 checks, every mode, the
                                                           period and power goals met
``make handoff`` on F121 and F122                  V9, H9  every part passed: layout, liberty, sdc,
                                                           budgets, parent (within 2.6 ps), signoff,
                                                           manifest, power (within 0.00%), halo (no
                                                           violation in 16 windows), then ``make em``
``make signal-current``, ``make peak-current``     J8, J9  on the first clone, whose wires and
                                                           netlist are the release's: worst clock
                                                           net 63.0% (top), 52.8% (tile); 254.5 mA
                                                           at most, largest step +112.3 mA
=================================================  ======  ==========================================

The tile's final DEF is T16's, and the top's is R41's (sha256 792b90e01323,
without its header lines), the same in the clone and in the flow's build. The hand-off's views carry
the fill's load: the top's typical view holds 221.0 mW, against the
sign-off's 217.4 mW without fill (section Metal fill in timing of the
integration notes).
``runs/release_1_8_signoff.txt`` holds the check lines of F121 to F124. CI
(``.ci/run``, 43 steps in four lanes) passed every step with an empty HOME
on clean clones of fd0efbe (668 s of wall time) and of the
release commit 80c7305 (773 s).

===============================  ==============  ==============
Figure                           Release 1.7     Release 1.8
===============================  ==============  ==============
setup at slow, tile              +0.224 ns       +0.224 ns
setup at slow, top               +0.012 ns       +0.300 ns
hold, tile (fast)                +0.113 ns       +0.113 ns
hold, top (fast)                 +0.121 ns       +0.140 ns
with fill: setup, top (slow)     -0.412 ns (K3)  +0.231 ns
with fill: hold, top (fast)      +0.102 ns (K3)  +0.131 ns
with fill: setup, tile (slow)    +0.185 ns (K3)  +0.185 ns
workload power, typical          216.77 mW       217.40 mW
static drop, top                 0.590%          0.547%
route margin at 5% and 10%       21 and 133      9 and 42
flat timing, least room          0.910 ns        1.449 ns
supply grid, worst use at fast   36.4%           35.6%
top's mutants                    30/30, 19/20    30/30, 19/20
===============================  ==============  ==============

Every floor of this release is met: setup at slow and hold at fast in the
sign-off in every mode, setup and hold with the fill extracted at both
levels, power, route margin, pins, static drop, DRC, LVS and density,
``make em``, TM2.bR, flat timing with the tile's budgets, and mutants and
coverage no lower than release 1.7's. The flow's correlation with the
sign-off is on the safe side, but misses its aim of 0.05 ns on the worst
endpoint (run record *Flow timing against the sign-off*).
