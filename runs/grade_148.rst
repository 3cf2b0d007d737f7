The 148.5 MHz grade
===================

Release 1.4 runs ``clk`` at the 1080p60 pixel clock, 148.5 MHz (6.734 ns),
with release 1.3's function, ports, pins, outlines, register map and latency.
The port budgets keep their absolute figures (*Sylhet-DOF architecture*,
section The 148.5 MHz grade), so the pixel input leaves 6.734 - 4.8 - 0.22 =
1.714 ns inside the block, and every path of one core clock loses 0.676 ns.

Release 1.3 at 6.734 ns
-----------------------

Release 1.3's routed layouts of both levels (386e777, unchanged) were timed
again with the new period and nothing else changed: the sign-off's timing of
each level (F63 tile, F64 top, ``signoff run ... --only slack`` with the
period at 6.734 ns in the func SDCs) and flat timing in func at the slow
corner with every endpoint written out (X17, ``make slack-classes``, then
``scripts/slack_classes.py``).

=========  ==================  =================================================  ==========
Level      Setup at slow       Where it misses                                    Hold, fast
=========  ==================  =================================================  ==========
tile F63   -0.247 ns           sum_data ports, 30 of 96 endpoints (5.5 ns budget)  +0.087
           -0.126 ns           tap_blur to the E5 clock gate, 2 of 2,695           
top F64    -0.201 ns           window E4 to the E5 color gate of the output, 2
                               of 10,402 endpoints
=========  ==================  =================================================  ==========

Hold does not depend on the period and stays at release 1.3's figures.

Flat timing sees every path of both levels at once. Each class below is the
set of endpoints whose worst path starts and ends where the class says; a
tile's classes count all six copies. Near counts endpoints within 7 ns,
Below those under the +0.10 ns floor, Miss those under zero.

================================  =====  =====  ====  ======  =====  ==================================================================
Class                             Near   Below  Miss  Worst   Stage  Worst path
================================  =====  =====  ====  ======  =====  ==================================================================
prepass decision                  101    1      1     -0.202  E5     ``gen_row[2].position_e4[4][41]`` to ``u_output.g_color[5]`` gate
window band and rotation mux      3417   2      1     -0.086  E4     ``u_line_store.read_ring[0]`` to ``gen_row[3].position_e4[0][6]``
tile: final adder and sums        3144   12     6     -0.015  E10    ``final_bit[31].held.bit_e9`` to ``u_red.u_sum.sum_e10[25]``
tile: colors and clock gates      4422   12     0     +0.035  E6     ``center_e5[0]`` to ``tap[5].u_tap.u_color_gate_e6`` enable
ingest and line store             906    1      0     +0.040  --     ``u_ingest.next_column[4]`` to ``u_ingest.sram_addr[6]``
divide                            712    4      0     +0.042  E13    ``u_reduce.total_weight_e12[8]`` to ``remainder_e13[0][11]``
tile: Booth and carry-save tree   3378   30     0     +0.074  E8     ``tap[0].u_tap.weight_e7[8]`` to ``early_bit[69].held.bit_e8``
reduction                         418    1      0     +0.085  E12    ``u_reduce.sum_e11[1][2]`` to ``u_reduce.total_e12[1][27]``
stream input                      44     0      0     +0.167  E0     ``s_axis_tdata[36]`` to ``u_ingest.data_e0[36]``
SRAM read                         402    0      0     +0.421  E3     SRAM 4 ``A_DOUT[9]`` to ``u_line_store.data_e3[4][9]``
stream ready                      1      0      0     +0.455  --     ``u_ingest.s_axis_tready`` to the pin
tile: sums out to reduction       192    0      0     +0.462  E11    ``u_tile5`` ``sum_e10[3]`` to ``u_reduce.weight_sum_e11[5]``
output stage                      958    0      0     +0.495  E17    ``u_output.m_axis_tlast`` to the pin
center path                       698    0      0     +0.529  E9     ``u_center.area_e8[5]`` to ``u_center.high_e9[0][15]``
tile: weights                     1152   0      0     +0.639  E7     ``coverage_e6[0]`` to ``tap[0].u_tap.weight_e7[8]``
band into tile                    1758   0      0     +1.028  E5     window E4 to the tiles' E5 registers
SRAM inputs                       504    0      0     +1.301  --     ``u_ingest.sram_din[29]`` to SRAM 5 ``A_DIN[29]``
tile: other                       2268   0      0     +2.471  E6     ``center_e5[0]`` to ``effective_radius_e6[2]``
reset                             346    0      0     +2.858  --     ``u_core_reset.stage2`` to ``u_output.blur_e[10]`` (recovery)
APB and crossings                 149    0      0     +3.563  --     ``settings_held`` to ``status_word[22]`` (6.734 ns bound)
================================  =====  =====  ====  ======  =====  ==================================================================

