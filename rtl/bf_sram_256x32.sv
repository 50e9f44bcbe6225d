// ============================================================================
// bf_sram_256x32.sv
// 256 x 32 SRAM with read capture
// ============================================================================

module bf_sram_256x32 (
  input  logic        clk,

  input  logic        cs0,
  input  logic        we0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0
);

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------
  logic [31:0] macro_dout0;
  logic [31:0] unused_dout1;

  // Port 1 is never read, so it is deselected with a fixed address to keep
  // its pins static.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!cs0),
    .web0   (!we0),
    .wmask0 (4'b1111),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (unused_dout1)
  );

  // ----------------------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------------------
  // The macro drives its output after the falling edge, so this register sits
  // beside the data pins with nothing in between.
  always_ff @(posedge clk) begin
    read_data0 <= macro_dout0;
  end

endmodule
