The rtl check's retimed rows
============================

The sign-off's rtl check compares the top's final netlist with its RTL,
register by register. A register listed under ``[[retimed]]`` in the top's
shared settings (``signoff/sylhet_dof.common.toml``) is not paired, and
what it feeds rests on the check's random cycles instead of a proof. Up to
release 1.8 the one entry named ``u_reduce.*``, every register of the
reduction, while its reason covers the two carry rows that are declared
from bit 1, ``carry_e11`` and ``weight_carry_e11``. The entry now names
those two rows alone (``u_reduce.carry_e11*`` and
``u_reduce.weight_carry_e11*``), with the reason unchanged.

Every run below is ``signoff run ... --only rtl -j 5`` on release 1.8's
layouts, built again in a new checkout from commit 3dd72e3, whose design
and flow files are the release's (the top's final DEF is R41's, sha256
792b90e01323), each with its own ``--out``. F125, F127 and F128 ran on
copies of the settings in ``build/``; F126 and F129 ran on
``signoff/sylhet_dof.toml`` with the entry of commit dfdb149.

Runs
----

=====  ==============================================  =======  ==================  ====================
Run    ``[[retimed]]`` registers                       Verdict  Next states proved  Points on random
                                                                                    cycles
=====  ==============================================  =======  ==================  ====================
F125   ``u_reduce.*`` (release 1.8)                    pass     4,608 of 4,628      20 of 17,695
F126   ``u_reduce.carry_e11*``,                        pass     4,610 of 4,628      18 of 17,695
       ``u_reduce.weight_carry_e11*``
F127   none                                            fail     159 differ          --
F128   ``u_reduce.carry_e11*``                         pass     4,604 of 4,626      22 of 17,697
F129   as F126, repeated                               pass     4,610 of 4,628      18 of 17,695
=====  ==============================================  =======  ==================  ====================

Every passing run proved all 69 outputs, the clocks, edges, resets and sets
of every register and all 3,774 macro inputs, and found no difference in 64
random runs of 20,000 cycles. F129's list of points that are not proved is
the same file as F126's.

Without the entry (F127) the check paired ``carry_e11`` one bit apart: 159
of 4,620 next states differ, 75 bits of ``u_reduce.carry_e11`` and 84 bits
of ``u_reduce.total_e12`` that they feed (6 of them listed as unmatched),
and ``u_reduce.carry_e11[0][27]``, ``[1][27]`` and ``[2][27]`` of the final
netlist have no partner. The netlist keeps the declared bits 1 to 27 of
the three rows, so the partners that the check lacks are numbered from 0
on the RTL's side. ``weight_carry_e11``, a single row
declared from bit 1, is neither among the differences nor among the
unproved points of F127: it pairs and is proved without the entry. F128
lists ``carry_e11`` alone and passes, with ``weight_carry_e11`` proved.
The entry names both rows as its reason does, so ``weight_carry_e11[1]``
and ``[2]`` stay unproved (F126).

What is not proved
------------------

F126's 18 points are all undecided registers. No register lacks a partner.

=========================================  =====  =====================================================
Registers                                  Bits   Why the check leaves them to random cycles
=========================================  =====  =====================================================
``u_reduce.carry_e11[0..2][1..2]``         6      listed under ``[[retimed]]``, so not paired
``u_reduce.weight_carry_e11[1..2]``        2      listed under ``[[retimed]]``, so not paired
``u_center.high_e9[1][10]``,               5      undecided; each holds a bit of a product of the
``u_center.high_e9[2][9]``,                       center term's multipliers (``area_e8`` times a
``u_center.low_e9[0][10]``,                       color half)
``u_center.low_e9[0][11]``,
``u_center.low_e9[1][10]``
``u_ingest.sram_din[40..44]``              5      undecided; bits 0 to 4 of the blur radius in the
                                                  line store's write word, taken from the product of
                                                  the aperture and the depth's distance from focus
=========================================  =====  =====================================================

Which bits of the center term's products stay undecided moves with the
settings: 7 in F125, 5 in F126 and 11 in F128, and the same 5 when F126
is repeated (F129). The other registers of ``u_reduce`` (``sum_e11``,
``weight_sum_e11``, ``total_e12``, ``total_weight_e12``, ``valid_e11``
and ``valid_e12``) are proved in F126. They are not among F125's unproved
points either, whose ``u_reduce`` points are the same 8 carry bits as
F126's, so by the check's own lists the old entry cost no proof beyond the
two carry rows on this layout. The record *Spares by plan* counted 23
points on random cycles for its ECO trial on an earlier layout.

CI's equivalence step also proves the placed netlist equal to the RTL
(``equiv-sylhet_dof``).

Other entries
-------------

Every other waiver and exception of the top and the tile was read against
its reason: the ``[[crossing]]`` and ``[[allow]]`` entries, the
``[[inserted]]`` ports, the port budgets and the false paths and maximum
delays of the three SDC files of the top. Each pattern of the SDC files and
the crossing entries was matched against the flops of R41's final DEF, and
each matches only registers that its reason names (for example
``u_apb.u_mbist_apb.inject_*`` the 33 bits of MBIST_INJECT and
MBIST_INJECT_RANGE, ``u_mbist.result_*`` and ``u_mbist.capture*`` the
result and the captured syndrome and read word). One comment was narrower
than its names: the top's func budget ``scan_*`` also takes ``scan_en`` and
``scan_mode``, which the func SDC holds at 0 by case analysis, and its
comment now says so. No name was changed there.

Sign-off
--------

Both levels were signed off again on these layouts with the narrowed
entry. F130 ran the tile on the tree of dfdb149 before its commit, whose
tile files are the same, and F131 the top at dfdb149 with a clean tree;
F132 and F133 are ``signoff run --release`` at dfdb149.

=====  ==========  =============  ================================================================
Run    Level       Verdict        Figures
=====  ==========  =============  ================================================================
F130   dof_tile    SIGNOFF PASS   29 checks; setup +0.224 ns, hold +0.113 ns, 18.893 mW
F131   sylhet_dof  SIGNOFF PASS   31 checks; setup +0.300 ns, hold +0.140 ns, 217.40 mW; rtl as
                                  F126, the same unproved points
F132   dof_tile    SIGNOFF PASS   release bars, figures as F130
F133   sylhet_dof  SIGNOFF PASS   release bars, figures as F131
=====  ==========  =============  ================================================================

Every figure of F130 to F133 but the RTL simulation's seconds equals the
record of release 1.8's runs F121 and F122, and the record check passed
against ``runs/signoff.csv`` at both levels. ``runs/rtl_retimed_signoff.txt`` holds the check lines and
verdicts of F125 to F133 with the rtl check's notes and the unproved
points of F125, F126 and F128.
