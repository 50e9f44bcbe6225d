// ============================================================================
// bf_status_link.sv
// Core to ring status snapshot transfer
// ============================================================================

module bf_status_link #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] core_value,

  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_value
);

  // ----------------------------------------------------------------------------
  // Crossing signals
  // ----------------------------------------------------------------------------
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  bf_sync u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_sync)
  );

  // The sender's acknowledge synchroniser has no reset, so that after a core
  // reset the payload is not reloaded while the ring may still be taking it.
  bf_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------
  logic             load;
  logic [WIDTH-1:0] payload;

  assign load = !request && !acknowledge_sync;

  // Snapshots follow each other without a gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Payload, loaded only while request and acknowledge are both low
  always_ff @(posedge clk) begin
    if (load) begin
      payload <= core_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------------------
  logic take;

  assign take = request_sync && !acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_value <= '0;
    end else if (take) begin
      ring_value <= payload;
    end
  end

endmodule
