// Self-test registers of the APB slave, in the pclk domain. A write with
// start sets busy and, once the synchronized mbist_done is low and the core
// is alive, raises the request level, which the core takes as a run's start.
// The configuration is held while busy, and the result is copied when the
// synchronized mbist_done rises. The result registers carry no reset,
// because every read of them is masked by done, which the reset and each
// start clear.
module dof_mbist_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic [11:0] apb_paddr,
  input  logic        apb_pwrite,
  // only the register fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        access_done,
  input  logic        access_error,
  output logic        register_hit,
  output logic        register_error,
  output logic [31:0] read_value,

  input  logic        core_alive_sync,
  input  logic        core_alive_fall,

  output logic        mbist_request,
  input  logic        mbist_done,

  output logic [2:0]  control_backgrounds,
  output logic        inject_enable,
  output logic [3:0]  inject_sram,
  output logic [2:0]  inject_element,
  output logic [2:0]  inject_background,
  output logic [5:0]  inject_bit,
  output logic [7:0]  inject_first,
  output logic [7:0]  inject_last,

  input  logic [8:0]  result_fail,
  input  logic [7:0]  result_address,
  input  logic [2:0]  result_element,
  input  logic [2:0]  result_background,
  input  logic [3:0]  result_sram,
  input  logic [47:0] result_syndrome,
  input  logic [47:0] result_word
);

  localparam logic [11:0] CONTROL_ADDRESS = 12'h020;
  localparam logic [11:0] INJECT_ADDRESS = 12'h024;
  localparam logic [11:0] RANGE_ADDRESS = 12'h028;
  localparam logic [11:0] STATUS_ADDRESS = 12'h02C;
  localparam logic [11:0] FAIL_ADDRESS = 12'h030;
  localparam logic [11:0] SYNDROME_LOW_ADDRESS = 12'h034;
  localparam logic [11:0] SYNDROME_HIGH_ADDRESS = 12'h038;
  localparam logic [11:0] READ_LOW_ADDRESS = 12'h03C;
  localparam logic [11:0] READ_HIGH_ADDRESS = 12'h040;

  // address decode
  logic control_hit;
  logic inject_hit;
  logic range_hit;
  logic config_hit;
  logic status_hit;
  logic fail_hit;
  logic syndrome_low_hit;
  logic syndrome_high_hit;
  logic read_low_hit;
  logic read_high_hit;
  logic result_hit;
  logic busy;

  assign control_hit = (apb_paddr == CONTROL_ADDRESS);
  assign inject_hit = (apb_paddr == INJECT_ADDRESS);
  assign range_hit = (apb_paddr == RANGE_ADDRESS);
  assign status_hit = (apb_paddr == STATUS_ADDRESS);
  assign fail_hit = (apb_paddr == FAIL_ADDRESS);
  assign syndrome_low_hit = (apb_paddr == SYNDROME_LOW_ADDRESS);
  assign syndrome_high_hit = (apb_paddr == SYNDROME_HIGH_ADDRESS);
  assign read_low_hit = (apb_paddr == READ_LOW_ADDRESS);
  assign read_high_hit = (apb_paddr == READ_HIGH_ADDRESS);

  assign config_hit = control_hit || inject_hit || range_hit;
  assign result_hit = status_hit || fail_hit || syndrome_low_hit || syndrome_high_hit
                      || read_low_hit || read_high_hit;
  assign register_hit = config_hit || result_hit;
  assign register_error = apb_pwrite && (result_hit || (config_hit && busy));

  // Writes take the error registered in the setup phase, so a write that
  // answered pslverr changes nothing even if busy fell in between.
  logic write_enable;
  logic write_control;
  logic write_inject;
  logic write_range;
  logic start_write;

  assign write_enable = access_done && apb_pwrite && !access_error;
  assign write_control = write_enable && control_hit;
  assign write_inject = write_enable && inject_hit;
  assign write_range = write_enable && range_hit;
  assign start_write = write_control && apb_pwdata[0];

  // configuration registers, each clocked only by a write to it
  logic control_gclk;
  logic inject_gclk;
  logic range_gclk;

  dof_clock_gate u_control_gate (
    .clk     (pclk),
    .enable  (write_control || !presetn),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  dof_clock_gate u_inject_gate (
    .clk     (pclk),
    .enable  (write_inject || !presetn),
    .scan_en (scan_en),
    .gclk    (inject_gclk)
  );

  dof_clock_gate u_range_gate (
    .clk     (pclk),
    .enable  (write_range || !presetn),
    .scan_en (scan_en),
    .gclk    (range_gclk)
  );

  always_ff @(posedge control_gclk or negedge presetn) begin
    if (!presetn) begin
      control_backgrounds <= 3'd7;
    end else begin
      control_backgrounds <= apb_pwdata[10:8];
    end
  end

  always_ff @(posedge inject_gclk or negedge presetn) begin
    if (!presetn) begin
      inject_enable <= 1'b0;
      inject_sram <= '0;
      inject_element <= '0;
      inject_background <= '0;
      inject_bit <= '0;
    end else begin
      inject_enable <= apb_pwdata[0];
      inject_sram <= apb_pwdata[7:4];
      inject_element <= apb_pwdata[10:8];
      inject_background <= apb_pwdata[14:12];
      inject_bit <= apb_pwdata[21:16];
    end
  end

  always_ff @(posedge range_gclk or negedge presetn) begin
    if (!presetn) begin
      inject_first <= '0;
      inject_last <= '0;
    end else begin
      inject_first <= apb_pwdata[7:0];
      inject_last <= apb_pwdata[23:16];
    end
  end

  // mbist_done crossing
  logic done_sync;

  dof_sync u_done_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (mbist_done),
    .sync_out (done_sync)
  );

  // run status and request
  logic done;
  logic aborted;
  logic result_take;
  logic abort;

  assign result_take = busy && mbist_request && done_sync;
  assign abort = busy && core_alive_fall && !result_take;

  // The request rises only once the core has lowered mbist_done from the
  // run before and is out of reset, so the next mbist_done answers it.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      if (start_write) begin
        busy <= 1'b1;
        done <= 1'b0;
        aborted <= 1'b0;
      end else if (result_take) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (abort) begin
        busy <= 1'b0;
        aborted <= 1'b1;
      end

      if (result_take || abort) begin
        mbist_request <= 1'b0;
      end else if (busy && !done_sync && core_alive_sync) begin
        mbist_request <= 1'b1;
      end
    end
  end

  // result copy
  logic        result_gclk;
  logic [8:0]  copy_fail;
  logic [7:0]  copy_address;
  logic [2:0]  copy_element;
  logic [2:0]  copy_background;
  logic [3:0]  copy_sram;
  logic [47:0] copy_syndrome;
  logic [47:0] copy_word;

  dof_clock_gate u_result_gate (
    .clk     (pclk),
    .enable  (result_take),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    copy_fail <= result_fail;
    copy_address <= result_address;
    copy_element <= result_element;
    copy_background <= result_background;
    copy_sram <= result_sram;
    copy_syndrome <= result_syndrome;
    copy_word <= result_word;
  end

  // read data
  logic failed;
  logic show_fail;

  assign failed = (copy_fail != 9'd0);
  assign show_fail = done && failed;

  always_comb begin
    read_value = '0;
    if (control_hit) begin
      read_value[10:8] = control_backgrounds;
    end
    if (inject_hit) begin
      read_value[0] = inject_enable;
      read_value[7:4] = inject_sram;
      read_value[10:8] = inject_element;
      read_value[14:12] = inject_background;
      read_value[21:16] = inject_bit;
    end
    if (range_hit) begin
      read_value[7:0] = inject_first;
      read_value[23:16] = inject_last;
    end
    if (status_hit) begin
      read_value[0] = busy;
      read_value[1] = done;
      read_value[2] = aborted;
      read_value[3] = done && !failed;
      read_value[24:16] = done ? copy_fail : 9'd0;
    end
    if (fail_hit && show_fail) begin
      read_value[7:0] = copy_address;
      read_value[10:8] = copy_element;
      read_value[14:12] = copy_background;
      read_value[19:16] = copy_sram;
    end
    if (syndrome_low_hit && show_fail) begin
      read_value = copy_syndrome[31:0];
    end
    if (syndrome_high_hit && show_fail) begin
      read_value[15:0] = copy_syndrome[47:32];
    end
    if (read_low_hit && show_fail) begin
      read_value = copy_word[31:0];
    end
    if (read_high_hit && show_fail) begin
      read_value[15:0] = copy_word[47:32];
    end
  end

endmodule
