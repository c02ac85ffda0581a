// ----------------------------------------------------------------------------
// tsn_gate_ctrl.sv
// Registered enable of one regional clock gate
// ----------------------------------------------------------------------------

module tsn_gate_ctrl #(
  parameter int SOURCES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] requests,
  output logic               enable
);

  // The gate opens from reset, so that every region can run its own
  // initialisation before it first goes idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= |requests;
    end
  end

endmodule
