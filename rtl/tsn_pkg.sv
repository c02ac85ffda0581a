// ----------------------------------------------------------------------------
// tsn_pkg.sv
// Shared types and constants of Sugarberry-TSN
// ----------------------------------------------------------------------------

package tsn_pkg;

  // Sizes
  localparam int STREAMS       = 256;
  localparam int STAGE_WORDS   = 512;
  localparam int SEGMENT_WORDS = 64;
  localparam int MAX_FRAME     = 1522;

  // EtherTypes and tags
  localparam logic [15:0] ETHERTYPE_CONFIG = 16'h88B5;
  localparam logic [15:0] ETHERTYPE_VLAN   = 16'h8100;
  localparam logic [15:0] ETHERTYPE_RTAG   = 16'hF1C1;

  // Configuration spaces
  localparam logic [3:0] SPACE_REGISTERS = 4'd0;
  localparam logic [3:0] SPACE_STREAM_A  = 4'd1;
  localparam logic [3:0] SPACE_STREAM_B  = 4'd2;
  localparam logic [3:0] SPACE_GCL0      = 4'd3;
  localparam logic [3:0] SPACE_GCL1      = 4'd4;
  localparam logic [3:0] SPACE_HISTORY_A = 4'd5;
  localparam logic [3:0] SPACE_HISTORY_B = 4'd6;

  // clk_tx command codes
  localparam logic [3:0] TXCMD_TIME_SET   = 4'd0;
  localparam logic [3:0] TXCMD_TIME_STEP  = 4'd1;
  localparam logic [3:0] TXCMD_RATE       = 4'd2;
  localparam logic [3:0] TXCMD_BASE_TIME  = 4'd3;
  localparam logic [3:0] TXCMD_CYCLE_TIME = 4'd4;
  localparam logic [3:0] TXCMD_GCL_LENGTH = 4'd5;
  localparam logic [3:0] TXCMD_GCL_SWAP   = 4'd6;
  localparam logic [3:0] TXCMD_DROP_LIMIT = 4'd7;

  // Transmit completion events
  localparam logic [1:0] TXEVENT_SENT    = 2'd0;
  localparam logic [1:0] TXEVENT_DROPPED = 2'd1;
  localparam logic [1:0] TXEVENT_FLUSHED = 2'd2;

  // Queue entry
  typedef struct packed {
    logic [63:0] launch_time;
    logic [7:0]  stream;
    logic [15:0] seq_num;
    logic        port;
    logic        replicate;
    logic [2:0]  traffic_class;
  } launch_t;

  // Frame being fetched from DMA
  typedef struct packed {
    logic [1:0]  epoch;
    logic [63:0] launch_time;
    logic [7:0]  stream;
    logic [15:0] seq_num;
    logic        replicate;
    logic [2:0]  traffic_class;
  } frame_t;

  // Staged frame record, core to clk_tx
  typedef struct packed {
    logic [1:0]  epoch;
    logic [63:0] launch_time;
    logic [15:0] seq_num;
    logic [2:0]  traffic_class;
    logic        rtag;
    logic [10:0] length;
    logic [8:0]  start_word;
  } tx_record_t;

  // Configuration command, core to clk_tx
  typedef struct packed {
    logic [3:0]  code;
    logic [1:0]  epoch;
    logic [63:0] data;
  } tx_command_t;

  // Received beat, port clock to core
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic        error;
    logic [7:0]  keep;
    logic [63:0] data;
    logic        rtag;
    logic [7:0]  stream;
    logic [15:0] seq_num;
  } rx_beat_t;

endpackage
