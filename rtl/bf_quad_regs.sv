// ============================================================================
// bf_quad_regs.sv
// Ring node and mute setting of the quadrant
// ============================================================================

module bf_quad_regs
  import bf_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     both_rst_n,
  input  logic                     test_mode,
  input  logic [1:0]               quad_id,
  input  logic [7:0]               ring_in_data,
  input  logic                     ring_in_frame,
  output logic [7:0]               ring_out_data,
  output logic                     ring_out_frame,
  output logic [QUAD_ELEMENTS-1:0] mute_staged,
  output logic                     mute_ready
);

  // ----------------------------------------------------------------------------
  // Ring resets
  // ----------------------------------------------------------------------------
  logic node_rst_n;
  logic settings_rst_n;

  bf_reset_stage u_ring_reset_stage (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (node_rst_n)
  );

  // The settings take the top's both reset, formed from the two reset pins
  // and synchronised on the ring clock at the top, so they are cleared only
  // while both pins are low, whatever the PLL's lock does. The release is
  // re-timed through one local stage, as the node reset's is.
  bf_reset_stage u_both_reset_stage (
    .clk       (ring_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (settings_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Ring node
  // ----------------------------------------------------------------------------
  logic [7:0]  reg_address;
  logic [31:0] reg_read_data;
  logic        reg_write;

  // MUTE takes the low bits of a write, the rest are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  bf_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (node_rst_n),
    .node_id        ({1'b0, quad_id}),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_address    (reg_address),
    .reg_read_data  (reg_read_data),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data)
  );

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------
  logic [QUAD_ELEMENTS-1:0] mute;
  logic                     mute_write;

  assign mute_write = reg_write && (reg_address == QUAD_ADDR_MUTE);

  always_ff @(posedge ring_clk or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      mute <= '0;
    end else if (mute_write) begin
      mute <= reg_write_data[QUAD_ELEMENTS-1:0];
    end
  end

  always_comb begin
    case (reg_address)
      QUAD_ADDR_ID:   reg_read_data = QUAD_ID_BASE | 32'(quad_id);
      QUAD_ADDR_MUTE: reg_read_data = 32'(mute);
      default:        reg_read_data = 32'h0000_0000;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Mute transfer to the core
  // ----------------------------------------------------------------------------
  logic                     mute_valid;
  logic [QUAD_ELEMENTS-1:0] mute_data;

  // The ring-side status outputs serve the top node only
  /* verilator lint_off PINCONNECTEMPTY */
  bf_setting_link #(
    .GROUPS (1),
    .WIDTH  (QUAD_ELEMENTS),
    .REPLAY (1'b1)
  ) u_mute_link (
    .ring_clk      (ring_clk),
    .ring_rst_n    (node_rst_n),
    .ring_write    (mute_write),
    .ring_value    (mute),
    .ring_dirty    (),
    .ring_busy     (),
    .ring_all_seen (),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_ready    (1'b1),
    .core_valid    (mute_valid),
    .core_index    (),
    .core_data     (mute_data),
    .all_seen      (mute_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mute_staged <= '0;
    end else if (mute_valid) begin
      mute_staged <= mute_data;
    end
  end

endmodule
