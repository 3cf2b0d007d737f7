// Self-checking testbench of sylhet_dof against the reference model
`timescale 1ns/1ps

module sylhet_dof_tb;
  import dof_model::*;
  import dof_stimulus::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real DRIVE_DELAY = 1.0;
  localparam real RESET_DELAY = 1.5;
  localparam real RESET_MINIMUM = 100.0;

  localparam logic [11:0] SETTINGS = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PASS_COUNT = 12'h008;
  localparam logic [11:0] MBIST_CONTROL = 12'h020;
  localparam logic [11:0] MBIST_INJECT = 12'h024;
  localparam logic [11:0] MBIST_INJECT_RANGE = 12'h028;
  localparam logic [11:0] MBIST_STATUS = 12'h02C;
  localparam logic [11:0] MBIST_FAIL = 12'h030;
  localparam logic [11:0] MBIST_SYNDROME_LOW = 12'h034;
  localparam logic [11:0] MBIST_SYNDROME_HIGH = 12'h038;
  localparam logic [11:0] MBIST_READ_LOW = 12'h03C;
  localparam logic [11:0] MBIST_READ_HIGH = 12'h040;

  // clocks and resets
  real clk_period = 7.41;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.41;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // design
  logic [39:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tlast = 0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tready;
  logic [29:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [19:0] scan_out;
  logic scan_mode = 0;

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
    .scan_mode     (scan_mode),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // results
  string test = "workload";
  int errors = 0;
  dof_stream model;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.2f ns (%s): %s", $realtime, test, message);
    if (errors == 200) begin
      $display("BENCH FAIL: %0d errors in %s, stopped early", errors, test);
      $finish;
    end
  endtask

  // Every check and drive of the core side happens at the falling edge of
  // clk, or 1 ns after the rising edge, so zero-delay netlists see no race.
  // A count n at the falling edge means the beat is taken at rising edge n + 1.
  typedef struct {
    result_t beat;
    longint accepted;
    int stripe;
  } expected_t;

  longint cycle = 0;
  expected_t expected [$];
  bit checking = 0;
  bit offer_taken = 0;
  bit ready_seen = 0;
  int clocks_since_reset = 0;
  int max_latency = 0;
  int outputs_seen = 0;
  int passes_seen = 0;
  longint beats_taken = 0;
  bit measuring = 0;
  longint measured_valid = 0;
  longint measured_taken = 0;
  bit run_window = 0;
  int outputs_dropped = 0;

  // Output beats whose rounded mean lay outside the legal range, by kind of
  // beat, channel (R, G, B) and end (low, high)
  localparam int BLURRED = 0;
  localparam int PASSED = 1;
  localparam int BYPASSED = 2;
  int limited [3][3][2];

  function automatic void count_limited(result_t beat);
    int kind;
    logic [9:0] mean;
    kind = beat.bypass ? BYPASSED : beat.passed ? PASSED : BLURRED;
    for (int channel = 0; channel < 3; channel++) begin
      mean = beat.mean[10 * channel +: 10];
      if (mean < LEGAL_LOW) limited[kind][channel][0]++;
      if (mean > LEGAL_HIGH) limited[kind][channel][1]++;
    end
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    result_t result;
    expected_t head;
    int latency;

    offer_taken = s_axis_tvalid && s_axis_tready && rst_n;

    // core reset and ready
    if (!rst_n) begin
      expected.delete();
      if (model != null) model.reset_core();
      clocks_since_reset = 0;
      ready_seen = 0;
      if (checking && s_axis_tready !== 1'b0) fail("s_axis_tready is not low during rst_n");
    end else begin
      clocks_since_reset++;
      if (checking) begin
        if (s_axis_tready === 1'b1) begin
          if (clocks_since_reset <= 3) fail($sformatf("s_axis_tready rose %0d clocks after rst_n", clocks_since_reset));
          ready_seen = 1;
        end else if (ready_seen && !run_window) begin
          fail("s_axis_tready fell outside rst_n");
          ready_seen = 0;
        end
      end
    end

    // input beats
    if (measuring && s_axis_tvalid) begin
      measured_valid++;
      if (offer_taken) measured_taken++;
    end
    if (offer_taken) begin
      result = model.accept(s_axis_tdata, s_axis_tlast, s_axis_tuser);
      beats_taken++;
      if (result.emit) expected.push_back('{beat: result, accepted: cycle, stripe: model.stripe});
    end

    // beats taken as a self-test run starts may never leave
    if (run_window)
      while (expected.size() > 0 && cycle - expected[0].accepted > LATENCY) begin
        void'(expected.pop_front());
        outputs_dropped++;
      end

    // output beats
    if (checking) begin
      if (m_axis_tvalid === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected output beat: data %h last %b user %b", m_axis_tdata, m_axis_tlast, m_axis_tuser));
        end else begin
          head = expected.pop_front();
          latency = int'(cycle - head.accepted);
          if (latency > max_latency) max_latency = latency;
          outputs_seen++;
          if (head.beat.passed) passes_seen++;
          count_limited(head.beat);
          if (latency != LATENCY)
            fail($sformatf("output (%0d, %0d) of stripe %0d left %0d clocks after its input beat", head.beat.x, head.beat.y,
                           head.stripe, latency));
          if (m_axis_tdata !== head.beat.data || m_axis_tlast !== head.beat.last || m_axis_tuser !== head.beat.user)
            fail($sformatf("output (%0d, %0d) of stripe %0d: rgb %0d %0d %0d last %b user %b, expected rgb %0d %0d %0d last %b user %b",
                           head.beat.x, head.beat.y, head.stripe, m_axis_tdata[9:0], m_axis_tdata[19:10], m_axis_tdata[29:20], m_axis_tlast,
                           m_axis_tuser, head.beat.data[9:0], head.beat.data[19:10], head.beat.data[29:20], head.beat.last,
                           head.beat.user));
        end
      end else begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is unknown");
        if (m_axis_tdata !== '0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== '0)
          fail($sformatf("output not zero without valid: data %h last %b user %b", m_axis_tdata, m_axis_tlast, m_axis_tuser));
      end
      while (expected.size() > 0 && cycle - expected[0].accepted > LATENCY) begin
        head = expected.pop_front();
        fail($sformatf("output (%0d, %0d) of stripe %0d never left", head.beat.x, head.beat.y, head.stripe));
      end
    end
  end

  // APB ready is low during presetn
  bit apb_checking = 0;
  always @(negedge pclk)
    if (apb_checking && !presetn && apb_pready !== 1'b0) fail("apb_pready is not low during presetn");

  // stream source
  beat_t pending [$];

  initial begin
    beat_t beat;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (s_axis_tvalid && offer_taken) begin
        s_axis_tvalid = 0;
        s_axis_tdata = '0;
        s_axis_tlast = 0;
        s_axis_tuser = '0;
      end
      if (!s_axis_tvalid && pending.size() > 0) begin
        if (pending[0].gap > 0) begin
          pending[0].gap--;
        end else begin
          beat = pending.pop_front();
          s_axis_tvalid = 1;
          s_axis_tdata = beat.data;
          s_axis_tlast = beat.last;
          s_axis_tuser = beat.user;
        end
      end
    end
  end

  task automatic clock_wait(int clocks);
    repeat (clocks) @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 100000);
    int clocks = 0;
    while (pending.size() > 0 || s_axis_tvalid) begin
      @(posedge clk);
      if (++clocks > limit) begin
        fail($sformatf("the stream stalled with %0d beats left", pending.size()));
        pending.delete();
        break;
      end
    end
  endtask

  task automatic wait_pending_below(int count);
    int clocks = 0;
    while (pending.size() > count) begin
      @(posedge clk);
      if (++clocks > 100000) begin
        fail("the stream stalled");
        break;
      end
    end
  endtask

  task automatic wait_drained();
    wait_sent();
    clock_wait(LATENCY + 4);
  endtask

  task automatic wait_ready(int limit = 1000);
    int clocks = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
      if (++clocks > limit) begin
        fail("s_axis_tready did not rise");
        break;
      end
    end
  endtask

  // APB master: one process makes every transfer, so that the simulator
  // builds the transfer once rather than at each call
  bit apb_requested = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  logic apb_response_error = 0;
  int apb_response_waits = 0;

  initial begin
    forever begin
      wait (apb_requested);
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : 32'd0;
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_penable = 1;
      apb_response_waits = 0;
      forever begin
        @(negedge pclk);
        if (apb_pready === 1'b1) break;
        if (++apb_response_waits > 200) begin
          fail($sformatf("APB access to %h never completed", apb_request_address));
          break;
        end
        @(posedge pclk);
      end
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_pwdata = '0;
      apb_requested = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int waits);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_requested = 1;
    wait (!apb_requested);
    read_data = apb_response_data;
    error = apb_response_error;
    waits = apb_response_waits;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit error_expected = 0);
    logic [31:0] ignored;
    logic error;
    int waits;
    apb_transfer(1, address, data, ignored, error, waits);
    if (waits != 0) fail($sformatf("write to %h took %0d wait states", address, waits));
    if (error !== error_expected) fail($sformatf("write to %h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 0);
    logic error;
    int waits;
    apb_transfer(0, address, 32'd0, data, error, waits);
    if (waits != 0) fail($sformatf("read of %h took %0d wait states", address, waits));
    if (error !== error_expected) fail($sformatf("read of %h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int polls = 0; polls < 300; polls++) begin
      apb_read(STATUS, status);
      if (!status[2]) return;
    end
    fail("STATUS.busy stayed 1");
  endtask

  // STATUS and PASS_COUNT lag the core by up to 1 us
  task automatic wait_status_fresh();
    #1500;
  endtask

  task automatic write_settings(settings_t settings);
    apb_write(SETTINGS, settings_register(settings));
    wait_not_busy();
    model.receive(settings);
  endtask

  task automatic send(beat_t beats [$], int mode);
    dof_scene::add_gaps(beats, mode);
    foreach (beats[i]) pending.push_back(beats[i]);
  endtask

  task automatic send_stripe(scene_t scene, int lines, logic [1:0] user, int mode);
    beat_t beats [$];
    dof_scene::build_stripe(beats, scene, lines, user);
    send(beats, mode);
  endtask

  task automatic send_frame(int stripes, int lines, int style, int mode, int focus = 400);
    for (int stripe = 0; stripe < stripes; stripe++)
      send_stripe(make_scene(style, focus), lines, stripe == 0 ? 2'b11 : 2'b10, mode);
  endtask

  // resets
  task automatic pulse_reset(bit core, bit apb, real length);
    if (core) rst_n = 0;
    if (apb) presetn = 0;
    #(length);
    rst_n = 1;
    presetn = 1;
  endtask

  task automatic at_reset_time();
    @(posedge clk);
    #(RESET_DELAY);
  endtask

  task automatic expect_frame_outputs(int outputs_before, int count, string what);
    if (outputs_seen - outputs_before != count) fail($sformatf("%s: %0d outputs, expected %0d", what, outputs_seen - outputs_before, count));
  endtask

  // tests
  task automatic run_workload();
    int stripes = 3;
    int lines = 14;
    write_settings(make_settings(400, 56));
    wait_ready();
    clock_wait(4);
    measuring = 1;
    send_frame(stripes, lines, MIXED, NO_GAPS);
    wait_sent();
    measuring = 0;
    wait_drained();
    expect_frame_outputs(0, stripes * (lines - 8) * 240, "workload");
    $display("workload: %0d beats in %0d clocks with TVALID, %0d outputs, %0d passed", measured_taken, measured_valid,
             outputs_seen, passes_seen);
    if (passes_seen == 0 || passes_seen == outputs_seen) fail("the scene should give both passed and blurred pixels");
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE pixels_per_clock %0.4f", measured_valid == 0 ? 0.0 : real'(measured_taken) / real'(measured_valid));
  endtask

  task automatic run_gaps();
    write_settings(make_settings(420, 48));
    send_frame(2, 12, MIXED, RANDOM_GAPS, 420);
    wait_drained();
    write_settings(make_settings(300, 120));
    send_stripe(make_scene(RANDOM), 12, 2'b11, RANDOM_GAPS);
    send_stripe(make_scene(MIXED, 300), 13, 2'b10, RANDOM_GAPS);
    wait_drained();
    expect_frame_outputs(0, 4 * 240 * 3 + 5 * 240, "gaps");

    // a backgrounds field of 0 runs all seven
    run_mbist(mbist_fault(0, 8, 2, 6, 47, 255, 255), "backgrounds 0, injection in SRAM 8, element 2, background 6");
    send_frame(2, 10, MIXED, RANDOM_GAPS, 300);
    wait_drained();

    // a stored 1 in bit 46, which element 2 reads first
    run_stored_bit(mbist_run(2), stored_bit(5, 1, 2, 37, 46), "stored bit in SRAM 5, element 2, background 1");
  endtask

  task automatic run_bypass();
    int frame_count;

    write_settings(make_settings(300, 200, 1));
    send_frame(2, 10, MIXED, LIGHT_GAPS, 300);
    wait_drained();
    frame_count = model.pass_count;
    if (frame_count != 2 * 2 * 240 || passes_seen != 2 * 2 * 240) fail($sformatf("bypass frame: %0d passed", passes_seen));

    // the same scene blurs without bypass
    write_settings(make_settings(300, 200, 0));
    send_frame(1, 10, MIXED, NO_GAPS, 300);
    wait_drained();
    if (passes_seen == outputs_seen) fail("no pixel blurred with bypass off");
    wait_status_fresh();
    expect_register(PASS_COUNT, frame_count);

    write_settings(make_settings(0, 255, 1));
    send_frame(1, 11, RANDOM, NO_GAPS);
    wait_drained();
    frame_count = model.pass_count;
    write_settings(make_settings(0, 255, 0));
    send_frame(1, 9, RANDOM, NO_GAPS);
    wait_drained();
    wait_status_fresh();
    expect_register(PASS_COUNT, frame_count);

    run_mbist(mbist_fault(7, 7, 3, 6, 3, 0, 255), "injection in SRAM 7, element 3, background 6");
    write_settings(make_settings(300, 200, 1));
    send_frame(1, 10, MIXED, LIGHT_GAPS, 300);
    wait_drained();

    // a stored 0 in the top row that the down element 3 reads first
    run_stored_bit(mbist_run(3), stored_bit(8, 2, 3, 60, 41), "stored bit in SRAM 8, element 3, background 2");
  endtask

  task automatic run_settings();
    settings_t second;

    // a new set before each frame
    for (int frame = 0; frame < 5; frame++) begin
      write_settings(random_settings());
      send_frame(1, 9 + frame % 2, frame % 2 ? RANDOM : MIXED, LIGHT_GAPS, model.received.focus);
      wait_drained();
    end

    // a change during a frame waits for the next frame start
    write_settings(make_settings(380, 64));
    send_frame(2, 10, MIXED, NO_GAPS, 380);
    wait_pending_below(2500);
    write_settings(make_settings(700, 150));
    wait_drained();
    send_frame(1, 10, MIXED, NO_GAPS, 700);
    wait_drained();

    // two quick writes: the second one arrives
    apb_write(SETTINGS, settings_register(make_settings(100, 20)));
    second = make_settings(550, 90);
    apb_write(SETTINGS, settings_register(second));
    wait_not_busy();
    model.receive(second);
    expect_register(SETTINGS, settings_register(second));
    send_frame(1, 10, MIXED, NO_GAPS, 550);
    wait_drained();

    // a frame start with only user[0]
    write_settings(make_settings(200, 33));
    send_stripe(make_scene(MIXED, 200), 10, 2'b01, NO_GAPS);
    send_stripe(make_scene(MIXED, 200), 9, 2'b10, NO_GAPS);
    wait_drained();

    wait_status_fresh();
    expect_register(STATUS, 32'h2);

    mbist_settings_during_run();

    // a stored 0 that only the last element reads
    run_stored_bit(mbist_run(5), stored_bit(6, 4, 5, 150, 38), "stored bit in SRAM 6, element 5, background 4");
  endtask

  // rst_n alone in mid-traffic, after 1, 2 and 4 writes in all
  task automatic run_reset_core();
    int writes [3] = '{1, 1, 2};
    settings_t settings;
    beat_t beats [$];

    // a stream error for the first reset to clear
    dof_scene::build_stripe(beats, make_scene(MIXED), 9, 2'b11);
    beats[8 * LINE_PIXELS + 30].last = 1;
    send(beats, NO_GAPS);
    wait_drained();
    check_error(1, "early TLAST before rst_n");

    foreach (writes[i]) begin
      if (writes[i] == 2) write_settings(make_settings($urandom_range(200, 700), $urandom_range(20, 120)));
      settings = make_settings($urandom_range(200, 700), $urandom_range(20, 120));
      write_settings(settings);
      send_frame(3, 10, MIXED, LIGHT_GAPS, settings.focus);
      wait_pending_below(3 * 10 * 248 - 9 * 248 - 30);
      at_reset_time();
      pulse_reset(1, 0, 200.0);

      // the rest of the frame, stripe starts included, is dropped
      wait_ready();
      wait_sent();
      clock_wait(40);
      if (expected.size() != 0) fail("outputs expected for beats dropped after rst_n");
      expect_register(SETTINGS, settings_register(settings));
      wait_not_busy();
      send_frame(1, 10, MIXED, LIGHT_GAPS, settings.focus);
      wait_drained();
      wait_status_fresh();
      expect_register(STATUS, 32'h2);
    end

    mbist_core_resets();

    // a stored 1 in bit 12 and an injection in bit 44, in one compare
    run_stored_bit(mbist_fault(6, 3, 2, 5, 44, 90, 90), stored_bit(3, 5, 2, 90, 12),
                   "stored bit and injection in SRAM 3, element 2, background 5");
  endtask

  // presetn alone in mid-traffic, after odd and even writes
  task automatic run_reset_apb();
    int writes [3] = '{1, 1, 2};
    int outputs_before;
    settings_t settings;
    foreach (writes[i]) begin
      if (writes[i] == 2) write_settings(make_settings($urandom_range(200, 700), $urandom_range(20, 120)));
      settings = make_settings($urandom_range(200, 700), $urandom_range(20, 120));
      write_settings(settings);
      outputs_before = outputs_seen;
      send_frame(2, 10, MIXED, LIGHT_GAPS, settings.focus);
      wait_pending_below(2 * 10 * 248 - 9 * 248 - 30);
      at_reset_time();
      pulse_reset(0, 1, 200.0);
      model.receive('0);
      read_after_ready(i % 2 ? PASS_COUNT : STATUS, $sformatf("presetn %0d of reset_apb", i + 1));

      // this frame keeps its settings, the next one takes zeros
      expect_register(SETTINGS, 32'h0);
      wait_not_busy();
      wait_drained();
      expect_frame_outputs(outputs_before, 2 * 2 * 240, "frame across presetn");
      send_frame(1, 10, MIXED, LIGHT_GAPS, settings.focus);
      wait_drained();
    end

    resets_around_presetn();
    mbist_apb_resets();

    // a stored 1 that the down element 4 reads first
    run_stored_bit(mbist_run(1), stored_bit(7, 0, 4, 230, 27), "stored bit in SRAM 7, element 4, background 0");
  endtask

  // STATUS and PASS_COUNT read 0 in their core fields until the first status
  // transfer after presetn has crossed
  task automatic expect_status_cleared(logic [11:0] address, logic [31:0] data, string what);
    if (address == STATUS && data[1:0] !== 2'b00)
      fail($sformatf("%s: STATUS reads %h just after presetn, expected 0 in bits 1 and 0", what, data));
    if (address == PASS_COUNT && data !== 32'h0)
      fail($sformatf("%s: PASS_COUNT reads %h just after presetn, expected 0", what, data));
  endtask

  // A read whose setup phase ends at the second pclk edge after apb_pready
  // rises, the last that the interface gives these values for
  task automatic read_after_ready(logic [11:0] address, string what);
    logic [31:0] data;
    int edges;
    edges = 0;
    do begin
      @(negedge pclk);
      if (++edges > 20) begin
        fail($sformatf("%s: apb_pready did not rise after presetn", what));
        break;
      end
    end while (apb_pready !== 1'b1);
    apb_setup_phase(0, address, 32'd0);
    apb_access_phase(data);
    apb_idle_cycles(1);
    expect_status_cleared(address, data, what);
  endtask

  // An APB read begun as the resets rise. After presetn it must wait in its
  // access phase while the synchronizer (two pclk edges) and the ready
  // register (one more) hold it, and complete at the fourth edge; otherwise
  // it completes at the second. A chained read follows back to back, so its
  // setup phase ends at the second edge after apb_pready rises.
  task automatic read_after_reset(bit apb_reset, logic [11:0] address, output logic [31:0] data, input bit chained,
                                  input logic [11:0] next_address, output logic [31:0] next_data);
    int edges;
    edges = 0;
    next_data = '0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge pclk);
    edges++;
    #(DRIVE_DELAY);
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      if (edges > 20) begin
        fail("APB read after reset never completed");
        break;
      end
      @(posedge pclk);
      edges++;
    end
    if (edges != (apb_reset ? 3 : 1))
      fail($sformatf("APB read begun as the reset ended completed at pclk edge %0d, expected %0d", edges + 1, apb_reset ? 4 : 2));
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail("APB read after reset has pslverr");
    @(posedge pclk);
    #(DRIVE_DELAY);
    if (chained) begin
      apb_penable = 0;
      apb_paddr = next_address;
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_penable = 1;
      @(negedge pclk);
      if (apb_pready !== 1'b1) fail("chained APB read after reset waited");
      if (apb_pslverr !== 1'b0) fail("chained APB read after reset has pslverr");
      next_data = apb_prdata;
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic run_reset_min();
    int offsets = 15;
    string names [3] = '{"rst_n", "presetn", "both"};
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        bit core;
        bit apb;
        settings_t written;
        logic [31:0] data;
        logic [31:0] next_data;
        logic [11:0] address;
        logic [11:0] next_address;
        logic [31:0] expected_settings;
        string what;
        core = (kind != 1);
        apb = (kind != 0);

        // traffic and a handover in flight when the reset starts
        send_frame(1, 9, (offset % 2) ? RANDOM : MIXED, LIGHT_GAPS, model.received.focus);
        if ($urandom_range(0, 1)) begin
          apb_read(STATUS, data);
          apb_read(PASS_COUNT, data);
        end
        wait_pending_below(150);
        written = random_settings();
        @(posedge pclk);
        #(DRIVE_DELAY);
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = 1;
        apb_paddr = SETTINGS;
        apb_pwdata = settings_register(written);
        @(posedge pclk);
        #(DRIVE_DELAY);
        apb_penable = 1;
        @(negedge pclk);
        if (apb_pready !== 1'b1) fail("SETTINGS write waited");
        fork
          begin
            @(posedge pclk);
            #(DRIVE_DELAY);
            apb_psel = 0;
            apb_penable = 0;
            apb_pwrite = 0;
          end
        join_none
        repeat (offset) @(posedge clk);
        at_reset_time();
        if (core) rst_n = 0;
        if (apb) presetn = 0;
        #(RESET_MINIMUM);
        rst_n = 1;
        presetn = 1;
        model.receive(apb ? settings_t'('0) : written);
        address = SETTINGS;
        if (apb && offset % 3 == 1) address = STATUS;
        if (apb && offset % 3 == 2) address = PASS_COUNT;
        next_address = (address == STATUS) ? PASS_COUNT : STATUS;
        read_after_reset(apb, address, data, apb, next_address, next_data);
        what = $sformatf("%s at offset %0d", names[kind], offset);
        expected_settings = apb ? 32'h0 : settings_register(written);
        if (address == SETTINGS && data !== expected_settings)
          fail($sformatf("%s: SETTINGS reads %h after reset, expected %h", what, data, expected_settings));
        if (apb) begin
          expect_status_cleared(address, data, what);
          expect_status_cleared(next_address, next_data, what);
        end

        wait_ready(2000);
        wait_sent();
        wait_not_busy();
        expect_register(SETTINGS, expected_settings);
      end
    end
    send_frame(1, 9, MIXED, LIGHT_GAPS, model.received.focus);
    wait_drained();

    mbist_in_scan_mode();

    // Two stored 1s in one word, one at the bit injected in row 5, which
    // cancel there, so only the rows outside the injected one fail.
    run_stored_bit(mbist_fault(1, 0, 2, 0, 45, 66, 66), stored_bits(0, 0, 2, 66, (48'd1 << 45) | (48'd1 << 3)),
                   "stored bits 45 and 3 and injection in bit 45 of SRAM 0, element 2, background 0");
  endtask

  task automatic check_error(bit value, string what);
    logic [31:0] status;
    wait_status_fresh();
    apb_read(STATUS, status);
    if (status[0] !== value) fail($sformatf("%s: stream_error is %b", what, status[0]));
    if (model.stream_error != value) fail($sformatf("%s: the model's stream_error is %b", what, model.stream_error));
  endtask

  task automatic clear_error();
    apb_write(STATUS, 32'h1);
    wait_not_busy();
    model.clear_error();
  endtask

  task automatic run_malformed();
    beat_t beats [$];
    int outputs_before;

    // normal stripes of several heights back to back
    send_frame(1, 11, MIXED, NO_GAPS);
    send_stripe(make_scene(MIXED), 9, 2'b10, LIGHT_GAPS);
    send_stripe(make_scene(RANDOM), 13, 2'b10, NO_GAPS);
    wait_drained();
    check_error(0, "regular stripes");

    // early TLAST, and at column 0
    outputs_before = outputs_seen;
    dof_scene::build_stripe(beats, make_scene(MIXED), 12, 2'b10);
    beats[9 * LINE_PIXELS + 100].last = 1;
    send(beats, LIGHT_GAPS);
    wait_drained();
    expect_frame_outputs(outputs_before, 240 + 96, "stripe with an early TLAST");
    check_error(1, "early TLAST");
    apb_write(STATUS, 32'h0);
    apb_write(STATUS, 32'hFFFF_FFFE);
    check_error(1, "writes of 0 to stream_error");
    clear_error();
    check_error(0, "stream_error cleared");
    send_stripe(make_scene(MIXED), 10, 2'b10, NO_GAPS);
    wait_drained();
    check_error(0, "stripe after the wait");
    dof_scene::build_stripe(beats, make_scene(MIXED), 10, 2'b10);
    beats[8 * LINE_PIXELS].last = 1;
    send(beats, NO_GAPS);
    send_stripe(make_scene(MIXED), 10, 2'b10, NO_GAPS);
    wait_drained();
    check_error(1, "TLAST at column 0");
    clear_error();

    // missing TLAST
    outputs_before = outputs_seen;
    dof_scene::build_stripe(beats, make_scene(RANDOM), 12, 2'b10);
    beats[10 * LINE_PIXELS - 1].last = 0;
    send(beats, RANDOM_GAPS);
    send_stripe(make_scene(MIXED), 10, 2'b10, RANDOM_GAPS);
    wait_drained();
    expect_frame_outputs(outputs_before, 2 * 240 + 2 * 240, "stripe with a missing TLAST");
    check_error(1, "missing TLAST");

    // a clear sent with a settings handover
    apb_write(SETTINGS, settings_register(make_settings(350, 70)));
    apb_write(STATUS, 32'h1);
    wait_not_busy();
    model.receive(make_settings(350, 70));
    model.clear_error();
    check_error(0, "clear during a handover");
    expect_register(SETTINGS, settings_register(make_settings(350, 70)));

    // stripe start in mid-line: the stripe so far is cut at line 9, column 60
    outputs_before = outputs_seen;
    dof_scene::build_stripe(beats, make_scene(MIXED, 350), 12, 2'b10);
    while (beats.size() > 9 * LINE_PIXELS + 60) void'(beats.pop_back());
    send(beats, LIGHT_GAPS);
    send_stripe(make_scene(MIXED, 350), 10, 2'b10, LIGHT_GAPS);
    wait_drained();
    expect_frame_outputs(outputs_before, 240 + 56 + 2 * 240, "stripe start in mid-line");
    check_error(1, "stripe start in mid-line");
    clear_error();
    check_error(0, "stream_error cleared");

    // frame start in mid-line, with new settings
    dof_scene::build_stripe(beats, make_scene(MIXED, 350), 12, 2'b10);
    while (beats.size() > 8 * LINE_PIXELS + 150) void'(beats.pop_back());
    send(beats, NO_GAPS);
    write_settings(make_settings(600, 100));
    send_stripe(make_scene(MIXED, 600), 10, 2'b11, NO_GAPS);
    send_stripe(make_scene(MIXED, 600), 10, 2'b10, NO_GAPS);
    wait_drained();
    check_error(1, "frame start in mid-line");
    clear_error();

    // frame start with only user[0] in mid-line
    dof_scene::build_stripe(beats, make_scene(RANDOM), 10, 2'b10);
    while (beats.size() > 9 * LINE_PIXELS + 5) void'(beats.pop_back());
    send(beats, NO_GAPS);
    send_stripe(make_scene(MIXED, 600), 10, 2'b01, NO_GAPS);
    wait_drained();
    check_error(1, "frame start with user[0] in mid-line");

    // self-test runs that cut a frame, in an output line and near a line end
    clear_error();
    for (int cut = 0; cut < 2; cut++)
      mbist_during_stream(cut ? mbist_run(1) : mbist_fault(4, 3, 5, 3, 16, 128, 130), cut ? RANDOM_GAPS : NO_GAPS,
                          cut ? 2 * LINE_PIXELS - 215 : 11 * LINE_PIXELS - 60,
                          cut ? "a run while a frame streams" : "injection in SRAM 3 while a frame streams");

    // a change that element 0 of the next background writes over
    run_stored_bit(mbist_run(2), stored_bit(4, 1, 0, 128, 47), "stored bit in SRAM 4 before element 0 of background 1");
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h00C, 12'h010, 12'h100, 12'h400, 12'h404, 12'h408, 12'h800, 12'hFFC};
    logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h009};
    settings_t settings;
    int count_first;
    int count_second;

    // values after the reset; busy and settings_held follow the first handover
    expect_register(SETTINGS, 32'h0);
    expect_register(STATUS, 32'h0, 32'hFFFF_FFF9);
    expect_register(PASS_COUNT, 32'h0);
    expect_mbist_reset("after the resets");
    wait_not_busy();
    wait_status_fresh();
    expect_register(STATUS, 32'h2);

    // SETTINGS fields
    apb_write(SETTINGS, 32'hFFFF_FFFF);
    expect_register(SETTINGS, 32'h80FF_03FF);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      apb_write(SETTINGS, 32'h1 << bit_index);
      expect_register(SETTINGS, (32'h1 << bit_index) & 32'h80FF_03FF);
    end
    for (int i = 0; i < 6; i++) begin
      data = $urandom;
      apb_write(SETTINGS, data);
      expect_register(SETTINGS, data & 32'h80FF_03FF);
    end
    settings = make_settings(410, 52);
    write_settings(settings);

    // STATUS ignores all but bit 0
    apb_write(STATUS, 32'hFFFF_FFFE);
    apb_write(STATUS, 32'hFFFF_FFFF);
    wait_not_busy();
    wait_status_fresh();
    expect_register(STATUS, 32'h2);

    // errors change nothing
    apb_write(PASS_COUNT, 32'h0012_3456, 1);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      if (data !== 32'h0) fail($sformatf("read of unmapped %h gives %h", unmapped[i], data));
      apb_write(unmapped[i], 32'h8000_0155, 1);
    end
    foreach (unaligned[i]) apb_write(unaligned[i], 32'h8000_0155, 1);
    expect_register(SETTINGS, settings_register(settings));
    expect_register(PASS_COUNT, 32'h0);
    expect_register(STATUS, 32'h2);

    // PASS_COUNT of two frames
    send_frame(2, 10, MIXED, LIGHT_GAPS, 410);
    wait_drained();
    count_first = model.pass_count;
    send_frame(1, 11, MIXED, NO_GAPS, 410);
    wait_drained();
    count_second = model.pass_count;
    wait_status_fresh();
    expect_register(PASS_COUNT, count_first);
    apb_write(PASS_COUNT, 32'h0, 1);
    expect_register(PASS_COUNT, count_first);
    send_frame(1, 9, RANDOM, NO_GAPS);
    wait_drained();
    wait_status_fresh();
    expect_register(PASS_COUNT, count_second);
    $display("apb: passed pixels %0d and %0d", count_first, count_second);

    mbist_registers();

    // an access begun during presetn waits in its access phase
    at_reset_time();
    presetn = 0;
    #(50.0);
    fork
      begin
        #(100.0);
        presetn = 1;
      end
    join_none
    begin
      logic error;
      int waits;
      apb_transfer(0, SETTINGS, 32'd0, data, error, waits);
      if (waits < 2) fail($sformatf("read during presetn took %0d wait states", waits));
      if (data !== 32'h0 || error !== 1'b0) fail($sformatf("read during presetn: %h, pslverr %b", data, error));
    end
    model.receive('0);
    wait_not_busy();
    send_frame(1, 9, MIXED, NO_GAPS);
    wait_drained();

    // a stored 0 after element 0 has written it
    run_stored_bit(mbist_run(1), stored_bit(2, 0, 1, 100, 5), "stored bit in SRAM 2, element 1, background 0");
  endtask

  // Rounding edges: stripes of random pixels whose blurred means lie at a
  // rounding half or just below it
  task automatic send_rounding_edges(settings_t settings, int stripes);
    beat_t beats [$];
    string kinds [2] = '{"below a half", "on a half"};
    string channels [3] = '{"red", "green", "blue"};
    write_settings(settings);
    for (int stripe = 0; stripe < stripes; stripe++) begin
      dof_scene::build_stripe(beats, make_scene(RANDOM), 9, stripe == 0 ? 2'b11 : 2'b10);
      dof_scene::add_rounding_edges(beats, settings);
      send(beats, NO_GAPS);
    end
    wait_drained();
    $display("%s: rounding edges below a half R %0d G %0d B %0d, on a half R %0d G %0d B %0d", test,
             dof_scene::rounding_edges[0][0], dof_scene::rounding_edges[1][0], dof_scene::rounding_edges[2][0],
             dof_scene::rounding_edges[0][1], dof_scene::rounding_edges[1][1], dof_scene::rounding_edges[2][1]);
    foreach (dof_scene::rounding_edges[channel, kind])
      if (dof_scene::rounding_edges[channel][kind] == 0)
        fail($sformatf("no rounding edge %s in %s", kinds[kind], channels[channel]));
  endtask

  // every bin of the legal range must have been hit
  task automatic check_limited();
    string kinds [3] = '{"blurred", "passed", "bypass"};
    string channels [3] = '{"red", "green", "blue"};
    string ends [2] = '{"low", "high"};
    for (int kind = 0; kind < 3; kind++)
      $display("%s: %s beats limited, low R %0d G %0d B %0d, high R %0d G %0d B %0d", test, kinds[kind],
               limited[kind][0][0], limited[kind][1][0], limited[kind][2][0],
               limited[kind][0][1], limited[kind][1][1], limited[kind][2][1]);
    for (int kind = 0; kind < 3; kind++)
      for (int channel = 0; channel < 3; channel++)
        for (int side = 0; side < 2; side++)
          if (limited[kind][channel][side] == 0)
            fail($sformatf("no %s beat with %s limited %s", kinds[kind], channels[channel], ends[side]));
  endtask

  task automatic run_extremes();
    // colors about both ends of the legal range: blurred and passed beats,
    // then the same scene under bypass
    write_settings(make_settings(400, 255));
    send_stripe(make_scene(RANGE_ENDS, 400, 0, 0), 9, 2'b11, NO_GAPS);
    send_stripe(make_scene(RANGE_ENDS, 400, 0, 2), 9, 2'b10, LIGHT_GAPS);
    wait_drained();
    write_settings(make_settings(400, 255, 1));
    send_stripe(make_scene(RANGE_ENDS, 400, 0, 1), 9, 2'b11, NO_GAPS);
    wait_drained();

    // r = 63 everywhere at one depth
    write_settings(make_settings(0, 255));
    send_stripe(make_scene(FLAT, 0, 1023), 10, 2'b11, NO_GAPS);
    wait_drained();

    // foreground r = 63 against background r = 0
    write_settings(make_settings(1023, 255));
    send_stripe(make_scene(BLOCKS), 10, 2'b11, LIGHT_GAPS);
    wait_drained();

    // aperture 0: every pixel passes
    write_settings(make_settings(512, 0));
    send_stripe(make_scene(RANDOM), 9, 2'b11, NO_GAPS);
    wait_drained();

    // every radius along the line
    write_settings(make_settings(0, 16));
    send_stripe(make_scene(RAMP), 10, 2'b11, NO_GAPS);
    wait_drained();

    // solid colors 1023 and 0 under strong blur
    write_settings(make_settings(100, 255));
    send_stripe(make_scene(SOLID, 0, 600, 1023), 10, 2'b11, NO_GAPS);
    send_stripe(make_scene(SOLID, 0, 600, 0), 9, 2'b10, NO_GAPS);
    wait_drained();

    // equal depths with partial coverage
    write_settings(make_settings(500, 64));
    send_stripe(make_scene(FLAT, 0, 600), 10, 2'b11, NO_GAPS);
    send_stripe(make_scene(FLAT, 0, 575), 9, 2'b10, NO_GAPS);
    wait_drained();

    // focus at the top of the range, depth 0
    write_settings(make_settings(1023, 20));
    send_stripe(make_scene(RAMP), 9, 2'b11, NO_GAPS);
    wait_drained();

    // means on a rounding half and just below one
    send_rounding_edges(make_settings(512, 255), 3);

    check_limited();

    run_mbist(mbist_fault(6, 2, 4, 5, 45, 17, 200), "injection in SRAM 2, element 4, background 5");
    send_stripe(make_scene(RAMP), 10, 2'b11, NO_GAPS);
    wait_drained();

    // a stored 1 in the bottom row that the down element 4 reads first
    run_stored_bit(mbist_run(4), stored_bit(0, 3, 4, 200, 2), "stored bit in SRAM 0, element 4, background 3");
  endtask

  // Transfers driven straight from the test, back to back with no idle
  // cycle between them, so that a run of reads samples STATUS in every
  // other pclk cycle.
  task automatic apb_setup_phase(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
  endtask

  task automatic apb_access_phase(output logic [31:0] data);
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1;
    @(negedge pclk);
    if (apb_pready !== 1'b1) fail($sformatf("back-to-back access to %h waited", apb_paddr));
    if (apb_pslverr !== 1'b0) fail($sformatf("back-to-back access to %h has pslverr", apb_paddr));
    data = apb_prdata;
  endtask

  task automatic apb_idle_cycles(int cycles);
    if (cycles > 0) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_pwdata = '0;
      repeat (cycles - 1) @(posedge pclk);
    end
  endtask

  // Two handovers asked for 0 to 7 pclk cycles apart, the second by a
  // SETTINGS write or a STATUS clear, and then STATUS read back to back from
  // the first or the second cycle after it. Once busy has read 0 it must
  // stay 0, because nothing else starts a handover.
  task automatic spaced_handovers();
    settings_t first;
    settings_t second;
    logic [31:0] data;
    bit idle_seen;
    for (int clear = 0; clear < 2; clear++)
      for (int spacing = 0; spacing < 8; spacing++)
        for (int phase = 0; phase < 2; phase++) begin
          first = random_settings();
          second = clear ? first : random_settings();
          apb_setup_phase(1, SETTINGS, settings_register(first));
          apb_access_phase(data);
          apb_idle_cycles(spacing);
          if (clear) apb_setup_phase(1, STATUS, 32'h1);
          else apb_setup_phase(1, SETTINGS, settings_register(second));
          apb_access_phase(data);
          apb_idle_cycles(phase);
          idle_seen = 0;
          for (int read = 0; read < 16; read++) begin
            apb_setup_phase(0, STATUS, 32'd0);
            apb_access_phase(data);
            if (!data[2]) idle_seen = 1;
            else if (idle_seen)
              fail($sformatf("busy read 1 again after 0, read %0d after the %s %0d cycles later", read,
                             clear ? "clear" : "second write", spacing));
          end
          apb_idle_cycles(1);
          wait_not_busy();
          model.receive(second);
          if (clear) model.clear_error();

          // the core holds the last value once busy reads 0
          if (spacing == 0 && phase == 0) begin
            send_frame(1, 9, MIXED, NO_GAPS, second.focus);
            wait_drained();
          end
        end
  endtask

  // SETTINGS writes while rst_n holds the core, which can acknowledge none
  // of them, so busy must read 1 from the first write until rst_n rises.
  // The writes start 300 ns into the reset, once the APB side has seen the
  // core's acknowledge cleared. With early set, rst_n falls instead in the
  // access phase of the first write, whose busy is left unchecked because the
  // cleared acknowledge has not yet crossed.
  int early_idle = 0;

  // The core sends no status while rst_n is low, so every read during the
  // reset must give the STATUS fields and PASS_COUNT read just before it.
  logic [31:0] status_before_reset;
  logic [31:0] count_before_reset;

  task automatic read_before_core_reset();
    wait_status_fresh();
    apb_read(STATUS, status_before_reset);
    apb_read(PASS_COUNT, count_before_reset);
  endtask

  task automatic read_status_in_core_reset(output logic [31:0] status, input string what);
    logic [31:0] count;
    apb_read(STATUS, status);
    apb_read(PASS_COUNT, count);
    if (status[1:0] !== status_before_reset[1:0] || count !== count_before_reset)
      fail($sformatf("during rst_n (%s) STATUS reads %h and PASS_COUNT %0d, before it %h and %0d", what,
                     status, count, status_before_reset, count_before_reset));
  endtask

  task automatic writes_in_core_reset(int writes, bit early);
    settings_t settings;
    logic [31:0] status;
    int first;

    first = 0;
    read_before_core_reset();
    if (early) begin
      settings = random_settings();
      apb_setup_phase(1, SETTINGS, settings_register(settings));
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_penable = 1;
      at_reset_time();
      rst_n = 0;
      @(negedge pclk);
      if (apb_pready !== 1'b1) fail("SETTINGS write cut by rst_n waited");
      apb_idle_cycles(1);
      #(100.0);
      read_status_in_core_reset(status, "after the write cut by it");
      if (!status[2]) early_idle++;
      first = 1;
    end else begin
      at_reset_time();
      rst_n = 0;
    end
    #(300.0);
    for (int write = first; write < writes; write++) begin
      settings = random_settings();
      apb_write(SETTINGS, settings_register(settings));
      for (int read = 0; read < 4; read++) begin
        read_status_in_core_reset(status, $sformatf("after write %0d of %0d", write + 1, writes));
        if (!status[2]) fail($sformatf("busy reads 0 during rst_n after write %0d of %0d", write + 1, writes));
      end
    end
    #(200.0);
    at_reset_time();
    rst_n = 1;
    model.receive(settings);
    wait_ready(2000);
    wait_not_busy();
    expect_register(SETTINGS, settings_register(settings));
    send_frame(1, 9, MIXED, LIGHT_GAPS, settings.focus);
    wait_drained();
  endtask

  task automatic run_handover();
    spaced_handovers();
    for (int round = 0; round < 4; round++)
      for (int writes = 1; writes <= 3; writes++) begin
        // one more handover before the reset changes the toggle's parity
        if (round % 2 == 1) write_settings(random_settings());
        writes_in_core_reset(writes, round >= 2);
      end
    $display("handover: %0d of 6 writes cut by rst_n read busy 0", early_idle);

    for (int runs = 0; runs < 2; runs++) begin
      if (runs) run_mbist(mbist_run(1), "a run before rst_n");
      mbist_start_in_core_reset(runs ? "a start during rst_n after a run" : "a start during rst_n");
    end

    // SRAMs 1 and 7 fail first in one compare, the first by a stored bit
    run_stored_bit(mbist_fault(7, 7, 3, 6, 2, 17, 17), stored_bit(1, 6, 3, 17, 20),
                   "stored bit in SRAM 1 and injection in SRAM 7, element 3, background 6");
  endtask

  // presetn while a SETTINGS handover is in flight, offset from the pclk
  // edge that toggles its request (one edge after the write completes)
  task automatic handover_under_presetn(int writes_before, real offset);
    settings_t held;
    settings_t sent;
    settings_t taken;
    longint beats_before;
    int clocks;
    int errors_before;

    // the core holds one value and a second is on its way
    if (writes_before == 2) write_settings(random_blur());
    held = random_blur();
    write_settings(held);
    do sent = random_blur(); while (sent.focus < held.focus + 100 && held.focus < sent.focus + 100);
    apb_write(SETTINGS, settings_register(sent));
    #(PCLK_PERIOD - DRIVE_DELAY + offset);
    presetn = 0;
    #(RESET_MINIMUM + 20.0);
    presetn = 1;

    // A frame starts at once, before the zero resend can arrive. Its
    // settings are those of the handover if the request had toggled, else
    // those the core held.
    taken = (offset > 0.0) ? sent : held;
    model.receive(taken);
    errors_before = errors;
    beats_before = beats_taken;
    send_stripe(make_scene(MIXED, taken.focus), 9, 2'b11, NO_GAPS);
    read_after_ready(writes_before == 2 ? PASS_COUNT : STATUS, $sformatf("presetn at %0.2f ns", offset));
    clocks = 0;
    while (beats_taken == beats_before) begin
      @(posedge clk);
      if (++clocks > 100) begin
        fail("the frame after presetn was not taken");
        break;
      end
    end
    model.receive('0);

    // the zero settings follow
    wait_not_busy();
    expect_register(SETTINGS, 32'h0);
    wait_drained();
    if (errors != errors_before)
      fail($sformatf("presetn %0.2f ns from the request toggle, after %0d writes: the next frame did not run with focus %0d aperture %0d",
                     offset, writes_before, taken.focus, taken.aperture));
    send_stripe(make_scene(MIXED), 9, 2'b11, NO_GAPS);
    wait_drained();
  endtask

  // Offsets of 2.5 ns from before the toggle to after the core's copy. The
  // first clk period after the toggle is left out, because there presetn can
  // take the request back before the core's synchronizer has sampled it.
  task automatic run_reset_apb_handover();
    int outputs_before;
    int frames;
    real offset;
    outputs_before = outputs_seen;
    frames = 0;
    for (int step = 0; step < 20; step++) begin
      offset = -18.25 + 2.5 * step;
      if (offset > 0.0 && offset < clk_period + 0.5) continue;
      for (int writes_before = 1; writes_before <= 2; writes_before++) begin
        handover_under_presetn(writes_before, offset);
        frames += 2;
      end
    end
    expect_frame_outputs(outputs_before, frames * 240, "frames around presetn");
    if (frames < 60) fail($sformatf("only %0d frames around presetn", frames));
  endtask

  // pclk edges since each reset rose, 0 while it is low
  int edges_after_presetn = 0;
  int edges_after_rst_n = 0;

  always @(posedge pclk) begin
    edges_after_presetn <= presetn ? edges_after_presetn + 1 : 0;
    edges_after_rst_n <= rst_n ? edges_after_rst_n + 1 : 0;
  end

  localparam int PRESETN_ONLY = 0;
  localparam int CORE_RESET_BEFORE_EDGE_3 = 1;
  localparam int CORE_RESET_FROM_EDGE_3 = 2;

  int busy_reads = 0;

  // busy due in a read whose setup phase ends at these edges: 1, 0, or -1
  // where either value may be read
  function automatic int busy_expected(int kind, int presetn_edge, int rst_n_edge);
    case (kind)
      PRESETN_ONLY: return presetn_edge <= 9 ? 1 : (presetn_edge >= 12 ? 0 : -1);
      CORE_RESET_BEFORE_EDGE_3: return rst_n_edge <= 3 ? 1 : (rst_n_edge >= 9 ? 0 : -1);
      default: return rst_n_edge >= 12 ? 0 : -1;
    endcase
  endfunction

  function automatic int edges_after(bit core);
    return core ? edges_after_rst_n : edges_after_presetn;
  endfunction

  // Waits until a setup phase driven next ends at this edge after the rise
  // of presetn or rst_n. Called at a pclk edge plus the drive delay.
  task automatic setup_ends_at(bit core, int number, string what);
    while (edges_after(core) < number - 2) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
    if (edges_after(core) != number - 2)
      fail($sformatf("%s: no read can have its setup phase end at edge %0d, already at %0d", what, number, edges_after(core) + 2));
  endtask

  // STATUS reads back to back until a setup phase has ended at the last edge
  // after the rise of presetn or rst_n
  task automatic busy_reads_until(int kind, bit core, int last, string what);
    logic [31:0] data;
    int presetn_edge;
    int rst_n_edge;
    int expected;
    do begin
      apb_setup_phase(0, STATUS, 32'd0);
      apb_access_phase(data);
      presetn_edge = edges_after_presetn;
      rst_n_edge = edges_after_rst_n;
      expected = busy_expected(kind, presetn_edge, rst_n_edge);
      busy_reads++;
      if (expected >= 0 && data[2] !== expected[0])
        fail($sformatf("%s: busy reads %b at pclk edge %0d after presetn rises (edge %0d after rst_n), expected %0d",
                       what, data[2], presetn_edge, rst_n_edge, expected));
    end while ((core ? rst_n_edge : presetn_edge) < last);
    apb_idle_cycles(1);
  endtask

  // A delay from now, made 1 ns longer where it would end within 0.5 ns of
  // a clk edge, so that rst_n never changes as the checks at the falling
  // edge of clk run.
  function automatic real clear_of_clk(real delay);
    real half;
    real phase;
    half = clk_period / 2.0;
    phase = ($realtime + delay) - half * $floor(($realtime + delay) / half);
    return (phase < 0.5 || phase > half - 0.5) ? delay + 1.0 : delay;
  endfunction

  // presetn of 120 ns that rises 1.5 ns after a pclk edge, and rst_n falling
  // fall ns after that rise and held for length ns
  task automatic busy_after_presetn(int kind, real fall, real length, int parity);
    string what;
    what = $sformatf("presetn, rst_n from %0.1f ns for %0.1f ns", fall, length);
    if (kind == PRESETN_ONLY) what = "presetn alone";

    @(posedge pclk);
    #(RESET_DELAY);
    presetn = 0;
    #(RESET_MINIMUM + 20.0);
    presetn = 1;
    model.receive('0);
    if (kind != PRESETN_ONLY)
      fork
        begin
          #(clear_of_clk(fall));
          rst_n = 0;
          #(clear_of_clk(length));
          rst_n = 1;
        end
      join_none

    // from edge 3 or 4 after presetn, and for rst_n from edge 9 or 12 after it
    if (kind != CORE_RESET_FROM_EDGE_3) begin
      setup_ends_at(0, 3 + parity, what);
      busy_reads_until(kind, kind == CORE_RESET_BEFORE_EDGE_3, kind == PRESETN_ONLY ? 15 : 3, what);
    end
    if (kind != PRESETN_ONLY) begin
      if (kind == CORE_RESET_FROM_EDGE_3) begin
        wait (!rst_n);
        @(posedge pclk);
        #(DRIVE_DELAY);
      end
      setup_ends_at(1, (kind == CORE_RESET_BEFORE_EDGE_3 ? 9 : 12) + parity, what);
      busy_reads_until(kind, 1, 18, what);
    end

    wait_ready(2000);
    wait_not_busy();
    expect_register(SETTINGS, 32'h0);
  endtask

  // rst_n falling around the rise of presetn, whose pclk edges 1, 2 and 3
  // come 18.5, 38.5 and 58.5 ns after it. The rst_n lengths move its rise
  // across the clk period.
  task automatic resets_around_presetn();
    real early [6] = '{3.0, 25.0, 40.0, 45.0, 50.0, 55.5};
    real late [4] = '{60.0, 71.0, 96.0, 131.0};
    int count;

    if (clk_period > 7.41) fail($sformatf("the busy edges hold for a clk period up to 7.41 ns, not %0.2f", clk_period));
    count = 0;
    for (int delay = 0; delay < 4; delay++) begin
      #(delay * 2.9);
      busy_after_presetn(PRESETN_ONLY, 0.0, 0.0, count++ % 2);
    end
    foreach (early[i])
      for (int step = 0; step < 16; step++)
        busy_after_presetn(CORE_RESET_BEFORE_EDGE_3, early[i], RESET_MINIMUM + 1.3 * step, count++ % 2);
    foreach (late[i])
      for (int step = 0; step < 4; step++)
        busy_after_presetn(CORE_RESET_FROM_EDGE_3, late[i], RESET_MINIMUM + 4.6 * step, count++ % 2);
    $display("reset_apb: %0d resets around presetn, %0d STATUS reads", count, busy_reads);

    send_frame(1, 9, MIXED, NO_GAPS, model.received.focus);
    wait_drained();
  endtask

  // Memory self-test

  // Low periods of s_axis_tready outside rst_n, in clocks. At the first low
  // clock of a self-test run the model waits for a frame start, because the
  // run has overwritten the stripe in the line store.
  bit ready_high = 0;
  int ready_low = 0;
  int ready_lows = 0;
  int ready_low_clocks = 0;
  longint ready_rose_at = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      ready_high = 0;
      ready_low = 0;
    end else if (s_axis_tready === 1'b1) begin
      if (!ready_high) ready_rose_at = cycle;
      if (ready_low > 0) begin
        ready_low_clocks = ready_low;
        ready_lows++;
      end
      ready_high = 1;
      ready_low = 0;
    end else if (ready_high || ready_low > 0) begin
      if (ready_high && run_window) model.waiting_for_frame = 1;
      ready_high = 0;
      ready_low++;
    end
  end

  function automatic string mbist_name(logic [11:0] address);
    case (address)
      MBIST_CONTROL:       return "MBIST_CONTROL";
      MBIST_INJECT:        return "MBIST_INJECT";
      MBIST_INJECT_RANGE:  return "MBIST_INJECT_RANGE";
      MBIST_STATUS:        return "MBIST_STATUS";
      MBIST_FAIL:          return "MBIST_FAIL";
      MBIST_SYNDROME_LOW:  return "MBIST_SYNDROME_LOW";
      MBIST_SYNDROME_HIGH: return "MBIST_SYNDROME_HIGH";
      MBIST_READ_LOW:      return "MBIST_READ_LOW";
      MBIST_READ_HIGH:     return "MBIST_READ_HIGH";
      default:             return $sformatf("%h", address);
    endcase
  endfunction

  // Register checks and runs are each made by one process, as the APB
  // transfers are, so that the simulator builds them once.
  logic [11:0] check_address [9];
  logic [31:0] check_value [9];
  int check_count = 0;
  string check_what;
  bit check_requested = 0;

  initial begin
    forever begin
      logic [31:0] data;
      wait (check_requested);
      for (int i = 0; i < check_count; i++) begin
        apb_read(check_address[i], data);
        if (data !== check_value[i])
          fail($sformatf("%s: %s reads %h, expected %h", check_what, mbist_name(check_address[i]), data, check_value[i]));
      end
      check_requested = 0;
    end
  end

  task automatic request_checks(int count, string what);
    check_count = count;
    check_what = what;
    check_requested = 1;
    wait (!check_requested);
  endtask

  task automatic expect_mbist(logic [11:0] address, logic [31:0] value, string what);
    check_address[0] = address;
    check_value[0] = value;
    request_checks(1, what);
  endtask

  task automatic expect_mbist_registers(logic [31:0] status, logic [31:0] failure, logic [47:0] syndrome,
                                        logic [47:0] read_word, string what);
    check_address[0] = MBIST_STATUS;
    check_address[1] = MBIST_FAIL;
    check_address[2] = MBIST_SYNDROME_LOW;
    check_address[3] = MBIST_SYNDROME_HIGH;
    check_address[4] = MBIST_READ_LOW;
    check_address[5] = MBIST_READ_HIGH;
    check_value[0] = status;
    check_value[1] = failure;
    check_value[2] = syndrome[31:0];
    check_value[3] = {16'd0, syndrome[47:32]};
    check_value[4] = read_word[31:0];
    check_value[5] = {16'd0, read_word[47:32]};
    request_checks(6, what);
  endtask

  task automatic expect_mbist_result(mbist_t run, string what);
    expect_mbist_registers(mbist_status(run), mbist_fail(run), mbist_syndrome(run), mbist_read_word(run), what);
  endtask

  task automatic expect_mbist_reset(string what);
    check_address = '{MBIST_CONTROL, MBIST_INJECT, MBIST_INJECT_RANGE, MBIST_STATUS, MBIST_FAIL, MBIST_SYNDROME_LOW,
                      MBIST_SYNDROME_HIGH, MBIST_READ_LOW, MBIST_READ_HIGH};
    check_value = '{32'h700, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    request_checks(9, what);
  endtask

  mbist_t job;
  string job_what;
  int job_step = 0;
  int lows_at_start = 0;

  localparam int JOB_START = 1;
  localparam int JOB_FINISH = 2;

  initial begin
    forever begin
      wait (job_step != 0);
      if (job_step == JOB_START) start_job(job, job_what);
      else finish_job(job, job_what);
      job_step = 0;
    end
  end

  task automatic run_job(int step, mbist_t run, string what);
    job = run;
    job_what = what;
    job_step = step;
    wait (job_step == 0);
  endtask

  task automatic start_mbist(mbist_t run, string what);
    run_job(JOB_START, run, what);
  endtask

  task automatic finish_mbist(mbist_t run, string what);
    run_job(JOB_FINISH, run, what);
  endtask

  task automatic run_mbist(mbist_t run, string what);
    run_job(JOB_START, run, what);
    run_job(JOB_FINISH, run, what);
  endtask

  // Writes the injection and starts the run. MBIST_STATUS is read back to
  // back with the start, and must already have dropped the last result.
  task automatic start_job(mbist_t run, string what);
    logic [31:0] data;
    apb_write(MBIST_INJECT, mbist_inject(run));
    apb_write(MBIST_INJECT_RANGE, mbist_range(run));
    run_window = 1;
    lows_at_start = ready_lows;
    apb_setup_phase(1, MBIST_CONTROL, mbist_control(run, 1));
    apb_access_phase(data);
    apb_setup_phase(0, MBIST_STATUS, 32'd0);
    apb_access_phase(data);
    apb_idle_cycles(1);
    if (data !== 32'h1) fail($sformatf("%s: MBIST_STATUS reads %h right after the start, expected 00000001", what, data));
    expect_mbist_registers(32'h1, 32'h0, 48'h0, 48'h0, $sformatf("%s, just after the start", what));
  endtask

  task automatic wait_run_active(string what);
    int clocks = 0;
    while (s_axis_tready !== 1'b0) begin
      @(negedge clk);
      if (++clocks > 2000) begin
        fail($sformatf("%s: no self-test run started", what));
        break;
      end
    end
  endtask

  // Waits for s_axis_tready to come back and checks its low time. The APB
  // side must hold the result by the read whose setup phase ends at the
  // eighth pclk edge after that.
  task automatic finish_job(mbist_t run, string what);
    int clocks = 0;
    while (ready_lows == lows_at_start) begin
      @(negedge clk);
      if (++clocks > mbist_clocks(run) + 2000) begin
        fail($sformatf("%s: s_axis_tready did not return within %0d clocks of the start", what, clocks));
        break;
      end
    end
    if (ready_low_clocks != mbist_clocks(run))
      fail($sformatf("%s: s_axis_tready low for %0d clocks in a run of %0d backgrounds, expected %0d", what, ready_low_clocks,
                     mbist_count(run), mbist_clocks(run)));
    repeat (6) @(posedge pclk);
    expect_mbist_result(run, what);
    expect_mbist(MBIST_CONTROL, mbist_control(run, 0), what);
    run_window = 0;
    $display("%s: %s, %0d backgrounds, s_axis_tready low for %0d clocks", test, what, mbist_count(run), ready_low_clocks);
  endtask

  // register fields, read-only and unmapped addresses, and runs whose
  // injection must not act
  task automatic mbist_registers();
    logic [31:0] data;
    logic [11:0] read_only [6] = '{MBIST_STATUS, MBIST_FAIL, MBIST_SYNDROME_LOW, MBIST_SYNDROME_HIGH, MBIST_READ_LOW,
                                   MBIST_READ_HIGH};
    logic [11:0] others [4] = '{12'h01C, 12'h420, 12'h82C, 12'hC40};
    logic [11:0] unaligned [3] = '{12'h021, 12'h026, 12'h02B};
    mbist_t quiet [9];
    mbist_t run;

    // fields; a write without start only writes backgrounds
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      apb_write(MBIST_CONTROL, 32'h1 << bit_index);
      expect_mbist(MBIST_CONTROL, (32'h1 << bit_index) & 32'h700, "walking one");
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      apb_write(MBIST_INJECT, 32'h1 << bit_index);
      expect_mbist(MBIST_INJECT, (32'h1 << bit_index) & 32'h003F_77F1, "walking one");
      apb_write(MBIST_INJECT_RANGE, 32'h1 << bit_index);
      expect_mbist(MBIST_INJECT_RANGE, (32'h1 << bit_index) & 32'h00FF_00FF, "walking one");
    end
    apb_write(MBIST_CONTROL, 32'hFFFF_FFFE);
    apb_write(MBIST_INJECT, 32'hFFFF_FFFF);
    apb_write(MBIST_INJECT_RANGE, 32'hFFFF_FFFF);
    expect_mbist(MBIST_CONTROL, 32'h0000_0700, "all ones");
    expect_mbist(MBIST_INJECT, 32'h003F_77F1, "all ones");
    expect_mbist(MBIST_INJECT_RANGE, 32'h00FF_00FF, "all ones");
    apb_write(MBIST_CONTROL, 32'h300);
    clock_wait(300);
    expect_mbist(MBIST_STATUS, 32'h0, "a write of 0 to start");

    // errors change nothing
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, 1);
      expect_mbist(read_only[i], 32'h0, "a write to a read-only register");
    end
    for (logic [11:0] address = 12'h044; address <= 12'h07C; address += 4) begin
      apb_read(address, data, 1);
      if (data !== 32'h0) fail($sformatf("read of unmapped %h gives %h", address, data));
      apb_write(address, 32'hFFFF_FFFF, 1);
    end
    foreach (others[i]) begin
      apb_read(others[i], data, 1);
      if (data !== 32'h0) fail($sformatf("read of unmapped %h gives %h", others[i], data));
      apb_write(others[i], 32'h0000_0501, 1);
    end
    foreach (unaligned[i]) apb_write(unaligned[i], 32'h0000_0501, 1);
    clock_wait(300);
    expect_mbist(MBIST_CONTROL, 32'h300, "after writes that fail");
    expect_mbist(MBIST_INJECT, 32'h003F_77F1, "after writes that fail");
    expect_mbist(MBIST_INJECT_RANGE, 32'h00FF_00FF, "after writes that fail");
    expect_mbist_registers(32'h0, 32'h0, 48'h0, 48'h0, "after writes that fail");

    // writes while busy, a start among them, change nothing
    run = mbist_run(1);
    run.sram = 3;
    run.element = 3;
    run.bit_index = 5;
    run.last = 255;
    start_mbist(run, "injection not enabled");
    apb_write(MBIST_CONTROL, mbist_control(mbist_run(3), 1), 1);
    apb_write(MBIST_CONTROL, 32'h0000_0200, 1);
    apb_write(MBIST_INJECT, 32'h0001_0011, 1);
    apb_write(MBIST_INJECT_RANGE, 32'h0001_0000, 1);
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 1);
    expect_mbist(MBIST_CONTROL, mbist_control(run, 0), "writes while busy");
    expect_mbist(MBIST_INJECT, mbist_inject(run), "writes while busy");
    expect_mbist(MBIST_INJECT_RANGE, mbist_range(run), "writes while busy");
    expect_mbist_registers(32'h1, 32'h0, 48'h0, 48'h0, "writes while busy");
    finish_mbist(run, "injection not enabled");

    // an injection in SRAM 1, then a start right after a failed run
    run = mbist_fault(2, 1, 1, 1, 33, 40, 45);
    run_mbist(run, "injection in SRAM 1, element 1, background 1");
    foreach (read_only[i]) apb_write(read_only[i], 32'h0, 1);
    expect_mbist_result(run, "a write to a read-only register after a failed run");
    run_mbist(mbist_fault(1, 0, 5, 0, 0, 0, 0), "injection in SRAM 0, element 5, address 0");
    run_mbist(mbist_fault(5, 4, 4, 4, 31, 250, 255), "injection in SRAM 4, element 4, background 4");

    // injections that must not act
    quiet[0] = mbist_fault(1, 9, 1, 0, 0, 0, 255);
    quiet[1] = mbist_fault(1, 15, 1, 0, 0, 0, 255);
    quiet[2] = mbist_fault(1, 6, 1, 0, 48, 0, 255);
    quiet[3] = mbist_fault(1, 6, 1, 0, 63, 0, 255);
    quiet[4] = mbist_fault(1, 6, 0, 0, 7, 0, 255);
    quiet[5] = mbist_fault(1, 6, 6, 0, 7, 0, 255);
    quiet[6] = mbist_fault(1, 6, 7, 0, 7, 0, 255);
    quiet[7] = mbist_fault(1, 6, 1, 1, 7, 0, 255);
    quiet[8] = mbist_fault(1, 6, 1, 0, 7, 101, 100);
    foreach (quiet[i]) run_mbist(quiet[i], $sformatf("injection %h, range %h, that must not act", mbist_inject(quiet[i]),
                                                     mbist_range(quiet[i])));
    apb_write(MBIST_INJECT, 32'h0);
    apb_write(MBIST_INJECT_RANGE, 32'h0);
    apb_write(MBIST_CONTROL, 32'h700);

    send_frame(1, 10, MIXED, LIGHT_GAPS, model.received.focus);
    wait_drained();
  endtask

  // A full run with a SETTINGS write during it, whose handover completes
  // while the run goes on. The first frame after the run uses the new value.
  task automatic mbist_settings_during_run();
    mbist_t run;
    settings_t settings;
    run = mbist_run(7);
    settings = random_blur();
    start_mbist(run, "seven backgrounds");
    wait_run_active("seven backgrounds");
    clock_wait(200);
    apb_write(SETTINGS, settings_register(settings));
    wait_not_busy();
    wait_status_fresh();
    expect_register(STATUS, 32'h2);
    if (s_axis_tready !== 1'b0) fail("the run ended before the settings handover and the status had crossed");
    model.receive(settings);
    finish_mbist(run, "seven backgrounds");
    expect_register(SETTINGS, settings_register(settings));
    send_frame(1, 10, MIXED, LIGHT_GAPS, settings.focus);
    wait_drained();
  endtask

  // A start while a frame streams. Outputs that still leave are compared
  // with the model, the rest of the frame is dropped, stripe start
  // included, and PASS_COUNT of the cut frame counts only what left.
  task automatic mbist_during_stream(mbist_t run, int mode, int beats_left, string what);
    int passes_before;
    int dropped_before;
    int outputs_before;
    int cut_passes;
    passes_before = passes_seen;
    dropped_before = outputs_dropped;
    outputs_before = outputs_seen;
    send_frame(2, 10, MIXED, mode, model.received.focus);
    wait_pending_below(beats_left);
    run_mbist(run, what);
    if (pending.size() == 0) fail($sformatf("%s: the frame had ended before the run", what));
    wait_sent();
    clock_wait(LATENCY + 4);
    if (expected.size() != 0) fail($sformatf("%s: outputs expected for beats after the run", what));
    cut_passes = passes_seen - passes_before;
    $display("%s: %s, %0d outputs of the cut frame left, %0d passed, %0d dropped", test, what, outputs_seen - outputs_before,
             cut_passes, outputs_dropped - dropped_before);
    check_error(0, what);
    send_frame(1, 9, MIXED, mode, model.received.focus);
    wait_drained();
    wait_status_fresh();
    expect_register(PASS_COUNT, cut_passes);
  endtask

  // rst_n during a run, and rst_n alone after one and after two runs
  task automatic mbist_core_resets();
    mbist_t run;
    settings_t settings;
    settings = model.received;

    run = mbist_run(2);
    start_mbist(run, "rst_n during a run");
    wait_run_active("rst_n during a run");
    clock_wait(1000);
    at_reset_time();
    rst_n = 0;
    run_window = 0;
    repeat (3) @(posedge pclk);
    expect_mbist_registers(32'h4, 32'h0, 48'h0, 48'h0, "rst_n during a run");
    #(200.0);
    at_reset_time();
    rst_n = 1;
    wait_ready(2000);
    wait_not_busy();
    send_frame(1, 9, MIXED, LIGHT_GAPS, settings.focus);
    wait_drained();
    expect_mbist_registers(32'h4, 32'h0, 48'h0, 48'h0, "after rst_n ended a run");

    for (int runs = 1; runs <= 2; runs++) begin
      run = mbist_run(1);
      if (runs == 2) begin
        run_mbist(run, "first of two runs before rst_n");
        run = mbist_fault(1, 6, 2, 0, 20, 3, 250);
      end
      run_mbist(run, $sformatf("run %0d before rst_n", runs));
      at_reset_time();
      pulse_reset(1, 0, 200.0);
      wait_ready(2000);
      wait_not_busy();
      clock_wait(200);
      expect_mbist_result(run, $sformatf("rst_n alone after %0d runs", runs));
      send_frame(1, 9, MIXED, LIGHT_GAPS, settings.focus);
      wait_drained();
    end
  endtask

  // presetn during a run, and presetn alone after one and after two runs
  task automatic mbist_apb_resets();
    mbist_t run;
    int clocks;

    run = mbist_fault(3, 5, 3, 2, 40, 100, 120);
    start_mbist(run, "presetn during a run");
    wait_run_active("presetn during a run");
    clock_wait(500);
    at_reset_time();
    presetn = 0;
    clocks = 0;
    while (s_axis_tready !== 1'b1 && clocks < 6) begin
      @(negedge clk);
      clocks++;
    end
    if (s_axis_tready !== 1'b1) fail("presetn during a run: s_axis_tready still low at the sixth falling clk edge after presetn fell");
    #(RESET_MINIMUM + 100.0);
    presetn = 1;
    model.receive('0);
    wait_ready(2000);
    run_window = 0;
    repeat (5) @(posedge pclk);
    expect_mbist_reset("presetn during a run");
    expect_register(SETTINGS, 32'h0);
    wait_not_busy();
    send_frame(1, 9, MIXED, LIGHT_GAPS);
    wait_drained();
    write_settings(random_blur());
    send_frame(1, 9, MIXED, LIGHT_GAPS, model.received.focus);
    wait_drained();

    for (int runs = 1; runs <= 2; runs++) begin
      run = mbist_run(1);
      if (runs == 2) begin
        run_mbist(run, "first of two runs before presetn");
        run = mbist_fault(3, 5, 3, 2, 40, 100, 120);
      end
      run_mbist(run, $sformatf("run %0d before presetn", runs));
      at_reset_time();
      pulse_reset(0, 1, 200.0);
      model.receive('0);
      repeat (5) @(posedge pclk);
      expect_mbist_reset($sformatf("presetn alone after %0d runs", runs));
      wait_not_busy();
      clock_wait(200);
      send_frame(1, 9, MIXED, LIGHT_GAPS);
      wait_drained();
      write_settings(random_blur());
      send_frame(1, 9, MIXED, LIGHT_GAPS, model.received.focus);
      wait_drained();
    end
  endtask

  // A start 300 ns into rst_n, once the APB side has seen core_alive fall.
  // The run must start after the reset and end 2,568 clocks later, give or
  // take the crossing of core_alive and of the request.
  task automatic mbist_start_in_core_reset(string what);
    logic [31:0] data;
    longint rise;
    int polls;
    mbist_t run;
    run = mbist_run(1);
    at_reset_time();
    rst_n = 0;
    #(300.0);
    start_mbist(run, what);
    #(300.0);
    expect_mbist(MBIST_STATUS, 32'h1, $sformatf("%s, during rst_n", what));
    at_reset_time();
    rst_n = 1;
    rise = cycle;
    polls = 0;
    do begin
      apb_read(MBIST_STATUS, data);
      if (++polls > 1000) begin
        fail($sformatf("%s: MBIST_STATUS.busy still 1", what));
        break;
      end
    end while (data[0]);
    expect_mbist_result(run, what);
    if (s_axis_tready !== 1'b1 || ready_rose_at - rise < mbist_clocks(run) || ready_rose_at - rise > mbist_clocks(run) + 300)
      fail($sformatf("%s: s_axis_tready rose %0d clocks after rst_n, expected %0d to %0d", what, ready_rose_at - rise,
                     mbist_clocks(run), mbist_clocks(run) + 300));
    run_window = 0;
    wait_not_busy();
    send_frame(1, 9, MIXED, LIGHT_GAPS, model.received.focus);
    wait_drained();
  endtask

  // scan_mode high: a start must not begin a run, and both resets follow
  task automatic mbist_in_scan_mode();
    scan_mode = 1;
    clock_wait(4);
    apb_write(MBIST_INJECT, 32'h0);
    apb_write(MBIST_CONTROL, mbist_control(mbist_run(1), 1));
    clock_wait(400);
    at_reset_time();
    rst_n = 0;
    presetn = 0;
    #(RESET_MINIMUM);
    scan_mode = 0;
    #(RESET_MINIMUM);
    rst_n = 1;
    presetn = 1;
    model.receive('0);
    wait_ready(2000);
    repeat (5) @(posedge pclk);
    expect_mbist_reset("after scan_mode and both resets");
    wait_not_busy();
    clock_wait(400);
    write_settings(random_blur());
    send_frame(1, 9, MIXED, NO_GAPS, model.received.focus);
    wait_drained();
    run_mbist(mbist_run(1), "after scan_mode");
    send_frame(1, 9, MIXED, NO_GAPS, model.received.focus);
    wait_drained();
  endtask

  // Stored-bit cases. The SRAM model inverts a bit when the testbench asks
  // through the package dof_stored_bit, so no name inside the design is
  // reached. The first request is made at the clock at which the element
  // starts, counted from the fall of s_axis_tready, each is taken at the
  // next rising edge, and a second bit follows two clocks later. The
  // specification does not place the 8 clocks of a run around its 2,560 N
  // operations, so a case keeps at least 16 operations between the changes
  // and the address's accesses on either side.
  localparam int STORED_BIT_MARGIN = 16;

  longint ready_fell_at = 0;
  int ready_falls = 0;
  logic ready_before = 1'b0;

  always @(negedge clk) begin
    if (rst_n && ready_before === 1'b1 && s_axis_tready === 1'b0) begin
      ready_fell_at = cycle;
      ready_falls++;
    end
    ready_before = s_axis_tready;
  end

  mbist_t change_run;
  stored_bit_t change_bit;
  string change_what;
  bit change_requested = 0;

  initial begin
    forever begin
      wait (change_requested);
      stored_bit_job(change_run, change_bit, change_what);
      change_requested = 0;
    end
  end

  task automatic run_stored_bit(mbist_t run, stored_bit_t change, string what);
    change_run = run;
    change_bit = change;
    change_what = what;
    change_requested = 1;
    wait (!change_requested);
    send_frame(1, 9, MIXED, LIGHT_GAPS, model.received.focus);
    wait_drained();
  endtask

  task automatic stored_bit_job(mbist_t run, stored_bit_t change, string what);
    mbist_result_t result;
    longint due;
    int falls_before;
    int changes_before;
    int clocks;
    logic [47:0] word_before;

    if (!stored_bit_valid(run, change) || stored_bit_margin(change) < STORED_BIT_MARGIN + 2 * $countones(change.bits)) begin
      fail($sformatf("%s: the case is outside what the testbench predicts (margin %0d operations)", what,
                     stored_bit_margin(change)));
      return;
    end
    result = stored_bit_result(run, change);

    // the run, and the change at the start of the element
    falls_before = ready_falls;
    start_mbist(run, what);
    clocks = 0;
    while (ready_falls == falls_before) begin
      @(negedge clk);
      if (++clocks > 2000) begin
        fail($sformatf("%s: no self-test run started", what));
        break;
      end
    end
    due = ready_fell_at + stored_bit_operation(change);
    if (cycle > due) fail($sformatf("%s: the change is due at clock %0d and it is already %0d", what, due, cycle));
    while (cycle < due) @(negedge clk);
    word_before = stored_word_before(change);
    for (int index = 0; index < 48; index++) begin
      if (!change.bits[index]) continue;
      changes_before = dof_stored_bit::changes;
      dof_stored_bit::address = change.address;
      dof_stored_bit::bit_index = index;
      dof_stored_bit::sram = change.sram;
      @(negedge clk);
      @(negedge clk);
      if (dof_stored_bit::changes != changes_before + 1 || dof_stored_bit::sram != -1) begin
        fail($sformatf("%s: no SRAM model changed bit %0d of word %0d in SRAM %0d (the kit's model takes no requests)",
                       what, index, change.address, change.sram));
        dof_stored_bit::sram = -1;
      end else begin
        $display("%s: %s, SRAM %0d word %0d bit %0d changed from %b before element %0d of background %0d", test, what,
                 change.sram, change.address, index, dof_stored_bit::old_value, change.element, change.background);
        if (dof_stored_bit::old_value !== word_before[index])
          fail($sformatf("%s: bit %0d held %b before the change, expected %b", what, index, dof_stored_bit::old_value,
                         word_before[index]));
      end
    end

    // the result, as finish_job reads it
    clocks = 0;
    while (ready_lows == lows_at_start) begin
      @(negedge clk);
      if (++clocks > result.clocks + 2000) begin
        fail($sformatf("%s: s_axis_tready did not return within %0d clocks of the change", what, clocks));
        break;
      end
    end
    if (ready_low_clocks != result.clocks)
      fail($sformatf("%s: s_axis_tready low for %0d clocks in a run of %0d backgrounds, expected %0d", what, ready_low_clocks,
                     mbist_count(run), result.clocks));
    repeat (6) @(posedge pclk);
    expect_mbist_registers(result.status, result.failure, result.syndrome, result.read_word, what);
    expect_mbist(MBIST_CONTROL, mbist_control(run, 0), what);
    run_window = 0;
    $display("%s: %s, %0d backgrounds, s_axis_tready low for %0d clocks", test, what, mbist_count(run), ready_low_clocks);
  endtask

  // sequence
  initial begin
    int seed;
    real watchdog = 3.0e6;
    model = new();
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    fork
      begin
        #(watchdog);
        $display("BENCH FAIL: %s still running after %0.0f ns", test, watchdog);
        $finish;
      end
    join_none

    if (self_check() != 0) fail("the reference model disagrees with the specification's figures");
    if (mbist_self_check() != 0) fail("the self-test's backgrounds or run length disagree with the specification");

    // both resets from time 0; zero settings reach the core afterwards
    #(200.0);
    at_reset_time();
    rst_n = 1;
    presetn = 1;
    checking = 1;
    apb_checking = 1;
    model.receive('0);
    wait_ready(2000);

    case (test)
      "workload":   run_workload();
      "gaps":       run_gaps();
      "bypass":     run_bypass();
      "settings":   run_settings();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_min":  run_reset_min();
      "malformed":  run_malformed();
      "apb":        run_apb();
      "extremes":   run_extremes();
      "handover":   run_handover();
      "reset_apb_handover": run_reset_apb_handover();
      default:      fail($sformatf("no test named %s", test));
    endcase
    wait_drained();

    $display("%s: %0d beats taken, %0d outputs checked, %0d passed", test, beats_taken, outputs_seen, passes_seen);
    if (outputs_seen == 0) fail("no output was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test);
    $finish;
  end

endmodule
