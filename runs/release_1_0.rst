Release 1.0
===========

Release 1.0 is commit 068d491. Its sign-off was repeated from a clean
checkout of that commit, in a new folder with an empty build folder, in this
order: ``make signoff``, which builds both levels from the committed files,
runs the sign-off command at each level and then the project's own checks,
then ``signoff run --release`` at each level, with the tile's release run
beside the top's run of ``make signoff``, then ``make handoff``,
``make handoff-check`` and ``make handoff-check-cases``. CI (``make ci``
through ``.ci/run``) ran on a second clean checkout of the same commit.

======================================================  =====  =======================  ========
Step                                                    Run    Verdict                  Time
======================================================  =====  =======================  ========
``make signoff``: sign-off of ``dof_tile``              F18    SIGNOFF PASS, 29 checks  22 min
``make signoff``: sign-off of ``sylhet_dof``            F19    SIGNOFF PASS, 31 checks  in all
``make signoff``: the project's own checks              X5     passed
``signoff run --release`` of ``dof_tile``               F20    SIGNOFF PASS, 29 checks  4 min
``signoff run --release`` of ``sylhet_dof``             F21    SIGNOFF PASS, 31 checks  8 min
hand-off views, read-back and its 9 bad-input cases     --     passed                   1 min
``make ci``                                             --     21 of 21 steps passed    10 min
======================================================  =====  =======================  ========

The project's own checks of ``make signoff`` are scan shift, the four-state
reset run, the floorplan check of both levels, the tile's routed
utilization, TopMetal2 spacing and flat timing.

No check failed in any of them, and the release runs had no open item.
``runs/release_1_0_signoff.txt`` holds the check lines and verdicts of F20
and F21.

The rebuild from the committed files gave the same layouts as the runs
behind the README. Every figure of F18 and F19 equals that of F14 and F17
but the bench's simulation time, and the record check passed at both
levels against ``runs/signoff.csv``. The flat timing report of X5 is the
same file as that of X4. The README's figures therefore stand for the
release as they are.

The hand-off read-back of the release timed the top's Liberty models in a
small parent within 5.7 ps of flat timing at ``m_axis_tdata``,
``s_axis_tdata`` and ``apb_prdata``, at the slow and the fast corner. Its
manifest names commit 068d491 with a clean tree.

Not run: a chip-level check of the halo, a typical-corner parent for the
timing models, and any measurement of silicon.
