// Memory self-test on the final netlists, one run checked and one dumped for its power
`timescale 1ns / 1ps

module mbist_power_tb;

  localparam realtime CLK_PERIOD = 6.734ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam realtime PCLK_PHASE = 3.3ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime RESET_LENGTH = 100ns;
  localparam int READY_WAIT = 50;
  localparam int POLL_LIMIT = 40000;
  localparam int START_WAIT = 200;
  localparam int ACCESS_CLOCKS = 2560;
  localparam int RUN_EXTRA_CLOCKS = 8;

  localparam logic [11:0] SETTINGS = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MBIST_CONTROL = 12'h020;
  localparam logic [11:0] MBIST_INJECT = 12'h024;
  localparam logic [11:0] MBIST_STATUS = 12'h02C;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         s_axis_tready;
  wire  [29:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  wire  [19:0] scan_out;

  sylhet_dof dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  task automatic stop(string message);
    $display("MBIST POWER FAIL: %s", message);
    $error("%s", message);
    $finish;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;

    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waited = 0;
    while (1) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waited == READY_WAIT) stop($sformatf("APB transfer at %h not ready", address));
    end
    if (apb_pslverr !== 1'b0) stop($sformatf("APB transfer at %h ended with pslverr %b", address, apb_pslverr));
    read_data = apb_prdata;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Start a run and wait for s_axis_tready to fall, sampled at the falling
  // edge of clk. A run of N backgrounds holds it low for 2,560 N + 8 clocks,
  // and the SRAMs are accessed in the first 2,560 N of them, one access
  // each a clock. A checked run counts the clocks until the ready returns,
  // and a dumped one covers exactly the access clocks.
  task automatic run(int backgrounds, bit dump, string vcd, output int clocks, output realtime first);
    logic [31:0] data;
    int waited;

    apb_transfer(1'b1, MBIST_CONTROL, 32'(backgrounds) << 8 | 32'h1, data);
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited == START_WAIT) stop("s_axis_tready did not fall after the start");
    end while (s_axis_tready !== 1'b0);
    first = $realtime;
    clocks = 0;
    if (dump) begin
      $dumpfile(vcd);
      $dumpvars(0, dut);
      repeat (ACCESS_CLOCKS * backgrounds) begin
        @(negedge clk);
        clocks++;
      end
    end else begin
      do begin
        @(negedge clk);
        clocks++;
      end while (s_axis_tready !== 1'b1 && clocks < 2 * ACCESS_CLOCKS * backgrounds);
    end
  endtask

  initial begin
    logic [31:0] data;
    int backgrounds;
    int clocks;
    int polls;
    string vcd;
    realtime first;

    if (!$value$plusargs("backgrounds=%d", backgrounds)) backgrounds = 1;
    if (backgrounds < 1 || backgrounds > 7) $fatal(1, "+backgrounds=%0d is not 1 to 7", backgrounds);
    if (!$value$plusargs("vcd=%s", vcd)) $fatal(1, "no +vcd=FILE given");

    // settings first, since the stream side is ready only once the core holds them
    @(posedge presetn);
    apb_transfer(1'b1, SETTINGS, 32'h0, data);
    polls = 0;
    do begin
      apb_transfer(1'b0, STATUS, '0, data);
      if (++polls == POLL_LIMIT) stop("the core never held the settings");
    end while (data[1] !== 1'b1);
    wait (s_axis_tready === 1'b1);
    apb_transfer(1'b1, MBIST_INJECT, 32'h0, data);

    // a checked run
    run(backgrounds, 1'b0, vcd, clocks, first);
    polls = 0;
    do begin
      apb_transfer(1'b0, MBIST_STATUS, '0, data);
      if (++polls == POLL_LIMIT) stop("MBIST_STATUS stayed busy");
    end while (data[0] !== 1'b0);
    if (data[3:1] !== 3'b101 || data[24:16] !== 9'd0)
      stop($sformatf("the run ended with MBIST_STATUS %h, not done and pass", data));
    if (clocks != ACCESS_CLOCKS * backgrounds + RUN_EXTRA_CLOCKS)
      stop($sformatf("s_axis_tready was low for %0d clocks, not %0d", clocks, ACCESS_CLOCKS * backgrounds + RUN_EXTRA_CLOCKS));
    $display("MBIST POWER RUN: passed with backgrounds set to %0d, s_axis_tready low for %0d clocks", backgrounds, clocks);

    // the dumped run, which ends the simulation after its last access
    run(backgrounds, 1'b1, vcd, clocks, first);
    $dumpflush;
    $display("MBIST POWER WINDOW: %0d clocks of %0.3f ns from %0.3f ns to %0.3f ns",
             clocks, CLK_PERIOD, first, $realtime);
    $finish;
  end

endmodule
