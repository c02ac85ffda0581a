// ----------------------------------------------------------------------------
// late_sync.sv
// Synchroniser whose first stage takes changes one edge late
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Compiled in place of the design's own, with the same ports. A bit that
// changed since the last edge is taken now or one edge later, at random
// and bit by bit, as a bit of a crossing can reach its first flop after
// the edge that its neighbour meets.
module tsn_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  import late_sampling::*;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] taken;
  int unsigned      identity [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) identity[i] = name_hash($sformatf("%m.stage1[%0d]", i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      seen   <= '0;
      q      <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++)
        taken[i] = (d[i] != seen[i] && take_old(identity[i], $realtime)) ? seen[i] : d[i];
      if (trace && taken != d) $display("Late sample %0.3f ns, %m: took %b, was %b", $realtime, taken, d);
      stage1 <= taken;
      seen   <= d;
      q      <= stage1;
    end
  end

endmodule
