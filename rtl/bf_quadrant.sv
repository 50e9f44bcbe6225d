// ============================================================================
// bf_quadrant.sv
// Quadrant partition of the beamformer
// ============================================================================

module bf_quadrant
  import bf_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       both_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                 scan_out,
  input  logic [1:0]                 quad_id,
  input  logic [SLICE_WIDTH-1:0]     elem_data,
  input  logic                       elem_valid,
  input  logic                       elem_slot,
  output logic [2*PARTIAL_WIDTH-1:0] part_data,
  output logic                       part_valid,
  output logic                       part_beam,
  output logic                       part_slot,
  input  logic                       wgt_valid,
  input  logic                       wgt_beam,
  input  logic [3:0]                 wgt_elem,
  input  logic [2*WEIGHT_WIDTH-1:0]  wgt_data,
  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_frame,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_frame
);

  localparam int SAMPLE_BITS = 2 * SAMPLE_WIDTH;
  localparam int WEIGHT_BITS = 2 * WEIGHT_WIDTH;

  // The chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ----------------------------------------------------------------------------
  // Core reset stage
  // ----------------------------------------------------------------------------
  logic core_rst_n;

  bf_reset_stage u_core_reset_stage (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Ring node and mute setting
  // ----------------------------------------------------------------------------
  logic [QUAD_ELEMENTS-1:0] mute_staged;
  logic                     mute_ready;

  bf_quad_regs u_regs (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .both_rst_n     (both_rst_n),
    .test_mode      (test_mode),
    .quad_id        (quad_id),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .mute_staged    (mute_staged),
    .mute_ready     (mute_ready)
  );

  // ----------------------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------------------
  logic                   strobe;
  logic [SLICE_WIDTH-1:0] sample_data;
  logic                   operand_valid;
  logic                   operand_beam;
  logic                   operand_pass;
  logic                   operand_slot;

  bf_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .elem_data     (elem_data),
    .elem_valid    (elem_valid),
    .elem_slot     (elem_slot),
    .strobe        (strobe),
    .sample_data   (sample_data),
    .operand_valid (operand_valid),
    .operand_beam  (operand_beam),
    .operand_pass  (operand_pass),
    .operand_slot  (operand_slot)
  );

  // ----------------------------------------------------------------------------
  // Weights
  // ----------------------------------------------------------------------------
  logic [BANK_WIDTH-1:0] weight;

  bf_weights u_weights (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .quad_id      (quad_id),
    .wgt_valid    (wgt_valid),
    .wgt_beam     (wgt_beam),
    .wgt_elem     (wgt_elem),
    .wgt_data     (wgt_data),
    .strobe       (strobe),
    .mute_staged  (mute_staged),
    .mute_ready   (mute_ready),
    .operand_beam (operand_beam),
    .weight       (weight)
  );

  // ----------------------------------------------------------------------------
  // Complex multipliers
  // ----------------------------------------------------------------------------
  // At two multipliers, multiplier m takes element m on the first pass of a
  // beam and element m + 2 on the second.
  logic [NUM_CMUL*2*PRODUCT_WIDTH-1:0] product;

  for (genvar m = 0; m < NUM_CMUL; m++) begin : g_cmul
    logic [SAMPLE_BITS-1:0] cmul_sample;
    logic [WEIGHT_BITS-1:0] cmul_weight;

    if (NUM_CMUL == QUAD_ELEMENTS) begin : g_direct
      assign cmul_sample = sample_data[m*SAMPLE_BITS +: SAMPLE_BITS];
      assign cmul_weight = weight[m*WEIGHT_BITS +: WEIGHT_BITS];
    end else begin : g_shared
      assign cmul_sample = operand_pass ? sample_data[(m+NUM_CMUL)*SAMPLE_BITS +: SAMPLE_BITS]
                                        : sample_data[m*SAMPLE_BITS +: SAMPLE_BITS];
      assign cmul_weight = operand_pass ? weight[(m+NUM_CMUL)*WEIGHT_BITS +: WEIGHT_BITS]
                                        : weight[m*WEIGHT_BITS +: WEIGHT_BITS];
    end

    bf_cmul u_cmul (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .sample  (cmul_sample),
      .weight  (cmul_weight),
      .product (product[m*2*PRODUCT_WIDTH +: 2*PRODUCT_WIDTH])
    );
  end

  // ----------------------------------------------------------------------------
  // Adder tree and partial output
  // ----------------------------------------------------------------------------
  logic operand_last;

  assign operand_last = (NUM_CMUL == QUAD_ELEMENTS) || operand_pass;

  bf_adder_tree u_adder_tree (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .product       (product),
    .operand_valid (operand_valid),
    .operand_beam  (operand_beam),
    .operand_last  (operand_last),
    .operand_slot  (operand_slot),
    .part_data     (part_data),
    .part_valid    (part_valid),
    .part_beam     (part_beam),
    .part_slot     (part_slot)
  );

endmodule
