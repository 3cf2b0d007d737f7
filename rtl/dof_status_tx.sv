// Sticky stream error and the status send in the clk domain
module dof_status_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_error_set,
  input  logic        clear_error,
  input  logic        settings_held,
  input  logic [21:0] pass_count,

  output logic        status_request,
  output logic [23:0] status_word,
  input  logic        status_ack
);

  // sticky error, a set in the clock of a clear wins
  logic stream_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else if (stream_error_set) begin
      stream_error <= 1'b1;
    end else if (clear_error) begin
      stream_error <= 1'b0;
    end
  end

  // acknowledge crossing
  logic ack_sync;
  logic send_start;

  dof_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_ack),
    .sync_out (ack_sync)
  );

  // No send starts while rst_n is low. The request and its synchronized
  // acknowledge are both cleared then, so the word would otherwise load at
  // every edge under the reset while the APB side may be copying it.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign send_start = running && (ack_sync == status_request);

  // A new word goes out as soon as the last one is acknowledged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (send_start) begin
      status_request <= !status_request;
    end
  end

  // The word has no reset. The APB side may copy it while rst_n is asserted,
  // and it must not change under that copy.
  always_ff @(posedge clk) begin
    if (send_start) begin
      status_word <= {stream_error, settings_held, pass_count};
    end
  end

endmodule
