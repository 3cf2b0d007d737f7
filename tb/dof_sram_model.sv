// Line SRAM model with the kit's function, in which the testbench can change one stored bit
`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic [47:0] memory [256];
  logic [47:0] read_data;

  assign A_DOUT = read_data;

  // the BIST port takes over every pin while A_BIST_EN is 1
  wire        bist = (A_BIST_EN == 1'b1);
  wire        clock = bist ? A_BIST_CLK : A_CLK;
  wire        enable = bist ? A_BIST_MEN : A_MEN;
  wire        write = bist ? A_BIST_WEN : A_WEN;
  wire        read = bist ? A_BIST_REN : A_REN;
  wire [7:0]  address = bist ? A_BIST_ADDR : A_ADDR;
  wire [47:0] data = bist ? A_BIST_DIN : A_DIN;
  wire [47:0] mask = bist ? A_BIST_BM : A_BM;

  // Position 0 to 8 from the instance name (u_sramN), -1 where it has none.
  // The name is taken rather than a port, so that the design and its
  // netlists instantiate this model exactly as the kit's.
  int position = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int start = 0; start + 6 < path.len(); start++)
      if (path.substr(start, start + 5) == "u_sram" && path[start + 6] >= "0" && path[start + 6] <= "8"
          && (start + 7 == path.len() || path[start + 7] < "0" || path[start + 7] > "9"))
        position = path[start + 6] - "0";
  end

  // A change asked for by the testbench is made before this edge's access.
  // Memory takes blocking writes, as nothing but this process reads it.
  always @(posedge clock) begin
    logic [47:0] merged;

    if (position >= 0 && dof_stored_bit::sram == position) begin
      dof_stored_bit::old_value = memory[dof_stored_bit::address][dof_stored_bit::bit_index];
      memory[dof_stored_bit::address][dof_stored_bit::bit_index] = ~dof_stored_bit::old_value;
      dof_stored_bit::changes++;
      dof_stored_bit::sram = -1;
    end

    if (enable == 1'b1 && write == 1'b1) begin
      merged = (memory[address] & ~mask) | (data & mask);
      memory[address] = merged;
      if (read == 1'b1) read_data <= merged;
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= memory[address];
    end
  end

endmodule
