// Scan shift of the final netlists with random data, dumped for the power of shift
`timescale 1ns / 10ps

module scan_shift_power_tb;

  localparam int CHAINS = 20;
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

  // Both clocks shift at 25 MHz in phase, as the tester applies them.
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

  // New bits on every chain 1 ns after each rising edge: random, or with
  // +toggle inverted each cycle, so that every flop toggles on every shift.
  bit toggle;

  task automatic shift(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1ns;
      scan_in = toggle ? ~scan_in : CHAINS'($urandom);
    end
  endtask

  // The flops start unknown, so the fill must be at least the longest chain:
  // every scan_out is known after it. The window then runs from a falling edge
  // to a falling edge, a whole number of shift cycles.
  initial begin
    int fill;
    int window;
    string vcd;
    realtime start;

    if (!$value$plusargs("fill=%d", fill)) fill = 1000;
    if (!$value$plusargs("window=%d", window)) window = 1000;
    if (!$value$plusargs("vcd=%s", vcd)) $fatal(1, "no +vcd=FILE given");
    toggle = $test$plusargs("toggle");

    shift(fill);
    @(negedge clk);
    if ($isunknown(scan_out)) begin
      $display("SCAN POWER FAIL: scan_out is %b after %0d cycles, a chain is longer", scan_out, fill);
      $error("scan_out unknown after the fill");
      $finish;
    end

    start = $realtime;
    $dumpfile(vcd);
    $dumpvars(0, dut);
    repeat (window) begin
      shift(1);
      @(negedge clk);
    end
    $dumpflush;
    $display("SCAN POWER WINDOW: %0d cycles of %0.1f ns from %0.1f ns to %0.1f ns, fill %0d cycles, %s data",
             window, PERIOD, start, $realtime, fill, toggle ? "toggling" : "random");
    $finish;
  end

endmodule
