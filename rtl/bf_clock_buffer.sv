// ============================================================================
// bf_clock_buffer.sv
// Clock buffer from the kit
// ============================================================================

module bf_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sky130_fd_sc_hd__clkbuf_8 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
