// ============================================================================
// bf_pll_model.sv
// Behavioural model of the integer PLL
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Pin values for the testbench
// ----------------------------------------------------------------------------
// The model ignores cfg, so it copies the pins here for the testbench to
// compare with the PLL_CFG register.
package bf_pll_model_pkg;

  logic [7:0] cfg_pins;

endpackage

// ZERODLY is waived because the delays follow the measured reference period,
// which a lint pass cannot prove non-zero. They are never zero while the
// reference runs.
// verilator lint_off ZERODLY

module bf_pll
  import bf_pll_model_pkg::*;
(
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

  realtime last_edge    = 0.0;
  realtime period       = 0.0;
  realtime last_fall    = 0.0;
  int      ref_edges    = 0;
  int      settle_edges = 0;
  bit      running      = 1'b0;

  initial begin
    clk_out = 1'b0;
    lock    = 1'b0;
  end

  initial begin
    forever begin
      cfg_pins = cfg;
      @(cfg);
    end
  end

  // --------------------------------------------------------------------------
  // Output bursts
  // --------------------------------------------------------------------------
  // A burst of 9 cycles sits on a grid anchored to its reference edge, and a
  // newer edge ends it. The half period is rounded down to the 1 ps precision,
  // so a burst never outlasts the reference period and the error never
  // accumulates. After a reference step a rise that would come while the
  // previous cycle is still high, or within a quarter of the output period
  // of its fall, is dropped, so the clock slips a cycle instead of producing
  // a narrow pulse.
  task automatic burst(input int edge_number, input realtime start, input realtime half_period);
    realtime rise_time;

    for (int i = 0; i < RATIO && ref_edges == edge_number; i++) begin
      rise_time = start + 2.0 * i * half_period;
      if (rise_time > $realtime)
        #(rise_time - $realtime);

      if (ref_edges == edge_number && !clk_out
          && rise_time >= last_fall + half_period / 2.0) begin
        clk_out = 1'b1;
        #(half_period);
        clk_out   = 1'b0;
        last_fall = $realtime;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference edges
  // --------------------------------------------------------------------------
  // The burst starts in the process of the reference edge, so its first rise
  // comes in the same time step as the edge.
  always @(posedge ref_clk) begin
    if (settle_edges > 0)
      period = $realtime - last_edge;

    last_edge = $realtime;

    if (settle_edges < LOCK_CYCLES)
      settle_edges = settle_edges + 1;
    else
      lock = 1'b1;

    ref_edges = ref_edges + 1;
    running   = (period > 0.0);

    if (running) begin
      fork
        burst(ref_edges, $realtime, $floor(period * 1000.0 / (2.0 * RATIO)) / 1000.0);
      join_none
    end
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

endmodule

// verilator lint_on ZERODLY
