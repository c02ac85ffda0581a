// ----------------------------------------------------------------------------
// tsn_gcl.sv
// 802.1Qbv gate control list executor of one port
// ----------------------------------------------------------------------------

module tsn_gcl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] ptp_time,
  input  logic [63:0] base_time,
  input  logic [31:0] cycle_time,
  input  logic [7:0]  list_length,
  input  logic        swap_request,

  // Gate-list SRAM, read port
  output logic        gcl_enable1,
  output logic [7:0]  gcl_addr1,
  input  logic [31:0] gcl_rdata1,

  output logic [7:0]  gate_states,
  output logic        operating_bank
);

  localparam logic [7:0]  ALL_OPEN    = 8'hFF;
  localparam logic [7:0]  MAX_ENTRIES = 8'd128;
  localparam logic [31:0] CYCLE_RESET = 32'd1_000_000;

  typedef enum logic [1:0] {
    MODE_WAIT,
    MODE_RUN,
    MODE_DIVIDE
  } mode_t;

  mode_t       mode;
  logic [63:0] base_used;
  logic [31:0] cycle_used;
  logic [63:0] next_start;
  logic [63:0] time_previous;
  logic        previous_high_load;
  logic        catch_up;

  // Bank and length
  logic        swap_pending;
  logic [7:0]  pending_length;
  logic [7:0]  operating_length;
  logic        start_bank;
  logic [7:0]  start_length;

  assign start_bank   = swap_pending ^ operating_bank;
  assign start_length = swap_pending ? pending_length : operating_length;

  // List position
  logic        list_active;
  logic [6:0]  entry_index;
  logic [63:0] change_time;
  logic [7:0]  next_states;
  logic [23:0] next_interval;
  logic        next_valid;
  logic [7:0]  first_states;
  logic [23:0] first_interval;
  logic        first_valid;

  // Read in flight
  logic        read_valid;
  logic        read_first;
  logic [7:0]  read_addr;

  // Divider
  logic [63:0] dividend;
  logic [31:0] remainder;
  logic [6:0]  divide_count;
  logic [63:0] divide_time;

  // --------------------------------------------------------------------------
  // Time comparisons
  // --------------------------------------------------------------------------

  logic        config_changed;
  logic        jumped_back;
  logic [64:0] behind;
  logic        start_reached;
  logic        far_behind;
  logic        change_reached;
  logic        restart;

  assign config_changed = (base_time != base_used) || (cycle_time != cycle_used);
  assign jumped_back    = ptp_time < time_previous;
  assign behind         = {1'b0, ptp_time} - {1'b0, next_start};
  assign start_reached  = !behind[64];
  assign far_behind     = start_reached && ((behind[63:32] != 32'd0) || (behind[31:0] >= cycle_used));
  assign change_reached = ptp_time >= change_time;
  assign restart        = config_changed || jumped_back;

  // --------------------------------------------------------------------------
  // Cycle start and entry advance
  // --------------------------------------------------------------------------

  logic start_due;
  logic start_now;
  logic divide_now;
  logic has_next;
  logic advance_now;
  logic [7:0] clamped_length;
  logic [7:0] next_index;

  assign clamped_length = (operating_length > MAX_ENTRIES) ? MAX_ENTRIES : operating_length;
  assign next_index     = {1'b0, entry_index} + 8'd1;
  assign has_next       = next_index < clamped_length;

  always_comb begin
    start_due  = 1'b0;
    divide_now = 1'b0;
    if (!restart) begin
      case (mode)
        MODE_WAIT: begin
          if ((cycle_used != 32'd0) && start_reached) begin
            divide_now = far_behind;
            start_due  = !far_behind;
          end
        end
        MODE_RUN: begin
          if (start_reached) begin
            divide_now = far_behind && !catch_up;
            start_due  = !far_behind || catch_up;
          end
        end
        default: ;
      endcase
    end
  end

  // A start waits for entry 0, which is missing only just after a swap request.
  assign start_now   = start_due && first_valid;
  assign advance_now = !restart && (mode == MODE_RUN) && !start_due && list_active &&
                       next_valid && change_reached;

  // --------------------------------------------------------------------------
  // Entry prefetch
  // --------------------------------------------------------------------------

  logic need_next;
  logic need_first;

  assign need_next   = (mode == MODE_RUN) && list_active && has_next && !next_valid && !read_valid;
  assign need_first  = !first_valid && !read_valid;
  assign gcl_enable1 = need_next || need_first;
  assign gcl_addr1   = need_next ? {operating_bank, next_index[6:0]} : {start_bank, 7'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= gcl_enable1;
      read_first <= !need_next;
    end
  end

  // Read only together with read_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else if (gcl_enable1) begin
      read_addr <= gcl_addr1;
    end
  end

  // --------------------------------------------------------------------------
  // Swap requests
  // --------------------------------------------------------------------------

  logic swap_pending_next;
  logic start_bank_next;
  logic operating_bank_next;

  // A request that meets the start of a pending swap joins that swap.
  always_comb begin
    if (start_now) begin
      swap_pending_next   = swap_request && !swap_pending;
      operating_bank_next = start_bank;
    end else begin
      swap_pending_next   = swap_pending || swap_request;
      operating_bank_next = operating_bank;
    end
  end

  assign start_bank_next = swap_pending_next ^ operating_bank_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending     <= 1'b0;
      pending_length   <= '0;
      operating_bank   <= 1'b0;
      operating_length <= '0;
    end else begin
      swap_pending   <= swap_pending_next;
      operating_bank <= operating_bank_next;
      if (swap_request && !(start_now && swap_pending)) begin
        pending_length <= list_length;
      end
      if (start_now) begin
        operating_length <= start_length;
      end
    end
  end

  // --------------------------------------------------------------------------
  // First entry of the next cycle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (start_bank_next != start_bank) begin
      first_valid <= 1'b0;
    end else if (read_valid && read_first && (read_addr == {start_bank, 7'd0})) begin
      first_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_first) begin
      first_states   <= gcl_rdata1[7:0];
      first_interval <= gcl_rdata1[31:8];
    end
  end

  // --------------------------------------------------------------------------
  // Previous time
  // --------------------------------------------------------------------------

  // The upper bits load only when they differ, which keeps them equal to
  // the previous time while their clock stops for most cycles.
  assign previous_high_load = ptp_time[63:8] != time_previous[63:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_previous[7:0] <= '0;
    end else begin
      time_previous[7:0] <= ptp_time[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_previous[63:8] <= '0;
    end else if (previous_high_load) begin
      time_previous[63:8] <= ptp_time[63:8];
    end
  end

  // --------------------------------------------------------------------------
  // Schedule state
  // --------------------------------------------------------------------------

  logic [32:0] remainder_shifted;
  logic        remainder_fits;

  assign remainder_shifted = {remainder, dividend[63]};
  assign remainder_fits    = remainder_shifted >= {1'b0, cycle_used};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= MODE_WAIT;
      base_used     <= '0;
      cycle_used    <= CYCLE_RESET;
      next_start    <= '0;
      catch_up      <= 1'b0;
      list_active   <= 1'b0;
      entry_index   <= '0;
      change_time   <= '0;
      next_valid    <= 1'b0;
      gate_states   <= ALL_OPEN;
      divide_count  <= '0;
    end else begin
      if (restart) begin
        mode        <= MODE_WAIT;
        base_used   <= base_time;
        cycle_used  <= cycle_time;
        next_start  <= base_time;
        catch_up    <= 1'b0;
        list_active <= 1'b0;
        next_valid  <= 1'b0;
        gate_states <= ALL_OPEN;
      end else if (divide_now) begin
        mode         <= MODE_DIVIDE;
        divide_count <= 7'd64;
        list_active  <= 1'b0;
        next_valid   <= 1'b0;
      end else if (mode == MODE_DIVIDE) begin
        if (divide_count == 7'd0) begin
          mode       <= MODE_RUN;
          next_start <= divide_time - {32'd0, remainder};
          catch_up   <= 1'b1;
        end else begin
          divide_count <= divide_count - 7'd1;
        end
      end else if (start_now) begin
        mode        <= MODE_RUN;
        next_start  <= next_start + {32'd0, cycle_used};
        catch_up    <= catch_up && far_behind;
        entry_index <= '0;
        next_valid  <= 1'b0;
        if (start_length == 8'd0) begin
          list_active <= 1'b0;
          gate_states <= ALL_OPEN;
        end else begin
          list_active <= 1'b1;
          gate_states <= first_states;
          change_time <= next_start + {40'd0, first_interval};
        end
      end else if (advance_now) begin
        entry_index <= next_index[6:0];
        next_valid  <= 1'b0;
        gate_states <= next_states;
        change_time <= change_time + {40'd0, next_interval};
      end else if (read_valid && !read_first && (read_addr == {operating_bank, next_index[6:0]})) begin
        next_valid <= list_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_first) begin
      next_states   <= gcl_rdata1[7:0];
      next_interval <= gcl_rdata1[31:8];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle position divider
  // --------------------------------------------------------------------------

  // Restoring division of the time since base_time by the cycle time. Only
  // the remainder is kept, and the current cycle start is the sampled time
  // less that remainder.
  always_ff @(posedge clk) begin
    if (divide_now) begin
      divide_time <= ptp_time;
      dividend    <= ptp_time - base_used;
      remainder   <= '0;
    end else if (mode == MODE_DIVIDE) begin
      dividend <= {dividend[62:0], 1'b0};
      if (remainder_fits) begin
        remainder <= 32'(remainder_shifted - {1'b0, cycle_used});
      end else begin
        remainder <= remainder_shifted[31:0];
      end
    end
  end

endmodule
