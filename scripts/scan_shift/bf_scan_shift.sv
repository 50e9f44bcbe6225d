// ============================================================================
// bf_scan_shift.sv
// Scan shift driver and chain output checker
// ============================================================================

`timescale 1ns/1ps

module bf_scan_shift #(
  parameter int CHAINS = 2
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------
  // A marker that 0011 never contains, then 0011 repeated, then zeros. A
  // chain that is longer or shorter by any count moves the marker. The zeros
  // keep the chains quiet behind the pattern, so the top's run takes under a
  // minute rather than several.
  localparam realtime    PERIOD       = 40.0;
  localparam logic [7:0] MARKER       = 8'b1110_1000;
  localparam int         MARKER_BITS  = 8;
  localparam int         CHECK_BITS   = MARKER_BITS + 64;
  localparam int         REPORT_LIMIT = 4;

  function automatic logic pattern(input int index);
    if (index < MARKER_BITS)
      return MARKER[MARKER_BITS - 1 - index];
    if (index < CHECK_BITS)
      return ((index - MARKER_BITS) % 4) >= 2;
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Chain lengths
  // ----------------------------------------------------------------------------
  int length [CHAINS];
  int longest;

  initial begin
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest       = (value > longest) ? value : longest;
    end
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------
  // scan_in changes on the falling edge, and scan_out is read there, after
  // the rising edge that moved the chain.
  int matched    [CHAINS];
  int mismatched [CHAINS];
  int failures;

  initial begin
    scan_clk = 1'b0;
    scan_in  = '0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      matched[chain]    = 0;
      mismatched[chain] = 0;
      scan_in[chain]    = pattern(0);
    end

    for (int edge_count = 1; edge_count <= longest + CHECK_BITS; edge_count++) begin
      #(PERIOD / 2.0 - 1.0);
      scan_clk = 1'b1;
      #(PERIOD / 2.0);
      scan_clk = 1'b0;
      #1;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;

        index = edge_count - length[chain];
        if (index >= 0 && index < CHECK_BITS) begin
          if (scan_out[chain] === pattern(index)) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= REPORT_LIMIT)
              $display("chain %0d: bit %0d out after %0d shifts is %b, expected %b", chain,
                       index, edge_count, scan_out[chain], pattern(index));
          end
        end
        scan_in[chain] = pattern(edge_count);
      end
    end

    // Verdict
    failures = 0;
    $display("%6s %8s %8s %10s", "chain", "length", "matched", "mismatched");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%6d %8d %8d %10d", chain, length[chain], matched[chain], mismatched[chain]);
      if (matched[chain] != CHECK_BITS)
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
