// ============================================================================
// bf_reset_stage.sv
// Local re-timing stage of a synchronised reset
// ============================================================================

module bf_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;

  // Asynchronous assertion, release one cycle later
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Test bypass
  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
