// ============================================================================
// bf_reset_sync.sv
// Reset synchroniser with test bypass
// ============================================================================

module bf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the input passes straight, so scan shifting never pulses
  // the reset and an idle clock cannot hold it.
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