The tiles' port budgets at every position (X17, top's share against each
budget, worst of the six tiles): center_data 3.159 of 4.5 ns, tap_data 2.678
and tap_valid 2.012 of 4.0, rst_n 1.959 of 5.2, tap_blur 4.247 of 5.2 and
sum_data 4.026 of 5.5. The top holds every budget. The tile misses two of
them from its own side, because the shares were drawn at 7.41 ns.

The plan
--------

Most of the design already fits the shorter period: release 1.3's layouts
were closed at 7.41 ns with 0.4 ns to spare, and synthesis and repair never
saw the new period. Five classes fall short, and each has a cause that the
layouts alone do not mend.

================================  ====================================================  ===============  ==========================
Class                             Cause and fix                                         Expected gain    Cost
================================  ====================================================  ===============  ==========================
tile budgets (tap_blur,           The split of 6.734 ns between the top and the tile     tile +0.40 and   none; the top's flow
sum_data)                         was drawn at 7.41 ns. The top needs 4.25 and 4.03 ns,  +0.70 ns on the  holds both paths to 4.1 ns
                                  the tile 1.66 and 1.48 ns. Both budgets become 4.8     ports; top room  (0.7 ns below the budget)
                                  ns, which leaves the top 0.55 and 0.77 ns of room.     0.55, 0.77 ns
prepass decision into the output  The prepass decision at E4 gates the clock of the     the path ends    30 flops load on blurred
color delay                       output's E5 color rank. A clock gate's clock pin sits  at the blur_e    beats too, under 0.1 mW
                                  ahead of its registers' tree, and the window rows'     flops; about
                                  gated clocks are late, so the path loses 1.47 ns of    1.5 ns
                                  skew. The E5 rank loads every valid beat instead
                                  (ranks E6 on still load passed beats only), so the
                                  decision reaches no clock gate. Outputs are unchanged:
                                  rank E6 takes rank E5 only for passed beats.
rotation mux (E3 to E4)           Each row's SRAM select is decoded at E3 from the 4-bit about 0.3 ns    81 flops with reset, less
                                  ring and an 8-bit compare of the read position, and                   12 removed (read_x,
                                  then drives 46 mux bits. The select is decoded a                      read_ring); about
                                  stage earlier from the E2 ring and position and held                  4,000 um2, 0.3 mW
                                  at E3 per row, so the path into E4 is the mux alone.
tile final adder, carry-save      One stage of logic sized by synthesis and repair for   to +0.1 ns or    a few hundred resized
tree, color gate enables; divide, 7.41 ns. Synthesis, placement and repair now run at    more             cells; 1 to 2 mW
ingest address, reduction         6.734 ns. If a path stays under +0.10 ns after the
                                  first layout at the new period, its logic moves
                                  between stages (the divide's first subtract, the
                                  ingest's next address).
stream input, SRAM read, output,  No change. The capture flops stay beside the pins      --               --
reset, crossings                  and the read-data flops at the SRAM pins.
================================  ====================================================  ===============  ==========================

Power follows the clock. Release 1.3 drew 193.86 mW at 7.41 ns (F54), and
its dynamic part grows with the clock rate, so about 213 mW is expected at
6.734 ns before the fixes, and 214 to 216 mW after them, within the 219.6 mW
goal. The latency stays 18 clocks and no port, pin or register changes name.

The review
----------

The plan and the planned RTL were read against the specification before
the RTL was committed, and the findings are rows R25 to R34 of the review
table: the line store proof's harness broken by the renamed ports, the
reset minimum in clock periods, stale documents, the power goal's small
room, the blur decision's flow margin, a wrong figure (the tile needs 1.66
ns from ``tap_blur``, corrected above), the stream input as the thinnest
path left, new mutant sites, the tile's reset split and the benches'
default period. The reading also proved the planned line store and window,
and the planned output stage, equal to release 1.3's at their outputs.

