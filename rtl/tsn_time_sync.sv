// ----------------------------------------------------------------------------
// tsn_time_sync.sv
// PTP time snapshot into the core clock
// ----------------------------------------------------------------------------

module tsn_time_sync (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_tx,
  input  logic        rst_tx_n,

  input  logic [63:0] ptp_time,
  input  logic [1:0]  ptp_epoch,

  output logic [63:0] core_time,
  output logic [1:0]  time_epoch,
  output logic        time_valid
);

  logic        request;
  logic        request_tx;
  logic        acknowledge;
  logic        acknowledge_core;
  logic [65:0] held;

  // --------------------------------------------------------------------------
  // clk_tx side
  // --------------------------------------------------------------------------

  tsn_sync u_request_sync (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     (request),
    .q     (request_tx)
  );

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_tx;
    end
  end

  // Capture on each new request, together with the acknowledge toggle
  always_ff @(posedge clk_tx) begin
    if (request_tx != acknowledge) begin
      held <= {ptp_time, ptp_epoch};
    end
  end

  // --------------------------------------------------------------------------
  // clk_core side
  // --------------------------------------------------------------------------

  tsn_sync u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  // clk_tx alive
  // As in the crossing FIFOs, the clk_tx reset clears the first two flops
  // at once, and the core logic takes only the third, which follows on the
  // next core edge and sets three core edges after the reset ends. It also
  // masks time_valid, so that the flag falls on that edge and not one edge
  // later.
  logic tx_alive_stage1;
  logic tx_alive_stage2;
  logic tx_alive;

  always_ff @(posedge clk_core or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      tx_alive_stage1 <= 1'b0;
      tx_alive_stage2 <= 1'b0;
    end else begin
      tx_alive_stage1 <= 1'b1;
      tx_alive_stage2 <= tx_alive_stage1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_alive <= 1'b0;
    end else begin
      tx_alive <= tx_alive_stage2;
    end
  end

  // Copy and new request
  // The first match after a core reset only starts the handshake, because
  // the held word may predate the reset. A match while clk_tx is in reset
  // comes from the cleared acknowledge and is not copied either.
  logic primed;
  logic complete;
  logic copied;

  assign complete   = acknowledge_core == request;
  assign time_valid = copied & tx_alive;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request    <= 1'b0;
      primed     <= 1'b0;
      core_time  <= '0;
      time_epoch <= '0;
      copied     <= 1'b0;
    end else begin
      if (complete) begin
        request <= ~request;
        primed  <= 1'b1;
      end

      if (!tx_alive) begin
        copied <= 1'b0;
      end else if (complete && primed) begin
        core_time  <= held[65:2];
        time_epoch <= held[1:0];
        copied     <= 1'b1;
      end
    end
  end

endmodule
