// Four-state start of the placed netlists: no output that matters is unknown once the resets have settled
`timescale 1ns / 1ps

module reset_state_tb;

  localparam realtime CLK_PERIOD = 7.41ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam realtime PCLK_PHASE = 3.3ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime RESET_LENGTH = 100ns;
  localparam realtime TIME_LIMIT = 100us;
  localparam int SYNC_CYCLES = 3;
  localparam int LINE_BEATS = 248;
  localparam int STRIPE_LINES = 9;
  localparam int DRAIN_CYCLES = 40;
  localparam int READY_WAIT = 50;
  localparam int POLL_LIMIT = 100;
  localparam int SHOWN = 20;

  localparam logic [11:0] SETTINGS = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PASS_COUNT = 12'h008;
  localparam logic [11:0] UNMAPPED = 12'h010;
  localparam logic [11:0] MBIST_FIRST = 12'h020;
  localparam logic [11:0] MBIST_LAST = 12'h040;

  // clocks and resets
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

  // design
  logic [39:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = '0;
  wire         s_axis_tready;
  wire  [29:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [19:0] scan_out;

  sylhet_dof dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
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

  // results
  int errors = 0;
  int core_edges = 0;
  int apb_edges = 0;
  int reads_checked = 0;
  int beats_checked = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= SHOWN) $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  // The clocking blocks take each output as it was just before the edge, on
  // both edges, so the checks don't race the zero-delay flops.
  clocking core_edge @(clk);
    input s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata;
  endclocking

  clocking apb_edge @(pclk);
    input apb_pready, apb_pslverr, apb_prdata, apb_psel, apb_penable, apb_pwrite;
  endclocking

  // core outputs
  initial begin
    @(posedge rst_n);
    repeat (SYNC_CYCLES) @(posedge clk);
    forever begin
      @(core_edge);
      core_edges++;
      if ($isunknown(core_edge.s_axis_tready))
        fail($sformatf("s_axis_tready is %b", core_edge.s_axis_tready));
      if ($isunknown(core_edge.m_axis_tvalid))
        fail($sformatf("m_axis_tvalid is %b", core_edge.m_axis_tvalid));
      if ($isunknown(core_edge.m_axis_tlast))
        fail($sformatf("m_axis_tlast is %b", core_edge.m_axis_tlast));
      if ($isunknown(core_edge.m_axis_tuser))
        fail($sformatf("m_axis_tuser is %b", core_edge.m_axis_tuser));
      if (core_edge.m_axis_tvalid === 1'b1) begin
        beats_checked++;
        if ($isunknown(core_edge.m_axis_tdata))
          fail($sformatf("m_axis_tdata is %h in a valid beat", core_edge.m_axis_tdata));
      end
    end
  end

  // APB outputs
  initial begin
    @(posedge presetn);
    repeat (SYNC_CYCLES) @(posedge pclk);
    forever begin
      @(apb_edge);
      apb_edges++;
      if ($isunknown(apb_edge.apb_pready))
        fail($sformatf("apb_pready is %b", apb_edge.apb_pready));
      if ($isunknown(apb_edge.apb_pslverr))
        fail($sformatf("apb_pslverr is %b", apb_edge.apb_pslverr));
      if (apb_edge.apb_psel && apb_edge.apb_penable && apb_edge.apb_pready === 1'b1 && !apb_edge.apb_pwrite) begin
        reads_checked++;
        if ($isunknown(apb_edge.apb_prdata))
          fail($sformatf("apb_prdata is %h in a completed read", apb_edge.apb_prdata));
      end
    end
  end

  // APB transfers, driven after the rising edge of pclk; the ready is sampled
  // at the falling edge, and a transfer that waits too long fails the run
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
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waited == READY_WAIT) begin
        fail($sformatf("APB transfer at %h not ready after %0d pclk cycles", address, READY_WAIT));
        break;
      end
    end
    read_data = apb_prdata;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  bit settings_taken = 1'b0;
  bit stripe_sent = 1'b0;

  // One read starts while presetn is low and waits for the ready. The new
  // settings must be held by the core before the frame start is sent.
  initial begin
    logic [31:0] data;
    int polls;

    #(RESET_LENGTH / 2);
    apb_transfer(1'b0, STATUS, '0, data);
    apb_transfer(1'b0, SETTINGS, '0, data);
    apb_transfer(1'b0, PASS_COUNT, '0, data);
    apb_transfer(1'b0, UNMAPPED, '0, data);
    for (logic [11:0] address = MBIST_FIRST; address <= MBIST_LAST; address += 4)
      apb_transfer(1'b0, address, '0, data);
    apb_transfer(1'b1, SETTINGS, {1'b0, 7'd0, 8'd40, 6'd0, 10'd300}, data);
    apb_transfer(1'b0, SETTINGS, '0, data);

    polls = 0;
    do begin
      apb_transfer(1'b0, STATUS, '0, data);
      polls++;
    end while ((data[2] !== 1'b0 || data[1] !== 1'b1) && polls < POLL_LIMIT);
    if (data[2] !== 1'b0 || data[1] !== 1'b1) fail($sformatf("STATUS still %h after %0d reads", data, polls));
    settings_taken = 1'b1;

    while (!stripe_sent) begin
      apb_transfer(1'b0, STATUS, '0, data);
      apb_transfer(1'b0, PASS_COUNT, '0, data);
    end
  end

  // One stripe of nine lines with a frame start gives one output line.
  initial begin
    wait (settings_taken);
    for (int line = 0; line < STRIPE_LINES; line++) begin
      for (int column = 0; column < LINE_BEATS; column++) begin
        @(posedge clk);
        #(DRIVE_DELAY);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tuser = (line == 0 && column == 0) ? 2'b11 : 2'b00;
        s_axis_tlast = column == LINE_BEATS - 1;
        @(negedge clk);
        if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready is %b during the stripe", s_axis_tready));
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    stripe_sent = 1'b1;
    repeat (SYNC_CYCLES) @(posedge pclk);

    if (core_edges == 0 || apb_edges == 0) fail("no clock edge checked");
    if (reads_checked == 0) fail("no completed APB read, apb_prdata unchecked");
    if (beats_checked == 0) fail("no output beat, m_axis_tdata unchecked");
    $display("reset state: %0d clk edges, %0d pclk edges, %0d edges in APB reads, %0d in output beats checked",
             core_edges, apb_edges, reads_checked, beats_checked);
    if (errors == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $display("RESET STATE FAIL: %0d errors", errors);
      $error("%0d unknown outputs or failed checks", errors);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("RESET STATE FAIL: not finished after %0t", TIME_LIMIT);
    $error("time limit");
    $finish;
  end

endmodule
