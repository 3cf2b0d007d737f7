// Self-test run of sylhet_dof with one faulty line SRAM, checked against what March C- predicts
`timescale 1ns / 1ps

module mbist_fault_tb;
  import dof_sram_fault::*;

  localparam realtime CLK_PERIOD = 6.734ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam realtime PCLK_PHASE = 3.3ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime RESET_LENGTH = 200ns;
  localparam realtime RUN_LIMIT = 2ms;
  localparam int BACKGROUNDS = 7;
  localparam int SRAMS = 9;
  localparam int READY_LIMIT = 2000;

  localparam logic [11:0] MBIST_CONTROL = 12'h020;
  localparam logic [11:0] MBIST_INJECT = 12'h024;
  localparam logic [11:0] MBIST_STATUS = 12'h02C;
  localparam logic [11:0] MBIST_FAIL = 12'h030;
  localparam logic [11:0] MBIST_SYNDROME_LOW = 12'h034;
  localparam logic [11:0] MBIST_SYNDROME_HIGH = 12'h038;
  localparam logic [11:0] MBIST_READ_LOW = 12'h03C;
  localparam logic [11:0] MBIST_READ_HIGH = 12'h040;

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

  // design, with the pixel stream idle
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
    .s_axis_tdata  (40'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (2'b00),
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

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // What March C- reports for a fault: the first failing read in time.
  typedef struct {
    bit covered;
    bit found;
    int address;
    int element;
    int background;
    logic [47:0] syndrome;
    logic [47:0] read_word;
  } failure_t;

  function automatic logic [47:0] background_word(int number);
    logic [47:0] word;
    for (int index = 0; index < 48; index++) word[index] = number == 0 ? 1'b0 : 1'(index >> (number - 1));
    return word;
  endfunction

  // elements 1, 3 and 5 read the background, 2 and 4 its complement
  function automatic failure_t found_at(int address, int element, int background, logic [47:0] syndrome);
    failure_t failure;
    logic [47:0] expected;
    expected = background_word(background);
    if (element == 2 || element == 4) expected = ~expected;
    failure.covered = 1;
    failure.found = 1;
    failure.address = address;
    failure.element = element;
    failure.background = background;
    failure.syndrome = syndrome;
    failure.read_word = expected ^ syndrome;
    return failure;
  endfunction

  // First failing element of a coupling between two words, in background 0,
  // where every bit follows March C-'s 0 and 1. The victim fails, never the
  // aggressor. Index [aggressor below victim][rising][value] or
  // [aggressor below victim][state][value].
  localparam int INVERT_ELEMENT [2][2] = '{'{3, 2}, '{2, 1}};
  localparam int IDEMPOTENT_ELEMENT [2][2][2] = '{'{'{4, 3}, '{2, 3}}, '{'{2, 5}, '{4, 1}}};
  localparam int STATE_ELEMENT [2][2][2] = '{'{'{2, 1}, '{2, 3}}, '{'{2, 1}, '{2, 1}}};

  function automatic failure_t expected_failure(fault_t fault);
    failure_t failure;
    logic [47:0] bit_mask;
    logic [47:0] word;
    bit below;
    bit aggressor;
    bit victim;

    failure.covered = 1;
    failure.found = 0;
    failure.address = 0;
    failure.element = 0;
    failure.background = 0;
    failure.syndrome = '0;
    failure.read_word = '0;
    bit_mask = 48'd1 << fault.data_bit;
    below = fault.address < fault.victim;

    case (fault.kind)
      STUCK0: return found_at(0, 2, 0, bit_mask);
      STUCK1: return found_at(0, 1, 0, bit_mask);
      RISE: return found_at(fault.address, 2, 0, bit_mask);
      FALL: return found_at(fault.address, 3, 0, bit_mask);
      ALIAS: return found_at(below ? fault.victim : fault.address, 1, 0, '1);
      NO_WORD: return found_at(fault.address, 1, 0, '1);
      INVERT: return found_at(fault.victim, INVERT_ELEMENT[below][fault.rising], 0, bit_mask);
      IDEMPOTENT: return found_at(fault.victim, IDEMPOTENT_ELEMENT[below][fault.rising][fault.value], 0, bit_mask);
      STATE: return found_at(fault.victim, STATE_ELEMENT[below][fault.state][fault.value], 0, bit_mask);

      // The word takes both bits in one write, so the fault needs a write
      // that puts the aggressor at its state and the victim at the other
      // value: w0 of element 0 is read by element 1, and w1 of element 1
      // by element 2. With the state equal to the value, two bits whose
      // numbers first differ in bit j wait for background j + 1.
      BITS:
        for (int number = 0; number < BACKGROUNDS; number++) begin
          word = background_word(number);
          aggressor = word[fault.data_bit];
          victim = word[fault.victim_bit];
          if (aggressor == fault.state && victim != fault.value)
            return found_at(fault.address, 1, number, 48'd1 << fault.victim_bit);
          if (aggressor != fault.state && victim == fault.value)
            return found_at(fault.address, 2, number, 48'd1 << fault.victim_bit);
        end

      RETENTION: failure.covered = 0;
      default: ;
    endcase
    return failure;
  endfunction

  // APB master
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waits > 50) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB %s of %h: pslverr %b", write ? "write" : "read", address, apb_pslverr));
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'd0, data);
  endtask

  // length of the run as the stream sees it
  bit running = 0;
  int ready_low = 0;

  always @(posedge clk) if (running && s_axis_tready === 1'b0) ready_low++;

  function automatic void expect_number(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) fail($sformatf("%s is %0d, expected %0d", name, value, expected));
  endfunction

  function automatic void expect_flags(logic [8:0] value, logic [8:0] expected);
    if (value !== expected) fail($sformatf("MBIST_STATUS.fail is %b, expected %b", value, expected));
  endfunction

  function automatic void expect_word(string name, logic [47:0] value, logic [47:0] expected);
    if (value !== expected) fail($sformatf("%s is %h, expected %h", name, value, expected));
  endfunction

  initial begin
    fault_t fault;
    failure_t expected;
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] syndrome;
    logic [47:0] read_word;
    logic [8:0] flags;
    realtime started;
    int clocks;
    int polls;
    string outcome;

    fault = from_plusargs();
    if (fault.kind != NONE && (fault.sram < 0 || fault.sram >= SRAMS)) fail($sformatf("no SRAM %0d", fault.sram));
    $display("fault: %s, SRAM %0d%s", describe(fault), fault.sram, $test$plusargs("fault_off") ? ", switched off" : "");
    if ($test$plusargs("fault_off")) fault.kind = NONE;
    expected = expected_failure(fault);
    if (!expected.covered)
      $display("expected: not covered");
    else if (expected.found)
      $display("expected: fail, sram %0d address %0d element %0d background %0d syndrome %h read %h", fault.sram, expected.address,
               expected.element, expected.background, expected.syndrome, expected.read_word);
    else
      $display("expected: pass");

    // resets, then wait for the core to hold its settings
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    clocks = 0;
    while (s_axis_tready !== 1'b1 && clocks < READY_LIMIT) begin
      @(posedge clk);
      clocks++;
    end
    if (s_axis_tready !== 1'b1) fail("s_axis_tready never rose after the resets");

    if (fault.kind == NONE && armed != 0) fail($sformatf("a fault was placed in %s", armed_path));
    if (fault.kind != NONE && armed != 1) fail($sformatf("the fault reached %0d SRAMs", armed));
    if (armed == 1) $display("faulty SRAM: %s", armed_path);

    // one run of seven backgrounds
    apb_write(MBIST_INJECT, 32'd0);
    running = 1;
    apb_write(MBIST_CONTROL, 32'h0000_0001 | (BACKGROUNDS << 8));
    started = $realtime;
    apb_read(MBIST_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("MBIST_STATUS reads %h right after the start, busy not set", status));
    polls = 1;
    while (status[0] === 1'b1 && $realtime - started < RUN_LIMIT) begin
      apb_read(MBIST_STATUS, status);
      polls++;
    end
    running = 0;
    if (status[0] !== 1'b0) begin
      fail($sformatf("busy still 1 after %0.0f us", RUN_LIMIT / 1us));
      $display("MBIST FAULT FAIL: no result");
      $finish;
    end

    // result
    apb_read(MBIST_FAIL, first);
    apb_read(MBIST_SYNDROME_LOW, low);
    apb_read(MBIST_SYNDROME_HIGH, high);
    syndrome = {high[15:0], low};
    apb_read(MBIST_READ_LOW, low);
    apb_read(MBIST_READ_HIGH, high);
    read_word = {high[15:0], low};
    flags = status[24:16];
    outcome = status[3] === 1'b1 ? "pass" : "fail";
    $display("run: %0.1f us, %0d polls, s_axis_tready low for %0d clocks, %0d fault effects", ($realtime - started) / 1us, polls,
             ready_low, effects);
    $display("result: %s, status %h, fail flags %b, sram %0d address %0d element %0d background %0d syndrome %h read %h", outcome,
             status, flags, first[19:16], first[7:0], first[10:8], first[14:12], syndrome, read_word);

    expect_number("MBIST_STATUS.done", status[1], 1'b1);
    expect_number("MBIST_STATUS.aborted", status[2], 1'b0);
    if (!expected.covered) begin
      $display("verdict: not covered by March C-, %s", status[3] === 1'b1 ? "not found" : "found");
    end else if (expected.found) begin
      expect_number("MBIST_STATUS.pass", status[3], 1'b0);
      expect_flags(flags, 9'd1 << fault.sram);
      expect_number("MBIST_FAIL.sram", first[19:16], fault.sram);
      expect_number("MBIST_FAIL.address", first[7:0], expected.address);
      expect_number("MBIST_FAIL.element", first[10:8], expected.element);
      expect_number("MBIST_FAIL.background", first[14:12], expected.background);
      expect_word("syndrome", syndrome, expected.syndrome);
      expect_word("read word", read_word, expected.read_word);
    end else begin
      expect_number("MBIST_STATUS.pass", status[3], 1'b1);
      expect_flags(flags, 9'd0);
      expect_word("MBIST_FAIL", first, 48'd0);
      expect_word("syndrome", syndrome, 48'd0);
      expect_word("read word", read_word, 48'd0);
    end

    if (errors == 0) $display("MBIST FAULT PASS");
    else $display("MBIST FAULT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
