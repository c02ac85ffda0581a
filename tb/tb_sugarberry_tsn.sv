// ----------------------------------------------------------------------------
// tb_sugarberry_tsn.sv
// Self-checking top-level testbench of Sugarberry-TSN
// ----------------------------------------------------------------------------

module tb_sugarberry_tsn;
  import tsn_model::*;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------

  string        test_name = "workload";
  int           seed      = 1;
  real          core_period = 12.0;
  real          tx_period   = 16.0;
  real          rx_period[2];
  random_source random;

  int           error_count;
  int           check_count;
  realtime      watchdog_ns = 400_000.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_tx   = 1'b0;
  logic        clk_rx0  = 1'b0;
  logic        clk_rx1  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_tx_n   = 1'b0;
  logic        rst_rx0_n  = 1'b0;
  logic        rst_rx1_n  = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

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
  logic        m_axis_rx_tready = 1'b0;

  logic        dma_req_valid;
  logic        dma_req_ready = 1'b0;
  logic [15:0] dma_req_descriptor;
  logic [7:0]  dma_req_stream;
  logic        dma_req_first;
  logic        irq;

  logic [15:0] mac0_tx_tdata;
  logic [1:0]  mac0_tx_tkeep;
  logic        mac0_tx_tvalid;
  logic        mac0_tx_tready = 1'b0;
  logic        mac0_tx_tlast;
  logic        mac0_tx_tuser;
  logic [15:0] mac1_tx_tdata;
  logic [1:0]  mac1_tx_tkeep;
  logic        mac1_tx_tvalid;
  logic        mac1_tx_tready = 1'b0;
  logic        mac1_tx_tlast;
  logic        mac1_tx_tuser;

  logic [15:0] mac0_rx_tdata  = '0;
  logic [1:0]  mac0_rx_tkeep  = '0;
  logic        mac0_rx_tvalid = 1'b0;
  logic        mac0_rx_tlast  = 1'b0;
  logic        mac0_rx_tuser  = 1'b0;
  logic [15:0] mac1_rx_tdata  = '0;
  logic [1:0]  mac1_rx_tkeep  = '0;
  logic        mac1_rx_tvalid = 1'b0;
  logic        mac1_rx_tlast  = 1'b0;
  logic        mac1_rx_tuser  = 1'b0;

  sugarberry_tsn dut (
    .clk_core (clk_core), .clk_tx (clk_tx), .clk_rx0 (clk_rx0), .clk_rx1 (clk_rx1),
    .rst_core_n (rst_core_n), .rst_tx_n (rst_tx_n), .rst_rx0_n (rst_rx0_n), .rst_rx1_n (rst_rx1_n),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .s_axis_tx_tdata (s_axis_tx_tdata), .s_axis_tx_tkeep (s_axis_tx_tkeep), .s_axis_tx_tlast (s_axis_tx_tlast),
    .s_axis_tx_tdest (s_axis_tx_tdest), .s_axis_tx_tvalid (s_axis_tx_tvalid), .s_axis_tx_tready (s_axis_tx_tready),
    .m_axis_rx_tdata (m_axis_rx_tdata), .m_axis_rx_tkeep (m_axis_rx_tkeep), .m_axis_rx_tlast (m_axis_rx_tlast),
    .m_axis_rx_tuser (m_axis_rx_tuser), .m_axis_rx_tid (m_axis_rx_tid), .m_axis_rx_tvalid (m_axis_rx_tvalid),
    .m_axis_rx_tready (m_axis_rx_tready),
    .dma_req_valid (dma_req_valid), .dma_req_ready (dma_req_ready), .dma_req_descriptor (dma_req_descriptor),
    .dma_req_stream (dma_req_stream), .dma_req_first (dma_req_first),
    .irq (irq),
    .mac0_tx_tdata (mac0_tx_tdata), .mac0_tx_tkeep (mac0_tx_tkeep), .mac0_tx_tvalid (mac0_tx_tvalid),
    .mac0_tx_tready (mac0_tx_tready), .mac0_tx_tlast (mac0_tx_tlast), .mac0_tx_tuser (mac0_tx_tuser),
    .mac0_rx_tdata (mac0_rx_tdata), .mac0_rx_tkeep (mac0_rx_tkeep), .mac0_rx_tvalid (mac0_rx_tvalid),
    .mac0_rx_tlast (mac0_rx_tlast), .mac0_rx_tuser (mac0_rx_tuser),
    .mac1_tx_tdata (mac1_tx_tdata), .mac1_tx_tkeep (mac1_tx_tkeep), .mac1_tx_tvalid (mac1_tx_tvalid),
    .mac1_tx_tready (mac1_tx_tready), .mac1_tx_tlast (mac1_tx_tlast), .mac1_tx_tuser (mac1_tx_tuser),
    .mac1_rx_tdata (mac1_rx_tdata), .mac1_rx_tkeep (mac1_rx_tkeep), .mac1_rx_tvalid (mac1_rx_tvalid),
    .mac1_rx_tlast (mac1_rx_tlast), .mac1_rx_tuser (mac1_rx_tuser)
  );

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    check_count++;
    if (seen != expected) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
  endfunction

  function automatic void expect_true(string what, bit condition);
    check_count++;
    if (!condition) fail(what);
  endfunction

  function automatic string show_bytes(bytes_t data, int from, int count);
    string text = "";
    for (int i = from; i < from + count && i < data.size(); i++) text = {text, $sformatf("%02x ", data[i])};
    return text;
  endfunction

  // First difference of two byte strings, or -1
  function automatic int first_difference(bytes_t seen, bytes_t expected);
    for (int i = 0; i < seen.size() && i < expected.size(); i++) if (seen[i] != expected[i]) return i;
    if (seen.size() != expected.size()) return (seen.size() < expected.size()) ? seen.size() : expected.size();
    return -1;
  endfunction

  task automatic finish_run();
    if (error_count > 0 || check_count == 0) begin
      $display("%0d checks, %0d errors", check_count, error_count);
      $display("BENCH FAIL %s", test_name);
    end else begin
      $display("%0d checks, %0d errors", check_count, error_count);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  longint core_cycle;
  longint tx_edge;
  longint rx_edge[2];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rx_period[0] = 15.998;
    rx_period[1] = 15.998;
    if ($test$plusargs("slow_rx1")) rx_period[1] = 16.0016;
    random = new(seed);
  end

  initial begin
    #(0.5 + (seed % 7) * 0.9);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(1.3 + (seed % 5) * 1.7);
    forever #(tx_period / 2.0) clk_tx = ~clk_tx;
  end

  initial begin
    #(2.1 + (seed % 3) * 2.3);
    forever #(rx_period[0] / 2.0) clk_rx0 = ~clk_rx0;
  end

  initial begin
    #(0.7 + (seed % 11) * 0.6);
    forever #(rx_period[1] / 2.0) clk_rx1 = ~clk_rx1;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_rx0) rx_edge[0] <= rx_edge[0] + 1;
  always @(posedge clk_rx1) rx_edge[1] <= rx_edge[1] + 1;

  // The resets run holds every reset sweep, the gates run long idle gaps,
  // the further run a MAC client stopped for six cycles and the queue run
  // eight long-lead schedules after its own, so they need longer limits
  initial begin
    if ($test$plusargs("test=gates")) watchdog_ns = 800_000.0;
    if ($test$plusargs("test=further")) watchdog_ns = 600_000.0;
    if ($test$plusargs("test=queue")) watchdog_ns = 3_500_000.0;
    if ($test$plusargs("test=resets")) watchdog_ns = 900_000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ns(realtime duration);
    #(duration);
    @(posedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // PTP time as the bench tracks it
  // --------------------------------------------------------------------------

  // The time after clk_tx clock_edge e of an epoch is origin plus what RATE
  // gains in (e - edge0 - delta) cycles, where delta is the unknown delay of
  // the design's counter in edges. Every launch narrows the interval [lo, hi]
  // of delta that the observations allow.
  class time_base;
    int lo;
    int hi;
  endclass

  class time_epoch;
    time_base    base;
    longint      edge0;
    longint      origin;
    logic [31:0] rate;
    longint      change_edge;
  endclass

  time_epoch epochs[$];
  int        current_epoch;
  longint    tx_release_edge;
  bit        tx_in_reset = 1'b1;
  longint    last_edge_index;
  realtime   last_edge_time;

  function automatic longint reach_edge(int epoch, longint t);
    return epochs[epoch].edge0 + ptp_cycles_to(t - epochs[epoch].origin, epochs[epoch].rate);
  endfunction

  function automatic longint ptp_at(int epoch, longint clock_edge, int delta);
    return epochs[epoch].origin + ptp_elapsed(clock_edge - epochs[epoch].edge0 - delta, epochs[epoch].rate);
  endfunction

  function automatic longint ptp_now();
    return ptp_at(current_epoch, tx_edge, epochs[current_epoch].base.lo);
  endfunction

  function automatic void new_epoch(time_base base, longint edge0, longint origin, logic [31:0] rate);
    time_epoch epoch = new;
    epoch.base        = base;
    epoch.edge0       = edge0;
    epoch.origin      = origin;
    epoch.rate        = rate;
    epoch.change_edge = tx_edge;
    epochs.push_back(epoch);
    current_epoch = epochs.size() - 1;
  endfunction

  // Time restarts at 0 when rst_tx_n is released
  // It counts at the reset RATE until the register is sent again, so this
  // epoch is exact only while RATE keeps its reset value.
  always @(posedge clk_tx) begin
    tx_edge <= tx_edge + 1;
    last_edge_index = tx_edge;
    last_edge_time  = $realtime;
    if (!rst_tx_n) begin
      tx_in_reset <= 1'b1;
    end else if (tx_in_reset) begin
      automatic time_base base = new;
      tx_in_reset     <= 1'b0;
      tx_release_edge = tx_edge;
      base.lo = 0;
      base.hi = 4;
      new_epoch(base, tx_edge, 0, RATE_RESET);
    end
  end

  task automatic wait_ptp(longint t);
    while (ptp_now() < t) @(posedge clk_tx);
  endtask

  function automatic realtime edge_time(longint clock_edge);
    return last_edge_time + (clock_edge - last_edge_index) * tx_period;
  endfunction

  // --------------------------------------------------------------------------
  // Reset monitors
  // --------------------------------------------------------------------------

  int     core_reset_edges;
  int     tx_reset_edges;
  longint core_release_cycle = -1;
  bit     core_ready;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_ready       <= 1'b0;
      if (core_reset_edges >= 1) begin
        if (s_axis_tx_tready !== 1'b0) fail("s_axis_tx_tready is not low during the core reset");
        if (m_axis_rx_tvalid !== 1'b0) fail("m_axis_rx_tvalid is not low during the core reset");
        if (dma_req_valid !== 1'b0) fail("dma_req_valid is not low during the core reset");
      end
    end else begin
      if (core_reset_edges > 0) core_release_cycle <= core_cycle;
      core_reset_edges <= 0;
      if (core_release_cycle >= 0 && core_cycle - core_release_cycle < 240 && s_axis_tx_tready !== 1'b0)
        fail($sformatf("s_axis_tx_tready rose %0d cycles after the core reset, before initialisation",
                       core_cycle - core_release_cycle));
      if (s_axis_tx_tready === 1'b1) core_ready <= 1'b1;
    end
  end

  always @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      tx_reset_edges <= tx_reset_edges + 1;
      if (tx_reset_edges >= 1 && (mac0_tx_tvalid !== 1'b0 || mac1_tx_tvalid !== 1'b0))
        fail("macN_tx_tvalid is not low during the clk_tx reset");
    end else begin
      tx_reset_edges <= 0;
    end
  end

  // Outputs must be known once their domain has left reset
  always @(posedge clk_core) begin
    if (rst_core_n && core_ready) begin
      if ($isunknown({s_axis_tx_tready, m_axis_rx_tvalid, dma_req_valid, irq}))
        fail("a core control output is unknown");
      if (m_axis_rx_tvalid && $isunknown({m_axis_rx_tlast, m_axis_rx_tid, m_axis_rx_tkeep}))
        fail("m_axis_rx control bits are unknown with tvalid");
    end
  end

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------

  class config_packet;
    logic [63:0] beats[$];
    logic [7:0]  keeps[$];
    int          tag;
    bit          expect_response;
    int          opcode[$];
    int          space[$];
    int          index[$];
    int          expect_status[$];
    bit          check_data[$];
    logic [31:0] expect_data[$];
    logic [31:0] expect_mask[$];
    logic [31:0] read_data[$];
    bit          done;
    realtime     accepted_time;
    longint      accepted_edge;
  endclass

  config_packet config_queue[$];
  config_packet awaiting[$];
  int           next_tag = 16'h100;

  logic [31:0]   register_shadow[64];
  bit            register_known[64];
  logic [31:0]   gcl_shadow[2][256];
  bit            gcl_known[2][256];
  schedule_model schedule;
  gate_model     gate0;
  gate_model     gate1;

  // Handles are kept in scalars: the simulator loses writes to arrays of
  // class handles and of byte queues made inside tasks.
  function automatic gate_model gates(int port);
    return (port == 0) ? gate0 : gate1;
  endfunction
  recovery_model recovery;

  function automatic void reset_shadow();
    foreach (register_shadow[i]) register_known[i] = reset_value(i, register_shadow[i]);
    register_known[REG_IRQ_STATUS] = 0;
    register_known[REG_GCL_CONTROL] = 0;
    for (int index = REG_LATE_LAUNCHES; index <= REG_RX_FRAMES_1; index++) register_known[index] = 0;
    schedule = new;
  endfunction

  function automatic config_packet new_packet();
    config_packet packet = new;
    packet.tag = next_tag;
    next_tag = (next_tag + 1) & 16'hFFFF;
    packet.expect_response = 1;
    packet.beats.push_back(header_beat0(16'(packet.tag)));
    packet.keeps.push_back(8'hFF);
    packet.beats.push_back(header_beat1(16'h88B5, 16'(packet.tag)));
    packet.keeps.push_back(8'hFF);
    return packet;
  endfunction

  function automatic void add_command(config_packet packet, int opcode, int space, int index, logic [31:0] data,
                                      int status, bit check, logic [31:0] expected, logic [31:0] mask);
    packet.beats.push_back(command_beat(opcode, space, index, data));
    packet.keeps.push_back(8'hFF);
    packet.opcode.push_back(opcode);
    packet.space.push_back(space);
    packet.index.push_back(index);
    packet.expect_status.push_back(status);
    packet.check_data.push_back(check);
    packet.expect_data.push_back(expected);
    packet.expect_mask.push_back(mask);
  endfunction

  // Register and table writes keep the shadow that later reads are compared with
  function automatic void cfg_write(config_packet packet, int space, int index, logic [31:0] data);
    int status = STATUS_DONE;
    if (space == SPACE_REGISTERS && index >= 0 && index < 64 && register_known[index]) begin
      if (index inside {REG_CONTROL, REG_IRQ_ENABLE, REG_BASE_TIME_LO, REG_BASE_TIME_HI, REG_CYCLE_TIME,
                        REG_WINDOW_SHIFT, REG_LEAD_TIME, REG_DROP_LIMIT, REG_TIME_LO, REG_TIME_HI, REG_RATE,
                        REG_RECOVERY_TIMEOUT})
        register_shadow[index] = data & defined_bits(index);
    end
    if (space == SPACE_STREAM_A) schedule.word_a[index] = data;
    if (space == SPACE_STREAM_B) schedule.word_b[index] = data;
    if (space == SPACE_GCL0 || space == SPACE_GCL1) begin
      gcl_shadow[space - SPACE_GCL0][index] = data;
      gcl_known[space - SPACE_GCL0][index]  = 1;
    end
    add_command(packet, OP_WRITE, space, index, data, status, 0, '0, '0);
  endfunction

  function automatic void cfg_read(config_packet packet, int space, int index);
    bit          check = 0;
    logic [31:0] expected = '0;
    logic [31:0] mask = '1;
    if (space == SPACE_REGISTERS && index >= 0 && index < 64 && register_known[index]) begin
      check    = 1;
      expected = register_shadow[index];
      mask     = defined_bits(index);
    end
    if (space == SPACE_REGISTERS && index == REG_ENABLED_STREAMS) begin
      check    = 1;
      expected = schedule.enabled_count();
    end
    if (space == SPACE_STREAM_A) begin
      check    = 1;
      expected = schedule.word_a[index];
    end
    if (space == SPACE_STREAM_B) begin
      check    = 1;
      expected = schedule.word_b[index];
    end
    if ((space == SPACE_GCL0 || space == SPACE_GCL1) && gcl_known[space - SPACE_GCL0][index]) begin
      check    = 1;
      expected = gcl_shadow[space - SPACE_GCL0][index];
    end
    add_command(packet, OP_READ, space, index, '0, STATUS_DONE, check, expected, mask);
  endfunction

  function automatic void cfg_read_expect(config_packet packet, int space, int index, logic [31:0] expected,
                                          logic [31:0] mask);
    add_command(packet, OP_READ, space, index, '0, STATUS_DONE, 1, expected, mask);
  endfunction

  task automatic config_send(config_packet packet);
    config_queue.push_back(packet);
  endtask

  task automatic config_wait(config_packet packet);
    realtime start = $realtime;
    while (!packet.done) begin
      @(posedge clk_core);
      if ($realtime - start > 60_000.0) begin
        fail($sformatf("no response to configuration packet tag 0x%04x", packet.tag));
        return;
      end
    end
  endtask

  task automatic config_run(config_packet packet);
    config_send(packet);
    config_wait(packet);
  endtask

  task automatic write_register(int index, logic [31:0] value);
    config_packet packet = new_packet();
    cfg_write(packet, SPACE_REGISTERS, index, value);
    config_run(packet);
  endtask

  task automatic read_register(int index, output logic [31:0] value);
    config_packet packet = new_packet();
    add_command(packet, OP_READ, SPACE_REGISTERS, index, '0, STATUS_DONE, 0, '0, '0);
    config_run(packet);
    value = packet.read_data.size() > 0 ? packet.read_data[0] : '0;
  endtask

  // Response on tid 2: beats 0 and 1 of the request, then one beat per command
  function automatic void take_response(bytes_t data, bit tuser);
    config_packet packet;
    int beats = data.size() / 8;
    logic [63:0] beat[$];
    if (data.size() % 8 != 0) fail($sformatf("configuration response of %0d bytes is not whole beats", data.size()));
    for (int b = 0; b < beats; b++) begin
      logic [63:0] value;
      for (int i = 0; i < 8; i++) value[8*i +: 8] = data[8*b + i];
      beat.push_back(value);
    end
    if (awaiting.size() == 0) begin
      fail($sformatf("configuration response with no packet outstanding (%0d beats)", beats));
      return;
    end
    packet = awaiting.pop_front();
    check_count++;
    if (tuser) fail($sformatf("configuration response tag 0x%04x ends with tuser", packet.tag));
    if (beats != packet.opcode.size() + 2) begin
      fail($sformatf("response to tag 0x%04x has %0d beats, expected %0d", packet.tag, beats, packet.opcode.size() + 2));
      packet.done = 1;
      return;
    end
    if (beat[0] !== packet.beats[0] || beat[1] !== packet.beats[1])
      fail($sformatf("response to tag 0x%04x does not repeat the request header (%016x %016x)", packet.tag, beat[0], beat[1]));
    for (int c = 0; c < packet.opcode.size(); c++) begin
      logic [63:0] value = beat[c + 2];
      int status = int'(value[55:52]);
      if (value[63:60] != 4'(packet.opcode[c]) || value[59:56] != 4'(packet.space[c]) || value[47:32] != 16'(packet.index[c]))
        fail($sformatf("response beat %0d of tag 0x%04x is %016x, not for opcode %0d space %0d index 0x%0x",
                       c, packet.tag, value, packet.opcode[c], packet.space[c], packet.index[c]));
      if (status != packet.expect_status[c])
        fail($sformatf("command %0d of tag 0x%04x (opcode %0d space %0d index 0x%0x) has status %0d, expected %0d",
                       c, packet.tag, packet.opcode[c], packet.space[c], packet.index[c], status, packet.expect_status[c]));
      if (packet.opcode[c] == OP_WRITE && value[31:0] != 0)
        fail($sformatf("write response of tag 0x%04x carries data %08x", packet.tag, value[31:0]));
      if (packet.check_data[c] && ((value[31:0] ^ packet.expect_data[c]) & packet.expect_mask[c]) != 0)
        fail($sformatf("read of space %0d index 0x%0x gives %08x, expected %08x (mask %08x)",
                       packet.space[c], packet.index[c], value[31:0], packet.expect_data[c], packet.expect_mask[c]));
      packet.read_data.push_back(value[31:0]);
    end
    packet.done = 1;
  endfunction

  // --------------------------------------------------------------------------
  // DMA: segment requests and the host transmit stream
  // --------------------------------------------------------------------------

  typedef struct {
    logic [15:0] descriptor;
    int          stream;
    bit          first;
    longint      ready_cycle;
  } request_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    bit          last;
    bit          dest;
    int          stream;
  } host_beat_t;

  request_t   requests[$];
  host_beat_t segment_beats[$];
  host_beat_t packet_beats[$];
  bit         beat_loaded;
  host_beat_t beat_now;

  // Frame progress per stream
  logic [15:0] progress_descriptor[256];
  int          progress_offset[256];
  int          progress_requests[256];
  int          progress_segments[256];
  int          progress_length[256];
  bit          progress_open[256];

  int          dma_latency_min = 8;
  int          dma_latency_max = 30;
  int          dma_ready_percent = 100;
  int          dma_stall_stream = -1;
  bit          dma_stalled;
  bit          config_mid_segment;
  bit          check_descriptors = 1;
  int          request_count;
  longint      host_tx_beats;
  longint      host_tx_valid_cycles;
  bit          measure_tx;
  int          requests_per_stream[256];
  realtime     first_request_time[256];

  // Last beat of a stream's frame held back until a set time
  realtime     last_beat_release[256];
  realtime     last_beat_taken[256];

  // Next frame of one stream ended by tlast after dma_short_length bytes
  int          dma_short_stream = -1;
  int          dma_short_length;

  // Longest run of core cycles in which a host beat waited for tready
  int          host_wait;
  int          host_wait_longest;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      requests.delete();
      segment_beats.delete();
      packet_beats.delete();
      beat_loaded      <= 1'b0;
      s_axis_tx_tvalid <= 1'b0;
      dma_req_ready    <= 1'b0;
      foreach (progress_open[i]) progress_open[i] = 0;
    end else begin

      // Segment requests
      if (dma_req_valid === 1'b1 && dma_req_ready) begin
        automatic request_t request;
        automatic int stream = int'(dma_req_stream);
        request.descriptor  = dma_req_descriptor;
        request.stream      = stream;
        request.first       = dma_req_first;
        request.ready_cycle = core_cycle + random.range(dma_latency_min, dma_latency_max);
        request_count++;
        requests_per_stream[stream]++;
        if (check_descriptors && dma_req_descriptor != schedule.word_b[stream][15:0])
          fail($sformatf("request for stream %0d names descriptor %04x, its word B holds %04x",
                         stream, dma_req_descriptor, schedule.word_b[stream][15:0]));
        if (dma_req_first) begin
          first_request_time[stream] = $realtime;
          if (progress_open[stream] && progress_requests[stream] != progress_segments[stream])
            fail($sformatf("stream %0d: new frame after %0d of %0d requests of the previous one",
                           stream, progress_requests[stream], progress_segments[stream]));
          progress_open[stream]       = 1;
          progress_descriptor[stream] = dma_req_descriptor;
          progress_requests[stream]   = 1;
          progress_offset[stream]     = 0;
          progress_segments[stream]   = (schedule.word_b[stream][27:25] == 0) ? 1 : int'(schedule.word_b[stream][27:25]);
          progress_length[stream]     = 0;
          if (stream == dma_short_stream) begin
            progress_length[stream] = dma_short_length;
            dma_short_stream        = -1;
          end
        end else if (!progress_open[stream]) begin
          fail($sformatf("request for stream %0d without dma_req_first and no frame open", stream));
        end else begin
          progress_requests[stream]++;
          if (progress_requests[stream] > progress_segments[stream])
            fail($sformatf("stream %0d: request %0d for a frame of %0d segments", stream,
                           progress_requests[stream], progress_segments[stream]));
        end
        requests.push_back(request);

        // Hold back every later request once this stream has started
        if (stream == dma_stall_stream && dma_req_first) begin
          dma_ready_percent = 0;
          dma_stalled       = 1;
        end
      end
      dma_req_ready <= (random.range(1, 100) <= dma_ready_percent);

      // Host stream handshake
      if (measure_tx && s_axis_tx_tvalid) host_tx_valid_cycles++;
      if (s_axis_tx_tvalid && s_axis_tx_tready === 1'b1) begin
        if (measure_tx) host_tx_beats++;
        if (!beat_now.dest && beat_now.last) last_beat_taken[beat_now.stream] = $realtime;
        if (beat_now.dest && awaiting.size() > 0) begin
          automatic config_packet last_packet = awaiting[awaiting.size() - 1];
          if (last_packet.accepted_edge == 0) begin
            last_packet.accepted_edge = tx_edge;
            last_packet.accepted_time = $realtime;
          end
        end
        beat_loaded = 0;
      end
      if (!beat_loaded) load_host_beat();
      s_axis_tx_tvalid <= beat_loaded;
      s_axis_tx_tdata  <= beat_loaded ? beat_now.data : '0;
      s_axis_tx_tkeep  <= beat_loaded ? beat_now.keep : '0;
      s_axis_tx_tlast  <= beat_loaded ? beat_now.last : 1'b0;
      s_axis_tx_tdest  <= beat_loaded ? beat_now.dest : 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && s_axis_tx_tvalid && s_axis_tx_tready !== 1'b1) begin
      host_wait++;
      if (host_wait > host_wait_longest) host_wait_longest = host_wait;
    end else begin
      host_wait = 0;
    end
  end

  function automatic void start_packet();
    config_packet packet = config_queue.pop_front();
    for (int i = 0; i < packet.beats.size(); i++) begin
      host_beat_t beat;
      beat.data = packet.beats[i];
      beat.keep = packet.keeps[i];
      beat.last   = (i == packet.beats.size() - 1);
      beat.dest   = 1;
      beat.stream = 0;
      packet_beats.push_back(beat);
    end
    packet.accepted_edge = 0;
    if (packet.expect_response) awaiting.push_back(packet);
  endfunction

  function automatic void start_segment();
    request_t request = requests.pop_front();
    int       stream = request.stream;
    bytes_t   frame;
    int       length;
    int       from;
    int       to;
    if (!progress_open[stream]) return;
    frame  = dma_frame(stream, progress_descriptor[stream]);
    length = frame.size();
    if (progress_length[stream] > 0 && progress_length[stream] < length) length = progress_length[stream];
    from   = progress_offset[stream];
    to     = (from + 256 < length) ? from + 256 : length;
    for (int b = from; b < to; b += 8) begin
      host_beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int i = 0; i < 8 && b + i < to; i++) begin
        beat.data[8*i +: 8] = frame[b + i];
        beat.keep[i] = 1'b1;
      end
      beat.last   = (b + 8 >= to) && (to == length);
      beat.dest   = 0;
      beat.stream = stream;
      segment_beats.push_back(beat);
    end
    progress_offset[stream] = to;
  endfunction

  function automatic void load_host_beat();
    if (packet_beats.size() == 0 && config_queue.size() > 0 &&
        (segment_beats.size() == 0 || (config_mid_segment && random.range(0, 7) == 0)))
      start_packet();
    if (packet_beats.size() == 0 && segment_beats.size() == 0 && requests.size() > 0 &&
        requests[0].ready_cycle <= core_cycle)
      start_segment();
    if (packet_beats.size() > 0) begin
      beat_now    = packet_beats.pop_front();
      beat_loaded = 1;
    end else if (segment_beats.size() > 0 &&
                 !(segment_beats[0].last && last_beat_release[segment_beats[0].stream] > $realtime)) begin
      beat_now    = segment_beats.pop_front();
      beat_loaded = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // MAC transmit clients and the launch scoreboard
  // --------------------------------------------------------------------------

  class byte_buffer;
    bytes_t data;
  endclass

  function automatic byte_buffer tx_buffer(int port);
    return (port == 0) ? tx_buffer0 : tx_buffer1;
  endfunction

  class tx_seen;
    int     port;
    bytes_t data;
    bit     tuser;
    bit     cut;
    longint first_edge;
    longint last_edge;
  endclass

  launch_t launches[$];
  tx_seen  tx_frames[2][$];
  int      tx_sent[2];
  int      tx_aborted[2];
  int      tx_skipped[2];
  int      mac_ready_mode[2];
  int      mac_gap[2];
  bit      tx_in_frame[2];
  bit      tx_valid_seen[2];
  bit      tx_waiting[2];
  bit      tx_moved_middle[2];
  logic [15:0] tx_held_data[2];
  logic [3:0]  tx_held_control[2];
  byte_buffer tx_buffer0 = new;
  byte_buffer tx_buffer1 = new;
  longint  tx_first_edge[2];
  longint  tx_last_end[2];
  bit      tx_abort_allowed;
  bit      tx_unexpected_allowed;
  bit      tx_backlog_allowed;
  longint  drop_limit_ns = 100_000;
  longint  worst_latency[2];
  bit      check_launch_order;
  longint  last_launch_sent[2];

  logic [15:0] mac_tdata[2];
  logic [1:0]  mac_tkeep[2];
  logic        mac_tvalid[2];
  logic        mac_tlast[2];
  logic        mac_tuser[2];
  logic        mac_tready[2];

  assign mac_tdata[0]  = mac0_tx_tdata;
  assign mac_tdata[1]  = mac1_tx_tdata;
  assign mac_tkeep[0]  = mac0_tx_tkeep;
  assign mac_tkeep[1]  = mac1_tx_tkeep;
  assign mac_tvalid[0] = mac0_tx_tvalid;
  assign mac_tvalid[1] = mac1_tx_tvalid;
  assign mac_tlast[0]  = mac0_tx_tlast;
  assign mac_tlast[1]  = mac1_tx_tlast;
  assign mac_tuser[0]  = mac0_tx_tuser;
  assign mac_tuser[1]  = mac1_tx_tuser;
  assign mac_tready[0] = mac0_tx_tready;
  assign mac_tready[1] = mac1_tx_tready;

  // Gate open at time t or in the few cycles before
  function automatic bit gate_was_open(int port, int traffic_class, int epoch, longint clock_edge);
    time_base base = epochs[epoch].base;
    for (int delta = base.lo; delta <= base.hi && delta <= base.lo + 8; delta++)
      for (int back = 0; back <= 7; back++)
        if (gates(port).states_at(ptp_at(epoch, clock_edge, delta) - 16 * back) & (1 << traffic_class)) return 1;
    return 0;
  endfunction

  // Last frame end on a port before a clock edge
  function automatic longint end_before(int port, longint clock_edge);
    for (int i = tx_frames[port].size() - 1; i >= 0; i--)
      if (tx_frames[port][i].last_edge < clock_edge) return tx_frames[port][i].last_edge;
    return 0;
  endfunction

  // Launch check on the first beat of a frame
  function automatic void check_launch_time(int port, int number, longint first_edge, longint previous_end, int length);
    launch_t   entry = launches[number];
    time_base  base = epochs[entry.epoch].base;
    longint    gate_time = gates(port).open_time(entry.launch, entry.traffic_class);
    longint    eligible = (gate_time > entry.launch) ? gate_time : entry.launch;
    int        slack = (gate_time > entry.launch) ? 2 : 0;
    longint    reach = reach_edge(entry.epoch, eligible);
    longint    offset = first_edge - reach;
    int        high = int'(offset - 1);
    int        low  = int'(offset - 4 - slack);
    string     what = $sformatf("port %0d stream %0d seq %0d launch %0d ns", port, entry.stream, entry.seq, entry.launch);
    // A replicated frame is staged in both buffers, so the other port's
    // last frame counts as well.
    longint    other_end = (entry.port_mask == 3) ? end_before(1 - port, first_edge) : 0;
    longint    busy_end = (other_end > previous_end) ? other_end : previous_end;
    // Idle means no frame since long enough before the launch to stage this
    // one at 6 ns a byte, the rate of each port while both fill. Frames
    // dropped on the port also take the host stream, so a case with a
    // backlog of them sets tx_backlog_allowed and no port counts as idle.
    bit        idle = !tx_backlog_allowed && (reach + base.lo - busy_end) > 16 + (length * 6 + 1_000) / 16;
    check_count++;
    if (gate_time < 0) begin
      fail($sformatf("%s: sent although its gate never opens", what));
      return;
    end
    // A failing launch leaves the offset interval as it was, so that one
    // fault does not shift the time model for the rest of the run.
    begin
      int new_lo = (idle && low > base.lo) ? low : base.lo;
      int new_hi = (high < base.hi) ? high : base.hi;
      if (new_lo > new_hi)
        fail($sformatf("launch latency: %s (eligible %0d ns) has its first beat %0d clk_tx edges after the model reaches it; earlier launches allow %0d to %0d",
                       what, eligible, offset, base.lo + 1, base.hi + 4 + slack));
      else begin
        base.lo = new_lo;
        base.hi = new_hi;
      end
    end
    if (base.lo <= base.hi && !gate_was_open(port, entry.traffic_class, entry.epoch, first_edge))
      fail($sformatf("%s starts while gate %0d is closed", what, entry.traffic_class));
    if (idle && offset > worst_latency[port]) worst_latency[port] = offset;
  endfunction

  // Late staging
  // The last beat of a frame is offered so that its record reaches clk_tx
  // exactly four cycles before the launch edge, as late as the interface
  // allows. After the pause the ingress region wakes in one cycle and
  // takes the beat on the second core edge after it is offered, then posts
  // the record two core edges later. The record FIFO's read side sees it
  // after two clk_tx flops, so the pointer is written in the core cycle
  // before edge L - 5 of a launch at edge L. The launch edge is taken at
  // the earliest delay that the time model allows. A slower wake shows as
  // a lead under four cycles.
  function automatic longint launch_edge(longint launch_time);
    return reach_edge(current_epoch, launch_time) + epochs[current_epoch].base.lo;
  endfunction

  task automatic stage_late(int stream, longint launch_time);
    last_beat_release[stream] = edge_time(launch_edge(launch_time) - 5) - 5.0 * core_period;
    last_beat_taken[stream]   = 0;
  endtask

  // clk_tx cycles from the record reaching clk_tx to the launch edge
  function automatic int staging_lead(int stream, longint launch_time);
    longint  edge_l = launch_edge(launch_time);
    realtime posted = last_beat_taken[stream] + 2.0 * core_period;
    longint  first = edge_l;
    while (edge_time(first - 1) > posted) first--;
    while (edge_time(first) <= posted) first++;
    return int'(edge_l - (first + 1));
  endfunction

  function automatic void expect_staged_late(int port, int stream, longint launch_time);
    int lead;
    check_count++;
    if (last_beat_taken[stream] == 0) begin
      fail($sformatf("port %0d stream %0d: the last beat of the frame for launch %0d ns was never taken", port, stream,
                     launch_time));
      return;
    end
    lead = staging_lead(stream, launch_time);
    if (lead != 4)
      fail($sformatf("port %0d stream %0d: record reached clk_tx %0d cycles before its launch edge, not 4", port,
                     stream, lead));
  endfunction

  // Pending launch that a frame of this stream on this port belongs to
  function automatic int match_launch(int port, int stream, bit has_seq, int seq, longint first_edge);
    for (int i = 0; i < launches.size(); i++) begin
      launch_t entry = launches[i];
      longint  latest;
      if (entry.stream != stream || !entry.port_mask[port] || entry.state[port] != LAUNCH_PENDING) continue;
      if (has_seq) begin
        if (entry.seq == seq) return i;
        continue;
      end
      latest = ptp_at(entry.epoch, first_edge, epochs[entry.epoch].base.lo);
      if (entry.launch > latest + 64) continue;
      if (drop_limit_ns != 0 && latest > entry.launch + drop_limit_ns + 2_000) begin
        launches[i].state[port] = LAUNCH_SKIPPED;
        continue;
      end
      return i;
    end
    return -1;
  endfunction

  function automatic void finish_tx_frame(int port, bit tuser, bit cut, longint last_edge);
    tx_seen  frame = new;
    bytes_t  data = tx_buffer(port).data;
    int      stream;
    int      seq = -1;
    bit      with_vlan;
    int      number;
    bit      idle;
    longint  previous_end;
    frame.port       = port;
    frame.data       = data;
    frame.tuser      = tuser;
    frame.cut        = cut;
    frame.first_edge = tx_first_edge[port];
    frame.last_edge  = last_edge;
    tx_frames[port].push_back(frame);
    previous_end = tx_last_end[port];
    tx_last_end[port] = last_edge;
    if (tuser || cut) begin
      tx_aborted[port]++;
      if (!tx_abort_allowed)
        fail($sformatf("port %0d: frame of %0d bytes %s", port, data.size(), cut ? "cut short" : "ends with tuser"));
      if (data.size() >= 22 && data[16] == 8'hF1 && data[17] == 8'hC1) seq = {data[20], data[21]};
      if (data.size() >= 12) begin
        number = match_launch(port, data[11], seq >= 0, seq, tx_first_edge[port]);
        if (number >= 0) launches[number].state[port] = LAUNCH_ABORTED;
      end
      return;
    end
    check_count++;
    if (data.size() < 60) begin
      fail($sformatf("port %0d: frame of %0d bytes", port, data.size()));
      return;
    end
    stream = data[11];
    with_vlan = (data[16] == 8'hF1 && data[17] == 8'hC1);
    if (with_vlan) seq = {data[20], data[21]};
    number = match_launch(port, stream, with_vlan, seq, tx_first_edge[port]);
    if (number < 0) begin
      if (!tx_unexpected_allowed)
        fail($sformatf("port %0d: frame of stream %0d%s that no launch explains, first beat at clock_edge %0d (PTP about %0d ns), bytes 0 to 15 [%s]",
                       port, stream, with_vlan ? $sformatf(" seq %0d", seq) : "", tx_first_edge[port], ptp_now(),
                       show_bytes(data, 0, 16)));
      return;
    end else begin
      launch_t entry = launches[number];
      bytes_t  expected = dma_frame(stream, entry.descriptor);
      int      difference;
      if (entry.port_mask == 3) expected = insert_rtag(expected, entry.seq);
      difference = first_difference(data, expected);
      if (difference >= 0)
        fail($sformatf("port %0d stream %0d seq %0d: %0d bytes, expected %0d; byte %0d is [%s] expected [%s]",
                       port, stream, entry.seq, data.size(), expected.size(), difference,
                       show_bytes(data, difference, 4), show_bytes(expected, difference, 4)));
      launches[number].state[port] = LAUNCH_SENT;
      tx_sent[port]++;
      if (check_launch_order && entry.launch < last_launch_sent[port])
        fail($sformatf("port %0d stream %0d: launch %0d ns sent after launch %0d ns", port, stream, entry.launch,
                       last_launch_sent[port]));
      last_launch_sent[port] = entry.launch;
      if ($test$plusargs("debug"))
        note($sformatf("port %0d stream %0d seq %0d launch %0d: first beat at PTP %0d, %0d bytes, idle %0d, gates %02x",
                       port, stream, entry.seq, entry.launch, ptp_at(entry.epoch, tx_first_edge[port], 0), data.size(), idle,
                       gates(port).states_at(entry.launch)));
      check_launch_time(port, number, tx_first_edge[port], previous_end, data.size());
    end
  endfunction

  task automatic tx_monitor(int port);
    if (!rst_tx_n) begin
      if (tx_in_frame[port]) finish_tx_frame(port, 1'b0, 1'b1, tx_edge - 1);
      tx_in_frame[port]     = 0;
      tx_valid_seen[port]   = 0;
      tx_waiting[port]      = 0;
      tx_moved_middle[port] = 0;
      if (port == 0) tx_buffer0 = new;
      else           tx_buffer1 = new;
      return;
    end

    // AXI rules: tvalid holds limit_time the handshake, beats follow without gaps
    if (tx_waiting[port] && mac_tvalid[port] !== 1'b1)
      fail($sformatf("port %0d: tvalid fell without a handshake", port));
    if (tx_waiting[port] && mac_tvalid[port] === 1'b1 && mac_tdata[port] !== tx_held_data[port])
      fail($sformatf("port %0d: tdata changed while tvalid waited for tready", port));
    if (tx_waiting[port] && mac_tvalid[port] === 1'b1 &&
        {mac_tkeep[port], mac_tlast[port], mac_tuser[port]} !== tx_held_control[port])
      fail($sformatf("port %0d: tkeep, tlast, tuser changed from %b, %b, %b to %b, %b, %b while tvalid waited for tready (tdata %04x)",
                     port, tx_held_control[port][3:2], tx_held_control[port][1], tx_held_control[port][0],
                     mac_tkeep[port], mac_tlast[port], mac_tuser[port], mac_tdata[port]));
    if (tx_moved_middle[port] && mac_tready[port] && mac_tvalid[port] !== 1'b1)
      fail($sformatf("port %0d: gap inside a frame while tready is high", port));
    tx_moved_middle[port] = 0;
    tx_waiting[port] = 0;

    if (mac_tvalid[port] === 1'b1) begin
      if (!tx_in_frame[port]) begin
        tx_in_frame[port]   = 1;
        tx_first_edge[port] = tx_edge - 1;
        if (port == 0) tx_buffer0 = new;
      else           tx_buffer1 = new;
      end
      if ($isunknown({mac_tkeep[port], mac_tlast[port]})) fail($sformatf("port %0d: unknown tkeep or tlast", port));
      if (mac_tready[port]) begin
        byte_buffer buffer = tx_buffer(port);
        if (!mac_tlast[port] && mac_tkeep[port] != 2'b11)
          fail($sformatf("port %0d: tkeep %b before the last beat", port, mac_tkeep[port]));
        if (mac_tlast[port] && mac_tkeep[port] == 2'b00)
          fail($sformatf("port %0d: empty last beat", port));
        if (mac_tlast[port] && mac_tkeep[port] == 2'b10)
          fail($sformatf("port %0d: last beat keeps only the upper byte", port));
        if (mac_tkeep[port][0]) buffer.data.push_back(mac_tdata[port][7:0]);
        if (mac_tkeep[port][1]) buffer.data.push_back(mac_tdata[port][15:8]);
        if (mac_tlast[port]) begin
          finish_tx_frame(port, mac_tuser[port], 1'b0, tx_edge);
          tx_in_frame[port] = 0;
        end else begin
          tx_moved_middle[port] = 1;
        end
      end else begin
        tx_waiting[port]      = 1;
        tx_held_data[port]    = mac_tdata[port];
        tx_held_control[port] = {mac_tkeep[port], mac_tlast[port], mac_tuser[port]};
      end
    end
  endtask

  // MAC ready: a gap of twelve cycles after each frame, held low or held high
  task automatic mac_ready_step(int port);
    bit ready;
    if (mac_gap[port] > 0) mac_gap[port]--;
    if (mac_tvalid[port] === 1'b1 && mac_tready[port] && mac_tlast[port] === 1'b1) mac_gap[port] = 12;
    case (mac_ready_mode[port])
      1:       ready = 0;
      2:       ready = (random.range(0, 3) != 0);
      3:       ready = 1;
      default: ready = (mac_gap[port] == 0);
    endcase
    if (port == 0) mac0_tx_tready <= ready;
    else           mac1_tx_tready <= ready;
  endtask

  always @(posedge clk_tx) begin
    tx_monitor(0);
    tx_monitor(1);
    mac_ready_step(0);
    mac_ready_step(1);
  end

  // Launches of cycles first_cycle onwards, with the executed-cycle counter
  function automatic void add_cycles(int epoch, longint first_cycle, longint first_counter, int count);
    for (int i = 0; i < count; i++) schedule.cycle_launches(first_cycle + i, first_counter + i, epoch, launches);
  endfunction

  // Every launch up to this PTP time has been sent, or dropped where allowed
  function automatic void check_launches_until(longint limit_time, bit drops_allowed);
    for (int i = 0; i < launches.size(); i++) begin
      for (int port = 0; port < 2; port++) begin
        if (!launches[i].port_mask[port] || launches[i].epoch != current_epoch) continue;
        if (launches[i].launch > limit_time || !launches[i].required) continue;
        check_count++;
        if (launches[i].state[port] == LAUNCH_PENDING && drops_allowed &&
            ptp_now() > launches[i].launch + drop_limit_ns + 2_000)
          launches[i].state[port] = LAUNCH_SKIPPED;
        if (launches[i].state[port] == LAUNCH_PENDING)
          fail($sformatf("port %0d: launch of stream %0d seq %0d at %0d ns was never sent", port,
                         launches[i].stream, launches[i].seq, launches[i].launch));
        if (launches[i].state[port] == LAUNCH_SKIPPED && !drops_allowed)
          fail($sformatf("port %0d: launch of stream %0d seq %0d at %0d ns was dropped", port,
                         launches[i].stream, launches[i].seq, launches[i].launch));
      end
    end
  endfunction

  function automatic int count_state(int port, int state);
    int count = 0;
    foreach (launches[i]) if (launches[i].port_mask[port] && launches[i].state[port] == state) count++;
    return count;
  endfunction

  // Launches not yet sent are discarded by a time change or a reset
  function automatic int retire_pending(longint before_launch);
    int count = 0;
    foreach (launches[i]) begin
      bit pending = 0;
      for (int port = 0; port < 2; port++)
        if (launches[i].port_mask[port] && launches[i].state[port] == LAUNCH_PENDING) begin
          launches[i].state[port] = LAUNCH_SKIPPED;
          pending = 1;
        end
      if (pending) count++;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // MAC receive clients
  // --------------------------------------------------------------------------

  class rx_item;
    int       port;
    int       number;
    rx_kind_e kind;
    int       stream;
    int       seq;
    bit       error;
    bytes_t   data;
    realtime  not_before;
    realtime  word_time[$];
    realtime  start_time;
    realtime  end_time;
    bit       disturbed;
    bit       overflow;
    int       outcome;
    bit       outcome_tuser;
    int       outcome_bytes;
    realtime  outcome_time;
    realtime  host_time[$];
  endclass

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_FULL = 1;
  localparam int OUTCOME_CUT  = 2;

  rx_item  rx_queue[2][$];
  rx_item  rx_done[$];
  rx_item  rx_sent[2][$];
  rx_item  rx_current0;
  rx_item  rx_current1;
  int      rx_word[2];
  int      rx_gap[2];
  int      rx_number;
  bit      rx_port_reset[2];
  bit      rx_overflow_window[2];

  function automatic rx_item current(int port);
    return (port == 0) ? rx_current0 : rx_current1;
  endfunction

  function automatic void set_current(int port, rx_item item);
    if (port == 0) rx_current0 = item;
    else           rx_current1 = item;
  endfunction

  function automatic rx_item rx_send(int port, rx_kind_e kind, int stream, int seq, int length, bit error,
                                     realtime not_before);
    rx_item item = new;
    rx_number++;
    item.port       = port;
    item.number     = rx_number;
    item.kind       = kind;
    item.stream     = stream;
    item.seq        = seq;
    item.error      = error;
    item.data       = rx_frame(kind, port, rx_number, stream, seq, length);
    item.not_before = not_before;
    rx_queue[port].push_back(item);
    return item;
  endfunction

  task automatic rx_driver(int port, output logic [15:0] data, output logic [1:0] keep, output logic valid,
                          output logic last, output logic user);
    bit in_reset = (port == 0) ? !rst_rx0_n : !rst_rx1_n;
    data  = '0;
    keep  = '0;
    valid = 1'b0;
    last  = 1'b0;
    user  = 1'b0;
    if (in_reset) rx_port_reset[port] = 1;
    // The MAC loses a frame that meets a port reset
    if (current(port) != null && in_reset) begin
      current(port).disturbed = 1;
      current(port).end_time  = $realtime;
      set_current(port, null);
      rx_gap[port] = 0;
    end
    if (current(port) != null && rx_overflow_window[port]) current(port).overflow = 1;
    if (rx_gap[port] > 0) begin
      rx_gap[port]--;
    end else begin
      if (current(port) == null && rx_queue[port].size() > 0 && rx_queue[port][0].not_before <= $realtime) begin
        set_current(port, rx_queue[port].pop_front());
        current(port).start_time = $realtime;
        rx_word[port] = 0;
        rx_sent[port].push_back(current(port));
        if (in_reset || rx_port_reset[port]) current(port).disturbed = 1;
        if (rx_overflow_window[port]) current(port).overflow = 1;
        rx_port_reset[port] = 0;
      end
      if (current(port) != null) begin
        rx_item item = current(port);
        int     byte_index = 2 * rx_word[port];
        valid   = 1'b1;
        data[7:0] = item.data[byte_index];
        keep    = 2'b01;
        if (byte_index + 1 < item.data.size()) begin
          data[15:8] = item.data[byte_index + 1];
          keep = 2'b11;
        end
        last = (byte_index + 2 >= item.data.size());
        user = last && item.error;
        item.word_time.push_back($realtime + rx_period[port]);
        rx_word[port]++;
        if (last) begin
          item.end_time = $realtime + rx_period[port];
          set_current(port, null);
          rx_gap[port] = 12;
        end
      end
    end
  endtask

  always @(posedge clk_rx0) begin
    logic [15:0] data;
    logic [1:0]  keep;
    logic        valid;
    logic        last;
    logic        user;
    rx_driver(0, data, keep, valid, last, user);
    mac0_rx_tdata  <= data;
    mac0_rx_tkeep  <= keep;
    mac0_rx_tvalid <= valid;
    mac0_rx_tlast  <= last;
    mac0_rx_tuser  <= user;
  end

  always @(posedge clk_rx1) begin
    logic [15:0] data;
    logic [1:0]  keep;
    logic        valid;
    logic        last;
    logic        user;
    rx_driver(1, data, keep, valid, last, user);
    mac1_rx_tdata  <= data;
    mac1_rx_tkeep  <= keep;
    mac1_rx_tvalid <= valid;
    mac1_rx_tlast  <= last;
    mac1_rx_tuser  <= user;
  end

  function automatic bit rx_idle();
    return rx_queue[0].size() == 0 && rx_queue[1].size() == 0 && rx_current0 == null && rx_current1 == null;
  endfunction

  // --------------------------------------------------------------------------
  // Host receive stream
  // --------------------------------------------------------------------------

  class rx_delivery;
    int      tid;
    bytes_t  data;
    bit      tuser;
    realtime end_time;
    realtime beat_time[$];
  endclass

  rx_delivery delivered[2][$];
  rx_delivery assembly0;
  rx_delivery assembly1;
  rx_delivery assembly2;
  int         host_ready_mode;
  bit         host_hold;
  longint     host_rx_beats;
  realtime    host_transfer_time[$];
  int         host_transfer_tid[$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      assembly0 = new;
      assembly1 = new;
      assembly2 = new;
      m_axis_rx_tready <= 1'b0;
    end else begin
      if (m_axis_rx_tvalid === 1'b1 && m_axis_rx_tready) begin
        automatic int tid = int'(m_axis_rx_tid);
        host_rx_beats++;
        host_transfer_time.push_back($realtime);
        host_transfer_tid.push_back(tid);
        if (tid > 2) begin
          fail($sformatf("m_axis_rx beat with tid %0d", tid));
        end else begin
          automatic rx_delivery frame = (tid == 0) ? assembly0 : (tid == 1) ? assembly1 : assembly2;
          if (!m_axis_rx_tlast && m_axis_rx_tkeep != 8'hFF)
            fail($sformatf("tid %0d: tkeep %b before the last beat", tid, m_axis_rx_tkeep));
          if (m_axis_rx_tlast && (m_axis_rx_tkeep == 0 || ((m_axis_rx_tkeep + 8'd1) & m_axis_rx_tkeep) != 0))
            fail($sformatf("tid %0d: last beat tkeep %b is not contiguous from bit 0", tid, m_axis_rx_tkeep));
          if (frame == null) frame = new;
          for (int i = 0; i < 8; i++) if (m_axis_rx_tkeep[i]) frame.data.push_back(m_axis_rx_tdata[8*i +: 8]);
          frame.beat_time.push_back($realtime);
          if (m_axis_rx_tlast) begin
            frame.tid      = tid;
            frame.tuser    = m_axis_rx_tuser;
            frame.end_time = $realtime;
            if (tid == 2) take_response(frame.data, m_axis_rx_tuser);
            else          delivered[tid].push_back(frame);
            frame = new;
          end
          if (tid == 0) assembly0 = frame;
          else if (tid == 1) assembly1 = frame;
          else assembly2 = frame;
        end
      end
      case (host_ready_mode)
        1:       m_axis_rx_tready <= !host_hold && (random.range(0, 3) != 0);
        default: m_axis_rx_tready <= !host_hold;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Receive scoreboard
  // --------------------------------------------------------------------------

  int rx_expected_config[2];
  int rx_expected_overflow[2];
  int rx_expected_duplicates;
  int rx_expected_rogue;
  int rx_delivered_count[2];
  bit recovery_enabled = 1;

  // Match what the host got with what each MAC sent, then replay recovery
  function automatic void rx_check();
    rx_item order[$];
    for (int port = 0; port < 2; port++) begin
      int position = 0;
      foreach (delivered[port][d]) begin
        rx_delivery frame = delivered[port][d];
        int         number;
        rx_item     item = null;
        bytes_t     expected;
        check_count++;
        if (frame.data.size() < 12) begin
          fail($sformatf("tid %0d: frame of %0d bytes", port, frame.data.size()));
          continue;
        end
        number = {frame.data[8], frame.data[9], frame.data[10], frame.data[11]};
        if (frame.data[7] != port) fail($sformatf("tid %0d carries a frame that port %0d received", port, frame.data[7]));
        while (position < rx_sent[port].size() && rx_sent[port][position].number != number) position++;
        if (position >= rx_sent[port].size()) begin
          fail($sformatf("tid %0d: frame of %0d bytes with tuser %0d carries number %0d, out of order or never sent; bytes 0 to 15 [%s]",
                         port, frame.data.size(), frame.tuser, number, show_bytes(frame.data, 0, 16)));
          position = 0;
          continue;
        end
        item = rx_sent[port][position];
        position++;
        expected = rx_delivered(item.data);
        item.outcome_tuser = frame.tuser;
        item.outcome_bytes = frame.data.size();
        item.outcome_time  = frame.end_time;
        item.host_time     = frame.beat_time;
        if (first_difference(frame.data, expected) < 0) begin
          item.outcome = OUTCOME_FULL;
          if (item.error && !frame.tuser) fail($sformatf("tid %0d: frame %0d had an FCS error but ends without tuser", port, number));
        end else if (frame.tuser && frame.data.size() < expected.size() &&
                     first_difference(frame.data, expected) == frame.data.size()) begin
          item.outcome = OUTCOME_CUT;
          if (!item.overflow && !item.disturbed)
            fail($sformatf("tid %0d: frame %0d cut short after %0d of %0d bytes", port, number, frame.data.size(), expected.size()));
        end else begin
          int difference = first_difference(frame.data, expected);
          item.outcome = OUTCOME_CUT;
          if (!(item.disturbed && frame.tuser))
            fail($sformatf("tid %0d: frame %0d (%0d bytes, tuser %0d) differs from the %0d bytes sent at byte %0d: [%s] expected [%s]",
                           port, number, frame.data.size(), frame.tuser, expected.size(), difference,
                           show_bytes(frame.data, difference, 6), show_bytes(expected, difference, 6)));
        end
      end
      rx_delivered_count[port] += delivered[port].size();
      delivered[port] = {};
    end

    // Plain and configuration frames, and recovery in header order
    for (int port = 0; port < 2; port++) foreach (rx_sent[port][i]) begin
      rx_item item = rx_sent[port][i];
      if (item.end_time == 0) continue;
      if (item.kind == RX_CONFIG || item.kind == RX_CONFIG_VLAN) begin
        check_count++;
        if (item.outcome != OUTCOME_NONE) fail($sformatf("port %0d: configuration EtherType frame %0d was forwarded", port, item.number));
        else if (!item.disturbed && !item.overflow) rx_expected_config[port]++;
      end else if (item.kind == RX_RTAG && recovery_enabled) begin
        order.push_back(item);
      end else begin
        check_count++;
        if (item.outcome == OUTCOME_NONE && !item.disturbed && !item.overflow)
          fail($sformatf("port %0d: frame %0d (%0d bytes) was never delivered", port, item.number, item.data.size()));
        if (item.outcome == OUTCOME_FULL && item.outcome_tuser != item.error && !item.disturbed)
          fail($sformatf("port %0d: frame %0d ends with tuser %0d, sent with error %0d", port, item.number,
                         item.outcome_tuser, item.error));
        if (item.overflow && item.outcome != OUTCOME_FULL) rx_expected_overflow[port]++;
      end
    end
    order.sort() with (item.word_time.size() > 10 ? item.word_time[10] : item.end_time);
    replay_recovery(order);
    for (int port = 0; port < 2; port++) begin
      rx_item keep[$];
      foreach (rx_sent[port][i]) begin
        if (rx_sent[port][i].end_time == 0) keep.push_back(rx_sent[port][i]);
        else rx_done.push_back(rx_sent[port][i]);
      end
      rx_sent[port] = keep;
    end
  endfunction

  // Decision at the header, history written when a good copy ends
  function automatic void replay_recovery(rx_item order[$]);
    rx_item committed[$];
    realtime margin = 1_500.0;
    foreach (order[i]) begin
      rx_item  item = order[i];
      realtime header = item.word_time[10];
      int      strict;
      int      loose;
      recovery_model alternative = new;
      // Commits that surely came before, and those too near to tell
      for (int c = 0; c < committed.size(); c++) begin
        if (committed[c].end_time + margin < header) begin
          recovery.commit(committed[c].stream, committed[c].seq, longint'(committed[c].end_time));
          committed.delete(c);
          c--;
        end
      end
      strict = recovery.decide(item.stream, item.seq, longint'(header));
      alternative.recovery_seq[item.stream] = recovery.recovery_seq[item.stream];
      alternative.history[item.stream]      = recovery.history[item.stream];
      alternative.take_any[item.stream]     = recovery.take_any[item.stream];
      alternative.last_accept[item.stream]  = recovery.last_accept[item.stream];
      alternative.timeout_ns                = recovery.timeout_ns;
      foreach (committed[c]) if (committed[c].stream == item.stream && committed[c].end_time < header + margin)
        alternative.commit(committed[c].stream, committed[c].seq, longint'(committed[c].end_time));
      loose = alternative.decide(item.stream, item.seq, longint'(header));
      check_count++;
      if (item.disturbed || item.overflow) begin
        if (item.outcome == OUTCOME_FULL && !item.error) committed.push_back(item);
        if (item.overflow && item.outcome != OUTCOME_FULL) rx_expected_overflow[item.port]++;
        continue;
      end
      if (item.outcome == OUTCOME_NONE) begin
        if (strict == 0 && loose == 0)
          fail($sformatf("port %0d: stream %0d seq %0d (frame %0d) was dropped, recovery should accept it",
                         item.port, item.stream, item.seq, item.number));
        if (strict == 1 || loose == 1) rx_expected_duplicates++;
        else if (strict == 2) rx_expected_rogue++;
      end else begin
        if (strict != 0 && loose != 0)
          fail($sformatf("port %0d: stream %0d seq %0d (frame %0d) was forwarded, recovery should drop it as %s",
                         item.port, item.stream, item.seq, item.number, strict == 1 ? "a duplicate" : "a rogue"));
        if (item.outcome == OUTCOME_FULL && !item.error) committed.push_back(item);
      end
    end
    foreach (committed[c]) recovery.commit(committed[c].stream, committed[c].seq, longint'(committed[c].end_time));

    // Of good copies forwarded whole, exactly one ends without tuser
    foreach (order[i]) begin
      int clean = 0;
      int good = 0;
      if (order[i].outcome != OUTCOME_FULL || order[i].error || order[i].disturbed || order[i].overflow) continue;
      foreach (order[j]) begin
        if (order[j].stream != order[i].stream || order[j].seq != order[i].seq) continue;
        if (order[j].outcome == OUTCOME_FULL && !order[j].error && !order[j].disturbed) begin
          good++;
          if (!order[j].outcome_tuser) clean++;
        end
      end
      check_count++;
      if (clean != 1)
        fail($sformatf("stream %0d seq %0d: %0d good copies forwarded, %0d of them without tuser", order[i].stream,
                       order[i].seq, good, clean));
      if (good == 2 && !order[i].outcome_tuser) begin
        foreach (order[j]) if (order[j] != order[i] && order[j].stream == order[i].stream && order[j].seq == order[i].seq &&
                               order[j].outcome == OUTCOME_FULL && order[j].outcome_time + 300.0 < order[i].outcome_time)
          fail($sformatf("stream %0d seq %0d: port %0d copy ends on the host at %0.1f ns after the port %0d copy (%0.1f ns, tuser %0d) and has no tuser; the MACs ended them at %0.1f and %0.1f ns",
                         order[i].stream, order[i].seq, order[i].port, order[i].outcome_time, order[j].port, order[j].outcome_time,
                         order[j].outcome_tuser, order[i].end_time, order[j].end_time));
      end
    end
  endfunction

  // Receive tail latency
  // From the clk_rx edge that takes a frame's last word to the transfer of
  // its last beat on m_axis_rx, with the host ready and no other traffic:
  //   capture stage, port, FIFO write              3 clk_rx cycles     48 ns
  //   write pointer through two core flops         3 clk_core cycles   36 ns
  //   FIFO read, egress register, one beat in two  3 clk_core cycles   36 ns
  // The host transfers that beat within 120 ns, and a tail held in the
  // port until the next frame exceeds it by microseconds.
  realtime rx_tail_bound = 3 * 16.0 + 6 * 12.0;

  function automatic void expect_rx_tail(rx_item item);
    realtime tail = item.outcome_time - item.end_time;
    check_count++;
    if (item.outcome == OUTCOME_NONE) begin
      fail($sformatf("port %0d: frame %0d of %0d bytes never ends on m_axis_rx", item.port, item.number,
                     item.data.size()));
      return;
    end
    note($sformatf("port %0d: frame %0d of %0d bytes ends on m_axis_rx %0.1f ns after its last word",
                   item.port, item.number, item.data.size(), tail));
    if (tail > rx_tail_bound)
      fail($sformatf("port %0d: frame %0d of %0d bytes ends on m_axis_rx %0.1f ns after its last word, over %0.1f ns",
                     item.port, item.number, item.data.size(), tail, rx_tail_bound));
  endfunction

  // Host receive rate while the block has beats waiting
  real     drain_bits;
  real     drain_ns;
  realtime drain_start[$];

  task automatic host_backlog(int hold_cycles);
    host_hold = 1;
    wait_core(hold_cycles);
    drain_start.push_back($realtime + core_period);
    host_hold = 0;
  endtask

  // --------------------------------------------------------------------------
  // Common sequences
  // --------------------------------------------------------------------------

  task automatic power_on();
    reset_shadow();
    recovery = new;
    gate0 = new;
    gate1 = new;
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_rx0_n  = 1'b0;
    rst_rx1_n  = 1'b0;
    #(128.0);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    #(core_period * 0.37);
    rst_rx0_n  = 1'b1;
    #(tx_period * 0.41);
    rst_rx1_n  = 1'b1;
    wait_ready();
  endtask

  // The block may hold tready low until it sees tvalid, so initialisation
  // is seen through a packet that waits from the first cycle after reset.
  task automatic wait_ready();
    config_packet packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_STATUS, 32'h1, 32'h1);
    config_send(packet);
    config_wait(packet);
    if (!packet.done) finish_run();
  endtask

  // Every register with a reset value, and the state flags
  // The receive-port counters live on their port clocks and survive a core
  // reset alone: rx_kept 1 expects the values read before the reset, as
  // when no frame arrived around it.
  int rx_port_counters[4];

  task automatic read_rx_port_counters();
    config_packet packet = new_packet();
    for (int index = REG_RX_CONFIG_0; index <= REG_RX_OVERFLOW_1; index++) cfg_read(packet, SPACE_REGISTERS, index);
    config_run(packet);
    for (int index = 0; index < 4; index++) rx_port_counters[index] = int'(packet.read_data[index]);
  endtask

  task automatic check_reset_state(input bit rx_kept = 1'b0);
    config_packet packet = new_packet();
    for (int index = 0; index <= REG_RX_FRAMES_1; index++) if (register_known[index]) cfg_read(packet, SPACE_REGISTERS, index);
    for (int index = REG_LATE_LAUNCHES; index <= REG_RX_FRAMES_1; index++) begin
      if (index >= REG_RX_CONFIG_0 && index <= REG_RX_OVERFLOW_1) begin
        cfg_read_expect(packet, SPACE_REGISTERS, index, rx_kept ? rx_port_counters[index - REG_RX_CONFIG_0] : 0, '1);
      end else begin
        cfg_read_expect(packet, SPACE_REGISTERS, index, 0, '1);
      end
    end
    cfg_read(packet, SPACE_REGISTERS, REG_ENABLED_STREAMS);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_IRQ_STATUS, 0, 32'hFF);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_GCL_CONTROL, 0, 32'h000F_0000);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_STATUS, 32'h3, 32'h3);
    cfg_read(packet, SPACE_STREAM_A, 0);
    cfg_read(packet, SPACE_STREAM_B, 0);
    cfg_read(packet, SPACE_STREAM_A, 255);
    cfg_read(packet, SPACE_STREAM_B, 255);
    cfg_read_expect(packet, SPACE_HISTORY_A, 0, 0, '1);
    cfg_read_expect(packet, SPACE_HISTORY_B, 0, 32'h0001_0000, 32'h0001_FFFF);
    cfg_read_expect(packet, SPACE_HISTORY_A, 255, 0, '1);
    cfg_read_expect(packet, SPACE_HISTORY_B, 255, 32'h0001_0000, 32'h0001_FFFF);
    config_run(packet);
    expect_true("irq is low after reset", irq === 1'b0);
  endtask

  // Counters against what the bench saw
  task automatic check_counters(int late, int flushed, int oversize, int format, int discarded,
                                bit check_tx_frames, bit check_drops, bit check_rx);
    config_packet packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_LATE_LAUNCHES, late, '1);
    if (flushed >= 0) cfg_read_expect(packet, SPACE_REGISTERS, REG_FLUSHED_LAUNCHES, flushed, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_OVERSIZE, oversize, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_FORMAT_ERRORS, format, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_CONFIG_DISCARDED, discarded, '1);
    if (check_tx_frames) begin
      cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_0, tx_sent[0], '1);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_1, tx_sent[1], '1);
    end
    if (check_drops) begin
      cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_0, count_state(0, LAUNCH_SKIPPED), '1);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_1, count_state(1, LAUNCH_SKIPPED), '1);
    end
    if (check_rx) begin
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_FRAMES_0, rx_delivered_count[0], '1);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_FRAMES_1, rx_delivered_count[1], '1);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_CONFIG_0, rx_expected_config[0], 32'hFFFF);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_CONFIG_1, rx_expected_config[1], 32'hFFFF);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_OVERFLOW_0, rx_expected_overflow[0], 32'hFFFF);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_OVERFLOW_1, rx_expected_overflow[1], 32'hFFFF);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_DUPLICATES, rx_expected_duplicates, '1);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_ROGUE, rx_expected_rogue, '1);
    end
    config_run(packet);
  endtask

  // Schedule registers, one packet
  task automatic set_schedule(longint base_time, int cycle_time, int window_shift, int lead_time, int drop_limit);
    config_packet packet = new_packet();
    cfg_write(packet, SPACE_REGISTERS, REG_BASE_TIME_LO, base_time[31:0]);
    cfg_write(packet, SPACE_REGISTERS, REG_BASE_TIME_HI, base_time[63:32]);
    cfg_write(packet, SPACE_REGISTERS, REG_CYCLE_TIME, cycle_time);
    cfg_write(packet, SPACE_REGISTERS, REG_WINDOW_SHIFT, window_shift);
    cfg_write(packet, SPACE_REGISTERS, REG_LEAD_TIME, lead_time);
    cfg_write(packet, SPACE_REGISTERS, REG_DROP_LIMIT, drop_limit);
    config_run(packet);
    schedule.base_time    = base_time;
    schedule.cycle_time   = cycle_time;
    schedule.window_shift = window_shift;
    drop_limit_ns         = drop_limit;
    for (int port = 0; port < 2; port++) begin
      gates(port).base_time  = base_time;
      gates(port).cycle_time = cycle_time;
    end
  endtask

  // Cycle 0 starts far enough ahead that its first sweep begins in time
  task automatic start_schedule(output longint base, input int cycle_time, input int window_shift,
                                input int lead_time, input int drop_limit);
    base = ((ptp_now() + lead_time + 3_200 + 4_000) / cycle_time + 1) * cycle_time;
    set_schedule(base, cycle_time, window_shift, lead_time, drop_limit);
    gate0.active_from = base;
    gate1.active_from = base;
    set_control(1, 1);
  endtask

  function automatic void add_stream(config_packet packet, int stream, int offset, int phase, int length, bit with_vlan,
                                     int k, int port, bit replicate, int traffic_class);
    logic [15:0] descriptor = make_descriptor(length, with_vlan | replicate, stream % 16);
    cfg_write(packet, SPACE_STREAM_A, stream, word_a_of(offset, phase));
    cfg_write(packet, SPACE_STREAM_B, stream, word_b_of(descriptor, k, port, replicate, traffic_class, 1,
                                                        segments_of(length)));
  endfunction

  // Admin bank 1, then a swap at the next cycle start
  task automatic set_gate_list(int port, int states[$], int intervals[$], longint active_from);
    config_packet packet = new_packet();
    gate_model gate = gates(port);
    for (int i = 0; i < states.size(); i++) begin
      cfg_write(packet, SPACE_GCL0 + port, 128 + i, {intervals[i][23:0], states[i][7:0]});
      gate.states[i]   = states[i];
      gate.interval[i] = intervals[i];
    end
    config_run(packet);
    gate.length      = states.size();
    gate.active_from = active_from;
  endtask

  task automatic swap_gate_lists(int length0, int length1);
    config_packet packet = new_packet();
    cfg_write(packet, SPACE_REGISTERS, REG_GCL_CONTROL, {12'h0, 4'b0011, length1[7:0], length0[7:0]});
    cfg_read_expect(packet, SPACE_REGISTERS, REG_GCL_CONTROL, {12'h0, 4'b0011, length1[7:0], length0[7:0]}, 32'h000F_FFFF);
    config_run(packet);
  endtask

  // Admin bank of one port, with a model that takes over at active_from
  function automatic void plan_gate_list(config_packet packet, int port, int bank, int states[$], int intervals[$],
                                         int length, longint active_from);
    gate_model next = new;
    for (int i = 0; i < states.size(); i++) begin
      cfg_write(packet, SPACE_GCL0 + port, 128 * bank + i, {intervals[i][23:0], states[i][7:0]});
      next.states[i]   = states[i];
      next.interval[i] = intervals[i];
    end
    next.length      = length;
    next.base_time   = gates(port).base_time;
    next.cycle_time  = gates(port).cycle_time;
    next.active_from = active_from;
    next.earlier     = gates(port);
    if (port == 0) gate0 = next;
    else           gate1 = next;
  endfunction

  task automatic set_control(bit tx_enable, bit recovery_enable);
    write_register(REG_CONTROL, {29'h0, recovery_enable, 1'b0, tx_enable});
    recovery_enabled = recovery_enable;
  endtask

  // Receive traffic at line rate on both ports limit_time a time
  int rx_seq[256];

  task automatic rx_line_rate(realtime limit_time, int streams_from, int streams_count, int max_length);
    while ($realtime < limit_time) begin
      int choice = random.range(0, 99);
      int length = random.range(60, max_length);
      realtime start = $realtime;
      if (choice < 55) begin
        int stream = streams_from + random.range(0, streams_count - 1);
        int seq = rx_seq[stream];
        bit error = (random.range(0, 19) == 0);
        rx_seq[stream] = (seq + 1) & 16'hFFFF;
        if (length < 60) length = 60;
        void'(rx_send(0, RX_RTAG, stream, seq, length, error, start));
        void'(rx_send(1, RX_RTAG, stream, seq, length, 1'b0, start));
      end else if (choice < 93) begin
        void'(rx_send(0, (choice & 1) ? RX_VLAN : RX_PLAIN, 100 + choice, 0, length, 1'b0, start));
        void'(rx_send(1, (choice & 1) ? RX_PLAIN : RX_VLAN, 101 + choice, 0, length, random.range(0, 29) == 0, start));
      end else begin
        void'(rx_send(0, (choice & 1) ? RX_CONFIG : RX_CONFIG_VLAN, 3, 0, length, 1'b0, start));
        void'(rx_send(1, (choice & 1) ? RX_CONFIG_VLAN : RX_CONFIG, 3, 0, length, 1'b0, start));
      end
      while (rx_queue[0].size() > 1 || rx_queue[1].size() > 1) @(posedge clk_core);
    end
  endtask

  task automatic wait_rx_drained();
    realtime start = $realtime;
    while (!rx_idle() && $realtime - start < 100_000.0) @(posedge clk_core);
    wait_ns(3_000.0);
  endtask

  // Core and clk_tx reset together, for a case that needs the block as
  // after power-on. Frames still being sent are cut, and launches of the
  // old schedule are forgotten. The receive ports and their counters are
  // left alone.
  task automatic restart_transmit();
    tx_abort_allowed      = 1;
    tx_unexpected_allowed = 1;
    wait_rx_drained();
    rx_check();
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    #(128.0);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    forget_core_state();
    gate0 = new;
    gate1 = new;
    wait_ready();
    launches.delete();
    foreach (tx_sent[port]) begin
      tx_sent[port]          = 0;
      mac_ready_mode[port]   = 0;
      last_launch_sent[port] = 0;
    end
    rx_delivered_count[0]  = 0;
    rx_delivered_count[1]  = 0;
    rx_expected_duplicates = 0;
    rx_expected_rogue      = 0;
    dma_latency_min        = 8;
    dma_latency_max        = 30;
    check_launch_order     = 0;
    tx_abort_allowed       = 0;
    tx_unexpected_allowed  = 0;
  endtask

  // Port's launches up to limit_time all sent
  function automatic void expect_port_sent(int port, longint limit_time);
    int missing = 0;
    string first = "";
    foreach (launches[i]) begin
      if (!launches[i].port_mask[port] || launches[i].epoch != current_epoch || launches[i].launch > limit_time) continue;
      check_count++;
      if (launches[i].state[port] != LAUNCH_SENT) begin
        if (missing == 0) first = $sformatf("stream %0d launch %0d ns", launches[i].stream, launches[i].launch);
        missing++;
      end
    end
    if (missing > 0) fail($sformatf("port %0d: %0d launches were not sent, the first %s", port, missing, first));
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Launch check state for the end of a run
  task automatic finish_tx(longint limit_time, bit drops_allowed);
    check_launches_until(limit_time, drops_allowed);
    note($sformatf("port 0: %0d frames, port 1: %0d frames, worst idle latency %0d and %0d clk_tx edges past the model, time offset %0d to %0d",
                   tx_sent[0], tx_sent[1], worst_latency[0], worst_latency[1],
                   epochs[current_epoch].base.lo, epochs[current_epoch].base.hi));
  endtask

  // Drain windows: from tready rising limit_time the block runs out of beats
  task automatic host_rx_figure(output real rate);
    realtime transfer[$];
    realtime available[$];
    foreach (rx_done[i]) begin
      rx_item item = rx_done[i];
      if (item.outcome != OUTCOME_FULL) continue;
      for (int b = 0; b < item.host_time.size(); b++) begin
        int last = 8 * b + 7;
        int wire_index;
        if (last >= item.data.size() - ((item.kind == RX_RTAG && recovery_enabled) ? 6 : 0))
          last = item.data.size() - 1 - ((item.kind == RX_RTAG && recovery_enabled) ? 6 : 0);
        wire_index = (item.kind == RX_RTAG && recovery_enabled && last >= 16) ? last + 6 : last;
        transfer.push_back(item.host_time[b]);
        available.push_back(item.word_time[wire_index / 2] + 300.0);
      end
    end
    drain_bits = 0;
    drain_ns = 0;
    foreach (drain_start[w]) begin
      realtime first = 0;
      realtime last = 0;
      int      count = 0;
      realtime times[$];
      foreach (transfer[i]) if (transfer[i] >= drain_start[w] && transfer[i] < drain_start[w] + 3_000.0) times.push_back(transfer[i]);
      times.sort();
      foreach (times[j]) begin
        int backlog = 0;
        foreach (transfer[m]) if (transfer[m] > times[j] && available[m] <= times[j]) backlog++;
        if (count == 0) first = times[j];
        last = times[j];
        count++;
        if (backlog == 0) break;
      end
      if (count >= 6) begin
        drain_bits += (count - 1) * 64.0;
        drain_ns   += last - first;
      end
    end
    rate = (drain_ns > 0) ? drain_bits / drain_ns * 1000.0 : 0.0;
  endtask

  // ------------------------------------------------------------------------
  // workload
  // ------------------------------------------------------------------------

  task automatic test_workload();
    config_packet packet;
    real tx_rate;
    real rx_rate;
    longint base;
    power_on();
    check_reset_state();
    packet = new_packet();
    add_stream(packet,   0,     0, 0,  500, 1, 0, 0, 1, 3);
    add_stream(packet,   3,  4500, 0,  300, 1, 0, 0, 1, 6);
    add_stream(packet,   4,  5000, 0, 1000, 0, 1, 0, 0, 2);
    add_stream(packet,   5,  5000, 1,  700, 1, 1, 0, 0, 2);
    add_stream(packet,   7,  8500, 1,  300, 1, 1, 0, 1, 7);
    add_stream(packet,   9, 12500, 0,  200, 0, 0, 0, 0, 1);
    add_stream(packet,   2,   100, 0,  400, 1, 0, 1, 0, 5);
    add_stream(packet,   6,  4200, 0,  400, 0, 0, 1, 0, 0);
    add_stream(packet, 255, 12000, 0,   61, 0, 0, 1, 0, 0);
    cfg_read(packet, SPACE_REGISTERS, REG_ENABLED_STREAMS);
    cfg_read(packet, SPACE_STREAM_B, 4);
    config_run(packet);
    set_gate_list(0, '{8'hFF, 8'hBF, 8'hFF}, '{4000, 2000, 14000}, base);
    set_gate_list(1, '{8'hFF, 8'hDF, 8'hFF}, '{3000, 3000, 14000}, base);
    start_schedule(base, 20_000, 2, 10_000, 100_000);
    swap_gate_lists(3, 3);
    add_cycles(current_epoch, 0, 0, 3);
    measure_tx = 1;
    fork
      rx_line_rate(base + 34_000.0, 20, 8, 1000);
      begin
        while ($realtime < base + 34_000.0) begin
          wait_ns(4_000.0 + random.range(0, 1000));
          host_backlog(40);
        end
      end
    join
    wait_ptp(base + 41_000);
    measure_tx = 0;
    wait_rx_drained();
    rx_check();
    finish_tx(base + 36_000, 0);
    check_counters(0, 0, 0, 0, 0, 0, 0, 1);
    tx_rate = (host_tx_valid_cycles > 0) ? host_tx_beats * 64.0 / (host_tx_valid_cycles * core_period) * 1000.0 : 0.0;
    host_rx_figure(rx_rate);
    $display("FIGURE host_tx_mbps %0.1f", tx_rate);
    $display("FIGURE host_rx_mbps %0.1f", rx_rate);
    expect_true($sformatf("host transmit rate %0.1f Mb/s reaches 2,600", tx_rate), tx_rate >= 2600.0);
    expect_true($sformatf("host receive rate %0.1f Mb/s reaches 2,600", rx_rate), rx_rate >= 2600.0);
  endtask

  // ------------------------------------------------------------------------
  // idle
  // ------------------------------------------------------------------------

  task automatic test_idle();
    longint base;
    power_on();
    check_reset_state();
    start_schedule(base, 4_000, 0, 10_000, 100_000);
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    wait_ns(30_000.0);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    expect_equal("segment requests while idle", request_count, 0);
    expect_equal("frames sent on port 0 while idle", tx_frames[0].size(), 0);
    expect_equal("frames sent on port 1 while idle", tx_frames[1].size(), 0);
    expect_equal("frames delivered while idle", delivered[0].size() + delivered[1].size(), 0);
    check_counters(0, 0, 0, 0, 0, 1, 1, 1);
  endtask

  // ------------------------------------------------------------------------
  // review cases
  // ------------------------------------------------------------------------

  task automatic test_review();
    config_packet packet;
    logic [31:0] value;
    longint base;
    rx_item first;
    rx_item second;
    logic [31:0] dropped[2];
    realtime deadline;
    power_on();
    check_reset_state();

    // Lengths, shortest window, stream 255 at offset 0, oversize, closed gate
    packet = new_packet();
    add_stream(packet, 255,     0, 0,  200, 1, 0, 0, 1, 0);
    for (int i = 0; i < 9; i++) add_stream(packet, 50 + i, 400 + 350 * i, 0, 60 + i, i & 1, 0, i % 3 == 2 ? 0 : i & 1, i % 3 == 2, 1);
    add_stream(packet,  73,  4000, 0, 1522, 1, 0, 0, 1, 2);
    add_stream(packet,  60,  4000, 0, 1522, 0, 0, 0, 0, 3);
    add_stream(packet,  59,  4000, 0, 1521, 1, 0, 1, 0, 3);
    add_stream(packet,  71, 29000, 0,  100, 0, 0, 1, 0, 5);
    add_stream(packet,  72, 29100, 0,  100, 0, 0, 1, 0, 1);
    add_stream(packet,  70, 30000, 0, 1530, 0, 0, 1, 0, 1);
    config_run(packet);
    set_gate_list(1, '{8'hDF}, '{32000}, 0);
    start_schedule(base, 32_000, 3, 10_000, 20_000);
    swap_gate_lists(0, 1);
    add_cycles(current_epoch, 0, 0, 3);
    foreach (launches[i]) if (launches[i].stream == 70 || launches[i].stream == 71) launches[i].required = 0;

    // Errored first copy, then the good copy on the other port
    first  = rx_send(0, RX_RTAG, 17, 500, 300, 1'b1, 0);
    second = rx_send(1, RX_RTAG, 17, 500, 300, 1'b0, $realtime + 6_000.0);
    void'(rx_send(0, RX_RTAG, 17, 501, 200, 1'b0, $realtime + 9_000.0));
    void'(rx_send(1, RX_RTAG, 17, 501, 200, 1'b0, $realtime + 13_000.0));
    void'(rx_send(0, RX_RTAG, 17, 600, 100, 1'b0, $realtime + 16_000.0));
    void'(rx_send(1, RX_RTAG, 17, 502, 100, 1'b0, $realtime + 18_000.0));

    // Every length from 60 to 68, and the longest, both ways
    for (int length = 60; length <= 69; length++) begin
      int size = (length == 69) ? 1521 : length;
      void'(rx_send(0, RX_PLAIN, 1, 0, size, 1'b0, $realtime + 20_000.0));
      void'(rx_send(1, RX_VLAN, 2, 0, size, 1'b0, $realtime + 20_000.0));
      void'(rx_send(0, RX_RTAG, 40, length, size + 6, 1'b0, $realtime + 20_000.0));
      void'(rx_send(1, RX_RTAG, 40, length, size + 6, 1'b0, $realtime + 20_000.0));
    end
    void'(rx_send(0, RX_PLAIN, 1, 0, 1522, 1'b0, $realtime + 20_000.0));
    void'(rx_send(1, RX_PLAIN, 1, 0, 1522, 1'b0, $realtime + 20_000.0));
    void'(rx_send(0, RX_RTAG, 41, 9, 1528, 1'b0, $realtime + 20_000.0));
    void'(rx_send(1, RX_RTAG, 41, 9, 1528, 1'b0, $realtime + 20_000.0));
    wait_rx_drained();

    // History of stream 17 after the good copies
    packet = new_packet();
    cfg_read_expect(packet, SPACE_HISTORY_A, 17, 32'h7, '1);
    cfg_read_expect(packet, SPACE_HISTORY_B, 17, 502, 32'h0001_FFFF);
    config_run(packet);

    wait_ptp(base + 32_000 + 31_000);
    rx_check();
    expect_true("the errored first copy is forwarded with tuser", first.outcome == OUTCOME_FULL && first.outcome_tuser);
    expect_true("the good second copy is forwarded without tuser", second.outcome == OUTCOME_FULL && !second.outcome_tuser);
    read_register(REG_OVERSIZE, value);
    expect_true($sformatf("OVERSIZE_DROPPED %0d counts the oversize frames", value), value == 1 || value == 2);
    check_counters(0, 0, int'(value), 0, 0, 0, 0, 1);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_IRQ_STATUS, 32'h8C, 32'hFF);
    config_run(packet);

    // Drops of cycle 1 behind the closed gate
    // Port 1 frees no word staged after stream 71's frame until that frame
    // is dropped at 81 us, so cycle 1's frames of streams 59 and 73 (launch
    // 68 us, drop 88 us) wait for room. Stream 59's frame may start just
    // before its drop time and is still on MAC 1 here. Stream 73's frame
    // needs room for 381 words on both ports and cannot start on port 1
    // before stream 59's frame ends, so both ports drop it.
    while (tx_in_frame[1]) @(posedge clk_tx);
    finish_tx(base + 32_000 + 20_000, 1);
    foreach (launches[i]) begin
      if (launches[i].stream == 71 && launches[i].cycle == 0)
        expect_true("closed-gate frame of stream 71 is dropped", launches[i].state[1] == LAUNCH_PENDING);
      if (launches[i].stream == 71 && launches[i].cycle == 0) launches[i].state[1] = LAUNCH_SKIPPED;
      if (launches[i].stream == 73 && launches[i].cycle == 1)
        expect_true("cycle 1's frame of stream 73 is dropped on both ports",
                    launches[i].state[0] == LAUNCH_SKIPPED && launches[i].state[1] == LAUNCH_SKIPPED);
    end

    // Drop counts within 10 us, once the freed words have returned
    // The counts are polled rather than read once at the limit, because by
    // then cycle 2's frames leave late behind port 1's backlog and the
    // latency check would take port 0 for idle.
    deadline = $realtime + 10_000.0;
    do begin
      read_register(REG_TX_DROPPED_0, dropped[0]);
      read_register(REG_TX_DROPPED_1, dropped[1]);
    end while ((dropped[0] < count_state(0, LAUNCH_SKIPPED) || dropped[1] < count_state(1, LAUNCH_SKIPPED)) &&
               $realtime < deadline);
    expect_equal("TX_DROPPED_0 after cycle 1", dropped[0], count_state(0, LAUNCH_SKIPPED));
    expect_equal("TX_DROPPED_1 after cycle 1", dropped[1], count_state(1, LAUNCH_SKIPPED));
    early_tlast();
  endtask

  // tlast at the end of the first of three segments
  // DMA ends cycle 1's frame of stream 0 after 256 bytes and sends nothing
  // for its other two requests. The frame is a format error, and the
  // frames of both streams in the next three cycles are staged and sent.
  // Stream 1 is requested 6 us after stream 0, so that no other frame's
  // data arrives before the count is read.
  task automatic early_tlast();
    config_packet packet;
    logic [31:0] value;
    longint base;
    realtime beat_time;
    int cycle = 20_000;
    restart_transmit();
    packet = new_packet();
    add_stream(packet, 0, 2_000, 0, 700, 0, 0, 0, 0, 0);
    add_stream(packet, 1, 8_000, 0, 300, 1, 0, 1, 0, 0);
    config_run(packet);
    start_schedule(base, cycle, 0, 10_000, 100_000);
    add_cycles(current_epoch, 0, 0, 5);

    // Cycle 0's frame is fetched, cycle 1's not yet requested
    wait_ptp(base + 2_000);
    dma_short_stream   = 0;
    dma_short_length   = 256;
    last_beat_taken[0] = 0;
    foreach (launches[i]) if (launches[i].stream == 0 && launches[i].cycle == 1) launches[i].state[0] = LAUNCH_MALFORMED;
    while (last_beat_taken[0] == 0 && ptp_now() < base + 2 * cycle) @(posedge clk_core);
    expect_true("the frame ended early is taken on the host stream", last_beat_taken[0] != 0);
    beat_time = last_beat_taken[0];
    wait_ns(beat_time + 3_000.0 - $realtime);
    read_register(REG_FORMAT_ERRORS, value);
    expect_equal("FORMAT_ERRORS 3 us after tlast on the first of three segments", value, 1);

    wait_ptp(base + 4 * cycle);
    set_control(0, 1);
    wait_ptp(base + 4 * cycle + 18_000);
    finish_tx(base + 4 * cycle + 5_000, 0);
    check_counters(0, 0, 0, 1, 0, 1, 1, 0);
  endtask

  // ------------------------------------------------------------------------
  // time changes
  // ------------------------------------------------------------------------

  // A step keeps the counter's delay, a set starts a new unknown one
  task automatic time_command(int command, longint value);
    config_packet packet = new_packet();
    longint old_edge = tx_edge;
    cfg_write(packet, SPACE_REGISTERS, REG_TIME_LO, value[31:0]);
    cfg_write(packet, SPACE_REGISTERS, REG_TIME_HI, value[63:32]);
    cfg_write(packet, SPACE_REGISTERS, REG_TIME_COMMAND, command);
    config_run(packet);
    if (command == 2) begin
      new_epoch(epochs[current_epoch].base, epochs[current_epoch].edge0, epochs[current_epoch].origin + value,
                epochs[current_epoch].rate);
    end else begin
      automatic time_base base = new;
      base.lo = 0;
      base.hi = int'(tx_edge - old_edge) + 200;
      new_epoch(base, old_edge, value, register_shadow[REG_RATE]);
    end
  endtask

  task automatic test_timestep();
    config_packet packet;
    logic [31:0] value;
    longint base;
    int cycle = 10_000;
    int flushed;
    power_on();
    check_reset_state();
    packet = new_packet();
    add_stream(packet, 10, 1000, 0, 200, 1, 0, 0, 1, 0);
    add_stream(packet, 11, 3000, 0, 150, 1, 1, 0, 1, 1);
    add_stream(packet, 12, 2000, 0, 100, 0, 0, 0, 0, 2);
    add_stream(packet, 13, 4000, 1, 120, 0, 1, 1, 0, 3);
    config_run(packet);
    start_schedule(base, cycle, 0, 10_000, 100_000);
    add_cycles(current_epoch, 0, 0, 3);
    tx_abort_allowed = 1;

    // Step back 2 us in cycle 1, with cycle 2 staged
    wait_ptp(base + cycle + 5_300);
    time_command(2, -2_000);
    flushed = retire_pending(0);
    add_cycles(current_epoch, 3, 3, 2);
    wait_ptp(base + 3 * cycle + 5_300);
    finish_tx(base + 3 * cycle + 5_000, 0);

    // Set back 2 us in cycle 3, with cycle 4 staged
    time_command(1, base + 3 * cycle + 3_500);
    flushed += retire_pending(0);
    add_cycles(current_epoch, 5, 5, 2);
    wait_ptp(base + 5 * cycle + 5_300);
    finish_tx(base + 5 * cycle + 5_000, 0);

    // Step forward 127 cycles in cycle 5; cycle 7 follows as cycle 135
    time_command(2, 127 * cycle);
    flushed += retire_pending(0);
    add_cycles(current_epoch, 135, 7, 3);
    wait_ptp(base + 136 * cycle + 6_000);
    finish_tx(base + 136 * cycle + 5_000, 0);
    read_register(REG_TX_FLUSHED, value);
    note($sformatf("TX_FLUSHED %0d, FLUSHED_LAUNCHES read next; bench retired %0d launches", value, flushed));
    expect_true($sformatf("TX_FLUSHED %0d counts the %0d staged launches", value, flushed), value >= flushed && value <= 2 * flushed);
    read_register(REG_LATE_LAUNCHES, value);
    expect_equal("LATE_LAUNCHES after time changes", value, 0);
    read_register(REG_STATUS, value);
    expect_true("STATUS initialised after time changes", value[0]);
    abort_on_stalled_client();
  endtask

  // Time change while a beat waits on a stalled MAC 0
  // MAC 0 stops after 200 bytes of a 1,522-byte frame and the time then
  // changes. The waiting beat must be taken as it was presented (the
  // MAC monitor compares it on every edge), and the next beat ends the
  // frame with tlast and tuser.
  task automatic stall_and_abort(int command, longint value);
    logic [19:0] waiting;
    logic [19:0] taken[$];
    int edges = 0;
    while (!(tx_in_frame[0] && tx_buffer0.data.size() >= 200)) @(posedge clk_tx);
    mac_ready_mode[0] = 1;
    repeat (3) @(posedge clk_tx);
    expect_true("a beat waits on MAC 0 before the time change", tx_waiting[0] && mac0_tx_tvalid === 1'b1);
    waiting = {mac0_tx_tkeep, mac0_tx_tlast, mac0_tx_tuser, mac0_tx_tdata};
    time_command(command, value);
    void'(retire_pending(0));
    wait_ns(1_000.0);
    mac_ready_mode[0] = 0;
    while (taken.size() < 2 && edges < 100) begin
      @(posedge clk_tx);
      edges++;
      if (mac0_tx_tvalid === 1'b1 && mac0_tx_tready) taken.push_back({mac0_tx_tkeep, mac0_tx_tlast, mac0_tx_tuser, mac0_tx_tdata});
    end
    expect_equal($sformatf("TIME_COMMAND %0d: beats taken on MAC 0 after the wait", command), taken.size(), 2);
    if (taken.size() == 0) return;
    expect_true($sformatf("TIME_COMMAND %0d: the beat taken after the wait is %05x, presented as %05x (tkeep, tlast, tuser, tdata)",
                          command, taken[0], waiting),
                taken[0] === waiting);
    if (taken.size() == 2) expect_true($sformatf("TIME_COMMAND %0d: the beat after the one that waited is %05x, without tlast and tuser",
                          command, taken[1]),
                taken[1][17] === 1'b1 && taken[1][16] === 1'b1);
  endtask

  // A step in cycle 0 and a set in cycle 1
  task automatic abort_on_stalled_client();
    config_packet packet;
    longint base;
    int cycle = 40_000;
    int aborted;
    restart_transmit();
    aborted = tx_aborted[0];
    packet = new_packet();
    add_stream(packet, 33, 2_000, 0, 1522, 0, 0, 0, 0, 0);
    config_run(packet);
    start_schedule(base, cycle, 0, 10_000, 100_000);
    add_cycles(current_epoch, 0, 0, 1);
    tx_abort_allowed = 1;

    // Step in cycle 0, with cycle 1 still in time
    stall_and_abort(2, 500);
    add_cycles(current_epoch, 1, 1, 1);
    wait_ptp(base + cycle - 9_000);
    set_control(0, 1);

    // Set in cycle 1, then counters once the frame's words are freed
    stall_and_abort(1, ptp_now() + 2_000);
    wait_ns(10_000.0);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FLUSHED, 2, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_0, 0, '1);
    config_run(packet);
    expect_equal("frames ended with tuser on port 0", tx_aborted[0] - aborted, 2);
    tx_abort_allowed = 0;
  endtask

  // ------------------------------------------------------------------------
  // further cases
  // ------------------------------------------------------------------------

  task automatic test_further();
    config_packet packet;
    logic [31:0] value;
    longint base;
    int cycle = 25_000;
    int aborted[2];
    int first_frame;
    rx_item cut;
    rx_item intact;
    power_on();
    check_reset_state();

    // Status codes, discarded packets and a refused gate-list write
    packet = new_packet();
    add_command(packet, OP_READ, 7, 0, '0, STATUS_BAD_INDEX, 0, '0, '0);
    add_command(packet, OP_READ, SPACE_REGISTERS, 'h2A, '0, STATUS_BAD_INDEX, 0, '0, '0);
    add_command(packet, OP_READ, SPACE_STREAM_A, 256, '0, STATUS_BAD_INDEX, 0, '0, '0);
    add_command(packet, 3, SPACE_REGISTERS, 0, '0, STATUS_BAD_OP, 0, '0, '0);
    add_command(packet, OP_WRITE, SPACE_GCL0, 5, 32'h0000_10FF, STATUS_REFUSED, 0, '0, '0);
    add_command(packet, OP_READ, SPACE_REGISTERS, REG_ID, '0, STATUS_BAD_OP, 0, '0, '0);
    packet.keeps[packet.keeps.size() - 1] = 8'h0F;
    cfg_read(packet, SPACE_REGISTERS, REG_ID);
    cfg_write(packet, SPACE_REGISTERS, REG_ID, 32'h1234_5678);
    cfg_read(packet, SPACE_REGISTERS, REG_ID);
    config_run(packet);
    packet = new_packet();
    packet.beats[1] = header_beat1(16'h88B6, 16'(packet.tag));
    packet.expect_response = 0;
    cfg_read(packet, SPACE_REGISTERS, REG_ID);
    config_send(packet);
    packet = new_packet();
    packet.beats.delete(1);
    packet.keeps.delete(1);
    packet.expect_response = 0;
    config_send(packet);

    // Segments 1 to 6, a closed gate ahead of another class, a blocked MAC
    packet = new_packet();
    add_stream(packet, 81,  500, 0,  200, 0, 0, 1, 0, 0);
    add_stream(packet, 82, 1500, 0,  400, 1, 0, 1, 0, 0);
    add_stream(packet, 83, 3000, 0,  700, 0, 0, 1, 0, 0);
    add_stream(packet, 84, 6000, 0,  900, 1, 0, 0, 0, 0);
    add_stream(packet, 85, 12000, 0, 1200, 0, 1, 1, 0, 0);
    add_stream(packet, 86, 12000, 1, 1450, 1, 1, 1, 0, 0);
    add_stream(packet, 90, 1000, 0,  300, 0, 0, 0, 0, 4);
    add_stream(packet, 91, 2000, 0,  200, 1, 0, 0, 0, 2);
    add_stream(packet, 92, 11000, 0, 150, 1, 0, 0, 1, 6);
    config_run(packet);
    set_gate_list(0, '{8'hEF, 8'hFF}, '{8000, 12000}, 0);
    start_schedule(base, cycle, 1, 10_000, 10_000);
    swap_gate_lists(2, 0);
    add_cycles(current_epoch, 0, 0, 4);
    fork
      begin
        wait_ptp(base + 200);
        packet = new_packet();
        cfg_read_expect(packet, SPACE_REGISTERS, REG_GCL_CONTROL, 32'h000C_0002, 32'h000F_FFFF);
        config_run(packet);
      end
    join_none

    // Receive overflow: port 0 copy cut while DMA holds tready low
    wait_ptp(base + 1_000);
    host_hold = 1;
    rx_overflow_window[0] = 1;
    cut = rx_send(0, RX_RTAG, 30, 7, 600, 1'b0, 0);
    void'(rx_send(0, RX_PLAIN, 1, 0, 200, 1'b0, 0));
    void'(rx_send(0, RX_VLAN, 1, 0, 100, 1'b0, 0));
    wait_ns(12_000.0);
    host_hold = 0;
    wait_ns(3_000.0);
    rx_overflow_window[0] = 0;
    intact = rx_send(1, RX_RTAG, 30, 7, 600, 1'b0, 0);
    void'(rx_send(0, RX_PLAIN, 1, 0, 300, 1'b0, $realtime + 2_000.0));

    // MAC tready held low on port 0 through cycle 1
    // The frame that starts on port 0 meanwhile waits past its drop time,
    // so it is given up and counted in TX_DROPPED_0. Its first beat waits
    // for MAC 0, and the beat after it ends the frame with tlast and tuser.
    wait_ptp(base + cycle - 2_000);
    mac_ready_mode[0] = 1;
    tx_abort_allowed  = 1;
    aborted           = tx_aborted;
    first_frame       = tx_frames[0].size();
    packet = new_packet();
    cfg_read(packet, SPACE_REGISTERS, REG_ENABLED_STREAMS);
    config_run(packet);
    wait_ptp(base + 2 * cycle + 2_000);
    mac_ready_mode[0] = 0;
    wait_ptp(base + 3 * cycle + 14_000);
    tx_abort_allowed = 0;
    expect_equal("frames ended with tuser on port 0 after MAC 0 held tready low", tx_aborted[0] - aborted[0], 1);
    expect_equal("frames ended with tuser on port 1 while MAC 0 held tready low", tx_aborted[1] - aborted[1], 0);
    for (int i = first_frame; i < tx_frames[0].size(); i++)
      if (tx_frames[0][i].tuser)
        expect_equal("bytes of the frame given up on port 0, its waiting first beat and the abort beat",
                     tx_frames[0][i].data.size(), 4);
    wait_rx_drained();
    rx_check();
    expect_true("the cut copy ends with tuser", cut.outcome == OUTCOME_CUT && cut.outcome_tuser);
    expect_true("the intact copy from port 1 is delivered", intact.outcome == OUTCOME_FULL && !intact.outcome_tuser);
    finish_tx(base + 3 * cycle + 2_000, 1);
    note($sformatf("port 0 launches dropped: %0d", count_state(0, LAUNCH_SKIPPED)));
    expect_true("frames past DROP_LIMIT on the blocked port are dropped", count_state(0, LAUNCH_SKIPPED) > 0);
    check_counters(0, 0, 0, 0, 2, 1, 1, 1);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_HISTORY_B, 30, 7, 32'h0001_FFFF);
    cfg_read_expect(packet, SPACE_HISTORY_A, 30, 1, '1);
    config_run(packet);
    blocked_client();
  endtask

  // Port 0 launches from after_time whose drop time has come by limit_time
  function automatic int drops_due(longint after_time, longint limit_time);
    int count = 0;
    foreach (launches[i])
      if (launches[i].port_mask[0] && launches[i].epoch == current_epoch && launches[i].launch >= after_time &&
          launches[i].launch + drop_limit_ns <= limit_time) count++;
    return count;
  endfunction

  // MAC 0 holds tready low for six cycles in the middle of a frame
  // Port 0's later frames never start, so each is dropped at its launch
  // time plus DROP_LIMIT, and port 1 goes on sending on time. Reads of
  // TX_DROPPED_0 fall 4 us away from every drop time. The frame that
  // waits on MAC 0 passes its own drop time and may be counted as dropped
  // as well. It must end with tlast and tuser once MAC 0 takes beats again.
  task automatic blocked_client();
    config_packet packet;
    longint base;
    longint hold_time;
    longint stuck_launch;
    longint stuck_edge;
    longint sent_time;
    int cycle = 20_000;
    int aborted[2];
    int low;
    int high;
    int found = 0;
    restart_transmit();
    packet = new_packet();
    add_stream(packet, 64,  1_000, 0,  60, 0, 0, 0, 0, 0);
    add_stream(packet, 65,  5_000, 0,  80, 1, 0, 0, 0, 1);
    add_stream(packet, 66,  9_000, 0, 100, 0, 0, 0, 0, 2);
    add_stream(packet, 67, 13_000, 0, 120, 1, 0, 0, 0, 3);
    add_stream(packet, 68,  3_000, 0,  70, 0, 0, 1, 0, 0);
    add_stream(packet, 69,  8_000, 0,  90, 1, 0, 1, 0, 1);
    add_stream(packet, 70, 13_000, 0, 110, 0, 0, 1, 0, 2);
    config_run(packet);
    start_schedule(base, cycle, 0, 16_000, 30_000);
    add_cycles(current_epoch, 0, 0, 12);
    tx_abort_allowed  = 1;
    aborted           = tx_aborted;
    host_wait_longest = 0;

    // Three cycles, then MAC 0 stops in the middle of stream 65's frame
    hold_time = base + 3 * cycle + 5_300;
    wait_ptp(hold_time);
    mac_ready_mode[0] = 1;
    @(posedge clk_tx);
    @(posedge clk_tx);
    expect_true("a frame is in progress on port 0 when MAC 0 holds tready low", tx_in_frame[0]);
    stuck_launch = base + 3 * cycle + 5_000;
    stuck_edge   = tx_first_edge[0];

    for (int n = 5; n <= 9; n += 2) begin
      if (n == 9) begin
        wait_ptp(base + 9 * cycle + 5_300);
        mac_ready_mode[0] = 0;
      end
      wait_ptp(base + n * cycle + 7_000);
      sent_time = ptp_now();
      packet = new_packet();
      add_command(packet, OP_READ, SPACE_REGISTERS, REG_TX_DROPPED_0, '0, STATUS_DONE, 0, '0, '0);
      add_command(packet, OP_READ, SPACE_REGISTERS, REG_TX_DROPPED_1, '0, STATUS_DONE, 0, '0, '0);
      config_run(packet);
      if (packet.read_data.size() < 2) continue;
      low  = drops_due(hold_time, sent_time);
      high = drops_due(hold_time, ptp_now()) + ((stuck_launch + drop_limit_ns <= ptp_now()) ? 1 : 0);
      check_count++;
      if (packet.read_data[0] < low || packet.read_data[0] > high)
        fail($sformatf("TX_DROPPED_0 reads %0d at %0d ns after MAC 0 stopped, expected %0d to %0d",
                       packet.read_data[0], sent_time - hold_time, low, high));
      expect_equal($sformatf("TX_DROPPED_1 at %0d ns after MAC 0 stopped", sent_time - hold_time), packet.read_data[1], 0);
    end

    // Three more cycles with MAC 0 taking beats
    wait_ptp(base + 10 * cycle + 10_000);
    set_control(0, 1);
    wait_ptp(base + 11 * cycle + 16_000);
    finish_tx(base + 11 * cycle + 14_000, 1);
    expect_port_sent(1, base + 11 * cycle + 14_000);
    foreach (tx_frames[0][i]) if (tx_frames[0][i].first_edge == stuck_edge) begin
      found++;
      expect_true($sformatf("the frame that waited on MAC 0 ends with tlast and tuser after %0d bytes",
                            tx_frames[0][i].data.size()),
                  tx_frames[0][i].tuser);
    end
    expect_equal("frames on port 0 that started before MAC 0 stopped and ended after", found, 1);
    expect_equal("frames ended with tuser on port 0", tx_aborted[0] - aborted[0], 1);
    expect_equal("frames ended with tuser on port 1", tx_aborted[1] - aborted[1], 0);
    note($sformatf("longest wait of a host beat: %0d core cycles", host_wait_longest));
    expect_true($sformatf("a host beat waited %0d core cycles for tready", host_wait_longest), host_wait_longest <= 16);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_1, 0, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_1, tx_sent[1], '1);
    config_run(packet);
    tx_abort_allowed = 0;
  endtask

  // ------------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------------

  // Requirement                               Part of the resets run and its check
  // ----------------------------------------  -------------------------------------------------------
  // Each reset alone, in mid-traffic           rst_rxN_n in mid-frame: the frame is lost or ends with
  //                                            tuser; rst_tx_n during a frame: the frame is cut; core
  //                                            reset with both ports busy: tables and registers at
  //                                            reset values, no launch from stale enables
  // Each reset with the ports idle             idle_core_reset: frames and late-staged launches after
  //                                            it, RX_OVERFLOW_p kept; idle_tx_reset: schedule offered
  //                                            in the first core cycle after, late-staged launches;
  //                                            rx_first_cycles: whole frames meet the tail bound
  // No port accepts a transfer in reset        monitors on every edge of a reset: s_axis_tx_tready,
  //                                            m_axis_rx_tvalid, dma_req_valid low in a core reset and
  //                                            tready through initialisation, macN_tx_tvalid low in a
  //                                            clk_tx reset; STATUS bit 1 reads 0 during a clk_tx reset
  // Access in the first cycle after a reset    core_first_cycle (host beat and configuration offered
  //                                            at once, taken only after 256 cycles), tx_first_cycle
  //                                            (time set at release is lost or applied, epoch changes),
  //                                            rx_first_cycles (frame from edge 1 dropped whole, from
  //                                            edge 3 taken whole), launch due as rst_tx_n ends is not
  //                                            sent and counts in TX_FLUSHED
  // Minimum length (128 ns), alone             every pulse_reset of this run
  // Minimum length, together                   all four at once, and in random_resets
  // From a random start state                  random_resets: reset and time drawn from the seed
  // In each cycle of a transfer between clocks sweeps of rst_rx0_n over a frame end, rst_tx_n and the
  //                                            core reset over a time set, and snapshot_sweep over
  //                                            every edge of the snapshot handshake on both sides
  // No snapshot from before a reset            snapshot_across_release: core reset while rst_tx_n is held,
  //                                            snapshot reads at each phase of the clk_tx release

  realtime reset_assert_time;
  realtime reset_release_time;

  task automatic pulse_reset(int which, realtime length);
    reset_assert_time = $realtime;
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_tx_n   = 1'b0;
      2: rst_rx0_n  = 1'b0;
      3: rst_rx1_n  = 1'b0;
      default: begin
        rst_core_n = 1'b0;
        rst_tx_n   = 1'b0;
        rst_rx0_n  = 1'b0;
        rst_rx1_n  = 1'b0;
      end
    endcase
    #(length);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_rx0_n  = 1'b1;
    rst_rx1_n  = 1'b1;
    reset_release_time = $realtime;
  endtask

  // After a core reset the block starts again from its reset values
  task automatic forget_core_state();
    reset_shadow();
    recovery = new;
    recovery_enabled = 1;
    foreach (progress_open[i]) progress_open[i] = 0;
    awaiting.delete();
  endtask

  task automatic after_core_reset();
    forget_core_state();
    wait_ready();
  endtask

  task automatic snapshot_time(output longint value);
    config_packet packet = new_packet();
    cfg_read(packet, SPACE_REGISTERS, REG_SNAPSHOT_LO);
    cfg_read(packet, SPACE_REGISTERS, REG_SNAPSHOT_HI);
    config_run(packet);
    value = {packet.read_data[1], packet.read_data[0]};
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(REG_STATUS, value);
  endtask

  // MAC receive beat in the first cycles after a receive reset
  // A frame that starts while the synchroniser still holds the port in
  // reset is dropped whole, and from the third edge it is taken whole.
  task automatic rx_first_cycles(int port);
    rx_item  item;
    realtime period = rx_period[port];
    for (int first_edge = 1; first_edge <= 4; first_edge++) begin
      wait_rx_drained();
      pulse_reset(2 + port, 128.0);
      if (port == 0) repeat (first_edge - 1) @(posedge clk_rx0);
      else           repeat (first_edge - 1) @(posedge clk_rx1);
      #0.1;
      item = rx_send(port, RX_VLAN, 14, 0, 90 + first_edge, 1'b0, 0);
      while (item.start_time == 0) @(posedge clk_core);
      expect_true($sformatf("port %0d: frame meant for edge %0d after release starts %0.3f ns after it", port,
                            first_edge, item.start_time - reset_release_time),
                  item.start_time > reset_release_time + (first_edge - 1) * period &&
                  item.start_time <= reset_release_time + first_edge * period);
      wait_rx_drained();
      item.disturbed = (first_edge <= 2);
      rx_check();
      if (first_edge == 1)
        expect_equal($sformatf("port %0d: frame started in the first cycle after its reset, outcome", port),
                     item.outcome, OUTCOME_NONE);
      else if (first_edge == 2)
        expect_true($sformatf("port %0d: frame started in the second cycle after its reset is delivered in part", port),
                    item.outcome == OUTCOME_NONE || (item.outcome == OUTCOME_FULL && !item.outcome_tuser));
      else begin
        expect_true($sformatf("port %0d: frame started %0d cycles after its reset is not delivered whole", port,
                              first_edge),
                    item.outcome == OUTCOME_FULL && !item.outcome_tuser);
        expect_rx_tail(item);
      end
    end
  endtask

  // Host beat and configuration in the first cycle after a core reset
  task automatic core_first_cycle();
    config_packet packet = new_packet();
    realtime      offered;
    pulse_reset(0, 128.0);
    forget_core_state();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_STATUS, 32'h1, 32'h1);
    cfg_write(packet, SPACE_REGISTERS, REG_IRQ_ENABLE, 32'h5);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_IRQ_ENABLE, 32'h5, '1);
    cfg_write(packet, SPACE_REGISTERS, REG_IRQ_ENABLE, 32'h0);
    config_send(packet);
    @(posedge clk_core);
    #0.1;
    offered = $realtime;
    expect_true("host beat is not offered in the first clk_core cycle after the core reset",
                s_axis_tx_tvalid === 1'b1 && offered - reset_release_time <= core_period + 0.1);
    config_wait(packet);
    expect_true($sformatf("first host beat after the core reset taken %0.1f ns after release, before initialisation",
                          packet.accepted_time - reset_release_time),
                packet.accepted_time - reset_release_time >= 256 * core_period);
  endtask

  // Configuration across to clk_tx during and just after a clk_tx reset
  // Commands are dropped while the read side of the command FIFO is in
  // reset, so a time set sent at release may be lost or applied, but the
  // time must then be one of the two.
  task automatic tx_first_cycle();
    config_packet packet;
    logic [31:0]  old_status;
    logic [31:0]  reset_status;
    logic [31:0]  new_status;
    longint       value;
    longint       elapsed;
    read_status(old_status);
    rst_tx_n = 1'b0;
    read_status(reset_status);
    expect_equal("STATUS clk_tx alive during the clk_tx reset", reset_status[1], 0);
    wait_ns(128.0);
    rst_tx_n = 1'b1;
    reset_release_time = $realtime;
    packet = new_packet();
    cfg_write(packet, SPACE_REGISTERS, REG_TIME_LO, 32'h4000_0000);
    cfg_write(packet, SPACE_REGISTERS, REG_TIME_HI, 0);
    cfg_write(packet, SPACE_REGISTERS, REG_TIME_COMMAND, 1);
    config_run(packet);
    wait_ns(1_000.0);
    snapshot_time(value);
    elapsed = longint'($realtime - reset_release_time);
    expect_true($sformatf("time %0d ns %0d ns after a time set sent at the clk_tx release", value, elapsed),
                (value > elapsed - 400 && value <= elapsed) ||
                (value > 64'h4000_0000 + elapsed - 600 && value <= 64'h4000_0000 + elapsed));
    read_status(new_status);
    expect_equal("STATUS clk_tx alive after the clk_tx reset", new_status[1], 1);
    expect_true("epoch unchanged by the clk_tx reset", new_status[3:2] != old_status[3:2]);
  endtask

  // Reset swept over each edge of the first snapshot round trips
  // The handshake restarts from its reset state at every release, so
  // asserting the reset again k edges later meets each of its steps in turn.
  task automatic snapshot_sweep(int which, int edges);
    logic [31:0] old_status;
    logic [31:0] new_status;
    for (int offset = 0; offset < edges; offset++) begin
      read_status(old_status);
      pulse_reset(which, 128.0);
      if (which == 0) begin
        repeat (offset) @(posedge clk_core);
      end else begin
        repeat (offset) @(posedge clk_tx);
      end
      pulse_reset(which, 128.0);
      if (which == 0) after_core_reset();
      else wait_ns(1_000.0);
      note($sformatf("%s reset %0d edges into the snapshot handshake", which == 0 ? "core" : "clk_tx", offset));
      check_snapshot();
      read_status(new_status);
      expect_equal($sformatf("STATUS clk_tx alive after reset sweep step %0d", offset), new_status[1], 1);
      if (which == 1) expect_true($sformatf("epoch unchanged by clk_tx reset sweep step %0d", offset),
                                  new_status[3:2] != old_status[3:2]);
    end
  endtask

  // Snapshot reads across the clk_tx release that ends a core reset
  // The core reset clears the copy while rst_tx_n is held, so every read
  // gives 0 until the first handshake after the release completes, and
  // then a time counted from that release. The time is first set far
  // ahead, so that a word captured before the resets stands out. Each step
  // moves the release by one core cycle against the reads of one packet.
  task automatic snapshot_across_release(int steps);
    for (int step = 0; step < steps; step++) begin
      config_packet packet;
      realtime      release_time;
      longint       elapsed;
      int           count;
      time_command(1, 64'h4000_0000);
      wait_ns(1_000.0);
      rst_tx_n = 1'b0;
      wait_ns(128.0);
      rst_core_n = 1'b0;
      #(128.0);
      rst_core_n = 1'b1;
      after_core_reset();

      packet = new_packet();
      for (int i = 0; i < 24; i++) cfg_read(packet, SPACE_REGISTERS, REG_SNAPSHOT_LO);
      config_send(packet);
      while (packet.accepted_edge == 0) @(posedge clk_core);
      repeat (12 + step) @(posedge clk_core);
      rst_tx_n = 1'b1;
      release_time = $realtime;
      config_wait(packet);
      elapsed = longint'($realtime - release_time);
      count = packet.read_data.size();
      note($sformatf("core reset with clk_tx held, release step %0d", step));

      expect_true($sformatf("step %0d: the first snapshot read gives %0d ns, not 0 before the clk_tx release", step,
                            count > 0 ? packet.read_data[0] : -1),
                  count > 0 && packet.read_data[0] == 0);
      expect_true($sformatf("step %0d: the last snapshot read still gives 0, before any handshake after the release",
                            step),
                  count > 0 && packet.read_data[count - 1] != 0);
      foreach (packet.read_data[i])
        expect_true($sformatf("step %0d: snapshot read %0d gives %0d ns, more than the %0d ns since the clk_tx release",
                              step, i, packet.read_data[i], elapsed),
                    packet.read_data[i] <= elapsed);
      wait_ns(1_000.0);
      check_snapshot();
    end
  endtask

  // Minimum-length resets at random times in mid-traffic
  // Frames in flight around a reset may be lost or cut, and the frames
  // sent after it must arrive whole.
  task automatic random_resets(int trials);
    rx_item fresh[2];
    for (int trial = 0; trial < trials; trial++) begin
      int which = random.range(0, 4);
      for (int port = 0; port < 2; port++) begin
        void'(rx_send(port, RX_PLAIN, 15, 0, random.range(60, 600), 1'b0, 0));
        void'(rx_send(port, RX_VLAN, 16, 0, random.range(60, 600), 1'b0, 0));
      end
      #(random.range(100, 6_000) * 1.0 + random.range(0, 999) / 1000.0);
      for (int port = 0; port < 2; port++) begin
        foreach (rx_sent[port][i]) rx_sent[port][i].disturbed = 1;
        foreach (rx_queue[port][i]) rx_queue[port][i].disturbed = 1;
      end
      note($sformatf("random reset %0d of %0d: %s", trial + 1, trials,
                     which == 4 ? "all four" : which == 0 ? "rst_core_n" : which == 1 ? "rst_tx_n" :
                     which == 2 ? "rst_rx0_n" : "rst_rx1_n"));
      pulse_reset(which, 128.0);
      if (which == 0 || which == 4) after_core_reset();
      wait_rx_drained();
      rx_check();
      rx_port_reset[0] = 0;
      rx_port_reset[1] = 0;
      for (int port = 0; port < 2; port++) fresh[port] = rx_send(port, RX_PLAIN, 17, 0, 200, 1'b0, 0);
      wait_rx_drained();
      rx_check();
      for (int port = 0; port < 2; port++)
        expect_true($sformatf("port %0d: frame after random reset %0d is not delivered whole", port, trial + 1),
                    fresh[port].outcome == OUTCOME_FULL && !fresh[port].outcome_tuser);
      if (which == 1 || which == 4) wait_ns(1_000.0);
      check_snapshot();
    end
  endtask

  task automatic test_resets();
    config_packet packet;
    longint base;
    longint value;
    int cycle = 10_000;
    rx_item victim;
    logic [31:0] flushed;
    power_on();
    check_reset_state();

    // Receive reset alone in mid-frame, then a frame at once
    for (int port = 0; port < 2; port++) begin
      victim = rx_send(port, RX_PLAIN, 5, 0, 800, 1'b0, 0);
      void'(rx_send(1 - port, RX_VLAN, 5, 0, 800, 1'b0, 0));
      wait_ns(2_000.0);
      victim.disturbed = 1;
      pulse_reset(2 + port, 128.0);
      void'(rx_send(port, RX_PLAIN, 5, 0, 100, 1'b0, 0));
      rx_queue[port][0].disturbed = 1;
      void'(rx_send(port, RX_VLAN, 6, 0, 120, 1'b0, 0));
      wait_rx_drained();
      expect_true($sformatf("the frame cut by the port %0d reset is not delivered clean", port),
                  victim.outcome == OUTCOME_NONE || victim.outcome_tuser);
    end
    rx_check();

    // Sweep a receive reset over the crossing of a frame end
    for (int offset = 0; offset < 8; offset++) begin
      victim = rx_send(0, RX_PLAIN, 7, 0, 64, 1'b0, 0);
      while (victim.end_time == 0) @(posedge clk_rx0);
      repeat (offset) @(posedge clk_rx0);
      victim.disturbed = 1;
      pulse_reset(2, 128.0);
      wait_ns(500.0);
      void'(rx_send(0, RX_PLAIN, 8, 0, 64, 1'b0, 0));
      wait_rx_drained();
    end
    rx_check();

    // Transmit traffic, then clk_tx reset alone during a frame
    packet = new_packet();
    add_stream(packet, 20, 1000, 0, 1000, 1, 0, 0, 1, 0);
    add_stream(packet, 21, 2000, 0,  200, 0, 0, 1, 0, 0);
    config_run(packet);
    start_schedule(base, cycle, 0, 10_000, 100_000);
    add_cycles(current_epoch, 0, 0, 2);
    wait_ptp(base + 2_000 - 128);
    tx_abort_allowed = 1;
    pulse_reset(1, 128.0);
    void'(retire_pending(0));
    read_register(REG_TX_FLUSHED, flushed);
    expect_true("the launch due as clk_tx left reset was not counted in TX_FLUSHED", flushed >= 1);
    wait_ns(200.0);
    time_command(1, base - 3_000);
    add_cycles(current_epoch, 2, 2, 2);
    wait_ptp(base + 3 * cycle + 6_000);
    finish_tx(base + 2 * cycle + 5_000, 0);

    // Sweep a clk_tx reset over the crossing of a time set
    for (int offset = 0; offset < 8; offset++) begin
      packet = new_packet();
      cfg_write(packet, SPACE_REGISTERS, REG_TIME_LO, 32'h4000_0000);
      cfg_write(packet, SPACE_REGISTERS, REG_TIME_HI, 0);
      cfg_write(packet, SPACE_REGISTERS, REG_TIME_COMMAND, 1);
      config_run(packet);
      repeat (offset) @(posedge clk_tx);
      pulse_reset(1, 128.0);
      wait_ns(1_000.0);
      snapshot_time(value);
      expect_true($sformatf("time %0d ns after a clk_tx reset %0d cycles after a set", value, offset),
                  (value >= 0 && value < 3_000) || (value >= 64'h4000_0000 && value < 64'h4000_0000 + 8_000));
    end
    void'(retire_pending(0));

    // Core reset alone in mid-traffic; the next packet waits for initialisation
    tx_abort_allowed = 1;
    tx_unexpected_allowed = 1;
    victim = rx_send(0, RX_PLAIN, 9, 0, 1000, 1'b0, 0);
    void'(rx_send(1, RX_RTAG, 9, 3, 1000, 1'b0, 0));
    wait_ns(3_000.0);
    victim.disturbed = 1;
    rx_queue[1] = {};
    foreach (rx_sent[1][i]) rx_sent[1][i].disturbed = 1;
    pulse_reset(0, 128.0);
    after_core_reset();
    packet = new_packet();
    cfg_read(packet, SPACE_REGISTERS, REG_ENABLED_STREAMS);
    cfg_read(packet, SPACE_STREAM_B, 20);
    cfg_read(packet, SPACE_STREAM_B, 21);
    cfg_read_expect(packet, SPACE_HISTORY_B, 9, 32'h0001_0000, 32'h0001_FFFF);
    config_run(packet);
    wait_rx_drained();
    foreach (rx_sent[0][i]) rx_sent[0][i].disturbed = 1;
    foreach (rx_sent[1][i]) rx_sent[1][i].disturbed = 1;
    rx_check();
    rx_delivered_count[0] = 0;
    rx_delivered_count[1] = 0;
    tx_unexpected_allowed = 0;
    void'(retire_pending(0));
    tx_sent[0] = 0;
    tx_sent[1] = 0;

    // Stale enables must not launch after the tables are initialised
    request_count = 0;
    start_schedule(base, cycle, 0, 10_000, 100_000);
    wait_ptp(base + 2 * cycle);
    expect_equal("segment requests after the core reset", request_count, 0);
    check_counters(0, 0, 0, 0, 0, 1, 0, 0);

    // Core reset swept over the crossing of a time set
    read_rx_port_counters();
    for (int offset = 0; offset < 6; offset++) begin
      packet = new_packet();
      cfg_write(packet, SPACE_REGISTERS, REG_TIME_LO, 32'h2000_0000);
      cfg_write(packet, SPACE_REGISTERS, REG_TIME_HI, 0);
      cfg_write(packet, SPACE_REGISTERS, REG_TIME_COMMAND, 1);
      config_send(packet);
      while (packet.accepted_edge == 0) @(posedge clk_core);
      repeat (offset + 2) @(posedge clk_core);
      pulse_reset(0, 128.0);
      after_core_reset();
      snapshot_time(value);
      expect_true($sformatf("clk_tx time %0d ns after a core reset %0d cycles into a set", value, offset),
                  value > 0);
      check_reset_state(1'b1);
    end

    // All four together at the minimum length
    pulse_reset(4, 128.0);
    after_core_reset();
    check_reset_state();
    snapshot_time(value);
    expect_true($sformatf("time %0d ns after all resets", value), value < 8_000);
    void'(rx_send(0, RX_RTAG, 12, 1, 200, 1'b0, 0));
    void'(rx_send(1, RX_RTAG, 12, 1, 200, 1'b0, 0));
    wait_rx_drained();
    rx_check();
    check_counters(0, -1, 0, 0, 0, 0, 0, 0);

    // First cycle after each reset
    core_first_cycle();
    tx_first_cycle();
    rx_first_cycles(0);
    rx_first_cycles(1);

    // Snapshot handshake sweeps
    snapshot_sweep(1, 12);
    snapshot_sweep(0, 12);
    snapshot_across_release(4);

    random_resets(8);
    idle_core_reset();
    idle_tx_reset();
    tx_reset_waiting_for_room();
  endtask

  // clk_tx reset while a replicated frame waits for staging room
  // Stream 34's 1,522-byte frame fills 381 of port 0's 512 words, so stream
  // 35 gets two of its six segments and the third waits until 34 leaves.
  // The reset comes between, with no host beat due. The rest of 35's frame
  // must be consumed without staging, and cycle 1 fetched and sent. Each
  // port counts its frames in TX_FLUSHED: 34 on port 0 and 35 on both.
  // Stream 34 is cut to 200 bytes for cycle 1, so that both of its frames
  // fit in port 0's buffer and leave on time.
  task automatic tx_reset_waiting_for_room();
    config_packet packet;
    longint base;
    int cycle = 40_000;
    restart_transmit();
    dma_latency_min = 100;
    dma_latency_max = 100;
    requests_per_stream[34] = 0;
    requests_per_stream[35] = 0;
    packet = new_packet();
    add_stream(packet, 34, 20_000, 0, 1522, 0, 0, 0, 0, 0);
    add_stream(packet, 35, 21_000, 0, 1522, 1, 0, 0, 1, 0);
    config_run(packet);
    start_schedule(base, cycle, 0, 16_000, 100_000);
    add_cycles(current_epoch, 0, 0, 1);

    wait_ptp(base + 15_000);
    expect_equal("requests of stream 34 before the clk_tx reset", requests_per_stream[34], 6);
    expect_equal("requests of stream 35 before the clk_tx reset", requests_per_stream[35], 2);
    expect_true("no host beat is due when clk_tx is reset", requests.size() == 0 && segment_beats.size() == 0);
    note("clk_tx reset with a frame waiting for staging room");
    pulse_reset(1, 160.0);
    void'(retire_pending(0));

    // Cycle 1's sweep is still ahead of the time set
    wait_ns(200.0);
    time_command(1, base + 15_000);
    packet = new_packet();
    add_stream(packet, 34, 20_000, 0, 200, 0, 0, 0, 0, 0);
    config_run(packet);
    add_cycles(current_epoch, 1, 1, 1);
    wait_ptp(base + cycle - 12_000);
    set_control(0, 1);

    // Counters once the last frame's words are freed
    wait_ptp(base + cycle + 44_000);
    finish_tx(base + cycle + 22_000, 0);
    expect_equal("requests of stream 35", requests_per_stream[35], 12);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FLUSHED, 3, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_0, 2, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_1, 1, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_FORMAT_ERRORS, 0, '1);
    config_run(packet);
    dma_latency_min = 8;
    dma_latency_max = 30;
  endtask

  // Core reset with both ports idle
  // Both ports send and receive a frame first, so that the freed pointers
  // and the receive FIFOs' pointers are away from their reset values. No
  // port then moves for 2.5 us before the reset and 3 us after it. After
  // initialisation each port receives a frame and sends one staged as late
  // as the interface allows.
  task automatic idle_core_reset();
    config_packet packet;
    longint base;
    int cycle = 20_000;
    rx_item fresh[2];
    tx_abort_allowed = 0;
    packet = new_packet();
    add_stream(packet, 26, 2_000, 0, 200, 0, 0, 0, 0, 0);
    add_stream(packet, 27, 2_600, 0, 160, 0, 0, 1, 0, 0);
    config_run(packet);
    start_schedule(base, cycle, 0, 10_000, 100_000);
    add_cycles(current_epoch, 0, 0, 1);
    void'(rx_send(0, RX_PLAIN, 18, 0, 300, 1'b0, 0));
    void'(rx_send(1, RX_VLAN, 18, 0, 300, 1'b0, 0));
    wait_ptp(base - 9_000);
    set_control(0, 1);
    wait_ptp(base + 4_000);
    finish_tx(base + 3_000, 0);
    wait_rx_drained();
    rx_check();
    read_rx_port_counters();
    wait_ns(2_500.0);
    note("core reset with both ports idle");
    pulse_reset(0, 128.0);
    after_core_reset();

    // Cycle 0 again, as the counter restarts
    packet = new_packet();
    add_stream(packet, 28, 6_000, 0, 120, 0, 0, 0, 0, 0);
    add_stream(packet, 29, 7_000, 0, 130, 0, 0, 1, 0, 0);
    config_run(packet);
    for (int port = 0; port < 2; port++) fresh[port] = rx_send(port, RX_PLAIN, 19, 0, 100, 1'b0, 0);
    start_schedule(base, cycle, 0, 10_000, 100_000);
    add_cycles(current_epoch, 0, 0, 1);
    stage_late(28, base + 6_000);
    stage_late(29, base + 7_000);
    wait_ptp(base - 9_000);
    set_control(0, 1);
    wait_ptp(base + 9_000);
    for (int stream = 28; stream <= 29; stream++)
      expect_staged_late(stream - 28, stream, base + 6_000 + 1_000 * (stream - 28));
    finish_tx(base + 8_000, 0);
    wait_rx_drained();
    rx_check();
    for (int port = 0; port < 2; port++)
      expect_true($sformatf("port %0d: frame after the idle core reset is delivered whole", port),
                  fresh[port].outcome == OUTCOME_FULL && !fresh[port].outcome_tuser);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_OVERFLOW_0, rx_port_counters[2], 32'hFFFF);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_OVERFLOW_1, rx_port_counters[3], 32'hFFFF);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_0, 1, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_1, 1, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_FRAMES_0, 1, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_FRAMES_1, 1, '1);
    config_run(packet);
  endtask

  // clk_tx reset with both ports idle, and the schedule offered at once
  // Cycle 0 has run, so the walker goes on with cycle 1, which the time
  // counted from the release reaches after 20 us. The configuration is
  // offered in the first core cycle after the release, and each port then
  // sends a frame staged as late as the interface allows.
  task automatic idle_tx_reset();
    config_packet packet;
    longint base = 0;
    int cycle = 20_000;
    wait_ns(2_500.0);
    note("clk_tx reset with both ports idle");
    pulse_reset(1, 128.0);
    packet = new_packet();
    cfg_write(packet, SPACE_REGISTERS, REG_BASE_TIME_LO, 0);
    cfg_write(packet, SPACE_REGISTERS, REG_BASE_TIME_HI, 0);
    cfg_write(packet, SPACE_REGISTERS, REG_CYCLE_TIME, cycle);
    cfg_write(packet, SPACE_REGISTERS, REG_CONTROL, 32'h5);
    config_run(packet);
    note($sformatf("configuration after the clk_tx reset taken %0.1f ns after the release",
                   packet.accepted_time - reset_release_time));
    schedule.base_time  = base;
    schedule.cycle_time = cycle;
    for (int port = 0; port < 2; port++) begin
      gates(port).base_time  = base;
      gates(port).cycle_time = cycle;
    end
    add_cycles(current_epoch, 1, 1, 1);
    stage_late(28, base + cycle + 6_000);
    stage_late(29, base + cycle + 7_000);
    wait_ptp(base + cycle - 9_000);
    set_control(0, 1);
    wait_ptp(base + cycle + 9_000);
    for (int stream = 28; stream <= 29; stream++)
      expect_staged_late(stream - 28, stream, base + cycle + 6_000 + 1_000 * (stream - 28));
    finish_tx(base + cycle + 8_000, 0);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_0, 2, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_1, 2, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FLUSHED, 0, '1);
    config_run(packet);
  endtask

  // ------------------------------------------------------------------------
  // clock gating
  // ------------------------------------------------------------------------

  task automatic test_gating();
    config_packet packet;
    longint base = 0;
    int cycle = 4_000;
    rx_item item;
    power_on();
    wait_ns(6_000.0);
    check_reset_state();

    // Receive after idle, with the host stream held back for a while
    wait_ns(5_000.0);
    item = rx_send(1, RX_VLAN, 3, 0, 90, 1'b0, 0);
    wait_ns(4_000.0);
    host_hold = 1;
    void'(rx_send(0, RX_RTAG, 4, 77, 70, 1'b0, 0));
    packet = new_packet();
    cfg_read(packet, SPACE_REGISTERS, REG_CONTROL);
    config_send(packet);
    wait_ns(3_000.0);
    host_hold = 0;
    config_wait(packet);
    wait_rx_drained();
    rx_check();

    // Start after idle: the first cycle keeps n mod 128 equal to X mod 128
    set_schedule(base, cycle, 0, 10_000, 100_000);
    packet = new_packet();
    add_stream(packet, 5, 1000, 0, 100, 1, 1, 0, 1, 0);
    add_stream(packet, 6,  500, 0,  80, 0, 0, 1, 0, 0);
    config_run(packet);
    time_command(1, 493_800);
    wait_ns(2_000.0);
    dma_latency_min = 150;
    dma_latency_max = 300;
    set_control(1, 1);
    add_cycles(current_epoch, 128, 0, 12);
    wait_ptp(131 * cycle + 5_000);
    finish_tx(131 * cycle + 3_000, 0);

    // Configuration and receive after a long idle gap
    set_control(0, 1);
    packet = new_packet();
    add_command(packet, OP_WRITE, SPACE_STREAM_B, 5, '0, STATUS_DONE, 0, '0, '0);
    add_command(packet, OP_WRITE, SPACE_STREAM_B, 6, '0, STATUS_DONE, 0, '0, '0);
    config_run(packet);
    schedule.word_b[5] = '0;
    schedule.word_b[6] = '0;
    wait_ns(12_000.0);
    packet = new_packet();
    cfg_read(packet, SPACE_REGISTERS, REG_ENABLED_STREAMS);
    cfg_read(packet, SPACE_STREAM_A, 5);
    config_run(packet);
    void'(rx_send(0, RX_PLAIN, 3, 0, 61, 1'b0, 0));
    wait_rx_drained();
    rx_check();
    check_counters(0, 0, 0, 0, 0, 1, 1, 1);

    // Lone 60- and 61-byte frames, each at a port idle for 3 us
    for (int length = 60; length <= 61; length++) begin
      for (int port = 0; port < 2; port++) begin
        item = rx_send(port, RX_PLAIN, 8, 0, length, 1'b0, 0);
        wait_rx_drained();
        rx_check();
        expect_true($sformatf("port %0d: lone %0d-byte frame is delivered whole", port, length),
                    item.outcome == OUTCOME_FULL && !item.outcome_tuser);
        expect_rx_tail(item);
      end
    end
    check_counters(0, 0, 0, 0, 0, 1, 1, 1);
  endtask

  // ------------------------------------------------------------------------
  // launch queue and request lists
  // ------------------------------------------------------------------------

  task automatic test_queue();
    config_packet packet;
    logic [31:0] value;
    longint base;
    int cycle = 40_000;
    int rank;
    power_on();
    check_reset_state();

    // Time step while the port 1 head has issued part of its segments
    packet = new_packet();
    add_stream(packet, 30, 1_000, 0, 1_400, 0, 1, 1, 0, 0);
    add_stream(packet, 31, 3_000, 0,   200, 0, 1, 1, 0, 0);
    add_stream(packet, 32, 1_000, 1,   300, 0, 1, 1, 0, 0);
    config_run(packet);
    dma_stall_stream = 30;
    start_schedule(base, cycle, 0, 20_000, 100_000);
    add_cycles(current_epoch, 0, 0, 1);
    wait_ptp(base - 16_000);
    expect_true("DMA holds the second segment request of stream 30", dma_stalled && dma_req_valid === 1'b1);
    time_command(2, 0);
    void'(retire_pending(0));
    add_cycles(current_epoch, 1, 1, 1);

    // Stream 32 is queued behind the held frame before DMA goes on
    wait_ptp(base + cycle - 17_000);
    dma_stall_stream  = -1;
    dma_ready_percent = 100;
    wait_ptp(base + cycle - 16_000);
    set_control(0, 1);
    wait_ptp(base + cycle + 4_000);
    finish_tx(base + cycle + 2_000, 0);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_FLUSHED_LAUNCHES, 1, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FLUSHED, 1, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_0, 0, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_1, 0, '1);
    for (int stream = 30; stream <= 32; stream++) cfg_write(packet, SPACE_STREAM_B, stream, '0);
    config_run(packet);

    // Forty-seven launches of one window, inserted out of launch order
    cycle = 56_000;
    for (int group = 0; group < 5; group++) begin
      packet = new_packet();
      for (int s = 9 * group; s < 9 * group + 9; s++) begin
        rank = (s * 29) % 45;
        add_stream(packet, 100 + s, 3_000 + 1_200 * rank, 0, 60 + s, 0, 0, rank % 2, 0, 0);
      end
      config_run(packet);
    end
    packet = new_packet();
    add_stream(packet, 150, 3_000 + 1_200 * 10, 0, 64, 0, 0, 0, 0, 0);
    add_stream(packet, 151, 3_000 + 1_200 * 21, 0, 64, 0, 0, 1, 0, 0);
    config_run(packet);

    // Two cycles have run, so the schedule goes on with cycle 2
    base = ((ptp_now() + 20_000 + 3_200 + 4_000) / cycle + 1) * cycle - 2 * cycle;
    set_schedule(base, cycle, 0, 20_000, 100_000);
    set_control(1, 1);
    add_cycles(current_epoch, 2, 2, 2);
    check_launch_order = 1;

    // The last launches of cycle 2 leave while cycle 3 fills the queue
    wait_ptp(base + 3 * cycle);
    mac_ready_mode[0] = 2;
    wait_ptp(base + 3 * cycle + 5_000);
    set_control(0, 1);
    wait_ptp(base + 4 * cycle + 3_000);
    mac_ready_mode[0] = 0;
    finish_tx(base + 4 * cycle, 0);
    expect_equal("frames sent on port 0", tx_sent[0], 2 * 24);
    expect_equal("frames sent on port 1", tx_sent[1], 1 + 2 * 23);
    read_register(REG_LATE_LAUNCHES, value);
    expect_equal("LATE_LAUNCHES with a full queue", value, 0);
    read_register(REG_TX_FRAMES_0, value);
    expect_equal("TX_FRAMES_0", value, tx_sent[0]);
    read_register(REG_TX_FRAMES_1, value);
    expect_equal("TX_FRAMES_1", value, tx_sent[1]);
    full_staging_buffer();
    staging_slot_rotation();
    for (int variant = 1; variant <= 4; variant++) launch_after_bulk_free(variant);
    next_frame_behind_maximum_frame();
    room_after_drops_faster_than_clk_tx();
  endtask

  // Port 1 staging buffer full of frames that wait for their launches
  // With a lead time of 30 us every frame of the cycle is requested before
  // the first launch. Streams 160 to 163 stage 450 of the 512 words, so
  // port 1 holds four frames and stream 164 waits for room until stream
  // 160 leaves, and stream 165 until stream 161 leaves. A freed pointer
  // that runs ahead of the oldest staged frame lets those writes land on
  // frames still to be sent, which the byte compare at the MAC shows.
  task automatic full_staging_buffer();
    config_packet packet;
    longint base;
    int cycle = 32_000;
    int lengths[6] = '{800, 400, 300, 300, 800, 400};
    int offsets[6] = '{1_000, 8_000, 12_000, 15_000, 18_000, 25_000};
    restart_transmit();
    foreach (lengths[i]) requests_per_stream[160 + i] = 0;
    packet = new_packet();
    foreach (lengths[i]) add_stream(packet, 160 + i, offsets[i], 0, lengths[i], 0, 0, 1, 0, 0);
    config_run(packet);
    start_schedule(base, cycle, 0, 30_000, 100_000);
    add_cycles(current_epoch, 0, 0, 1);
    check_launch_order = 1;

    // Cycle 1 is never swept
    wait_ptp(base + cycle - 30_000 - 3_200 - 1_000);
    set_control(0, 1);
    wait_ptp(base + offsets[0] - 500);
    for (int i = 0; i < 4; i++)
      expect_equal($sformatf("requests of stream %0d before the first launch", 160 + i),
                   requests_per_stream[160 + i], segments_of(lengths[i]));
    expect_equal("requests of stream 164 before the first launch", requests_per_stream[164], 0);
    expect_equal("requests of stream 165 before the first launch", requests_per_stream[165], 0);

    wait_ptp(base + cycle + 2_000);
    finish_tx(base + cycle, 0);
    expect_port_sent(1, base + cycle);
    expect_equal("frames sent on port 1 from a full staging buffer", tx_sent[1], 6);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_1, 6, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_1, 0, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FLUSHED, 0, '1);
    config_run(packet);
  endtask

  // Port 1 staging slots taken in turn from a full buffer
  // Each frame takes 120 of the 512 words, so four staged frames leave 32
  // words and the next frame waits for the oldest one to leave. Its record
  // then takes the slot just freed, so each slot in turn is the oldest one
  // holding words while a frame waits. Launches are 10 us apart with a
  // 50 us lead time, so that a freed pointer that passes over any single
  // slot lets the waiting frames be requested before the launch ahead of
  // them and written over that frame before it is read.
  task automatic staging_slot_rotation();
    config_packet packet;
    longint base;
    int frames = 12;
    int length = 480;
    int spacing = 10_000;
    int lead = 50_000;
    int cycle = 120_000;
    restart_transmit();
    for (int i = 0; i < frames; i++) requests_per_stream[166 + i] = 0;
    packet = new_packet();
    for (int i = 0; i < frames; i++) add_stream(packet, 166 + i, 1_000 + spacing * i, 0, length, 0, 0, 1, 0, 0);
    config_run(packet);
    start_schedule(base, cycle, 0, lead, 100_000);
    add_cycles(current_epoch, 0, 0, 1);
    check_launch_order = 1;

    fork
      // Cycle 1 is never swept
      begin
        wait_ptp(base + cycle - lead - 3_200 - 1_000);
        set_control(0, 1);
      end

      // Room before each launch
      for (int i = 0; i + 4 < frames; i++) begin
        wait_ptp(base + 1_000 + spacing * i - 500);
        expect_equal($sformatf("requests of stream %0d before the launch of stream %0d", 169 + i, 166 + i),
                     requests_per_stream[169 + i], segments_of(length));
        expect_equal($sformatf("requests of stream %0d before the launch of stream %0d", 170 + i, 166 + i),
                     requests_per_stream[170 + i], 0);
      end
    join

    wait_ptp(base + cycle + 2_000);
    finish_tx(base + cycle, 0);
    expect_port_sent(1, base + cycle);
    expect_equal("frames sent on port 1 with the slots taken in turn", tx_sent[1], frames);
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_1, frames, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_1, 0, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FLUSHED, 0, '1);
    config_run(packet);
  endtask

  // Launches dispatched just after a bulk free of port 0 staging words
  // L0 (stream 180, class 1) on port 0 and L1 (stream 181, class 0) on
  // port 1 are 1,522-byte frames launched at 70 us and 70.008 us, so both
  // are dispatched at 50 us, just after port 0 has freed 450 to 500 words
  // at once. In variant 1 frame P waits at the closed class 0 gate while
  // Q1 to Q3 (class 1), staged behind it, leave at their launch times,
  // and P leaves from 49.3 us. In variants 2 and 3 class 0 frames are
  // dropped at their drop limit from 49.7 us. The DMA latency of 866 core
  // cycles (10,392 ns) from request to first beat is the lead time less
  // 9.6 us, the most that the lead time covers, and both MAC clients hold
  // tready high. Every L0 and L1 must then start within four clk_tx cycles
  // of its launch time, and only the class 0 frames of variants 2 and 3
  // may be dropped. Variant 4 runs the frames of variant 1 for six cycles,
  // in which P starts at words 0, 377, 242, 107, 484 and 349, and checks
  // that Q3 is requested while P still waits at its gate.
  task automatic launch_after_bulk_free(int variant);
    config_packet packet;
    logic [31:0]  value;
    longint       base;
    longint       phase_edge;
    int           layout = (variant == 4) ? 1 : variant;
    int           cycle = 100_000;
    int           cycles = (variant == 4) ? 6 : 2;
    int           lead = 20_000;
    int           drop_limit = (layout == 1) ? 0 : (layout == 2) ? 10_000 : 1_000;
    int           closed = (layout == 1) ? 20_300 : 31_000;
    int           dropped = (layout == 1) ? 0 : (layout == 2) ? 3 : 2;
    int           sent = (layout == 1) ? 5 : 1;
    restart_transmit();
    note($sformatf("launches after a bulk free, variant %0d", variant));
    phase_edge        = tx_edge;
    dma_latency_min   = 866;
    dma_latency_max   = 866;
    mac_ready_mode[0] = 3;
    mac_ready_mode[1] = 3;

    packet = new_packet();
    add_stream(packet, 180, 70_000, 0, 1_522, 0, 0, 0, 0, 1);
    add_stream(packet, 181, 70_008, 0, 1_522, 0, 0, 1, 0, 0);
    case (layout)
      1: begin
        add_stream(packet, 182, 30_000, 0,    60, 0, 0, 0, 0, 0);
        add_stream(packet, 183, 31_000, 0, 1_522, 0, 0, 0, 0, 1);
        add_stream(packet, 184, 44_000, 0,   208, 0, 0, 0, 0, 1);
        add_stream(packet, 185, 46_000, 0,   240, 0, 0, 0, 0, 1);
      end
      2: begin
        add_stream(packet, 182, 39_700, 0, 1_522, 0, 0, 0, 0, 0);
        add_stream(packet, 183, 39_750, 0,   208, 0, 0, 0, 0, 0);
        add_stream(packet, 184, 39_800, 0,   240, 0, 0, 0, 0, 0);
      end
      default: begin
        add_stream(packet, 182, 48_700, 0, 1_522, 0, 0, 0, 0, 0);
        add_stream(packet, 183, 48_750, 0,   256, 0, 0, 0, 0, 0);
      end
    endcase
    config_run(packet);
    set_gate_list(0, '{8'hFF, 8'hFE, 8'hFF}, '{29_000, closed, cycle - 29_000 - closed}, base);

    // Cycle 0 starts as soon as its sweep can begin in time
    base = ((ptp_now() + lead + 3_200 + 4_000) / 1_000 + 1) * 1_000;
    set_schedule(base, cycle, 0, lead, drop_limit);
    gate0.active_from = base;
    gate1.active_from = base;
    set_control(1, 1);
    swap_gate_lists(3, 0);
    add_cycles(current_epoch, 0, 0, cycles);

    fork
      // Stop after the sweep of the last cycle
      begin
        wait_ptp(base + (cycles - 1) * cycle - 10_000);
        set_control(0, 1);
      end

      begin
        if (variant == 4) expect_request_behind_closed_gate(base, cycle, cycles);
      end
    join
    wait_ptp(base + (cycles - 1) * cycle + 90_000);

    // Class 0 frames of variants 2 and 3 are left to TX_DROPPED_0
    foreach (launches[i]) begin
      if (launches[i].stream < 182 || launches[i].stream >= 182 + dropped) continue;
      launches[i].required = 0;
      expect_true($sformatf("variant %0d: port 0 stream %0d launch %0d ns is sent, it should be dropped at its drop limit",
                            variant, launches[i].stream, launches[i].launch),
                  launches[i].state[0] == LAUNCH_PENDING);
    end
    finish_tx(base + (cycles - 1) * cycle + 80_000, 0);

    // First beat of each L0 and L1 within four edges of its launch
    expect_on_time($sformatf("variant %0d", variant), 0, 180, phase_edge);
    expect_on_time($sformatf("variant %0d", variant), 1, 181, phase_edge);

    expect_equal($sformatf("variant %0d: frames sent on port 0", variant), tx_sent[0], sent * cycles);
    expect_equal($sformatf("variant %0d: frames sent on port 1", variant), tx_sent[1], cycles);
    check_counters(0, 0, 0, 0, 0, 1, 0, 0);
    read_register(REG_TX_DROPPED_0, value);
    expect_equal($sformatf("variant %0d: TX_DROPPED_0", variant), value, dropped * cycles);
    read_register(REG_TX_DROPPED_1, value);
    expect_equal($sformatf("variant %0d: TX_DROPPED_1", variant), value, 0);
    read_register(REG_TX_FLUSHED, value);
    expect_equal($sformatf("variant %0d: TX_FLUSHED", variant), value, 0);
    dma_latency_min   = 8;
    dma_latency_max   = 30;
    mac_ready_mode[0] = 0;
    mac_ready_mode[1] = 0;
  endtask

  // First beat of every launch of a stream within four clk_tx cycles of
  // its launch time, one frame for each launch from phase_edge on
  function automatic void expect_on_time(string label, int port, int stream, longint phase_edge);
    foreach (launches[i]) begin
      launch_t entry = launches[i];
      int      found = 0;
      longint  reach;
      if (entry.stream != stream) continue;
      reach = reach_edge(entry.epoch, entry.launch) + epochs[entry.epoch].base.hi;
      foreach (tx_frames[port][f]) begin
        tx_seen frame = tx_frames[port][f];
        if (frame.first_edge < phase_edge || frame.data.size() < 12 || frame.data[11] != entry.stream) continue;
        if (frame.first_edge < reach - 2_000 || frame.first_edge > reach + 2_000) continue;
        found++;
        expect_true($sformatf("%s: port %0d stream %0d launch %0d ns starts %0d clk_tx cycles after its launch time, over 4",
                              label, port, entry.stream, entry.launch, frame.first_edge - reach),
                    frame.first_edge <= reach + 4);
      end
      expect_equal($sformatf("%s: frames of port %0d stream %0d started for launch %0d ns", label, port,
                             entry.stream, entry.launch), found, 1);
    end
  endfunction

  // Q3 requested once Q2 has landed
  // Q2's last beat leaves P, Q1 and Q2 in the port 0 buffer with exactly
  // the 64 words of Q3's reservation free, and no other frame of port 0
  // waits for DMA, so Q3 has room from then on and its request is due
  // (Sugarberry-TSN interface description, section 2.1). It is judged at
  // 60 us into the cycle and must follow Q2's last beat on the host stream
  // within 1 us. That covers the segment's completion and the dispatcher's
  // path many times over, and lies 13 us before the class 0 gate opens and
  // P frees its words.
  task automatic expect_request_behind_closed_gate(longint base, int cycle, int cycles);
    for (int n = 0; n < cycles; n++) begin
      realtime start;
      realtime landed;
      realtime requested;
      wait_ptp(base + n * cycle + 20_000);
      start = $realtime;
      wait_ptp(base + n * cycle + 60_000);
      landed    = last_beat_taken[184];
      requested = first_request_time[185];
      check_count++;
      if (landed <= start)
        fail($sformatf("cycle %0d: the last beat of stream 184 is not taken by 60,000 ns into the cycle", n));
      else if (requested <= start)
        fail($sformatf("cycle %0d: stream 185 is not requested by 60,000 ns into the cycle", n));
      else if (requested > landed + 1_000.0)
        fail($sformatf("cycle %0d: stream 185 is requested %0.0f ns after the last beat of stream 184, at about %0.0f ns into the cycle, not within 1,000 ns",
                       n, requested - landed, 20_000.0 + requested - start));
      if ($test$plusargs("debug"))
        note($sformatf("cycle %0d: stream 185 requested %0.0f ns after the last beat of stream 184, %0.0f ns into the cycle",
                       n, requested - landed, 20_000.0 + requested - start));
    end
  endtask

  // Next frame behind a maximum frame that waits for its launch
  // After the core reset port 0 stages Z (stream 186, 60 bytes) in words 0
  // to 14 and A (stream 187, 1,522 bytes) in words 15 to 395. Once Z has
  // left at 25 us, A waits from about 56 us for its launch at 70 us with
  // 131 words free, room for two segments of B (stream 188, 1,522 bytes),
  // which is dispatched at 65 us. Both must be requested before A's first
  // beat. A starts at words 15, 280, 33, 298, 51 and 316 in the six
  // cycles, so the freed pointer stands at a different offset within its
  // 16-word block in each. The DMA latency is 60 core cycles (720 ns).
  task automatic next_frame_behind_maximum_frame();
    config_packet packet;
    logic [31:0]  value;
    longint       base;
    longint       phase_edge;
    int           cycle = 100_000;
    int           cycles = 6;
    int           lead = 20_000;
    restart_transmit();
    note("next frame behind a maximum frame waiting for its launch");
    phase_edge        = tx_edge;
    dma_latency_min   = 60;
    dma_latency_max   = 60;
    mac_ready_mode[0] = 3;
    mac_ready_mode[1] = 3;

    packet = new_packet();
    add_stream(packet, 186, 25_000, 0,    60, 0, 0, 0, 0, 0);
    add_stream(packet, 187, 70_000, 0, 1_522, 0, 0, 0, 0, 0);
    add_stream(packet, 188, 85_000, 0, 1_522, 0, 0, 0, 0, 0);
    config_run(packet);
    base = ((ptp_now() + lead + 3_200 + 4_000) / 1_000 + 1) * 1_000;
    set_schedule(base, cycle, 0, lead, 0);
    set_control(1, 1);
    add_cycles(current_epoch, 0, 0, cycles);

    fork
      // Stop after the sweep of the last cycle
      begin
        wait_ptp(base + (cycles - 1) * cycle - 10_000);
        set_control(0, 1);
      end

      // Requests of B up to the first beat of A
      for (int n = 0; n < cycles; n++) begin
        int earlier;
        wait_ptp(base + n * cycle + 60_000);
        earlier = requests_per_stream[188];
        while (mac0_tx_tvalid !== 1'b1 && ptp_now() < base + n * cycle + 72_000) @(posedge clk_tx);
        expect_equal($sformatf("cycle %0d: requests of stream 188 before stream 187 starts on port 0", n),
                     requests_per_stream[188] - earlier, 2);
      end
    join
    wait_ptp(base + (cycles - 1) * cycle + 99_000);

    finish_tx(base + (cycles - 1) * cycle + 90_000, 0);
    expect_on_time("next frame", 0, 187, phase_edge);
    expect_on_time("next frame", 0, 188, phase_edge);
    expect_equal("frames sent on port 0 behind a waiting maximum frame", tx_sent[0], 3 * cycles);
    check_counters(0, 0, 0, 0, 0, 1, 0, 0);
    read_register(REG_TX_DROPPED_0, value);
    expect_equal("TX_DROPPED_0 behind a waiting maximum frame", value, 0);
    read_register(REG_TX_FLUSHED, value);
    expect_equal("TX_FLUSHED behind a waiting maximum frame", value, 0);
    dma_latency_min   = 8;
    dma_latency_max   = 30;
    mac_ready_mode[0] = 0;
    mac_ready_mode[1] = 0;
  endtask

  // Words that a segment of a frame takes in a staging buffer
  // A beat is written as two words, and a last beat of four bytes or
  // fewer as one.
  function automatic int segment_words(int length, int segment);
    int bytes = length - 256 * segment;
    if (bytes > 256) bytes = 256;
    if (bytes <= 0) return 0;
    return 2 * ((bytes + 7) / 8) - ((((bytes - 1) % 8) < 4) ? 1 : 0);
  endfunction

  // Words requested for a port against its 512-word staging buffer
  // The n-th frame requested of a stream belongs to its n-th launch. A
  // frame's words count as freed from its launch time when its gate is
  // open then, since a frame that is sent returns its words as they are
  // read, and otherwise from its drop time. Both are the earliest that the
  // block can free them, and the time is the latest that the model allows,
  // so a correct design never shows more than the bench counts here.
  bit room_watch;
  int room_overruns;

  task automatic watch_room(int port);
    longint free_time[$];
    int     words[$];
    int     current[256];
    int     room_frames[256];
    int     room_segment[256];
    foreach (room_frames[s]) begin
      room_frames[s]  = 0;
      room_segment[s] = 0;
    end
    room_overruns = 0;
    while (room_watch) begin
      @(posedge clk_core);
      if (dma_req_valid === 1'b1 && dma_req_ready &&
          (schedule.word_b[dma_req_stream][20] || schedule.word_b[dma_req_stream][19] == port[0])) begin
        int     stream = int'(dma_req_stream);
        int     length = descriptor_length(dma_req_descriptor);
        int     used = 0;
        longint now = ptp_now();
        if (dma_req_first) begin
          int seen = 0;
          longint freed = -1;
          foreach (launches[i]) begin
            if (launches[i].stream != stream || !launches[i].port_mask[port] || launches[i].epoch != current_epoch)
              continue;
            if (seen == room_frames[stream]) begin
              freed = launches[i].launch;
              if (!(gates(port).states_at(freed) & (1 << launches[i].traffic_class))) freed += drop_limit_ns;
            end
            seen++;
          end
          room_frames[stream]++;
          room_segment[stream] = 0;
          if (freed < 0) fail($sformatf("port %0d: request for stream %0d, frame %0d of the run, with no launch",
                                        port, stream, room_frames[stream]));
          free_time.push_back(freed);
          words.push_back(0);
          current[stream] = words.size() - 1;
        end
        words[current[stream]] += segment_words(length, room_segment[stream]);
        foreach (words[f]) if (free_time[f] < 0 || now < free_time[f]) used += words[f];
        check_count++;
        if (used > 512) room_overruns++;
        if (used > 512 && room_overruns <= 8)
          fail($sformatf("port %0d: segment %0d of stream %0d requested with %0d words staged or requested of 512, %0d ns into cycle %0d",
                         port, room_segment[stream], stream, used, (now - schedule.base_time) % schedule.cycle_time,
                         (now - schedule.base_time) / schedule.cycle_time));
        room_segment[stream]++;
      end
    end
  endtask

  // Staging room while words are freed faster than one per clk_tx cycle
  // Port 0 has 29 class 0 frames of 1,522 bytes, one every 5.6 us, at a
  // gate that stays closed. Each is dropped 1 us after its launch, so 381
  // words are freed at once every 350 clk_tx cycles. Stream 15 (class 1,
  // 1,522 bytes) waits in the buffer for its launch at 92 us, 3 us after
  // its place in that sequence, and nine 60-byte class 1 frames leave
  // between the drops. DMA answers after 24 core cycles and both MAC
  // clients hold tready high. Every request for port 0 must find room for
  // its segment, and stream 15 must start on time with its own bytes.
  // Stream 15 holds the buffer until about 104 us, and the host stream
  // cannot fetch the frames queued behind it before the 60-byte frames at
  // 107.8 and 124.6 us pass their drop time. The class 1 frames after
  // stream 15 may therefore be late or dropped, and TX_DROPPED_0 counts 29
  // class 0 frames a cycle plus those.
  task automatic room_after_drops_faster_than_clk_tx();
    config_packet packet;
    logic [31:0]  value;
    longint       base;
    longint       phase_edge;
    int           cycle = 200_000;
    int           cycles = 2;
    int           lead = 20_000;
    int           drop_limit = 1_000;
    int           late = 15;
    int           late_offset = 92_000;
    int           short_frames[9] = '{0, 3, 6, 9, 12, 18, 21, 24, 27};
    int           missed;
    restart_transmit();
    note("staging room while dropped frames free words faster than one per clk_tx cycle");
    phase_edge         = tx_edge;
    dma_latency_min    = 24;
    dma_latency_max    = 24;
    mac_ready_mode[0]  = 3;
    mac_ready_mode[1]  = 3;
    tx_backlog_allowed = 1;

    for (int group = 0; group < 3; group++) begin
      packet = new_packet();
      for (int stream = 10 * group; stream < 10 * group + 10; stream++)
        if (stream == late) add_stream(packet, stream, late_offset, 0, 1_522, 0, 0, 0, 0, 1);
        else add_stream(packet, stream, 5_000 + 5_600 * stream, 0, 1_522, 0, 0, 0, 0, 0);
      config_run(packet);
    end
    packet = new_packet();
    foreach (short_frames[i]) add_stream(packet, 30 + short_frames[i], 7_000 + 5_600 * short_frames[i], 0, 60, 0, 0, 0, 0, 1);
    config_run(packet);
    set_gate_list(0, '{8'hFE}, '{cycle}, base);

    // Cycle 0 starts as soon as its sweep can begin in time
    base = ((ptp_now() + lead + 3_200 + 4_000) / 1_000 + 1) * 1_000;
    set_schedule(base, cycle, 0, lead, drop_limit);
    gate0.active_from = base;
    gate1.active_from = base;
    set_control(1, 1);
    swap_gate_lists(1, 0);
    add_cycles(current_epoch, 0, 0, cycles);

    room_watch = 1;
    fork
      watch_room(0);

      // Stop after the sweep of the last cycle
      begin
        wait_ptp(base + (cycles - 1) * cycle - 10_000);
        set_control(0, 1);
      end

      // Counts once each cycle's drops are over
      begin
        for (int n = 0; n < cycles; n++) begin
          wait_ptp(base + n * cycle + 185_000);
          missed = 0;
          foreach (launches[i])
            if (launches[i].traffic_class == 1 && launches[i].cycle <= n && launches[i].state[0] != LAUNCH_SENT) missed++;
          packet = new_packet();
          cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_0, 29 * (n + 1) + missed, '1);
          cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_0, tx_sent[0], '1);
          config_run(packet);
          note($sformatf("cycle %0d: %0d class 1 frames not sent so far", n, missed));
        end
        room_watch = 0;
      end
    join

    // Class 0 frames are left to TX_DROPPED_0, and those behind stream 15
    // to the counts above
    foreach (launches[i]) begin
      if (launches[i].traffic_class == 0) begin
        launches[i].required = 0;
        expect_true($sformatf("port 0 stream %0d launch %0d ns is sent behind its closed gate", launches[i].stream,
                              launches[i].launch),
                    launches[i].state[0] == LAUNCH_PENDING);
      end else if (launches[i].launch - schedule.cycle_start(launches[i].cycle) > late_offset) begin
        launches[i].required = 0;
      end
    end
    finish_tx(base + (cycles - 1) * cycle + 170_000, 0);
    expect_own_bytes(0, late, phase_edge);
    expect_on_time("room after drops", 0, late, phase_edge);
    for (int i = 0; i < 5; i++) expect_on_time("room after drops", 0, 30 + short_frames[i], phase_edge);
    expect_true($sformatf("port 0: %0d requests without room for their segment", room_overruns), room_overruns == 0);
    check_counters(0, 0, 0, 0, 0, 1, 0, 0);
    read_register(REG_TX_FLUSHED, value);
    expect_equal("TX_FLUSHED while class 0 frames are dropped", value, 0);
    dma_latency_min    = 8;
    dma_latency_max    = 30;
    mac_ready_mode[0]  = 0;
    mac_ready_mode[1]  = 0;
    tx_backlog_allowed = 0;
  endtask

  // Frame sent for each launch of a stream matches what DMA served
  // The frame is found by its start near the launch time, so that one
  // whose first bytes were overwritten by another stream's data is still
  // compared.
  function automatic void expect_own_bytes(int port, int stream, longint phase_edge);
    foreach (launches[i]) begin
      launch_t entry = launches[i];
      longint  reach;
      int      found = 0;
      bytes_t  expected;
      if (entry.stream != stream || !entry.port_mask[port] || entry.epoch != current_epoch) continue;
      reach    = reach_edge(entry.epoch, entry.launch) + epochs[entry.epoch].base.lo;
      expected = dma_frame(stream, entry.descriptor);
      foreach (tx_frames[port][f]) begin
        tx_seen frame = tx_frames[port][f];
        int     difference;
        if (frame.first_edge < phase_edge || frame.first_edge < reach - 8 || frame.first_edge > reach + 64) continue;
        found++;
        difference = first_difference(frame.data, expected);
        check_count++;
        if (difference >= 0)
          fail($sformatf("port %0d stream %0d launch %0d ns: %0d bytes sent, %0d served by DMA; byte %0d is [%s] expected [%s]",
                         port, stream, entry.launch, frame.data.size(), expected.size(), difference,
                         show_bytes(frame.data, difference, 4), show_bytes(expected, difference, 4)));
      end
      expect_equal($sformatf("frames of port %0d starting at stream %0d launch %0d ns", port, stream, entry.launch),
                   found, 1);
    end
  endfunction

  // ------------------------------------------------------------------------
  // gate lists
  // ------------------------------------------------------------------------

  task automatic test_gates();
    config_packet packet;
    longint base;
    longint restart;
    int cycle = 20_000;
    int short_cycle = 16_000;
    power_on();
    check_reset_state();

    // Class 0 probes on port 0, classes 0 and 1 on port 1
    packet = new_packet();
    add_stream(packet, 40, 1_000, 0, 120, 0, 0, 0, 0, 0);
    add_stream(packet, 41, 3_000, 0, 100, 0, 0, 0, 0, 0);
    add_stream(packet, 42, 6_000, 0,  80, 0, 0, 0, 0, 0);
    add_stream(packet, 43, 1_000, 0,  90, 0, 0, 1, 0, 0);
    add_stream(packet, 44, 5_000, 0, 110, 0, 0, 1, 0, 1);
    config_run(packet);

    // Cycle 0: lengths 2 and 3 from bank 1
    packet = new_packet();
    plan_gate_list(packet, 0, 1, '{8'hFE, 8'hFF}, '{5_000, 15_000}, 2, 0);
    plan_gate_list(packet, 1, 1, '{8'hFF, 8'hFD, 8'hFF}, '{4_000, 6_000, 10_000}, 3, 0);
    config_run(packet);
    start_schedule(base, cycle, 0, 10_000, 100_000);
    swap_gate_lists(2, 3);
    add_cycles(current_epoch, 0, 0, 4);

    // Cycle 1: length 3 on both ports from bank 0
    // Each swap is requested early in a cycle, while port 1 still runs its
    // entry 0, so that the read of the new entry 0 meets a fetched entry 1.
    wait_ptp(base + 500);
    packet = new_packet();
    plan_gate_list(packet, 0, 0, '{8'hFF, 8'hFE, 8'hFF}, '{2_000, 5_000, 13_000}, 3, base + cycle);
    plan_gate_list(packet, 1, 0, '{8'hFF, 8'hFD, 8'hFF}, '{4_000, 6_000, 10_000}, 3, base + cycle);
    cfg_write(packet, SPACE_REGISTERS, REG_GCL_CONTROL, 32'h0003_0303);
    config_run(packet);

    // Cycle 2: length 5 on port 0, with two more entries written behind it
    wait_ptp(base + cycle + 500);
    packet = new_packet();
    plan_gate_list(packet, 0, 1, '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFE, 8'hFF, 8'hFF},
                   '{1_000, 1_000, 1_000, 1_000, 3_000, 2_000, 2_000}, 5, base + 2 * cycle);
    plan_gate_list(packet, 1, 1, '{8'hFF, 8'hFD, 8'hFF}, '{4_000, 6_000, 10_000}, 3, base + 2 * cycle);
    cfg_write(packet, SPACE_REGISTERS, REG_GCL_CONTROL, 32'h0003_0305);
    config_run(packet);

    // Cycle 3: length 0, all gates open
    wait_ptp(base + 2 * cycle + 500);
    packet = new_packet();
    plan_gate_list(packet, 0, 0, '{8'hFF}, '{1_000}, 0, base + 3 * cycle);
    plan_gate_list(packet, 1, 0, '{8'hFF}, '{1_000}, 0, base + 3 * cycle);
    cfg_write(packet, SPACE_REGISTERS, REG_GCL_CONTROL, 32'h0003_0000);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_GCL_CONTROL, 32'h000F_0000, 32'h000F_0000);
    config_run(packet);

    // New cycle time while running; cycle 4 of the new schedule is next
    wait_ptp(base + 3 * cycle + 1_000);
    restart = base + 3 * cycle + 30_000;
    set_schedule(restart - 4 * short_cycle, short_cycle, 0, 10_000, 100_000);
    add_cycles(current_epoch, 4, 4, 2);
    wait_ptp(restart + 6_000);
    set_control(0, 1);
    wait_ptp(restart + 2 * short_cycle + 8_000);
    finish_tx(restart + 2 * short_cycle, 0);
    check_counters(0, 0, 0, 0, 0, 1, 1, 0);
    idle_list_changes();
    idle_launches();
    check_counters(0, 0, 0, 0, 0, 1, 1, 0);
    open_class_behind_closed_gate();
    ties_in_staging_order();
  endtask

  // Frame of an open class staged behind three frames at a closed gate
  // Class 0 of port 0 closes 5 us into the cycle. A, B and D (class 0) wait
  // for the next cycle start, C (class 1) leaves at once, and E (class 1)
  // arrives while the port holds A, B, D and the sent C. It must be taken
  // and start on time, with no drop limit to hide a late start.
  task automatic open_class_behind_closed_gate();
    config_packet packet;
    longint base;
    longint phase_edge;
    longint reach;
    int cycle = 40_000;
    int found = 0;
    restart_transmit();
    phase_edge = tx_edge;
    dma_latency_min = 50;
    dma_latency_max = 50;
    packet = new_packet();
    add_stream(packet, 80, 10_000, 0, 60, 0, 0, 0, 0, 0);
    add_stream(packet, 81, 11_000, 0, 60, 0, 0, 0, 0, 0);
    add_stream(packet, 82, 12_000, 0, 60, 0, 0, 0, 0, 1);
    add_stream(packet, 83, 13_000, 0, 60, 0, 0, 0, 0, 0);
    add_stream(packet, 84, 14_000, 0, 60, 0, 0, 0, 0, 1);
    config_run(packet);
    set_gate_list(0, '{8'hFF, 8'hFE}, '{5_000, 35_000}, base);
    start_schedule(base, cycle, 0, 16_000, 0);
    swap_gate_lists(2, 0);
    add_cycles(current_epoch, 0, 0, 1);

    // One cycle, then class 0 leaves at the next cycle start
    wait_ptp(base + 2_000);
    set_control(0, 1);
    wait_ptp(base + cycle + 3_000);
    finish_tx(base + cycle, 0);

    reach = reach_edge(current_epoch, base + 14_000) + epochs[current_epoch].base.hi;
    foreach (tx_frames[0][i]) begin
      tx_seen frame = tx_frames[0][i];
      if (frame.first_edge < phase_edge || frame.data.size() < 12 || frame.data[11] != 84) continue;
      found++;
      expect_true($sformatf("class 1 frame E behind frames at a closed gate starts %0d clk_tx edges after its launch time, over 4",
                            frame.first_edge - reach),
                  frame.first_edge <= reach + 4);
    end
    expect_equal("frames of E sent", found, 1);
    check_counters(0, 0, 0, 0, 0, 1, 1, 0);
    dma_latency_min = 8;
    dma_latency_max = 30;
  endtask

  // Frames of one port with equal launch times
  // Streams 190 to 193 (port 0, class 2, 60 to 72 bytes) share offset
  // 10 us and are requested 16 us ahead. In each of two cycles all four
  // are staged into port 0 while it holds no other frame, well before
  // their launch, and become eligible at the same clk_tx edge. They must
  // leave in staging order (interface description, section 2.2): the order
  // in which the host stream delivered their last beats, read 500 ns before
  // the launch. There is no drop limit, so that each frame is sent.
  task automatic ties_in_staging_order();
    config_packet packet;
    longint  base;
    longint  phase_edge;
    longint  reach;
    realtime since;
    int      cycle = 20_000;
    int      offset = 10_000;
    int      staged[2][$];
    int      left[$];
    string   expected_text;
    string   seen_text;
    bit      same;
    restart_transmit();
    phase_edge = tx_edge;
    packet = new_packet();
    for (int i = 0; i < 4; i++) add_stream(packet, 190 + i, offset, 0, 60 + 4 * i, 0, 0, 0, 0, 2);
    config_run(packet);
    start_schedule(base, cycle, 0, 16_000, 0);
    add_cycles(current_epoch, 0, 0, 2);
    check_launch_order = 1;

    // Staging order of each cycle; cycle 2 is never swept
    since = $realtime;
    for (int c = 0; c < 2; c++) begin
      wait_ptp(base + c * cycle + offset - 500);
      for (int stream = 190; stream < 194; stream++) begin
        int at = 0;
        expect_true($sformatf("cycle %0d: stream %0d staged before its launch", c, stream),
                    last_beat_taken[stream] > since);
        while (at < staged[c].size() && last_beat_taken[staged[c][at]] < last_beat_taken[stream]) at++;
        staged[c].insert(at, stream);
      end
      since = $realtime;
      if (c == 0) begin
        wait_ptp(base + 2 * cycle - 16_000 - 3_200 - 1_000);
        set_control(0, 1);
      end
    end
    wait_ptp(base + 2 * cycle);
    finish_tx(base + 2 * cycle, 0);
    expect_port_sent(0, base + 2 * cycle);

    // Frames of each cycle in the order they left
    for (int c = 0; c < 2; c++) begin
      reach = reach_edge(current_epoch, base + c * cycle + offset);
      left.delete();
      foreach (tx_frames[0][i]) begin
        tx_seen frame = tx_frames[0][i];
        if (frame.first_edge < phase_edge || frame.first_edge < reach || frame.first_edge >= reach + cycle / 16 ||
            frame.data.size() < 12 || frame.data[11] < 190 || frame.data[11] > 193)
          continue;
        left.push_back(frame.data[11]);
      end
      expected_text = "";
      seen_text     = "";
      foreach (staged[c][k]) expected_text = {expected_text, $sformatf(" %0d", staged[c][k])};
      foreach (left[k]) seen_text = {seen_text, $sformatf(" %0d", left[k])};
      same = (left.size() == staged[c].size());
      foreach (left[k]) if (same && left[k] != staged[c][k]) same = 0;
      expect_true($sformatf("cycle %0d: frames of equal launch time leave in staging order,%s; seen%s", c,
                            expected_text, seen_text),
                  same);
    end
    packet = new_packet();
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_FRAMES_0, 8, '1);
    cfg_read_expect(packet, SPACE_REGISTERS, REG_TX_DROPPED_0, 0, '1);
    config_run(packet);
  endtask

  // Lists that start, swap and restart while both ports are idle
  // Cycles 4 and 5 have run, so the walker goes on with cycle 6. Every
  // frame is staged late, so that each change meets ports with nothing
  // staged. Port 0 sends class 2 at offset 2,000 ns and port 1 class 3 at
  // 2,600 ns, and each launch finds its class closed under the list that
  // is due, or under the list it would still have if the change were
  // missed. The host stream is in order, so the second last beat can be
  // held back only after the first has gone.
  task automatic idle_list_changes();
    config_packet packet;
    longint base;
    longint start;
    int cycle = 20_000;
    int short_cycle = 12_000;
    packet = new_packet();
    for (int stream = 40; stream <= 44; stream++) cfg_write(packet, SPACE_STREAM_B, stream, '0);
    add_stream(packet, 45, 2_000, 0, 100, 0, 0, 0, 0, 2);
    add_stream(packet, 46, 2_600, 0, 110, 0, 0, 1, 0, 3);
    config_run(packet);

    // BASE_TIME ahead, with a swap pending that starts the lists there
    base = ((ptp_now() + 20_000) / cycle + 1) * cycle;
    set_schedule(base, cycle, 0, 5_000, 100_000);
    packet = new_packet();
    plan_gate_list(packet, 0, 1, '{8'hFF, 8'hFB, 8'hFF}, '{1_000, 4_000, 15_000}, 3, base);
    plan_gate_list(packet, 1, 1, '{8'hFF, 8'hF7, 8'hFF}, '{1_000, 4_000, 15_000}, 3, base);
    cfg_write(packet, SPACE_REGISTERS, REG_GCL_CONTROL, 32'h0003_0303);
    config_run(packet);
    set_control(1, 1);
    add_cycles(current_epoch, 6, 6, 2);
    start = base + 6 * cycle;
    stage_late(45, start + 2_000);
    stage_late(46, start + 2_600);
    wait_ptp(start + 7_000);
    expect_staged_late(0, 45, start + 2_000);
    expect_staged_late(1, 46, start + 2_600);

    // Swap requested in cycle 6, due at the start of cycle 7
    packet = new_packet();
    plan_gate_list(packet, 0, 0, '{8'hFB, 8'hFF}, '{3_500, 16_500}, 2, start + cycle);
    plan_gate_list(packet, 1, 0, '{8'hFF, 8'hF7}, '{8_000, 12_000}, 2, start + cycle);
    cfg_write(packet, SPACE_REGISTERS, REG_GCL_CONTROL, 32'h0003_0202);
    config_run(packet);
    stage_late(45, start + cycle + 2_000);
    stage_late(46, start + cycle + 2_600);
    wait_ptp(start + cycle + 6_000);
    expect_staged_late(0, 45, start + cycle + 2_000);
    expect_staged_late(1, 46, start + cycle + 2_600);

    // New cycle time and BASE_TIME in cycle 7; cycle 8 follows on them
    start = ((ptp_now() + 5_000 + 3_200 + 4_000) / short_cycle + 1) * short_cycle;
    set_schedule(start - 8 * short_cycle, short_cycle, 0, 5_000, 100_000);
    add_cycles(current_epoch, 8, 8, 1);
    stage_late(45, start + 2_000);
    stage_late(46, start + 2_600);

    // Stop after the sweep of cycle 8
    wait_ptp(start - 4_500);
    set_control(0, 1);
    wait_ptp(start + 6_000);
    expect_staged_late(0, 45, start + 2_000);
    expect_staged_late(1, 46, start + 2_600);
    finish_tx(start + 5_000, 0);
  endtask

  // Launches after a long idle gap, staged as late as the interface allows
  // Cycle 8 has run, so the walker goes on with cycle 9. Offsets 3,008 ns
  // (188 clk_tx cycles) apart put the core edge that offers each last beat
  // at each of the three phases that 12 ns and 16 ns clocks have against
  // clk_tx, on both ports. Each port is idle for over 5 us before its
  // launch, with nothing staged.
  task automatic idle_launches();
    config_packet packet;
    longint base;
    int cycle = 40_000;
    packet = new_packet();
    cfg_write(packet, SPACE_STREAM_B, 45, '0);
    cfg_write(packet, SPACE_STREAM_B, 46, '0);
    for (int i = 0; i < 6; i++) add_stream(packet, 50 + i, 5_000 + 3_008 * i, 0, 90 + i, 0, 0, i % 2, 0, 0);
    config_run(packet);
    base = ((ptp_now() + 5_000 + 3_200 + 4_000) / cycle + 1) * cycle - 9 * cycle;
    set_schedule(base, cycle, 0, 5_000, 100_000);
    add_cycles(current_epoch, 9, 9, 1);
    for (int i = 0; i < 6; i++) stage_late(50 + i, base + 9 * cycle + 5_000 + 3_008 * i);
    set_control(1, 1);
    wait_ptp(base + 9 * cycle + 22_000);
    set_control(0, 1);
    wait_ptp(base + 9 * cycle + 24_000);
    for (int i = 0; i < 6; i++) expect_staged_late(i % 2, 50 + i, base + 9 * cycle + 5_000 + 3_008 * i);
    finish_tx(base + 9 * cycle + 22_000, 0);
  endtask

  // ------------------------------------------------------------------------
  // listener
  // ------------------------------------------------------------------------

  task automatic test_listener();
    config_packet packet;
    realtime start;
    longint set_value = 64'hFFFF_E800;
    realtime set_time;
    longint previous;
    int order[$];
    power_on();
    check_reset_state();

    // Configuration EtherType on both ports, plain and behind a VLAN tag
    // The first frame after a port reset may be lost, so it is a plain one.
    for (int port = 0; port < 2; port++) begin
      void'(rx_send(port, RX_PLAIN, 3, 0, 62, 1'b0, 0));
      void'(rx_send(port, RX_CONFIG, 3, 0, 64, 1'b0, 0));
      void'(rx_send(port, RX_PLAIN, 3, 0, 70, 1'b0, 0));
      void'(rx_send(port, RX_CONFIG_VLAN, 3, 0, 90, 1'b0, 0));
      void'(rx_send(port, RX_CONFIG, 3, 0, 200, 1'b0, 0));
      void'(rx_send(port, RX_VLAN, 3, 0, 66, 1'b0, 0));
    end
    wait_rx_drained();
    rx_check();
    expect_equal("configuration frames dropped on port 0", rx_expected_config[0], 3);
    expect_equal("configuration frames dropped on port 1", rx_expected_config[1], 3);
    check_counters(0, 0, 0, 0, 0, 1, 1, 1);

    // Numbers out of order inside the window, with a timeout of one unit
    write_register(REG_RECOVERY_TIMEOUT, 1);
    recovery.timeout_ns = 65_536;
    start = $realtime;
    order = '{10, 12, 11, 12, 11, 13};
    foreach (order[i]) begin
      void'(rx_send(0, RX_RTAG, 60, order[i], 100, 1'b0, start + 3_000.0 * i));
      void'(rx_send(1, RX_RTAG, 61, order[i] + 20, 120, 1'b0, start + 1_500.0 + 3_000.0 * i));
    end
    wait_rx_drained();
    rx_check();
    packet = new_packet();
    cfg_read_expect(packet, SPACE_HISTORY_A, 60, 32'hF, '1);
    cfg_read_expect(packet, SPACE_HISTORY_B, 60, 13, 32'h0001_FFFF);
    cfg_read_expect(packet, SPACE_HISTORY_A, 61, 32'hF, '1);
    cfg_read_expect(packet, SPACE_HISTORY_B, 61, 33, 32'h0001_FFFF);
    config_run(packet);

    // After two silent units an old number is taken as take-any
    wait_ns(150_000.0);
    start = $realtime;
    order = '{11, 11, 12};
    foreach (order[i]) void'(rx_send(0, RX_RTAG, 60, order[i], 100, 1'b0, start + 3_000.0 * i));
    wait_rx_drained();
    rx_check();
    packet = new_packet();
    cfg_read_expect(packet, SPACE_HISTORY_A, 60, 32'h3, '1);
    cfg_read_expect(packet, SPACE_HISTORY_B, 60, 12, 32'h0001_FFFF);
    config_run(packet);
    check_counters(0, 0, 0, 0, 0, 1, 1, 1);
    expect_equal("duplicates dropped", rx_expected_duplicates, 5);

    // Snapshots read back to back while the time crosses bit 32
    time_command(1, set_value);
    set_time = $realtime;
    previous = set_value;
    for (int round = 0; round < 12; round++) begin
      packet = new_packet();
      for (int i = 0; i < 4; i++) begin
        cfg_read(packet, SPACE_REGISTERS, REG_SNAPSHOT_LO);
        cfg_read(packet, SPACE_REGISTERS, REG_SNAPSHOT_HI);
      end
      config_run(packet);
      for (int i = 0; i < 4; i++) begin
        longint value = {packet.read_data[2 * i + 1], packet.read_data[2 * i]};
        expect_true($sformatf("snapshot %0x follows %0x", value, previous), value >= previous);
        expect_true($sformatf("snapshot %0x within the time since the set", value),
                    value <= set_value + longint'($realtime - set_time) + 2_000);
        previous = value;
      end
      wait_ns(1_000.0);
    end
    expect_true($sformatf("snapshot %0x has crossed bit 32", previous), previous > 64'hFFFF_FFFF);
    receive_reset_interrupts();
  endtask

  // Receive resets clear counters that hold odd counts
  // Each port has dropped three configuration frames, and port 1 also
  // loses frames to overflow while the host holds tready low. The clear to
  // 0 is no advance, so no bit of IRQ_STATUS may be set by it.
  task automatic receive_reset_interrupts();
    config_packet packet;
    host_hold = 1;
    rx_overflow_window[1] = 1;
    void'(rx_send(1, RX_PLAIN, 4, 0, 600, 1'b0, 0));
    void'(rx_send(1, RX_PLAIN, 4, 0, 200, 1'b0, 0));
    void'(rx_send(1, RX_VLAN, 4, 0, 100, 1'b0, 0));
    wait_ns(12_000.0);
    host_hold = 0;
    wait_ns(3_000.0);
    rx_overflow_window[1] = 0;
    wait_rx_drained();
    rx_check();
    note($sformatf("before the receive resets: RX_CONFIG_DROPPED %0d and %0d, RX_OVERFLOW %0d and %0d",
                   rx_expected_config[0], rx_expected_config[1], rx_expected_overflow[0], rx_expected_overflow[1]));
    for (int port = 0; port < 2; port++) begin
      packet = new_packet();
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_CONFIG_0 + port, rx_expected_config[port], 32'hFFFF);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_OVERFLOW_0 + port, rx_expected_overflow[port], 32'hFFFF);
      cfg_write(packet, SPACE_REGISTERS, REG_IRQ_STATUS, 32'hFF);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_IRQ_STATUS, 0, 32'hFF);
      config_run(packet);
      pulse_reset(2 + port, 160.0);
      wait_ns(3_000.0);
      packet = new_packet();
      add_command(packet, OP_READ, SPACE_REGISTERS, REG_IRQ_STATUS, '0, STATUS_DONE, 0, '0, '0);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_CONFIG_0 + port, 0, 32'hFFFF);
      cfg_read_expect(packet, SPACE_REGISTERS, REG_RX_OVERFLOW_0 + port, 0, 32'hFFFF);
      config_run(packet);
      if (packet.read_data.size() > 0)
        expect_equal($sformatf("IRQ_STATUS 3 us after rst_rx%0d_n with the port idle", port), packet.read_data[0][7:0], 0);
      rx_expected_config[port]   = 0;
      rx_expected_overflow[port] = 0;
    end
  endtask

  // ------------------------------------------------------------------------
  // fractional rate, stop and resume
  // ------------------------------------------------------------------------

  // The snapshot is at most 150 ns (ten clk_tx edges) old when it is read
  task automatic check_snapshot();
    config_packet packet = new_packet();
    time_base     base = epochs[current_epoch].base;
    longint       value;
    longint       earliest;
    longint       latest;
    cfg_read(packet, SPACE_REGISTERS, REG_SNAPSHOT_LO);
    cfg_read(packet, SPACE_REGISTERS, REG_SNAPSHOT_HI);
    config_run(packet);
    value    = {packet.read_data[1], packet.read_data[0]};
    earliest = ptp_at(current_epoch, packet.accepted_edge - 10, base.hi);
    latest   = ptp_at(current_epoch, tx_edge, base.lo);
    expect_true($sformatf("snapshot %0d ns lies between %0d and %0d ns", value, earliest, latest),
                value >= earliest && value <= latest);
  endtask

  task automatic test_resume();
    config_packet packet;
    longint base;
    longint first;
    longint executed;
    int cycle = 4_000;
    power_on();
    check_reset_state();

    // 15.9 ns per cycle, then a set and a step with the fraction running
    write_register(REG_RATE, 32'h0FE6_6666);
    time_command(1, 64'd5_000_000_000);
    time_command(2, 1_000_003);
    check_snapshot();

    // Periods of 1 to 32 cycles, every offset in window 0
    packet = new_packet();
    add_stream(packet, 20,  200, 0, 80, 1, 0, 0, 1, 0);
    add_stream(packet, 21, 1400, 1, 72, 1, 1, 0, 1, 0);
    add_stream(packet, 22, 2400, 0, 64, 0, 0, 0, 0, 0);
    add_stream(packet, 23, 2400, 3, 60, 0, 2, 1, 0, 0);
    add_stream(packet, 24, 3300, 0, 66, 1, 5, 0, 1, 0);
    add_stream(packet, 25, 3300, 1, 68, 1, 5, 0, 1, 0);
    config_run(packet);

    // Thirty-two cycles at the shortest window
    start_schedule(base, cycle, 0, 10_000, 100_000);
    add_cycles(current_epoch, 0, 0, 32);
    executed = 32;

    // Stop after the sweep of cycle 31 and before that of cycle 32
    // Sweeps start 13,200 ns ahead of their window, and a packet lands within
    // about 1.3 us of being sent, behind at most one segment.
    wait_ptp(base + 31 * cycle - 11_700);
    set_control(0, 1);
    check_snapshot();

    // Resume with two windows per cycle
    cycle = 8_000;
    first = executed;
    base = ((ptp_now() + 10_000 + 3_200 + 8_000) / cycle + 1) * cycle - first * cycle;
    set_schedule(base, cycle, 1, 10_000, 100_000);
    set_control(1, 1);
    first = schedule.aligned_cycle(first, executed);
    add_cycles(current_epoch, first, executed, 1);

    // Stop between the two window sweeps of that cycle, which counts as executed
    wait_ptp(base + first * cycle - 11_700);
    set_control(0, 1);
    executed++;

    // Resume one cycle early, which alignment skips
    first = executed - 1;
    base = ((ptp_now() + 10_000 + 3_200 + 8_000) / cycle + 1) * cycle - first * cycle;
    set_schedule(base, cycle, 1, 10_000, 100_000);
    set_control(1, 1);
    first = schedule.aligned_cycle(first, executed);
    add_cycles(current_epoch, first, executed, 2);

    // Stop after the first window sweep of the second cycle
    wait_ptp(base + first * cycle - 3_000);
    set_control(0, 1);
    wait_ptp(base + (first + 1) * cycle + 6_000);
    finish_tx(base + (first + 1) * cycle + 4_000, 0);
    check_snapshot();
    check_counters(0, 0, 0, 0, 0, 1, 1, 0);
  endtask

  // ------------------------------------------------------------------------
  // freed pointer, run with synchronisers that take changes late at random
  // ------------------------------------------------------------------------

  // Reads of STATUS, one packet after another, keep the ingress region's
  // clock running, so that the late samples of the freed-pointer handshake
  // meet its write side in every state and not only while a frame is
  // fetched.
  config_packet awake_packet;

  task automatic keep_ingress_awake(longint until_time);
    while (ptp_now() < until_time) begin
      awake_packet = new_packet();
      for (int read = 0; read < 4; read++) cfg_read_expect(awake_packet, SPACE_REGISTERS, REG_STATUS, 32'h3, 32'h3);
      config_run(awake_packet);
    end
  endtask

  // Each port has more frames within the lead time than its staging buffer
  // holds, so its buffer stays at its room. A small frame then frees fewer
  // words than a segment needs, which is where a freed pointer read too far
  // ahead lets a request go. The frames wait 3 us for their launches, so
  // that words overwritten at the start of the oldest staged frame are
  // still to be sent. Every frame is checked byte for byte at the MAC.
  task automatic test_freed_pointer();
    config_packet packet;
    longint base;
    int cycle;
    int cycles = 80;
    int lengths[8] = '{1200, 1200, 1200, 160, 160, 160, 160, 160};
    int gap = 3_000;
    int offset;
    void'($value$plusargs("cycles=%d", cycles));
    power_on();
    check_reset_state();
    packet = new_packet();
    for (int port = 0; port < 2; port++) begin
      offset = 500 + 1_300 * port;
      for (int frame = 0; frame < 8; frame++) begin
        add_stream(packet, 40 + 8 * port + frame, offset, 0, lengths[frame], 0, 0, port, 0, 0);
        offset += lengths[frame] * 8 + gap;
      end
    end
    config_run(packet);
    cycle = (offset / 1_000 + 2) * 1_000;
    start_schedule(base, cycle, 0, 30_000, 100_000);
    add_cycles(current_epoch, 0, 0, cycles);
    fork
      begin
        wait_ptp(base + cycles * cycle - 30_000 - 3_200 - 1_000);
        set_control(0, 1);
        wait_ptp(base + cycles * cycle + 5_000);
      end
      keep_ingress_awake(base + cycles * cycle - 30_000 - 3_200 - 2_000);
    join
    config_wait(awake_packet);
    finish_tx(base + cycles * cycle, 0);
    check_counters(0, 0, 0, 0, 0, 1, 1, 0);
  endtask

  // ------------------------------------------------------------------------
  // peer resets, run on a netlist whose flops take late changes at random
  // ------------------------------------------------------------------------

  // Core reset alone while port 0 sends with tready high, asserted a little
  // earlier before a clk_tx edge at each trial. The frame must end on one
  // beat with tlast and tuser; a last beat without tuser leaves a truncated
  // frame, which the scoreboard compares with the whole one.
  task automatic peer_reset_core(int trials);
    config_packet packet;
    longint base;
    int cycle = 20_000;
    int aborted;
    realtime before_edge;
    tx_abort_allowed = 1;
    for (int trial = 0; trial < trials; trial++) begin
      before_edge = 2.0 + 0.5 * (trial % 16);
      packet = new_packet();
      add_stream(packet, 60, 2_000, 0, 1_500, 0, 0, 0, 0, 0);
      config_run(packet);
      start_schedule(base, cycle, 0, 10_000, 100_000);
      add_cycles(current_epoch, 0, 0, 1);
      wait_ptp(base + 6_000);
      expect_true($sformatf("trial %0d: port 0 is not sending when the core reset is asserted", trial),
                  tx_in_frame[0]);
      aborted = tx_aborted[0];
      @(posedge clk_tx);
      #(tx_period - before_edge);
      note($sformatf("core reset %0.1f ns before a clk_tx edge, port 0 in a frame", before_edge));
      pulse_reset(0, 128.0);
      void'(retire_pending(0));
      after_core_reset();
      expect_true($sformatf("trial %0d: the frame cut by the core reset does not end with tuser", trial),
                  !tx_in_frame[0] && tx_aborted[0] == aborted + 1);
    end
  endtask

  // Receive reset of port 0 alone while both ports end a copy of one
  // tracked frame, swept over the core edges after the frames end. Either
  // copy may then be forwarded or dropped, but port 1 must deliver every
  // later frame whole.
  task automatic peer_reset_rx(int trials);
    rx_item copy[2];
    rx_item fresh[$];
    realtime before_edge;
    int edges;
    for (int trial = 0; trial < trials; trial++) begin
      edges       = 5 + trial % 3;
      before_edge = 2.0 + 0.75 * ((trial / 3) % 12);
      for (int port = 0; port < 2; port++) copy[port] = rx_send(port, RX_RTAG, 70, trial, 80, 1'b0, 0);
      while (copy[0].end_time == 0 || copy[1].end_time == 0) @(posedge clk_core);
      repeat (edges) @(posedge clk_core);
      #(core_period - before_edge);
      foreach (rx_sent[0][i]) rx_sent[0][i].disturbed = 1;
      copy[1].disturbed = 1;
      note($sformatf("port 0 reset %0d core edges after both copies end, %0.1f ns before an edge", edges, before_edge));
      pulse_reset(2, 128.0);
      wait_rx_drained();
      rx_check();
      rx_port_reset[0] = 0;
      fresh = {};
      for (int frame = 0; frame < 3; frame++) fresh.push_back(rx_send(1, RX_PLAIN, 71, 0, 100 + 40 * frame, 1'b0, 0));
      wait_rx_drained();
      rx_check();
      foreach (fresh[i])
        expect_true($sformatf("trial %0d: port 1 frame %0d after the port 0 reset is not delivered whole", trial, i),
                    fresh[i].outcome == OUTCOME_FULL && !fresh[i].outcome_tuser);
    end
  endtask

  task automatic test_peer_reset();
    int trials = 16;
    void'($value$plusargs("trials=%d", trials));
    power_on();
    check_reset_state();
    peer_reset_rx(3 * trials);
    peer_reset_core(trials);
  endtask

  initial begin
    #(0.01);
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));
    if (!(test_name inside {"workload", "idle", "resets", "review", "timestep", "further", "gating", "queue", "gates",
                           "listener", "resume", "freed_pointer", "peer_reset"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // One process per run keeps each compiled routine small
  initial begin
    #(0.02);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "timestep") begin
      test_timestep();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "further") begin
      test_further();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "gating") begin
      test_gating();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "queue") begin
      test_queue();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "gates") begin
      test_gates();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "listener") begin
      test_listener();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "resume") begin
      test_resume();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "freed_pointer") begin
      test_freed_pointer();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "peer_reset") begin
      test_peer_reset();
      finish_run();
    end
  end

endmodule
