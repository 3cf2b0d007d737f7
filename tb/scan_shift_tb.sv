// Scan shift of the placed netlists: every chain returns its input after its length
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int MAX_LENGTH = 1100;
  localparam int COMPARED = 300;
  localparam int CYCLES = MAX_LENGTH + COMPARED;
  localparam realtime PERIOD = 40ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        s_axis_tready;
  wire [29:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [1:0]  m_axis_tuser;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  sylhet_dof dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (40'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (2'd0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // expected lengths
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];

  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int length;
    int inverted;
    int found;
    bit seen [CHAINS];

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "can't read %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, length, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "%s: chain %0d out of range", path, chain);
      expected_length[chain] = length;
      expected_inverted[chain] = inverted != 0;
      seen[chain] = 1'b1;
    end
    if (!$feof(file)) $fatal(1, "%s: unreadable line", path);
    $fclose(file);
    found = 0;
    foreach (seen[chain_index]) found += seen[chain_index];
    if (found != CHAINS) $fatal(1, "%s: %0d chains, expected %0d", path, found, CHAINS);
  endtask

  // stimulus and response
  bit   sent [CHAINS][CYCLES];
  logic seen_out [CHAINS][CYCLES];

  function automatic bit delayed_copy(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen_out[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_unknown(int chain, int from);
    for (int cycle = from; cycle < CYCLES; cycle++) begin
      if ($isunknown(seen_out[chain][cycle])) return cycle;
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int length;
    bit inverted;
    int unknown;
    string result;

    read_lengths();
    foreach (sent[chain, cycle]) sent[chain][cycle] = 1'($urandom);

    // Inputs change 1 ns after the rising edge and outputs are sampled at the
    // falling edge, as in the functional testbench.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) seen_out[chain][cycle] = scan_out[chain];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int delay = 0; delay <= MAX_LENGTH && length < 0; delay++) begin
        if (delayed_copy(chain, delay, expected_inverted[chain])) begin
          length = delay;
          inverted = expected_inverted[chain];
        end else if (delayed_copy(chain, delay, !expected_inverted[chain])) begin
          length = delay;
          inverted = !expected_inverted[chain];
        end
      end

      unknown = first_unknown(chain, expected_length[chain]);
      if (length < 0 && unknown >= 0)
        result = $sformatf("FAIL: X at cycle %0d, expected known from cycle %0d", unknown, expected_length[chain]);
      else if (length < 0)
        result = $sformatf("FAIL: no delay up to %0d matches", MAX_LENGTH);
      else if (length != expected_length[chain])
        result = $sformatf("FAIL: expected %0d", expected_length[chain]);
      else if (inverted != expected_inverted[chain])
        result = $sformatf("FAIL: %s, the layout says %s", inverted ? "inverted" : "not inverted",
                           expected_inverted[chain] ? "inverted" : "not inverted");
      else
        result = "pass";
      if (result != "pass") failed++;

      if (length < 0) $display("chain %2d  length    -  %s", chain, result);
      else $display("chain %2d  length %4d  %s", chain, length, result);
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule
