// Pipelined multi-operand adder: carry-save levels over E8 and E9, final adder
// at E10.
//
// The operands arrive as ROWS rows of WIDTH bits, and LIVE marks the bits that
// can be set (all others must be zero). Each level feeds its rows three at a
// time through a word-wide 3:2 counter, so n rows become n - floor(n / 3). The
// rows are registered after EARLY_LEVELS levels (E8) and again once two are
// left (E9), and a carry-propagate adder adds those two into the sum register
// (E10).
module dof_csa_sum #(
  parameter int WIDTH = 16,
  parameter int ROWS = 3,
  parameter logic [ROWS*WIDTH-1:0] LIVE = '1,
  parameter int EARLY_LEVELS = 1,
  parameter logic [WIDTH-1:0] OFFSET = '0
) (
  input  logic                  clk_e8,
  input  logic                  clk_e9,
  input  logic                  clk_e10,
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum_e10
);

  // a non-zero offset enters as one more row
  localparam int INPUTS = (OFFSET == '0) ? ROWS : ROWS + 1;
  localparam int PLANE = INPUTS * WIDTH;

  // row counts
  function automatic int count_after(int levels);
    int count;
    count = INPUTS;
    for (int l = 0; l < levels; l++) begin
      count -= count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > 2) begin
      count -= count / 3;
      levels++;
    end
    return levels;
  endfunction

  // Bits that can be set (low half) and bits that are constant ones (high
  // half) of every row after some levels. A level puts the sum and carry of
  // rows 3g to 3g + 2 at rows 2g and 2g + 1, and the rows left over after them.
  function automatic logic [2*PLANE-1:0] marks_after(int levels);
    logic [PLANE-1:0] live;
    logic [PLANE-1:0] ones;
    logic [PLANE-1:0] next_live;
    logic [PLANE-1:0] next_ones;
    logic [WIDTH-1:0] a_live;
    logic [WIDTH-1:0] b_live;
    logic [WIDTH-1:0] c_live;
    logic [WIDTH-1:0] a_ones;
    logic [WIDTH-1:0] b_ones;
    logic [WIDTH-1:0] c_ones;
    logic [WIDTH-1:0] maybe_two;
    logic [WIDTH-1:0] surely_two;
    int count;
    int groups;
    live = PLANE'(LIVE);
    ones = PLANE'({OFFSET, {(ROWS * WIDTH){1'b0}}});
    count = INPUTS;
    for (int l = 0; l < levels; l++) begin
      groups = count / 3;
      next_live = '0;
      next_ones = '0;
      for (int g = 0; g < groups; g++) begin
        a_live = live[3*g*WIDTH +: WIDTH];
        b_live = live[(3*g+1)*WIDTH +: WIDTH];
        c_live = live[(3*g+2)*WIDTH +: WIDTH];
        a_ones = ones[3*g*WIDTH +: WIDTH];
        b_ones = ones[(3*g+1)*WIDTH +: WIDTH];
        c_ones = ones[(3*g+2)*WIDTH +: WIDTH];
        next_live[2*g*WIDTH +: WIDTH] = a_live | b_live | c_live;
        next_ones[2*g*WIDTH +: WIDTH] = (a_ones ^ b_ones ^ c_ones) & ~(a_live | b_live | c_live);

        // a carry is known when two inputs are known ones, or when no two can be one
        a_live |= a_ones;
        b_live |= b_ones;
        c_live |= c_ones;
        maybe_two = (a_live & b_live) | (a_live & c_live) | (b_live & c_live);
        surely_two = (a_ones & b_ones) | (a_ones & c_ones) | (b_ones & c_ones);
        next_live[(2*g+1)*WIDTH +: WIDTH] = (maybe_two & ~surely_two) << 1;
        next_ones[(2*g+1)*WIDTH +: WIDTH] = surely_two << 1;
      end
      for (int k = 3 * groups; k < count; k++) begin
        next_live[(k-groups)*WIDTH +: WIDTH] = live[k*WIDTH +: WIDTH];
        next_ones[(k-groups)*WIDTH +: WIDTH] = ones[k*WIDTH +: WIDTH];
      end
      live = next_live;
      ones = next_ones;
      count -= groups;
    end
    return {ones, live};
  endfunction

  localparam int LEVELS = levels_to_two();
  localparam int EARLY = (EARLY_LEVELS < LEVELS) ? EARLY_LEVELS : LEVELS;
  localparam int EARLY_COUNT = count_after(EARLY);
  localparam logic [2*PLANE-1:0] EARLY_MARKS = marks_after(EARLY);
  localparam logic [2*PLANE-1:0] FINAL_MARKS = marks_after(LEVELS);

  logic [PLANE-1:0]             operands;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [EARLY_COUNT*WIDTH-1:0] early_rows;
  logic [2*WIDTH-1:0]           final_rows;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [EARLY_COUNT*WIDTH-1:0] rows_e8;
  logic [2*WIDTH-1:0]           rows_e9;

  if (INPUTS > ROWS) begin : offset_row
    assign operands = {OFFSET, rows};
  end else begin : no_offset
    assign operands = rows;
  end

  // Carry-save levels. As in the CSA array of "Design of a Parallel Multiplier
  // for a 16-bit Fixed-Point DSP" (section 3.3), no carry moves along a level,
  // it goes one column up into the next level. The levels form a Wallace tree
  // rather than that paper's linear array, as its section 4 proposes for wider
  // operands and as "A Variable-Radix Booth Algorithm with Dynamic
  // Acceleration of Floating-Point Multiplication" (section 1) lists beside the
  // CSA and CPA.
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = count_after(l);
    localparam int GROUPS = COUNT / 3;
    localparam int PASSED = COUNT - 3 * GROUPS;

    logic [COUNT*WIDTH-1:0]          rows_in;
    logic [(COUNT-GROUPS)*WIDTH-1:0] rows_out;

    if (l == EARLY) begin : registered
      assign rows_in = rows_e8;
    end else if (l == 0) begin : first
      assign rows_in = operands;
    end else begin : chained
      assign rows_in = level[l-1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
      dof_csa_counter #(
        .WIDTH (WIDTH)
      ) u_counter (
        .a     (rows_in[3*g*WIDTH +: WIDTH]),
        .b     (rows_in[(3*g+1)*WIDTH +: WIDTH]),
        .c     (rows_in[(3*g+2)*WIDTH +: WIDTH]),
        .sum   (rows_out[2*g*WIDTH +: WIDTH]),
        .carry (rows_out[(2*g+1)*WIDTH +: WIDTH])
      );
    end

    if (PASSED > 0) begin : passed
      assign rows_out[2*GROUPS*WIDTH +: PASSED*WIDTH] = rows_in[3*GROUPS*WIDTH +: PASSED*WIDTH];
    end
  end

  // E8: rows after the first levels
  if (EARLY == 0) begin : early_operands
    assign early_rows = operands;
  end else begin : early_level
    assign early_rows = level[EARLY-1].rows_out;
  end

  // Bits that the marks fix are tied off instead of registered, because
  // synthesis keeps every register, constant ones too.
  for (genvar k = 0; k < EARLY_COUNT * WIDTH; k++) begin : early_bit
    if (EARLY_MARKS[k]) begin : held
      logic bit_e8;

      always_ff @(posedge clk_e8) begin
        bit_e8 <= early_rows[k];
      end

      assign rows_e8[k] = bit_e8;
    end else begin : known
      assign rows_e8[k] = EARLY_MARKS[PLANE+k];
    end
  end

  // E9: sum and carry rows
  if (LEVELS == EARLY) begin : final_early
    assign final_rows = rows_e8;
  end else begin : final_level
    assign final_rows = level[LEVELS-1].rows_out;
  end

  for (genvar k = 0; k < 2 * WIDTH; k++) begin : final_bit
    if (FINAL_MARKS[k]) begin : held
      logic bit_e9;

      always_ff @(posedge clk_e9) begin
        bit_e9 <= final_rows[k];
      end

      assign rows_e9[k] = bit_e9;
    end else begin : known
      assign rows_e9[k] = FINAL_MARKS[PLANE+k];
    end
  end

  // E10: carry-propagate adder. The reference DSP multiplier uses a carry-skip
  // adder of 4-bit groups here ("Design of a Parallel Multiplier for a 16-bit
  // Fixed-Point DSP", section 3.4). We leave the adder structure to synthesis,
  // which picks one that meets the period.
  always_ff @(posedge clk_e10) begin
    sum_e10 <= rows_e9[WIDTH-1:0] + rows_e9[2*WIDTH-1:WIDTH];
  end

endmodule
