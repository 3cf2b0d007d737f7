// APB slave in the pclk domain with the SETTINGS, STATUS and PASS_COUNT
// registers, the settings send and the status receive, and the self-test
// registers in u_mbist_apb. A settings send is
// wanted after a SETTINGS write, a STATUS clear, the release of presetn and
// each rise of core_alive, and it starts once the core has acknowledged the
// previous one. Read data and the error response are registered in the setup
// phase, so no path runs from the APB inputs to the APB outputs.
module dof_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // only the register fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        settings_request,
  output logic [19:0] settings_send_word,
  input  logic        settings_ack,

  input  logic        status_request,
  input  logic [23:0] status_word,
  output logic        status_ack,

  input  logic        core_alive,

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

  localparam logic [11:0] SETTINGS_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h008;

  // address decode
  logic settings_hit;
  logic status_hit;
  logic pass_count_hit;
  logic mbist_hit;
  logic mbist_error;
  logic address_error;

  assign settings_hit = (apb_paddr == SETTINGS_ADDRESS);
  assign status_hit = (apb_paddr == STATUS_ADDRESS);
  assign pass_count_hit = (apb_paddr == PASS_COUNT_ADDRESS);
  assign address_error = !(settings_hit || status_hit || (pass_count_hit && !apb_pwrite) || mbist_hit)
                         || mbist_error;

  // transfer completion
  logic ready;
  logic access_done;
  logic write_settings;
  logic write_clear;

  assign access_done = apb_psel && apb_penable && ready;
  assign write_settings = access_done && apb_pwrite && settings_hit;
  assign write_clear = access_done && apb_pwrite && status_hit && apb_pwdata[0];

  // Ready rises one clock after the synchronized reset is released, so a
  // transfer begun during reset waits in its access phase.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign apb_pready = ready;

  // SETTINGS register, clocked only by a write to it
  logic settings_gclk;
  logic settings_enable;
  logic [9:0] focus;
  logic [7:0] aperture;
  logic bypass;

  // The gate is also open while presetn is low. A simulator that starts with
  // the reset already low sees no reset edge, and these registers would keep
  // their start value until the first write.
  assign settings_enable = write_settings || !presetn;

  dof_clock_gate u_settings_gate (
    .clk     (pclk),
    .enable  (settings_enable),
    .scan_en (scan_en),
    .gclk    (settings_gclk)
  );

  always_ff @(posedge settings_gclk or negedge presetn) begin
    if (!presetn) begin
      focus <= '0;
      aperture <= '0;
      bypass <= 1'b0;
    end else begin
      focus <= apb_pwdata[9:0];
      aperture <= apb_pwdata[23:16];
      bypass <= apb_pwdata[31];
    end
  end

  // crossings into pclk
  logic settings_ack_sync;
  logic status_request_sync;
  logic core_alive_sync;

  dof_sync u_settings_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (settings_ack),
    .sync_out (settings_ack_sync)
  );

  dof_sync u_status_request_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  dof_sync u_core_alive_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (core_alive),
    .sync_out (core_alive_sync)
  );

  // core_alive edge
  logic core_alive_previous;
  logic core_alive_rise;
  logic core_alive_fall;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_alive_previous <= 1'b0;
    end else begin
      core_alive_previous <= core_alive_sync;
    end
  end

  assign core_alive_rise = core_alive_sync && !core_alive_previous;
  assign core_alive_fall = !core_alive_sync && core_alive_previous;

  // settings send
  logic send_wanted;
  logic clear_wanted;
  logic send_idle;
  logic send_start;
  logic busy;

  // No send starts before ready rises. During presetn the request and its
  // synchronized acknowledge are both cleared and a send is wanted, so the
  // send register would otherwise load the reset settings at every edge while
  // the core may still be copying it.
  assign send_idle = (settings_request == settings_ack_sync);
  assign send_start = send_wanted && send_idle && ready;
  assign busy = send_wanted || !send_idle;

  // A send is wanted from reset on, which resends the zero settings once
  // presetn is released. An event in the clock that starts a send keeps it
  // wanted, because the send register took the value from before the event.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      send_wanted <= 1'b1;
      clear_wanted <= 1'b0;
      settings_request <= 1'b0;
    end else begin
      send_wanted <= write_settings || write_clear || core_alive_rise || (send_wanted && !send_start);
      clear_wanted <= write_clear || (clear_wanted && !send_start);
      if (send_start) begin
        settings_request <= !settings_request;
      end
    end
  end

  // The clear bit is reset, so a presetn that makes the core copy the send
  // register again cannot repeat an old clear.
  logic send_clear;
  logic [18:0] send_settings;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      send_clear <= 1'b0;
    end else if (send_start) begin
      send_clear <= clear_wanted;
    end
  end

  // The settings bits have no reset. The core may copy them while presetn is
  // asserted, and they must not change under it.
  always_ff @(posedge pclk) begin
    if (send_start) begin
      send_settings <= {bypass, aperture, focus};
    end
  end

  assign settings_send_word = {send_clear, send_settings};

  // status receive
  logic [23:0] status_copy;
  logic status_new;

  assign status_new = (status_request_sync != status_ack);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status_ack <= 1'b0;
      status_copy <= '0;
    end else if (status_new) begin
      status_ack <= status_request_sync;
      status_copy <= status_word;
    end
  end

  // self-test registers
  logic [31:0] mbist_read_value;

  dof_mbist_apb u_mbist_apb (
    .pclk                (pclk),
    .presetn             (presetn),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .access_done         (access_done),
    .access_error        (apb_pslverr),
    .register_hit        (mbist_hit),
    .register_error      (mbist_error),
    .read_value          (mbist_read_value),
    .core_alive_sync     (core_alive_sync),
    .core_alive_fall     (core_alive_fall),
    .mbist_request       (mbist_request),
    .mbist_done          (mbist_done),
    .control_backgrounds (control_backgrounds),
    .inject_enable       (inject_enable),
    .inject_sram         (inject_sram),
    .inject_element      (inject_element),
    .inject_background   (inject_background),
    .inject_bit          (inject_bit),
    .inject_first        (inject_first),
    .inject_last         (inject_last),
    .result_fail         (result_fail),
    .result_address      (result_address),
    .result_element      (result_element),
    .result_background   (result_background),
    .result_sram         (result_sram),
    .result_syndrome     (result_syndrome),
    .result_word         (result_word)
  );

  // read data
  logic [31:0] read_value;
  logic [31:0] read_data;

  always_comb begin
    read_value = mbist_read_value;
    if (settings_hit) begin
      read_value[9:0] = focus;
      read_value[23:16] = aperture;
      read_value[31] = bypass;
    end
    if (status_hit) begin
      read_value[0] = status_copy[23];
      read_value[1] = status_copy[22];
      read_value[2] = busy;
    end
    if (pass_count_hit) begin
      read_value[21:0] = status_copy[21:0];
    end
  end

  // Read data and error are loaded in the setup phase and in a waiting access
  // phase, and return to 0 as the transfer completes.
  logic response_load;

  assign response_load = apb_psel && !(apb_penable && ready);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      read_data <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      read_data <= (response_load && !apb_pwrite) ? read_value : '0;
      apb_pslverr <= response_load && address_error;
    end
  end

  assign apb_prdata = read_data;

endmodule
