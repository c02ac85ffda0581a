// ----------------------------------------------------------------------------
// tsn_tx_ingress.sv
// Host transmit stream into the staging buffers
// ----------------------------------------------------------------------------

module tsn_tx_ingress
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        region_open,
  input  logic        init_done,
  input  logic        tx_alive,

  // Host transmit stream
  input  logic [63:0] s_axis_tx_tdata,
  input  logic [7:0]  s_axis_tx_tkeep,
  input  logic        s_axis_tx_tlast,
  input  logic        s_axis_tx_tdest,
  input  logic        s_axis_tx_tvalid,
  output logic        s_axis_tx_tready,

  // Configuration beats
  output logic        cfg_beat_valid,
  input  logic        cfg_beat_ready,
  output logic [63:0] cfg_beat_data,
  output logic [7:0]  cfg_beat_keep,
  output logic        cfg_beat_last,

  // Segment records and frame metadata
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [1:0]  seg_port_mask,
  input  logic        seg_last,
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [1:0]  frame_port_mask,
  input  frame_t      frame_info,
  output logic        seg_complete,
  output logic [1:0]  seg_complete_mask,
  output logic [9:0]  stage_space0,
  output logic [9:0]  stage_space1,

  // Staging SRAMs, write port
  output logic        stage0_enable0,
  output logic        stage0_write0,
  output logic [8:0]  stage0_addr0,
  output logic [31:0] stage0_wdata0,
  output logic        stage1_enable0,
  output logic        stage1_write0,
  output logic [8:0]  stage1_addr0,
  output logic [31:0] stage1_wdata0,
  input  logic [9:0]  stage_free_held0,
  input  logic [9:0]  stage_free_held1,
  input  logic        stage_free_request0,
  input  logic        stage_free_request1,
  output logic        stage_free_acknowledge0,
  output logic        stage_free_acknowledge1,

  // Records to clk_tx
  output logic        record0_valid,
  input  logic        record0_ready,
  output tx_record_t  record0_data,
  output logic        record1_valid,
  input  logic        record1_ready,
  output tx_record_t  record1_data,

  // Events from clk_tx
  input  logic        event0_valid,
  output logic        event0_ready,
  input  logic [1:0]  event0_data,
  input  logic        event1_valid,
  output logic        event1_ready,
  input  logic [1:0]  event1_data,

  // Counters
  output logic [31:0] tx_sent_count0,
  output logic [31:0] tx_sent_count1,
  output logic [31:0] tx_dropped_count0,
  output logic [31:0] tx_dropped_count1,
  output logic [31:0] tx_flushed_count,
  output logic [31:0] oversize_count,
  output logic [31:0] format_count,

  output logic        pending
);

  localparam int          PORTS         = 2;
  localparam int          SEG_ENTRIES   = 16;
  localparam logic [4:0]  SEGMENT_BEATS = 5'd31;
  localparam logic [11:0] FRAME_LIMIT   = 12'(MAX_FRAME);
  localparam logic [9:0]  BUFFER_WORDS  = 10'(STAGE_WORDS);

  typedef struct packed {
    logic [1:0]  epoch;
    logic [63:0] launch_time;
    logic [15:0] seq_num;
    logic        replicate;
    logic [2:0]  traffic_class;
  } frame_entry_t;

  // --------------------------------------------------------------------------
  // Host stream
  // --------------------------------------------------------------------------

  logic ready_q;
  logic accept;
  logic accept_config;
  logic accept_data;
  logic beat_hold;

  assign s_axis_tx_tready = ready_q && region_open;
  assign accept           = s_axis_tx_tvalid && s_axis_tx_tready;
  assign accept_config    = accept && s_axis_tx_tdest;
  assign accept_data      = accept && !s_axis_tx_tdest;

  // One beat in two cycles. Frame beats never wait for room, because a
  // segment is requested only with room for it. The stream stops only for
  // a held configuration beat, or for a frame beat held while the records
  // of a frame ended early by tlast are removed ahead of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done && !accept && !beat_hold && (!cfg_beat_valid || cfg_beat_ready);
    end
  end

  // Configuration beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_beat_valid <= 1'b0;
    end else if (accept_config) begin
      cfg_beat_valid <= 1'b1;
    end else if (cfg_beat_ready) begin
      cfg_beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_config) begin
      cfg_beat_data <= s_axis_tx_tdata;
      cfg_beat_keep <= s_axis_tx_tkeep;
      cfg_beat_last <= s_axis_tx_tlast;
    end
  end

  // Frame beat
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept_data || beat_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_data) begin
      beat_data <= s_axis_tx_tdata;
      beat_keep <= s_axis_tx_tkeep;
      beat_last <= s_axis_tx_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Segment records
  // --------------------------------------------------------------------------

  logic [2:0] seg_entry [SEG_ENTRIES];
  logic [4:0] seg_write;
  logic [4:0] seg_read;
  logic [4:0] seg_count;
  logic       seg_push;
  logic       seg_pop;
  logic       head_valid;
  logic [1:0] head_mask;
  logic       head_last;
  logic [1:0] skip_ports;
  logic       head_skip;

  assign seg_count  = seg_write - seg_read;
  assign seg_ready  = region_open && (seg_count != 5'(SEG_ENTRIES));
  assign seg_push   = seg_valid && seg_ready;
  assign head_valid = seg_count != 5'd0;
  assign head_mask  = seg_entry[seg_read[3:0]][2:1];
  assign head_last  = seg_entry[seg_read[3:0]][0];

  // The remaining records of a frame ended early by tlast get no data.
  // Frames of one port never interleave, and a replicated frame interleaves
  // with none, so such a record is the next one of its ports.
  assign head_skip  = head_valid && ((head_mask & skip_ports) != 2'b00);
  assign beat_hold  = beat_valid && head_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_write <= '0;
      seg_read  <= '0;
    end else begin
      if (seg_push) begin
        seg_write <= seg_write + 5'd1;
      end
      if (seg_pop) begin
        seg_read <= seg_read + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_push) begin
      seg_entry[seg_write[3:0]] <= {seg_port_mask, seg_last};
    end
  end

  // --------------------------------------------------------------------------
  // Frame metadata, two entries per port
  // --------------------------------------------------------------------------

  // An entry stays in place until its record is posted, and takes the
  // length and start word of its frame when the frame ends.
  frame_entry_t info_entry    [PORTS][2];
  logic [10:0]  info_length   [PORTS][2];
  logic [8:0]   info_start    [PORTS][2];
  logic [1:0]   info_complete [PORTS];
  logic [1:0]   info_discard  [PORTS];
  logic [PORTS-1:0] info_write;
  logic [PORTS-1:0] info_read;
  logic [1:0]   info_count    [PORTS];
  logic [PORTS-1:0] info_push;
  logic [PORTS-1:0] info_staging;
  logic [PORTS-1:0] info_available;
  frame_entry_t frame_entry;
  logic [7:0]   frame_stream_unused;

  assign frame_entry.epoch         = frame_info.epoch;
  assign frame_entry.launch_time   = frame_info.launch_time;
  assign frame_entry.seq_num       = frame_info.seq_num;
  assign frame_entry.replicate     = frame_info.replicate;
  assign frame_entry.traffic_class = frame_info.traffic_class;
  assign frame_stream_unused       = frame_info.stream;

  assign frame_ready = region_open &&
                       (!frame_port_mask[0] || (info_count[0] != 2'd2)) &&
                       (!frame_port_mask[1] || (info_count[1] != 2'd2));

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      info_push[p]      = frame_valid && frame_ready && frame_port_mask[p];
      info_staging[p]   = info_complete[p][info_read[p]] ? !info_read[p] : info_read[p];
      info_available[p] = info_count[p] > (info_complete[p][info_read[p]] ? 2'd1 : 2'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Staging pointers and free space
  // --------------------------------------------------------------------------

  logic [9:0]            write_pointer [PORTS];
  logic [9:0]            frame_start   [PORTS];
  logic [9:0]            used_words    [PORTS];
  logic [9:0]            space_words   [PORTS];
  logic [PORTS-1:0]      free_request;
  logic [PORTS-1:0]      free_acknowledge;
  logic [PORTS-1:0][9:0] free_held;
  logic [PORTS-1:0][9:0] freed_pointer;

  // Freed pointers
  // Each port holds its freed pointer while its request toggle is in
  // flight, and the copy is taken on the region's free-running clock, so
  // room freed while the region is shut reaches the dispatcher at once.
  // The copy is cleared with the write pointer while clk_tx is in reset,
  // because the port then restarts its freed pointer at 0.
  assign free_held[0] = stage_free_held0;
  assign free_held[1] = stage_free_held1;

  tsn_sync #(.WIDTH(PORTS)) u_free_request_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     ({stage_free_request1, stage_free_request0}),
    .q     (free_request)
  );

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      free_acknowledge <= '0;
      freed_pointer    <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (free_request[p] != free_acknowledge[p]) begin
          free_acknowledge[p] <= free_request[p];
        end
        if (!tx_alive) begin
          freed_pointer[p] <= '0;
        end else if (free_request[p] != free_acknowledge[p]) begin
          freed_pointer[p] <= free_held[p];
        end
      end
    end
  end

  assign stage_free_acknowledge0 = free_acknowledge[0];
  assign stage_free_acknowledge1 = free_acknowledge[1];

  // Room
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      used_words[p] = write_pointer[p] - freed_pointer[p];
      if (!tx_alive || (used_words[p] > BUFFER_WORDS)) begin
        space_words[p] = '0;
      end else begin
        space_words[p] = BUFFER_WORDS - used_words[p];
      end
    end
  end

  assign stage_space0 = space_words[0];
  assign stage_space1 = space_words[1];

  // --------------------------------------------------------------------------
  // Beat checks
  // --------------------------------------------------------------------------

  logic [4:0]  seg_beat;
  logic        beat_match;
  logic        stray_beat;
  logic        seg_end;
  logic        early_last;
  logic        frame_end;
  logic        final_beat;
  logic [3:0]  keep_bytes;
  logic [3:0]  beat_bytes;

  logic [PORTS-1:0] in_frame;
  logic [10:0]      frame_length [PORTS];
  logic [PORTS-1:0] frame_oversize;
  logic [PORTS-1:0] frame_flushed;

  logic [PORTS-1:0] port_beat;
  logic [11:0]      length_next [PORTS];
  logic [PORTS-1:0] oversize_next;
  logic [PORTS-1:0] bad_next;
  logic [PORTS-1:0] flushed_next;
  logic [PORTS-1:0] keep_frame;
  logic [PORTS-1:0] write_low;
  logic [PORTS-1:0] write_high;
  logic [9:0]       start_word [PORTS];
  logic             frame_format_error;
  logic             frame_oversize_error;
  logic [PORTS-1:0] frame_tx_flushed;

  always_comb begin
    keep_bytes = '0;
    for (int i = 0; i < 8; i++) begin
      keep_bytes = keep_bytes + 4'(beat_keep[i]);
    end
  end

  assign beat_match = beat_valid && head_valid && !head_skip;
  assign stray_beat = beat_valid && !head_valid;
  assign seg_end    = beat_match && (beat_last || (seg_beat == SEGMENT_BEATS));
  assign early_last = seg_end && beat_last && !head_last;
  assign frame_end  = seg_end && (head_last || beat_last);
  assign seg_pop    = seg_end || head_skip;

  // Only the final beat of a frame may be partial; other beats count whole.
  assign final_beat = beat_last && head_last;
  assign beat_bytes = final_beat ? keep_bytes : 4'd8;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_beat[p]     = beat_match && head_mask[p];
      length_next[p]   = (in_frame[p] ? {1'b0, frame_length[p]} : 12'd0) + {8'd0, beat_bytes};
      oversize_next[p] = (in_frame[p] && frame_oversize[p]) || (length_next[p] > FRAME_LIMIT);
      bad_next[p]      = (beat_last && !head_last) ||
                         ((seg_beat == SEGMENT_BEATS) && !beat_last && head_last) ||
                         (frame_end && !info_available[p]);
      flushed_next[p]  = (in_frame[p] && frame_flushed[p]) || !tx_alive;
      keep_frame[p]    = port_beat[p] && !oversize_next[p] && !bad_next[p] && !flushed_next[p];
      write_low[p]     = keep_frame[p] && (!final_beat || (beat_bytes != 4'd0));
      write_high[p]    = keep_frame[p] && (!final_beat || (beat_bytes > 4'd4));
      start_word[p]    = in_frame[p] ? frame_start[p] : write_pointer[p];
    end
  end

  // Records removed after an early tlast. Each removal raises seg_done,
  // whose clock request brings the edge for the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_ports <= '0;
    end else if (head_skip && head_last) begin
      skip_ports <= skip_ports & ~head_mask;
    end else if (early_last) begin
      skip_ports <= skip_ports | head_mask;
    end
  end

  // A dropped frame counts once, as a format error ahead of an oversize.
  assign frame_format_error   = frame_end && ((head_mask & bad_next) != '0);
  assign frame_oversize_error = frame_end && !frame_format_error && ((head_mask & oversize_next) != '0);
  assign frame_tx_flushed     = (frame_end && !frame_format_error && !frame_oversize_error) ?
                                (head_mask & flushed_next) : '0;

  // --------------------------------------------------------------------------
  // Frame state and SRAM writes
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] high_pending;
  logic [PORTS-1:0] write_enable;
  logic [8:0]       write_addr [PORTS];
  logic [31:0]      write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_beat       <= '0;
      in_frame       <= '0;
      frame_oversize <= '0;
      frame_flushed  <= '0;
      high_pending   <= '0;
      write_enable   <= '0;
      for (int p = 0; p < PORTS; p++) begin
        write_pointer[p] <= '0;
        frame_start[p]   <= '0;
        frame_length[p]  <= '0;
      end
    end else begin
      if (seg_end) begin
        seg_beat <= '0;
      end else if (beat_match) begin
        seg_beat <= seg_beat + 5'd1;
      end

      for (int p = 0; p < PORTS; p++) begin
        write_enable[p] <= 1'b0;
        high_pending[p] <= 1'b0;

        if (port_beat[p]) begin
          in_frame[p]       <= !frame_end;
          frame_length[p]   <= length_next[p][10:0];
          frame_oversize[p] <= oversize_next[p];
          frame_flushed[p]  <= flushed_next[p];
          frame_start[p]    <= start_word[p];
        end

        // A frame in progress may get no beat while clk_tx is in reset, so
        // it is marked flushed here as well as at its beats.
        if (!tx_alive) begin
          write_pointer[p] <= '0;
          frame_start[p]   <= '0;
          frame_flushed[p] <= 1'b1;
        end else if (port_beat[p] && frame_end && !keep_frame[p]) begin
          write_pointer[p] <= start_word[p];
        end else if (write_low[p]) begin
          write_enable[p]  <= 1'b1;
          write_pointer[p] <= write_pointer[p] + 10'd1;
          high_pending[p]  <= write_high[p];
        end else if (high_pending[p]) begin
          write_enable[p]  <= 1'b1;
          write_pointer[p] <= write_pointer[p] + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (write_low[p] || high_pending[p]) begin
        write_addr[p] <= write_pointer[p][8:0];
      end
    end
    if (write_low != '0) begin
      write_data <= beat_data[31:0];
    end else if (high_pending != '0) begin
      write_data <= beat_data[63:32];
    end
  end

  assign stage0_enable0 = write_enable[0];
  assign stage0_write0  = write_enable[0];
  assign stage0_addr0   = write_addr[0];
  assign stage0_wdata0  = write_data;
  assign stage1_enable0 = write_enable[1];
  assign stage1_write0  = write_enable[1];
  assign stage1_addr0   = write_addr[1];
  assign stage1_wdata0  = write_data;

  // --------------------------------------------------------------------------
  // Segment completion
  // --------------------------------------------------------------------------

  // The pulse follows the segment's last word write, so that stage_space
  // already holds those words when the dispatcher sees it.
  logic       seg_done;
  logic [1:0] seg_done_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_done          <= 1'b0;
      seg_done_mask     <= '0;
      seg_complete      <= 1'b0;
      seg_complete_mask <= '0;
    end else begin
      seg_done          <= seg_pop;
      seg_done_mask     <= seg_pop ? head_mask : 2'b00;
      seg_complete      <= seg_done;
      seg_complete_mask <= seg_done_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Metadata updates and record posting
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] post_ready;
  logic [PORTS-1:0] post_head;
  logic [PORTS-1:0] post_valid;
  logic [PORTS-1:0] post_done;
  logic [PORTS-1:0] post_flushed;
  tx_record_t       post_record [PORTS];

  assign post_ready = {record1_ready, record0_ready};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      post_head[p]                 = (info_count[p] != 2'd0) && info_complete[p][info_read[p]];
      post_valid[p]                = post_head[p] && !info_discard[p][info_read[p]];
      post_flushed[p]              = post_valid[p] && !tx_alive;
      post_done[p]                 = (post_head[p] && info_discard[p][info_read[p]]) ||
                                     (post_valid[p] && post_ready[p]) || post_flushed[p];
      post_record[p].epoch         = info_entry[p][info_read[p]].epoch;
      post_record[p].launch_time   = info_entry[p][info_read[p]].launch_time;
      post_record[p].seq_num       = info_entry[p][info_read[p]].seq_num;
      post_record[p].traffic_class = info_entry[p][info_read[p]].traffic_class;
      post_record[p].rtag          = info_entry[p][info_read[p]].replicate;
      post_record[p].length        = info_length[p][info_read[p]];
      post_record[p].start_word    = info_start[p][info_read[p]];
    end
  end

  assign record0_valid = post_valid[0];
  assign record0_data  = post_record[0];
  assign record1_valid = post_valid[1];
  assign record1_data  = post_record[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read  <= '0;
      for (int p = 0; p < PORTS; p++) begin
        info_count[p]    <= '0;
        info_complete[p] <= '0;
        info_discard[p]  <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        info_count[p] <= info_count[p] + 2'(info_push[p]) - 2'(post_done[p]);
        if (info_push[p]) begin
          info_write[p]                   <= !info_write[p];
          info_complete[p][info_write[p]] <= 1'b0;
        end
        if (post_done[p]) begin
          info_read[p] <= !info_read[p];
        end
        if (port_beat[p] && frame_end && info_available[p]) begin
          info_complete[p][info_staging[p]] <= 1'b1;
          info_discard[p][info_staging[p]]  <= !keep_frame[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (info_push[p]) begin
        info_entry[p][info_write[p]] <= frame_entry;
      end
      if (port_beat[p] && frame_end) begin
        info_length[p][info_staging[p]] <= length_next[p][10:0];
        info_start[p][info_staging[p]]  <= start_word[p][8:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events and counters
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] event_take;
  logic [1:0]       event_code [PORTS];
  logic [4:0]       outstanding [PORTS];
  logic [5:0]       flushed_add;

  assign event0_ready  = region_open;
  assign event1_ready  = region_open;
  assign event_take    = {event1_valid && event1_ready, event0_valid && event0_ready};
  assign event_code[0] = event0_data;
  assign event_code[1] = event1_data;

  // Records lost with a clk_tx reset are counted from those still without
  // an event.
  always_comb begin
    flushed_add = '0;
    for (int p = 0; p < PORTS; p++) begin
      flushed_add = flushed_add + 6'(event_take[p] && (event_code[p] == TXEVENT_FLUSHED));
      flushed_add = flushed_add + 6'(frame_tx_flushed[p]) + 6'(post_flushed[p]);
      if (!tx_alive) begin
        flushed_add = flushed_add + 6'(outstanding[p]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_sent_count0    <= '0;
      tx_sent_count1    <= '0;
      tx_dropped_count0 <= '0;
      tx_dropped_count1 <= '0;
      tx_flushed_count  <= '0;
      oversize_count    <= '0;
      format_count      <= '0;
      for (int p = 0; p < PORTS; p++) begin
        outstanding[p] <= '0;
      end
    end else begin
      if (event_take[0] && (event0_data == TXEVENT_SENT)) begin
        tx_sent_count0 <= tx_sent_count0 + 32'd1;
      end
      if (event_take[1] && (event1_data == TXEVENT_SENT)) begin
        tx_sent_count1 <= tx_sent_count1 + 32'd1;
      end
      if (event_take[0] && (event0_data == TXEVENT_DROPPED)) begin
        tx_dropped_count0 <= tx_dropped_count0 + 32'd1;
      end
      if (event_take[1] && (event1_data == TXEVENT_DROPPED)) begin
        tx_dropped_count1 <= tx_dropped_count1 + 32'd1;
      end
      tx_flushed_count <= tx_flushed_count + {26'd0, flushed_add};
      if (stray_beat || frame_format_error) begin
        format_count <= format_count + 32'd1;
      end
      if (frame_oversize_error) begin
        oversize_count <= oversize_count + 32'd1;
      end

      for (int p = 0; p < PORTS; p++) begin
        if (!tx_alive) begin
          outstanding[p] <= '0;
        end else begin
          outstanding[p] <= outstanding[p] + 5'(post_valid[p] && post_ready[p]) - 5'(event_take[p]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending
  // --------------------------------------------------------------------------

  assign pending = s_axis_tx_tvalid || cfg_beat_valid || beat_valid || seg_valid || frame_valid ||
                   (high_pending != '0) || (write_enable != '0) || seg_done || seg_complete ||
                   (post_head != '0) || event0_valid || event1_valid || !tx_alive;

endmodule
