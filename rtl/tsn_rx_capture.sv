// ----------------------------------------------------------------------------
// tsn_rx_capture.sv
// Always-on capture stage of one MAC receive client
// ----------------------------------------------------------------------------

module tsn_rx_capture (
  input  logic        clk,
  input  logic        rst_n,

  // MAC client
  input  logic [15:0] mac_tdata,
  input  logic [1:0]  mac_tkeep,
  input  logic        mac_tvalid,
  input  logic        mac_tlast,
  input  logic        mac_tuser,

  // Captured words, one cycle later
  output logic [15:0] cap_tdata,
  output logic [1:0]  cap_tkeep,
  output logic        cap_tvalid,
  output logic        cap_tlast,
  output logic        cap_tuser
);

  // The receive client has no ready, so its words are captured on the
  // free-running branch of the port clock. The captured valid opens the
  // port's clock gate, whose first edge then takes the word.

  // Frame alignment
  // The reset synchroniser releases the port up to two cycles after the
  // pin, possibly in the middle of a frame. Words are taken only once the
  // client has been idle or has ended a frame since the reset, so that the
  // tail of a frame is never taken for a whole one.
  logic aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      cap_tvalid <= 1'b0;
    end else begin
      cap_tvalid <= mac_tvalid & aligned;
      if (!mac_tvalid || mac_tlast) begin
        aligned <= 1'b1;
      end
    end
  end

  // The word registers load only with a valid word, which the captured
  // valid qualifies.
  always_ff @(posedge clk) begin
    if (mac_tvalid) begin
      cap_tdata <= mac_tdata;
      cap_tkeep <= mac_tkeep;
      cap_tlast <= mac_tlast;
      cap_tuser <= mac_tuser;
    end
  end

endmodule
