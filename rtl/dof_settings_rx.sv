// Settings receive in the clk domain, with the core's copy of the settings
module dof_settings_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        settings_request,
  input  logic [19:0] settings_send_word,
  output logic        settings_ack,

  output logic        settings_held,
  output logic [18:0] settings_word,
  output logic        clear_error,
  output logic        core_alive
);

  // request crossing
  logic request_sync;
  logic request_new;

  dof_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (settings_request),
    .sync_out (request_sync)
  );

  assign request_new = (request_sync != settings_ack);

  // The acknowledge follows the request, and the send register is stable
  // from the request toggle until the acknowledge returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_ack <= 1'b0;
      settings_held <= 1'b0;
      settings_word <= '0;
    end else if (request_new) begin
      settings_ack <= request_sync;
      settings_held <= 1'b1;
      settings_word <= settings_send_word[18:0];
    end
  end

  // clear pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_error <= 1'b0;
    end else begin
      clear_error <= request_new && settings_send_word[19];
    end
  end

  // Alive one clock after reset. The APB side resends its settings on the
  // rise, because after an even number of sends the request toggle equals
  // the cleared acknowledge and no copy would be taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

endmodule
