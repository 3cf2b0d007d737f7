Spares by plan
==============

The top's spare groups now stand by the registers that a late fix would
change, rather than at the centers of whole units. In release 1.2 the
output stage's change took 59 spares from groups 150 to 1,000 um from the
E17 flops and missed setup by 1.032 ns at sign-off (run record *Release
1.2*, section Metal-only attempt). The plan, the anchors and the reach of
250 um that the floorplan check holds are derived in *Sylhet-DOF floorplan
and clocking*, section Spare cells. The tile is not changed.

Runs S1 to S3 of the runs table are the first synthesis runs, so these
runs count on from S4.

Groups
------

S4 anchored four output groups to every ``m_axis`` flop. The placer put
``m_axis_tuser[0]`` near (950, 630) um, about 1,500 um west of the other
E17 flops, and k-means gave it a group of its own. S5 leaves the ``m_axis_tuser``
flops out of the output's anchors, and its placed top (``make
sylhet_dof.place``, then ``make check-floorplan``) gives:

=================  ==========================================================  =======  ==============  ============
Group              Anchor registers                                            Anchors  Spares from     Farthest
                                                                                        centroid (um)   anchor (um)
=================  ==========================================================  =======  ==============  ============
output0 to 3       ``u_output.m_axis_tdata*``, ``m_axis_tvalid*``,             8, 9,    20, 17, 19, 21  44, 34, 36,
                   ``m_axis_tlast*``                                           8, 7                     47
pass_count0        ``u_output.pass_count*``                                    44       15              106
ingest0, 1         ``u_ingest.data_e0*``, ``user_e0*``, ``valid_e0*``,         27, 18   99, 115         131, 133
                   ``last_e0*``, ``s_axis_tready*``
prepass0, 1        cone of ``u_tile0/tap_blur``                                63, 162  23, 21          544, 1,033
apb0, 1            ``u_apb.*``                                                 38, 64   21, 18          132, 117
settings_status0,  ``u_settings_rx.*``, ``u_status_tx.*``                      26, 28   44, 21          209, 144
1
spread0 to 6       every cell, no reach                                        --       --              --
=================  ==========================================================  =======  ==============  ============

.. code-block:: text

   sylhet_dof: 320 spare cells and 100 ties, 1.54% of 20780 logic cells (planned 1% to 2%)
   sylhet_dof: spare group output1: 9 anchors around (2548, 812) um, spares within 17 um of them (reach 250), farthest anchor 34 um
   sylhet_dof: floorplan check passed

The capture flops are fenced in the input box, so the ingest groups were
legalized just outside it, about 100 um from their anchors. The prepass
cone runs the length of the band, so its groups stand by its middle and
its far ends lie 544 and 1,033 um away. ``make check-floorplan-cases``
rejected all 29 bad inputs. Among them are ``output1`` moved 400 um west
(no anchor is then nearest to it), ``pass_count0`` moved 400 um north
(415 um from its anchors, over the reach) and settings without
``spare_reach``.

``make sylhet_dof.finish`` then routed S5. The flow's final summary reads
+0.688 ns of setup at slow and +0.092 ns of hold at fast.

Output trial
------------

S6 is ``make eco-output-trial`` on S5. It holds blue to 64..959 after the
legal range, a change of the output stage that is not part of the
released function (``eco/output_blue_range.patch`` on
``rtl/dof_output.sv``). Bits 9 to 6 of blue's E17 D nets give all ones
(959) and all zeros (64), and only bits 6 to 0 change. Bit 6 takes
valid XOR all-ones when clamped, so an empty beat stays zero, and bits 5 to
0 take all-ones. ``scripts/eco_trials.py blue-range`` wrote
``eco/output_blue_range.eco`` from the routed DEF. It takes each gate from
the output group nearest the flops that it serves and refuses a group
beyond the reach. The stage ran with ``ECO_LAYERS=metal``:

.. code-block:: text

   changed nets 39, wire 3002.83 um before, 4074.20 um after, +1071.37 um
   taken spares 16: spare_output3_nand2_1_0 spare_output3_nand2_1_1 spare_output3_nor2_1_0 ...
   cells unchanged yes
   new logic: worst setup slack 1.491 ns at slow, u_output.valid_e[16]$_DFF_PP0_/Q to u_output.m_axis_tdata[23]$_DFF_PP0_/D
   new logic: worst hold slack 0.328 ns at fast, u_output.g_color[16].color[20]$_DFF_P_/Q to u_output.m_axis_tdata[20]$_DFF_PP0_/D

=============  ===================================================  ==============
Group          Spares taken                                         Farthest load
=============  ===================================================  ==============
output3        2 NAND, 2 NOR, AOI, 2 mux                            151 um
output2        NOR, XOR, 2 mux, ``buf_4``                           119 um
output1        2 mux, ``buf_4``                                     158 um
output0        mux                                                  6 um
=============  ===================================================  ==============

