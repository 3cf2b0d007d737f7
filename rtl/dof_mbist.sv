// Memory self-test controller in the clk domain. A rising edge of the
// synchronized request starts a run, which copies the configuration from the
// APB side, holds the pixel stream and applies March C- to all nine SRAMs at
// once, one operation a clock through the ingest's SRAM registers. A delay
// line follows each operation to E3, where the channels compare and the
// first failure is recorded. After the flush the first failing channel is
// read out bit by bit, and mbist_done holds the result until the request
// falls.
module dof_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        mbist_request,
  output logic        mbist_done,

  input  logic [2:0]  control_backgrounds,
  input  logic        inject_enable,
  input  logic [3:0]  inject_sram,
  input  logic [2:0]  inject_element,
  input  logic [2:0]  inject_background,
  input  logic [5:0]  inject_bit,
  input  logic [7:0]  inject_first,
  input  logic [7:0]  inject_last,

  output logic [8:0]  result_fail,
  output logic [7:0]  result_address,
  output logic [2:0]  result_element,
  output logic [2:0]  result_background,
  output logic [3:0]  result_sram,
  output logic [47:0] result_syndrome,
  output logic [47:0] result_word,

  output logic        test_hold,
  output logic        test_op,
  output logic        test_write,
  output logic [7:0]  test_address,
  output logic [47:0] test_data,

  output logic        channel_enable,
  output logic        channel_clear,
  output logic        test_read,
  output logic        test_polarity,
  output logic [2:0]  test_background,
  output logic [8:0]  test_inject,
  output logic [6:0]  readout_index,
  output logic        readout_flip,
  output logic        readout_mode,
  input  logic [8:0]  report
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FLUSH,
    READOUT,
    DONE
  } state_t;

  state_t state;

  // request crossing and edge, on the free clock
  logic request_sync;
  logic request_previous;
  logic start;

  dof_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (mbist_request),
    .sync_out (request_sync)
  );

  // The edge register resets to 1, so a request that is already high as the
  // core leaves reset starts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_sync;
    end
  end

  assign start = request_sync && !request_previous && !scan_mode && (state == IDLE);

  // clock gates
  logic gclk;
  logic gate_enable;
  logic config_gclk;
  logic capture_gclk;
  logic capture_enable;

  // open under reset, so a simulation that starts with rst_n low clears the
  // gated registers
  assign gate_enable = (state != IDLE) || start || !rst_n;
  assign capture_enable = (state == READOUT);

  dof_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  dof_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (config_gclk)
  );

  dof_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  // configuration copy, taken as the run starts
  logic [2:0] config_backgrounds;
  logic       config_inject_enable;
  logic [3:0] config_inject_sram;
  logic [2:0] config_inject_element;
  logic [2:0] config_inject_background;
  logic [5:0] config_inject_bit;
  logic [7:0] config_inject_first;
  logic [7:0] config_inject_last;

  always_ff @(posedge config_gclk) begin
    config_backgrounds <= control_backgrounds;
    config_inject_enable <= inject_enable;
    config_inject_sram <= inject_sram;
    config_inject_element <= inject_element;
    config_inject_background <= inject_background;
    config_inject_bit <= inject_bit;
    config_inject_first <= inject_first;
    config_inject_last <= inject_last;
  end

  // operation at E0
  logic [2:0] background;
  logic [2:0] element;
  logic       phase;
  logic [7:0] count;

  logic       two_operations;
  logic       down;
  logic       address_done;
  logic       element_done;
  logic       background_done;
  logic [2:0] last_background;
  logic       last_operation;
  logic       operation_read;
  logic       operation_polarity;
  logic [7:0] operation_address;
  logic       operation_inject;

  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign address_done = !two_operations || phase;
  assign element_done = address_done && (count == 8'd255);
  assign background_done = element_done && (element == 3'd5);
  assign last_background = (config_backgrounds == 3'd0) ? 3'd6 : config_backgrounds - 3'd1;
  assign last_operation = background_done && (background == last_background);

  assign operation_read = (element != 3'd0) && !phase;
  assign operation_polarity = phase ^ ((element == 3'd2) || (element == 3'd4));
  assign operation_address = down ? ~count : count;
  assign operation_inject = config_inject_enable
                            && (element == config_inject_element)
                            && (background == config_inject_background)
                            && (operation_address >= config_inject_first)
                            && (operation_address <= config_inject_last);

  // into the ingest's SRAM registers
  assign test_op = (state == RUN);
  assign test_write = !operation_read;
  assign test_address = operation_address;

  logic [7:0] data_column;
  logic [5:0] data_row;

  dof_mbist_pattern u_pattern (
    .background (background),
    .polarity   (operation_polarity),
    .column     (data_column),
    .row        (data_row)
  );

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      test_data[i] = data_column[i % 8] ^ data_row[i / 8];
    end
  end

  // Read-out order: syndrome bits 0 to 47, then read word bits 0 to 47.
  // Through the run the index names the injected bit, which the channels
  // compare bit by bit, and in the read-out flip marks it.
  logic readout_last;

  assign readout_last = (count == 8'h6F);
  assign readout_index = (state == READOUT) ? count[6:0] : {1'b0, config_inject_bit};
  assign readout_flip = (count[5:0] == config_inject_bit);

  // Each channel reports on one wire: its compare's fail during the run and
  // its read-out bit in the read-out, which keeps two wires a channel out of
  // the mouths of the pin channels.
  logic [8:0] fail_now;
  logic [8:0] run_flags;

  assign readout_mode = (state == READOUT);
  assign fail_now = readout_mode ? 9'd0 : report;

  // sequence
  logic any_fail;
  logic flush_end;

  assign any_fail = (run_flags != 9'd0);
  assign flush_end = (state == FLUSH) && (count == 8'd7);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      test_hold <= 1'b0;
      mbist_done <= 1'b0;
    end else if (!request_sync) begin
      state <= IDLE;
      test_hold <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            test_hold <= 1'b1;
          end
        end
        RUN: begin
          if (last_operation) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_end) begin
            if (any_fail) begin
              state <= READOUT;
            end else begin
              state <= DONE;
              test_hold <= 1'b0;
              mbist_done <= 1'b1;
            end
          end
        end
        READOUT: begin
          if (readout_last) begin
            state <= DONE;
            test_hold <= 1'b0;
            mbist_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Counters have no reset: a start clears them. In the flush and the
  // read-out the address counter counts the clocks.
  always_ff @(posedge gclk) begin
    if (start) begin
      background <= 3'd0;
      element <= 3'd0;
      phase <= 1'b0;
      count <= 8'd0;
    end else if (state == RUN) begin
      phase <= two_operations && !phase;
      if (address_done) begin
        count <= count + 8'd1;
      end
      if (element_done) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
      end
      if (background_done) begin
        background <= background + 3'd1;
      end
    end else if (state == FLUSH) begin
      count <= (count == 8'd7) ? 8'd0 : count + 8'd1;
    end else if (state == READOUT) begin
      count <= (count[5:0] == 6'd47) ? 8'h40 : count + 8'd1;
    end
  end

  // Delay line to E3. Each read flag is cleared when the request falls, so
  // an aborted run leaves no read behind the closed gate.
  logic       read_e1;
  logic       read_e2;
  logic       read_e3;
  logic       polarity_e1;
  logic       polarity_e2;
  logic       inject_e1;
  logic       inject_e2;
  logic [2:0] background_e1;
  logic [2:0] background_e2;
  logic [2:0] background_e3;
  logic [2:0] element_e1;
  logic [2:0] element_e2;
  logic [2:0] element_e3;
  logic [7:0] address_e1;
  logic [7:0] address_e2;
  logic [7:0] address_e3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_e1 <= 1'b0;
      read_e2 <= 1'b0;
      read_e3 <= 1'b0;
    end else begin
      read_e1 <= test_op && operation_read && request_sync;
      read_e2 <= read_e1 && request_sync;
      read_e3 <= read_e2 && request_sync;
    end
  end

  always_ff @(posedge gclk) begin
    polarity_e1 <= operation_polarity;
    polarity_e2 <= polarity_e1;
    inject_e1 <= operation_inject;
    inject_e2 <= inject_e1;
    background_e1 <= background;
    background_e2 <= background_e1;
    background_e3 <= background_e2;
    element_e1 <= element;
    element_e2 <= element_e1;
    element_e3 <= element_e2;
    address_e1 <= operation_address;
    address_e2 <= address_e1;
    address_e3 <= address_e2;
  end

  // channel controls at E2
  assign channel_enable = start || (state == RUN) || (state == FLUSH);
  assign channel_clear = start;
  assign test_read = read_e2;
  assign test_polarity = polarity_e2;
  assign test_background = background_e2;

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      test_inject[j] = inject_e2 && (config_inject_sram == 4'(j));
    end
  end

  // fail flags of the run, set by each channel's fail
  always_ff @(posedge gclk) begin
    if (start) begin
      run_flags <= 9'd0;
    end else if (state == RUN || state == FLUSH) begin
      run_flags <= run_flags | fail_now;
    end
  end

  // First failure at E3. The flags are still clear in the clock of the
  // first failure, and the lowest SRAM wins a tie.
  logic       first_fail;
  logic [3:0] first_sram;

  assign first_fail = read_e3 && (fail_now != 9'd0) && !any_fail;

  always_comb begin
    first_sram = 4'd0;
    for (int j = 8; j >= 0; j--) begin
      if (fail_now[j]) begin
        first_sram = 4'(j);
      end
    end
  end

  logic first_gclk;

  dof_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_fail),
    .scan_en (scan_en),
    .gclk    (first_gclk)
  );

  always_ff @(posedge first_gclk) begin
    result_address <= address_e3;
    result_element <= element_e3;
    result_background <= background_e3;
    result_sram <= first_sram;
  end

  // The fail flags of the run are kept here, so that an rst_n after the run
  // cannot change them under the APB side's copy.
  logic flags_gclk;

  dof_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  (flush_end),
    .scan_en (scan_en),
    .gclk    (flags_gclk)
  );

  always_ff @(posedge flags_gclk) begin
    result_fail <= run_flags;
  end

  // read-out of the first failing channel
  logic [95:0] capture;
  logic [15:0] readout_bits;

  assign readout_bits = {7'd0, report};

  always_ff @(posedge capture_gclk) begin
    capture <= {readout_bits[result_sram], capture[95:1]};
  end

  assign result_syndrome = capture[47:0];
  assign result_word = capture[95:48];

endmodule
