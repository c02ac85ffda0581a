// ----------------------------------------------------------------------------
// tsn_sram_256x32.sv
// Wrapper of the 1kbyte 1rw1r SRAM macro
// ----------------------------------------------------------------------------

module tsn_sram_256x32 (
  input  logic        test_mode,

  // Port 0, read-write
  input  logic        clk0,
  input  logic        enable0,
  input  logic        write0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  // Port 1, read-only
  input  logic        clk1,
  input  logic        enable1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  // Both chip selects are held inactive in test mode, so that scan shift
  // never writes or reads the array.
  logic csb0;
  logic csb1;

  assign csb0 = ~enable0 | test_mode;
  assign csb1 = ~enable1 | test_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (~write0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
