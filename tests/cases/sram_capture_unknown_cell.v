// A cell that no Liberty file holds.
// expect: unknown cell sg13g2_buf_99
module top (clk, rst_n, scan_en, scan_mode, d_in, addr, q_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input d_in;
 input [7:0] addr;
 output q_out;

 wire hi;
 wire lo;
 wire [47:0] dout;
 wire men;
 wire n_only;
 wire n_mux;
 wire n_test;
 wire n_mixed;
 wire q_only;
 wire q_mux;
 wire q_test;
 wire q_mixed;
 wire q_other;

 sg13g2_tiehi \u_ram.tie_hi  (.L_HI(hi));
 sg13g2_tielo \u_ram.tie_lo  (.L_LO(lo));
 RM_IHPSG13_1P_256x48_c2_bm_bist \u_ram.u_macro  (.A_CLK(clk),
    .A_MEN(men),
    .A_WEN(lo),
    .A_REN(hi),
    .A_ADDR(addr),
    .A_DIN(48'h0),
    .A_DLY(hi),
    .A_DOUT(dout),
    .A_BM(48'hffffffffffff),
    .A_BIST_CLK(lo),
    .A_BIST_EN(lo),
    .A_BIST_MEN(lo),
    .A_BIST_WEN(lo),
    .A_BIST_REN(lo),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0));
 sg13g2_buf_99 b_only (.A(dout[0]), .X(n_only));
 sg13g2_sdfrbpq_1 \u_reg.only$_DFF_P_  (.Q(q_only), .CLK(clk), .RESET_B(rst_n), .SCD(q_other), .D(n_only), .SCE(scan_en));
 sg13g2_mux2_1 m_mux (.A0(dout[1]), .A1(q_other), .S(scan_en), .X(n_mux));
 sg13g2_sdfrbpq_1 \u_reg.mux[0]$_DFF_P_  (.Q(q_mux), .CLK(clk), .RESET_B(rst_n), .SCD(q_only), .D(n_mux), .SCE(scan_en));
 sg13g2_mux2_1 m_test (.A0(dout[2]), .A1(q_other), .S(scan_mode), .X(n_test));
 sg13g2_sdfrbpq_1 \u_reg.test$_DFF_P_  (.Q(q_test), .CLK(clk), .RESET_B(rst_n), .SCD(q_mux), .D(n_test), .SCE(scan_en));
 sg13g2_and2_1 a_mixed (.A(dout[3]), .B(q_only), .X(n_mixed));
 sg13g2_sdfrbpq_1 \u_reg.mixed$_DFF_P_  (.Q(q_mixed), .CLK(clk), .RESET_B(rst_n), .SCD(q_test), .D(n_mixed), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_reg.other$_DFF_P_  (.Q(q_other), .CLK(clk), .RESET_B(rst_n), .SCD(q_mixed), .D(d_in), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_reg.men$_DFF_P_  (.Q(men), .CLK(clk), .RESET_B(rst_n), .SCD(q_other), .D(d_in), .SCE(scan_en));
 sg13g2_buf_1 b_out (.A(men), .X(q_out));
endmodule
