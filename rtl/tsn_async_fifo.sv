// ----------------------------------------------------------------------------
// tsn_async_fifo.sv
// Dual-clock FIFO with Gray pointers and reset handshake
// ----------------------------------------------------------------------------

module tsn_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int ADDR_BITS  = 2,
  parameter bit WORD_GATES = 1'b0
) (
  input  logic               test_mode,

  // Write side
  input  logic               wr_clk,
  input  logic               wr_sync_clk,
  input  logic               wr_rst_n,
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [WIDTH-1:0]   wr_data,
  output logic [ADDR_BITS:0] wr_free,
  output logic               wr_peer_alive,

  // Read side
  input  logic               rd_clk,
  input  logic               rd_sync_clk,
  input  logic               rd_rst_n,
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [WIDTH-1:0]   rd_data,
  output logic               rd_peer_alive
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Peer reset chains
  // The other side's reset clears the first two flops of each chain at
  // once, and the third passes it on at the next edge of this side's sync
  // clock. Everything on this side, the pointer clears included, takes the
  // third flop, so that the other side's reset reaches this side's logic
  // only on its own edges. A reset of either side therefore clears both
  // pointers, and each side stays cleared until three of its own edges
  // after the other side leaves reset. The far side reads as empty, or
  // full, meanwhile. Each chain and pointer synchroniser runs on its side's
  // sync clock, the free-running branch of its clock, so that they settle
  // while a gate in front of the side's own logic is shut.
  logic wr_alive_stage1;
  logic wr_alive_stage2;
  logic rd_alive_stage1;
  logic rd_alive_stage2;
  logic wr_active_n;
  logic rd_active_n;

  always_ff @(posedge wr_sync_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_alive_stage1 <= 1'b0;
      wr_alive_stage2 <= 1'b0;
    end else begin
      wr_alive_stage1 <= 1'b1;
      wr_alive_stage2 <= wr_alive_stage1;
    end
  end

  always_ff @(posedge wr_sync_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_peer_alive <= 1'b0;
    end else begin
      wr_peer_alive <= wr_alive_stage2;
    end
  end

  always_ff @(posedge rd_sync_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_alive_stage1 <= 1'b0;
      rd_alive_stage2 <= 1'b0;
    end else begin
      rd_alive_stage1 <= 1'b1;
      rd_alive_stage2 <= rd_alive_stage1;
    end
  end

  always_ff @(posedge rd_sync_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_peer_alive <= 1'b0;
    end else begin
      rd_peer_alive <= rd_alive_stage2;
    end
  end

  // In test mode the peer chains sit in the scan chains, so the pointers
  // take their own side's reset alone; otherwise a shifted 0 would clear
  // them in the middle of a shift.
  assign wr_active_n = wr_rst_n & (wr_peer_alive | test_mode);
  assign rd_active_n = rd_rst_n & (rd_peer_alive | test_mode);

  // Write side
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_stage1;
  logic [ADDR_BITS:0] rd_gray_wr;
  logic [ADDR_BITS:0] rd_binary_wr;
  logic [ADDR_BITS:0] wr_binary_next;
  logic               wr_push;

  assign rd_binary_wr   = gray_to_binary(rd_gray_wr);
  assign wr_free        = (ADDR_BITS+1)'(DEPTH) - (wr_binary - rd_binary_wr);
  assign wr_ready       = wr_peer_alive & (wr_free != '0);
  assign wr_push        = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  // The read pointer is synchronised on the write side's free-running
  // clock, so that the free count is current when a gated writer wakes.
  always_ff @(posedge wr_sync_clk or negedge wr_active_n) begin
    if (!wr_active_n) begin
      rd_gray_stage1 <= '0;
      rd_gray_wr     <= '0;
    end else begin
      rd_gray_stage1 <= rd_gray;
      rd_gray_wr     <= rd_gray_stage1;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_active_n) begin
    if (!wr_active_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage
  // Synthesis infers no gate for a write enable that enters by a port from
  // logic on a gated clock, so deep FIFOs on a port clock gate each word
  // themselves.
  logic [ADDR_BITS-1:0] rd_address;
  logic [WIDTH-1:0]     mem [DEPTH];

  if (WORD_GATES) begin : g_word_gates
    logic [DEPTH-1:0][WIDTH-1:0] words;

    for (genvar word = 0; word < DEPTH; word++) begin : g_word
      logic             word_clk;
      logic             word_write;
      logic [WIDTH-1:0] word_data;

      assign word_write = wr_push && (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(word));

      tsn_clock_gate u_gate (.clk(wr_clk), .enable(word_write), .test_enable(test_mode), .gated_clk(word_clk));

      always_ff @(posedge word_clk) begin
        word_data <= wr_data;
      end

      assign words[word] = word_data;
    end

    assign rd_data = words[rd_address];
  end else begin : g_word_enables
    always_ff @(posedge wr_clk) begin
      if (wr_push) begin
        mem[wr_binary[ADDR_BITS-1:0]] <= wr_data;
      end
    end

    assign rd_data = mem[rd_address];
  end

  // Read side
  // The write pointer is synchronised on the free-running clock, so that
  // rd_valid can wake a gated reader.
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_stage1;
  logic [ADDR_BITS:0] wr_gray_rd;
  logic [ADDR_BITS:0] rd_binary_next;

  assign rd_valid       = rd_peer_alive & (wr_gray_rd != rd_gray);
  assign rd_address     = rd_binary[ADDR_BITS-1:0];
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_sync_clk or negedge rd_active_n) begin
    if (!rd_active_n) begin
      wr_gray_stage1 <= '0;
      wr_gray_rd     <= '0;
    end else begin
      wr_gray_stage1 <= wr_gray;
      wr_gray_rd     <= wr_gray_stage1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_active_n) begin
    if (!rd_active_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
