// ============================================================================
// bf_weight_engine.sv
// Element weights from the gradients and the tables
// ============================================================================

module bf_weight_engine (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cancel,
  input  logic             issue,
  input  logic             issue_beam,
  input  logic [3:0]       issue_element,
  input  logic [3:0][15:0] gradient,
  input  logic [3:0]       cal_channel,

  output logic             read_valid,
  output logic             read_beam,
  output logic [8:0]       steer_address,
  output logic [7:0]       cal_address,
  input  logic [31:0]      steer0_read_data,
  input  logic [31:0]      steer1_read_data,
  input  logic [23:0]      cal0_read_data,
  input  logic [23:0]      cal1_read_data,

  output logic             wgt_valid,
  output logic             wgt_beam,
  output logic [3:0]       wgt_elem,
  output logic [23:0]      wgt_data
);

  // ----------------------------------------------------------------------------
  // Element phase
  // ----------------------------------------------------------------------------
  // Element k of quadrant q sits at column 2 q[0] + k[0] and row 2 q[1] + k[1],
  // so global element e = 4 q + k has column {e[2], e[0]} and row {e[3], e[1]}.
  logic [15:0] azimuth;
  logic [15:0] elevation;
  logic [15:0] phase;

  assign azimuth   = issue_beam ? gradient[2] : gradient[0];
  assign elevation = issue_beam ? gradient[3] : gradient[1];

  assign phase = (issue_element[0] ? azimuth          : 16'd0)
               + (issue_element[2] ? (azimuth << 1)   : 16'd0)
               + (issue_element[1] ? elevation        : 16'd0)
               + (issue_element[3] ? (elevation << 1) : 16'd0);

  assign read_valid    = issue;
  assign read_beam     = issue_beam;
  assign steer_address = 9'((phase + 16'd64) >> 7);
  assign cal_address   = {issue_element, cal_channel};

  // ----------------------------------------------------------------------------
  // Read tags
  // ----------------------------------------------------------------------------
  // The port register, the macro and the wrapper's capture register put the
  // data three cycles after the request, and the table read register one more.
  logic [3:0]      tag_valid;
  logic [3:0]      tag_beam;
  logic [3:0][3:0] tag_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid   <= '0;
      tag_beam    <= '0;
      tag_element <= '0;
    end else begin
      tag_valid   <= cancel ? 4'b0000 : {tag_valid[2:0], issue};
      tag_beam    <= {tag_beam[2:0], issue_beam};
      tag_element <= {tag_element[2:0], issue_element};
    end
  end

  // ----------------------------------------------------------------------------
  // Table read registers
  // ----------------------------------------------------------------------------
  // Each beam's tables sit at one end of the die, well over 1,000 um from the
  // engine. Their words are registered once more after the capture beside the
  // macros, so that placement can put this stage midway along the band.
  logic [1:0][31:0] steer_read;
  logic [1:0][23:0] cal_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_read <= '0;
      cal_read   <= '0;
    end else begin
      steer_read <= {steer1_read_data, steer0_read_data};
      cal_read   <= {cal1_read_data, cal0_read_data};
    end
  end

  // ----------------------------------------------------------------------------
  // Table select
  // ----------------------------------------------------------------------------
  // The selected words are registered beside the multipliers, so that the
  // beam mux gets a cycle of its own and the multipliers start from a
  // register.
  logic [31:0] steer_word;
  logic [23:0] cal_word;

  assign steer_word = steer_read[tag_beam[3]];
  assign cal_word   = cal_read[tag_beam[3]];

  logic [15:0] cosine;
  logic [15:0] sine;
  logic [11:0] cal_i;
  logic [11:0] cal_q;
  logic        select_valid;
  logic        select_beam;
  logic [3:0]  select_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine         <= '0;
      sine           <= '0;
      cal_i          <= '0;
      cal_q          <= '0;
      select_valid   <= 1'b0;
      select_beam    <= 1'b0;
      select_element <= '0;
    end else begin
      cosine         <= steer_word[31:16];
      sine           <= steer_word[15:0];
      cal_i          <= cal_word[23:12];
      cal_q          <= cal_word[11:0];
      select_valid   <= tag_valid[3] && !cancel;
      select_beam    <= tag_beam[3];
      select_element <= tag_element[3];
    end
  end

  // ----------------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------------
  // The steering values split into a signed upper and an unsigned lower byte,
  // and the two halves of each product are added in the next stage.
  function automatic logic signed [20:0] upper_product(
    input logic [7:0]  steer_upper,
    input logic [11:0] cal
  );
    upper_product = 21'($signed(steer_upper)) * 21'($signed(cal));
  endfunction

  function automatic logic signed [20:0] lower_product(
    input logic [7:0]  steer_lower,
    input logic [11:0] cal
  );
    lower_product = 21'($signed({1'b0, steer_lower})) * 21'($signed(cal));
  endfunction

  logic signed [20:0] cos_i_upper;
  logic signed [20:0] cos_i_lower;
  logic signed [20:0] cos_q_upper;
  logic signed [20:0] cos_q_lower;
  logic signed [20:0] sin_i_upper;
  logic signed [20:0] sin_i_lower;
  logic signed [20:0] sin_q_upper;
  logic signed [20:0] sin_q_lower;
  logic               product_valid;
  logic               product_beam;
  logic [3:0]         product_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_i_upper     <= '0;
      cos_i_lower     <= '0;
      cos_q_upper     <= '0;
      cos_q_lower     <= '0;
      sin_i_upper     <= '0;
      sin_i_lower     <= '0;
      sin_q_upper     <= '0;
      sin_q_lower     <= '0;
      product_valid   <= 1'b0;
      product_beam    <= 1'b0;
      product_element <= '0;
    end else begin
      cos_i_upper     <= upper_product(cosine[15:8], cal_i);
      cos_i_lower     <= lower_product(cosine[7:0], cal_i);
      cos_q_upper     <= upper_product(cosine[15:8], cal_q);
      cos_q_lower     <= lower_product(cosine[7:0], cal_q);
      sin_i_upper     <= upper_product(sine[15:8], cal_i);
      sin_i_lower     <= lower_product(sine[7:0], cal_i);
      sin_q_upper     <= upper_product(sine[15:8], cal_q);
      sin_q_lower     <= lower_product(sine[7:0], cal_q);
      product_valid   <= select_valid && !cancel;
      product_beam    <= select_beam;
      product_element <= select_element;
    end
  end

  // ----------------------------------------------------------------------------
  // Complex sums
  // ----------------------------------------------------------------------------
  logic signed [28:0] weight_i_full;
  logic signed [28:0] weight_q_full;
  logic               full_valid;
  logic               full_beam;
  logic [3:0]         full_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i_full <= '0;
      weight_q_full <= '0;
      full_valid    <= 1'b0;
      full_beam     <= 1'b0;
      full_element  <= '0;
    end else begin
      weight_i_full <= ((29'(cos_i_upper) - 29'(sin_q_upper)) <<< 8) + 29'(cos_i_lower) - 29'(sin_q_lower);
      weight_q_full <= ((29'(cos_q_upper) + 29'(sin_i_upper)) <<< 8) + 29'(cos_q_lower) + 29'(sin_i_lower);
      full_valid    <= product_valid && !cancel;
      full_beam     <= product_beam;
      full_element  <= product_element;
    end
  end

  // ----------------------------------------------------------------------------
  // Rounding and weight bus
  // ----------------------------------------------------------------------------
  // The range is kept symmetric (-2047 to 2047): a weight of -2048 against a
  // sample of -128 - 128j would give a product of 2^19, one bit too wide.
  function automatic logic [11:0] round_weight(input logic signed [28:0] value);
    logic signed [13:0] rounded;

    rounded = 14'((value + 29'sd16384) >>> 15);
    if (rounded > 14'sd2047) begin
      round_weight = 12'h7ff;
    end else if (rounded < -14'sd2047) begin
      round_weight = 12'h801;
    end else begin
      round_weight = rounded[11:0];
    end
  endfunction

  logic write;

  assign write = full_valid && !cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid <= 1'b0;
      wgt_beam  <= 1'b0;
      wgt_elem  <= '0;
      wgt_data  <= '0;
    end else begin
      wgt_valid <= write;
      if (write) begin
        wgt_beam <= full_beam;
        wgt_elem <= full_element;
        wgt_data <= {round_weight(weight_i_full), round_weight(weight_q_full)};
      end
    end
  end

endmodule
