// Pipelined multi-operand adder: carry-save tree over E8 and E9, final adder
// at E10.
//
// The operands come in as a dot diagram: HEIGHTS holds the number of dots in
// each column (8 bits a column), and `dots` lists them column by column from
// the lowest. Each level cuts every column down to the next lower height of
// Dadda's sequence (2, 3, 4, 6, 9, 13, 19, 28, 42, 63) with 3:2 and 2:2
// counters. We register the dots at E8 once no column is higher than
// EARLY_HEIGHT, and the last two rows at E9.
module dof_csa_sum #(
  parameter int WIDTH = 16,
  parameter logic [8*WIDTH-1:0] HEIGHTS = '0,
  parameter int EARLY_HEIGHT = 4,
  parameter logic [WIDTH-1:0] OFFSET = '0,
  localparam int DOTS = dot_count(HEIGHTS)
) (
  input  logic             clk_e8,
  input  logic             clk_e9,
  input  logic             clk_e10,
  input  logic [DOTS-1:0]  dots,
  output logic [WIDTH-1:0] e10_sum
);

  // dot diagram bookkeeping
  function automatic int column_height(logic [8*WIDTH-1:0] heights, int column);
    return int'(heights[8*column +: 8]);
  endfunction

  function automatic int column_offset(logic [8*WIDTH-1:0] heights, int column);
    int offset;
    offset = 0;
    for (int c = 0; c < column && c < WIDTH; c++) begin
      offset += column_height(heights, c);
    end
    return offset;
  endfunction

  function automatic int dot_count(logic [8*WIDTH-1:0] heights);
    return column_offset(heights, WIDTH);
  endfunction

  function automatic int max_height(logic [8*WIDTH-1:0] heights);
    int result;
    result = 0;
    for (int c = 0; c < WIDTH; c++) begin
      if (column_height(heights, c) > result) begin
        result = column_height(heights, c);
      end
    end
    return result;
  endfunction

  // largest height of Dadda's sequence below the given one
  function automatic int dadda_target(int height);
    int target;
    target = 2;
    while (target * 3 / 2 < height) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  // Counters of one level, per column: full adders in bits 7:0 and half adders
  // in bits 15:8. The limits to what the column holds only act on a diagram
  // that Dadda's bounds do not cover, and then cost a level.
  function automatic logic [16*WIDTH-1:0] level_plan(logic [8*WIDTH-1:0] heights);
    logic [16*WIDTH-1:0] plan;
    int target;
    int carries;
    int height;
    int excess;
    int full;
    int half;
    plan = '0;
    target = dadda_target(max_height(heights));
    carries = 0;
    for (int c = 0; c < WIDTH; c++) begin
      height = column_height(heights, c);
      excess = height + carries - target;
      full = 0;
      half = 0;
      if (excess > 0) begin
        full = excess / 2;
        if (full > height / 3) begin
          full = height / 3;
        end
        half = excess - 2 * full;
        if (half > (height - 3 * full) / 2) begin
          half = (height - 3 * full) / 2;
        end
      end
      plan[16*c +: 8] = 8'(full);
      plan[16*c+8 +: 8] = 8'(half);
      carries = full + half;
    end
    return plan;
  endfunction

  function automatic int full_adders(logic [16*WIDTH-1:0] plan, int column);
    return int'(plan[16*column +: 8]);
  endfunction

  function automatic int half_adders(logic [16*WIDTH-1:0] plan, int column);
    return int'(plan[16*column+8 +: 8]);
  endfunction

  function automatic logic [8*WIDTH-1:0] next_heights(logic [8*WIDTH-1:0] heights);
    logic [8*WIDTH-1:0] result;
    logic [16*WIDTH-1:0] plan;
    int carries;
    int reduced;
    plan = level_plan(heights);
    carries = 0;
    for (int c = 0; c < WIDTH; c++) begin
      reduced = 2 * full_adders(plan, c) + half_adders(plan, c);
      result[8*c +: 8] = 8'(column_height(heights, c) - reduced + carries);
      carries = full_adders(plan, c) + half_adders(plan, c);
    end
    return result;
  endfunction

  function automatic logic [8*WIDTH-1:0] heights_after(int levels);
    logic [8*WIDTH-1:0] heights;
    heights = HEIGHTS;
    for (int l = 0; l < levels; l++) begin
      heights = next_heights(heights);
    end
    return heights;
  endfunction

  function automatic int levels_to(int height);
    logic [8*WIDTH-1:0] heights;
    int levels;
    heights = HEIGHTS;
    levels = 0;
    while (max_height(heights) > height && levels < 32) begin
      heights = next_heights(heights);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to(2);
  localparam int EARLY_LEVELS = levels_to(EARLY_HEIGHT);
  localparam int EARLY_DOTS = dot_count(heights_after(EARLY_LEVELS));
  localparam logic [8*WIDTH-1:0] FINAL_HEIGHTS = heights_after(LEVELS);
  localparam int FINAL_DOTS = dot_count(FINAL_HEIGHTS);

  logic [EARLY_DOTS-1:0] e8_dots;
  logic [EARLY_DOTS-1:0] early_dots;
  logic [FINAL_DOTS-1:0] e9_dots;
  logic [FINAL_DOTS-1:0] final_dots;
  logic [WIDTH-1:0]      sum_row;
  logic [WIDTH-1:0]      carry_row;

  // Carry-save levels. As in the CSA array of "Design of a Parallel Multiplier
  // for a 16-bit Fixed-Point DSP" (section 3.3), no carry moves along a level:
  // it goes to the next column of the level below. The levels form a Wallace
  // tree rather than that paper's linear array, as its section 4 proposes for
  // wider operands and as "A Variable-Radix Booth Algorithm with Dynamic
  // Acceleration of Floating-Point Multiplication" (section 1) lists beside
  // the CSA and CPA.
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam logic [8*WIDTH-1:0] HEIGHTS_IN = heights_after(l);
    localparam logic [8*WIDTH-1:0] HEIGHTS_OUT = heights_after(l + 1);
    localparam logic [16*WIDTH-1:0] PLAN = level_plan(HEIGHTS_IN);

    logic [dot_count(HEIGHTS_IN)-1:0]  dots_in;
    logic [dot_count(HEIGHTS_OUT)-1:0] dots_out;

    if (l == EARLY_LEVELS) begin : registered
      assign dots_in = e8_dots;
    end else if (l == 0) begin : first
      assign dots_in = dots;
    end else begin : chained
      assign dots_in = level[l-1].dots_out;
    end

    // Column c of a level keeps, in this order, the sums of its full adders,
    // the sums of its half adders, the dots it passes on, and the carries of
    // column c - 1.
    for (genvar c = 0; c < WIDTH; c++) begin : column
      localparam int FULL = full_adders(PLAN, c);
      localparam int HALF = half_adders(PLAN, c);
      localparam int KEPT = column_height(HEIGHTS_IN, c) - 3 * FULL - 2 * HALF;
      localparam int IN_BASE = column_offset(HEIGHTS_IN, c);
      localparam int OUT_BASE = column_offset(HEIGHTS_OUT, c);
      localparam int CARRY_BASE = column_offset(HEIGHTS_OUT, c + 2) - FULL - HALF;

      for (genvar k = 0; k < FULL; k++) begin : full
        if (c < WIDTH - 1) begin : counter
          dof_csa_counter u_counter (
            .a     (dots_in[IN_BASE + 3*k]),
            .b     (dots_in[IN_BASE + 3*k + 1]),
            .c     (dots_in[IN_BASE + 3*k + 2]),
            .sum   (dots_out[OUT_BASE + k]),
            .carry (dots_out[CARRY_BASE + k])
          );
        end else begin : top
          // carries out of the top column are dropped: the sum is modulo 2^WIDTH
          assign dots_out[OUT_BASE + k] = ^dots_in[IN_BASE + 3*k +: 3];
        end
      end

      for (genvar k = 0; k < HALF; k++) begin : half
        if (c < WIDTH - 1) begin : counter
          dof_csa_half_adder u_half_adder (
            .a     (dots_in[IN_BASE + 3*FULL + 2*k]),
            .b     (dots_in[IN_BASE + 3*FULL + 2*k + 1]),
            .sum   (dots_out[OUT_BASE + FULL + k]),
            .carry (dots_out[CARRY_BASE + FULL + k])
          );
        end else begin : top
          assign dots_out[OUT_BASE + FULL + k] = ^dots_in[IN_BASE + 3*FULL + 2*k +: 2];
        end
      end

      if (KEPT > 0) begin : kept
        assign dots_out[OUT_BASE + FULL + HALF +: KEPT] = dots_in[IN_BASE + 3*FULL + 2*HALF +: KEPT];
      end
    end
  end

  // E8: first levels
  if (EARLY_LEVELS == 0) begin : early_input
    assign early_dots = dots;
  end else begin : early_tree
    assign early_dots = level[EARLY_LEVELS-1].dots_out;
  end

  always_ff @(posedge clk_e8) begin
    e8_dots <= early_dots;
  end

  // E9: sum and carry rows
  if (LEVELS == EARLY_LEVELS) begin : final_early
    assign final_dots = e8_dots;
  end else begin : final_tree
    assign final_dots = level[LEVELS-1].dots_out;
  end

  always_ff @(posedge clk_e9) begin
    e9_dots <= final_dots;
  end

  for (genvar c = 0; c < WIDTH; c++) begin : row
    localparam int HEIGHT = column_height(FINAL_HEIGHTS, c);
    localparam int BASE = column_offset(FINAL_HEIGHTS, c);

    if (HEIGHT > 0) begin : sum_dot
      assign sum_row[c] = e9_dots[BASE];
    end else begin : sum_empty
      assign sum_row[c] = 1'b0;
    end

    if (HEIGHT > 1) begin : carry_dot
      assign carry_row[c] = e9_dots[BASE + 1];
    end else begin : carry_empty
      assign carry_row[c] = 1'b0;
    end
  end

  // E10: carry-propagate adder. The reference DSP multiplier uses a carry-skip
  // adder of 4-bit groups here ("Design of a Parallel Multiplier for a 16-bit
  // Fixed-Point DSP", section 3.4). We leave the adder structure to synthesis,
  // which picks a faster one for the period. OFFSET rides along as a third
  // operand, which costs one row of counters.
  always_ff @(posedge clk_e10) begin
    e10_sum <= sum_row + carry_row + OFFSET;
  end

endmodule
