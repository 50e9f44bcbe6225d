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
  input  logic [23:0]      next_signs,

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

  tags_agree : assert property (@(posedge clk) disable iff (!rst_n) !tag_mismatch);

  // The top applies new settings at the end of this cycle, and the signs are
  // first used one stage later, so the strobe set is the first with new signs.
  assign slot_start = in_valid[0] && in_slot[0] && !in_beam[0];

  // ----------------------------------------------------------------------------
  // Pair terms
  // ----------------------------------------------------------------------------
  // All four sign patterns of each quadrant pair are formed here, with the
  // rounding offset in the first pair, so that the sign stage only picks one
  // term per pair and adds the two.
  logic signed [20:0] in_i [4];
  logic signed [20:0] in_q [4];

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    assign in_i[q] = in_data[q][41:21];
    assign in_q[q] = in_data[q][20:0];
  end

  function automatic logic signed [22:0] pair_term(
    input logic        [1:0]  pattern,
    input logic               offset,
    input logic signed [20:0] first,
    input logic signed [20:0] second
  );
    logic signed [22:0] first_term;
    logic signed [22:0] second_term;

    first_term  = pattern[0] ? -23'(first)  : 23'(first);
    second_term = pattern[1] ? -23'(second) : 23'(second);
    pair_term   = first_term + second_term + (offset ? 23'sd64 : 23'sd0);
  endfunction

  // The beam's signs are registered beside the pair terms, so that the beam
  // select does not fan out into the sign stage. They are taken from the
  // value that the applied signs hold in the next cycle, because new settings
  // are applied at the end of the slot_start cycle and the strobe set, then in
  // this register, must already use them.
  logic signed [22:0] pair_i [2][4];
  logic signed [22:0] pair_q [2][4];
  logic [11:0]        pair_signs;
  logic               pair_valid;
  logic               pair_beam;
  logic               pair_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          pair_i[p][k] <= '0;
          pair_q[p][k] <= '0;
        end
      end
      pair_signs <= '0;
      pair_valid <= 1'b0;
      pair_beam  <= 1'b0;
      pair_slot  <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          pair_i[p][k] <= pair_term(2'(k), (p == 0), in_i[2*p], in_i[2*p+1]);
          pair_q[p][k] <= pair_term(2'(k), (p == 0), in_q[2*p], in_q[2*p+1]);
        end
      end
      pair_signs <= in_beam[0] ? next_signs[23:12] : next_signs[11:0];
      pair_valid <= in_valid[0];
      pair_beam  <= in_beam[0];
      pair_slot  <= in_slot[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Signs, rotation and rounding
  // ----------------------------------------------------------------------------
  function automatic logic [15:0] round_channel(
    input logic signed [22:0] low_term,
    input logic signed [22:0] high_term
  );
    logic [16:0] rounded;

    rounded = 17'((24'(low_term) + 24'(high_term)) >>> 7);

    if (rounded[16] != rounded[15]) begin
      round_channel = {rounded[16], {15{!rounded[16]}}};
    end else begin
      round_channel = rounded[15:0];
    end
  endfunction

  logic [3:0] sum_signs;
  logic [3:0] az_signs;
  logic [3:0] el_signs;

  assign sum_signs = pair_signs[3:0];
  assign az_signs  = pair_signs[7:4];
  assign el_signs  = pair_signs[11:8];

  // Differences turn a quarter (I' = -Q, Q' = I), and -Q takes the inverted
  // sign pattern.
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] az_i;
  logic [15:0] az_q;
  logic [15:0] el_i;
  logic [15:0] el_q;

  assign sum_i = round_channel(pair_i[0][sum_signs[1:0]], pair_i[1][sum_signs[3:2]]);
  assign sum_q = round_channel(pair_q[0][sum_signs[1:0]], pair_q[1][sum_signs[3:2]]);
  assign az_i  = round_channel(pair_q[0][~az_signs[1:0]], pair_q[1][~az_signs[3:2]]);
  assign az_q  = round_channel(pair_i[0][az_signs[1:0]],  pair_i[1][az_signs[3:2]]);
  assign el_i  = round_channel(pair_q[0][~el_signs[1:0]], pair_q[1][~el_signs[3:2]]);
  assign el_q  = round_channel(pair_i[0][el_signs[1:0]],  pair_i[1][el_signs[3:2]]);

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
