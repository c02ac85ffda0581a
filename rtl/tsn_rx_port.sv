// ----------------------------------------------------------------------------
// tsn_rx_port.sv
// Receive header parser, R-tag removal and beat packer
// ----------------------------------------------------------------------------

module tsn_rx_port
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // MAC client
  input  logic [15:0] mac_tdata,
  input  logic [1:0]  mac_tkeep,
  input  logic        mac_tvalid,
  input  logic        mac_tlast,
  input  logic        mac_tuser,

  // Crossing FIFO write side
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output rx_beat_t    fifo_data,
  input  logic [4:0]  fifo_free,
  input  logic        fifo_alive,

  // Counters, Gray coded
  output logic [15:0] config_drop_gray,
  output logic [15:0] overflow_gray,

  // State that must still advance, for the port's clock gate
  output logic        busy
);

  // A frame is admitted only with this many free FIFO entries at its first
  // beat, which gives the overflow state its hysteresis.
  localparam logic [4:0] START_FREE = 5'd8;

  // --------------------------------------------------------------------------
  // Header parse
  // --------------------------------------------------------------------------

  logic [3:0]  word_index;
  logic        header_done;
  logic        outer_vlan;
  logic        outer_config;
  logic        inner_rtag;
  logic        inner_config;
  logic [15:0] word_value;
  logic        deciding;
  logic        full_header;
  logic        rtag_frame;
  logic        config_frame;
  logic        remove_tag;

  // The MAC words arrive through the port's always-on capture stage, which
  // also holds them back until the client is aligned to a frame boundary.
  logic word_valid;

  assign word_valid = mac_tvalid;

  // Bytes 2w and 2w+1 as a network-order field
  assign word_value   = {mac_tdata[7:0], mac_tdata[15:8]};
  assign deciding     = word_valid & ~header_done & (mac_tlast | (word_index == 4'd10));
  assign full_header  = (word_index == 4'd10) & (mac_tkeep == 2'b11);
  assign rtag_frame       = outer_vlan & inner_rtag;
  assign config_frame = outer_config | (outer_vlan & inner_config);
  assign remove_tag   = word_valid & ~header_done & full_header & rtag_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index   <= '0;
      header_done  <= 1'b0;
      outer_vlan   <= 1'b0;
      outer_config <= 1'b0;
      inner_rtag   <= 1'b0;
      inner_config <= 1'b0;
    end else if (word_valid) begin
      if (mac_tlast) begin
        word_index  <= '0;
        header_done <= 1'b0;
      end else begin
        if (word_index != 4'd11) begin
          word_index <= word_index + 4'd1;
        end
        if (deciding) begin
          header_done <= 1'b1;
        end
      end
      if (word_index == 4'd6) begin
        outer_vlan   <= (word_value == ETHERTYPE_VLAN);
        outer_config <= (word_value == ETHERTYPE_CONFIG);
      end
      if (word_index == 4'd8) begin
        inner_rtag   <= (word_value == ETHERTYPE_RTAG);
        inner_config <= (word_value == ETHERTYPE_CONFIG);
      end
    end
  end

  // Start-of-frame information
  // Loaded from the header of the frame being received. The first beat of
  // the previous frame always leaves the beat queue before these change.
  logic        info_rtag;
  logic        info_drop;
  logic [7:0]  info_stream;
  logic [15:0] info_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_rtag <= 1'b0;
      info_drop <= 1'b0;
    end else if (deciding) begin
      info_rtag <= full_header & rtag_frame & ~config_frame;
      info_drop <= full_header & config_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_index == 4'd7) begin
      info_stream <= mac_tdata[15:8];
    end
    if (word_valid && word_index == 4'd10) begin
      info_seq <= word_value;
    end
  end

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------

  logic [63:0] pack_data;
  logic [7:0]  pack_keep;
  logic [1:0]  pack_lane;
  logic        pack_sop;
  logic [63:0] merged_data;
  logic [7:0]  merged_keep;
  logic        push;

  // The lane is written through constant part-selects. A variable base on
  // the left becomes a shift by a negative amount in the written netlist,
  // which the simulator reads as no shift, so upper lanes would be lost.
  always_comb begin
    merged_data = pack_data;
    merged_keep = (pack_lane == 2'd0) ? 8'h00 : pack_keep;
    for (int lane = 0; lane < 4; lane++) begin
      if (pack_lane == 2'(lane)) begin
        merged_data[16*lane +: 16] = mac_tdata;
        merged_keep[2*lane +: 2]   = mac_tkeep;
      end
    end
  end

  assign push = word_valid & ~remove_tag & (mac_tlast | (pack_lane == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_lane <= '0;
      pack_sop  <= 1'b1;
    end else if (word_valid) begin
      if (remove_tag || push) begin
        pack_lane <= '0;
      end else begin
        pack_lane <= pack_lane + 2'd1;
      end
      if (mac_tlast) begin
        pack_sop <= 1'b1;
      end else if (push) begin
        pack_sop <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      pack_data <= merged_data;
      pack_keep <= merged_keep;
    end
  end

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  // Four entries cover the two header beats held for the decision plus the
  // tail of the previous frame, because the head leaves every cycle.
  logic [63:0] queue_data  [4];
  logic [7:0]  queue_keep  [4];
  logic [3:0]  queue_sop;
  logic [3:0]  queue_eop;
  logic [3:0]  queue_error;
  logic [3:0]  queue_held;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer_next;
  logic        queue_filled;
  logic [1:0]  tail_index;
  logic [1:0]  head_index;
  logic        head_ready;

  // queue_filled is the pointers' inequality, kept as a register so that
  // the crossing FIFO's write gates close on an empty queue.
  assign tail_index         = write_pointer[1:0] - 2'd1;
  assign head_index         = read_pointer[1:0];
  assign head_ready         = queue_filled & ~queue_held[head_index];
  assign write_pointer_next = write_pointer + 3'(push);
  assign read_pointer_next  = read_pointer + 3'(head_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_filled  <= 1'b0;
      queue_sop     <= '0;
      queue_eop     <= '0;
      queue_error   <= '0;
      queue_held    <= '0;
    end else begin
      queue_filled <= write_pointer_next != read_pointer_next;

      if (deciding) begin
        queue_held <= '0;
      end

      // A rtag_frame frame that ends on byte 21 ends with its second beat
      if (remove_tag && mac_tlast) begin
        queue_eop[tail_index]   <= 1'b1;
        queue_error[tail_index] <= mac_tuser;
      end

      if (push) begin
        queue_sop[write_pointer[1:0]]   <= pack_sop;
        queue_eop[write_pointer[1:0]]   <= mac_tlast;
        queue_error[write_pointer[1:0]] <= mac_tlast & mac_tuser;
        queue_held[write_pointer[1:0]]  <= ~header_done & ~deciding;
        write_pointer                   <= write_pointer + 3'd1;
      end

      if (head_ready) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_pointer[1:0]] <= merged_data;
      queue_keep[write_pointer[1:0]] <= merged_keep;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write and overflow
  // --------------------------------------------------------------------------

  logic head_sop;
  logic head_eop;
  logic in_frame;
  logic discard;
  logic next_in_frame;
  logic next_discard;
  logic write_beat;
  logic cut_frame;
  logic count_overflow;
  logic count_config;

  assign head_sop = queue_sop[head_index];
  assign head_eop = queue_eop[head_index];

  always_comb begin
    next_in_frame  = in_frame;
    next_discard   = discard;
    write_beat     = 1'b0;
    cut_frame      = 1'b0;
    count_overflow = 1'b0;
    count_config   = 1'b0;

    if (!fifo_alive && in_frame) begin
      // Core side reset in mid-frame
      count_overflow = 1'b1;
      next_in_frame  = 1'b0;
      next_discard   = ~(head_ready & head_eop);
    end else if (head_ready) begin
      if (head_sop) begin
        if (info_drop) begin
          count_config = 1'b1;
          next_discard = ~head_eop;
        end else if (!fifo_alive || fifo_free < START_FREE) begin
          count_overflow = 1'b1;
          next_discard   = ~head_eop;
        end else begin
          write_beat    = 1'b1;
          next_in_frame = ~head_eop;
          next_discard  = 1'b0;
        end
      end else if (in_frame) begin
        write_beat = 1'b1;
        if (head_eop) begin
          next_in_frame = 1'b0;
        end else if (fifo_free < 5'd2) begin
          // Last free entry ends the frame
          cut_frame      = 1'b1;
          count_overflow = 1'b1;
          next_in_frame  = 1'b0;
          next_discard   = 1'b1;
        end
      end else if (head_eop) begin
        next_discard = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discard  <= 1'b0;
    end else begin
      in_frame <= next_in_frame;
      discard  <= next_discard;
    end
  end

  assign fifo_valid        = write_beat & fifo_ready;
  assign fifo_data.sop     = head_sop;
  assign fifo_data.eop     = head_eop | cut_frame;
  assign fifo_data.error   = queue_error[head_index] | cut_frame;
  assign fifo_data.keep    = queue_keep[head_index];
  assign fifo_data.data    = queue_data[head_index];
  assign fifo_data.rtag    = head_sop & info_rtag;
  assign fifo_data.stream  = info_stream;
  assign fifo_data.seq_num = info_seq;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [15:0] config_drop_count;
  logic [15:0] overflow_count;
  logic [15:0] config_drop_next;
  logic [15:0] overflow_next;

  assign config_drop_next = config_drop_count + 16'd1;
  assign overflow_next    = overflow_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_drop_count <= '0;
      config_drop_gray  <= '0;
      overflow_count    <= '0;
      overflow_gray     <= '0;
    end else begin
      if (count_config) begin
        config_drop_count <= config_drop_next;
        config_drop_gray  <= config_drop_next ^ (config_drop_next >> 1);
      end
      if (count_overflow) begin
        overflow_count <= overflow_next;
        overflow_gray  <= overflow_next ^ (overflow_next >> 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate request
  // --------------------------------------------------------------------------

  // A beat in the queue leaves on the next edge, and a frame in progress
  // must see a reset of the core side; each FIFO write, pointer update and
  // counter update takes effect on the edge that handles its beat. Without
  // either, the port changes only with a new word, which opens the gate
  // itself.
  assign busy = queue_filled | in_frame;

endmodule
