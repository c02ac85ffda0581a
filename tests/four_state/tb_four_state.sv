// ----------------------------------------------------------------------------
// tb_four_state.sv
// Control outputs stay 0 or 1 after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_four_state;

  localparam realtime CORE_HALF = 6.0;
  localparam realtime TX_HALF   = 8.0;
  localparam realtime RX_HALF   = 7.999;
  localparam realtime RESET_NS  = 128.0;
  localparam realtime IDLE_NS   = 5_000.0;
  localparam logic [31:0] BLOCK_ID = 32'h53544E31;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_tx   = 1'b0;
  logic        clk_rx0  = 1'b0;
  logic        clk_rx1  = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_tx_n   = 1'b1;
  logic        rst_rx0_n  = 1'b1;
  logic        rst_rx1_n  = 1'b1;

  logic [63:0] s_axis_tx_tdata  = '0;
  logic [7:0]  s_axis_tx_tkeep  = '0;
  logic        s_axis_tx_tlast  = 1'b0;
  logic        s_axis_tx_tdest  = 1'b0;
  logic        s_axis_tx_tvalid = 1'b0;
  logic        s_axis_tx_tready;

  logic [63:0] m_axis_rx_tdata;
  logic [7:0]  m_axis_rx_tkeep;
  logic        m_axis_rx_tlast;
  logic        m_axis_rx_tuser;
  logic [1:0]  m_axis_rx_tid;
  logic        m_axis_rx_tvalid;

  logic        dma_req_valid;
  logic        dma_req_first;
  logic        irq;

  logic [1:0]  mac0_tx_tkeep;
  logic        mac0_tx_tvalid;
  logic        mac0_tx_tlast;
  logic        mac0_tx_tuser;
  logic [1:0]  mac1_tx_tkeep;
  logic        mac1_tx_tvalid;
  logic        mac1_tx_tlast;
  logic        mac1_tx_tuser;

  sugarberry_tsn dut (
    .clk_core (clk_core), .clk_tx (clk_tx), .clk_rx0 (clk_rx0), .clk_rx1 (clk_rx1),
    .rst_core_n (rst_core_n), .rst_tx_n (rst_tx_n), .rst_rx0_n (rst_rx0_n), .rst_rx1_n (rst_rx1_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (),
    .s_axis_tx_tdata (s_axis_tx_tdata), .s_axis_tx_tkeep (s_axis_tx_tkeep), .s_axis_tx_tlast (s_axis_tx_tlast),
    .s_axis_tx_tdest (s_axis_tx_tdest), .s_axis_tx_tvalid (s_axis_tx_tvalid), .s_axis_tx_tready (s_axis_tx_tready),
    .m_axis_rx_tdata (m_axis_rx_tdata), .m_axis_rx_tkeep (m_axis_rx_tkeep), .m_axis_rx_tlast (m_axis_rx_tlast),
    .m_axis_rx_tuser (m_axis_rx_tuser), .m_axis_rx_tid (m_axis_rx_tid), .m_axis_rx_tvalid (m_axis_rx_tvalid),
    .m_axis_rx_tready (1'b1),
    .dma_req_valid (dma_req_valid), .dma_req_ready (1'b0), .dma_req_descriptor (), .dma_req_stream (),
    .dma_req_first (dma_req_first),
    .irq (irq),
    .mac0_tx_tdata (), .mac0_tx_tkeep (mac0_tx_tkeep), .mac0_tx_tvalid (mac0_tx_tvalid), .mac0_tx_tready (1'b0),
    .mac0_tx_tlast (mac0_tx_tlast), .mac0_tx_tuser (mac0_tx_tuser),
    .mac0_rx_tdata ('0), .mac0_rx_tkeep ('0), .mac0_rx_tvalid (1'b0), .mac0_rx_tlast (1'b0), .mac0_rx_tuser (1'b0),
    .mac1_tx_tdata (), .mac1_tx_tkeep (mac1_tx_tkeep), .mac1_tx_tvalid (mac1_tx_tvalid), .mac1_tx_tready (1'b0),
    .mac1_tx_tlast (mac1_tx_tlast), .mac1_tx_tuser (mac1_tx_tuser),
    .mac1_rx_tdata ('0), .mac1_rx_tkeep ('0), .mac1_rx_tvalid (1'b0), .mac1_rx_tlast (1'b0), .mac1_rx_tuser (1'b0)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(TX_HALF)   clk_tx   = ~clk_tx;
  always #(RX_HALF)   clk_rx0  = ~clk_rx0;
  always #(RX_HALF)   clk_rx1  = ~clk_rx1;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  localparam int CORE_SIGNALS = 9;
  localparam int TX_SIGNALS   = 8;

  string   core_names [CORE_SIGNALS] = '{"s_axis_tx_tready", "m_axis_rx_tvalid", "m_axis_rx_tlast",
                                         "m_axis_rx_tuser", "m_axis_rx_tid", "m_axis_rx_tkeep",
                                         "dma_req_valid", "dma_req_first", "irq"};
  string   tx_names [TX_SIGNALS] = '{"mac0_tx_tvalid", "mac0_tx_tlast", "mac0_tx_tuser", "mac0_tx_tkeep",
                                     "mac1_tx_tvalid", "mac1_tx_tlast", "mac1_tx_tuser", "mac1_tx_tkeep"};
  int      core_unknown [CORE_SIGNALS];
  int      tx_unknown [TX_SIGNALS];
  realtime core_first [CORE_SIGNALS];
  realtime tx_first [TX_SIGNALS];
  bit      core_armed = 1'b0;
  bit      tx_armed   = 1'b0;
  int      errors;

  logic [7:0] core_values [CORE_SIGNALS];
  logic [7:0] tx_values [TX_SIGNALS];

  // Unused high bits are 0, so that only the port's own bits can be X
  task automatic check_core();
    core_values[0] = {7'd0, s_axis_tx_tready};
    core_values[1] = {7'd0, m_axis_rx_tvalid};
    core_values[2] = {7'd0, m_axis_rx_tlast};
    core_values[3] = {7'd0, m_axis_rx_tuser};
    core_values[4] = {6'd0, m_axis_rx_tid};
    core_values[5] = m_axis_rx_tkeep;
    core_values[6] = {7'd0, dma_req_valid};
    core_values[7] = {7'd0, dma_req_first};
    core_values[8] = {7'd0, irq};
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      if ($isunknown(core_values[index])) begin
        if (core_unknown[index] == 0) begin
          core_first[index] = $realtime;
        end
        core_unknown[index]++;
      end
    end
  endtask

  task automatic check_tx();
    tx_values[0] = {7'd0, mac0_tx_tvalid};
    tx_values[1] = {7'd0, mac0_tx_tlast};
    tx_values[2] = {7'd0, mac0_tx_tuser};
    tx_values[3] = {6'd0, mac0_tx_tkeep};
    tx_values[4] = {7'd0, mac1_tx_tvalid};
    tx_values[5] = {7'd0, mac1_tx_tlast};
    tx_values[6] = {7'd0, mac1_tx_tuser};
    tx_values[7] = {6'd0, mac1_tx_tkeep};
    for (int index = 0; index < TX_SIGNALS; index++) begin
      if ($isunknown(tx_values[index])) begin
        if (tx_unknown[index] == 0) begin
          tx_first[index] = $realtime;
        end
        tx_unknown[index]++;
      end
    end
  endtask

  // Sampled on both clock edges and on every change
  always @(posedge clk_core or negedge clk_core) begin
    if (core_armed) begin
      check_core();
    end
  end

  always @(s_axis_tx_tready or m_axis_rx_tvalid or m_axis_rx_tlast or m_axis_rx_tuser or m_axis_rx_tid or
           m_axis_rx_tkeep or dma_req_valid or dma_req_first or irq) begin
    if (core_armed) begin
      check_core();
    end
  end

  always @(posedge clk_tx or negedge clk_tx) begin
    if (tx_armed) begin
      check_tx();
    end
  end

  always @(mac0_tx_tvalid or mac0_tx_tlast or mac0_tx_tuser or mac0_tx_tkeep or
           mac1_tx_tvalid or mac1_tx_tlast or mac1_tx_tuser or mac1_tx_tkeep) begin
    if (tx_armed) begin
      check_tx();
    end
  end

  // --------------------------------------------------------------------------
  // Configuration packet
  // --------------------------------------------------------------------------

  logic [63:0] request [6];
  logic [63:0] response [$];

  function automatic logic [63:0] command_beat(logic [3:0] opcode, logic [3:0] space, logic [15:0] index,
                                               logic [31:0] data);
    return {opcode, space, 8'h00, index, data};
  endfunction

  // The ingress may hold tready low until it sees tvalid
  task automatic send_packet();
    realtime start = $realtime;
    request[0] = {16'h0000, 16'h0001, 32'h0180_C200};
    request[1] = {8'h01, 8'h00, 8'hB5, 8'h88, 32'h0000_0002};
    request[2] = command_beat(4'd2, 4'd0, 16'h0000, 32'h0);
    request[3] = command_beat(4'd1, 4'd0, 16'h0003, 32'h0000_00FF);
    request[4] = command_beat(4'd1, 4'd0, 16'h0001, 32'h0000_0005);
    request[5] = command_beat(4'd2, 4'd0, 16'h0001, 32'h0);
    for (int beat = 0; beat < 6; beat++) begin
      s_axis_tx_tdata  <= request[beat];
      s_axis_tx_tkeep  <= 8'hFF;
      s_axis_tx_tlast  <= (beat == 5);
      s_axis_tx_tdest  <= 1'b1;
      s_axis_tx_tvalid <= 1'b1;
      do begin
        @(posedge clk_core);
      end while (s_axis_tx_tready !== 1'b1 && $realtime - start < 20_000.0);
    end
    s_axis_tx_tvalid <= 1'b0;
    s_axis_tx_tlast  <= 1'b0;
    s_axis_tx_tdest  <= 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (m_axis_rx_tvalid === 1'b1 && m_axis_rx_tid === 2'd2) begin
      response.push_back(m_axis_rx_tdata);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    realtime start;

    // All four domains at the minimum reset length
    #(20.0);
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_rx0_n  = 1'b0;
    rst_rx1_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_rx0_n  = 1'b1;
    rst_rx1_n  = 1'b1;
    core_armed = 1'b1;
    tx_armed   = 1'b1;
    $display("Four-state: resets released at %0.1f ns", $realtime);
    #(IDLE_NS);

    // One configuration packet
    send_packet();
    start = $realtime;
    while (response.size() < 6 && $realtime - start < 20_000.0) begin
      @(posedge clk_core);
    end
    if (response.size() != 6) begin
      $display("Four-state FAIL response: %0d of 6 beats", response.size());
      errors++;
    end else if (response[2][31:0] !== BLOCK_ID || response[5][31:0] !== 32'h0000_0005) begin
      $display("Four-state FAIL response: ID 0x%08x, CONTROL 0x%08x", response[2][31:0], response[5][31:0]);
      errors++;
    end else begin
      $display("Four-state PASS response: 6 beats at %0.1f ns, ID and CONTROL read back", $realtime);
    end
    #(IDLE_NS);

    // Each domain again, alone
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    #(2_000.0);
    rst_tx_n = 1'b0;
    #(RESET_NS);
    rst_tx_n = 1'b1;
    #(2_000.0);
    rst_rx0_n = 1'b0;
    rst_rx1_n = 1'b0;
    #(RESET_NS);
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    #(IDLE_NS);

    // Verdict
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      if (core_unknown[index] == 0) begin
        $display("Four-state PASS %s", core_names[index]);
      end else begin
        $display("Four-state FAIL %s: X or Z at %0d samples, first at %0.1f ns", core_names[index],
                 core_unknown[index], core_first[index]);
        errors++;
      end
    end
    for (int index = 0; index < TX_SIGNALS; index++) begin
      if (tx_unknown[index] == 0) begin
        $display("Four-state PASS %s", tx_names[index]);
      end else begin
        $display("Four-state FAIL %s: X or Z at %0d samples, first at %0.1f ns", tx_names[index],
                 tx_unknown[index], tx_first[index]);
        errors++;
      end
    end
    $display("Four-state: %0.1f us simulated", $realtime / 1000.0);
    if (errors > 0) begin
      $error("Four-state: %0d failures", errors);
    end
    $finish;
  end

endmodule
