// ============================================================================
// cyclades_bf_shift_tb.sv
// Scan shift testbench of the top netlist
// ============================================================================

`timescale 1ns/1ps

module cyclades_bf_shift_tb;

  logic        scan_clk;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic [31:0] sum_data;
  logic        sum_beam;
  logic        sum_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  bf_scan_shift #(
    .CHAINS (10)
  ) shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The reference stays idle, so the PLL model never locks and its output
  // never runs. Both trees take scan_clk through the clock muxes.
  cyclades_bf dut (
    .ref_clk        (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_clk       (scan_clk),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .elem_data      (256'h0),
    .elem_valid     (1'b0),
    .elem_slot      (1'b0),
    .sum_data       (sum_data),
    .sum_beam       (sum_beam),
    .sum_valid      (sum_valid),
    .sum_ready      (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

endmodule
