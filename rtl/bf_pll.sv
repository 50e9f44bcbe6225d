// ============================================================================
// bf_pll.sv
// Integer PLL black box
// ============================================================================

module bf_pll (
  input        ref_clk,
  input  [7:0] cfg,
  output       clk_out,
  output       lock
);
endmodule
