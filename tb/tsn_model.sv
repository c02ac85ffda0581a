// ----------------------------------------------------------------------------
// tsn_model.sv
// Transaction-level reference model of Sugarberry-TSN
// ----------------------------------------------------------------------------

package tsn_model;

  typedef byte unsigned bytes_t[$];

  // --------------------------------------------------------------------------
  // Registers and spaces
  // --------------------------------------------------------------------------

  localparam int REG_ID               = 'h00;
  localparam int REG_CONTROL          = 'h01;
  localparam int REG_IRQ_STATUS       = 'h02;
  localparam int REG_IRQ_ENABLE       = 'h03;
  localparam int REG_BASE_TIME_LO     = 'h04;
  localparam int REG_BASE_TIME_HI     = 'h05;
  localparam int REG_CYCLE_TIME       = 'h06;
  localparam int REG_WINDOW_SHIFT     = 'h07;
  localparam int REG_LEAD_TIME        = 'h08;
  localparam int REG_DROP_LIMIT       = 'h09;
  localparam int REG_TIME_LO          = 'h0A;
  localparam int REG_TIME_HI          = 'h0B;
  localparam int REG_TIME_COMMAND     = 'h0C;
  localparam int REG_RATE             = 'h0D;
  localparam int REG_GCL_CONTROL      = 'h0E;
  localparam int REG_RECOVERY_TIMEOUT = 'h0F;
  localparam int REG_ENABLED_STREAMS  = 'h10;
  localparam int REG_SNAPSHOT_LO      = 'h11;
  localparam int REG_SNAPSHOT_HI      = 'h12;
  localparam int REG_STATUS           = 'h13;
  localparam int REG_LATE_LAUNCHES    = 'h18;
  localparam int REG_FLUSHED_LAUNCHES = 'h19;
  localparam int REG_TX_DROPPED_0     = 'h1A;
  localparam int REG_TX_DROPPED_1     = 'h1B;
  localparam int REG_TX_FLUSHED       = 'h1C;
  localparam int REG_TX_FRAMES_0      = 'h1D;
  localparam int REG_TX_FRAMES_1      = 'h1E;
  localparam int REG_OVERSIZE         = 'h1F;
  localparam int REG_FORMAT_ERRORS    = 'h20;
  localparam int REG_CONFIG_DISCARDED = 'h21;
  localparam int REG_RX_CONFIG_0      = 'h22;
  localparam int REG_RX_CONFIG_1      = 'h23;
  localparam int REG_RX_OVERFLOW_0    = 'h24;
  localparam int REG_RX_OVERFLOW_1    = 'h25;
  localparam int REG_RX_DUPLICATES    = 'h26;
  localparam int REG_RX_ROGUE         = 'h27;
  localparam int REG_RX_FRAMES_0      = 'h28;
  localparam int REG_RX_FRAMES_1      = 'h29;

  localparam int SPACE_REGISTERS = 0;
  localparam int SPACE_STREAM_A  = 1;
  localparam int SPACE_STREAM_B  = 2;
  localparam int SPACE_GCL0      = 3;
  localparam int SPACE_GCL1      = 4;
  localparam int SPACE_HISTORY_A = 5;
  localparam int SPACE_HISTORY_B = 6;

  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;

  localparam int STATUS_DONE      = 0;
  localparam int STATUS_BAD_OP    = 1;
  localparam int STATUS_BAD_INDEX = 2;
  localparam int STATUS_REFUSED   = 3;

  localparam logic [31:0] BLOCK_ID   = 32'h53544E31;
  localparam logic [31:0] RATE_RESET = 32'h1000_0000;

  // Reset values of every register with one
  function automatic bit reset_value(int index, output logic [31:0] value);
    value = '0;
    case (index)
      REG_ID:               value = BLOCK_ID;
      REG_CONTROL:          value = 32'h4;
      REG_CYCLE_TIME:       value = 32'd1_000_000;
      REG_LEAD_TIME:        value = 32'd20_000;
      REG_DROP_LIMIT:       value = 32'd100_000;
      REG_RATE:             value = RATE_RESET;
      REG_TIME_COMMAND, REG_SNAPSHOT_LO, REG_SNAPSHOT_HI, REG_STATUS: return 0;
      default:              if (index > REG_RX_FRAMES_1 || (index > REG_STATUS && index < REG_LATE_LAUNCHES)) return 0;
    endcase
    return 1;
  endfunction

  // Bits that the specification defines, compared on a read
  function automatic logic [31:0] defined_bits(int index);
    case (index)
      REG_CONTROL:          return 32'h0000_0005;
      REG_IRQ_STATUS:       return 32'h0000_00FF;
      REG_IRQ_ENABLE:       return 32'h0000_00FF;
      REG_WINDOW_SHIFT:     return 32'h0000_0007;
      REG_GCL_CONTROL:      return 32'h000F_FFFF;
      REG_RECOVERY_TIMEOUT: return 32'h0000_3FFF;
      REG_ENABLED_STREAMS:  return 32'h0000_01FF;
      REG_RX_CONFIG_0, REG_RX_CONFIG_1, REG_RX_OVERFLOW_0, REG_RX_OVERFLOW_1: return 32'h0000_FFFF;
      default:              return 32'hFFFF_FFFF;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------

  function automatic logic [63:0] command_beat(int opcode, int space, int index, logic [31:0] data);
    return {opcode[3:0], space[3:0], 8'h00, index[15:0], data};
  endfunction

  // Beat 1 carries the EtherType in bytes 12, 13 and the tag in 14, 15
  function automatic logic [63:0] header_beat1(logic [15:0] ethertype, logic [15:0] tag);
    return {tag[7:0], tag[15:8], ethertype[7:0], ethertype[15:8], 32'h0000_0002};
  endfunction

  function automatic logic [63:0] header_beat0(logic [15:0] tag);
    return {16'h0000, tag, 32'h0180_C200};
  endfunction

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  // DMA memory: the descriptor holds the length in bits 10:0 and a tag
  // bit in bit 15 that asks for a VLAN header
  function automatic int descriptor_length(logic [15:0] descriptor);
    return int'(descriptor[10:0]);
  endfunction

  function automatic logic [15:0] make_descriptor(int length, bit with_vlan, int variant);
    return {with_vlan, variant[3:0], length[10:0]};
  endfunction

  function automatic int segments_of(int length);
    return (length + 255) / 256;
  endfunction

  // Frame that DMA returns for a descriptor of a stream
  function automatic bytes_t dma_frame(int stream, logic [15:0] descriptor);
    bytes_t frame;
    int length = descriptor_length(descriptor);
    byte unsigned seed = byte'(descriptor[14:11] * 37 + stream);
    for (int i = 0; i < length; i++) begin
      byte unsigned value;
      case (i)
        0:  value = 8'h01;
        1:  value = 8'h1B;
        2:  value = 8'h19;
        3:  value = 8'h00;
        4:  value = 8'h00;
        5:  value = 8'h01;
        6:  value = 8'h02;
        7:  value = 8'hA0;
        8:  value = descriptor[15:8];
        9:  value = descriptor[7:0];
        10: value = 8'h5B;
        11: value = byte'(stream);
        12: value = descriptor[15] ? 8'h81 : 8'h88;
        13: value = descriptor[15] ? 8'h00 : 8'hF7;
        14: value = descriptor[15] ? 8'hA0 : 8'h00;
        15: value = descriptor[15] ? byte'(stream) : 8'h02;
        16: value = descriptor[15] ? 8'h88 : seed;
        17: value = descriptor[15] ? 8'hF7 : seed;
        default: value = byte'(seed + i * 7 + (i >> 8));
      endcase
      frame.push_back(value);
    end
    return frame;
  endfunction

  // R-tag after the VLAN tag, at byte 16
  function automatic bytes_t insert_rtag(bytes_t frame, int seq);
    bytes_t result;
    for (int i = 0; i < 16; i++) result.push_back(frame[i]);
    result.push_back(8'hF1);
    result.push_back(8'hC1);
    result.push_back(8'h00);
    result.push_back(8'h00);
    result.push_back(byte'(seq >> 8));
    result.push_back(byte'(seq));
    for (int i = 16; i < frame.size(); i++) result.push_back(frame[i]);
    return result;
  endfunction

  // Receive frames: bytes 8 to 11 hold a frame number, byte 7 the port
  typedef enum int {RX_PLAIN, RX_VLAN, RX_RTAG, RX_CONFIG, RX_CONFIG_VLAN, RX_SHORT} rx_kind_e;

  function automatic bytes_t rx_frame(rx_kind_e kind, int port, int number, int stream, int seq, int length);
    bytes_t frame;
    for (int i = 0; i < length; i++) begin
      byte unsigned value = byte'(number * 13 + i * 5 + (i >> 3));
      case (i)
        0:  value = 8'h02;
        1:  value = 8'h00;
        2:  value = 8'h5E;
        3:  value = 8'h10;
        4:  value = 8'h00;
        5:  value = byte'(stream);
        6:  value = 8'h02;
        7:  value = byte'(port);
        8:  value = byte'(number >> 24);
        9:  value = byte'(number >> 16);
        10: value = byte'(number >> 8);
        11: value = byte'(number);
        default: ;
      endcase
      if (kind == RX_PLAIN && i == 12) value = 8'h08;
      if (kind == RX_PLAIN && i == 13) value = 8'h00;
      if (kind == RX_CONFIG && i == 12) value = 8'h88;
      if (kind == RX_CONFIG && i == 13) value = 8'hB5;
      if (kind inside {RX_VLAN, RX_RTAG, RX_CONFIG_VLAN}) begin
        if (i == 12) value = 8'h81;
        if (i == 13) value = 8'h00;
        if (i == 14) value = 8'h20;
        if (i == 15) value = byte'(stream);
      end
      if (kind == RX_VLAN && i == 16) value = 8'h08;
      if (kind == RX_VLAN && i == 17) value = 8'h00;
      if (kind == RX_CONFIG_VLAN && i == 16) value = 8'h88;
      if (kind == RX_CONFIG_VLAN && i == 17) value = 8'hB5;
      if (kind == RX_RTAG) begin
        if (i == 16) value = 8'hF1;
        if (i == 17) value = 8'hC1;
        if (i == 18) value = 8'h00;
        if (i == 19) value = 8'h00;
        if (i == 20) value = byte'(seq >> 8);
        if (i == 21) value = byte'(seq);
        if (i == 22) value = 8'h88;
        if (i == 23) value = 8'hF7;
      end
      frame.push_back(value);
    end
    return frame;
  endfunction

  // What the host should see of a received frame
  function automatic bytes_t rx_delivered(bytes_t frame);
    bytes_t result;
    if (rx_classify(frame) != RX_RTAG) return frame;
    for (int i = 0; i < frame.size(); i++) if (i < 16 || i > 21) result.push_back(frame[i]);
    return result;
  endfunction

  function automatic rx_kind_e rx_classify(bytes_t frame);
    if (frame.size() < 22) return RX_SHORT;
    if (frame[12] == 8'h88 && frame[13] == 8'hB5) return RX_CONFIG;
    if (frame[12] == 8'h81 && frame[13] == 8'h00) begin
      if (frame[16] == 8'h88 && frame[17] == 8'hB5) return RX_CONFIG_VLAN;
      if (frame[16] == 8'hF1 && frame[17] == 8'hC1) return RX_RTAG;
      return RX_VLAN;
    end
    return RX_PLAIN;
  endfunction

  // --------------------------------------------------------------------------
  // PTP clock
  // --------------------------------------------------------------------------

  // The time keeps a 24-bit fraction and gains RATE (8.24 fixed point) in
  // every clk_tx cycle. Both functions count from a zero fraction, as after
  // a time set, and a step moves the whole trajectory.
  function automatic longint ptp_elapsed(longint cycles, logic [31:0] rate);
    return (cycles * longint'(rate)) >>> 24;
  endfunction

  // Fewest cycles after which the time has gained span ns
  function automatic longint ptp_cycles_to(longint span, logic [31:0] rate);
    longint scaled = span <<< 24;
    longint step = longint'(rate);
    return (scaled >= 0) ? (scaled + step - 1) / step : -((-scaled) / step);
  endfunction

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  typedef struct {
    int          number;
    int          epoch;
    longint      cycle;
    longint      launch;
    int          stream;
    int          seq;
    int          port_mask;
    int          traffic_class;
    logic [15:0] descriptor;
    int          segments;
    bit          required;
    int          state[2];
    longint      drop_edge[2];
  } launch_t;

  localparam int LAUNCH_PENDING   = 0;
  localparam int LAUNCH_SENT      = 1;
  localparam int LAUNCH_ABORTED   = 2;
  localparam int LAUNCH_SKIPPED   = 3;
  localparam int LAUNCH_MALFORMED = 4;

  class schedule_model;
    logic [31:0] word_a[256];
    logic [31:0] word_b[256];
    longint      base_time;
    longint      cycle_time;
    int          window_shift;

    function new();
      foreach (word_a[i]) word_a[i] = '0;
      foreach (word_b[i]) word_b[i] = '0;
      base_time    = 0;
      cycle_time   = 1_000_000;
      window_shift = 0;
    endfunction

    function automatic longint cycle_start(longint n);
      return base_time + n * cycle_time;
    endfunction

    // First cycle from n on whose number agrees with counter x modulo 128
    function automatic longint aligned_cycle(longint n, longint x);
      return n + ((x - n) & 127);
    endfunction

    function automatic int enabled_count();
      int count = 0;
      foreach (word_b[i]) if (word_b[i][24]) count++;
      return count;
    endfunction

    // Launches of executed cycle n with counter value x
    function automatic void cycle_launches(longint n, longint x, int epoch, ref launch_t list[$]);
      for (int s = 0; s < 256; s++) begin
        logic [31:0] a = word_a[s];
        logic [31:0] b = word_b[s];
        int k = int'(b[18:16]);
        longint mask = (longint'(1) << k) - 1;
        launch_t entry;
        if (!b[24]) continue;
        if ((x & mask) != (longint'(a[31:25]) & mask)) continue;
        entry.number        = list.size();
        entry.epoch         = epoch;
        entry.cycle         = n;
        entry.launch        = cycle_start(n) + longint'(a[24:0]);
        entry.stream        = s;
        entry.seq           = int'((x >> k) & 16'hFFFF);
        entry.port_mask     = b[20] ? 3 : (b[19] ? 2 : 1);
        entry.traffic_class = int'(b[23:21]);
        entry.descriptor    = b[15:0];
        entry.segments      = (b[27:25] == 0) ? 1 : int'(b[27:25]);
        entry.required      = 1;
        entry.state[0]      = LAUNCH_PENDING;
        entry.state[1]      = LAUNCH_PENDING;
        entry.drop_edge[0]  = 0;
        entry.drop_edge[1]  = 0;
        list.push_back(entry);
      end
    endfunction
  endclass

  function automatic logic [31:0] word_a_of(int offset, int phase);
    return {phase[6:0], offset[24:0]};
  endfunction

  function automatic logic [31:0] word_b_of(logic [15:0] descriptor, int k, int port, bit replicate,
                                            int traffic_class, bit enable, int segments);
    return {4'h0, segments[2:0], enable, traffic_class[2:0], replicate, port[0], k[2:0], descriptor};
  endfunction

  // --------------------------------------------------------------------------
  // Gate control lists
  // --------------------------------------------------------------------------

  class gate_model;
    int     length;
    int     states[128];
    longint interval[128];
    longint base_time;
    longint cycle_time;
    longint active_from;
    gate_model earlier;

    function new();
      length      = 0;
      active_from = 0;
      base_time   = 0;
      cycle_time  = 1_000_000;
      earlier     = null;
    endfunction

    // Gate states at PTP time t
    function automatic int states_at(longint t);
      longint offset;
      longint sum = 0;
      if (t < active_from) return (earlier != null) ? earlier.states_at(t) : 8'hFF;
      if (length == 0 || t < base_time) return 8'hFF;
      offset = (t - base_time) % cycle_time;
      for (int i = 0; i < length; i++) begin
        sum += interval[i];
        if (offset < sum) return states[i];
      end
      return states[length - 1];
    endfunction

    // First time at or after t with the class open, searched in 16 ns steps
    function automatic longint open_time(longint t, int traffic_class);
      longint probe = t;
      for (int i = 0; i < 200_000; i++) begin
        if (states_at(probe) & (1 << traffic_class)) return probe;
        probe += 16;
      end
      return -1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Sequence recovery
  // --------------------------------------------------------------------------

  class recovery_model;
    int          recovery_seq[256];
    logic [31:0] history[256];
    bit          take_any[256];
    longint      last_accept[256];
    longint      timeout_ns;

    function new();
      reset();
    endfunction

    function automatic void reset();
      foreach (history[i]) begin
        recovery_seq[i] = 0;
        history[i]      = '0;
        take_any[i]     = 1;
        last_accept[i]  = 0;
      end
      timeout_ns = 0;
    endfunction

    // 0 accept, 1 duplicate, 2 rogue
    function automatic int decide(int stream, int seq, longint now);
      int d = int'(shortint'(seq - recovery_seq[stream]));
      if (take_any[stream]) return 0;
      if (timeout_ns != 0 && now - last_accept[stream] > timeout_ns) return 0;
      if (d >= 32 || d <= -32) return 2;
      if (d <= 0 && history[stream][-d]) return 1;
      return 0;
    endfunction

    function automatic void commit(int stream, int seq, longint now);
      int d = int'(shortint'(seq - recovery_seq[stream]));
      bit timed_out = timeout_ns != 0 && now - last_accept[stream] > timeout_ns;
      if (take_any[stream] || timed_out || d >= 32 || d <= -32) begin
        history[stream]      = 32'h1;
        recovery_seq[stream] = seq & 16'hFFFF;
      end else if (d > 0) begin
        history[stream]      = (history[stream] << d) | 32'h1;
        recovery_seq[stream] = seq & 16'hFFFF;
      end else begin
        history[stream][-d] = 1'b1;
      end
      take_any[stream]    = 0;
      last_accept[stream] = now;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    endfunction

    function automatic int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function automatic int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

endpackage
