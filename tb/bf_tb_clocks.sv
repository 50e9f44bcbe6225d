// ============================================================================
// bf_tb_clocks.sv
// Reference, ring and bench core clocks
// ============================================================================

module bf_tb_clocks
  import bf_tb_pkg::*;
(
  input  logic    ref_run,
  input  logic    ring_run,
  input  logic    scan_run,
  output logic    ref_clk,
  output logic    ring_clk,
  output logic    scan_clk,
  output logic    core_clk,
  output logic    sample_clk,
  output longint  cycle
);

  realtime ref_period;
  realtime core_period;
  logic    ring_phase;

  initial begin
    if (!$value$plusargs("period_ns=%f", ref_period))
      ref_period = 100.0;
    ref_period  = ref_period * 1.0ns;

    // A quadrant's sign-off gives the period of its own clock, the core clock,
    // so a period below the ring clock's is taken as that
    if (ref_period < RING_PERIOD)
      ref_period = 9.0 * ref_period;

    core_period = ref_period / 9.0;
    ref_clk     = 1'b0;
    ring_clk    = 1'b0;
    ring_phase  = 1'b0;
    scan_clk    = 1'b0;
    core_clk    = 1'b0;
    sample_clk  = 1'b0;
    cycle       = 0;
  end

  // ----------------------------------------------------------------------------
  // Reference, ring and shift clocks
  // ----------------------------------------------------------------------------
  // A stopped reference rests low, which the PLL model reports as lost lock
  always begin
    #(ref_period / 2.0);
    if (ref_run || ref_clk)
      ref_clk = ~ref_clk;
  end

  // The shift clock, when it runs, has the ring clock's period and phase. The
  // ring clock pin can be stopped alone, so that an output that follows it
  // is told apart from one that follows scan_clk.
  always begin
    #(RING_PERIOD / 2.0);
    ring_phase = ~ring_phase;
    ring_clk   = ring_run && ring_phase;
    scan_clk   = scan_run && ring_phase;
  end

  // ----------------------------------------------------------------------------
  // Bench core clock
  // ----------------------------------------------------------------------------
  // Nine cycles restart at every rising reference edge, as the PLL model's
  // output does, so rounding of the 11.111 ns period never accumulates.
  always @(posedge ref_clk) begin
    for (int edge_index = 0; edge_index < 9; edge_index++) begin
      core_clk = 1'b1;
      cycle    = cycle + 1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      if (edge_index < 8)
        #(core_period / 2.0);
    end
  end

  // Sampling point, just before each rising edge of the core clock
  always @(posedge core_clk) begin
    #(core_period - SAMPLE_LEAD);
    sample_clk = 1'b1;
    #(SAMPLE_LEAD / 2.0);
    sample_clk = 1'b0;
  end

endmodule
