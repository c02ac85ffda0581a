// ----------------------------------------------------------------------------
// late_sync.sv
// Synchroniser whose first stage takes changes one edge late
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Compiled in place of the design's own, with the same ports. A bit that
// changed less than the window before an edge is taken at that edge or at
// the next one, at random and bit by bit, as a bit of a crossing can reach
// its first flop after the edge that its neighbour meets. The time of the
// change counts, not the last edge, because the synchroniser's clock may
// be gated and miss edges while its input settles.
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
  logic [WIDTH-1:0] last_d;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] taken;
  realtime          changed_at [WIDTH];
  int unsigned      identity [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      identity[i]   = name_hash($sformatf("%m.stage1[%0d]", i));
      changed_at[i] = -1.0e9;
    end
  end

  // Value of each bit before its latest change, those of one time step
  // taken as one
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_d[i] && changed_at[i] != $realtime) begin
        previous[i]     = last_d[i];
        changed_at[i] = $realtime;
      end
    end
    last_d = d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      q      <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++)
        taken[i] = ($realtime - changed_at[i] < window && previous[i] !== d[i] && !$isunknown(previous[i]) &&
                    take_old(identity[i], $realtime)) ? previous[i] : d[i];
      if (trace && taken != d) $display("Late sample %0.3f ns, %m: took %b, was %b", $realtime, taken, d);
      stage1 <= taken;
      q      <= stage1;
    end
  end

endmodule
