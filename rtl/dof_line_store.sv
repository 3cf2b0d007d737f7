// Line store: nine line SRAMs, their read-data registers and the self-test
// channels beside them
module dof_line_store
  import dof_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  output logic         read_last,

  input  logic         channel_enable,
  input  logic         channel_clear,
  input  logic         test_read,
  input  logic         test_polarity,
  input  logic [2:0]   test_background,
  input  logic [8:0]   test_inject,
  input  logic [6:0]   readout_index,
  input  logic         readout_flip,
  input  logic         readout_mode,
  output logic [8:0]   report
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
  logic [47:0] sram_dout [9];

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

  // Read data at E3, beside the pins. A self-test read loads them too,
  // unless the SRAM's channel has failed, in its first failing clock as
  // well, so that they keep the failing word. The top two bits are read by
  // the self-test alone.
  logic [47:0] data_e3 [9];
  logic [8:0]  test_load;
  logic [8:0]  fail_now;
  logic [8:0]  fail_flag;

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      test_load[j] = test_read & !(fail_flag[j] | fail_now[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 9; j++) begin
      if (valid_e2 | test_load[j]) begin
        data_e3[j][WORD_BITS-1:0] <= sram_dout[j][WORD_BITS-1:0];
      end
      if (test_load[j]) begin
        data_e3[j][47:WORD_BITS] <= sram_dout[j][47:WORD_BITS];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      read_data[WORD_BITS*j +: WORD_BITS] = data_e3[j][WORD_BITS-1:0];
    end
  end

  // self-test channels
  dof_mbist_channel u_channel0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[0]),
    .read_word  (data_e3[0]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[0]),
    .fail_flag  (fail_flag[0]),
    .report     (report[0])
  );

  dof_mbist_channel u_channel1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[1]),
    .read_word  (data_e3[1]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[1]),
    .fail_flag  (fail_flag[1]),
    .report     (report[1])
  );

  dof_mbist_channel u_channel2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[2]),
    .read_word  (data_e3[2]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[2]),
    .fail_flag  (fail_flag[2]),
    .report     (report[2])
  );

  dof_mbist_channel u_channel3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[3]),
    .read_word  (data_e3[3]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[3]),
    .fail_flag  (fail_flag[3]),
    .report     (report[3])
  );

  dof_mbist_channel u_channel4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[4]),
    .read_word  (data_e3[4]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[4]),
    .fail_flag  (fail_flag[4]),
    .report     (report[4])
  );

  dof_mbist_channel u_channel5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[5]),
    .read_word  (data_e3[5]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[5]),
    .fail_flag  (fail_flag[5]),
    .report     (report[5])
  );

  dof_mbist_channel u_channel6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[6]),
    .read_word  (data_e3[6]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[6]),
    .fail_flag  (fail_flag[6]),
    .report     (report[6])
  );

  dof_mbist_channel u_channel7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[7]),
    .read_word  (data_e3[7]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[7]),
    .fail_flag  (fail_flag[7]),
    .report     (report[7])
  );

  dof_mbist_channel u_channel8 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_active (channel_enable),
    .clear      (channel_clear),
    .compare    (test_read),
    .polarity   (test_polarity),
    .background (test_background),
    .inject     (test_inject[8]),
    .read_word  (data_e3[8]),
    .index      (readout_index),
    .flip       (readout_flip),
    .readout_mode (readout_mode),
    .fail_now   (fail_now[8]),
    .fail_flag  (fail_flag[8]),
    .report     (report[8])
  );

endmodule
