// ============================================================================
// bf_cmul.sv
// Pipelined complex multiplier, sample times weight
// ============================================================================

module bf_cmul
  import bf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2*SAMPLE_WIDTH-1:0]  sample,
  input  logic [2*WEIGHT_WIDTH-1:0]  weight,
  output logic [2*PRODUCT_WIDTH-1:0] product
);

  localparam int DIGITS = SAMPLE_WIDTH / 2;
  localparam int ROWS   = 2 * DIGITS + 1;

  typedef logic [PRODUCT_WIDTH-1:0] row_t;

  // ----------------------------------------------------------------------------
  // Radix-4 Booth rows
  // ----------------------------------------------------------------------------
  // Rows are sign-extended to the full product width and summed modulo
  // 2^PRODUCT_WIDTH, which is exact because every complex product fits.
  function automatic logic booth_negative (
    input logic [SAMPLE_WIDTH-1:0] x,
    input int                      digit,
    input logic                    negate
  );
    return x[2*digit+1] ^ negate;
  endfunction

  function automatic row_t booth_row (
    input logic [SAMPLE_WIDTH-1:0] x,
    input logic [WEIGHT_WIDTH-1:0] w,
    input int                      digit,
    input logic                    negate
  );
    logic [SAMPLE_WIDTH:0] x_shifted;
    logic [2:0]            bits;
    logic                  one;
    logic                  two;
    row_t                  extended;
    row_t                  magnitude;

    x_shifted = {x, 1'b0};
    bits      = x_shifted[2*digit +: 3];
    one       = bits[1] ^ bits[0];
    two       = (bits == 3'b011) || (bits == 3'b100);
    extended  = row_t'(signed'(w));

    magnitude = '0;
    if (one) begin
      magnitude = extended;
    end else if (two) begin
      magnitude = extended << 1;
    end

    return (magnitude ^ {PRODUCT_WIDTH{booth_negative(x, digit, negate)}}) << (2 * digit);
  endfunction

  // Two Booth products summed into ROWS rows. The increment of each negative
  // row rides in the empty low bits of the next row of its product, and the
  // two left over from the top digits go in a row of their own.
  function automatic void product_rows (
    input  logic [SAMPLE_WIDTH-1:0] x_first,
    input  logic [WEIGHT_WIDTH-1:0] w_first,
    input  logic [SAMPLE_WIDTH-1:0] x_second,
    input  logic [WEIGHT_WIDTH-1:0] w_second,
    input  logic                    negate_second,
    output row_t                    rows [ROWS]
  );
    logic first_top;
    logic second_top;

    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit]          = booth_row(x_first, w_first, digit, 1'b0);
      rows[DIGITS + digit] = booth_row(x_second, w_second, digit, negate_second);
      if (digit > 0) begin
        rows[digit][2*digit-2]          = booth_negative(x_first, digit - 1, 1'b0);
        rows[DIGITS + digit][2*digit-2] = booth_negative(x_second, digit - 1, negate_second);
      end
    end

    first_top  = booth_negative(x_first, DIGITS - 1, 1'b0);
    second_top = booth_negative(x_second, DIGITS - 1, negate_second);

    rows[ROWS-1]             = '0;
    rows[ROWS-1][2*DIGITS-2] = first_top ^ second_top;
    rows[ROWS-1][2*DIGITS-1] = first_top & second_top;
  endfunction

  // ----------------------------------------------------------------------------
  // Carry-save reduction
  // ----------------------------------------------------------------------------
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress (
    input row_t a,
    input row_t b,
    input row_t c
  );
    row_t sum;
    row_t carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Nine rows to two in four full-adder levels
  function automatic logic [2*PRODUCT_WIDTH-1:0] reduce (
    input row_t rows [ROWS]
  );
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];

    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);

    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);

    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2]              = level2[3];

    return compress(level3[0], level3[1], level3[2]);
  endfunction

  // ----------------------------------------------------------------------------
  // Carry-save stage
  // ----------------------------------------------------------------------------
  logic [SAMPLE_WIDTH-1:0] sample_i;
  logic [SAMPLE_WIDTH-1:0] sample_q;
  logic [WEIGHT_WIDTH-1:0] weight_i;
  logic [WEIGHT_WIDTH-1:0] weight_q;

  assign {sample_i, sample_q} = sample;
  assign {weight_i, weight_q} = weight;

  row_t rows_i [ROWS];
  row_t rows_q [ROWS];

  // I = xI * wI - xQ * wQ, Q = xI * wQ + xQ * wI
  always_comb begin
    product_rows(sample_i, weight_i, sample_q, weight_q, 1'b1, rows_i);
    product_rows(sample_i, weight_q, sample_q, weight_i, 1'b0, rows_q);
  end

  row_t sum_i;
  row_t carry_i;
  row_t sum_q;
  row_t carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i   <= '0;
      carry_i <= '0;
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      {sum_i, carry_i} <= reduce(rows_i);
      {sum_q, carry_q} <= reduce(rows_q);
    end
  end

  // ----------------------------------------------------------------------------
  // Carry-propagate stage
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {sum_i + carry_i, sum_q + carry_q};
    end
  end

endmodule