Result
------

Both levels were laid out again at 6.734 ns (tile T12 and T13, top R19 to
R21). The tile's budgets and the two RTL changes closed every class on the
first layouts (F67, F68, X18). The tile's first hold figure, +0.080 ns on
``tap_data`` into ``taps_e5``, sat on the floor, so its repair margins became
0.13 ns for hold and 0.20 ns for setup (T13). The SRAM column was then drawn
again for the route margin (section Route margin below), which gave R21.

==========================  ==============  ==============  ==============  =========
Figure                      Release 1.3     1.3 at 6.734    Release 1.4     Runs
                            (7.41 ns)       ns
==========================  ==============  ==============  ==============  =========
tile setup at slow          +0.429          -0.247          +0.224          F63, F75
tile hold at fast           +0.087          +0.087          +0.113          F63, F75
top setup at slow           +0.475          -0.201          +0.260          F64, F77
top hold at fast            +0.117          +0.117          +0.098          F64, F77
flat, worst of all          +0.590          -0.202          +0.261          X17, X19
least tile budget room      0.953           0.953           1.037           X14, X17, X19
power (mW)                  193.86          213.20          214.77          F54, F66, F77
tile power, own bench       17.04           18.74           18.89           F51, F65, F75
tile power, workload        7.91            8.70            8.81            P1, P2
static drop, top + tile     0.498%          --              0.570%          F54, F51, F77, F75
==========================  ==============  ==============  ==============  =========

The worst setup path of the top is the stream input, ``s_axis_tdata[30]``
into ``u_ingest.data_e0[30]`` (+0.260 ns), and its worst hold the write data
into ``u_sram8`` at fast (+0.098 ns). The tile's worst setup is ``tap_blur``
into its E5 clock gate (+0.224 ns). Every mode and corner passes at both
levels.

Setup slack by class on the released layouts (X19, ``make slack-classes``):

================================  =====  ======  =====  ==================================================
Class                             Miss   Worst   Stage  Worst path
================================  =====  ======  =====  ==================================================
stream input                      0      +0.261  E0     ``s_axis_tdata[30]`` to ``u_ingest.data_e0[30]``
SRAM read                         0      +0.335  E3     SRAM 4 ``A_DOUT[0]`` to ``data_e3[4][0]``
ingest and line store             0      +0.367  --     ``u_ingest.user_e0[0]`` to ``sram_din[41]``
divide                            0      +0.418  E14    ``weight_e13[13]`` to ``remainder_e14[0][12]``
tile: colors and clock gates      0      +0.430  E6     ``center_e5[2]`` to a color gate's enable
window band and rotation mux      0      +0.451  E4     ``data_e3[3][11]`` to ``gen_row[6].position_e4``
tile: Booth and carry-save tree   0      +0.455  E8     ``weight_e7[1]`` to ``early_bit``
reduction                         0      +0.551  E12    ``carry_e11[1][1]`` to ``total_e12[1][27]``
center path                       0      +0.555  E9     ``area_e8[1]`` to ``high_e9[2][15]``
stream ready                      0      +0.571  --     ``s_axis_tready`` to the pin
tile: final adder and sums        0      +0.577  E10    ``final_bit[5]`` to ``sum_e10``
output stage                      0      +0.590  E17    ``m_axis_tlast`` to the pin
tile: weights                     0      +1.152  E7     ``coverage_e6[1]`` to ``weight_e7``
prepass decision                  0      +1.191  E5     window E4 to ``u_tile5`` E5 gate
tile: sums out to reduction       0      +1.336  E11    ``sum_e10[4]`` to ``u_reduce.sum_e11``
band into tile                    0      +1.519  E5     window E4 to ``u_tile5/valid_e5``
SRAM inputs                       0      +2.793  --     ``sram_din[37]`` to SRAM 2 ``A_DIN``
reset                             0      +3.295  --     ``u_core_reset.stage2`` to ``valid_e[11]`` (recovery)
APB and crossings                 0      +3.792  --     ``settings_held`` to ``status_word[22]``
================================  =====  ======  =====  ==================================================

