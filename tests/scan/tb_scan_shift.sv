// ----------------------------------------------------------------------------
// tb_scan_shift.sv
// Shift test of the eight stitched scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int      CHAINS      = 8;
  localparam realtime HALF_PERIOD = 20.0;

  // Alternating bits around a marker, so that a chain one flop short or
  // long, stuck or inverting leaves a mismatch
  localparam int          PATTERN_BITS = 40;
  localparam logic [39:0] PATTERN      = 40'b0101010101010101_11100010_0101010101010101;

  int length [CHAINS];
  int longest;
  int mismatches [CHAINS];
  int compared [CHAINS];
  int failed_chains;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sugarberry_tsn dut (
    .clk_core (clk), .clk_tx (clk), .clk_rx0 (clk), .clk_rx1 (clk),
    .rst_core_n (rst_n), .rst_tx_n (rst_n), .rst_rx0_n (rst_n), .rst_rx1_n (rst_n),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .s_axis_tx_tdata ('0), .s_axis_tx_tkeep ('0), .s_axis_tx_tlast (1'b0), .s_axis_tx_tdest (1'b0),
    .s_axis_tx_tvalid (1'b0), .s_axis_tx_tready (),
    .m_axis_rx_tdata (), .m_axis_rx_tkeep (), .m_axis_rx_tlast (), .m_axis_rx_tuser (), .m_axis_rx_tid (),
    .m_axis_rx_tvalid (), .m_axis_rx_tready (1'b0),
    .dma_req_valid (), .dma_req_ready (1'b0), .dma_req_descriptor (), .dma_req_stream (), .dma_req_first (),
    .irq (),
    .mac0_tx_tdata (), .mac0_tx_tkeep (), .mac0_tx_tvalid (), .mac0_tx_tready (1'b0), .mac0_tx_tlast (),
    .mac0_tx_tuser (),
    .mac0_rx_tdata ('0), .mac0_rx_tkeep ('0), .mac0_rx_tvalid (1'b0), .mac0_rx_tlast (1'b0), .mac0_rx_tuser (1'b0),
    .mac1_tx_tdata (), .mac1_tx_tkeep (), .mac1_tx_tvalid (), .mac1_tx_tready (1'b0), .mac1_tx_tlast (),
    .mac1_tx_tuser (),
    .mac1_rx_tdata ('0), .mac1_rx_tkeep ('0), .mac1_rx_tvalid (1'b0), .mac1_rx_tlast (1'b0), .mac1_rx_tuser (1'b0)
  );

  // All four clocks share the 40 ns shift clock, in phase
  always #(HALF_PERIOD) clk = ~clk;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Bit k of the stream that enters every chain
  function automatic logic stream_bit(int k);
    if (k < PATTERN_BITS) begin
      return PATTERN[PATTERN_BITS - 1 - k];
    end
    return 1'b0;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "Scan shift: no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // Reset pulse, then the two edges that the reset synchronisers need
    // before the first shift. The pins stay released from here on.
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(HALF_PERIOD / 2);

    // After edge n the last flop of a chain of length L holds stream bit n - L
    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(edge_count - 1);
      end
      @(posedge clk);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_count - length[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== stream_bit(position)) begin
            if (mismatches[chain] < 4) begin
              $display("Scan shift: chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], stream_bit(position));
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // Verdict
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == PATTERN_BITS) begin
        $display("Scan shift PASS chain %0d: %0d flops, %0d bits out unchanged", chain, length[chain],
                 PATTERN_BITS);
      end else begin
        $display("Scan shift FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain],
                 mismatches[chain], compared[chain]);
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("Scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
