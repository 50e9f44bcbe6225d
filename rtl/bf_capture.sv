// ============================================================================
// bf_capture.sv
// Element capture register of the quadrant
// ============================================================================

module bf_capture
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SLICE_WIDTH-1:0] elem_data,
  input  logic                   elem_valid,
  input  logic                   elem_slot,
  output logic                   strobe,
  output logic [SLICE_WIDTH-1:0] sample_data,
  output logic                   operand_valid,
  output logic                   operand_beam,
  output logic                   operand_pass,
  output logic                   operand_slot
);

  localparam int PASSES     = QUAD_ELEMENTS / NUM_CMUL;
  localparam int STEPS      = 2 * PASSES;
  localparam int STEP_WIDTH = $clog2(STEPS);

  localparam logic [STEP_WIDTH-1:0] LAST_STEP = STEP_WIDTH'(STEPS - 1);

  // ----------------------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------------------
  // A set that arrives before the last step of the previous one is dropped,
  // unless it carries the strobe: a strobe set is always accepted, and every
  // accepted set restarts the steps. At two multipliers, where a set takes
  // four steps and sets come every second cycle, the phase of the accepted
  // sets thus restarts at every strobe, and the steps of the set in progress
  // that have not yet started are dropped.
  logic                  busy;
  logic [STEP_WIDTH-1:0] step;
  logic                  accept;

  assign accept = elem_valid && (!busy || (step == LAST_STEP) || elem_slot);
  assign strobe = accept && elem_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != LAST_STEP);
      step <= step + STEP_WIDTH'(1);
    end
  end

  // ----------------------------------------------------------------------------
  // Capture register
  // ----------------------------------------------------------------------------
  // Each gated bank also opens its gate during reset, so it is cleared even
  // when the reset is already low at the start of a simulation.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = accept || !rst_n;

  bf_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data  <= '0;
      operand_slot <= 1'b0;
    end else begin
      sample_data  <= elem_data;
      operand_slot <= elem_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Operand step
  // ----------------------------------------------------------------------------
  assign operand_valid = busy;
  assign operand_beam  = step[STEP_WIDTH-1];

  if (PASSES == 1) begin : g_single_pass
    assign operand_pass = 1'b0;
  end else begin : g_two_passes
    assign operand_pass = step[0];
  end

endmodule
