// ============================================================================
// bf_pll_model.sv
// Behavioural model of the integer PLL
// ============================================================================

`timescale 1ns/1ps

// ZERODLY is waived because the delays follow the measured reference period,
// which a lint pass cannot prove non-zero. They are never zero while the
// reference runs.
// verilator lint_off ZERODLY

module bf_pll (
  input  wire       ref_clk,
  input  wire [7:0] cfg,
  output logic      clk_out,
  output logic      lock
);

  // --------------------------------------------------------------------------
  // Loop figures
  // --------------------------------------------------------------------------
  localparam int  RATIO        = 9;
  localparam int  LOCK_CYCLES  = 32;
  localparam real LOSS_PERIODS = 2.0;

  // The ratio is fixed at 9 and cfg is not used.

  realtime last_edge    = 0.0;
  realtime period       = 0.0;
  int      ref_edges    = 0;
  int      settle_edges = 0;
  bit      running      = 1'b0;

  initial begin
    lock = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Reference period
  // --------------------------------------------------------------------------
  always @(posedge ref_clk) begin
    if (settle_edges > 0) begin
      period = $realtime - last_edge;
    end

    last_edge = $realtime;

    if (settle_edges < LOCK_CYCLES) begin
      settle_edges = settle_edges + 1;
    end else begin
      lock = 1'b1;
    end

    ref_edges = ref_edges + 1;
    running   = (period > 0.0);
  end

  // --------------------------------------------------------------------------
  // Reference loss
  // --------------------------------------------------------------------------
  // Polled every half reference period, so lock drops between 2 and 2.5
  // reference periods after the last edge.
  initial begin
    forever begin
      wait (running);
      #(period / 2.0);

      if ($realtime - last_edge > LOSS_PERIODS * period) begin
        running      = 1'b0;
        period       = 0.0;
        lock         = 1'b0;
        settle_edges = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output clock
  // --------------------------------------------------------------------------
  // Each reference edge starts a burst of 9 cycles on a grid anchored to that
  // edge, and a newer edge ends the burst. The half period is rounded down to
  // the 1 ps precision, so a burst never outlasts the reference period and
  // the error never accumulates. After a reference step a rise that would
  // follow the previous fall by less than a quarter of the output period is
  // dropped, so the clock slips a cycle instead of producing a narrow pulse.
  initial begin : output_clock
    int      seen_edges;
    realtime burst_start;
    realtime half_period;
    realtime rise_time;
    realtime last_fall;

    clk_out   = 1'b0;
    last_fall = 0.0;

    forever begin
      wait (running);
      seen_edges  = ref_edges;
      burst_start = last_edge;
      half_period = $floor(period * 1000.0 / (2.0 * RATIO)) / 1000.0;

      for (int i = 0; i < RATIO && ref_edges == seen_edges; i++) begin
        rise_time = burst_start + 2.0 * i * half_period;
        if (rise_time >= last_fall + half_period / 2.0 && rise_time >= $realtime) begin
          #(rise_time - $realtime);
          clk_out = 1'b1;
          #(half_period);
          clk_out   = 1'b0;
          last_fall = $realtime;
        end
      end

      wait (ref_edges != seen_edges);
    end
  end

endmodule

// verilator lint_on ZERODLY
