// ============================================================================
// bf_pkg.sv
// Shared sizes and constants of the beamformer
// ============================================================================

package bf_pkg;

  // ----------------------------------------------------------------------------
  // Quadrant datapath
  // ----------------------------------------------------------------------------
  localparam int NUM_CMUL      = 4;
  localparam int QUAD_ELEMENTS = 4;
  localparam int SAMPLE_WIDTH  = 8;
  localparam int WEIGHT_WIDTH  = 12;
  // One bit above the usual 20, because xI * wQ + xQ * wI reaches +2^19
  // when all four operands sit at their negative limits
  localparam int PRODUCT_WIDTH = 21;
  localparam int PARTIAL_WIDTH = 21;
  localparam int SLICE_WIDTH   = QUAD_ELEMENTS * 2 * SAMPLE_WIDTH;
  localparam int BANK_WIDTH    = QUAD_ELEMENTS * 2 * WEIGHT_WIDTH;

  // ----------------------------------------------------------------------------
  // Quadrant registers
  // ----------------------------------------------------------------------------
  localparam logic [31:0] QUAD_ID_BASE   = 32'h5144_0000;
  localparam logic [7:0]  QUAD_ADDR_ID   = 8'h00;
  localparam logic [7:0]  QUAD_ADDR_MUTE = 8'h01;

endpackage
