// ============================================================================
// bf_crossbar.sv
// Sum and difference channels from the quadrant partials
// ============================================================================

module bf_crossbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][41:0] part_data,
  input  logic [3:0]       part_valid,
  input  logic [3:0]       part_beam,
  input  logic [3:0]       part_slot,
  input  logic [23:0]      signs,

  output logic             slot_start,
  output logic             tag_error,

  output logic             channel_valid,
  output logic             channel_beam,
  output logic             channel_slot,
  output logic [31:0]      channel_sum,
  output logic [31:0]      channel_az,
  output logic [31:0]      channel_el
);

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------
  logic [3:0][41:0] in_data;
  logic [3:0]       in_valid;
  logic [3:0]       in_beam;
  logic [3:0]       in_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_valid <= '0;
      in_beam  <= '0;
      in_slot  <= '0;
    end else begin
      in_data  <= part_data;
      in_valid <= part_valid;
      in_beam  <= part_beam;
      in_slot  <= part_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Tag check
  // ----------------------------------------------------------------------------
  logic tag_mismatch;

  assign tag_mismatch = (in_valid != {4{in_valid[0]}})
                     || (in_valid[0] && (in_beam != {4{in_beam[0]}}))
                     || (in_valid[0] && (in_slot != {4{in_slot[0]}}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= tag_mismatch;
    end
  end

  tags_agree : assert property (@(posedge clk) !tag_mismatch);

  // The top applies new settings at the end of this cycle, and the signs are
  // first used one stage later, so the strobe set is the first with new signs.
  assign slot_start = in_valid[0] && in_slot[0] && !in_beam[0];

  // ----------------------------------------------------------------------------
  // Pair sums and differences
  // ----------------------------------------------------------------------------
  // Every signed sum of the four partials is a signed sum of one value per
  // quadrant pair, so this stage needs no signs.
  logic signed [20:0] in_i [4];
  logic signed [20:0] in_q [4];

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    assign in_i[q] = in_data[q][41:21];
    assign in_q[q] = in_data[q][20:0];
  end

  logic signed [21:0] pair_sum_i  [2];
  logic signed [21:0] pair_sum_q  [2];
  logic signed [21:0] pair_diff_i [2];
  logic signed [21:0] pair_diff_q [2];
  logic               pair_valid;
  logic               pair_beam;
  logic               pair_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        pair_sum_i[p]  <= '0;
        pair_sum_q[p]  <= '0;
        pair_diff_i[p] <= '0;
        pair_diff_q[p] <= '0;
      end
      pair_valid <= 1'b0;
      pair_beam  <= 1'b0;
      pair_slot  <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_sum_i[p]  <= 22'(in_i[2*p]) + 22'(in_i[2*p+1]);
        pair_sum_q[p]  <= 22'(in_q[2*p]) + 22'(in_q[2*p+1]);
        pair_diff_i[p] <= 22'(in_i[2*p]) - 22'(in_i[2*p+1]);
        pair_diff_q[p] <= 22'(in_q[2*p]) - 22'(in_q[2*p+1]);
      end
      pair_valid <= in_valid[0];
      pair_beam  <= in_beam[0];
      pair_slot  <= in_slot[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Signs, rotation and rounding
  // ----------------------------------------------------------------------------
  // A pair adds its sum when both quadrants have the same sign and its
  // difference otherwise, negated when the first quadrant is subtracted.
  function automatic logic [15:0] round_channel(
    input logic        [3:0]  channel_signs,
    input logic               negate,
    input logic signed [21:0] sum_low,
    input logic signed [21:0] diff_low,
    input logic signed [21:0] sum_high,
    input logic signed [21:0] diff_high
  );
    logic signed [23:0] term_low;
    logic signed [23:0] term_high;
    logic        [16:0] rounded;

    term_low  = (channel_signs[0] == channel_signs[1]) ? 24'(sum_low)  : 24'(diff_low);
    term_high = (channel_signs[2] == channel_signs[3]) ? 24'(sum_high) : 24'(diff_high);

    if (channel_signs[0] ^ negate) begin
      term_low = -term_low;
    end
    if (channel_signs[2] ^ negate) begin
      term_high = -term_high;
    end

    rounded = 17'((term_low + term_high + 24'sd64) >>> 7);

    if (rounded[16] != rounded[15]) begin
      round_channel = {rounded[16], {15{!rounded[16]}}};
    end else begin
      round_channel = rounded[15:0];
    end
  endfunction

  logic [11:0] beam_signs;
  logic [3:0]  sum_signs;
  logic [3:0]  az_signs;
  logic [3:0]  el_signs;

  assign beam_signs = pair_beam ? signs[23:12] : signs[11:0];
  assign sum_signs  = beam_signs[3:0];
  assign az_signs   = beam_signs[7:4];
  assign el_signs   = beam_signs[11:8];

  // Differences turn a quarter (I' = -Q, Q' = I)
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] az_i;
  logic [15:0] az_q;
  logic [15:0] el_i;
  logic [15:0] el_q;

  assign sum_i = round_channel(sum_signs, 1'b0, pair_sum_i[0], pair_diff_i[0], pair_sum_i[1], pair_diff_i[1]);
  assign sum_q = round_channel(sum_signs, 1'b0, pair_sum_q[0], pair_diff_q[0], pair_sum_q[1], pair_diff_q[1]);
  assign az_i  = round_channel(az_signs,  1'b1, pair_sum_q[0], pair_diff_q[0], pair_sum_q[1], pair_diff_q[1]);
  assign az_q  = round_channel(az_signs,  1'b0, pair_sum_i[0], pair_diff_i[0], pair_sum_i[1], pair_diff_i[1]);
  assign el_i  = round_channel(el_signs,  1'b1, pair_sum_q[0], pair_diff_q[0], pair_sum_q[1], pair_diff_q[1]);
  assign el_q  = round_channel(el_signs,  1'b0, pair_sum_i[0], pair_diff_i[0], pair_sum_i[1], pair_diff_i[1]);

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
      channel_beam  <= 1'b0;
      channel_slot  <= 1'b0;
      channel_sum   <= '0;
      channel_az    <= '0;
      channel_el    <= '0;
    end else begin
      channel_valid <= pair_valid;
      channel_beam  <= pair_beam;
      channel_slot  <= pair_slot;
      channel_sum   <= {sum_i, sum_q};
      channel_az    <= {az_i, az_q};
      channel_el    <= {el_i, el_q};
    end
  end

endmodule
