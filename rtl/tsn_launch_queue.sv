// ----------------------------------------------------------------------------
// tsn_launch_queue.sv
// Sorted launch queue, earliest launch at the head
// ----------------------------------------------------------------------------

module tsn_launch_queue
  import tsn_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  // Insertion
  input  logic                       insert_valid,
  output logic                       insert_ready,
  input  launch_t                    insert_entry,

  // Head
  output logic                       head_valid,
  output launch_t                    head_entry,
  input  logic                       head_pop,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  launch_t          entry [DEPTH];
  logic [DEPTH-1:0] valid;

  logic insert;
  logic pop;

  assign insert_ready = ~valid[DEPTH-1];
  assign insert       = insert_valid & insert_ready;
  assign pop          = head_pop & valid[0];
  assign head_valid   = valid[0];
  assign head_entry   = entry[0];

  // Entries that stay ahead of the new launch
  // An entry stays ahead when its launch time is at or before the new one,
  // so equal launch times keep insertion order. The queue is sorted, so the
  // flags read 1 up to the insertion point and 0 after it.
  logic [DEPTH:0] ahead;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead[i] = valid[i] & (entry[i].launch_time <= insert_entry.launch_time);
    end
    ahead[DEPTH] = 1'b0;
  end

  // Neighbour views
  // The tail sees an empty slot behind it and the head sees none before it.
  launch_t          next_entry [DEPTH];
  launch_t          previous_entry [DEPTH];
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] previous_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_entry[i]     = (i == DEPTH - 1) ? entry[i] : entry[(i + 1) % DEPTH];
      previous_entry[i] = (i == 0) ? entry[i] : entry[(i + DEPTH - 1) % DEPTH];
      next_valid[i]     = (i == DEPTH - 1) ? 1'b0 : valid[(i + 1) % DEPTH];
      previous_valid[i] = (i == 0) ? 1'b0 : valid[(i + DEPTH - 1) % DEPTH];
    end
  end

  // Local selects
  // Each position looks only at its own flag and its neighbours' flags.
  // With a pop the new entry lands one place nearer the head.
  logic [DEPTH-1:0] take_next;
  logic [DEPTH-1:0] take_new;
  logic [DEPTH-1:0] take_previous;
  logic [DEPTH:0]   ahead_before;

  always_comb begin
    ahead_before[0] = 1'b1;
    for (int i = 1; i <= DEPTH; i++) begin
      ahead_before[i] = ahead[i-1];
    end
    for (int i = 0; i < DEPTH; i++) begin
      take_next[i]     = pop & (~insert | ahead[i+1]);
      take_new[i]      = insert & (pop ? (~ahead[i+1] & (ahead[i] | (i == 0))) : (~ahead[i] & ahead_before[i]));
      take_previous[i] = insert & ~pop & ~ahead_before[i];
    end
  end

  // Positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (take_next[i]) begin
          valid[i] <= next_valid[i];
        end else if (take_new[i]) begin
          valid[i] <= 1'b1;
        end else if (take_previous[i]) begin
          valid[i] <= previous_valid[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take_next[i]) begin
        entry[i] <= next_entry[i];
      end else if (take_new[i]) begin
        entry[i] <= insert_entry;
      end else if (take_previous[i]) begin
        entry[i] <= previous_entry[i];
      end
    end
  end

  // Entry count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else if (insert && !pop) begin
      count <= count + COUNT_BITS'(1);
    end else if (pop && !insert) begin
      count <= count - COUNT_BITS'(1);
    end
  end

endmodule
