// ----------------------------------------------------------------------------
// sugarberry_tsn.sv
// Scheduled talker and listener engine, top level
// ----------------------------------------------------------------------------

module sugarberry_tsn
  import tsn_pkg::*;
#(
  parameter int QUEUE_DEPTH = 48
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_rx0,
  input  logic        clk_rx1,
  input  logic        rst_core_n,
  input  logic        rst_tx_n,
  input  logic        rst_rx0_n,
  input  logic        rst_rx1_n,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Host transmit stream
  input  logic [63:0] s_axis_tx_tdata,
  input  logic [7:0]  s_axis_tx_tkeep,
  input  logic        s_axis_tx_tlast,
  input  logic        s_axis_tx_tdest,
  input  logic        s_axis_tx_tvalid,
  output logic        s_axis_tx_tready,

  // Host receive stream
  output logic [63:0] m_axis_rx_tdata,
  output logic [7:0]  m_axis_rx_tkeep,
  output logic        m_axis_rx_tlast,
  output logic        m_axis_rx_tuser,
  output logic [1:0]  m_axis_rx_tid,
  output logic        m_axis_rx_tvalid,
  input  logic        m_axis_rx_tready,

  // Segment requests
  output logic        dma_req_valid,
  input  logic        dma_req_ready,
  output logic [15:0] dma_req_descriptor,
  output logic [7:0]  dma_req_stream,
  output logic        dma_req_first,

  output logic        irq,

  // MAC client, port 0
  output logic [15:0] mac0_tx_tdata,
  output logic [1:0]  mac0_tx_tkeep,
  output logic        mac0_tx_tvalid,
  input  logic        mac0_tx_tready,
  output logic        mac0_tx_tlast,
  output logic        mac0_tx_tuser,
  input  logic [15:0] mac0_rx_tdata,
  input  logic [1:0]  mac0_rx_tkeep,
  input  logic        mac0_rx_tvalid,
  input  logic        mac0_rx_tlast,
  input  logic        mac0_rx_tuser,

  // MAC client, port 1
  output logic [15:0] mac1_tx_tdata,
  output logic [1:0]  mac1_tx_tkeep,
  output logic        mac1_tx_tvalid,
  input  logic        mac1_tx_tready,
  output logic        mac1_tx_tlast,
  output logic        mac1_tx_tuser,
  input  logic [15:0] mac1_rx_tdata,
  input  logic [1:0]  mac1_rx_tkeep,
  input  logic        mac1_rx_tvalid,
  input  logic        mac1_rx_tlast,
  input  logic        mac1_rx_tuser
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Core clock gates
  // --------------------------------------------------------------------------

  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_g4;
  logic clk_a1;
  logic clk_a2;
  logic clk_a3;
  logic clk_a4;
  logic g1_open;
  logic g2_open;
  logic g3_open;
  logic g4_open;

  tsn_clock_gate u_gate_g1 (.clk(clk_core), .enable(g1_open), .test_enable(test_mode), .gated_clk(clk_g1));
  tsn_clock_gate u_gate_g2 (.clk(clk_core), .enable(g2_open), .test_enable(test_mode), .gated_clk(clk_g2));
  tsn_clock_gate u_gate_g3 (.clk(clk_core), .enable(g3_open), .test_enable(test_mode), .gated_clk(clk_g3));
  tsn_clock_gate u_gate_g4 (.clk(clk_core), .enable(g4_open), .test_enable(test_mode), .gated_clk(clk_g4));

  // Always-on branches, one beside each regional gate so that their delay
  // matches the gated branches.
  tsn_clock_gate u_gate_a1 (.clk(clk_core), .enable(1'b1), .test_enable(test_mode), .gated_clk(clk_a1));
  tsn_clock_gate u_gate_a2 (.clk(clk_core), .enable(1'b1), .test_enable(test_mode), .gated_clk(clk_a2));
  tsn_clock_gate u_gate_a3 (.clk(clk_core), .enable(1'b1), .test_enable(test_mode), .gated_clk(clk_a3));
  tsn_clock_gate u_gate_a4 (.clk(clk_core), .enable(1'b1), .test_enable(test_mode), .gated_clk(clk_a4));

  // --------------------------------------------------------------------------
  // Port clock gates
  // --------------------------------------------------------------------------

  // Each transmit and receive port sits behind a gate of its own near its
  // clock's entry, so that the whole tree below the gate stops while the
  // port is idle. Everything that must see edges while a port is idle (the
  // reset synchronisers, the PTP time and its settings, the gate-list
  // executors, the crossing FIFOs' peer chains and pointer synchronisers,
  // the receive capture stages) runs on an always-on branch beside the
  // gates, from a twin cell held open so that both branches have the same
  // delay.

  logic clk_tx_on;
  logic clk_tx0_g;
  logic clk_tx1_g;
  logic clk_rx0_on;
  logic clk_rx0_g;
  logic clk_rx1_on;
  logic clk_rx1_g;
  logic tx0_open;
  logic tx1_open;
  logic rx0_open;
  logic rx1_open;

  tsn_clock_gate u_gate_tx_on  (.clk(clk_tx),  .enable(1'b1),     .test_enable(test_mode), .gated_clk(clk_tx_on));
  tsn_clock_gate u_gate_tx0    (.clk(clk_tx),  .enable(tx0_open), .test_enable(test_mode), .gated_clk(clk_tx0_g));
  tsn_clock_gate u_gate_tx1    (.clk(clk_tx),  .enable(tx1_open), .test_enable(test_mode), .gated_clk(clk_tx1_g));
  tsn_clock_gate u_gate_rx0_on (.clk(clk_rx0), .enable(1'b1),     .test_enable(test_mode), .gated_clk(clk_rx0_on));
  tsn_clock_gate u_gate_rx0    (.clk(clk_rx0), .enable(rx0_open), .test_enable(test_mode), .gated_clk(clk_rx0_g));
  tsn_clock_gate u_gate_rx1_on (.clk(clk_rx1), .enable(1'b1),     .test_enable(test_mode), .gated_clk(clk_rx1_on));
  tsn_clock_gate u_gate_rx1    (.clk(clk_rx1), .enable(rx1_open), .test_enable(test_mode), .gated_clk(clk_rx1_g));

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic tx_rst_n;
  logic rx0_rst_n;
  logic rx1_rst_n;

  tsn_reset_sync u_reset_core (.clk(clk_a4),     .rst_in_n(rst_core_n), .rst_out_n(core_rst_n));
  tsn_reset_sync u_reset_tx   (.clk(clk_tx_on),  .rst_in_n(rst_tx_n),   .rst_out_n(tx_rst_n));
  tsn_reset_sync u_reset_rx0  (.clk(clk_rx0_on), .rst_in_n(rst_rx0_n),  .rst_out_n(rx0_rst_n));
  tsn_reset_sync u_reset_rx1  (.clk(clk_rx1_on), .rst_in_n(rst_rx1_n),  .rst_out_n(rx1_rst_n));

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic        cfg_tx_enable;
  logic        cfg_recovery_enable;
  logic [63:0] cfg_base_time;
  logic [31:0] cfg_cycle_time;
  logic [3:0]  cfg_window_shift;
  logic [31:0] cfg_lead_time;
  logic [15:0] cfg_recovery_timeout;
  logic [8:0]  enabled_count;
  logic [1:0]  epoch;

  // Time snapshot
  logic [63:0] core_time;
  logic [1:0]  time_epoch;
  logic        time_valid;

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  logic        stream_a_enable0;
  logic        stream_a_write0;
  logic [7:0]  stream_a_addr0;
  logic [31:0] stream_a_wdata0;
  logic [31:0] stream_a_rdata0;
  logic        stream_a_enable1;
  logic [7:0]  stream_a_addr1;
  logic [31:0] stream_a_rdata1;
  logic        stream_b_enable0;
  logic        stream_b_write0;
  logic [7:0]  stream_b_addr0;
  logic [31:0] stream_b_wdata0;
  logic [31:0] stream_b_rdata0;
  logic        stream_b_enable1;
  logic [7:0]  stream_b_addr1;
  logic [31:0] stream_b_rdata1;

  logic        stage0_enable0;
  logic        stage0_write0;
  logic [8:0]  stage0_addr0;
  logic [31:0] stage0_wdata0;
  logic        stage0_enable1;
  logic [8:0]  stage0_addr1;
  logic [31:0] stage0_rdata1;
  logic        stage1_enable0;
  logic        stage1_write0;
  logic [8:0]  stage1_addr0;
  logic [31:0] stage1_wdata0;
  logic        stage1_enable1;
  logic [8:0]  stage1_addr1;
  logic [31:0] stage1_rdata1;

  logic        gcl0_enable0;
  logic        gcl0_write0;
  logic [7:0]  gcl0_addr0;
  logic [31:0] gcl0_wdata0;
  logic [31:0] gcl0_rdata0;
  logic        gcl0_enable1;
  logic [7:0]  gcl0_addr1;
  logic [31:0] gcl0_rdata1;
  logic        gcl1_enable0;
  logic        gcl1_write0;
  logic [7:0]  gcl1_addr0;
  logic [31:0] gcl1_wdata0;
  logic [31:0] gcl1_rdata0;
  logic        gcl1_enable1;
  logic [7:0]  gcl1_addr1;
  logic [31:0] gcl1_rdata1;

  logic        hist_a_enable0;
  logic        hist_a_write0;
  logic [7:0]  hist_a_addr0;
  logic [31:0] hist_a_wdata0;
  logic [31:0] hist_a_rdata0;
  logic        hist_a_enable1;
  logic [7:0]  hist_a_addr1;
  logic [31:0] hist_a_rdata1;
  logic        hist_b_enable0;
  logic        hist_b_write0;
  logic [7:0]  hist_b_addr0;
  logic [31:0] hist_b_wdata0;
  logic [31:0] hist_b_rdata0;
  logic        hist_b_enable1;
  logic [7:0]  hist_b_addr1;
  logic [31:0] hist_b_rdata1;

  logic [31:0] stage0_rdata0_unused;
  logic [31:0] stage1_rdata0_unused;

  tsn_sram_256x32 u_stream0 (
    .test_mode (test_mode),
    .clk0 (clk_g1), .enable0 (stream_a_enable0), .write0 (stream_a_write0), .addr0 (stream_a_addr0),
    .wdata0 (stream_a_wdata0), .rdata0 (stream_a_rdata0),
    .clk1 (clk_g1), .enable1 (stream_a_enable1), .addr1 (stream_a_addr1), .rdata1 (stream_a_rdata1)
  );

  tsn_sram_256x32 u_stream1 (
    .test_mode (test_mode),
    .clk0 (clk_g1), .enable0 (stream_b_enable0), .write0 (stream_b_write0), .addr0 (stream_b_addr0),
    .wdata0 (stream_b_wdata0), .rdata0 (stream_b_rdata0),
    .clk1 (clk_g1), .enable1 (stream_b_enable1), .addr1 (stream_b_addr1), .rdata1 (stream_b_rdata1)
  );

  tsn_sram_512x32 u_stage0 (
    .test_mode (test_mode),
    .clk0 (clk_g2), .enable0 (stage0_enable0), .write0 (stage0_write0), .addr0 (stage0_addr0),
    .wdata0 (stage0_wdata0), .rdata0 (stage0_rdata0_unused),
    .clk1 (clk_tx0_g), .enable1 (stage0_enable1), .addr1 (stage0_addr1), .rdata1 (stage0_rdata1)
  );

  tsn_sram_512x32 u_stage1 (
    .test_mode (test_mode),
    .clk0 (clk_g2), .enable0 (stage1_enable0), .write0 (stage1_write0), .addr0 (stage1_addr0),
    .wdata0 (stage1_wdata0), .rdata0 (stage1_rdata0_unused),
    .clk1 (clk_tx1_g), .enable1 (stage1_enable1), .addr1 (stage1_addr1), .rdata1 (stage1_rdata1)
  );

  tsn_sram_256x32 u_gcl0 (
    .test_mode (test_mode),
    .clk0 (clk_g1), .enable0 (gcl0_enable0), .write0 (gcl0_write0), .addr0 (gcl0_addr0),
    .wdata0 (gcl0_wdata0), .rdata0 (gcl0_rdata0),
    .clk1 (clk_tx_on), .enable1 (gcl0_enable1), .addr1 (gcl0_addr1), .rdata1 (gcl0_rdata1)
  );

  tsn_sram_256x32 u_gcl1 (
    .test_mode (test_mode),
    .clk0 (clk_g1), .enable0 (gcl1_enable0), .write0 (gcl1_write0), .addr0 (gcl1_addr0),
    .wdata0 (gcl1_wdata0), .rdata0 (gcl1_rdata0),
    .clk1 (clk_tx_on), .enable1 (gcl1_enable1), .addr1 (gcl1_addr1), .rdata1 (gcl1_rdata1)
  );

  tsn_sram_256x32 u_hist0 (
    .test_mode (test_mode),
    .clk0 (clk_g3), .enable0 (hist_a_enable0), .write0 (hist_a_write0), .addr0 (hist_a_addr0),
    .wdata0 (hist_a_wdata0), .rdata0 (hist_a_rdata0),
    .clk1 (clk_g3), .enable1 (hist_a_enable1), .addr1 (hist_a_addr1), .rdata1 (hist_a_rdata1)
  );

  tsn_sram_256x32 u_hist1 (
    .test_mode (test_mode),
    .clk0 (clk_g3), .enable0 (hist_b_enable0), .write0 (hist_b_write0), .addr0 (hist_b_addr0),
    .wdata0 (hist_b_wdata0), .rdata0 (hist_b_rdata0),
    .clk1 (clk_g3), .enable1 (hist_b_enable1), .addr1 (hist_b_addr1), .rdata1 (hist_b_rdata1)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  // Configuration commands, core to clk_tx
  logic        txcmd_valid;
  logic        txcmd_ready;
  tx_command_t txcmd_data;
  logic        txcmd_peer_alive;
  logic        txcmd_rd_valid;
  logic        txcmd_rd_ready;
  tx_command_t txcmd_rd_data;
  logic [2:0]  txcmd_free_unused;
  logic        txcmd_rd_alive_unused;

  tsn_async_fifo #(.WIDTH($bits(tx_command_t)), .ADDR_BITS(2)) u_txcmd_fifo (
    .test_mode (test_mode),
    .wr_clk (clk_g4), .wr_sync_clk (clk_a4), .wr_rst_n (core_rst_n), .wr_valid (txcmd_valid), .wr_ready (txcmd_ready),
    .wr_data (txcmd_data), .wr_free (txcmd_free_unused), .wr_peer_alive (txcmd_peer_alive),
    .rd_clk (clk_tx_on), .rd_sync_clk (clk_tx_on), .rd_rst_n (tx_rst_n), .rd_valid (txcmd_rd_valid),
    .rd_ready (txcmd_rd_ready), .rd_data (txcmd_rd_data), .rd_peer_alive (txcmd_rd_alive_unused)
  );

  // Staged frame records, core to clk_tx
  logic       record0_valid;
  logic       record0_ready;
  tx_record_t record0_data;
  logic       record0_rd_valid;
  logic       record0_rd_ready;
  tx_record_t record0_rd_data;
  logic       record1_valid;
  logic       record1_ready;
  tx_record_t record1_data;
  logic       record1_rd_valid;
  logic       record1_rd_ready;
  tx_record_t record1_rd_data;
  logic [2:0] record0_free_unused;
  logic [2:0] record1_free_unused;
  logic       record0_alive;
  logic       record1_alive_unused;
  logic       record0_rd_alive;
  logic       record1_rd_alive;

  tsn_async_fifo #(.WIDTH($bits(tx_record_t)), .ADDR_BITS(2)) u_record_fifo0 (
    .test_mode (test_mode),
    .wr_clk (clk_g2), .wr_sync_clk (clk_a2), .wr_rst_n (core_rst_n), .wr_valid (record0_valid), .wr_ready (record0_ready),
    .wr_data (record0_data), .wr_free (record0_free_unused), .wr_peer_alive (record0_alive),
    .rd_clk (clk_tx0_g), .rd_sync_clk (clk_tx_on), .rd_rst_n (tx_rst_n), .rd_valid (record0_rd_valid),
    .rd_ready (record0_rd_ready), .rd_data (record0_rd_data), .rd_peer_alive (record0_rd_alive)
  );

  tsn_async_fifo #(.WIDTH($bits(tx_record_t)), .ADDR_BITS(2)) u_record_fifo1 (
    .test_mode (test_mode),
    .wr_clk (clk_g2), .wr_sync_clk (clk_a2), .wr_rst_n (core_rst_n), .wr_valid (record1_valid), .wr_ready (record1_ready),
    .wr_data (record1_data), .wr_free (record1_free_unused), .wr_peer_alive (record1_alive_unused),
    .rd_clk (clk_tx1_g), .rd_sync_clk (clk_tx_on), .rd_rst_n (tx_rst_n), .rd_valid (record1_rd_valid),
    .rd_ready (record1_rd_ready), .rd_data (record1_rd_data), .rd_peer_alive (record1_rd_alive)
  );

  // Transmit completion events, clk_tx to core
  logic       event0_valid;
  logic       event0_ready;
  logic [1:0] event0_data;
  logic       event0_rd_valid;
  logic       event0_rd_ready;
  logic [1:0] event0_rd_data;
  logic       event1_valid;
  logic       event1_ready;
  logic [1:0] event1_data;
  logic       event1_rd_valid;
  logic       event1_rd_ready;
  logic [1:0] event1_rd_data;
  logic [2:0] event0_free_unused;
  logic [2:0] event1_free_unused;
  logic       event0_alive_unused;
  logic       event1_alive_unused;
  logic       event0_rd_alive_unused;
  logic       event1_rd_alive_unused;

  tsn_async_fifo #(.WIDTH(2), .ADDR_BITS(2)) u_event_fifo0 (
    .test_mode (test_mode),
    .wr_clk (clk_tx0_g), .wr_sync_clk (clk_tx_on), .wr_rst_n (tx_rst_n), .wr_valid (event0_valid), .wr_ready (event0_ready),
    .wr_data (event0_data), .wr_free (event0_free_unused), .wr_peer_alive (event0_alive_unused),
    .rd_clk (clk_g2), .rd_sync_clk (clk_a2), .rd_rst_n (core_rst_n), .rd_valid (event0_rd_valid),
    .rd_ready (event0_rd_ready), .rd_data (event0_rd_data), .rd_peer_alive (event0_rd_alive_unused)
  );

  tsn_async_fifo #(.WIDTH(2), .ADDR_BITS(2)) u_event_fifo1 (
    .test_mode (test_mode),
    .wr_clk (clk_tx1_g), .wr_sync_clk (clk_tx_on), .wr_rst_n (tx_rst_n), .wr_valid (event1_valid), .wr_ready (event1_ready),
    .wr_data (event1_data), .wr_free (event1_free_unused), .wr_peer_alive (event1_alive_unused),
    .rd_clk (clk_g2), .rd_sync_clk (clk_a2), .rd_rst_n (core_rst_n), .rd_valid (event1_rd_valid),
    .rd_ready (event1_rd_ready), .rd_data (event1_rd_data), .rd_peer_alive (event1_rd_alive_unused)
  );

  // A clk_tx reset reaches the event FIFOs and the ingress's alive flag
  // through chains of their own, whose last flops can fall one core edge
  // apart. Events are taken only while the ingress's flag is set, so that
  // an event is never counted as well as the flushed record it belongs to.
  logic event0_take_valid;
  logic event0_take_ready;
  logic event1_take_valid;
  logic event1_take_ready;

  assign event0_take_valid = event0_rd_valid & record0_alive;
  assign event1_take_valid = event1_rd_valid & record0_alive;
  assign event0_rd_ready   = event0_take_ready & record0_alive;
  assign event1_rd_ready   = event1_take_ready & record0_alive;

  // Received beats, port clocks to core
  logic     rx0_wr_valid;
  logic     rx0_wr_ready;
  rx_beat_t rx0_wr_data;
  logic [4:0] rx0_wr_free;
  logic     rx0_wr_alive;
  logic     rx0_rd_valid;
  logic     rx0_rd_ready;
  rx_beat_t rx0_rd_data;
  logic     rx1_wr_valid;
  logic     rx1_wr_ready;
  rx_beat_t rx1_wr_data;
  logic [4:0] rx1_wr_free;
  logic     rx1_wr_alive;
  logic     rx1_rd_valid;
  logic     rx1_rd_ready;
  rx_beat_t rx1_rd_data;
  logic     rx0_rd_alive;
  logic     rx1_rd_alive;

  tsn_async_fifo #(.WIDTH($bits(rx_beat_t)), .ADDR_BITS(4), .WORD_GATES(1'b1)) u_rx_fifo0 (
    .test_mode (test_mode),
    .wr_clk (clk_rx0_g), .wr_sync_clk (clk_rx0_on), .wr_rst_n (rx0_rst_n), .wr_valid (rx0_wr_valid), .wr_ready (rx0_wr_ready),
    .wr_data (rx0_wr_data), .wr_free (rx0_wr_free), .wr_peer_alive (rx0_wr_alive),
    .rd_clk (clk_g3), .rd_sync_clk (clk_a3), .rd_rst_n (core_rst_n), .rd_valid (rx0_rd_valid),
    .rd_ready (rx0_rd_ready), .rd_data (rx0_rd_data), .rd_peer_alive (rx0_rd_alive)
  );

  tsn_async_fifo #(.WIDTH($bits(rx_beat_t)), .ADDR_BITS(4), .WORD_GATES(1'b1)) u_rx_fifo1 (
    .test_mode (test_mode),
    .wr_clk (clk_rx1_g), .wr_sync_clk (clk_rx1_on), .wr_rst_n (rx1_rst_n), .wr_valid (rx1_wr_valid), .wr_ready (rx1_wr_ready),
    .wr_data (rx1_wr_data), .wr_free (rx1_wr_free), .wr_peer_alive (rx1_wr_alive),
    .rd_clk (clk_g3), .rd_sync_clk (clk_a3), .rd_rst_n (core_rst_n), .rd_valid (rx1_rd_valid),
    .rd_ready (rx1_rd_ready), .rd_data (rx1_rd_data), .rd_peer_alive (rx1_rd_alive)
  );

  // --------------------------------------------------------------------------
  // Ungated core logic
  // --------------------------------------------------------------------------

  logic        sweep_request;
  logic        sweep_ack;
  logic [63:0] sweep_window_start;
  logic [24:0] sweep_offset_low;
  logic [24:0] sweep_offset_high;
  logic [63:0] sweep_cycle_start;
  logic [22:0] sweep_cycle_count;
  logic [1:0]  sweep_epoch;

  logic [63:0] ptp_time;
  logic [1:0]  ptp_epoch;

  tsn_time_sync u_time_sync (
    .clk_core (clk_a1), .rst_core_n (core_rst_n),
    .clk_tx (clk_tx_on), .rst_tx_n (tx_rst_n),
    .ptp_time (ptp_time), .ptp_epoch (ptp_epoch),
    .core_time (core_time), .time_epoch (time_epoch), .time_valid (time_valid)
  );

  // The timer's own gate takes clk_core at the G1 tap, beside u_gate_a1
  // rather than below it. Below it, the two gates in series set the
  // latest branch of the domain. clk_a1's enable is tied high, so the
  // timer's enable alone is the AND of the two.
  tsn_window_timer u_window_timer (
    .clk (clk_core), .rst_n (core_rst_n), .test_mode (test_mode),
    .core_time (core_time), .time_epoch (time_epoch), .time_valid (time_valid), .epoch (epoch),
    .cfg_tx_enable (cfg_tx_enable), .cfg_base_time (cfg_base_time), .cfg_cycle_time (cfg_cycle_time),
    .cfg_window_shift (cfg_window_shift), .cfg_lead_time (cfg_lead_time), .enabled_count (enabled_count),
    .sweep_request (sweep_request), .sweep_ack (sweep_ack),
    .sweep_window_start (sweep_window_start), .sweep_offset_low (sweep_offset_low),
    .sweep_offset_high (sweep_offset_high), .sweep_cycle_start (sweep_cycle_start),
    .sweep_cycle_count (sweep_cycle_count), .sweep_epoch (sweep_epoch)
  );

  // --------------------------------------------------------------------------
  // Schedule and queue (G1)
  // --------------------------------------------------------------------------

  logic    insert_valid;
  logic    insert_ready;
  launch_t insert_entry;
  logic    head_valid;
  launch_t head_entry;
  logic    head_pop;
  logic    queue_flush;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;

  logic        st_table_request;
  logic        st_table_ready;
  logic        st_table_write;
  logic [3:0]  st_table_space;
  logic [8:0]  st_table_index;
  logic [31:0] st_table_wdata;
  logic        st_table_rvalid;
  logic [31:0] st_table_rdata;
  logic        stream_init_done;

  logic        seg_valid;
  logic        seg_ready;
  logic [1:0]  seg_port_mask;
  logic        seg_last;
  logic        frame_valid;
  logic        frame_ready;
  logic [1:0]  frame_port_mask;
  frame_t      frame_info;
  logic        seg_complete;
  logic [1:0]  seg_complete_mask;
  logic [9:0]  stage_space0;
  logic [9:0]  stage_space1;

  logic [31:0] late_count;
  logic [31:0] flushed_count;
  logic        walker_pending;
  logic        dispatch_pending;

  tsn_walker u_walker (
    .clk (clk_g1), .rst_n (core_rst_n), .region_open (g1_open),
    .flush (queue_flush), .core_time (core_time), .cfg_lead_time (cfg_lead_time),
    .sweep_request (sweep_request), .sweep_ack (sweep_ack),
    .sweep_window_start (sweep_window_start), .sweep_offset_low (sweep_offset_low),
    .sweep_offset_high (sweep_offset_high), .sweep_cycle_start (sweep_cycle_start),
    .sweep_cycle_count (sweep_cycle_count), .sweep_epoch (sweep_epoch), .epoch (epoch),
    .stream_a_enable1 (stream_a_enable1), .stream_a_addr1 (stream_a_addr1), .stream_a_rdata1 (stream_a_rdata1),
    .stream_b_enable1 (stream_b_enable1), .stream_b_addr1 (stream_b_addr1), .stream_b_rdata1 (stream_b_rdata1),
    .insert_valid (insert_valid), .insert_ready (insert_ready), .insert_entry (insert_entry),
    .late_count (late_count), .pending (walker_pending)
  );

  tsn_launch_queue #(.DEPTH(QUEUE_DEPTH)) u_launch_queue (
    .clk (clk_g1), .rst_n (core_rst_n), .flush (queue_flush),
    .insert_valid (insert_valid), .insert_ready (insert_ready), .insert_entry (insert_entry),
    .head_valid (head_valid), .head_entry (head_entry), .head_pop (head_pop), .count (queue_count)
  );

  tsn_dispatch #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_dispatch (
    .clk (clk_g1), .rst_n (core_rst_n), .region_open (g1_open),
    .core_time (core_time), .time_epoch (time_epoch), .epoch (epoch),
    .cfg_tx_enable (cfg_tx_enable), .cfg_lead_time (cfg_lead_time),
    .head_valid (head_valid), .head_entry (head_entry), .head_pop (head_pop),
    .queue_count (queue_count), .flush (queue_flush),
    .stream_a_enable0 (stream_a_enable0), .stream_a_write0 (stream_a_write0), .stream_a_addr0 (stream_a_addr0),
    .stream_a_wdata0 (stream_a_wdata0), .stream_a_rdata0 (stream_a_rdata0),
    .stream_b_enable0 (stream_b_enable0), .stream_b_write0 (stream_b_write0), .stream_b_addr0 (stream_b_addr0),
    .stream_b_wdata0 (stream_b_wdata0), .stream_b_rdata0 (stream_b_rdata0),
    .stream_a_addr1 (stream_a_addr1), .stream_a_enable1 (stream_a_enable1),
    .gcl0_enable0 (gcl0_enable0), .gcl0_write0 (gcl0_write0), .gcl0_addr0 (gcl0_addr0),
    .gcl0_wdata0 (gcl0_wdata0), .gcl0_rdata0 (gcl0_rdata0),
    .gcl1_enable0 (gcl1_enable0), .gcl1_write0 (gcl1_write0), .gcl1_addr0 (gcl1_addr0),
    .gcl1_wdata0 (gcl1_wdata0), .gcl1_rdata0 (gcl1_rdata0),
    .table_request (st_table_request), .table_ready (st_table_ready), .table_write (st_table_write),
    .table_space (st_table_space), .table_index (st_table_index), .table_wdata (st_table_wdata),
    .table_rvalid (st_table_rvalid), .table_rdata (st_table_rdata), .init_done (stream_init_done),
    .dma_req_valid (dma_req_valid), .dma_req_ready (dma_req_ready), .dma_req_descriptor (dma_req_descriptor),
    .dma_req_stream (dma_req_stream), .dma_req_first (dma_req_first),
    .seg_valid (seg_valid), .seg_ready (seg_ready), .seg_port_mask (seg_port_mask), .seg_last (seg_last),
    .frame_valid (frame_valid), .frame_ready (frame_ready), .frame_port_mask (frame_port_mask),
    .frame_info (frame_info), .seg_complete (seg_complete), .seg_complete_mask (seg_complete_mask),
    .stage_space0 (stage_space0), .stage_space1 (stage_space1),
    .flushed_count (flushed_count), .pending (dispatch_pending)
  );

  tsn_gate_ctrl #(.SOURCES(2)) u_gate_ctrl_g1 (
    .clk (clk_a1), .rst_n (core_rst_n),
    .requests ({walker_pending, dispatch_pending}), .enable (g1_open)
  );

  // --------------------------------------------------------------------------
  // Transmit staging (G2)
  // --------------------------------------------------------------------------

  logic [9:0]  stage_free_held0;
  logic [9:0]  stage_free_held1;
  logic        stage_free_request0;
  logic        stage_free_request1;
  logic        stage_free_acknowledge0;
  logic        stage_free_acknowledge1;
  logic        cfg_beat_valid;
  logic        cfg_beat_ready;
  logic [63:0] cfg_beat_data;
  logic [7:0]  cfg_beat_keep;
  logic        cfg_beat_last;
  logic [31:0] tx_sent_count0;
  logic [31:0] tx_sent_count1;
  logic [31:0] tx_dropped_count0;
  logic [31:0] tx_dropped_count1;
  logic [31:0] tx_flushed_count;
  logic [31:0] oversize_count;
  logic [31:0] format_count;
  logic        ingress_pending;

  tsn_tx_ingress u_tx_ingress (
    .clk (clk_g2), .clk_free (clk_a2), .rst_n (core_rst_n), .region_open (g2_open), .init_done (stream_init_done),
    .tx_alive (record0_alive),
    .s_axis_tx_tdata (s_axis_tx_tdata), .s_axis_tx_tkeep (s_axis_tx_tkeep), .s_axis_tx_tlast (s_axis_tx_tlast),
    .s_axis_tx_tdest (s_axis_tx_tdest), .s_axis_tx_tvalid (s_axis_tx_tvalid), .s_axis_tx_tready (s_axis_tx_tready),
    .cfg_beat_valid (cfg_beat_valid), .cfg_beat_ready (cfg_beat_ready), .cfg_beat_data (cfg_beat_data),
    .cfg_beat_keep (cfg_beat_keep), .cfg_beat_last (cfg_beat_last),
    .seg_valid (seg_valid), .seg_ready (seg_ready), .seg_port_mask (seg_port_mask), .seg_last (seg_last),
    .frame_valid (frame_valid), .frame_ready (frame_ready), .frame_port_mask (frame_port_mask),
    .frame_info (frame_info), .seg_complete (seg_complete), .seg_complete_mask (seg_complete_mask),
    .stage_space0 (stage_space0), .stage_space1 (stage_space1),
    .stage0_enable0 (stage0_enable0), .stage0_write0 (stage0_write0), .stage0_addr0 (stage0_addr0),
    .stage0_wdata0 (stage0_wdata0),
    .stage1_enable0 (stage1_enable0), .stage1_write0 (stage1_write0), .stage1_addr0 (stage1_addr0),
    .stage1_wdata0 (stage1_wdata0),
    .stage_free_held0 (stage_free_held0), .stage_free_held1 (stage_free_held1),
    .stage_free_request0 (stage_free_request0), .stage_free_request1 (stage_free_request1),
    .stage_free_acknowledge0 (stage_free_acknowledge0), .stage_free_acknowledge1 (stage_free_acknowledge1),
    .record0_valid (record0_valid), .record0_ready (record0_ready), .record0_data (record0_data),
    .record1_valid (record1_valid), .record1_ready (record1_ready), .record1_data (record1_data),
    .event0_valid (event0_take_valid), .event0_ready (event0_take_ready), .event0_data (event0_rd_data),
    .event1_valid (event1_take_valid), .event1_ready (event1_take_ready), .event1_data (event1_rd_data),
    .tx_sent_count0 (tx_sent_count0), .tx_sent_count1 (tx_sent_count1),
    .tx_dropped_count0 (tx_dropped_count0), .tx_dropped_count1 (tx_dropped_count1),
    .tx_flushed_count (tx_flushed_count), .oversize_count (oversize_count), .format_count (format_count),
    .pending (ingress_pending)
  );

  tsn_gate_ctrl #(.SOURCES(1)) u_gate_ctrl_g2 (
    .clk (clk_a2), .rst_n (core_rst_n),
    .requests (ingress_pending), .enable (g2_open)
  );

  // --------------------------------------------------------------------------
  // Listener (G3)
  // --------------------------------------------------------------------------

  logic        hs_table_request;
  logic        hs_table_ready;
  logic        hs_table_write;
  logic [3:0]  hs_table_space;
  logic [8:0]  hs_table_index;
  logic [31:0] hs_table_wdata;
  logic        hs_table_rvalid;
  logic [31:0] hs_table_rdata;
  logic        history_init_done;

  logic        fwd0_valid;
  logic        fwd0_ready;
  logic [63:0] fwd0_data;
  logic [7:0]  fwd0_keep;
  logic        fwd0_last;
  logic        fwd0_user;
  logic        fwd1_valid;
  logic        fwd1_ready;
  logic [63:0] fwd1_data;
  logic [7:0]  fwd1_keep;
  logic        fwd1_last;
  logic        fwd1_user;
  logic        resp_valid;
  logic        resp_ready;
  logic [63:0] resp_data;
  logic [7:0]  resp_keep;
  logic        resp_last;

  logic [31:0] rx_duplicate_count;
  logic [31:0] rx_rogue_count;
  logic [31:0] rx_frame_count0;
  logic [31:0] rx_frame_count1;
  logic        recovery_pending;
  logic        egress_pending;

  tsn_seq_recovery u_seq_recovery (
    .clk (clk_g3), .rst_n (core_rst_n), .region_open (g3_open),
    .cfg_recovery_enable (cfg_recovery_enable), .cfg_recovery_timeout (cfg_recovery_timeout),
    .core_time (core_time),
    .rx0_alive (rx0_rd_alive), .rx1_alive (rx1_rd_alive),
    .rx0_valid (rx0_rd_valid), .rx0_ready (rx0_rd_ready), .rx0_data (rx0_rd_data),
    .rx1_valid (rx1_rd_valid), .rx1_ready (rx1_rd_ready), .rx1_data (rx1_rd_data),
    .hist_a_enable0 (hist_a_enable0), .hist_a_write0 (hist_a_write0), .hist_a_addr0 (hist_a_addr0),
    .hist_a_wdata0 (hist_a_wdata0), .hist_a_rdata0 (hist_a_rdata0),
    .hist_a_enable1 (hist_a_enable1), .hist_a_addr1 (hist_a_addr1), .hist_a_rdata1 (hist_a_rdata1),
    .hist_b_enable0 (hist_b_enable0), .hist_b_write0 (hist_b_write0), .hist_b_addr0 (hist_b_addr0),
    .hist_b_wdata0 (hist_b_wdata0), .hist_b_rdata0 (hist_b_rdata0),
    .hist_b_enable1 (hist_b_enable1), .hist_b_addr1 (hist_b_addr1), .hist_b_rdata1 (hist_b_rdata1),
    .table_request (hs_table_request), .table_ready (hs_table_ready), .table_write (hs_table_write),
    .table_space (hs_table_space), .table_index (hs_table_index), .table_wdata (hs_table_wdata),
    .table_rvalid (hs_table_rvalid), .table_rdata (hs_table_rdata), .init_done (history_init_done),
    .out0_valid (fwd0_valid), .out0_ready (fwd0_ready), .out0_data (fwd0_data), .out0_keep (fwd0_keep),
    .out0_last (fwd0_last), .out0_user (fwd0_user),
    .out1_valid (fwd1_valid), .out1_ready (fwd1_ready), .out1_data (fwd1_data), .out1_keep (fwd1_keep),
    .out1_last (fwd1_last), .out1_user (fwd1_user),
    .duplicate_count (rx_duplicate_count), .rogue_count (rx_rogue_count),
    .frame_count0 (rx_frame_count0), .frame_count1 (rx_frame_count1),
    .pending (recovery_pending)
  );

  tsn_rx_egress u_rx_egress (
    .clk (clk_g3), .rst_n (core_rst_n), .region_open (g3_open),
    .in0_valid (fwd0_valid), .in0_ready (fwd0_ready), .in0_data (fwd0_data), .in0_keep (fwd0_keep),
    .in0_last (fwd0_last), .in0_user (fwd0_user),
    .in1_valid (fwd1_valid), .in1_ready (fwd1_ready), .in1_data (fwd1_data), .in1_keep (fwd1_keep),
    .in1_last (fwd1_last), .in1_user (fwd1_user),
    .resp_valid (resp_valid), .resp_ready (resp_ready), .resp_data (resp_data), .resp_keep (resp_keep),
    .resp_last (resp_last),
    .m_axis_rx_tdata (m_axis_rx_tdata), .m_axis_rx_tkeep (m_axis_rx_tkeep), .m_axis_rx_tlast (m_axis_rx_tlast),
    .m_axis_rx_tuser (m_axis_rx_tuser), .m_axis_rx_tid (m_axis_rx_tid), .m_axis_rx_tvalid (m_axis_rx_tvalid),
    .m_axis_rx_tready (m_axis_rx_tready),
    .pending (egress_pending)
  );

  tsn_gate_ctrl #(.SOURCES(2)) u_gate_ctrl_g3 (
    .clk (clk_a3), .rst_n (core_rst_n),
    .requests ({recovery_pending, egress_pending}), .enable (g3_open)
  );

  // --------------------------------------------------------------------------
  // Host and configuration (G4)
  // --------------------------------------------------------------------------

  logic [15:0] rx_config_gray0;
  logic [15:0] rx_config_gray1;
  logic [15:0] rx_overflow_gray0;
  logic [15:0] rx_overflow_gray1;
  logic        gcl_bank0;
  logic        gcl_bank1;
  logic        config_pending;

  tsn_config u_config (
    .clk (clk_g4), .clk_free (clk_a4), .rst_n (core_rst_n), .region_open (g4_open),
    .cfg_beat_valid (cfg_beat_valid), .cfg_beat_ready (cfg_beat_ready), .cfg_beat_data (cfg_beat_data),
    .cfg_beat_keep (cfg_beat_keep), .cfg_beat_last (cfg_beat_last),
    .resp_valid (resp_valid), .resp_ready (resp_ready), .resp_data (resp_data), .resp_keep (resp_keep),
    .resp_last (resp_last),
    .st_table_request (st_table_request), .st_table_ready (st_table_ready), .st_table_write (st_table_write),
    .st_table_space (st_table_space), .st_table_index (st_table_index), .st_table_wdata (st_table_wdata),
    .st_table_rvalid (st_table_rvalid), .st_table_rdata (st_table_rdata),
    .hs_table_request (hs_table_request), .hs_table_ready (hs_table_ready), .hs_table_write (hs_table_write),
    .hs_table_space (hs_table_space), .hs_table_index (hs_table_index), .hs_table_wdata (hs_table_wdata),
    .hs_table_rvalid (hs_table_rvalid), .hs_table_rdata (hs_table_rdata),
    .stream_init_done (stream_init_done), .history_init_done (history_init_done),
    .cfg_tx_enable (cfg_tx_enable), .cfg_recovery_enable (cfg_recovery_enable),
    .cfg_base_time (cfg_base_time), .cfg_cycle_time (cfg_cycle_time), .cfg_window_shift (cfg_window_shift),
    .cfg_lead_time (cfg_lead_time), .cfg_recovery_timeout (cfg_recovery_timeout),
    .enabled_count (enabled_count), .epoch (epoch),
    .txcmd_valid (txcmd_valid), .txcmd_ready (txcmd_ready), .txcmd_data (txcmd_data),
    .txcmd_peer_alive (txcmd_peer_alive),
    .gcl_bank0 (gcl_bank0), .gcl_bank1 (gcl_bank1),
    .core_time (core_time),
    .late_count (late_count), .flushed_count (flushed_count),
    .tx_sent_count0 (tx_sent_count0), .tx_sent_count1 (tx_sent_count1),
    .tx_dropped_count0 (tx_dropped_count0), .tx_dropped_count1 (tx_dropped_count1),
    .tx_flushed_count (tx_flushed_count), .oversize_count (oversize_count), .format_count (format_count),
    .rx_duplicate_count (rx_duplicate_count), .rx_rogue_count (rx_rogue_count),
    .rx_frame_count0 (rx_frame_count0), .rx_frame_count1 (rx_frame_count1),
    .rx_config_gray0 (rx_config_gray0), .rx_config_gray1 (rx_config_gray1),
    .rx_overflow_gray0 (rx_overflow_gray0), .rx_overflow_gray1 (rx_overflow_gray1),
    .rx_alive0 (rx0_rd_alive), .rx_alive1 (rx1_rd_alive),
    .irq (irq), .pending (config_pending)
  );

  tsn_gate_ctrl #(.SOURCES(1)) u_gate_ctrl_g4 (
    .clk (clk_a4), .rst_n (core_rst_n),
    .requests (config_pending), .enable (g4_open)
  );

  // --------------------------------------------------------------------------
  // Transmit clock domain
  // --------------------------------------------------------------------------

  logic [63:0] tx_base_time;
  logic [31:0] tx_cycle_time;
  logic [7:0]  gcl_length0;
  logic [7:0]  gcl_length1;
  logic        gcl_swap0;
  logic        gcl_swap1;
  logic [31:0] tx_drop_limit;
  logic [7:0]  gate_states0;
  logic [7:0]  gate_states1;

  tsn_ptp_clock u_ptp_clock (
    .clk (clk_tx_on), .rst_n (tx_rst_n), .test_mode (test_mode),
    .cmd_valid (txcmd_rd_valid), .cmd_ready (txcmd_rd_ready), .cmd_data (txcmd_rd_data),
    .ptp_time (ptp_time), .ptp_epoch (ptp_epoch),
    .base_time (tx_base_time), .cycle_time (tx_cycle_time),
    .gcl_length0 (gcl_length0), .gcl_length1 (gcl_length1), .gcl_swap0 (gcl_swap0), .gcl_swap1 (gcl_swap1),
    .drop_limit (tx_drop_limit)
  );

  tsn_gcl u_gcl_port0 (
    .clk (clk_tx_on), .rst_n (tx_rst_n), .ptp_time (ptp_time),
    .base_time (tx_base_time), .cycle_time (tx_cycle_time),
    .list_length (gcl_length0), .swap_request (gcl_swap0),
    .gcl_enable1 (gcl0_enable1), .gcl_addr1 (gcl0_addr1), .gcl_rdata1 (gcl0_rdata1),
    .gate_states (gate_states0), .operating_bank (gcl_bank0)
  );

  tsn_gcl u_gcl_port1 (
    .clk (clk_tx_on), .rst_n (tx_rst_n), .ptp_time (ptp_time),
    .base_time (tx_base_time), .cycle_time (tx_cycle_time),
    .list_length (gcl_length1), .swap_request (gcl_swap1),
    .gcl_enable1 (gcl1_enable1), .gcl_addr1 (gcl1_addr1), .gcl_rdata1 (gcl1_rdata1),
    .gate_states (gate_states1), .operating_bank (gcl_bank1)
  );

  tsn_tx_port u_tx_port0 (
    .clk (clk_tx0_g), .rst_n (tx_rst_n), .core_alive (record0_rd_alive), .ptp_time (ptp_time), .ptp_epoch (ptp_epoch),
    .drop_limit (tx_drop_limit), .gate_states (gate_states0),
    .record_valid (record0_rd_valid), .record_ready (record0_rd_ready), .record_data (record0_rd_data),
    .stage_enable1 (stage0_enable1), .stage_addr1 (stage0_addr1), .stage_rdata1 (stage0_rdata1),
    .free_held (stage_free_held0), .free_request (stage_free_request0), .free_acknowledge (stage_free_acknowledge0),
    .event_valid (event0_valid), .event_ready (event0_ready), .event_data (event0_data),
    .mac_tdata (mac0_tx_tdata), .mac_tkeep (mac0_tx_tkeep), .mac_tvalid (mac0_tx_tvalid),
    .mac_tready (mac0_tx_tready), .mac_tlast (mac0_tx_tlast), .mac_tuser (mac0_tx_tuser),
    .busy (tx0_busy)
  );

  tsn_tx_port u_tx_port1 (
    .clk (clk_tx1_g), .rst_n (tx_rst_n), .core_alive (record1_rd_alive), .ptp_time (ptp_time), .ptp_epoch (ptp_epoch),
    .drop_limit (tx_drop_limit), .gate_states (gate_states1),
    .record_valid (record1_rd_valid), .record_ready (record1_rd_ready), .record_data (record1_rd_data),
    .stage_enable1 (stage1_enable1), .stage_addr1 (stage1_addr1), .stage_rdata1 (stage1_rdata1),
    .free_held (stage_free_held1), .free_request (stage_free_request1), .free_acknowledge (stage_free_acknowledge1),
    .event_valid (event1_valid), .event_ready (event1_ready), .event_data (event1_data),
    .mac_tdata (mac1_tx_tdata), .mac_tkeep (mac1_tx_tkeep), .mac_tvalid (mac1_tx_tvalid),
    .mac_tready (mac1_tx_tready), .mac_tlast (mac1_tx_tlast), .mac_tuser (mac1_tx_tuser),
    .busy (tx1_busy)
  );

  // Transmit gate enables
  // A port's gate opens in the cycle after a record becomes visible on its
  // FIFO's always-on read side, so that the port pops it on the same edge
  // as without the gate. The registered term keeps the gate open while the
  // port holds state that must advance, for one edge after it has none,
  // and while the core side is in reset, so that the port clears its slots
  // and freed pointer as the core does. Only the FIFO's not-empty flag acts
  // in the same cycle. It moves only on an edge of the always-on branch,
  // and where a core reset clears it the registered term, loaded from it
  // on the edge before, still holds the gate open, so the enable never
  // rises between edges. A reset of clk_tx sets the registered term, so
  // that the ports see edges while their reset is asserted and are reset
  // whatever state they started in.
  logic tx0_busy;
  logic tx1_busy;
  logic tx0_hold;
  logic tx1_hold;

  always_ff @(posedge clk_tx_on or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx0_hold <= 1'b1;
      tx1_hold <= 1'b1;
    end else begin
      tx0_hold <= tx0_busy | record0_rd_valid | ~record0_rd_alive;
      tx1_hold <= tx1_busy | record1_rd_valid | ~record1_rd_alive;
    end
  end

  assign tx0_open = tx0_hold | record0_rd_valid;
  assign tx1_open = tx1_hold | record1_rd_valid;

  // --------------------------------------------------------------------------
  // Receive clock domains
  // --------------------------------------------------------------------------

  // The MAC words pass an always-on capture stage. Its valid opens the
  // port's gate for the next edge, which takes the word, so no word of a
  // frame reaching an idle port is lost. The registered term keeps the gate
  // open while the port has beats queued or a frame in progress, and is set
  // by the port's reset as on clk_tx.
  logic [15:0] cap0_tdata;
  logic [1:0]  cap0_tkeep;
  logic        cap0_tvalid;
  logic        cap0_tlast;
  logic        cap0_tuser;
  logic [15:0] cap1_tdata;
  logic [1:0]  cap1_tkeep;
  logic        cap1_tvalid;
  logic        cap1_tlast;
  logic        cap1_tuser;
  logic        rx0_busy;
  logic        rx1_busy;
  logic        rx0_hold;
  logic        rx1_hold;

  tsn_rx_capture u_rx_capture0 (
    .clk (clk_rx0_on), .rst_n (rx0_rst_n),
    .mac_tdata (mac0_rx_tdata), .mac_tkeep (mac0_rx_tkeep), .mac_tvalid (mac0_rx_tvalid),
    .mac_tlast (mac0_rx_tlast), .mac_tuser (mac0_rx_tuser),
    .cap_tdata (cap0_tdata), .cap_tkeep (cap0_tkeep), .cap_tvalid (cap0_tvalid),
    .cap_tlast (cap0_tlast), .cap_tuser (cap0_tuser)
  );

  tsn_rx_capture u_rx_capture1 (
    .clk (clk_rx1_on), .rst_n (rx1_rst_n),
    .mac_tdata (mac1_rx_tdata), .mac_tkeep (mac1_rx_tkeep), .mac_tvalid (mac1_rx_tvalid),
    .mac_tlast (mac1_rx_tlast), .mac_tuser (mac1_rx_tuser),
    .cap_tdata (cap1_tdata), .cap_tkeep (cap1_tkeep), .cap_tvalid (cap1_tvalid),
    .cap_tlast (cap1_tlast), .cap_tuser (cap1_tuser)
  );

  always_ff @(posedge clk_rx0_on or negedge rx0_rst_n) begin
    if (!rx0_rst_n) begin
      rx0_hold <= 1'b1;
    end else begin
      rx0_hold <= rx0_busy | cap0_tvalid;
    end
  end

  always_ff @(posedge clk_rx1_on or negedge rx1_rst_n) begin
    if (!rx1_rst_n) begin
      rx1_hold <= 1'b1;
    end else begin
      rx1_hold <= rx1_busy | cap1_tvalid;
    end
  end

  assign rx0_open = rx0_hold | cap0_tvalid;
  assign rx1_open = rx1_hold | cap1_tvalid;

  tsn_rx_port u_rx_port0 (
    .clk (clk_rx0_g), .rst_n (rx0_rst_n),
    .mac_tdata (cap0_tdata), .mac_tkeep (cap0_tkeep), .mac_tvalid (cap0_tvalid),
    .mac_tlast (cap0_tlast), .mac_tuser (cap0_tuser),
    .fifo_valid (rx0_wr_valid), .fifo_ready (rx0_wr_ready), .fifo_data (rx0_wr_data),
    .fifo_free (rx0_wr_free), .fifo_alive (rx0_wr_alive),
    .config_drop_gray (rx_config_gray0), .overflow_gray (rx_overflow_gray0),
    .busy (rx0_busy)
  );

  tsn_rx_port u_rx_port1 (
    .clk (clk_rx1_g), .rst_n (rx1_rst_n),
    .mac_tdata (cap1_tdata), .mac_tkeep (cap1_tkeep), .mac_tvalid (cap1_tvalid),
    .mac_tlast (cap1_tlast), .mac_tuser (cap1_tuser),
    .fifo_valid (rx1_wr_valid), .fifo_ready (rx1_wr_ready), .fifo_data (rx1_wr_data),
    .fifo_free (rx1_wr_free), .fifo_alive (rx1_wr_alive),
    .config_drop_gray (rx_config_gray1), .overflow_gray (rx_overflow_gray1),
    .busy (rx1_busy)
  );

endmodule
