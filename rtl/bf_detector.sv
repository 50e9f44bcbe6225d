// ============================================================================
// bf_detector.sv
// Per-beam slot accumulators of the ratio detector
// ============================================================================

module bf_detector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             channel_valid,
  input  logic             channel_beam,
  input  logic             channel_slot,
  input  logic [31:0]      channel_sum,
  input  logic [31:0]      channel_az,
  input  logic [31:0]      channel_el,

  output logic [1:0]       measure_valid,
  output logic [1:0][40:0] measure_az,
  output logic [1:0][40:0] measure_el,
  output logic [1:0][40:0] measure_power
);

  localparam int SLOT_WORDS = 256;

  // ----------------------------------------------------------------------------
  // Operand register
  // ----------------------------------------------------------------------------
  // The channels are registered again beside the detector, so that the wires
  // from the crossbar get a cycle of their own and the products start here.
  logic [31:0] operand_sum;
  logic [31:0] operand_az;
  logic [31:0] operand_el;
  logic        operand_valid;
  logic        operand_beam;
  logic        operand_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sum   <= '0;
      operand_az    <= '0;
      operand_el    <= '0;
      operand_valid <= 1'b0;
      operand_beam  <= 1'b0;
      operand_slot  <= 1'b0;
    end else begin
      operand_sum   <= channel_sum;
      operand_az    <= channel_az;
      operand_el    <= channel_el;
      operand_valid <= channel_valid;
      operand_beam  <= channel_beam;
      operand_slot  <= channel_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Byte products
  // ----------------------------------------------------------------------------
  // Each 16 x 16 product is cut into bytes, a signed upper and an unsigned
  // lower one per operand, and the four byte products are registered apart.
  // A square's two cross products are equal, so it keeps one.
  typedef struct packed {
    logic signed [15:0] high;
    logic signed [16:0] high_low;
    logic signed [16:0] low_high;
    logic        [15:0] low;
  } bytes_t;

  typedef struct packed {
    logic signed [15:0] high;
    logic signed [16:0] high_low;
    logic        [15:0] low;
  } square_bytes_t;

  function automatic bytes_t byte_products(
    input logic [15:0] a,
    input logic [15:0] b
  );
    logic signed [8:0] a_high;
    logic signed [8:0] a_low;
    logic signed [8:0] b_high;
    logic signed [8:0] b_low;

    a_high = 9'($signed(a[15:8]));
    a_low  = {1'b0, a[7:0]};
    b_high = 9'($signed(b[15:8]));
    b_low  = {1'b0, b[7:0]};

    byte_products.high     = 16'(a_high) * 16'(b_high);
    byte_products.high_low = 17'(a_high) * 17'(b_low);
    byte_products.low_high = 17'(a_low) * 17'(b_high);
    byte_products.low      = 16'(a_low * b_low);
  endfunction

  function automatic square_bytes_t byte_squares(input logic [15:0] a);
    logic signed [8:0] a_high;
    logic signed [8:0] a_low;

    a_high = 9'($signed(a[15:8]));
    a_low  = {1'b0, a[7:0]};

    byte_squares.high     = 16'(a_high) * 16'(a_high);
    byte_squares.high_low = 17'(a_high) * 17'(a_low);
    byte_squares.low      = 16'(a_low * a_low);
  endfunction

  // Index 0 multiplies the I parts, index 1 the Q parts
  bytes_t        az_bytes    [2];
  bytes_t        el_bytes    [2];
  square_bytes_t power_bytes [2];
  logic          bytes_valid;
  logic          bytes_beam;
  logic          bytes_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        az_bytes[k]    <= '0;
        el_bytes[k]    <= '0;
        power_bytes[k] <= '0;
      end
      bytes_valid <= 1'b0;
      bytes_beam  <= 1'b0;
      bytes_slot  <= 1'b0;
    end else begin
      az_bytes[0]    <= byte_products(operand_az[31:16], operand_sum[31:16]);
      az_bytes[1]    <= byte_products(operand_az[15:0], operand_sum[15:0]);
      el_bytes[0]    <= byte_products(operand_el[31:16], operand_sum[31:16]);
      el_bytes[1]    <= byte_products(operand_el[15:0], operand_sum[15:0]);
      power_bytes[0] <= byte_squares(operand_sum[31:16]);
      power_bytes[1] <= byte_squares(operand_sum[15:0]);
      bytes_valid    <= operand_valid;
      bytes_beam     <= operand_beam;
      bytes_slot     <= operand_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------------
  function automatic logic signed [31:0] product(input bytes_t parts);
    product = (32'(parts.high) <<< 16)
            + (32'(parts.high_low) <<< 8)
            + (32'(parts.low_high) <<< 8)
            + 32'($signed({1'b0, parts.low}));
  endfunction

  function automatic logic signed [31:0] square(input square_bytes_t parts);
    square = (32'(parts.high) <<< 16)
           + (32'(parts.high_low) <<< 9)
           + 32'($signed({1'b0, parts.low}));
  endfunction

  logic signed [31:0] az_product    [2];
  logic signed [31:0] el_product    [2];
  logic signed [31:0] power_product [2];
  logic               product_valid;
  logic               product_beam;
  logic               product_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        az_product[k]    <= '0;
        el_product[k]    <= '0;
        power_product[k] <= '0;
      end
      product_valid <= 1'b0;
      product_beam  <= 1'b0;
      product_slot  <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        az_product[k]    <= product(az_bytes[k]);
        el_product[k]    <= product(el_bytes[k]);
        power_product[k] <= square(power_bytes[k]);
      end
      product_valid <= bytes_valid;
      product_beam  <= bytes_beam;
      product_slot  <= bytes_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Sample terms
  // ----------------------------------------------------------------------------
  logic signed [32:0] az_term;
  logic signed [32:0] el_term;
  logic signed [32:0] power_term;
  logic               term_valid;
  logic               term_beam;
  logic               term_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      az_term    <= '0;
      el_term    <= '0;
      power_term <= '0;
      term_valid <= 1'b0;
      term_beam  <= 1'b0;
      term_slot  <= 1'b0;
    end else begin
      az_term    <= 33'(az_product[0]) + 33'(az_product[1]);
      el_term    <= 33'(el_product[0]) + 33'(el_product[1]);
      power_term <= 33'(power_product[0]) + 33'(power_product[1]);
      term_valid <= product_valid;
      term_beam  <= product_beam;
      term_slot  <= product_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Accumulators and slot latch
  // ----------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_beam
    logic        sample;
    logic        restart;
    logic        started;
    logic [8:0]  count;
    logic        accumulate;
    logic        accumulate_clk;
    logic        latch_clk;

    logic signed [40:0] az_sum;
    logic signed [40:0] el_sum;
    logic signed [40:0] power_sum;

    assign sample     = term_valid && (term_beam == b[0]);
    assign restart    = sample && term_slot;
    assign accumulate = restart || (sample && started && (count < 9'(SLOT_WORDS)));

    // Words before the first strobe after reset, and past the slot length
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started <= 1'b0;
        count   <= '0;
      end else if (restart) begin
        started <= 1'b1;
        count   <= 9'd1;
      end else if (accumulate) begin
        count   <= count + 9'd1;
      end
    end

    bf_clock_gate u_accumulate_gate (
      .clk     (clk),
      .enable  (accumulate),
      .scan_en (scan_en),
      .gclk    (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk or negedge rst_n) begin
      if (!rst_n) begin
        az_sum    <= '0;
        el_sum    <= '0;
        power_sum <= '0;
      end else if (restart) begin
        az_sum    <= 41'(az_term);
        el_sum    <= 41'(el_term);
        power_sum <= 41'(power_term);
      end else begin
        az_sum    <= az_sum + 41'(az_term);
        el_sum    <= el_sum + 41'(el_term);
        power_sum <= power_sum + 41'(power_term);
      end
    end

    bf_clock_gate u_latch_gate (
      .clk     (clk),
      .enable  (restart),
      .scan_en (scan_en),
      .gclk    (latch_clk)
    );

    // A measurement counts only if its slot also began with a strobe
    logic               latched;
    logic signed [40:0] az_latched;
    logic signed [40:0] el_latched;
    logic signed [40:0] power_latched;

    always_ff @(posedge latch_clk or negedge rst_n) begin
      if (!rst_n) begin
        latched       <= 1'b0;
        az_latched    <= '0;
        el_latched    <= '0;
        power_latched <= '0;
      end else begin
        latched       <= started;
        az_latched    <= az_sum;
        el_latched    <= el_sum;
        power_latched <= power_sum;
      end
    end

    assign measure_valid[b] = latched;
    assign measure_az[b]    = az_latched;
    assign measure_el[b]    = el_latched;
    assign measure_power[b] = power_latched;
  end

endmodule
