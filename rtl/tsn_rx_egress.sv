// ----------------------------------------------------------------------------
// tsn_rx_egress.sv
// Beat interleaver onto the host receive stream
// ----------------------------------------------------------------------------

module tsn_rx_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_open,

  // Port 0 frames
  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [63:0] in0_data,
  input  logic [7:0]  in0_keep,
  input  logic        in0_last,
  input  logic        in0_user,

  // Port 1 frames
  input  logic        in1_valid,
  output logic        in1_ready,
  input  logic [63:0] in1_data,
  input  logic [7:0]  in1_keep,
  input  logic        in1_last,
  input  logic        in1_user,

  // Configuration responses
  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [63:0] resp_data,
  input  logic [7:0]  resp_keep,
  input  logic        resp_last,

  // Host receive stream
  output logic [63:0] m_axis_rx_tdata,
  output logic [7:0]  m_axis_rx_tkeep,
  output logic        m_axis_rx_tlast,
  output logic        m_axis_rx_tuser,
  output logic [1:0]  m_axis_rx_tid,
  output logic        m_axis_rx_tvalid,
  input  logic        m_axis_rx_tready,

  output logic        pending
);

  // --------------------------------------------------------------------------
  // Source choice
  // --------------------------------------------------------------------------

  // The two ports alternate, and a response beat goes only into a slot that
  // neither port can use. Both ports at line rate need three quarters of
  // the slots, so a long response never pushes a receive FIFO into
  // overflow, and responses still get the remaining quarter.
  logic [1:0] last_source;
  logic [1:0] source;
  logic       source_found;
  logic       load;
  logic       port1_turn;

  assign port1_turn   = (last_source == 2'd0) ? in1_valid : ~in0_valid & in1_valid;
  assign source_found = in0_valid | in1_valid | resp_valid;

  always_comb begin
    if (in0_valid || in1_valid) begin
      source = port1_turn ? 2'd1 : 2'd0;
    end else begin
      source = 2'd2;
    end
  end

  // The output register is loaded only while it is empty, so a beat is
  // never presented in the cycle after a transfer and no ready path runs
  // from m_axis_rx_tready back to the sources.
  assign load       = region_open & ~m_axis_rx_tvalid & source_found;
  assign in0_ready  = load & (source == 2'd0);
  assign in1_ready  = load & (source == 2'd1);
  assign resp_ready = load & (source == 2'd2);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_rx_tvalid <= 1'b0;
      m_axis_rx_tkeep  <= '0;
      m_axis_rx_tlast  <= 1'b0;
      m_axis_rx_tuser  <= 1'b0;
      m_axis_rx_tid    <= '0;
      last_source      <= 2'd1;
    end else if (load) begin
      m_axis_rx_tvalid <= 1'b1;
      m_axis_rx_tid    <= source;
      if (source != 2'd2) begin
        last_source <= source;
      end
      case (source)
        2'd0: begin
          m_axis_rx_tkeep <= in0_keep;
          m_axis_rx_tlast <= in0_last;
          m_axis_rx_tuser <= in0_user;
        end
        2'd1: begin
          m_axis_rx_tkeep <= in1_keep;
          m_axis_rx_tlast <= in1_last;
          m_axis_rx_tuser <= in1_user;
        end
        default: begin
          m_axis_rx_tkeep <= resp_keep;
          m_axis_rx_tlast <= resp_last;
          m_axis_rx_tuser <= 1'b0;
        end
      endcase
    end else if (m_axis_rx_tready) begin
      m_axis_rx_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      case (source)
        2'd0:    m_axis_rx_tdata <= in0_data;
        2'd1:    m_axis_rx_tdata <= in1_data;
        default: m_axis_rx_tdata <= resp_data;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------

  assign pending = m_axis_rx_tvalid | in0_valid | in1_valid | resp_valid;

endmodule
