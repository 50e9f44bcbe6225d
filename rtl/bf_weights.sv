// ============================================================================
// bf_weights.sv
// Shadow and active steering weights with mute
// ============================================================================

module bf_weights
  import bf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                quad_id,
  input  logic                      wgt_valid,
  input  logic                      wgt_beam,
  input  logic [3:0]                wgt_elem,
  input  logic [2*WEIGHT_WIDTH-1:0] wgt_data,
  input  logic                      strobe,
  input  logic [QUAD_ELEMENTS-1:0]  mute_staged,
  input  logic                      mute_ready,
  input  logic                      operand_beam,
  output logic [BANK_WIDTH-1:0]     weight
);

  localparam int         BEAMS         = 2;
  localparam int         WEIGHT_BITS   = 2 * WEIGHT_WIDTH;
  localparam logic [3:0] FIRST_ELEMENT = 4'd0;
  localparam logic [3:0] LAST_ELEMENT  = 4'd15;

  typedef logic [BANK_WIDTH-1:0] bank_t;

  // ----------------------------------------------------------------------------
  // Shadow set
  // ----------------------------------------------------------------------------
  // The gates also open during reset, so the banks are cleared even when the
  // reset is already low at the start of a simulation.
  bank_t shadow [BEAMS];

  for (genvar b = 0; b < BEAMS; b++) begin : g_shadow_beam
    for (genvar k = 0; k < QUAD_ELEMENTS; k++) begin : g_shadow_element
      logic                   shadow_write;
      logic                   shadow_clk;
      logic [WEIGHT_BITS-1:0] shadow_value;

      assign shadow_write = wgt_valid && (wgt_beam == b[0]) && (wgt_elem == {quad_id, 2'(k)});

      bf_clock_gate u_shadow_gate (
        .clk     (clk),
        .enable  (shadow_write || !rst_n),
        .scan_en (scan_en),
        .gclk    (shadow_clk)
      );

      always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
          shadow_value <= '0;
        end else begin
          shadow_value <= wgt_data;
        end
      end

      assign shadow[b][k*WEIGHT_BITS +: WEIGHT_BITS] = shadow_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Arming and swap
  // ----------------------------------------------------------------------------
  // Every quadrant watches the whole bus for arming. A write in the strobe
  // cycle lands after the swap decision, so it arms the next swap.
  logic [BEAMS-1:0] armed;
  bank_t            active [BEAMS];

  for (genvar b = 0; b < BEAMS; b++) begin : g_active_beam
    logic  first_write;
    logic  last_write;
    logic  swap;
    logic  active_clk;
    bank_t active_value;

    assign first_write = wgt_valid && (wgt_beam == b[0]) && (wgt_elem == FIRST_ELEMENT);
    assign last_write  = wgt_valid && (wgt_beam == b[0]) && (wgt_elem == LAST_ELEMENT);
    assign swap        = strobe && armed[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed[b] <= 1'b0;
      end else if (last_write) begin
        armed[b] <= 1'b1;
      end else if (first_write || swap) begin
        armed[b] <= 1'b0;
      end
    end

    bf_clock_gate u_active_gate (
      .clk     (clk),
      .enable  (swap || !rst_n),
      .scan_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_value <= '0;
      end else begin
        active_value <= shadow[b];
      end
    end

    assign active[b] = active_value;
  end

  // ----------------------------------------------------------------------------
  // Mute
  // ----------------------------------------------------------------------------
  logic [QUAD_ELEMENTS-1:0] mute;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute <= '0;
    end else if (strobe && mute_ready) begin
      mute <= mute_staged;
    end
  end

  // ----------------------------------------------------------------------------
  // Operand weights
  // ----------------------------------------------------------------------------
  bank_t selected;

  assign selected = active[operand_beam];

  for (genvar k = 0; k < QUAD_ELEMENTS; k++) begin : g_operand
    assign weight[k*WEIGHT_BITS +: WEIGHT_BITS] = mute[k] ? '0 : selected[k*WEIGHT_BITS +: WEIGHT_BITS];
  end

endmodule
