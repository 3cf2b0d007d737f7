// The workload's frame and the start of a self-test run on the final netlists, dumped for the supply current in short windows
`timescale 1ns / 1ps

module peak_power_tb;
  import dof_model::*;
  import dof_stimulus::*;

  localparam realtime CLK_PERIOD = 6.734ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam realtime PCLK_PHASE = 3.3ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime RESET_LENGTH = 200ns;
  localparam int READY_WAIT = 50;
  localparam int POLL_LIMIT = 40000;
  localparam int START_WAIT = 200;
  localparam int STALL_LIMIT = 100000;

  // the workload of the top's bench: one frame of three stripes of 14 lines
  localparam int STRIPES = 3;
  localparam int LINES = 14;
  localparam int FOCUS = 400;
  localparam int APERTURE = 56;

  // The dump opens FRAME_DELAY clocks before the first beat is offered, the
  // engine idles SELFTEST_DELAY between the drained frame and the self-test's
  // start, and the dump ends SELFTEST_CLOCKS into the run.
  localparam int FRAME_DELAY = 40;
  localparam int SELFTEST_DELAY = 40;
  localparam int SELFTEST_CLOCKS = 64;

  localparam logic [11:0] SETTINGS = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MBIST_CONTROL = 12'h020;
  localparam logic [11:0] MBIST_INJECT = 12'h024;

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

  task automatic stop(string message);
    $display("PEAK POWER FAIL: %s", message);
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

  // Stream source and checks, as in the top's bench: beats are offered 1 ns
  // after a rising edge, and everything is sampled at the falling edge. A
  // beat sampled as taken at a falling edge enters at the next rising edge.
  beat_t pending [$];
  result_t expected [$];
  longint accepted [$];
  longint cycle = 0;
  bit offer_taken = 1'b0;
  int beats_taken = 0;
  int outputs_seen = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    beat_t beat;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (s_axis_tvalid && offer_taken) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = '0;
      end
      if (!s_axis_tvalid && pending.size() > 0) begin
        beat = pending.pop_front();
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat.data;
        s_axis_tlast = beat.last;
        s_axis_tuser = beat.user;
      end
    end
  end

  dof_stream model;

  // Each stripe's first beat is reported with the time of the rising edge
  // that takes it, which the window script places in its window.
  always @(negedge clk) begin
    result_t result;
    result_t head;

    offer_taken = s_axis_tvalid && s_axis_tready && rst_n;
    if (offer_taken) begin
      if (s_axis_tuser != 2'b00)
        $display("PEAK EVENT %s %0d %0.3f", s_axis_tuser[0] ? "frame" : "stripe", model.stripe + 1,
                 $realtime + CLK_PERIOD / 2);
      result = model.accept(s_axis_tdata, s_axis_tlast, s_axis_tuser);
      beats_taken++;
      if (result.emit) begin
        expected.push_back(result);
        accepted.push_back(cycle);
      end
    end

    if (m_axis_tvalid === 1'b1) begin
      if (expected.size() == 0) stop("an output beat that no input completes");
      head = expected.pop_front();
      if (cycle - accepted.pop_front() != LATENCY || m_axis_tdata !== head.data || m_axis_tlast !== head.last
          || m_axis_tuser !== head.user) begin
        errors++;
        if (errors <= 10)
          $display("PEAK POWER MISMATCH: output (%0d, %0d) data %h, expected %h", head.x, head.y, m_axis_tdata, head.data);
      end
      outputs_seen++;
    end else if (m_axis_tvalid !== 1'b0) begin
      stop("m_axis_tvalid is unknown");
    end
  end

  task automatic clock_wait(int clocks);
    repeat (clocks) @(negedge clk);
  endtask

  initial begin
    logic [31:0] data;
    settings_t settings;
    beat_t beats [$];
    string vcd;
    int seed;
    int polls;
    int waited;
    realtime first;

    if (!$value$plusargs("vcd=%s", vcd)) $fatal(1, "no +vcd=FILE given");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    model = new();

    // settings of the workload, then a ready stream side
    settings = make_settings(FOCUS, APERTURE);
    @(posedge presetn);
    apb_transfer(1'b1, SETTINGS, settings_register(settings), data);
    model.receive(settings);
    polls = 0;
    do begin
      apb_transfer(1'b0, STATUS, '0, data);
      if (++polls == POLL_LIMIT) stop("the core never held the settings");
    end while (data[1] !== 1'b1 || data[2] !== 1'b0);
    wait (s_axis_tready === 1'b1);
    apb_transfer(1'b1, MBIST_INJECT, 32'h0, data);

    // The dump opens at a falling edge, so that windows of whole clocks
    // from there hold every event of their cycles.
    @(negedge clk);
    first = $realtime;
    $dumpfile(vcd);
    $dumpvars(0, dut);
    $display("PEAK EVENT dump 0 %0.3f", first);
    clock_wait(FRAME_DELAY);

    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      dof_scene::build_stripe(beats, make_scene(MIXED, FOCUS), LINES, stripe == 0 ? 2'b11 : 2'b10);
      dof_scene::add_gaps(beats, NO_GAPS);
      foreach (beats[i]) pending.push_back(beats[i]);
    end
    waited = 0;
    while (pending.size() > 0 || s_axis_tvalid) begin
      @(negedge clk);
      if (++waited == STALL_LIMIT) stop($sformatf("the stream stalled with %0d beats left", pending.size()));
    end
    clock_wait(LATENCY + 4);
    if (beats_taken != STRIPES * LINES * LINE_PIXELS || outputs_seen != STRIPES * (LINES - 8) * 240 || errors != 0)
      stop($sformatf("%0d beats taken, %0d outputs, %0d of them wrong", beats_taken, outputs_seen, errors));
    $display("PEAK EVENT drained 0 %0.3f", $realtime);

    // a self-test run of one background after an idle gap
    clock_wait(SELFTEST_DELAY);
    apb_transfer(1'b1, MBIST_CONTROL, 32'h101, data);
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited == START_WAIT) stop("s_axis_tready did not fall after the start");
    end while (s_axis_tready !== 1'b0);
    $display("PEAK EVENT selftest 0 %0.3f", $realtime - CLK_PERIOD / 2);
    clock_wait(SELFTEST_CLOCKS);
    if (s_axis_tready !== 1'b0) stop("the self-test run ended early");
    $dumpflush;
    $display("PEAK POWER RUN: %0d beats, %0d outputs checked, dumped from %0.3f ns to %0.3f ns", beats_taken,
             outputs_seen, first, $realtime);
    $finish;
  end

endmodule
