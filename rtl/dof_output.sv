// Output: control and center-color delay from E5 to E16, output mux, legal range and register at
// E17, pass counter. A blurred beat leaves with (q + 1) >> 1 of each quotient, and a passed beat
// with its own center color, which is delayed alongside. Each channel of a valid beat is then held
// to 4..1019. The pass counter counts passed output beats, and the first output of a frame copies
// the count of the frame before into pass_count and restarts it.
module dof_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        window_valid,
  input  logic        window_first_frame,
  input  logic        window_first_stripe,
  input  logic        window_last,
  input  logic        blur,
  input  logic [45:0] center_word,
  input  logic [10:0] quotient_r,
  input  logic [10:0] quotient_g,
  input  logic [10:0] quotient_b,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  output logic [29:0] m_axis_tdata,
  output logic [21:0] pass_count
);

  // Bit k of each control vector is loaded at edge Ek.
  logic [16:5] valid_e;
  logic [16:5] first_frame_e;
  logic [16:5] first_stripe_e;
  logic [16:5] last_e;
  logic [16:5] blur_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e <= '0;
      first_frame_e <= '0;
      first_stripe_e <= '0;
      last_e <= '0;
      blur_e <= '0;
    end else begin
      valid_e <= {valid_e[15:5], window_valid};
      first_frame_e <= {first_frame_e[15:5], window_first_frame};
      first_stripe_e <= {first_stripe_e[15:5], window_first_stripe};
      last_e <= {last_e[15:5], window_last};
      blur_e <= {blur_e[15:5], blur};
    end
  end

  // center color of passed beats
  // Each rank from E6 loads only for a valid beat that is passed, because a blurred beat takes its
  // color from the quotients and the color of an empty beat is never used. The E5 rank loads every
  // valid beat, so that the prepass decision at E4 reaches no clock gate.
  logic [16:5] pass_e;
  logic [29:0] color_e [16:4];

  assign pass_e = valid_e & ~blur_e;
  assign color_e[4] = center_word[29:0];

  for (genvar k = 5; k <= 16; k++) begin : g_color
    logic        gclk;
    logic [29:0] color;

    dof_clock_gate u_gate (
      .clk     (clk),
      .enable  (k == 5 ? window_valid : pass_e[k-1]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      color <= color_e[k-1];
    end

    assign color_e[k] = color;
  end

  // rounding, half up
  logic [29:0] blurred_color;

  assign blurred_color[9:0] = quotient_r[10:1] + 10'(quotient_r[0]);
  assign blurred_color[19:10] = quotient_g[10:1] + 10'(quotient_g[0]);
  assign blurred_color[29:20] = quotient_b[10:1] + 10'(quotient_b[0]);

  // legal video range
  // Codes 0 to 3 and 1020 to 1023 mark timing references on the chip's serial video output, so a
  // channel under 4 leaves as 4 and one over 1019 as 1019.
  function automatic logic [29:0] legal_range(input logic [29:0] color);
    for (int channel = 0; channel < 3; channel++) begin
      if (color[10*channel+2 +: 8] == 8'h00) begin
        legal_range[10*channel +: 10] = 10'd4;
      end else if (color[10*channel+2 +: 8] == 8'hff) begin
        legal_range[10*channel +: 10] = 10'd1019;
      end else begin
        legal_range[10*channel +: 10] = color[10*channel +: 10];
      end
    end
  endfunction

  // E17 output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'b00;
      m_axis_tdata <= '0;
    end else begin
      m_axis_tvalid <= valid_e[16];
      m_axis_tlast <= valid_e[16] & last_e[16];
      m_axis_tuser <= {2{valid_e[16]}} & {first_stripe_e[16], first_frame_e[16]};
      if (!valid_e[16]) begin
        m_axis_tdata <= '0;
      end else if (blur_e[16]) begin
        m_axis_tdata <= legal_range(blurred_color);
      end else begin
        m_axis_tdata <= legal_range(color_e[16]);
      end
    end
  end

  // pass counter
  logic [21:0] pass_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_counter <= '0;
      pass_count <= '0;
    end else if (valid_e[16] & first_frame_e[16]) begin
      pass_count <= pass_counter;
      pass_counter <= 22'(pass_e[16]);
    end else if (pass_e[16]) begin
      pass_counter <= pass_counter + 1'b1;
    end
  end

  // depth and radius of the center word are not used here
  logic unused_center_fields;

  assign unused_center_fields = ^center_word[45:30];

endmodule
