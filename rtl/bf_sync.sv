// ============================================================================
// bf_sync.sv
// Two-flop synchroniser
// ============================================================================

module bf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // No reset on either stage, so the first one samples only the foreign
  // signal.
  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