The stream input limits the grade: its 1.714 ns inside the block hold a
hold delay cell of about 0.6 ns at slow, because the input's early budget
is 0 ns at the mean clock arrival. It is the one class left under +0.3 ns.

Every tile budget holds at every position in every mode (X19). The least
room on the late side is 1.037 ns on ``tap_data`` (``u_tile1`` in capture),
1.070 ns on ``center_data``, 1.179 ns on ``tap_blur`` and 1.218 ns on
``sum_data``; ``rst_n`` keeps 2.981 ns. Flat timing agrees with the
sign-off's reported register paths within 0.05 ns.

Power by unit (``make power-breakdown``; release 1.3 at 6.734 ns with
``--top-alone``, whose top run counts no tile):

==============================  ============  ============  ============
Unit (mW)                       1.3, 7.41 ns  1.3, 6.734    1.4, 6.734
==============================  ============  ============  ============
six tiles (own bench)           102.25        112.47        113.36
top clock buffers at the tiles  0.21          0.23          0.19
nine SRAMs (line store)         56.69         62.35         62.18
window band                     23.14         25.45         26.61
ingest                          2.70          2.97          2.69
prepass                         0.03          0.03          0.06
center, reduction, divide       6.18          6.79          6.80
output                          1.83          2.01          1.97
APB                             0.70          0.75          0.74
rest                            0.14          0.16          0.17
total                           193.86        213.20        214.77
==============================  ============  ============  ============

==================  ============  ============  ============
Top's own (mW)      1.3, 7.41 ns  1.3, 6.734    1.4, 6.734
==================  ============  ============  ============
clock network       22.96         25.23         25.65
register internal   11.10         12.21         11.96
combinational       7.75          8.53          9.02
SRAM                49.79         54.76         54.76
total               91.62         100.74        101.41
==================  ============  ============  ============

Runs F54 and F51, F66 and F65, F77 and F75. The window band, which now
holds the 81 select registers, grew by 1.16 mW, and one tile by 0.15 mW
with its larger hold margin. X17 gives the budget room of func at slow
only. Each tile counts at its own bench's power, as
the sign-off takes it; at the workload's activity a tile draws 8.81 mW
(``u_tile4``, the busiest, P2), and the top would read 214.77 - 6 x (18.89 -
8.81) = 154.3 mW (*Sylhet-DOF testbench*, section Tile power at the
workload's activity).

Route margin
~~~~~~~~~~~~

Runs G38 to G43 (run record *Route margin of the top*) found the overflow
beside the middle channel made by the rotation mux's 414 read-data nets,
and widened that channel to 338 um with the outer ones at 80 um. On the
released netlist (R21, G44) the global route keeps 17 tracks of overflow
at 5% less capacity and 25 at 10%, where release 1.3 kept 22 and 123
(G37); with release 1.3's netlist the same floorplan kept 10 and 8 (G41).
No overflow at 5% is not reached.

Metal-only trial
~~~~~~~~~~~~~~~~

The output trial (``make eco-output-trial``, E12) takes 17 spares, metal
only, on R21: its new logic has +0.750 ns of setup and +0.457 ns of hold,
the base layers of both GDS are equal, and the sign-off's slack, frozen
and rtl checks pass (F74: +0.260 ns setup, +0.098 ns hold, in func, shift
and capture, the base's own paths). The STATUS trial (``make eco-trial``,
E13) takes one spare, metal only, and passes drc, lvs, rtl and frozen
(F78); ``make eco-cases`` refuses both changes that move a cell.
