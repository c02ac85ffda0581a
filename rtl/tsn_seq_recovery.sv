// ----------------------------------------------------------------------------
// tsn_seq_recovery.sv
// 802.1CB vector recovery for both receive ports
// ----------------------------------------------------------------------------

module tsn_seq_recovery
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_open,

  // Configuration
  input  logic        cfg_recovery_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_recovery_timeout,
  input  logic [63:0] core_time,
  /* verilator lint_on UNUSEDSIGNAL */

  // Receive FIFOs
  input  logic        rx0_alive,
  input  logic        rx1_alive,
  input  logic        rx0_valid,
  output logic        rx0_ready,
  input  rx_beat_t    rx0_data,
  input  logic        rx1_valid,
  output logic        rx1_ready,
  input  rx_beat_t    rx1_data,

  // History word A
  output logic        hist_a_enable0,
  output logic        hist_a_write0,
  output logic [7:0]  hist_a_addr0,
  output logic [31:0] hist_a_wdata0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hist_a_rdata0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hist_a_enable1,
  output logic [7:0]  hist_a_addr1,
  input  logic [31:0] hist_a_rdata1,

  // History word B
  output logic        hist_b_enable0,
  output logic        hist_b_write0,
  output logic [7:0]  hist_b_addr0,
  output logic [31:0] hist_b_wdata0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hist_b_rdata0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hist_b_enable1,
  output logic [7:0]  hist_b_addr1,
  input  logic [31:0] hist_b_rdata1,

  // Table access from configuration
  input  logic        table_request,
  output logic        table_ready,
  input  logic        table_write,
  input  logic [3:0]  table_space,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  table_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] table_wdata,
  output logic        table_rvalid,
  output logic [31:0] table_rdata,
  output logic        init_done,

  // Forwarded frames
  output logic        out0_valid,
  input  logic        out0_ready,
  output logic [63:0] out0_data,
  output logic [7:0]  out0_keep,
  output logic        out0_last,
  output logic        out0_user,
  output logic        out1_valid,
  input  logic        out1_ready,
  output logic [63:0] out1_data,
  output logic [7:0]  out1_keep,
  output logic        out1_last,
  output logic        out1_user,

  // Counters
  output logic [31:0] duplicate_count,
  output logic [31:0] rogue_count,
  output logic [31:0] frame_count0,
  output logic [31:0] frame_count1,

  output logic        pending
);

  typedef enum logic [1:0] {
    OP_DECIDE,
    OP_COMMIT,
    OP_READ,
    OP_WRITE
  } op_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_FORWARD,
    PORT_DROP
  } port_state_t;

  // Empty history entry: take-any set
  localparam logic [31:0] EMPTY_WORD_B = 32'h0001_0000;

  // --------------------------------------------------------------------------
  // Initialisation
  // --------------------------------------------------------------------------

  logic [7:0] init_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_index <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'hFF) begin
        init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port inputs
  // --------------------------------------------------------------------------

  logic        in_valid [2];
  rx_beat_t    in_beat  [2];
  logic        in_alive [2];
  logic        in_pop   [2];

  assign in_valid[0] = rx0_valid;
  assign in_valid[1] = rx1_valid;
  assign in_beat[0]  = rx0_data;
  assign in_beat[1]  = rx1_data;
  assign in_alive[0] = rx0_alive;
  assign in_alive[1] = rx1_alive;
  assign rx0_ready   = region_open & in_pop[0];
  assign rx1_ready   = region_open & in_pop[1];

  // --------------------------------------------------------------------------
  // Port state
  // --------------------------------------------------------------------------

  port_state_t port_state   [2];
  logic        port_tracked [2];
  logic        port_started [2];
  logic        port_lost    [2];
  logic        port_twin    [2];
  logic [7:0]  port_stream  [2];
  logic [15:0] port_seq     [2];

  logic        decide_request [2];
  logic        commit_request [2];
  logic        decide_grant   [2];
  logic        commit_grant   [2];
  logic        config_grant;

  logic        buffer_room [2];
  logic        push_valid  [2];
  logic [63:0] push_data   [2];
  logic [7:0]  push_keep   [2];
  logic        push_last   [2];
  logic        push_user   [2];

  logic        result_valid  [2];
  logic        result_accept;
  logic        result_rogue;
  logic        result_duplicate;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      decide_request[p] = init_done & (port_state[p] == PORT_IDLE) & in_valid[p]
                        & in_beat[p].sop & in_beat[p].rtag & cfg_recovery_enable;
      commit_request[p] = (port_state[p] == PORT_FORWARD) & port_tracked[p] & ~port_lost[p]
                        & in_alive[p] & in_valid[p] & in_beat[p].eop & ~in_beat[p].error
                        & ~port_twin[p] & buffer_room[p];
    end
  end

  // Operation arbiter
  // Configuration goes first, then commits, then decisions, port 0 before
  // port 1, so that a decision always sees an earlier commit's write.
  assign table_ready     = region_open & init_done;
  assign config_grant    = table_request & table_ready;
  assign commit_grant[0] = ~config_grant & commit_request[0];
  assign commit_grant[1] = ~config_grant & ~commit_request[0] & commit_request[1];
  assign decide_grant[0] = ~config_grant & ~commit_request[0] & ~commit_request[1]
                         & decide_request[0];
  assign decide_grant[1] = ~config_grant & ~commit_request[0] & ~commit_request[1]
                         & ~decide_request[0] & decide_request[1];

  // Beat moves
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_pop[p]     = 1'b0;
      push_valid[p] = 1'b0;
      push_data[p]  = in_beat[p].data;
      push_keep[p]  = in_beat[p].keep;
      push_last[p]  = in_beat[p].eop;
      push_user[p]  = in_beat[p].eop & (in_beat[p].error | port_twin[p]);

      case (port_state[p])
        PORT_IDLE: begin
          // A beat without a start of frame is discarded
          in_pop[p] = init_done & in_valid[p] & ~in_beat[p].sop;
        end

        PORT_FORWARD: begin
          if (port_lost[p] || !in_alive[p]) begin
            // The port reset cut the frame short
            push_valid[p] = port_started[p] & buffer_room[p];
            push_data[p]  = '0;
            push_keep[p]  = 8'h01;
            push_last[p]  = 1'b1;
            push_user[p]  = 1'b1;
          end else if (in_valid[p] && buffer_room[p]) begin
            if (commit_request[p]) begin
              in_pop[p]     = commit_grant[p];
              push_valid[p] = commit_grant[p];
            end else begin
              in_pop[p]     = 1'b1;
              push_valid[p] = 1'b1;
            end
          end
        end

        PORT_DROP: begin
          in_pop[p] = in_valid[p];
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        port_state[p]   <= PORT_IDLE;
        port_tracked[p] <= 1'b0;
        port_started[p] <= 1'b0;
        port_lost[p]    <= 1'b0;
        port_twin[p]    <= 1'b0;
        port_stream[p]  <= '0;
        port_seq[p]     <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (port_state[p] != PORT_IDLE && !in_alive[p]) begin
          port_lost[p] <= 1'b1;
        end

        case (port_state[p])
          PORT_IDLE: begin
            port_lost[p]    <= 1'b0;
            port_started[p] <= 1'b0;
            port_twin[p]    <= 1'b0;
            if (decide_grant[p]) begin
              port_state[p]   <= PORT_WAIT;
              port_tracked[p] <= 1'b1;
              port_stream[p]  <= in_beat[p].stream;
              port_seq[p]     <= in_beat[p].seq_num;
            end else if (init_done && in_valid[p] && in_beat[p].sop && !decide_request[p]) begin
              port_state[p]   <= PORT_FORWARD;
              port_tracked[p] <= 1'b0;
            end
          end

          PORT_WAIT: begin
            if (result_valid[p]) begin
              if (port_lost[p] || !in_alive[p]) begin
                port_state[p] <= PORT_IDLE;
              end else if (result_accept) begin
                port_state[p] <= PORT_FORWARD;
              end else begin
                port_state[p] <= PORT_DROP;
              end
            end
          end

          PORT_FORWARD: begin
            if (push_valid[p]) begin
              port_started[p] <= 1'b1;
            end
            if (push_valid[p] && push_last[p]) begin
              port_state[p] <= PORT_IDLE;
            end else if ((port_lost[p] || !in_alive[p]) && !port_started[p]) begin
              port_state[p] <= PORT_IDLE;
            end
          end

          PORT_DROP: begin
            if (!in_alive[p] || (in_valid[p] && in_beat[p].eop)) begin
              port_state[p] <= PORT_IDLE;
            end
          end

          default: begin
            port_state[p] <= PORT_IDLE;
          end
        endcase
      end

      // Second copy in flight
      // A commit of one port marks the other port's copy of the same
      // sequence number, which then ends with tuser and writes nothing.
      for (int p = 0; p < 2; p++) begin
        if (commit_grant[1 - p]
            && (port_state[p] == PORT_WAIT || port_state[p] == PORT_FORWARD)
            && port_tracked[p]
            && port_stream[p] == port_stream[1 - p]
            && port_seq[p] == port_seq[1 - p]) begin
          port_twin[p] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output buffers
  // --------------------------------------------------------------------------

  logic        head_valid [2];
  logic [63:0] head_data  [2];
  logic [7:0]  head_keep  [2];
  logic        head_last  [2];
  logic        head_user  [2];
  logic        tail_valid [2];
  logic [63:0] tail_data  [2];
  logic [7:0]  tail_keep  [2];
  logic        tail_last  [2];
  logic        tail_user  [2];
  logic        out_ready  [2];
  logic        head_pop   [2];

  assign out_ready[0] = out0_ready;
  assign out_ready[1] = out1_ready;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      buffer_room[p] = ~tail_valid[p];
      head_pop[p]    = head_valid[p] & out_ready[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        head_valid[p] <= 1'b0;
        tail_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_pop[p]) begin
          head_valid[p] <= tail_valid[p] | push_valid[p];
          tail_valid[p] <= 1'b0;
        end else if (push_valid[p]) begin
          head_valid[p] <= 1'b1;
          tail_valid[p] <= head_valid[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (head_pop[p] && tail_valid[p]) begin
        head_data[p] <= tail_data[p];
        head_keep[p] <= tail_keep[p];
        head_last[p] <= tail_last[p];
        head_user[p] <= tail_user[p];
      end else if (push_valid[p] && (head_pop[p] || !head_valid[p])) begin
        head_data[p] <= push_data[p];
        head_keep[p] <= push_keep[p];
        head_last[p] <= push_last[p];
        head_user[p] <= push_user[p];
      end
      if (push_valid[p] && head_valid[p] && !head_pop[p]) begin
        tail_data[p] <= push_data[p];
        tail_keep[p] <= push_keep[p];
        tail_last[p] <= push_last[p];
        tail_user[p] <= push_user[p];
      end
    end
  end

  assign out0_valid = head_valid[0];
  assign out0_data  = head_data[0];
  assign out0_keep  = head_keep[0];
  assign out0_last  = head_last[0];
  assign out0_user  = head_user[0];
  assign out1_valid = head_valid[1];
  assign out1_data  = head_data[1];
  assign out1_keep  = head_keep[1];
  assign out1_last  = head_last[1];
  assign out1_user  = head_user[1];

  // --------------------------------------------------------------------------
  // History pipeline
  // --------------------------------------------------------------------------

  // Stage R presents the read address, stage D waits for the SRAM, and
  // stage C decides and presents the write. The words written in the two
  // cycles before stage C are forwarded to it, and a read that meets a
  // stage C write of the same entry is suppressed.
  logic        r_valid;
  op_t         r_kind;
  logic        r_port;
  logic [7:0]  r_stream;
  logic [15:0] r_seq;

  always_comb begin
    r_valid  = 1'b1;
    r_kind   = OP_DECIDE;
    r_port   = 1'b0;
    r_stream = in_beat[0].stream;
    r_seq    = in_beat[0].seq_num;
    if (config_grant) begin
      r_kind   = table_write ? OP_WRITE : OP_READ;
      r_stream = table_index[7:0];
    end else if (commit_grant[0]) begin
      r_kind   = OP_COMMIT;
      r_stream = port_stream[0];
      r_seq    = port_seq[0];
    end else if (commit_grant[1]) begin
      r_kind   = OP_COMMIT;
      r_port   = 1'b1;
      r_stream = port_stream[1];
      r_seq    = port_seq[1];
    end else if (decide_grant[1]) begin
      r_port   = 1'b1;
      r_stream = in_beat[1].stream;
      r_seq    = in_beat[1].seq_num;
    end else if (!decide_grant[0]) begin
      r_valid  = 1'b0;
    end
  end

  logic        d_valid;
  op_t         d_kind;
  logic        d_port;
  logic [7:0]  d_stream;
  logic [15:0] d_seq;
  logic        d_word_b;
  logic [31:0] d_wdata;
  logic        c_valid;
  op_t         c_kind;
  logic        c_port;
  logic [7:0]  c_stream;
  logic [15:0] c_seq;
  logic        c_word_b;
  logic [31:0] c_wdata;
  logic [31:0] read_a;
  logic [31:0] read_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
      c_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_kind   <= r_kind;
    d_port   <= r_port;
    d_stream <= r_stream;
    d_seq    <= r_seq;
    d_word_b <= (table_space == SPACE_HISTORY_B);
    d_wdata  <= table_wdata;
    c_kind   <= d_kind;
    c_port   <= d_port;
    c_stream <= d_stream;
    c_seq    <= d_seq;
    c_word_b <= d_word_b;
    c_wdata  <= d_wdata;
    if (d_valid) begin
      read_a <= hist_a_rdata1;
      read_b <= hist_b_rdata1;
    end
  end

  // Bypass
  logic        write_valid;
  logic [31:0] write_a;
  logic [31:0] write_b;
  logic        last1_valid;
  logic [7:0]  last1_stream;
  logic [31:0] last1_a;
  logic [31:0] last1_b;
  logic        last2_valid;
  logic [7:0]  last2_stream;
  logic [31:0] last2_a;
  logic [31:0] last2_b;
  logic [31:0] current_a;
  logic [31:0] current_b;

  always_comb begin
    if (last1_valid && last1_stream == c_stream) begin
      current_a = last1_a;
      current_b = last1_b;
    end else if (last2_valid && last2_stream == c_stream) begin
      current_a = last2_a;
      current_b = last2_b;
    end else begin
      current_a = read_a;
      current_b = read_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last1_valid <= 1'b0;
      last2_valid <= 1'b0;
    end else begin
      last1_valid <= write_valid;
      last2_valid <= last1_valid;
    end
  end

  always_ff @(posedge clk) begin
    last1_stream <= c_stream;
    last1_a      <= write_a;
    last1_b      <= write_b;
    last2_stream <= last1_stream;
    last2_a      <= last1_a;
    last2_b      <= last1_b;
  end

  // Recovery rules
  logic [15:0] recovery_seq;
  logic        take_any;
  logic [14:0] accept_time;
  logic [14:0] now_units;
  logic [14:0] elapsed;
  logic        timed_out;
  logic        fresh;
  logic [15:0] distance;
  logic [15:0] behind;
  logic        ahead;
  logic        ahead_near;
  logic        behind_near;
  logic        seen;
  logic [31:0] shifted;
  logic        commit_write;
  logic [31:0] commit_a;
  logic [31:0] commit_b;

  assign recovery_seq = current_b[15:0];
  assign take_any     = current_b[16];
  assign accept_time  = current_b[31:17];
  assign now_units    = core_time[30:16];
  assign elapsed      = now_units - accept_time;
  assign timed_out    = (cfg_recovery_timeout[13:0] != 14'd0)
                      & (elapsed > {1'b0, cfg_recovery_timeout[13:0]});
  assign fresh        = take_any | timed_out;
  assign distance     = c_seq - recovery_seq;
  assign behind       = recovery_seq - c_seq;
  assign ahead        = ~distance[15] & (distance != 16'd0);
  assign ahead_near   = ahead & (distance[15:5] == 11'd0);
  assign behind_near  = ~ahead & (behind[15:5] == 11'd0);
  assign seen         = behind_near & current_a[behind[4:0]];
  assign shifted      = ahead_near ? (current_a << distance[4:0]) : 32'd0;

  assign result_rogue     = ~fresh & ~ahead_near & ~behind_near;
  assign result_duplicate = ~fresh & seen;
  assign result_accept    = ~result_rogue & ~result_duplicate;

  always_comb begin
    commit_write = 1'b1;
    commit_a     = current_a | (32'd1 << behind[4:0]);
    commit_b     = {now_units, 1'b0, recovery_seq};
    if (fresh) begin
      commit_a = 32'd1;
      commit_b = {now_units, 1'b0, c_seq};
    end else if (ahead) begin
      commit_a = shifted | 32'd1;
      commit_b = {now_units, 1'b0, c_seq};
    end else if (!behind_near || seen) begin
      // Already entered, or slid out of the window while in flight
      commit_write = 1'b0;
    end
  end

  always_comb begin
    write_valid = 1'b0;
    write_a     = commit_a;
    write_b     = commit_b;
    if (c_valid && c_kind == OP_COMMIT) begin
      write_valid = commit_write;
    end else if (c_valid && c_kind == OP_WRITE) begin
      write_valid = 1'b1;
      write_a     = c_word_b ? current_a : c_wdata;
      write_b     = c_word_b ? c_wdata : current_b;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      result_valid[p] = c_valid & (c_kind == OP_DECIDE) & (c_port == p[0]);
    end
  end

  // SRAM ports
  logic read_blocked;

  assign read_blocked   = write_valid & (c_stream == r_stream);
  assign hist_a_enable1 = r_valid & ~read_blocked;
  assign hist_b_enable1 = r_valid & ~read_blocked;
  assign hist_a_addr1   = r_stream;
  assign hist_b_addr1   = r_stream;

  assign hist_a_enable0 = ~init_done | write_valid;
  assign hist_a_write0  = ~init_done | write_valid;
  assign hist_a_addr0   = init_done ? c_stream : init_index;
  assign hist_a_wdata0  = init_done ? write_a : 32'd0;
  assign hist_b_enable0 = ~init_done | write_valid;
  assign hist_b_write0  = ~init_done | write_valid;
  assign hist_b_addr0   = init_done ? c_stream : init_index;
  assign hist_b_wdata0  = init_done ? write_b : EMPTY_WORD_B;

  // Table read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rvalid <= 1'b0;
    end else begin
      table_rvalid <= c_valid & (c_kind == OP_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && c_kind == OP_READ) begin
      table_rdata <= c_word_b ? current_b : current_a;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic decided_drop;

  assign decided_drop = (result_valid[0] & ~port_lost[0] & in_alive[0])
                      | (result_valid[1] & ~port_lost[1] & in_alive[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duplicate_count <= '0;
      rogue_count     <= '0;
      frame_count0    <= '0;
      frame_count1    <= '0;
    end else begin
      if (decided_drop && result_duplicate) begin
        duplicate_count <= duplicate_count + 32'd1;
      end
      if (decided_drop && result_rogue) begin
        rogue_count <= rogue_count + 32'd1;
      end
      if (push_valid[0] && push_last[0]) begin
        frame_count0 <= frame_count0 + 32'd1;
      end
      if (push_valid[1] && push_last[1]) begin
        frame_count1 <= frame_count1 + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------

  assign pending = ~init_done | d_valid | c_valid | table_rvalid | table_request
                 | rx0_valid | rx1_valid
                 | (port_state[0] != PORT_IDLE) | (port_state[1] != PORT_IDLE)
                 | head_valid[0] | head_valid[1];

endmodule
