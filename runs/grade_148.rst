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
