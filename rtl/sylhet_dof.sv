// Sylhet-DOF defocus engine, top level
module sylhet_dof
  import dof_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [39:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  output logic        s_axis_tready,

  output logic [29:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  // chains 12 to 19 are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  dof_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  dof_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // settings and status crossing
  logic        settings_request;
  logic [19:0] settings_send_word;
  logic        settings_ack;
  logic        settings_held;
  logic [18:0] settings_word;
  logic        clear_error;
  logic        core_alive;
  logic        status_request;
  logic [23:0] status_word;
  logic        status_ack;
  logic        stream_error_set;
  logic [21:0] pass_count;

  // self-test crossing
  logic        mbist_request;
  logic        mbist_done;
  logic [2:0]  control_backgrounds;
  logic        inject_enable;
  logic [3:0]  inject_sram;
  logic [2:0]  inject_element;
  logic [2:0]  inject_background;
  logic [5:0]  inject_bit;
  logic [7:0]  inject_first;
  logic [7:0]  inject_last;
  logic [8:0]  result_fail;
  logic [7:0]  result_address;
  logic [2:0]  result_element;
  logic [2:0]  result_background;
  logic [3:0]  result_sram;
  logic [47:0] result_syndrome;
  logic [47:0] result_word;

  dof_apb u_apb (
    .pclk                (pclk),
    .presetn             (apb_rst_n),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .settings_request    (settings_request),
    .settings_send_word  (settings_send_word),
    .settings_ack        (settings_ack),
    .status_request      (status_request),
    .status_word         (status_word),
    .status_ack          (status_ack),
    .core_alive          (core_alive),
    .mbist_request       (mbist_request),
    .mbist_done          (mbist_done),
    .control_backgrounds (control_backgrounds),
    .inject_enable       (inject_enable),
    .inject_sram         (inject_sram),
    .inject_element      (inject_element),
    .inject_background   (inject_background),
    .inject_bit          (inject_bit),
    .inject_first        (inject_first),
    .inject_last         (inject_last),
    .result_fail         (result_fail),
    .result_address      (result_address),
    .result_element      (result_element),
    .result_background   (result_background),
    .result_sram         (result_sram),
    .result_syndrome     (result_syndrome),
    .result_word         (result_word)
  );

  dof_settings_rx u_settings_rx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .settings_request   (settings_request),
    .settings_send_word (settings_send_word),
    .settings_ack       (settings_ack),
    .settings_held      (settings_held),
    .settings_word      (settings_word),
    .clear_error        (clear_error),
    .core_alive         (core_alive)
  );

  dof_status_tx u_status_tx (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stream_error_set (stream_error_set),
    .clear_error      (clear_error),
    .settings_held    (settings_held),
    .pass_count       (pass_count),
    .status_request   (status_request),
    .status_word      (status_word),
    .status_ack       (status_ack)
  );

  // self-test controller
  logic        test_hold;
  logic        test_op;
  logic        test_write;
  logic [7:0]  test_address;
  logic [47:0] test_data;
  logic        channel_enable;
  logic        channel_clear;
  logic        test_read;
  logic        test_polarity;
  logic [2:0]  test_background;
  logic [8:0]  test_inject;
  logic [6:0]  readout_index;
  logic        readout_flip;
  logic        readout_mode;
  logic [8:0]  report;

  dof_mbist u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .mbist_request       (mbist_request),
    .mbist_done          (mbist_done),
    .control_backgrounds (control_backgrounds),
    .inject_enable       (inject_enable),
    .inject_sram         (inject_sram),
    .inject_element      (inject_element),
    .inject_background   (inject_background),
    .inject_bit          (inject_bit),
    .inject_first        (inject_first),
    .inject_last         (inject_last),
    .result_fail         (result_fail),
    .result_address      (result_address),
    .result_element      (result_element),
    .result_background   (result_background),
    .result_sram         (result_sram),
    .result_syndrome     (result_syndrome),
    .result_word         (result_word),
    .test_hold           (test_hold),
    .test_op             (test_op),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_data           (test_data),
    .channel_enable      (channel_enable),
    .channel_clear       (channel_clear),
    .test_read           (test_read),
    .test_polarity       (test_polarity),
    .test_background     (test_background),
    .test_inject         (test_inject),
    .readout_index       (readout_index),
    .readout_flip        (readout_flip),
    .readout_mode        (readout_mode),
    .report              (report)
  );

  // ingest, E0 and E1
  logic        beat_valid;
  logic [7:0]  beat_x;
  logic [3:0]  beat_ring;
  logic        beat_emit;
  logic        beat_first_frame;
  logic        beat_first_stripe;
  logic        beat_last;
  logic [8:0]  sram_men;
  logic [8:0]  sram_wen;
  logic [71:0] sram_addr;
  logic [47:0] sram_din;

  dof_ingest u_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .settings_held     (settings_held),
    .settings_word     (settings_word),
    .test_hold         (test_hold),
    .test_op           (test_op),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_data         (test_data),
    .stream_error_set  (stream_error_set),
    .beat_valid        (beat_valid),
    .beat_x            (beat_x),
    .beat_ring         (beat_ring),
    .beat_emit         (beat_emit),
    .beat_first_frame  (beat_first_frame),
    .beat_first_stripe (beat_first_stripe),
    .beat_last         (beat_last),
    .sram_men          (sram_men),
    .sram_wen          (sram_wen),
    .sram_addr         (sram_addr),
    .sram_din          (sram_din)
  );

  // line store, E2 and E3
  logic [7:0]             select_x;
  logic [3:0]             select_ring;
  logic [9*WORD_BITS-1:0] read_data;
  logic                   read_valid;
  logic                   read_emit;
  logic                   read_first_frame;
  logic                   read_first_stripe;
  logic                   read_last;

  dof_line_store u_line_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sram_men          (sram_men),
    .sram_wen          (sram_wen),
    .sram_addr         (sram_addr),
    .sram_din          (sram_din),
    .beat_valid        (beat_valid),
    .beat_x            (beat_x),
    .beat_ring         (beat_ring),
    .beat_emit         (beat_emit),
    .beat_first_frame  (beat_first_frame),
    .beat_first_stripe (beat_first_stripe),
    .beat_last         (beat_last),
    .select_x          (select_x),
    .select_ring       (select_ring),
    .read_data         (read_data),
    .read_valid        (read_valid),
    .read_emit         (read_emit),
    .read_first_frame  (read_first_frame),
    .read_first_stripe (read_first_stripe),
    .read_last         (read_last),
    .channel_enable    (channel_enable),
    .channel_clear     (channel_clear),
    .test_read         (test_read),
    .test_polarity     (test_polarity),
    .test_background   (test_background),
    .test_inject       (test_inject),
    .readout_index     (readout_index),
    .readout_flip      (readout_flip),
    .readout_mode      (readout_mode),
    .report            (report)
  );

  // window, E4
  logic [NUM_TAPS*WORD_BITS-1:0] tap_words;
  logic [WORD_BITS-1:0]          center_word;
  logic                          window_valid;
  logic                          window_first_frame;
  logic                          window_first_stripe;
  logic                          window_last;

  dof_window u_window (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .select_x            (select_x),
    .select_ring         (select_ring),
    .read_data           (read_data),
    .read_valid          (read_valid),
    .read_emit           (read_emit),
    .read_first_frame    (read_first_frame),
    .read_first_stripe   (read_first_stripe),
    .read_last           (read_last),
    .tap_words           (tap_words),
    .center_word         (center_word),
    .window_valid        (window_valid),
    .window_first_frame  (window_first_frame),
    .window_first_stripe (window_first_stripe),
    .window_last         (window_last)
  );

  // prepass
  logic blur;

  dof_prepass u_prepass (
    .tap_words (tap_words),
    .blur      (blur)
  );

  // tiles, E5 to E10
  localparam int TILE_TAP_BITS = TAPS_PER_TILE * WORD_BITS;

  logic [NUM_TILES*SUM_BITS-1:0] tile_sums;
  logic [15:0]                   center_data;

  assign center_data = {center_word[45:40], center_word[39:30]};

  dof_tile u_tile0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_valid   (window_valid),
    .tap_blur    (blur),
    .tap_data    (tap_words[0*TILE_TAP_BITS +: TILE_TAP_BITS]),
    .center_data (center_data),
    .tile_index  (3'd0),
    .sum_data    (tile_sums[0*SUM_BITS +: SUM_BITS]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  dof_tile u_tile1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_valid   (window_valid),
    .tap_blur    (blur),
    .tap_data    (tap_words[1*TILE_TAP_BITS +: TILE_TAP_BITS]),
    .center_data (center_data),
    .tile_index  (3'd1),
    .sum_data    (tile_sums[1*SUM_BITS +: SUM_BITS]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  dof_tile u_tile2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_valid   (window_valid),
    .tap_blur    (blur),
    .tap_data    (tap_words[2*TILE_TAP_BITS +: TILE_TAP_BITS]),
    .center_data (center_data),
    .tile_index  (3'd2),
    .sum_data    (tile_sums[2*SUM_BITS +: SUM_BITS]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  dof_tile u_tile3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_valid   (window_valid),
    .tap_blur    (blur),
    .tap_data    (tap_words[3*TILE_TAP_BITS +: TILE_TAP_BITS]),
    .center_data (center_data),
    .tile_index  (3'd3),
    .sum_data    (tile_sums[3*SUM_BITS +: SUM_BITS]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  dof_tile u_tile4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_valid   (window_valid),
    .tap_blur    (blur),
    .tap_data    (tap_words[4*TILE_TAP_BITS +: TILE_TAP_BITS]),
    .center_data (center_data),
    .tile_index  (3'd4),
    .sum_data    (tile_sums[4*SUM_BITS +: SUM_BITS]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  dof_tile u_tile5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_valid   (window_valid),
    .tap_blur    (blur),
    .tap_data    (tap_words[5*TILE_TAP_BITS +: TILE_TAP_BITS]),
    .center_data (center_data),
    .tile_index  (3'd5),
    .sum_data    (tile_sums[5*SUM_BITS +: SUM_BITS]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  // center term, E5 to E10
  logic [68:0] center_product;
  logic [12:0] center_weight;
  logic        center_valid;

  dof_center u_center (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .center_word    (center_word),
    .window_valid   (window_valid),
    .blur           (blur),
    .center_product (center_product),
    .center_weight  (center_weight),
    .center_valid   (center_valid)
  );

  // reduction, E11 and E12
  logic [28:0] total_r;
  logic [28:0] total_g;
  logic [28:0] total_b;
  logic [18:0] total_weight;
  logic        total_valid;

  dof_reduce u_reduce (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_sums      (tile_sums),
    .center_product (center_product),
    .center_weight  (center_weight),
    .center_valid   (center_valid),
    .total_r        (total_r),
    .total_g        (total_g),
    .total_b        (total_b),
    .total_weight   (total_weight),
    .total_valid    (total_valid)
  );

  // divide, E13 to E16
  logic [10:0] quotient_r;
  logic [10:0] quotient_g;
  logic [10:0] quotient_b;

  dof_divide u_divide (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .total_r      (total_r),
    .total_g      (total_g),
    .total_b      (total_b),
    .total_weight (total_weight),
    .total_valid  (total_valid),
    .quotient_r   (quotient_r),
    .quotient_g   (quotient_g),
    .quotient_b   (quotient_b)
  );

  // output, E17
  dof_output u_output (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .window_valid        (window_valid),
    .window_first_frame  (window_first_frame),
    .window_first_stripe (window_first_stripe),
    .window_last         (window_last),
    .blur                (blur),
    .center_word         (center_word),
    .quotient_r          (quotient_r),
    .quotient_g          (quotient_g),
    .quotient_b          (quotient_b),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .pass_count          (pass_count)
  );

  // own chains, tied low until stitching
  assign scan_out[19:12] = '0;

endmodule
