// ============================================================================
// bf_sram_512x32.sv
// 512 x 32 dual-port SRAM with read capture
// ============================================================================

module bf_sram_512x32 (
  input  logic        clk,

  input  logic        cs0,
  input  logic        we0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,

  input  logic        cs1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!cs0),
    .web0   (!we0),
    .wmask0 (4'b1111),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (!cs1),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // ----------------------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------------------
  // The macro drives its outputs after the falling edge, so these registers sit
  // beside the data pins with nothing in between.
  always_ff @(posedge clk) begin
    read_data0 <= macro_dout0;
    read_data1 <= macro_dout1;
  end

endmodule
