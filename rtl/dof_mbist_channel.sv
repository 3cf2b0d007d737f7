// Self-test comparator of one line SRAM, placed in its pin channel beside the
// read-data flops. The controller's control wires are registered at E3 with
// the read word and give the expected word, and the first failure stops the
// control register (the line store stops the read-data flops with it), so
// the failing compare can be read out one bit a clock afterwards. The word
// is taken as six rows of eight bits. Every background is constant along a
// row (0, 4 to 6) or the same in every row (1 to 3), so each row is compared
// as a whole, and the row of an injected bit is compared bit by bit.
module dof_mbist_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_active,
  input  logic        clear,
  input  logic        compare,
  input  logic        polarity,
  input  logic [2:0]  background,
  input  logic        inject,
  input  logic [47:0] read_word,
  input  logic [6:0]  index,
  input  logic        flip,
  input  logic        readout_mode,

  output logic        fail_now,
  output logic        fail_flag,
  output logic        report
);

  // clock gate, open while a run is active
  logic gclk;
  logic gate_enable;

  // open under reset too, as in the APB unit, so a simulation that starts
  // with rst_n low still clears the flag
  assign gate_enable = run_active || !rst_n;

  dof_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // control register at E3, frozen after the first failure
  logic       compare_e3;
  logic       polarity_e3;
  logic [2:0] background_e3;
  logic       inject_e3;
  logic       control_load;

  assign control_load = clear || !(fail_flag || fail_now);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compare_e3 <= 1'b0;
    end else if (control_load) begin
      compare_e3 <= compare;
    end
  end

  always_ff @(posedge gclk) begin
    if (control_load) begin
      polarity_e3 <= polarity;
      background_e3 <= background;
      inject_e3 <= inject;
    end
  end

  // expected bit 8m + j: column_term[j] ^ row_term[m]
  logic [7:0] column_term;
  logic [5:0] row_term;

  dof_mbist_pattern u_pattern (
    .background (background_e3),
    .polarity   (polarity_e3),
    .column     (column_term),
    .row        (row_term)
  );

  // read word with the column terms taken out, so each row is compared
  // against a constant
  logic [7:0] row_bits [6];
  logic [5:0] row_fail;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      row_bits[m] = read_word[8*m +: 8] ^ column_term;
      row_fail[m] = row_term[m] ? (row_bits[m] != 8'hFF) : (row_bits[m] != 8'h00);
    end
  end

  // During a run the index names the injected bit, and in the read-out the
  // bit to read. Both take the row it names.
  logic [2:0] index_row;
  logic [2:0] index_column;
  logic [7:0] picked_bits;
  logic       picked_term;

  assign index_row = index[5:3];
  assign index_column = index[2:0];

  always_comb begin
    picked_bits = row_bits[0];
    picked_term = row_term[0];
    for (int m = 1; m < 6; m++) begin
      if (index_row == 3'(m)) begin
        picked_bits = row_bits[m];
        picked_term = row_term[m];
      end
    end
  end

  // injected row, bit by bit (a bit above 47 injects nothing)
  logic       injected;
  logic [7:0] injected_bits;
  logic       injected_fail;
  logic       other_fail;

  assign injected = inject_e3 && (index_row < 3'd6);
  assign injected_bits = picked_bits ^ {8{picked_term}} ^ (8'd1 << index_column);
  assign injected_fail = (injected_bits != 8'd0);

  always_comb begin
    other_fail = 1'b0;
    for (int m = 0; m < 6; m++) begin
      if (!(injected && index_row == 3'(m))) begin
        other_fail = other_fail || row_fail[m];
      end
    end
  end

  assign fail_now = compare_e3 && (other_fail || (injected && injected_fail));

  // sticky flag
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flag <= 1'b0;
    end else if (clear) begin
      fail_flag <= 1'b0;
    end else if (fail_now) begin
      fail_flag <= 1'b1;
    end
  end

  // Read-out: index[6] picks the read word over the syndrome. The controller
  // raises flip at the injected bit.
  logic picked_bit;
  logic readout_bit;

  assign picked_bit = picked_bits[index_column];
  assign readout_bit = index[6] ? picked_bit ^ column_term[index_column]
                                : picked_bit ^ picked_term ^ (inject_e3 && flip);

  // one wire to the controller: the fail, or in the read-out the bit
  assign report = readout_mode ? readout_bit : fail_now;

endmodule