The longest wires, 245 and 246 um, are the two ``buf_4`` outputs that reach
the seven bits' multiplexers. The base-layer check reported ``base layers
equal: 8 layers, 19304545 shapes``. The sign-off (``--only
slack,frozen,rtl``) passed all three checks. Its frozen check passed 4 of 4
items (ports, placement, base layers, outline) with 43 nets rerouted and
no cell added, removed, resized or moved, and the rtl check proved
the trial's netlist against the patched RTL. 23 of 16,003 compare points
rest on random cycles, all in ``u_center``, ``u_ingest`` and ``u_reduce``,
so every register of ``u_output`` was proved. The slack check passed 69
of 69 items. S8 is the same check on S5 itself (``signoff run
signoff/sylhet_dof.toml --only slack``). The worst setup and hold at blue's
E17 flops, bits 20 to 29, are taken from the check's endpoint tables, and
the top's from its figures, in ns:

=======  ====================  ====================  ==========  =================  =================  ==========
Mode     Blue setup, slow, S8  Blue setup, slow, S6  Top, S6     Blue hold, fast,   Blue hold, fast,   Top, S6
                                                                 S8                 S6
=======  ====================  ====================  ==========  =================  =================  ==========
func     +2.678 (``[29]``)     +1.265 (``[23]``)     +0.586      +0.279 (``[25]``)  +0.318 (``[27]``)  +0.098
shift    +35.268               +33.855               +4.776      +0.279             +0.318             +0.098
capture  +35.268               +33.855               +4.776      +0.279             +0.318             +0.098
=======  ====================  ====================  ==========  =================  =================  ==========

The top's figures of S6 equal those of S8 (+0.586 ns setup, +0.098 ns
hold), so the trial did not change the top's worst paths. The top's worst
setup in func is a base path, from ``u_window.gen_row[2].position_e4[4][42]``
into ``u_tile3``. At the typical
corner blue's flops read +3.703 ns of setup and +0.549 ns of hold at D.
Blue's worst setup fell from +2.678 to +1.265 ns, so the new logic met the
clock by 1.265 ns, where release 1.2's metal-only change of three channels
missed by 1.032 ns. Every gate stood within 160 um of the flops that it served, and
the two nets with seven loads each went to ``buf_4`` spares.

S9 ran the sign-off's drc alone on S6's layout (``signoff run
build/eco/output_blue_range/sylhet_dof.toml --only drc``, with its own
``--out``). It passed 3 of 3 items with no marker in 36 minutes, and
density was not checked. The lvs of S6 was not run.

STATUS trial
------------

``eco/status_bit0_inverted.eco`` named ``_18500_/B1``, a gate of release
1.1's netlist, which in the present synthesis is another cell. ``make
eco-trial`` now writes the file with ``scripts/eco_trials.py status``: the
gate is the one load of ``u_apb.status_copy[23]``, behind buffers, whose
fan-out reaches ``u_apb.read_data[0]`` and no other register, and the spare
is the free ``inv_1`` of the APB group nearest it. On S5 that is
``_18484_/A2`` and ``spare_apb0_inv_1_0``. S7 is ``make eco-trial``:

.. code-block:: text

   changed nets 3, wire 78.32 um before, 278.46 um after, +200.14 um
   new logic: worst setup slack 18.182 ns at slow, u_apb.status_copy[23]$_DFFE_PP0P_/Q to u_apb.read_data[0]$_DFF_PP0_/D
   new logic: worst hold slack 0.425 ns at fast, u_apb.status_copy[23]$_DFFE_PP0P_/Q to u_apb.read_data[0]$_DFF_PP0_/D

The base-layer check reported the layers equal. The sign-off with ``--only
drc,lvs,rtl,frozen`` passed drc (3 of 3 items, no marker, 42 minutes), rtl
(7 of 7) and frozen (4 of 4, 7 nets rerouted, no cell added, removed,
resized or moved), and ended in an error on lvs:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 1031 s
           error inside/dof_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The sign-off takes a tile as clean only from an earlier run of its own in
which drc and lvs passed on the same GDS. This build folder holds the tile
from the project's build but no sign-off run of it, so the item failed on
the tile, not on the trial. The other 11 items passed.

``tests/cases/eco_spare_moved.eco`` now sources the generated trial and
moves the spare that it took, so ``make eco-cases`` no longer names a gate
or a spare.

Lists and tables
----------------

``make spare-table SPARE_RUN=S5`` wrote ``doc/generated/spares.rst`` from
S5's place reports, with the units ``output register`` and ``pass
counter``, and ``make spare-table-cases`` and ``make spare-list-cases``
rejected their bad inputs as before. ``make eco-cases`` refused the moved
spare and the moved cell as before. ``make spare-list-eco`` found exactly the
trials' spares used, 1 and 16, and rejected each trial against the other's
layout. On S5 itself ``scripts/spare_list.py`` lists all 320 spares free.

Editing the comment of the spare settings rebuilt the top from synthesis,
and ``make sylhet_dof.finish`` gave the same ``3_place.def``,
``final.def``, ``final.gds`` and ``final.v`` (SHA-256), from which the
generator wrote the same two ECO files.

Not run
-------

The lvs of S6 was not run, and that of S7 failed on the tile: both need a
sign-off run of the tile in the build folder, which none of these runs
made. ``flow/lib/spares.tcl`` is unchanged: the
top's patterns match only registers, so the groups follow the plan with
the present code, and a change there would rerun the tile's placement.
Release 1.2's change was not rebuilt from the new groups, and no other
unit's groups were tried with a fix. The runs table has no rows for S4 to
S9 yet.
