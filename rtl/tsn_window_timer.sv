// ----------------------------------------------------------------------------
// tsn_window_timer.sv
// Schedule cycle alignment and window sweep timing
// ----------------------------------------------------------------------------

module tsn_window_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Time and configuration
  input  logic [63:0] core_time,
  input  logic [1:0]  time_epoch,
  input  logic        time_valid,
  input  logic [1:0]  epoch,
  input  logic        cfg_tx_enable,
  input  logic [63:0] cfg_base_time,
  input  logic [31:0] cfg_cycle_time,
  input  logic [3:0]  cfg_window_shift,
  input  logic [31:0] cfg_lead_time,
  input  logic [8:0]  enabled_count,

  // Sweep request to the walker
  output logic        sweep_request,
  input  logic        sweep_ack,
  output logic [63:0] sweep_window_start,
  output logic [24:0] sweep_offset_low,
  output logic [24:0] sweep_offset_high,
  output logic [63:0] sweep_cycle_start,
  output logic [22:0] sweep_cycle_count,
  output logic [1:0]  sweep_epoch
);

  // Time that a sweep of 256 entries is given
  localparam logic [31:0] SWEEP_TIME = 32'd3200;

  typedef enum logic [2:0] {
    TIMER_IDLE,
    TIMER_START,
    TIMER_DIVIDE,
    TIMER_ALIGN,
    TIMER_SEARCH,
    TIMER_WAIT,
    TIMER_SWEEP
  } timer_state_t;

  timer_state_t state;

  // --------------------------------------------------------------------------
  // Sweep deadline
  // --------------------------------------------------------------------------

  // A sweep is due once the snapshot plus the lead and the sweep time
  // reaches its window start.
  logic [32:0] lead_total;
  logic [64:0] deadline;
  logic        timer_enable;

  // Every register of the timer loads only with timer_enable. Synthesis
  // leaves the widest of them ungated because the enable arrives late by
  // its estimate, so the whole timer sits behind one explicit gate. The
  // gate is also open in reset, so that the registers see edges while it
  // is asserted.
  logic timer_clk;
  logic timer_clock_on;

  assign timer_clock_on = timer_enable | ~rst_n;

  tsn_clock_gate u_gate_timer (.clk(clk), .enable(timer_clock_on), .test_enable(test_mode), .gated_clk(timer_clk));

  // Both hold while the timer is idle. Leaving idle takes two edges
  // (idle with run, then TIMER_START), so the deadline is fresh again by
  // the first compare in TIMER_SEARCH.
  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_total <= '0;
      deadline   <= '0;
    end else if (timer_enable) begin
      lead_total <= {1'b0, cfg_lead_time} + {1'b0, SWEEP_TIME};
      deadline   <= {1'b0, core_time} + {32'd0, lead_total};
    end
  end

  // --------------------------------------------------------------------------
  // Run and restart conditions
  // --------------------------------------------------------------------------

  logic [63:0] base_used;
  logic [31:0] cycle_used;
  logic [2:0]  shift_used;
  logic [2:0]  shift_request;
  logic        run;
  logic        changed;

  assign shift_request = cfg_window_shift[3] ? 3'd7 : cfg_window_shift[2:0];
  assign run           = cfg_tx_enable & (enabled_count != 9'd0) & time_valid & (time_epoch == epoch);
  assign changed       = (cfg_base_time != base_used) | (cfg_cycle_time != cycle_used) | (shift_request != shift_used) | (epoch != sweep_epoch);

  // Common register enable for clock gating
  assign timer_enable  = run | (state != TIMER_IDLE);

  // --------------------------------------------------------------------------
  // Cycle and window arithmetic
  // --------------------------------------------------------------------------

  logic [64:0] since_base;
  logic [32:0] partial;
  logic        fits;
  logic [31:0] window_length;
  logic [6:0]  window_index;
  logic [6:0]  last_index;
  logic [32:0] window_end;
  logic        window_last;
  logic [31:0] remainder;
  logic [5:0]  bit_count;
  logic [6:0]  cycle_low;
  logic        cycle_begun;
  logic [63:0] next_cycle_start;

  assign since_base       = {1'b0, core_time} - {1'b0, cfg_base_time};
  assign partial          = {remainder, sweep_cycle_start[63]};
  assign fits             = partial >= {1'b0, cycle_used};
  assign last_index       = 7'((8'd1 << shift_used) - 8'd1);
  assign window_end       = {8'd0, sweep_offset_low} + {1'b0, window_length};
  assign next_cycle_start = sweep_cycle_start + {32'd0, cycle_used};

  // --------------------------------------------------------------------------
  // Timer
  // --------------------------------------------------------------------------

  // sweep_cycle_start holds the dividend and sweep_window_start the time
  // of the division while no sweep is requested, to save ungated flops.
  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= TIMER_IDLE;
      sweep_request      <= 1'b0;
      sweep_window_start <= '0;
      sweep_offset_low   <= '0;
      sweep_offset_high  <= '0;
      sweep_cycle_start  <= '0;
      sweep_cycle_count  <= '0;
      sweep_epoch        <= '0;
      base_used          <= '0;
      cycle_used         <= '0;
      shift_used         <= '0;
      window_length      <= '0;
      window_index       <= '0;
      window_last        <= 1'b0;
      remainder          <= '0;
      bit_count          <= '0;
      cycle_low          <= '0;
      cycle_begun        <= 1'b0;
    end else if (timer_enable) begin
      if (state != TIMER_SWEEP && state != TIMER_IDLE && (!run || (state != TIMER_START && changed))) begin
        // Stop or restart
        // A cycle that has issued a sweep counts as executed, so that its
        // sequence numbers are never sent twice.
        state       <= run ? TIMER_START : TIMER_IDLE;
        cycle_begun <= 1'b0;
        if (cycle_begun) begin
          sweep_cycle_count <= sweep_cycle_count + 23'd1;
        end
      end else begin
        case (state)
          // Enabled in idle only by run
          TIMER_IDLE: begin
            state <= TIMER_START;
          end

          TIMER_START: begin
            base_used          <= cfg_base_time;
            cycle_used         <= cfg_cycle_time;
            shift_used         <= shift_request;
            sweep_epoch        <= epoch;
            window_length      <= cfg_cycle_time >> shift_request;
            sweep_window_start <= core_time;
            remainder          <= '0;
            bit_count          <= '1;
            if (since_base[64]) begin
              sweep_cycle_start <= cfg_base_time;
              cycle_low         <= '0;
              state             <= TIMER_SEARCH;
            end else begin
              sweep_cycle_start <= since_base[63:0];
              state             <= TIMER_DIVIDE;
            end
          end

          // One quotient bit per cycle, only the low seven are kept
          TIMER_DIVIDE: begin
            remainder         <= fits ? 32'(partial - {1'b0, cycle_used}) : partial[31:0];
            sweep_cycle_start <= {sweep_cycle_start[62:0], 1'b0};
            cycle_low         <= {cycle_low[5:0], fits};
            bit_count         <= bit_count - 6'd1;
            if (bit_count == 6'd0) begin
              state <= TIMER_ALIGN;
            end
          end

          // Start of the current cycle
          TIMER_ALIGN: begin
            sweep_cycle_start <= sweep_window_start - {32'd0, remainder};
            state             <= TIMER_SEARCH;
          end

          // First cycle in time with the counter's alignment
          TIMER_SEARCH: begin
            if ({1'b0, sweep_cycle_start} >= deadline && cycle_low == sweep_cycle_count[6:0]) begin
              sweep_window_start <= sweep_cycle_start;
              sweep_offset_low   <= '0;
              window_index       <= '0;
              state              <= TIMER_WAIT;
            end else begin
              sweep_cycle_start <= next_cycle_start;
              cycle_low         <= cycle_low + 7'd1;
            end
          end

          TIMER_WAIT: begin
            if (deadline >= {1'b0, sweep_window_start}) begin
              sweep_request <= 1'b1;
              cycle_begun   <= 1'b1;
              if (window_index == last_index || window_end[32:25] != 8'd0) begin
                window_last       <= 1'b1;
                sweep_offset_high <= '0;
              end else begin
                window_last       <= 1'b0;
                sweep_offset_high <= window_end[24:0];
              end
              state <= TIMER_SWEEP;
            end
          end

          TIMER_SWEEP: begin
            if (sweep_ack) begin
              sweep_request <= 1'b0;
              state         <= TIMER_WAIT;
              if (window_last) begin
                sweep_cycle_count  <= sweep_cycle_count + 23'd1;
                cycle_begun        <= 1'b0;
                sweep_cycle_start  <= next_cycle_start;
                sweep_window_start <= next_cycle_start;
                sweep_offset_low   <= '0;
                window_index       <= '0;
              end else begin
                sweep_window_start <= sweep_window_start + {32'd0, window_length};
                sweep_offset_low   <= sweep_offset_high;
                window_index       <= window_index + 7'd1;
              end
            end
          end

          default: begin
            state <= TIMER_IDLE;
          end
        endcase
      end
    end
  end

endmodule
