// ----------------------------------------------------------------------------
// tsn_walker.sv
// Stream table sweep, one entry per cycle
// ----------------------------------------------------------------------------

module tsn_walker
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        region_open,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        flush,
  input  logic [63:0] core_time,
  input  logic [31:0] cfg_lead_time,

  // Sweep request from the window timer
  input  logic        sweep_request,
  output logic        sweep_ack,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] sweep_window_start,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [24:0] sweep_offset_low,
  input  logic [24:0] sweep_offset_high,
  input  logic [63:0] sweep_cycle_start,
  input  logic [22:0] sweep_cycle_count,
  input  logic [1:0]  sweep_epoch,
  input  logic [1:0]  epoch,

  // Stream table, read port
  output logic        stream_a_enable1,
  output logic [7:0]  stream_a_addr1,
  input  logic [31:0] stream_a_rdata1,
  output logic        stream_b_enable1,
  output logic [7:0]  stream_b_addr1,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] stream_b_rdata1,
  // verilator lint_on UNUSEDSIGNAL

  // Queue insertion
  output logic        insert_valid,
  input  logic        insert_ready,
  output launch_t     insert_entry,

  output logic [31:0] late_count,
  output logic        pending
);

  // --------------------------------------------------------------------------
  // Sweep control
  // --------------------------------------------------------------------------

  logic       active;
  logic       reading;
  logic [8:0] read_address;
  logic       flight_valid;
  logic [7:0] flight_address;
  logic       data_valid;
  logic       start;
  logic       stale;
  logic       done;
  logic       data_stall;
  logic       drop;
  logic       insert_load;
  logic       inserted;

  assign start = ~active & sweep_request & ~sweep_ack;
  assign stale = sweep_epoch != epoch;
  assign done  = active & read_address[8] & ~reading & ~flight_valid & ~data_valid & ~insert_valid;

  assign stream_a_enable1 = reading;
  assign stream_b_enable1 = reading;
  assign stream_a_addr1   = read_address[7:0];
  assign stream_b_addr1   = read_address[7:0];

  // --------------------------------------------------------------------------
  // Entry decode
  // --------------------------------------------------------------------------

  logic [31:0] word_a;
  logic [24:16] word_b;
  logic [24:0] offset;
  logic [6:0]  phase;
  logic [2:0]  period_exponent;
  logic [6:0]  period_mask;
  logic        stream_enable;
  logic        phase_match;
  logic        offset_match;
  logic        match;
  logic [15:0] sequence_number;
  logic [7:0]  data_stream;

  assign offset          = word_a[24:0];
  assign phase           = word_a[31:25];
  assign period_exponent = word_b[18:16];
  assign stream_enable   = word_b[24];
  assign period_mask     = 7'((8'd1 << period_exponent) - 8'd1);
  assign phase_match     = ((sweep_cycle_count[6:0] ^ phase) & period_mask) == 7'd0;

  // A high bound of 0 marks the last window, which has no upper bound.
  assign offset_match    = (offset >= sweep_offset_low) & ((sweep_offset_high == 25'd0) | (offset < sweep_offset_high));
  assign match           = stream_enable & phase_match & offset_match & ~stale;
  assign sequence_number = 16'(sweep_cycle_count >> period_exponent);

  // Pipeline hold
  // A matching entry waits while the queue is full. The read that returns
  // in that cycle cannot be registered, so it is dropped and the sweep
  // rewinds to its address.
  assign data_stall  = data_valid & match & insert_valid & ~insert_ready;
  assign drop        = data_stall & flight_valid;
  assign insert_load = data_valid & match & (~insert_valid | insert_ready);
  assign inserted    = insert_valid & insert_ready;

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic [8:0] read_address_next;

  assign read_address_next = read_address + 9'(reading);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      reading        <= 1'b0;
      read_address   <= '0;
      flight_valid   <= 1'b0;
      flight_address <= '0;
      data_valid     <= 1'b0;
      sweep_ack      <= 1'b0;
    end else if (flush) begin
      active       <= 1'b0;
      reading      <= 1'b0;
      flight_valid <= 1'b0;
      data_valid   <= 1'b0;
      sweep_ack    <= active;
    end else if (start) begin
      active       <= ~stale;
      reading      <= ~stale;
      read_address <= '0;
      sweep_ack    <= stale;
    end else if (active) begin
      sweep_ack <= done;
      if (done) begin
        active <= 1'b0;
      end

      if (drop) begin
        read_address <= {1'b0, flight_address};
        reading      <= 1'b0;
        flight_valid <= 1'b0;
      end else begin
        read_address   <= read_address_next;
        reading        <= ~data_stall & ~read_address_next[8];
        flight_valid   <= reading;
        flight_address <= read_address[7:0];
      end

      if (!data_stall) begin
        data_valid <= flight_valid;
      end
    end else begin
      sweep_ack <= 1'b0;
    end
  end

  // SRAM data is registered at the edge after the read, as the macro
  // requires.
  always_ff @(posedge clk) begin
    if (flight_valid && !data_stall) begin
      word_a      <= stream_a_rdata1;
      word_b      <= stream_b_rdata1[24:16];
      data_stream <= flight_address;
    end
  end

  // --------------------------------------------------------------------------
  // Insert register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else if (flush) begin
      insert_valid <= 1'b0;
    end else if (insert_load) begin
      insert_valid <= 1'b1;
    end else if (inserted) begin
      insert_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_load && !flush) begin
      insert_entry.launch_time   <= sweep_cycle_start + {39'd0, offset};
      insert_entry.stream        <= data_stream;
      insert_entry.seq_num       <= sequence_number;
      insert_entry.port          <= word_b[19];
      insert_entry.replicate     <= word_b[20];
      insert_entry.traffic_class <= word_b[23:21];
    end
  end

  // --------------------------------------------------------------------------
  // Late launches
  // --------------------------------------------------------------------------

  // The horizon is the snapshot plus the lead, one cycle old. A launch is
  // late when the horizon is already past it at insertion.
  logic [64:0] horizon;
  logic        late;

  assign late = horizon > {1'b0, insert_entry.launch_time};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon    <= '0;
      late_count <= '0;
    end else begin
      horizon <= {1'b0, core_time} + {33'd0, cfg_lead_time};
      if (inserted && !flush && late) begin
        late_count <= late_count + 32'd1;
      end
    end
  end

  assign pending = active | sweep_request | sweep_ack | insert_valid | flush;

endmodule
