// ----------------------------------------------------------------------------
// tsn_dispatch.sv
// Queue head dispatch, segment requests and table port
// ----------------------------------------------------------------------------

module tsn_dispatch
  import tsn_pkg::*;
#(
  parameter int QUEUE_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_open,

  // Time and configuration
  input  logic [63:0] core_time,
  input  logic [1:0]  time_epoch,
  input  logic [1:0]  epoch,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        cfg_tx_enable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] cfg_lead_time,

  // Launch queue
  input  logic        head_valid,
  input  launch_t     head_entry,
  output logic        head_pop,
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count,
  output logic        flush,

  // Stream table, port 0
  output logic        stream_a_enable0,
  output logic        stream_a_write0,
  output logic [7:0]  stream_a_addr0,
  output logic [31:0] stream_a_wdata0,
  input  logic [31:0] stream_a_rdata0,
  output logic        stream_b_enable0,
  output logic        stream_b_write0,
  output logic [7:0]  stream_b_addr0,
  output logic [31:0] stream_b_wdata0,
  input  logic [31:0] stream_b_rdata0,
  input  logic [7:0]  stream_a_addr1,
  input  logic        stream_a_enable1,

  // Gate lists, port 0
  output logic        gcl0_enable0,
  output logic        gcl0_write0,
  output logic [7:0]  gcl0_addr0,
  output logic [31:0] gcl0_wdata0,
  input  logic [31:0] gcl0_rdata0,
  output logic        gcl1_enable0,
  output logic        gcl1_write0,
  output logic [7:0]  gcl1_addr0,
  output logic [31:0] gcl1_wdata0,
  input  logic [31:0] gcl1_rdata0,

  // Table access from configuration
  input  logic        table_request,
  output logic        table_ready,
  input  logic        table_write,
  input  logic [3:0]  table_space,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  table_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] table_wdata,
  output logic        table_rvalid,
  output logic [31:0] table_rdata,
  output logic        init_done,

  // Segment requests
  output logic        dma_req_valid,
  input  logic        dma_req_ready,
  output logic [15:0] dma_req_descriptor,
  output logic [7:0]  dma_req_stream,
  output logic        dma_req_first,

  // Ingress
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [1:0]  seg_port_mask,
  output logic        seg_last,
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [1:0]  frame_port_mask,
  output frame_t      frame_info,
  input  logic        seg_complete,
  input  logic [1:0]  seg_complete_mask,
  input  logic [9:0]  stage_space0,
  input  logic [9:0]  stage_space1,

  output logic [31:0] flushed_count,
  output logic        pending
);

  // --------------------------------------------------------------------------
  // Initialisation
  // --------------------------------------------------------------------------

  logic [7:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= '0;
      init_done    <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------

  logic table_to_stream_a;
  logic table_to_stream_b;
  logic table_to_gcl0;
  logic table_to_gcl1;
  logic table_conflict;
  logic table_busy;
  logic table_accept;
  logic read_inflight;
  logic [3:0] read_space;

  assign table_to_stream_a = table_space == SPACE_STREAM_A;
  assign table_to_stream_b = table_space == SPACE_STREAM_B;
  assign table_to_gcl0     = table_space == SPACE_GCL0;
  assign table_to_gcl1     = table_space == SPACE_GCL1;

  // A stream write to the entry that the walker reads in this cycle waits
  // one cycle, so that the macro never writes and reads one address at once.
  assign table_conflict = table_write & (table_to_stream_a | table_to_stream_b) & stream_a_enable1 & (stream_a_addr1 == table_index[7:0]);
  assign table_busy     = read_inflight | table_rvalid;
  assign table_ready    = region_open & init_done & ~table_busy & ~table_conflict;
  assign table_accept   = table_request & table_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_inflight <= 1'b0;
      read_space    <= '0;
      table_rvalid  <= 1'b0;
    end else begin
      read_inflight <= table_accept & ~table_write;
      table_rvalid  <= read_inflight;
      if (table_accept) begin
        read_space <= table_space;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight) begin
      case (read_space)
        SPACE_STREAM_A: table_rdata <= stream_a_rdata0;
        SPACE_STREAM_B: table_rdata <= stream_b_rdata0;
        SPACE_GCL0:     table_rdata <= gcl0_rdata0;
        SPACE_GCL1:     table_rdata <= gcl1_rdata0;
        default:        table_rdata <= '0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Epoch changes
  // --------------------------------------------------------------------------

  logic [1:0] epoch_seen;
  logic       epoch_changed;

  assign epoch_changed = epoch != epoch_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_seen <= '0;
      flush      <= 1'b0;
    end else begin
      epoch_seen <= epoch;
      flush      <= epoch_changed;
    end
  end

  // --------------------------------------------------------------------------
  // Head pop
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] launch_time;
    logic [7:0]  stream;
    logic [15:0] seq_num;
    logic        replicate;
    logic [2:0]  traffic_class;
    logic [15:0] descriptor;
    logic [2:0]  segments;
  } request_t;

  request_t   slot [2][2];
  logic [1:0] slot_valid [2];
  logic [1:0] slot_fetched [2];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [1:0] fill_mask;
  logic [1:0] fill_slot;

  // Due flag
  // The flag is one cycle old. It stays true when a launch is inserted in
  // front of the head, because that launch is earlier, and a pop blocks
  // the next cycle while the new head is evaluated.
  logic [64:0] horizon;
  logic        head_due;
  logic        popped;
  logic [1:0]  target_mask;
  logic        list_room;
  logic        epoch_ok;

  assign target_mask = head_entry.replicate ? 2'b11 : (head_entry.port ? 2'b10 : 2'b01);
  assign list_room   = (~target_mask[0] | ~&slot_valid[0]) & (~target_mask[1] | ~&slot_valid[1]);
  assign epoch_ok    = (time_epoch == epoch) & ~epoch_changed & ~flush;

  // The descriptor read on port 0 of word B yields to a table access there.
  assign head_pop = head_valid & head_due & ~popped & list_room & epoch_ok & init_done & ~(table_request & table_to_stream_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon  <= '0;
      head_due <= 1'b0;
      popped   <= 1'b0;
    end else begin
      horizon  <= {1'b0, core_time} + {33'd0, cfg_lead_time};
      head_due <= head_valid & (horizon >= {1'b0, head_entry.launch_time});
      popped   <= head_pop;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port 0
  // --------------------------------------------------------------------------

  assign stream_a_enable0 = ~init_done | (table_accept & table_to_stream_a);
  assign stream_a_write0  = ~init_done | table_write;
  assign stream_a_addr0   = init_done ? table_index[7:0] : init_address;
  assign stream_a_wdata0  = init_done ? table_wdata : '0;

  assign stream_b_enable0 = ~init_done | (table_accept & table_to_stream_b) | head_pop;
  assign stream_b_write0  = ~init_done | (table_accept & table_to_stream_b & table_write);
  assign stream_b_addr0   = ~init_done ? init_address : ((table_request & table_to_stream_b) ? table_index[7:0] : head_entry.stream);
  assign stream_b_wdata0  = init_done ? table_wdata : '0;

  assign gcl0_enable0 = table_accept & table_to_gcl0;
  assign gcl0_write0  = table_write;
  assign gcl0_addr0   = table_index[7:0];
  assign gcl0_wdata0  = table_wdata;

  assign gcl1_enable0 = table_accept & table_to_gcl1;
  assign gcl1_write0  = table_write;
  assign gcl1_addr0   = table_index[7:0];
  assign gcl1_wdata0  = table_wdata;

  // --------------------------------------------------------------------------
  // Segment issue
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_FRAME,
    ISSUE_SEGMENT,
    ISSUE_REQUEST
  } issue_state_t;

  issue_state_t issue_state;

  request_t    head_request [2];
  logic [1:0]  head_ready;
  logic [1:0]  head_replicate;
  logic [1:0]  room;
  logic [1:0]  started;
  logic [1:0]  candidate;
  logic [2:0]  segments_issued [2];
  logic [3:0]  outstanding [2];
  logic        last_port;
  logic        issue_port;
  logic        issue;
  logic [1:0]  issue_mask;
  logic        issue_first;
  logic        issue_last;
  logic        can_start;
  logic [9:0]  stage_space [2];

  assign stage_space[0] = stage_space0;
  assign stage_space[1] = stage_space1;
  assign can_start      = ~epoch_changed & ~flush;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_request[p]   = slot[p][read_pointer[p]];
      head_ready[p]     = slot_valid[p][read_pointer[p]] & slot_fetched[p][read_pointer[p]];
      head_replicate[p] = head_request[p].replicate;
      room[p]           = {1'b0, stage_space[p]} >= {1'b0, outstanding[p] + 4'd1, 6'd0};
      started[p]        = segments_issued[p] != 3'd0;
    end

    // A replicated frame is the head of both lists and needs room in both.
    for (int p = 0; p < 2; p++) begin
      if (head_replicate[p]) begin
        candidate[p] = head_ready[0] & head_ready[1] & head_replicate[0] & head_replicate[1] & room[0] & room[1];
      end else begin
        candidate[p] = head_ready[p] & room[p];
      end
      candidate[p] = candidate[p] & (started[p] | can_start) & ~flush;
    end
  end

  assign issue_port  = candidate[1] & (~candidate[0] | ~last_port);
  assign issue       = (issue_state == ISSUE_IDLE) & (|candidate);
  assign issue_mask  = head_replicate[issue_port] ? 2'b11 : (issue_port ? 2'b10 : 2'b01);
  assign issue_first = ~started[issue_port];
  assign issue_last  = {1'b0, segments_issued[issue_port]} + 4'd1 >= {1'b0, head_request[issue_port].segments};

  // Handshakes
  // frame_info (first segment only) and the segment record go to the
  // ingress before the DMA request, so that the ingress always knows a
  // segment before its data arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state        <= ISSUE_IDLE;
      last_port          <= 1'b0;
      frame_valid        <= 1'b0;
      seg_valid          <= 1'b0;
      dma_req_valid      <= 1'b0;
      dma_req_descriptor <= '0;
      dma_req_stream     <= '0;
      dma_req_first      <= 1'b0;
      seg_port_mask      <= '0;
      seg_last           <= 1'b0;
      frame_port_mask    <= '0;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (issue) begin
            last_port          <= issue_port;
            dma_req_descriptor <= head_request[issue_port].descriptor;
            dma_req_stream     <= head_request[issue_port].stream;
            dma_req_first      <= issue_first;
            seg_port_mask      <= issue_mask;
            seg_last           <= issue_last;
            frame_port_mask    <= issue_mask;
            if (issue_first) begin
              frame_valid <= 1'b1;
              issue_state <= ISSUE_FRAME;
            end else begin
              seg_valid   <= 1'b1;
              issue_state <= ISSUE_SEGMENT;
            end
          end
        end

        ISSUE_FRAME: begin
          if (frame_ready) begin
            frame_valid <= 1'b0;
            seg_valid   <= 1'b1;
            issue_state <= ISSUE_SEGMENT;
          end
        end

        ISSUE_SEGMENT: begin
          if (seg_ready) begin
            seg_valid     <= 1'b0;
            dma_req_valid <= 1'b1;
            issue_state   <= ISSUE_REQUEST;
          end
        end

        ISSUE_REQUEST: begin
          if (dma_req_ready) begin
            dma_req_valid <= 1'b0;
            issue_state   <= ISSUE_IDLE;
          end
        end

        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_first) begin
      frame_info.epoch         <= epoch;
      frame_info.launch_time   <= head_request[issue_port].launch_time;
      frame_info.stream        <= head_request[issue_port].stream;
      frame_info.seq_num       <= head_request[issue_port].seq_num;
      frame_info.replicate     <= head_request[issue_port].replicate;
      frame_info.traffic_class <= head_request[issue_port].traffic_class;
    end
  end

  // --------------------------------------------------------------------------
  // Request lists
  // --------------------------------------------------------------------------

  // Segment counts
  logic [2:0] fetched_segments;

  assign fetched_segments = (stream_b_rdata0[27:25] == 3'd0) ? 3'd1 : stream_b_rdata0[27:25];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        slot_valid[p]      <= '0;
        slot_fetched[p]    <= '0;
        segments_issued[p] <= '0;
        outstanding[p]     <= '0;
      end
      read_pointer  <= '0;
      write_pointer <= '0;
      fill_mask     <= '0;
      fill_slot     <= '0;
    end else begin
      fill_mask <= target_mask & {2{head_pop}};

      for (int p = 0; p < 2; p++) begin
        // Outstanding segments
        if (issue && issue_mask[p] && !(seg_complete && seg_complete_mask[p])) begin
          outstanding[p] <= outstanding[p] + 4'd1;
        end else if (!(issue && issue_mask[p]) && seg_complete && seg_complete_mask[p] && outstanding[p] != 4'd0) begin
          outstanding[p] <= outstanding[p] - 4'd1;
        end

        // Descriptor arrives one cycle after the pop
        if (fill_mask[p]) begin
          slot_fetched[p][fill_slot[p]] <= 1'b1;
        end

        if (flush) begin
          // Discard every entry that has not started, keep the head that has
          slot_valid[p]    <= started[p] ? (2'b01 << read_pointer[p]) : 2'b00;
          write_pointer[p] <= started[p] ? ~read_pointer[p] : read_pointer[p];
        end else begin
          if (head_pop && target_mask[p]) begin
            slot_valid[p][write_pointer[p]]   <= 1'b1;
            slot_fetched[p][write_pointer[p]] <= 1'b0;
            fill_slot[p]                      <= write_pointer[p];
            write_pointer[p]                  <= ~write_pointer[p];
          end

          if (issue && issue_mask[p]) begin
            if (issue_last) begin
              slot_valid[p][read_pointer[p]] <= 1'b0;
              read_pointer[p]                <= ~read_pointer[p];
              segments_issued[p]             <= '0;
            end else begin
              segments_issued[p] <= segments_issued[p] + 3'd1;
            end
          end
        end
      end
    end
  end

  // Entry data
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (head_pop && target_mask[p]) begin
        slot[p][write_pointer[p]].launch_time   <= head_entry.launch_time;
        slot[p][write_pointer[p]].stream        <= head_entry.stream;
        slot[p][write_pointer[p]].seq_num       <= head_entry.seq_num;
        slot[p][write_pointer[p]].replicate     <= head_entry.replicate;
        slot[p][write_pointer[p]].traffic_class <= head_entry.traffic_class;
      end
      if (fill_mask[p]) begin
        slot[p][fill_slot[p]].descriptor <= stream_b_rdata0[15:0];
        slot[p][fill_slot[p]].segments   <= fetched_segments;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flushed launches
  // --------------------------------------------------------------------------

  // A replicated entry sits in both lists and is counted from list 0 only.
  logic [2:0] discarded;

  always_comb begin
    discarded = '0;
    for (int s = 0; s < 2; s++) begin
      if (slot_valid[0][s] && !(started[0] && read_pointer[0] == 1'(s))) begin
        discarded = discarded + 3'd1;
      end
      if (slot_valid[1][s] && !slot[1][s].replicate && !(started[1] && read_pointer[1] == 1'(s))) begin
        discarded = discarded + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed_count <= '0;
    end else if (flush) begin
      flushed_count <= flushed_count + 32'(queue_count) + 32'(discarded);
    end
  end

  // --------------------------------------------------------------------------
  // Wake
  // --------------------------------------------------------------------------

  logic any_outstanding;

  assign any_outstanding = (outstanding[0] != 4'd0) | (outstanding[1] != 4'd0);

  assign pending = ~init_done | table_request | table_busy | head_valid | popped | (|fill_mask)
                 | (|slot_valid[0]) | (|slot_valid[1]) | (issue_state != ISSUE_IDLE) | any_outstanding
                 | epoch_changed | flush;

endmodule
