// Window array. Nine rows of shift registers hold the 49 pixel words around
// the output pixel, with the entry register of row dy at dx = +w(dy). A
// rotation mux feeds each entry from the SRAM that serves the row in this
// beat, and in the read-ahead beats at a line end it already follows the next
// line's order. Rows shift on every beat that reaches E3 and hold in gaps.
module dof_window
  import dof_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [7:0]                    select_x,
  input  logic [3:0]                    select_ring,
  input  logic [413:0]                  read_data,
  input  logic                          read_valid,
  input  logic                          read_emit,
  input  logic                          read_first_frame,
  input  logic                          read_first_stripe,
  input  logic                          read_last,

  output logic [NUM_TAPS*WORD_BITS-1:0] tap_words,
  output logic [WORD_BITS-1:0]          center_word,
  output logic                          window_valid,
  output logic                          window_first_frame,
  output logic                          window_first_stripe,
  output logic                          window_last
);

  // first position of each row in the flat window
  function automatic int row_base(input int row);
    int base;
    base = 0;
    for (int i = 0; i < row; i++) begin
      base += 2 * ROW_HALF_WIDTH[i] + 1;
    end
    return base;
  endfunction

  localparam int POSITIONS = row_base(9);
  localparam int CENTER_ROW = 4;

  // Row dy = row - 4 reads the SRAM of age 4 - dy, which is SRAM
  // (ring + row + 1) mod 9. In a read-ahead beat it takes the next younger
  // SRAM, whose next line places it in this row. The select is a fixed
  // rotation of the decoded ring.
  function automatic logic [8:0] row_source(input int row, input int half_width,
                                            input logic [3:0] ring, input logic [7:0] x);
    logic [8:0] ring_select;
    logic       ahead;

    ring_select = 9'd1 << ring;
    ahead = half_width >= 3 && x >= 8'(LINE_PIXELS - half_width);
    for (int j = 0; j < 9; j++) begin
      row_source[j] = ahead ? ring_select[(j + 16 - row) % 9] : ring_select[(j + 17 - row) % 9];
    end
  endfunction

  logic [WORD_BITS-1:0] window_e4 [POSITIONS];

  // rows: rotation mux, clock gate, shift register
  for (genvar row = 0; row < 9; row++) begin : gen_row
    localparam int HALF_WIDTH = ROW_HALF_WIDTH[row];
    localparam int WIDTH = 2 * HALF_WIDTH + 1;
    localparam int BASE = row_base(row);

    logic [8:0]           source;
    logic [WORD_BITS-1:0] entry;
    logic                 row_clock;
    logic [WORD_BITS-1:0] position_e4 [WIDTH];

    // The select is decoded from the beat's ring and position at E2 and
    // held at E3 beside the read data, so that the path into E4 is the
    // rotation mux alone. Its reset value is that of ring 0 at position 0.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source <= row_source(row, HALF_WIDTH, 4'd0, 8'd0);
      end else begin
        source <= row_source(row, HALF_WIDTH, select_ring, select_x);
      end
    end

    always_comb begin
      entry = '0;
      for (int j = 0; j < 9; j++) begin
        entry = entry | ({WORD_BITS{source[j]}} & read_data[WORD_BITS*j +: WORD_BITS]);
      end
    end

    dof_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (read_valid),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      position_e4[0] <= entry;
      for (int i = 1; i < WIDTH; i++) begin
        position_e4[i] <= position_e4[i-1];
      end
    end

    for (genvar i = 0; i < WIDTH; i++) begin : gen_position
      assign window_e4[BASE + i] = position_e4[i];
    end
  end

  // taps: row dy, position w - dx
  for (genvar t = 0; t < NUM_TAPS; t++) begin : gen_tap
    localparam int ROW = TAP_DY[t] + 4;
    localparam int POSITION = row_base(ROW) + ROW_HALF_WIDTH[ROW] - TAP_DX[t];

    assign tap_words[WORD_BITS*t +: WORD_BITS] = window_e4[POSITION];
  end

  assign center_word = window_e4[row_base(CENTER_ROW) + ROW_HALF_WIDTH[CENTER_ROW]];

  // beat flags at E4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first_frame <= 1'b0;
      window_first_stripe <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= read_emit;
      window_first_frame <= read_first_frame;
      window_first_stripe <= read_first_stripe;
      window_last <= read_last;
    end
  end

endmodule
