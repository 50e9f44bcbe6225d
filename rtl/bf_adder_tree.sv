// ============================================================================
// bf_adder_tree.sv
// Sum of the products into the quadrant partial
// ============================================================================

module bf_adder_tree
  import bf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_CMUL*2*PRODUCT_WIDTH-1:0] product,
  input  logic                                operand_valid,
  input  logic                                operand_beam,
  input  logic                                operand_last,
  input  logic                                operand_slot,
  output logic [2*PARTIAL_WIDTH-1:0]          part_data,
  output logic                                part_valid,
  output logic                                part_beam,
  output logic                                part_slot
);

  localparam int PASSES      = QUAD_ELEMENTS / NUM_CMUL;
  localparam int CMUL_STAGES = 2;
  localparam int TOTAL_WIDTH = PARTIAL_WIDTH + 2;

  typedef logic signed [TOTAL_WIDTH-1:0] total_t;

  // ----------------------------------------------------------------------------
  // Tag delay
  // ----------------------------------------------------------------------------
  // The tags travel beside the multipliers, so they meet their products here.
  logic [CMUL_STAGES-1:0] tag_valid;
  logic [CMUL_STAGES-1:0] tag_beam;
  logic [CMUL_STAGES-1:0] tag_last;
  logic [CMUL_STAGES-1:0] tag_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_beam  <= '0;
      tag_last  <= '0;
      tag_slot  <= '0;
    end else begin
      tag_valid <= {tag_valid[CMUL_STAGES-2:0], operand_valid};
      tag_beam  <= {tag_beam[CMUL_STAGES-2:0], operand_beam};
      tag_last  <= {tag_last[CMUL_STAGES-2:0], operand_last};
      tag_slot  <= {tag_slot[CMUL_STAGES-2:0], operand_slot};
    end
  end

  logic product_valid;
  logic product_beam;
  logic product_last;
  logic product_slot;

  assign product_valid = tag_valid[CMUL_STAGES-1];
  assign product_beam  = tag_beam[CMUL_STAGES-1];
  assign product_last  = tag_last[CMUL_STAGES-1];
  assign product_slot  = tag_slot[CMUL_STAGES-1];

  // ----------------------------------------------------------------------------
  // Sum
  // ----------------------------------------------------------------------------
  total_t carried_i;
  total_t carried_q;
  total_t total_i;
  total_t total_q;

  // The rounding half is added only on the last pass. The partial keeps the
  // low bits of the exact sum, which wrap only when all four Q products of a
  // beam sit at +2^19.
  always_comb begin
    total_i = carried_i + total_t'(product_last);
    total_q = carried_q + total_t'(product_last);
    for (int m = 0; m < NUM_CMUL; m++) begin
      total_i = total_i + total_t'(signed'(product[(2*m+1)*PRODUCT_WIDTH +: PRODUCT_WIDTH]));
      total_q = total_q + total_t'(signed'(product[2*m*PRODUCT_WIDTH +: PRODUCT_WIDTH]));
    end
  end

  if (PASSES == 1) begin : g_single_pass
    assign carried_i = '0;
    assign carried_q = '0;
  end else begin : g_two_passes
    // First pass of a beam, held for the second
    total_t first_i;
    total_t first_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_i <= '0;
        first_q <= '0;
      end else if (product_valid && !product_last) begin
        first_i <= total_i;
        first_q <= total_q;
      end
    end

    assign carried_i = product_last ? first_i : '0;
    assign carried_q = product_last ? first_q : '0;
  end

  // ----------------------------------------------------------------------------
  // Partial output register
  // ----------------------------------------------------------------------------
  logic part_load;

  assign part_load = product_valid && product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_data <= '0;
    end else if (part_load) begin
      part_data <= {total_i[PARTIAL_WIDTH:1], total_q[PARTIAL_WIDTH:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_beam  <= 1'b0;
      part_slot  <= 1'b0;
    end else begin
      part_valid <= part_load;
      part_beam  <= part_load && product_beam;
      part_slot  <= part_load && product_slot;
    end
  end

endmodule
