// Our line SRAM model against the kit's, both driven with the same random accesses
`timescale 1ns / 1ps

module sram_model_check_tb;

  // One access a slot. Times are in ps from the start of a slot.
  localparam int SLOT = 10000;
  localparam int EDGE = 5000;
  localparam int HIGH = 2500;
  localparam int PULSE = 1100;
  localparam int EARLY_EDGE = 200;
  localparam int SWITCH = 700;
  localparam int LAST_COMPARE = SLOT - 50;

  // The kit's model checks 1.0 ns of setup and hold on every pin but A_DLY
  // and A_BIST_EN, and drives A_DOUT 1.0 ns after the clock. Pins therefore
  // change at least 1.05 ns from an edge of their own port's clock, and
  // A_DOUT is compared 1.5 ns after the edge of an access.
  localparam int CLOSEST = 1050;
  localparam int CLOCK_TO_OUT = 1000;
  localparam int SETTLED = 1500;
  localparam int FIRST_SET = EARLY_EDGE + CLOSEST + 50;
  localparam int LAST_SET = EDGE - CLOSEST;
  localparam int LAST_CHANGE = SLOT + EARLY_EDGE - CLOSEST - 50;

  localparam int FUNCTIONAL = 0;
  localparam int BIST = 1;

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  address;
    logic [47:0] data;
    logic [47:0] mask;
  } pins_t;

  typedef enum int {RISE, FALL, PINS, TAKEOVER, DELAY_PIN, ACCESS, COMPARE} action_t;

  typedef struct {
    int      at;
    action_t action;
    int      port;
    pins_t   pins;
    logic    level;
  } step_t;

  // models
  pins_t       functional_pins;
  pins_t       bist_pins;
  logic        functional_clock;
  logic        bist_clock;
  logic        bist_enable;
  logic        delay_select;
  wire  [47:0] kit_dout;
  wire  [47:0] own_dout;

  `define SRAM_PINS \
    .A_CLK       (functional_clock), \
    .A_MEN       (functional_pins.men), \
    .A_WEN       (functional_pins.wen), \
    .A_REN       (functional_pins.ren), \
    .A_ADDR      (functional_pins.address), \
    .A_DIN       (functional_pins.data), \
    .A_DLY       (delay_select), \
    .A_BM        (functional_pins.mask), \
    .A_BIST_CLK  (bist_clock), \
    .A_BIST_EN   (bist_enable), \
    .A_BIST_MEN  (bist_pins.men), \
    .A_BIST_WEN  (bist_pins.wen), \
    .A_BIST_REN  (bist_pins.ren), \
    .A_BIST_ADDR (bist_pins.address), \
    .A_BIST_DIN  (bist_pins.data), \
    .A_BIST_BM   (bist_pins.mask)

  kit_RM_IHPSG13_1P_256x48_c2_bm_bist u_kit (`SRAM_PINS, .A_DOUT (kit_dout));
  RM_IHPSG13_1P_256x48_c2_bm_bist u_own (`SRAM_PINS, .A_DOUT (own_dout));
  `undef SRAM_PINS

  // run state
  int          seed = 1;
  int          accesses = 50000;
  int          slot = 0;
  bit          four_state;
  logic [7:0]  base;
  longint      slot_start = 0;
  longint      last_edge = 0;
  longint      last_rise [2] = '{-100000, -100000};
  longint      last_change [2] = '{-100000, -100000};
  string       access_what = "none";
  pins_t       access_pins;
  longint      kit_delay = 0;
  longint      own_delay = 0;

  // counts
  int          port_accesses [2];
  int          switches = 0;
  int          switch_accesses = 0;
  int          enable_unknown = 0;
  int          combos [6];
  int          masks [5];
  int          set_late = 0;
  int          changed_early = 0;
  int          unknown_pins [3];
  int          reads_compared = 0;
  int          reads_unknown = 0;
  int          reads_after_write = 0;
  int          holds_compared = 0;

  localparam string COMBO_NAMES [6] = '{"idle", "enabled without access", "read", "write", "write and read",
                                        "unknown enables"};
  localparam string MASK_NAMES [5] = '{"all ones", "all zeros", "single bit", "alternating", "random"};
  localparam string UNKNOWN_NAMES [3] = '{"address", "data", "mask"};

  // A cast of $realtime itself is truncated to the time unit in Verilator,
  // so the time goes through a variable.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic pins_t pins_of(int port);
    return port == BIST ? bist_pins : functional_pins;
  endfunction

  function automatic string port_name(int port);
    return port == BIST ? "BIST" : "functional";
  endfunction

  task automatic fail(string what);
    $display("MISMATCH at %0.3f ns, slot %0d, after %s: %s", $realtime, slot, access_what, what);
    $display("SRAM MODEL FAIL: seed %0d, %0d accesses", seed, slot);
    $error("the line SRAM models differ");
    $finish;
  endtask

  // random pins
  function automatic logic [47:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [7:0] draw_address();
    int pick = $urandom_range(99);
    int neighbour = $urandom_range(8);
    // a base word and the eight words one address bit away from it
    if (pick < 65) return neighbour == 8 ? base : base ^ (8'd1 << neighbour);
    if (pick < 95) return 8'($urandom);
    return pick < 97 ? 8'h00 : 8'hff;
  endfunction

  function automatic logic [47:0] draw_data();
    int pick = $urandom_range(99);
    if (pick < 80) return random_word();
    if (pick < 85) return '1;
    if (pick < 90) return '0;
    return pick < 95 ? 48'haaaa_aaaa_aaaa : 48'h5555_5555_5555;
  endfunction

  function automatic logic [47:0] draw_mask(output int mask_class);
    int pick = $urandom_range(99);
    if (pick < 25) begin
      mask_class = 0;
      return '1;
    end
    if (pick < 35) begin
      mask_class = 1;
      return '0;
    end
    if (pick < 50) begin
      mask_class = 2;
      return 48'd1 << $urandom_range(47);
    end
    if (pick < 65) begin
      mask_class = 3;
      return $urandom_range(1) ? 48'haaaa_aaaa_aaaa : 48'h5555_5555_5555;
    end
    mask_class = 4;
    return random_word();
  endfunction

  function automatic pins_t draw_access(output int mask_class);
    pins_t access;
    int pick = $urandom_range(99);
    access.men = pick >= 10;
    access.wen = pick < 10 ? 1'($urandom) : pick >= 50;
    access.ren = pick < 10 ? 1'($urandom) : (pick >= 15 && pick < 50) || pick >= 75;
    access.address = draw_address();
    access.data = draw_data();
    access.mask = draw_mask(mask_class);
    return access;
  endfunction

  function automatic pins_t draw_junk();
    pins_t junk;
    junk.men = 1'($urandom);
    junk.wen = 1'($urandom);
    junk.ren = 1'($urandom);
    junk.address = draw_address();
    junk.data = random_word();
    junk.mask = random_word();
    return junk;
  endfunction

  // Unknown bits in one group of pins, in four states only. An unknown
  // enable makes the access itself unknown, which both models take as no
  // access.
  function automatic pins_t add_unknown(pins_t access, int group);
    logic [47:0] bits = random_word() | (48'd1 << $urandom_range(47));
    case (group)
      0: access.address[$urandom_range(7)] = 1'bx;
      1: access.data = (access.data & ~bits) | (bits & 48'hx);
      2: access.mask = (access.mask & ~bits) | (bits & 48'hx);
      3: access.men = 1'bx;
      4: access.wen = 1'bx;
      default: access.ren = 1'bx;
    endcase
    return access;
  endfunction

  function automatic int combo_of(pins_t access);
    if ($isunknown({access.men, access.wen, access.ren})) return 5;
    if (!access.men) return 0;
    if (access.wen) return access.ren ? 4 : 3;
    return access.ren ? 2 : 1;
  endfunction

  function automatic string describe(int port, pins_t access);
    return $sformatf("%s %s at address %h, data %h, mask %h", port_name(port), COMBO_NAMES[combo_of(access)],
                     access.address, access.data, access.mask);
  endfunction

  // Steps at the same time follow each other with no #0 between them,
  // because in Verilator the models' clock muxes then stayed unevaluated
  // until the next time step.
  task automatic wait_until(int at);
    longint delay = slot_start + at - now_ps();
    if (delay > 0) #(real'(delay) / 1000.0);
  endtask

  // a slot's steps, in time order
  function automatic void add(ref step_t steps[$], input int at, input action_t action, input int port = 0,
                              input pins_t step_pins = '0, input logic level = 1'b0);
    step_t step;
    int index = 0;
    step.at = at;
    step.action = action;
    step.port = port;
    step.pins = step_pins;
    step.level = level;
    while (index < steps.size() && steps[index].at <= at) index++;
    steps.insert(index, step);
  endfunction

  function automatic int between(int low, int high);
    return low + $urandom_range(high - low);
  endfunction

  // The bench keeps to the kit's setup and hold itself, so that neither
  // model sees a violation.
  task automatic apply(step_t step);
    longint now = now_ps();
    case (step.action)
      RISE: begin
        if (now - last_change[step.port] < CLOSEST)
          fail($sformatf("bench error, %s pins changed %0d ps before the clock", port_name(step.port),
                         now - last_change[step.port]));
        if (step.port == BIST) bist_clock = 1'b1;
        else functional_clock = 1'b1;
        last_rise[step.port] = now;
      end
      FALL: if (step.port == BIST) bist_clock = 1'b0;
            else functional_clock = 1'b0;
      PINS: begin
        if (now - last_rise[step.port] < CLOSEST)
          fail($sformatf("bench error, %s pins changed %0d ps after the clock", port_name(step.port),
                         now - last_rise[step.port]));
        if (step.port == BIST) bist_pins = step.pins;
        else functional_pins = step.pins;
        last_change[step.port] = now;
      end
      TAKEOVER: bist_enable = step.level;
      DELAY_PIN: delay_select = step.level;
      ACCESS: begin
        last_edge = now;
        access_pins = pins_of(step.port);
        access_what = describe(step.port, access_pins);
      end
      COMPARE: begin
        if (kit_dout !== own_dout) fail($sformatf("A_DOUT kit %h, ours %h", kit_dout, own_dout));
        if (step.level) begin
          reads_compared++;
          if ($isunknown(kit_dout)) reads_unknown++;
        end else begin
          holds_compared++;
        end
      end
      default: ;
    endcase
  endtask

  // A_DOUT may change only within the kit's clock-to-output time of an access
  always @(kit_dout) begin
    if (now_ps() - last_edge > CLOCK_TO_OUT) fail($sformatf("the kit's A_DOUT changed %0d ps after the access",
                                                           now_ps() - last_edge));
    if (now_ps() - last_edge > kit_delay) kit_delay = now_ps() - last_edge;
  end

  always @(own_dout) begin
    if (now_ps() - last_edge > CLOCK_TO_OUT) fail($sformatf("our A_DOUT changed %0d ps after the access",
                                                           now_ps() - last_edge));
    if (now_ps() - last_edge > own_delay) own_delay = now_ps() - last_edge;
  end

  task automatic report();
    string line;
    string states = "two states";
    if (four_state) states = "four states";
    $display("seed %0d: %0d accesses in %0.1f us, %s", seed, accesses, $realtime / 1000.0, states);
    $display("ports: functional %0d, BIST %0d, BIST_EN switches %0d (%0d with an access at the switch), BIST_EN unknown %0d",
             port_accesses[FUNCTIONAL], port_accesses[BIST], switches, switch_accesses, enable_unknown);
    line = "enables:";
    foreach (combos[i]) begin
      if (i > 0) line = {line, ","};
      line = {line, $sformatf(" %s %0d", COMBO_NAMES[i], combos[i])};
    end
    $display("%s", line);
    line = "masks of the writes:";
    foreach (masks[i]) begin
      if (i > 0) line = {line, ","};
      line = {line, $sformatf(" %s %0d", MASK_NAMES[i], masks[i])};
    end
    $display("%s", line);
    $display("timing: pins set 1.05 ns before the edge %0d, changed 1.05 ns after it %0d", set_late, changed_early);
    line = "unknown pins:";
    foreach (unknown_pins[i]) line = {line, $sformatf(" %s %0d,", UNKNOWN_NAMES[i], unknown_pins[i])};
    $display("%s enables %0d, BIST_EN %0d", line, combos[5], enable_unknown);
    $display("compares: %0d read words (%0d with unknown bits, %0d of the word written by the access before), %0d held words",
             reads_compared, reads_unknown, reads_after_write, holds_compared);
    $display("A_DOUT after the edge: kit %0.3f ns, ours %0.3f ns at the most", real'(kit_delay) / 1000.0,
             real'(own_delay) / 1000.0);
  endtask

  // every class must have been driven
  task automatic expect_covered();
    string missing = "";
    if (port_accesses[BIST] == 0 || switches == 0 || switch_accesses == 0) missing = {missing, " BIST takeover,"};
    foreach (combos[i]) if (combos[i] == 0 && (i < 5 || four_state)) missing = {missing, " ", COMBO_NAMES[i], ","};
    foreach (masks[i]) if (masks[i] == 0) missing = {missing, " mask ", MASK_NAMES[i], ","};
    if (set_late == 0 || changed_early == 0) missing = {missing, " pins near the edge,"};
    if (four_state && (unknown_pins[0] == 0 || unknown_pins[1] == 0 || unknown_pins[2] == 0 || enable_unknown == 0))
      missing = {missing, " unknown pins,"};
    if (reads_after_write == 0) missing = {missing, " read after write,"};
    if (missing != "") begin
      $display("SRAM MODEL FAIL: seed %0d, nothing driven for%s", seed, missing.substr(0, missing.len() - 2));
      $error("the check left a class out");
      $finish;
    end
  endtask

  // one slot: the takeover, the access, the other port and the compares
  int          active = FUNCTIONAL;
  int          block_left = 0;
  bit          after_unknown = 0;
  bit          last_wrote = 0;
  logic [7:0]  last_write_address = 8'h00;

  task automatic run_slot();
    step_t steps [$];
    int next = active;
    int inactive_edge;
    int group;
    int set_at;
    int mask_class;
    pins_t access;
    bit unknown_enable = 0;
    bit early = 0;

    slot_start = now_ps();

    // BIST port in blocks of 1 to 40 accesses
    if (block_left == 0) begin
      next = $urandom_range(99) < 40 ? BIST : FUNCTIONAL;
      block_left = 1 + $urandom_range(39);
    end
    block_left--;

    if (next != active) begin
      switches++;
      // The new port's clock is high at the switch, so that the switch
      // itself makes an edge of the selected clock.
      early = !after_unknown && $urandom_range(99) < 30;
      if (early) add(steps, SWITCH, ACCESS, next);
      add(steps, SWITCH, TAKEOVER, 0, '0, next == BIST);
      if (early) begin
        add(steps, EARLY_EDGE, RISE, next);
        add(steps, EARLY_EDGE + PULSE, FALL, next);
        add(steps, SWITCH + SETTLED, COMPARE, 0, '0, pins_of(next).men === 1'b1 && pins_of(next).ren === 1'b1);
        switch_accesses++;
        combos[combo_of(pins_of(next))]++;
        if (combo_of(pins_of(next)) inside {3, 4}) masks[4]++;
        port_accesses[next]++;
      end
    end else if (after_unknown) begin
      add(steps, SWITCH, TAKEOVER, 0, '0, active == BIST);
    end else if (four_state && $urandom_range(99) < 1) begin
      unknown_enable = 1;
      enable_unknown++;
      add(steps, SWITCH, TAKEOVER, 0, '0, 1'bx);
    end
    after_unknown = unknown_enable;
    active = next;

    // the access of the slot
    access = draw_access(mask_class);
    if (four_state && $urandom_range(99) < 3) begin
      group = $urandom_range(5);
      access = add_unknown(access, group);
      if (group < 3) unknown_pins[group]++;
    end
    set_at = $urandom_range(99) < 25 ? LAST_SET : between(FIRST_SET, LAST_SET);
    if (set_at == LAST_SET) set_late++;
    add(steps, set_at, PINS, active, access);
    add(steps, EDGE, ACCESS, active);
    add(steps, EDGE, RISE, active);
    add(steps, EDGE + HIGH, FALL, active);
    add(steps, EDGE + SETTLED, COMPARE, 0, '0, access.men === 1'b1 && access.ren === 1'b1);
    case ($urandom_range(3))
      0: begin
        add(steps, EDGE + CLOSEST, PINS, active, draw_junk());
        changed_early++;
      end
      1: add(steps, between(EDGE + CLOSEST, LAST_CHANGE), PINS, active, draw_junk());
      default: ;
    endcase

    port_accesses[active]++;
    combos[combo_of(access)]++;
    if (combo_of(access) inside {3, 4}) masks[mask_class]++;
    if (combo_of(access) == 2 && last_wrote && access.address === last_write_address) reads_after_write++;
    last_wrote = combo_of(access) inside {3, 4};
    last_write_address = access.address;

    // the other port runs a clock and pins of its own, which must be ignored
    inactive_edge = unknown_enable ? 0 : $urandom_range(3) * HIGH;
    if (inactive_edge > 0) begin
      add(steps, inactive_edge, RISE, 1 - active);
      add(steps, inactive_edge + PULSE, FALL, 1 - active);
    end
    if ($urandom_range(99) < 70)
      add(steps, between(inactive_edge > 0 ? inactive_edge + PULSE + 50 : FIRST_SET, LAST_CHANGE), PINS,
          1 - active, draw_junk());

    add(steps, $urandom_range(SLOT - 1), DELAY_PIN, 0, '0, 1'($urandom));
    add(steps, LAST_COMPARE, COMPARE, 0, '0, 1'b0);

    foreach (steps[i]) begin
      wait_until(steps[i].at);
      apply(steps[i]);
    end
    wait_until(SLOT);
  endtask

  // sequence
  initial begin
    logic probe;
    probe = 1'bx;
    four_state = probe === 1'bx;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", accesses));
    void'($urandom(seed));
    base = 8'($urandom);

    fork
      begin
        #(real'(accesses + 10) * SLOT / 1000.0);
        fail("the run did not end in time");
      end
    join_none

    functional_clock = 1'b0;
    bist_clock = 1'b0;
    bist_enable = 1'b0;
    delay_select = 1'b0;
    functional_pins = draw_junk();
    bist_pins = draw_junk();

    for (slot = 0; slot < accesses; slot++) run_slot();

    report();
    expect_covered();
    $display("SRAM MODEL PASS: seed %0d, %0d accesses, %0d read and %0d held words the same", seed, accesses,
             reads_compared, holds_compared);
    $finish;
  end

endmodule
