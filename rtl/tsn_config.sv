// ----------------------------------------------------------------------------
// tsn_config.sv
// Configuration packets, registers, tables and interrupts
// ----------------------------------------------------------------------------

module tsn_config
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        region_open,

  // Configuration packets from the ingress
  input  logic        cfg_beat_valid,
  output logic        cfg_beat_ready,
  input  logic [63:0] cfg_beat_data,
  input  logic [7:0]  cfg_beat_keep,
  input  logic        cfg_beat_last,

  // Responses to the egress
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [63:0] resp_data,
  output logic [7:0]  resp_keep,
  output logic        resp_last,

  // Stream table and gate lists
  output logic        st_table_request,
  input  logic        st_table_ready,
  output logic        st_table_write,
  output logic [3:0]  st_table_space,
  output logic [8:0]  st_table_index,
  output logic [31:0] st_table_wdata,
  input  logic        st_table_rvalid,
  input  logic [31:0] st_table_rdata,

  // History table
  output logic        hs_table_request,
  input  logic        hs_table_ready,
  output logic        hs_table_write,
  output logic [3:0]  hs_table_space,
  output logic [8:0]  hs_table_index,
  output logic [31:0] hs_table_wdata,
  input  logic        hs_table_rvalid,
  input  logic [31:0] hs_table_rdata,

  input  logic        stream_init_done,
  input  logic        history_init_done,

  // Settings
  output logic        cfg_tx_enable,
  output logic        cfg_recovery_enable,
  output logic [63:0] cfg_base_time,
  output logic [31:0] cfg_cycle_time,
  output logic [3:0]  cfg_window_shift,
  output logic [31:0] cfg_lead_time,
  output logic [15:0] cfg_recovery_timeout,
  output logic [8:0]  enabled_count,
  output logic [1:0]  epoch,

  // clk_tx commands
  output logic        txcmd_valid,
  input  logic        txcmd_ready,
  output tx_command_t txcmd_data,
  input  logic        txcmd_peer_alive,
  input  logic        gcl_bank0,
  input  logic        gcl_bank1,

  input  logic [63:0] core_time,

  // Counters
  input  logic [31:0] late_count,
  input  logic [31:0] flushed_count,
  input  logic [31:0] tx_sent_count0,
  input  logic [31:0] tx_sent_count1,
  input  logic [31:0] tx_dropped_count0,
  input  logic [31:0] tx_dropped_count1,
  input  logic [31:0] tx_flushed_count,
  input  logic [31:0] oversize_count,
  input  logic [31:0] format_count,
  input  logic [31:0] rx_duplicate_count,
  input  logic [31:0] rx_rogue_count,
  input  logic [31:0] rx_frame_count0,
  input  logic [31:0] rx_frame_count1,
  input  logic [15:0] rx_config_gray0,
  input  logic [15:0] rx_config_gray1,
  input  logic [15:0] rx_overflow_gray0,
  input  logic [15:0] rx_overflow_gray1,
  input  logic        rx_alive0,
  input  logic        rx_alive1,

  output logic        irq,
  output logic        pending
);

  typedef enum logic [3:0] {
    S_HEADER0,
    S_HEADER1,
    S_ECHO1,
    S_SKIP,
    S_COMMAND,
    S_DECODE,
    S_TABLE,
    S_TABLE_WAIT,
    S_TXCMD,
    S_RESPOND
  } state_t;

  localparam logic [31:0] BLOCK_ID = 32'h5354_4E31;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;

  localparam logic [3:0] STATUS_DONE    = 4'd0;
  localparam logic [3:0] STATUS_FORMAT  = 4'd1;
  localparam logic [3:0] STATUS_RANGE   = 4'd2;
  localparam logic [3:0] STATUS_REFUSED = 4'd3;

  // Register indices
  localparam logic [15:0] REG_ID               = 16'h00;
  localparam logic [15:0] REG_CONTROL          = 16'h01;
  localparam logic [15:0] REG_IRQ_STATUS       = 16'h02;
  localparam logic [15:0] REG_IRQ_ENABLE       = 16'h03;
  localparam logic [15:0] REG_BASE_TIME_LO     = 16'h04;
  localparam logic [15:0] REG_BASE_TIME_HI     = 16'h05;
  localparam logic [15:0] REG_CYCLE_TIME       = 16'h06;
  localparam logic [15:0] REG_WINDOW_SHIFT     = 16'h07;
  localparam logic [15:0] REG_LEAD_TIME        = 16'h08;
  localparam logic [15:0] REG_DROP_LIMIT       = 16'h09;
  localparam logic [15:0] REG_TIME_LO          = 16'h0A;
  localparam logic [15:0] REG_TIME_HI          = 16'h0B;
  localparam logic [15:0] REG_TIME_COMMAND     = 16'h0C;
  localparam logic [15:0] REG_RATE             = 16'h0D;
  localparam logic [15:0] REG_GCL_CONTROL      = 16'h0E;
  localparam logic [15:0] REG_RECOVERY_TIMEOUT = 16'h0F;
  localparam logic [15:0] REG_ENABLED_STREAMS  = 16'h10;
  localparam logic [15:0] REG_SNAPSHOT_LO      = 16'h11;
  localparam logic [15:0] REG_SNAPSHOT_HI      = 16'h12;
  localparam logic [15:0] REG_STATUS           = 16'h13;
  localparam logic [15:0] REG_FIRST_COUNTER    = 16'h18;
  localparam logic [15:0] REG_LAST_COUNTER     = 16'h29;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Synchronisers on the free-running clock
  // --------------------------------------------------------------------------

  logic [63:0] rx_gray_sync;
  logic [1:0]  bank_sync;
  logic [15:0] rx_config_count0;
  logic [15:0] rx_config_count1;
  logic [15:0] rx_overflow_count0;
  logic [15:0] rx_overflow_count1;

  tsn_sync #(.WIDTH(64)) u_rx_count_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     ({rx_overflow_gray1, rx_overflow_gray0, rx_config_gray1, rx_config_gray0}),
    .q     (rx_gray_sync)
  );

  tsn_sync #(.WIDTH(2)) u_bank_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     ({gcl_bank1, gcl_bank0}),
    .q     (bank_sync)
  );

  // A receive reset clears its port's counts in one step, which the
  // synchroniser may take bit by bit, so the registers read 0 while the
  // port's alive flag shows the reset.
  assign rx_config_count0   = gray_to_binary(rx_gray_sync[15:0]);
  assign rx_config_count1   = gray_to_binary(rx_gray_sync[31:16]);
  assign rx_overflow_count0 = gray_to_binary(rx_gray_sync[47:32]);
  assign rx_overflow_count1 = gray_to_binary(rx_gray_sync[63:48]);

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  state_t      state;
  logic        init_done;
  logic [63:0] echo_data;
  logic [7:0]  echo_keep;
  logic        echo_last;
  logic        beat_take;
  logic        header_good;

  logic [3:0]  cmd_opcode;
  logic [3:0]  cmd_space;
  logic [15:0] cmd_index;
  logic [31:0] cmd_wdata;
  logic        cmd_last;
  logic        cmd_partial;
  logic [3:0]  cmd_status;
  logic [31:0] cmd_rdata;

  assign init_done   = stream_init_done & history_init_done;
  assign header_good = (cfg_beat_keep[5:4] == 2'b11)
                     & ({cfg_beat_data[39:32], cfg_beat_data[47:40]} == ETHERTYPE_CONFIG);

  always_comb begin
    beat_take = 1'b0;
    case (state)
      S_HEADER0: beat_take = 1'b1;
      S_HEADER1: beat_take = ~resp_valid;
      S_SKIP:    beat_take = 1'b1;
      S_COMMAND: beat_take = 1'b1;
      default:   beat_take = 1'b0;
    endcase
  end

  assign cfg_beat_ready = region_open & init_done & beat_take;

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  logic        is_write;
  logic        register_known;
  logic        index_in_table;
  logic        gcl_space;
  logic        gcl_port;
  logic        swap_pending_port;
  logic [1:0]  swap_pending;
  logic        gcl_refused;
  logic [3:0]  decode_status;
  logic        stream_space;
  logic        history_space;

  assign is_write       = (cmd_opcode == OPCODE_WRITE);
  assign register_known = (cmd_index <= REG_STATUS)
                        | ((cmd_index >= REG_FIRST_COUNTER) & (cmd_index <= REG_LAST_COUNTER));
  assign index_in_table = (cmd_index[15:8] == 8'd0);
  assign gcl_space      = (cmd_space == SPACE_GCL0) | (cmd_space == SPACE_GCL1);
  assign gcl_port       = (cmd_space == SPACE_GCL1);
  assign stream_space   = (cmd_space >= SPACE_STREAM_A) & (cmd_space <= SPACE_GCL1);
  assign history_space  = (cmd_space == SPACE_HISTORY_A) | (cmd_space == SPACE_HISTORY_B);

  assign swap_pending_port = swap_pending[gcl_port];
  assign gcl_refused       = gcl_space & is_write
                           & ((cmd_index[7] == bank_sync[gcl_port]) | swap_pending_port);

  always_comb begin
    if (cmd_partial || (cmd_opcode != OPCODE_WRITE && cmd_opcode != OPCODE_READ)) begin
      decode_status = STATUS_FORMAT;
    end else if (cmd_space == SPACE_REGISTERS) begin
      decode_status = register_known ? STATUS_DONE : STATUS_RANGE;
    end else if (!(stream_space || history_space) || !index_in_table) begin
      decode_status = STATUS_RANGE;
    end else if (gcl_refused) begin
      decode_status = STATUS_REFUSED;
    end else begin
      decode_status = STATUS_DONE;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [7:0]  irq_enable;
  logic [7:0]  irq_status;
  logic [31:0] drop_limit;
  logic [63:0] time_operand;
  logic [31:0] rate;
  logic [7:0]  gcl_length0;
  logic [7:0]  gcl_length1;
  logic [31:0] snapshot_high;
  logic [31:0] config_discarded;
  logic [2:0]  window_shift;
  logic [13:0] recovery_timeout;

  assign cfg_window_shift     = {1'b0, window_shift};
  assign cfg_recovery_timeout = {2'b00, recovery_timeout};

  logic        register_write;
  logic        time_command;
  logic        irq_clear;
  logic [31:0] register_value;

  assign register_write = (state == S_DECODE) & (decode_status == STATUS_DONE)
                        & is_write & (cmd_space == SPACE_REGISTERS);
  assign time_command   = register_write & (cmd_index == REG_TIME_COMMAND)
                        & ((cmd_wdata == 32'd1) | (cmd_wdata == 32'd2));

  // Write strobe for the free-running flops, one per region edge
  assign irq_clear = register_write & (cmd_index == REG_IRQ_STATUS) & region_open;

  always_comb begin
    register_value = 32'd0;
    case (cmd_index)
      REG_ID:               register_value = BLOCK_ID;
      REG_CONTROL:          register_value = {29'd0, cfg_recovery_enable, 1'b0, cfg_tx_enable};
      REG_IRQ_STATUS:       register_value = {24'd0, irq_status};
      REG_IRQ_ENABLE:       register_value = {24'd0, irq_enable};
      REG_BASE_TIME_LO:     register_value = cfg_base_time[31:0];
      REG_BASE_TIME_HI:     register_value = cfg_base_time[63:32];
      REG_CYCLE_TIME:       register_value = cfg_cycle_time;
      REG_WINDOW_SHIFT:     register_value = {29'd0, window_shift};
      REG_LEAD_TIME:        register_value = cfg_lead_time;
      REG_DROP_LIMIT:       register_value = drop_limit;
      REG_TIME_LO:          register_value = time_operand[31:0];
      REG_TIME_HI:          register_value = time_operand[63:32];
      REG_RATE:             register_value = rate;
      REG_GCL_CONTROL:      register_value = {12'd0, bank_sync, swap_pending, gcl_length1, gcl_length0};
      REG_RECOVERY_TIMEOUT: register_value = {18'd0, recovery_timeout};
      REG_ENABLED_STREAMS:  register_value = {23'd0, enabled_count};
      REG_SNAPSHOT_LO:      register_value = core_time[31:0];
      REG_SNAPSHOT_HI:      register_value = snapshot_high;
      REG_STATUS:           register_value = {28'd0, epoch, txcmd_peer_alive, init_done};
      16'h18:               register_value = late_count;
      16'h19:               register_value = flushed_count;
      16'h1A:               register_value = tx_dropped_count0;
      16'h1B:               register_value = tx_dropped_count1;
      16'h1C:               register_value = tx_flushed_count;
      16'h1D:               register_value = tx_sent_count0;
      16'h1E:               register_value = tx_sent_count1;
      16'h1F:               register_value = oversize_count;
      16'h20:               register_value = format_count;
      16'h21:               register_value = config_discarded;
      16'h22:               register_value = {16'd0, rx_alive0 ? rx_config_count0 : 16'd0};
      16'h23:               register_value = {16'd0, rx_alive1 ? rx_config_count1 : 16'd0};
      16'h24:               register_value = {16'd0, rx_alive0 ? rx_overflow_count0 : 16'd0};
      16'h25:               register_value = {16'd0, rx_alive1 ? rx_overflow_count1 : 16'd0};
      16'h26:               register_value = rx_duplicate_count;
      16'h27:               register_value = rx_rogue_count;
      16'h28:               register_value = rx_frame_count0;
      16'h29:               register_value = rx_frame_count1;
      default:              register_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // clk_tx commands
  // --------------------------------------------------------------------------

  logic [3:0]  command_code;
  logic [1:0]  swap_request;
  logic        swap_follows;
  logic [2:0]  resend_step;
  logic        alive_seen;
  logic [3:0]  resend_code;
  logic        resend_load;
  logic        packet_load;
  logic [1:0]  swap_set;

  function automatic logic [63:0] command_value(input logic [3:0] code);
    case (code)
      TXCMD_TIME_SET:   return time_operand;
      TXCMD_TIME_STEP:  return time_operand;
      TXCMD_RATE:       return {32'd0, rate};
      TXCMD_BASE_TIME:  return cfg_base_time;
      TXCMD_CYCLE_TIME: return {32'd0, cfg_cycle_time};
      TXCMD_GCL_LENGTH: return {48'd0, gcl_length1, gcl_length0};
      TXCMD_GCL_SWAP:   return {62'd0, swap_request};
      default:          return {32'd0, drop_limit};
    endcase
  endfunction

  always_comb begin
    case (resend_step)
      3'd1:    resend_code = TXCMD_RATE;
      3'd2:    resend_code = TXCMD_BASE_TIME;
      3'd3:    resend_code = TXCMD_CYCLE_TIME;
      3'd4:    resend_code = TXCMD_DROP_LIMIT;
      default: resend_code = TXCMD_GCL_LENGTH;
    endcase
  end

  // The settings are sent again before any new command, so the packet
  // waits while a resend is in progress.
  assign resend_load = txcmd_peer_alive & alive_seen & (resend_step != 3'd0) & ~txcmd_valid;
  assign packet_load = (state == S_TXCMD) & txcmd_peer_alive & (resend_step == 3'd0) & ~txcmd_valid;
  assign swap_set    = (packet_load & (command_code == TXCMD_GCL_SWAP) & region_open) ? swap_request : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txcmd_valid <= 1'b0;
      txcmd_data  <= '0;
      resend_step <= '0;
      alive_seen  <= 1'b0;
      epoch       <= '0;
    end else begin
      alive_seen <= txcmd_peer_alive;

      if (!txcmd_peer_alive) begin
        txcmd_valid <= 1'b0;
        resend_step <= '0;
      end else if (txcmd_valid && txcmd_ready) begin
        txcmd_valid <= 1'b0;
      end else if (resend_load) begin
        txcmd_valid      <= 1'b1;
        txcmd_data.code  <= resend_code;
        txcmd_data.epoch <= epoch;
        txcmd_data.data  <= command_value(resend_code);
        resend_step      <= (resend_step == 3'd5) ? 3'd0 : resend_step + 3'd1;
      end else if (packet_load) begin
        txcmd_valid      <= 1'b1;
        txcmd_data.code  <= command_code;
        txcmd_data.epoch <= epoch;
        txcmd_data.data  <= command_value(command_code);
      end

      // clk_tx left reset
      if (txcmd_peer_alive && !alive_seen) begin
        resend_step <= 3'd1;
      end

      if ((txcmd_peer_alive && !alive_seen) || time_command) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet and command sequence
  // --------------------------------------------------------------------------

  logic        table_history;
  logic        table_write;
  logic        stream_b_update;
  logic        old_enable;
  logic [8:0]  table_index;
  logic        table_request_taken;
  logic        table_response;
  logic [31:0] table_response_data;

  assign table_index         = {1'b0, cmd_index[7:0]};
  assign table_request_taken = (st_table_request & st_table_ready) | (hs_table_request & hs_table_ready);
  assign table_response      = table_history ? hs_table_rvalid : st_table_rvalid;
  assign table_response_data = table_history ? hs_table_rdata : st_table_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= S_HEADER0;
      echo_data           <= '0;
      echo_keep           <= '0;
      echo_last           <= 1'b0;
      cmd_opcode          <= '0;
      cmd_space           <= '0;
      cmd_index           <= '0;
      cmd_wdata           <= '0;
      cmd_last            <= 1'b0;
      cmd_partial         <= 1'b0;
      cmd_status          <= '0;
      cmd_rdata           <= '0;
      command_code        <= '0;
      swap_request        <= '0;
      swap_follows        <= 1'b0;
      table_history       <= 1'b0;
      table_write         <= 1'b0;
      stream_b_update     <= 1'b0;
      old_enable          <= 1'b0;
      st_table_request    <= 1'b0;
      hs_table_request    <= 1'b0;
      resp_valid          <= 1'b0;
      resp_data           <= '0;
      resp_keep           <= '0;
      resp_last           <= 1'b0;
      config_discarded    <= '0;
      enabled_count       <= '0;
      snapshot_high       <= '0;
      cfg_tx_enable       <= 1'b0;
      cfg_recovery_enable <= 1'b1;
      irq_enable          <= '0;
      cfg_base_time       <= '0;
      cfg_cycle_time      <= 32'd1_000_000;
      window_shift        <= '0;
      cfg_lead_time       <= 32'd20_000;
      drop_limit          <= 32'd100_000;
      time_operand        <= '0;
      rate                <= 32'h1000_0000;
      gcl_length0         <= '0;
      gcl_length1         <= '0;
      recovery_timeout    <= '0;
    end else begin
      if (resp_valid && resp_ready) begin
        resp_valid <= 1'b0;
      end

      if (table_request_taken) begin
        st_table_request <= 1'b0;
        hs_table_request <= 1'b0;
      end

      case (state)
        // Header beats
        S_HEADER0: begin
          if (cfg_beat_ready && cfg_beat_valid) begin
            echo_data <= cfg_beat_data;
            echo_keep <= cfg_beat_keep;
            if (cfg_beat_last) begin
              config_discarded <= config_discarded + 32'd1;
            end else begin
              state <= S_HEADER1;
            end
          end
        end

        S_HEADER1: begin
          if (cfg_beat_ready && cfg_beat_valid) begin
            if (header_good) begin
              resp_valid <= 1'b1;
              resp_data  <= echo_data;
              resp_keep  <= echo_keep;
              resp_last  <= 1'b0;
              echo_data  <= cfg_beat_data;
              echo_keep  <= cfg_beat_keep;
              echo_last  <= cfg_beat_last;
              state      <= S_ECHO1;
            end else begin
              config_discarded <= config_discarded + 32'd1;
              state            <= cfg_beat_last ? S_HEADER0 : S_SKIP;
            end
          end
        end

        S_ECHO1: begin
          if (!resp_valid) begin
            resp_valid <= 1'b1;
            resp_data  <= echo_data;
            resp_keep  <= echo_keep;
            resp_last  <= echo_last;
            state      <= echo_last ? S_HEADER0 : S_COMMAND;
          end
        end

        S_SKIP: begin
          if (cfg_beat_ready && cfg_beat_valid && cfg_beat_last) begin
            state <= S_HEADER0;
          end
        end

        // Commands
        S_COMMAND: begin
          if (cfg_beat_ready && cfg_beat_valid) begin
            cmd_opcode  <= cfg_beat_data[63:60];
            cmd_space   <= cfg_beat_data[59:56];
            cmd_index   <= cfg_beat_data[47:32];
            cmd_wdata   <= cfg_beat_data[31:0];
            cmd_last    <= cfg_beat_last;
            cmd_partial <= (cfg_beat_keep != 8'hFF);
            state       <= S_DECODE;
          end
        end

        S_DECODE: begin
          cmd_status      <= decode_status;
          cmd_rdata       <= 32'd0;
          table_history   <= history_space;
          table_write     <= is_write;
          stream_b_update <= 1'b0;
          swap_follows    <= 1'b0;
          state           <= S_RESPOND;

          if (decode_status == STATUS_DONE && cmd_space != SPACE_REGISTERS) begin
            // Word B is read before it is written, to keep the enable count
            if (is_write && cmd_space == SPACE_STREAM_B) begin
              stream_b_update <= 1'b1;
              table_write     <= 1'b0;
            end
            state <= S_TABLE;
          end else if (decode_status == STATUS_DONE && !is_write) begin
            cmd_rdata <= register_value;
            if (cmd_index == REG_SNAPSHOT_LO) begin
              snapshot_high <= core_time[63:32];
            end
          end else if (register_write) begin
            case (cmd_index)
              REG_CONTROL: begin
                cfg_tx_enable       <= cmd_wdata[0];
                cfg_recovery_enable <= cmd_wdata[2];
              end
              REG_IRQ_ENABLE: begin
                irq_enable <= cmd_wdata[7:0];
              end
              REG_BASE_TIME_LO: begin
                cfg_base_time[31:0] <= cmd_wdata;
                command_code        <= TXCMD_BASE_TIME;
                state               <= S_TXCMD;
              end
              REG_BASE_TIME_HI: begin
                cfg_base_time[63:32] <= cmd_wdata;
                command_code         <= TXCMD_BASE_TIME;
                state                <= S_TXCMD;
              end
              REG_CYCLE_TIME: begin
                cfg_cycle_time <= cmd_wdata;
                command_code   <= TXCMD_CYCLE_TIME;
                state          <= S_TXCMD;
              end
              REG_WINDOW_SHIFT: begin
                window_shift <= cmd_wdata[2:0];
              end
              REG_LEAD_TIME: begin
                cfg_lead_time <= cmd_wdata;
              end
              REG_DROP_LIMIT: begin
                drop_limit   <= cmd_wdata;
                command_code <= TXCMD_DROP_LIMIT;
                state        <= S_TXCMD;
              end
              REG_TIME_LO: begin
                time_operand[31:0] <= cmd_wdata;
              end
              REG_TIME_HI: begin
                time_operand[63:32] <= cmd_wdata;
              end
              REG_TIME_COMMAND: begin
                if (time_command) begin
                  command_code <= (cmd_wdata == 32'd1) ? TXCMD_TIME_SET : TXCMD_TIME_STEP;
                  state        <= S_TXCMD;
                end
              end
              REG_RATE: begin
                rate         <= cmd_wdata;
                command_code <= TXCMD_RATE;
                state        <= S_TXCMD;
              end
              REG_GCL_CONTROL: begin
                gcl_length0  <= cmd_wdata[7:0];
                gcl_length1  <= cmd_wdata[15:8];
                swap_request <= cmd_wdata[17:16] & ~swap_pending;
                swap_follows <= |(cmd_wdata[17:16] & ~swap_pending);
                command_code <= TXCMD_GCL_LENGTH;
                state        <= S_TXCMD;
              end
              REG_RECOVERY_TIMEOUT: begin
                recovery_timeout <= cmd_wdata[13:0];
              end
              default: begin
              end
            endcase
          end
        end

        // Table access
        S_TABLE: begin
          if (!st_table_request && !hs_table_request) begin
            st_table_request <= ~table_history;
            hs_table_request <= table_history;
            state            <= S_TABLE_WAIT;
          end
        end

        S_TABLE_WAIT: begin
          if (table_write && table_request_taken) begin
            if (stream_b_update) begin
              enabled_count <= enabled_count + {8'd0, cmd_wdata[24]} - {8'd0, old_enable};
            end
            state <= S_RESPOND;
          end else if (!table_write && table_response) begin
            if (stream_b_update) begin
              old_enable  <= table_response_data[24];
              table_write <= 1'b1;
              state       <= S_TABLE;
            end else begin
              cmd_rdata <= table_response_data;
              state     <= S_RESPOND;
            end
          end
        end

        // Command to clk_tx, dropped while clk_tx is in reset
        S_TXCMD: begin
          if (!txcmd_peer_alive) begin
            state <= S_RESPOND;
          end else if (packet_load) begin
            if (swap_follows) begin
              swap_follows <= 1'b0;
              command_code <= TXCMD_GCL_SWAP;
            end else begin
              state <= S_RESPOND;
            end
          end
        end

        S_RESPOND: begin
          if (!resp_valid) begin
            resp_valid <= 1'b1;
            resp_data  <= {cmd_opcode, cmd_space, cmd_status, 4'd0, cmd_index, cmd_rdata};
            resp_keep  <= 8'hFF;
            resp_last  <= cmd_last;
            state      <= cmd_last ? S_HEADER0 : S_COMMAND;
          end
        end

        default: begin
          state <= S_HEADER0;
        end
      endcase
    end
  end

  assign st_table_write = table_write;
  assign st_table_space = cmd_space;
  assign st_table_index = table_index;
  assign st_table_wdata = cmd_wdata;
  assign hs_table_write = table_write;
  assign hs_table_space = cmd_space;
  assign hs_table_index = table_index;
  assign hs_table_wdata = cmd_wdata;

  // --------------------------------------------------------------------------
  // Pending swaps
  // --------------------------------------------------------------------------

  logic [1:0] bank_seen;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      bank_seen    <= '0;
      swap_pending <= '0;
    end else begin
      bank_seen <= bank_sync;
      for (int p = 0; p < 2; p++) begin
        if (!txcmd_peer_alive || bank_sync[p] != bank_seen[p]) begin
          swap_pending[p] <= 1'b0;
        end else if (swap_set[p]) begin
          swap_pending[p] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  // FLUSHED_LAUNCHES and TX_FLUSHED can advance by several at once (a
  // flush of the queue, a replicated frame on both ports), so their low
  // bytes are watched. Every other counter advances by at most one per edge.
  logic [26:0] watch;
  logic [26:0] watch_seen;
  logic [26:0] watch_change;
  logic [7:0]  group_event;
  logic [3:0]  rx_change;
  logic [1:0]  settle_count;

  assign watch = {
    rx_rogue_count[0],
    ^rx_gray_sync[63:48],
    ^rx_gray_sync[47:32],
    ^rx_gray_sync[31:16],
    ^rx_gray_sync[15:0],
    config_discarded[0],
    format_count[0],
    oversize_count[0],
    tx_dropped_count1[0],
    tx_dropped_count0[0],
    tx_flushed_count[7:0],
    flushed_count[7:0],
    late_count[0]
  };

  assign watch_change = watch ^ watch_seen;

  assign group_event[0] = watch_change[0];
  assign group_event[1] = |watch_change[16:1];
  assign group_event[2] = |watch_change[18:17];
  assign group_event[3] = |watch_change[20:19];
  assign group_event[4] = watch_change[21];
  assign group_event[5] = |(rx_change[1:0] & {rx_alive1, rx_alive0});
  assign group_event[6] = |(rx_change[3:2] & {rx_alive1, rx_alive0});
  assign group_event[7] = watch_change[26];

  // The receive counters keep counting through a core reset, so events are
  // ignored until the synchronisers have settled.
  // A receive reset clears its port's counts, which is no advance. A change
  // of those counts is therefore acted on one edge late, when the port's
  // alive flag, which falls on this clock one or two edges after the reset,
  // already shows it.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      watch_seen   <= '0;
      rx_change    <= '0;
      settle_count <= '0;
      irq_status   <= '0;
      irq          <= 1'b0;
    end else begin
      watch_seen <= watch;
      if (settle_count == 2'd3) begin
        rx_change <= watch_change[25:22];
      end
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      for (int g = 0; g < 8; g++) begin
        if (settle_count == 2'd3 && group_event[g]) begin
          irq_status[g] <= 1'b1;
        end else if (irq_clear && cmd_wdata[g]) begin
          irq_status[g] <= 1'b0;
        end
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------

  // The FIFO's alive flag moves on the free-running branch, so a change of
  // it opens the region, which stays open while clk_tx is in reset.
  assign pending = (state != S_HEADER0) | cfg_beat_valid | resp_valid
                 | st_table_request | hs_table_request | txcmd_valid
                 | (resend_step != 3'd0) | ~txcmd_peer_alive
                 | (alive_seen != txcmd_peer_alive);

endmodule
