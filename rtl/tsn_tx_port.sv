// ----------------------------------------------------------------------------
// tsn_tx_port.sv
// Launch control and MAC client of one port
// ----------------------------------------------------------------------------

module tsn_tx_port
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic [63:0] ptp_time,
  input  logic [1:0]  ptp_epoch,
  input  logic [31:0] drop_limit,
  input  logic [7:0]  gate_states,

  // Staged records
  input  logic        record_valid,
  output logic        record_ready,
  input  tx_record_t  record_data,

  // Staging SRAM, read port
  output logic        stage_enable1,
  output logic [8:0]  stage_addr1,
  input  logic [31:0] stage_rdata1,
  output logic [9:0]  free_held,
  output logic        free_request,
  input  logic        free_acknowledge,

  // Completion events
  output logic        event_valid,
  input  logic        event_ready,
  output logic [1:0]  event_data,

  // MAC client
  output logic [15:0] mac_tdata,
  output logic [1:0]  mac_tkeep,
  output logic        mac_tvalid,
  input  logic        mac_tready,
  output logic        mac_tlast,
  output logic        mac_tuser,

  // State that must still advance, for the port's clock gate
  output logic        busy
);

  localparam int SLOTS       = 4;
  localparam int FIFO_WORDS  = 4;
  localparam int RTAG_FIRST  = 8;
  localparam int RTAG_LAST   = 10;

  typedef enum logic [1:0] {
    SLOT_WAITING,
    SLOT_SENDING,
    SLOT_FINISHED,
    SLOT_FREED
  } slot_state_t;

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  tx_record_t  slot_record      [SLOTS];
  logic [31:0] slot_first_word  [SLOTS];
  slot_state_t slot_state       [SLOTS];
  logic [1:0]  slot_event       [SLOTS];
  logic [3:0]  precedes         [SLOTS];
  logic [3:0]  staged_before    [SLOTS];
  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_settled;
  logic [SLOTS-1:0] slot_first_valid;
  logic [SLOTS-1:0] slot_wrap;
  logic [SLOTS-1:0] reached;
  logic [SLOTS-1:0] expired;

  // Lowest free slot
  logic [1:0]  tail;

  always_comb begin
    tail = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_used[i]) begin
        tail = 2'(i);
      end
    end
  end

  assign record_ready = core_alive && (slot_used != '1);

  // Launch and drop comparisons
  logic [SLOTS-1:0] reached_next;
  logic [SLOTS-1:0] expired_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [64:0] since_launch;
      since_launch    = {1'b0, ptp_time} - {1'b0, slot_record[i].launch_time};
      reached_next[i] = !since_launch[64];
      expired_next[i] = !since_launch[64] && (drop_limit != 32'd0) &&
                        ((since_launch[63:32] != 32'd0) || (since_launch[31:0] >= drop_limit));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached <= '0;
      expired <= '0;
    end else begin
      reached <= reached_next;
      expired <= expired_next;
    end
  end

  // Launch order of the slot that settles this cycle against the older ones
  logic [SLOTS-1:0] settling;
  logic [1:0]       settling_index;
  logic [63:0]      settling_launch;
  logic [SLOTS-1:0] not_later;

  assign settling = slot_used & ~slot_settled;

  always_comb begin
    settling_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (settling[i]) begin
        settling_index = 2'(i);
      end
    end
    settling_launch = slot_record[settling_index].launch_time;
    for (int j = 0; j < SLOTS; j++) begin
      not_later[j] = slot_record[j].launch_time <= settling_launch;
    end
  end

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] winner;
  logic [1:0]       winner_index;
  logic             sending;
  logic             start;
  logic [1:0]       stream_inflight;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      candidate[i] = slot_used[i] && slot_settled[i] && slot_first_valid[i] &&
                     (slot_state[i] == SLOT_WAITING) && reached[i] &&
                     (slot_record[i].epoch == ptp_epoch) &&
                     gate_states[slot_record[i].traffic_class];
    end
    for (int i = 0; i < SLOTS; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < SLOTS; j++) begin
        if ((j != i) && candidate[j] && !precedes[i][j]) begin
          winner[i] = 1'b0;
        end
      end
    end
    winner_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (winner[i]) begin
        winner_index = 2'(i);
      end
    end
  end

  // A new frame waits for the last stream read of an aborted one.
  assign start = core_alive && !sending && (winner != '0) && (stream_inflight == 2'd0);

  logic [10:0] winner_length;
  logic [8:0]  winner_start;
  logic        winner_rtag;
  logic [11:0] winner_out_length;
  logic [9:0]  winner_words;

  // R-tag insertion needs the VLAN tag in bytes 12 to 15.
  assign winner_length     = slot_record[winner_index].length;
  assign winner_start      = slot_record[winner_index].start_word;
  assign winner_rtag       = slot_record[winner_index].rtag && (winner_length >= 11'd16);
  assign winner_out_length = {1'b0, winner_length} + (winner_rtag ? 12'd6 : 12'd0);
  assign winner_words      = 10'((12'(winner_length) + 12'd3) >> 2);

  // --------------------------------------------------------------------------
  // Staging SRAM reads
  // --------------------------------------------------------------------------

  // Each read carries its owner: the stream of the frame being sent, or the
  // first-word prefetch of one slot.
  logic        read_stream_a;
  logic [1:0]  read_slot_a;
  logic        read_valid_b;
  logic        read_stream_b;
  logic [1:0]  read_slot_b;

  logic [8:0]  fetch_addr;
  logic [9:0]  fetch_remaining;
  logic [2:0]  fifo_count;
  logic [1:0]  stream_slot;

  logic [2:0]  stream_room;
  logic        issue_start;
  logic        issue_stream;
  logic        issue_prefetch;
  logic [1:0]  prefetch_index;
  logic [SLOTS-1:0] prefetch_wanted;

  assign stream_inflight = 2'(stage_enable1 && read_stream_a) + 2'(read_valid_b && read_stream_b);
  assign stream_room     = 3'(FIFO_WORDS) - fifo_count - {1'b0, stream_inflight};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      prefetch_wanted[i] = slot_used[i] && (slot_state[i] == SLOT_WAITING) && !slot_first_valid[i] &&
                           !(stage_enable1 && !read_stream_a && (read_slot_a == 2'(i))) &&
                           !(read_valid_b && !read_stream_b && (read_slot_b == 2'(i)));
    end
    prefetch_index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (prefetch_wanted[i]) begin
        prefetch_index = 2'(i);
      end
    end
  end

  assign issue_start    = start && (winner_words > 10'd1);
  assign issue_stream   = core_alive && !start && sending && frame_owned && (fetch_remaining != 10'd0) &&
                          (stream_room != 3'd0);
  assign issue_prefetch = core_alive && !issue_start && !issue_stream && (prefetch_wanted != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable1 <= 1'b0;
      read_stream_a <= 1'b0;
      read_valid_b  <= 1'b0;
      read_stream_b <= 1'b0;
    end else if (!core_alive) begin
      stage_enable1 <= 1'b0;
      read_valid_b  <= 1'b0;
    end else begin
      stage_enable1 <= issue_start || issue_stream || issue_prefetch;
      read_stream_a <= issue_start || issue_stream;
      read_valid_b  <= stage_enable1;
      read_stream_b <= read_stream_a;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_b <= read_slot_a;
    if (issue_start) begin
      stage_addr1 <= winner_start + 9'd1;
      read_slot_a <= winner_index;
    end else if (issue_stream) begin
      stage_addr1 <= fetch_addr;
      read_slot_a <= stream_slot;
    end else if (issue_prefetch) begin
      stage_addr1 <= slot_record[prefetch_index].start_word;
      read_slot_a <= prefetch_index;
    end
  end

  // --------------------------------------------------------------------------
  // Frame stream
  // --------------------------------------------------------------------------

  logic [31:0] fifo_word [FIFO_WORDS];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic        fifo_push;
  logic        fifo_pop;

  logic [10:0] beat_index;
  logic [10:0] beat_total;
  logic [10:0] half_index;
  logic [10:0] half_total;
  logic        frame_rtag;
  logic        frame_odd;
  logic [15:0] frame_sequence;
  logic [1:0]  frame_epoch;
  logic        frame_owned;
  logic [9:0]  stream_pointer;
  logic        final_loaded;

  logic        abort_request;
  logic        can_load;
  logic        tag_beat;
  logic        have_data;
  logic        emit;
  logic        emit_last;
  logic        emit_abort;
  logic        frame_done;
  logic        give_up;
  logic [1:0]  give_up_event;
  logic [15:0] emit_data;
  logic [15:0] source_half;
  logic [15:0] tag_half;

  assign fifo_push = read_valid_b && read_stream_b && sending;

  assign abort_request = sending && (!frame_owned || (ptp_epoch != frame_epoch) || !core_alive);
  assign can_load      = !mac_tvalid || mac_tready;
  assign tag_beat      = frame_rtag && (beat_index >= 11'(RTAG_FIRST)) && (beat_index <= 11'(RTAG_LAST));
  assign have_data     = tag_beat || (fifo_count != 3'd0);
  assign emit          = sending && !final_loaded && can_load && (have_data || abort_request);
  assign emit_abort    = emit && abort_request;
  assign emit_last     = emit_abort || (beat_index == beat_total - 11'd1);
  assign fifo_pop      = emit && !tag_beat && (fifo_count != 3'd0) &&
                         (half_index[0] || (half_index == half_total - 11'd1));
  assign frame_done    = sending && mac_tvalid && mac_tready && mac_tlast;

  // A frame whose beat waits on tready past its drop time, or after a time
  // change, gives up its slot and words at once. The beat that waits stays,
  // and the abort follows it, unless it is the last beat, which ends the
  // frame as it stands.
  assign give_up = sending && frame_owned && mac_tvalid && !mac_tready &&
                   (expired[stream_slot] || (ptp_epoch != frame_epoch));

  always_comb begin
    if (mac_tlast) begin
      give_up_event = mac_tuser ? TXEVENT_FLUSHED : TXEVENT_SENT;
    end else if (ptp_epoch != frame_epoch) begin
      give_up_event = TXEVENT_FLUSHED;
    end else begin
      give_up_event = TXEVENT_DROPPED;
    end
  end

  always_comb begin
    case (beat_index[1:0])
      2'd0:    tag_half = {ETHERTYPE_RTAG[7:0], ETHERTYPE_RTAG[15:8]};
      2'd1:    tag_half = 16'h0000;
      default: tag_half = {frame_sequence[7:0], frame_sequence[15:8]};
    endcase
  end

  assign source_half = half_index[0] ? fifo_word[fifo_read][31:16] : fifo_word[fifo_read][15:0];

  always_comb begin
    if (tag_beat) begin
      emit_data = tag_half;
    end else if (fifo_count != 3'd0) begin
      emit_data = source_half;
    end else begin
      emit_data = 16'h0000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending         <= 1'b0;
      final_loaded    <= 1'b0;
      frame_owned     <= 1'b0;
      fifo_count      <= '0;
      fifo_read       <= '0;
      fifo_write      <= '0;
      fetch_addr      <= '0;
      fetch_remaining <= '0;
      beat_index      <= '0;
      beat_total      <= '0;
      half_index      <= '0;
      half_total      <= '0;
      frame_epoch     <= '0;
      frame_rtag      <= 1'b0;
      frame_odd       <= 1'b0;
      frame_sequence  <= '0;
      stream_slot     <= '0;
      stream_pointer  <= '0;
    end else begin
      if (start) begin
        sending         <= 1'b1;
        final_loaded    <= 1'b0;
        frame_owned     <= 1'b1;
        fifo_count      <= 3'd1;
        fifo_read       <= '0;
        fifo_write      <= 2'd1;
        fetch_addr      <= winner_start + 9'd2;
        fetch_remaining <= winner_words - 10'd1 - 10'(issue_start);
        beat_index      <= '0;
        half_index      <= '0;
        beat_total      <= 11'((winner_out_length + 12'd1) >> 1);
        half_total      <= 11'((12'(winner_length) + 12'd1) >> 1);
        frame_rtag      <= winner_rtag;
        frame_odd       <= winner_length[0];
        frame_sequence  <= slot_record[winner_index].seq_num;
        frame_epoch     <= slot_record[winner_index].epoch;
        stream_slot     <= winner_index;
        stream_pointer  <= {slot_wrap[winner_index], winner_start} + 10'd1;
      end else begin
        if (issue_stream) begin
          fetch_addr      <= fetch_addr + 9'd1;
          fetch_remaining <= fetch_remaining - 10'd1;
        end
        if (fifo_push) begin
          fifo_write     <= fifo_write + 2'd1;
          stream_pointer <= stream_pointer + 10'd1;
        end
        if (fifo_pop) begin
          fifo_read <= fifo_read + 2'd1;
        end
        fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
        if (emit) begin
          beat_index <= beat_index + 11'd1;
          if (!tag_beat) begin
            half_index <= half_index + 11'd1;
          end
          if (emit_last) begin
            final_loaded <= 1'b1;
          end
        end
        if (frame_done) begin
          sending <= 1'b0;
        end
        if (give_up || !core_alive) begin
          frame_owned <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fifo_word[0] <= slot_first_word[winner_index];
    end else if (fifo_push) begin
      fifo_word[fifo_write] <= stage_rdata1;
    end
  end

  // --------------------------------------------------------------------------
  // MAC client
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_tvalid <= 1'b0;
      mac_tlast  <= 1'b0;
      mac_tuser  <= 1'b0;
      mac_tkeep  <= '0;
    end else if (emit) begin
      mac_tvalid <= 1'b1;
      mac_tlast  <= emit_last;
      mac_tuser  <= emit_abort;
      mac_tkeep  <= (emit_last && !emit_abort && frame_odd) ? 2'b01 : 2'b11;
    end else if (mac_tready) begin
      mac_tvalid <= 1'b0;
      mac_tlast  <= 1'b0;
      mac_tuser  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      mac_tdata <= emit_data;
    end
  end

  // --------------------------------------------------------------------------
  // Slot updates
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] read_pending;
  logic [SLOTS-1:0] release_ready;
  logic [1:0]       release_index;
  logic             release_slot;
  logic             event_full;
  logic             event_free;
  logic [9:0]       free_pointer;

  // A finished slot returns its words once no read of them is in flight,
  // and leaves the table with its event.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      read_pending[i]  = (stage_enable1 && (read_slot_a == 2'(i))) || (read_valid_b && (read_slot_b == 2'(i)));
      release_ready[i] = slot_used[i] && (slot_state[i] == SLOT_FREED);
    end
    release_index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (release_ready[i]) begin
        release_index = 2'(i);
      end
    end
  end

  assign event_free   = !event_full || (event_valid && event_ready);
  assign release_slot = core_alive && (release_ready != '0) && event_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used        <= '0;
      slot_settled     <= '0;
      slot_first_valid <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i]    <= SLOT_WAITING;
        slot_event[i]    <= TXEVENT_SENT;
        precedes[i]      <= '0;
        staged_before[i] <= '0;
      end
    end else if (!core_alive) begin
      slot_used        <= '0;
      slot_settled     <= '0;
      slot_first_valid <= '0;
    end else begin
      if (release_slot) begin
        slot_used[release_index] <= 1'b0;
      end

      // Settle and order
      if (settling != '0) begin
        slot_settled[settling_index] <= 1'b1;
        for (int j = 0; j < SLOTS; j++) begin
          if (j != int'(settling_index)) begin
            precedes[j][settling_index] <= not_later[j];
            precedes[settling_index][j] <= !not_later[j];
          end
        end
      end

      // Prefetched first words
      if (read_valid_b && !read_stream_b) begin
        slot_first_valid[read_slot_b] <= 1'b1;
      end

      // Flush, drop and launch
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_used[i] && (slot_state[i] == SLOT_WAITING)) begin
          if (slot_record[i].epoch != ptp_epoch) begin
            slot_state[i] <= SLOT_FINISHED;
            slot_event[i] <= TXEVENT_FLUSHED;
          end else if (start && (winner_index == 2'(i))) begin
            slot_state[i] <= SLOT_SENDING;
          end else if (slot_settled[i] && expired[i]) begin
            slot_state[i] <= SLOT_FINISHED;
            slot_event[i] <= TXEVENT_DROPPED;
          end
        end
      end

      if (frame_done && frame_owned) begin
        slot_state[stream_slot] <= SLOT_FINISHED;
        slot_event[stream_slot] <= mac_tuser ? TXEVENT_FLUSHED : TXEVENT_SENT;
      end else if (give_up) begin
        slot_state[stream_slot] <= SLOT_FINISHED;
        slot_event[stream_slot] <= give_up_event;
      end

      // Words returned
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_used[i] && (slot_state[i] == SLOT_FINISHED) && !read_pending[i]) begin
          slot_state[i] <= SLOT_FREED;
        end
      end

      // New record, staged after every slot in use
      if (record_valid && record_ready) begin
        slot_used[tail]        <= 1'b1;
        slot_settled[tail]     <= 1'b0;
        slot_first_valid[tail] <= 1'b0;
        slot_state[tail]       <= SLOT_WAITING;
        for (int j = 0; j < SLOTS; j++) begin
          if (j != int'(tail)) begin
            staged_before[j][tail] <= 1'b1;
            staged_before[tail][j] <= 1'b0;
          end
        end
      end
    end
  end

  // The freed pointer never passes the record's start, so its wrap bit
  // follows from a comparison with the start word.
  always_ff @(posedge clk) begin
    if (record_valid && record_ready) begin
      slot_record[tail] <= record_data;
      slot_wrap[tail]   <= free_pointer[9] ^ (record_data.start_word < free_pointer[8:0]);
    end
    if (read_valid_b && !read_stream_b) begin
      slot_first_word[read_slot_b] <= stage_rdata1;
    end
  end

  // --------------------------------------------------------------------------
  // Freed pointer and events
  // --------------------------------------------------------------------------

  // Words are freed in staging order: the freed pointer stands at the start
  // of the oldest slot still holding its words, or at the end of the last
  // staged frame when none does. While the oldest slot is the frame being
  // sent, its words return as they are read, since none is read twice.
  logic [SLOTS-1:0] holding;
  logic [SLOTS-1:0] oldest;
  logic [1:0]       oldest_index;
  logic [9:0]       stage_end;
  logic [9:0]       settling_words;
  logic [9:0]       free_target;
  logic             stream_holding;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      holding[i] = slot_used[i] && (slot_state[i] != SLOT_FREED);
    end
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = holding[i];
      for (int j = 0; j < SLOTS; j++) begin
        if ((j != i) && holding[j] && staged_before[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    oldest_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (oldest[i]) begin
        oldest_index = 2'(i);
      end
    end
    if ((holding != '0) && stream_holding && (oldest_index == stream_slot)) begin
      free_target = stream_pointer;
    end else if (holding != '0) begin
      free_target = {slot_wrap[oldest_index], slot_record[oldest_index].start_word};
    end else begin
      free_target = stage_end;
    end
  end

  assign settling_words = 10'((12'(slot_record[settling_index].length) + 12'd3) >> 2);
  assign event_valid    = event_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pointer   <= '0;
      stage_end      <= '0;
      stream_holding <= 1'b0;
      event_full     <= 1'b0;
      event_data     <= '0;
    end else if (!core_alive) begin
      free_pointer   <= '0;
      stage_end      <= '0;
      stream_holding <= 1'b0;
      event_full     <= 1'b0;
    end else begin
      free_pointer <= free_target;

      if (start) begin
        stream_holding <= 1'b1;
      end else if (release_slot && (release_index == stream_slot)) begin
        stream_holding <= 1'b0;
      end
      if (settling != '0) begin
        stage_end <= {slot_wrap[settling_index], slot_record[settling_index].start_word} + settling_words;
      end
      if (release_slot) begin
        event_full <= 1'b1;
        event_data <= slot_event[release_index];
      end else if (event_valid && event_ready) begin
        event_full <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Freed pointer handshake
  // --------------------------------------------------------------------------

  // The ingress copies free_held once it sees the request toggle, and
  // returns the toggle as the acknowledge. free_held changes only between
  // an acknowledge and the next request, so the copy never takes a word in
  // change. A request left open by a reset on either side is closed by the
  // ingress, which answers any request that differs from its acknowledge.
  logic free_acknowledge_tx;
  logic free_idle;

  tsn_sync u_free_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (free_acknowledge),
    .q     (free_acknowledge_tx)
  );

  assign free_idle = free_request == free_acknowledge_tx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_held    <= '0;
      free_request <= 1'b0;
    end else if (!core_alive) begin
      free_held    <= '0;
      free_request <= 1'b0;
    end else if (free_idle && (free_held != free_pointer)) begin
      free_held    <= free_pointer;
      free_request <= !free_request;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate request
  // --------------------------------------------------------------------------

  // With no slot in use, no frame on the client, no read in flight, no
  // event waiting and the freed pointer passed across, an edge changes
  // nothing that is used later: the launch comparisons are redone for a new
  // slot before it settles. The port's gate may then shut until a record
  // arrives or the core side resets.
  assign busy = (slot_used != '0) || sending || mac_tvalid || event_full || stage_enable1 || read_valid_b ||
                !free_idle || (free_held != free_pointer);

endmodule
