// ============================================================================
// bf_clock_reset.sv
// Clock muxes and reset synchronisers of the top
// ============================================================================

module bf_clock_reset (
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic ring_clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ring_rst_n,

  output logic core_clk,
  output logic ring_clk,
  output logic core_rst_n,
  output logic ring_sync_rst_n,
  output logic both_rst_n,
  output logic table_rst_n
);

  // ----------------------------------------------------------------------------
  // Clock muxes
  // ----------------------------------------------------------------------------
  bf_clock_mux u_core_clock_mux (
    .clk0    (pll_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  bf_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk_in),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (ring_clk)
  );

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------
  logic core_rst_in_n;

  // The lock term is masked in test mode, where the reference may be idle.
  assign core_rst_in_n = rst_n && (pll_lock || test_mode);

  bf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Ring reset
  // ----------------------------------------------------------------------------
  bf_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Both reset
  // ----------------------------------------------------------------------------
  logic both_rst_in_n;

  // Asserted only while both pins are low, so neither reset alone clears the
  // settings.
  assign both_rst_in_n = rst_n || ring_rst_n;

  bf_reset_sync u_both_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (both_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (both_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Table reset
  // ----------------------------------------------------------------------------
  // The same term released on the core clock. It resets the core side of the
  // command link and the table write path, so that a table write that the
  // ring side has handed over is performed even if a core reset or a loss of
  // lock comes before it is: neither reset alone clears it.
  bf_reset_sync u_table_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (both_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (table_rst_n)
  );

endmodule
