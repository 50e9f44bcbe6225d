// ============================================================================
// bf_divider.sv
// Sequential restoring divider for the error ratios
// ============================================================================

module bf_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [40:0] numerator,
  input  logic [40:0] denominator,

  output logic        done,
  output logic [15:0] ratio,
  output logic        zero
);

  // ----------------------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------------------
  logic        negative;
  logic [40:0] magnitude;

  assign negative  = numerator[40];
  assign magnitude = negative ? -numerator : numerator;

  // ----------------------------------------------------------------------------
  // Quotient steps
  // ----------------------------------------------------------------------------
  // Sixteen steps give quotient bits 15 to 0 of |numerator| * 2^14 / denominator.
  // The remainder starts with the numerator's lowest bit held back and shifts
  // in zeros after it. Bit 15 set means the ratio saturates, and the remaining
  // bits are then meaningless.
  logic        busy;
  logic        finish;
  logic [3:0]  step;
  logic [41:0] remainder;
  logic        held_bit;
  logic [40:0] divisor;
  logic [15:0] quotient;
  logic        result_negative;
  logic        result_zero;

  logic        quotient_bit;
  logic [40:0] kept;

  assign quotient_bit = (remainder >= 42'(divisor));
  assign kept         = quotient_bit ? 41'(remainder - 42'(divisor)) : remainder[40:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      finish          <= 1'b0;
      step            <= '0;
      remainder       <= '0;
      held_bit        <= 1'b0;
      divisor         <= '0;
      quotient        <= '0;
      result_negative <= 1'b0;
      result_zero     <= 1'b0;
    end else if (start) begin
      busy            <= 1'b1;
      finish          <= 1'b0;
      step            <= '0;
      remainder       <= {2'b00, magnitude[40:1]};
      held_bit        <= magnitude[0];
      divisor         <= denominator;
      result_negative <= negative;
      result_zero     <= (denominator == '0);
    end else if (busy) begin
      remainder <= {kept, held_bit};
      held_bit  <= 1'b0;
      quotient  <= {quotient[14:0], quotient_bit};
      step      <= step + 4'd1;
      busy      <= (step != 4'd15);
      finish    <= (step == 4'd15);
    end else begin
      finish    <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------
  logic [14:0] limited;

  assign limited = quotient[15] ? 15'h7fff : quotient[14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done  <= 1'b0;
      ratio <= '0;
      zero  <= 1'b0;
    end else begin
      done <= finish && !start;
      if (finish) begin
        ratio <= result_zero     ? 16'd0
               : result_negative ? -{1'b0, limited}
               :                    {1'b0, limited};
        zero  <= result_zero;
      end
    end
  end

endmodule
