// ----------------------------------------------------------------------------
// tsn_ptp_clock.sv
// PTP time counter and clk_tx settings
// ----------------------------------------------------------------------------

module tsn_ptp_clock
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Commands from the core
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  tx_command_t cmd_data,

  // Time
  output logic [63:0] ptp_time,
  output logic [1:0]  ptp_epoch,

  // Settings
  output logic [63:0] base_time,
  output logic [31:0] cycle_time,
  output logic [7:0]  gcl_length0,
  output logic [7:0]  gcl_length1,
  output logic        gcl_swap0,
  output logic        gcl_swap1,
  output logic [31:0] drop_limit
);

  localparam logic [31:0] RATE_RESET       = 32'h1000_0000;
  localparam logic [31:0] CYCLE_RESET      = 32'd1_000_000;
  localparam logic [31:0] DROP_LIMIT_RESET = 32'd100_000;

  logic [23:0] fraction;
  logic [31:0] rate;

  // Command decode
  logic command;
  logic time_set;
  logic time_step;

  assign cmd_ready = 1'b1;
  assign command   = cmd_valid;
  assign time_set  = command && (cmd_data.code == TXCMD_TIME_SET);
  assign time_step = command && (cmd_data.code == TXCMD_TIME_STEP);

  // Time advance
  // The low byte takes the whole nanoseconds of the rate and the fraction's
  // carry; the upper 56 bits load only on that byte's carry or a command,
  // so that they are clocked once in 16 cycles at the nominal 16 ns a
  // cycle.
  logic [24:0] fraction_sum;
  logic [8:0]  low_sum;
  logic [55:0] high_advance;
  logic [63:0] time_stepped;
  logic        high_load;
  logic        fraction_moves;

  assign fraction_sum   = {1'b0, fraction} + {1'b0, rate[23:0]};
  assign low_sum        = {1'b0, ptp_time[7:0]} + {1'b0, rate[31:24]} + {8'd0, fraction_sum[24]};
  assign high_advance   = ptp_time[63:8] + {55'd0, low_sum[8]};
  assign time_stepped   = ptp_time + cmd_data.data + {56'd0, rate[31:24]} + {63'd0, fraction_sum[24]};
  assign high_load      = time_set | time_step | low_sum[8];

  // A whole-ns rate leaves a zero fraction at zero, even through a set
  assign fraction_moves = (rate[23:0] != 24'd0) | (fraction != 24'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_time[7:0] <= '0;
    end else if (time_set) begin
      ptp_time[7:0] <= cmd_data.data[7:0];
    end else if (time_step) begin
      ptp_time[7:0] <= time_stepped[7:0];
    end else begin
      ptp_time[7:0] <= low_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_time[63:8] <= '0;
    end else if (high_load) begin
      if (time_set) begin
        ptp_time[63:8] <= cmd_data.data[63:8];
      end else if (time_step) begin
        ptp_time[63:8] <= time_stepped[63:8];
      end else begin
        ptp_time[63:8] <= high_advance;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else if (fraction_moves) begin
      fraction <= time_set ? 24'd0 : fraction_sum[23:0];
    end
  end

  // Settings
  // The command valid comes from a crossing FIFO whose peer chain synthesis
  // cannot time, so it infers no gate for these registers. They take an
  // explicit gate, opened by a command or the reset, to stay unclocked
  // while idle.
  logic settings_clk;
  logic settings_clock_on;

  assign settings_clock_on = command | ~rst_n;

  tsn_clock_gate u_gate_settings (.clk(clk), .enable(settings_clock_on), .test_enable(test_mode), .gated_clk(settings_clk));

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_epoch   <= '0;
      rate        <= RATE_RESET;
      base_time   <= '0;
      cycle_time  <= CYCLE_RESET;
      gcl_length0 <= '0;
      gcl_length1 <= '0;
      drop_limit  <= DROP_LIMIT_RESET;
    end else if (command) begin
      ptp_epoch <= cmd_data.epoch;
      case (cmd_data.code)
        TXCMD_RATE:       rate       <= cmd_data.data[31:0];
        TXCMD_BASE_TIME:  base_time  <= cmd_data.data;
        TXCMD_CYCLE_TIME: cycle_time <= cmd_data.data[31:0];
        TXCMD_GCL_LENGTH: begin
          gcl_length0 <= cmd_data.data[7:0];
          gcl_length1 <= cmd_data.data[15:8];
        end
        TXCMD_DROP_LIMIT: drop_limit <= cmd_data.data[31:0];
        default: ;
      endcase
    end
  end

  // Swap pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gcl_swap0 <= 1'b0;
      gcl_swap1 <= 1'b0;
    end else begin
      gcl_swap0 <= command && (cmd_data.code == TXCMD_GCL_SWAP) && cmd_data.data[0];
      gcl_swap1 <= command && (cmd_data.code == TXCMD_GCL_SWAP) && cmd_data.data[1];
    end
  end

endmodule
