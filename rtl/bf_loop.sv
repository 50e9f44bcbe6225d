// ============================================================================
// bf_loop.sv
// PI tracking loop for both beams and axes
// ============================================================================

module bf_loop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             update,
  input  logic [1:0]       update_index,
  input  logic [15:0]      update_ratio,
  input  logic             update_measured,
  input  logic             commit,

  input  logic [31:0]      gain0,
  input  logic [31:0]      gain1,
  input  logic [7:0]       loop_control,
  input  logic [31:0]      force0,
  input  logic [31:0]      force1,

  output logic [3:0][15:0] gradient
);

  // Index order: beam 0 azimuth, beam 0 elevation, beam 1 azimuth, beam 1 elevation

  // ----------------------------------------------------------------------------
  // Settings of the selected axis
  // ----------------------------------------------------------------------------
  logic [31:0] beam_gain;
  logic [31:0] beam_force;
  logic [7:0]  proportional_gain;
  logic [7:0]  integral_gain;
  logic [15:0] force_value;
  logic        hold;
  logic        forced;

  assign beam_gain         = update_index[1] ? gain1 : gain0;
  assign beam_force        = update_index[1] ? force1 : force0;
  assign proportional_gain = update_index[0] ? beam_gain[15:8] : beam_gain[31:24];
  assign integral_gain     = update_index[0] ? beam_gain[7:0]  : beam_gain[23:16];
  assign force_value       = update_index[0] ? beam_force[15:0] : beam_force[31:16];
  assign hold              = loop_control[{1'b0, update_index}];
  assign forced            = loop_control[{1'b1, update_index}];

  // ----------------------------------------------------------------------------
  // Gain products
  // ----------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ACTION_KEEP,
    ACTION_TRACK,
    ACTION_FORCE
  } action_t;

  logic signed [24:0] proportional_product;
  logic signed [24:0] integral_product;
  logic [1:0]         product_index;
  action_t            product_action;
  logic [15:0]        product_force;
  logic               product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_product <= '0;
      integral_product     <= '0;
      product_index        <= '0;
      product_action       <= ACTION_KEEP;
      product_force        <= '0;
      product_valid        <= 1'b0;
    end else begin
      product_valid <= update;
      if (update) begin
        proportional_product <= $signed({1'b0, proportional_gain}) * $signed(update_ratio);
        integral_product     <= $signed({1'b0, integral_gain}) * $signed(update_ratio);
        product_index        <= update_index;
        product_force        <= force_value;
        if (forced) begin
          product_action <= ACTION_FORCE;
        end else if (update_measured && !hold) begin
          product_action <= ACTION_TRACK;
        end else begin
          product_action <= ACTION_KEEP;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Integrator step
  // ----------------------------------------------------------------------------
  logic signed [15:0] integrator [4];
  logic signed [16:0] integral_sum;
  logic signed [15:0] integral_next;

  assign integral_sum  = 17'(integrator[product_index]) + 17'(integral_product >>> 12);
  assign integral_next = (integral_sum[16] != integral_sum[15])
                       ? {integral_sum[16], {15{!integral_sum[16]}}}
                       : integral_sum[15:0];

  logic signed [15:0] step_proportional;
  logic signed [15:0] step_integral;
  logic [1:0]         step_index;
  action_t            step_action;
  logic [15:0]        step_force;
  logic               step_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_proportional <= '0;
      step_integral     <= '0;
      step_index        <= '0;
      step_action       <= ACTION_KEEP;
      step_force        <= '0;
      step_valid        <= 1'b0;
    end else begin
      step_valid <= product_valid;
      if (product_valid) begin
        step_proportional <= 16'(proportional_product >>> 8);
        step_integral     <= integral_next;
        step_index        <= product_index;
        step_action       <= product_action;
        step_force        <= product_force;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pending values
  // ----------------------------------------------------------------------------
  // New values wait here and all four take effect together at the commit, so
  // a sequence cut short by an early strobe changes no gradient at all.
  logic [15:0] pending_gradient   [4];
  logic [15:0] pending_integrator [4];

  for (genvar k = 0; k < 4; k++) begin : g_pending
    logic        write;
    logic        write_clk;
    logic [15:0] gradient_next;
    logic [15:0] integrator_next;

    assign write = step_valid && (step_index == 2'(k));

    bf_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        gradient_next   <= '0;
        integrator_next <= '0;
      end else begin
        case (step_action)
          ACTION_TRACK: begin
            gradient_next   <= gradient[k] - step_proportional - step_integral;
            integrator_next <= step_integral;
          end
          ACTION_FORCE: begin
            gradient_next   <= step_force;
            integrator_next <= '0;
          end
          default: begin
            gradient_next   <= gradient[k];
            integrator_next <= integrator[k];
          end
        endcase
      end
    end

    assign pending_gradient[k]   = gradient_next;
    assign pending_integrator[k] = integrator_next;
  end

  // ----------------------------------------------------------------------------
  // Gradients and integrators
  // ----------------------------------------------------------------------------
  logic commit_clk;

  bf_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (commit),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        gradient[k]   <= '0;
        integrator[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        gradient[k]   <= pending_gradient[k];
        integrator[k] <= pending_integrator[k];
      end
    end
  end

endmodule
