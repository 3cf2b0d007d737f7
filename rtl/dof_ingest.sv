// Pixel ingest. Beats are captured at the west edge (E0), and at E1 each
// beat gets its radius, its place in the stripe and the access of every line
// SRAM. The position tracker checks line lengths and user bits, drops
// malformed beats and hunts for the next stripe start after an error. The
// active settings are loaded on every frame start taken into the stream.
// While the memory self-test holds the stream, ready is low, beats are
// dropped and the SRAM registers take the controller's operations.
module dof_ingest
  import dof_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [39:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic         s_axis_tready,

  input  logic         settings_held,
  input  logic [18:0]  settings_word,

  input  logic         test_hold,
  input  logic         test_op,
  input  logic         test_write,
  input  logic [7:0]   test_address,
  input  logic [47:0]  test_data,

  output logic         stream_error_set,
  output logic         beat_valid,
  output logic [7:0]   beat_x,
  output logic [3:0]   beat_ring,
  output logic         beat_emit,
  output logic         beat_first_frame,
  output logic         beat_first_stripe,
  output logic         beat_last,

  output logic [8:0]   sram_men,
  output logic [8:0]   sram_wen,
  output logic [71:0]  sram_addr,
  output logic [47:0]  sram_din
);

  localparam int LAST_COLUMN = LINE_PIXELS - 1;
  localparam int FIRST_OUTPUT_COLUMN = 4;
  localparam int LAST_OUTPUT_COLUMN = LINE_PIXELS - 5;
  localparam int FIRST_OUTPUT_LINE = 8;

  typedef enum logic [1:0] {
    WAIT_FRAME,
    HUNT,
    RUN
  } sync_state_t;

  // Address offsets of an SRAM by its age: the newest column of the row it
  // serves, and for the read-ahead at a line end the next row's newest
  // column of the next line. The read-ahead offset is w + 8, which equals
  // w - 248 modulo 256.
  function automatic logic [7:0] row_offset(input int age);
    return 8'(ROW_HALF_WIDTH[8 - age]);
  endfunction

  function automatic int next_row_width(input int age);
    if (age >= 1 && age <= 7) begin
      return ROW_HALF_WIDTH[7 - age];
    end
    return 0;
  endfunction

  function automatic logic [7:0] ahead_offset(input int age);
    return 8'(next_row_width(age) + 256 - LINE_PIXELS);
  endfunction

  // input capture and ready
  logic [39:0] data_e0;
  logic        valid_e0;
  logic        last_e0;
  logic [1:0]  user_e0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      valid_e0 <= 1'b0;
      last_e0 <= 1'b0;
      user_e0 <= 2'b00;
    end else begin
      s_axis_tready <= settings_held & !test_hold;
      valid_e0 <= s_axis_tvalid & s_axis_tready;
      last_e0 <= s_axis_tlast;
      user_e0 <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    data_e0 <= s_axis_tdata;
  end

  // radius
  logic [18:0] active_settings;
  logic [18:0] beat_settings;
  logic [9:0]  focus;
  logic [7:0]  aperture;
  logic        bypass;
  logic [9:0]  depth;
  logic [9:0]  depth_distance;
  logic [17:0] blur_product;
  logic [9:0]  blur_radius;
  logic [5:0]  radius;

  // A frame start takes the received settings and every other beat the
  // active set. A dropped frame start computes a radius nobody uses, so the
  // select needs only the user bit.
  assign beat_settings = user_e0[0] ? settings_word : active_settings;
  assign focus = beat_settings[9:0];
  assign aperture = beat_settings[17:10];
  assign bypass = beat_settings[18];
  assign depth = data_e0[39:30];

  assign depth_distance = (depth >= focus) ? depth - focus : focus - depth;
  assign blur_product = aperture * depth_distance;
  assign blur_radius = 10'(blur_product >> RADIUS_SHIFT);

  always_comb begin
    if (bypass) begin
      radius = 6'd0;
    end else if (blur_radius > 10'd63) begin
      radius = 6'd63;
    end else begin
      radius = blur_radius[5:0];
    end
  end

  // position and stream checks
  sync_state_t sync_state;
  logic [7:0]  next_column;
  logic [3:0]  line_count;
  logic [3:0]  ring;
  logic        frame_stripe;

  logic        offered;
  logic        user_start;
  logic        stripe_start;
  logic        in_stream;
  logic        mid_line_start;
  logic [7:0]  column;
  logic [3:0]  column_line;
  logic [3:0]  column_ring;
  logic        column_frame;
  logic        end_column;
  logic        length_fault;
  logic        beat_used;
  logic        output_line;
  logic        output_column;
  logic        first_output;

  // A self-test run drops every beat at E0 and leaves the tracker waiting
  // for a frame start, because the line store no longer holds the stripe.
  assign offered = valid_e0 & !test_hold;
  assign user_start = (sync_state == WAIT_FRAME) ? user_e0[0] : (user_e0 != 2'b00);
  assign stripe_start = offered & user_start;
  assign in_stream = stripe_start | (offered & (sync_state == RUN));
  assign mid_line_start = stripe_start & (sync_state == RUN) & (next_column != 8'd0);

  assign column = stripe_start ? 8'd0 : next_column;
  assign column_line = stripe_start ? 4'd0 : line_count;
  assign column_ring = stripe_start ? 4'd0 : ring;
  assign column_frame = stripe_start ? user_e0[0] : frame_stripe;

  assign end_column = (column == 8'(LAST_COLUMN));
  assign length_fault = in_stream & (last_e0 != end_column);
  assign beat_used = in_stream & ~length_fault;

  assign output_line = (column_line >= 4'(FIRST_OUTPUT_LINE));
  assign output_column = (column >= 8'(FIRST_OUTPUT_COLUMN)) & (column <= 8'(LAST_OUTPUT_COLUMN));
  assign first_output = beat_used & (column_line == 4'(FIRST_OUTPUT_LINE)) & (column == 8'(FIRST_OUTPUT_COLUMN));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_state <= WAIT_FRAME;
      next_column <= 8'd0;
      line_count <= 4'd0;
      ring <= 4'd0;
      frame_stripe <= 1'b0;
      active_settings <= '0;
    end else begin
      if (test_hold) begin
        sync_state <= WAIT_FRAME;
      end else if (length_fault) begin
        sync_state <= HUNT;
      end else if (beat_used) begin
        sync_state <= RUN;
        frame_stripe <= column_frame;
        if (end_column) begin
          next_column <= 8'd0;
          ring <= (column_ring == 4'd8) ? 4'd0 : column_ring + 4'd1;
          // the count stops at 9, enough to tell the first output line
          line_count <= (column_line == 4'(FIRST_OUTPUT_LINE + 1)) ? column_line : column_line + 4'd1;
        end else begin
          next_column <= column + 8'd1;
          ring <= column_ring;
          line_count <= column_line;
        end
      end

      // A frame start loads the settings even when its line length is
      // wrong and the beat is dropped.
      if (stripe_start & user_e0[0]) begin
        active_settings <= settings_word;
      end
    end
  end

  // beat flags at E1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_error_set <= 1'b0;
      beat_valid <= 1'b0;
      beat_x <= 8'd0;
      beat_ring <= 4'd0;
      beat_emit <= 1'b0;
      beat_first_frame <= 1'b0;
      beat_first_stripe <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      stream_error_set <= length_fault | mid_line_start;
      beat_valid <= beat_used;
      beat_x <= column;
      beat_ring <= column_ring;
      beat_emit <= beat_used & output_line & output_column;
      beat_first_frame <= first_output & column_frame;
      beat_first_stripe <= first_output;
      beat_last <= beat_used & output_line & (column == 8'(LAST_OUTPUT_COLUMN));
    end
  end

  // SRAM control
  // The addresses of a continuing beat come straight from the position
  // registers, and a stripe start (column 0, ring 0) takes constant
  // addresses in a last select, to keep the start decision off the adders.
  logic [8:0] ring_select;
  logic [7:0] age_address [9];
  logic [7:0] continue_address [9];
  logic [7:0] start_address [9];
  logic [7:0] access_address [9];
  logic [8:0] write_select;

  assign ring_select = 9'd1 << ring;

  always_comb begin
    age_address[0] = next_column;
    for (int k = 1; k < 9; k++) begin
      if (next_row_width(k) >= 3 && next_column >= 8'(LINE_PIXELS - next_row_width(k))) begin
        age_address[k] = next_column + ahead_offset(k);
      end else begin
        age_address[k] = next_column + row_offset(k);
      end
    end
  end

  // SRAM j has age k when the ring is (j + k) mod 9
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      continue_address[j] = '0;
      for (int k = 0; k < 9; k++) begin
        continue_address[j] = continue_address[j] | ({8{ring_select[(j + k) % 9]}} & age_address[k]);
      end
      start_address[j] = (j == 0) ? 8'd0 : row_offset(9 - j);
      access_address[j] = stripe_start ? start_address[j] : continue_address[j];
    end
  end

  assign write_select = stripe_start ? 9'd1 : ring_select;

  // A self-test operation takes all nine SRAMs at one address. The top
  // write-data bits are 0 outside a run, as the pixel word has no such bits.
  logic [1:0] din_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= '0;
      sram_wen <= '0;
      din_top <= 2'b00;
    end else if (test_op) begin
      sram_men <= '1;
      sram_wen <= {9{test_write}};
      din_top <= test_data[47:46];
    end else begin
      sram_men <= {9{beat_used}};
      sram_wen <= write_select & {9{beat_used}};
      din_top <= 2'b00;
    end
  end

  // address and write data carry no reset, since MEN qualifies them
  always_ff @(posedge clk) begin
    for (int j = 0; j < 9; j++) begin
      sram_addr[8*j +: 8] <= test_op ? test_address : access_address[j];
    end
    sram_din[45:0] <= test_op ? test_data[45:0] : {radius, data_e0};
  end

  assign sram_din[47:46] = din_top;

endmodule
