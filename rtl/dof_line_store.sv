// Line store: nine line SRAMs and their read-data registers
module dof_line_store
  import dof_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [8:0]   sram_men,
  input  logic [8:0]   sram_wen,
  input  logic [71:0]  sram_addr,
  input  logic [47:0]  sram_din,

  input  logic         beat_valid,
  input  logic [7:0]   beat_x,
  input  logic [3:0]   beat_ring,
  input  logic         beat_emit,
  input  logic         beat_first_frame,
  input  logic         beat_first_stripe,
  input  logic         beat_last,

  output logic [7:0]   select_x,
  output logic [3:0]   select_ring,
  output logic [413:0] read_data,
  output logic         read_valid,
  output logic         read_emit,
  output logic         read_first_frame,
  output logic         read_first_stripe,
  output logic         read_last
);

  // beat control at E2
  logic       valid_e2;
  logic [7:0] x_e2;
  logic [3:0] ring_e2;
  logic       emit_e2;
  logic       first_frame_e2;
  logic       first_stripe_e2;
  logic       last_e2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e2 <= 1'b0;
      x_e2 <= 8'd0;
      ring_e2 <= 4'd0;
      emit_e2 <= 1'b0;
      first_frame_e2 <= 1'b0;
      first_stripe_e2 <= 1'b0;
      last_e2 <= 1'b0;
    end else begin
      valid_e2 <= beat_valid;
      x_e2 <= beat_x;
      ring_e2 <= beat_ring;
      emit_e2 <= beat_emit;
      first_frame_e2 <= beat_first_frame;
      first_stripe_e2 <= beat_first_stripe;
      last_e2 <= beat_last;
    end
  end

  // The window decodes its rotation from the beat's position and ring at E2.
  assign select_x = x_e2;
  assign select_ring = ring_e2;

  // beat control at E3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_emit <= 1'b0;
      read_first_frame <= 1'b0;
      read_first_stripe <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= valid_e2;
      read_emit <= emit_e2;
      read_first_frame <= first_frame_e2;
      read_first_stripe <= first_stripe_e2;
      read_last <= last_e2;
    end
  end

  // SRAMs
  // The top two bits of every word are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] sram_dout [9];
  /* verilator lint_on UNUSEDSIGNAL */

  // Every access reads, so the written SRAM returns the incoming word
  // (write-through).
  dof_sram u_sram0 (
    .clk  (clk),
    .men  (sram_men[0]),
    .wen  (sram_wen[0]),
    .ren  (1'b1),
    .addr (sram_addr[7:0]),
    .din  (sram_din),
    .dout (sram_dout[0])
  );

  dof_sram u_sram1 (
    .clk  (clk),
    .men  (sram_men[1]),
    .wen  (sram_wen[1]),
    .ren  (1'b1),
    .addr (sram_addr[15:8]),
    .din  (sram_din),
    .dout (sram_dout[1])
  );

  dof_sram u_sram2 (
    .clk  (clk),
    .men  (sram_men[2]),
    .wen  (sram_wen[2]),
    .ren  (1'b1),
    .addr (sram_addr[23:16]),
    .din  (sram_din),
    .dout (sram_dout[2])
  );

  dof_sram u_sram3 (
    .clk  (clk),
    .men  (sram_men[3]),
    .wen  (sram_wen[3]),
    .ren  (1'b1),
    .addr (sram_addr[31:24]),
    .din  (sram_din),
    .dout (sram_dout[3])
  );

  dof_sram u_sram4 (
    .clk  (clk),
    .men  (sram_men[4]),
    .wen  (sram_wen[4]),
    .ren  (1'b1),
    .addr (sram_addr[39:32]),
    .din  (sram_din),
    .dout (sram_dout[4])
  );

  dof_sram u_sram5 (
    .clk  (clk),
    .men  (sram_men[5]),
    .wen  (sram_wen[5]),
    .ren  (1'b1),
    .addr (sram_addr[47:40]),
    .din  (sram_din),
    .dout (sram_dout[5])
  );

  dof_sram u_sram6 (
    .clk  (clk),
    .men  (sram_men[6]),
    .wen  (sram_wen[6]),
    .ren  (1'b1),
    .addr (sram_addr[55:48]),
    .din  (sram_din),
    .dout (sram_dout[6])
  );

  dof_sram u_sram7 (
    .clk  (clk),
    .men  (sram_men[7]),
    .wen  (sram_wen[7]),
    .ren  (1'b1),
    .addr (sram_addr[63:56]),
    .din  (sram_din),
    .dout (sram_dout[7])
  );

  dof_sram u_sram8 (
    .clk  (clk),
    .men  (sram_men[8]),
    .wen  (sram_wen[8]),
    .ren  (1'b1),
    .addr (sram_addr[71:64]),
    .din  (sram_din),
    .dout (sram_dout[8])
  );

  // read data at E3, beside the pins
  logic [WORD_BITS-1:0] data_e3 [9];

  always_ff @(posedge clk) begin
    if (valid_e2) begin
      for (int j = 0; j < 9; j++) begin
        data_e3[j] <= sram_dout[j][WORD_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      read_data[WORD_BITS*j +: WORD_BITS] = data_e3[j];
    end
  end

endmodule
