// ============================================================================
// bf_quadrant_shift_tb.sv
// Scan shift testbench of the quadrant netlist
// ============================================================================

`timescale 1ns/1ps

module bf_quadrant_shift_tb;

  logic        scan_clk;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic [41:0] part_data;
  logic        part_valid;
  logic        part_beam;
  logic        part_slot;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  bf_scan_shift #(
    .CHAINS (2)
  ) shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clock ports take scan_clk in shift, and the resets come from the pins
  bf_quadrant dut (
    .clk            (scan_clk),
    .ring_clk       (scan_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .both_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .quad_id        (2'd0),
    .elem_data      (64'h0),
    .elem_valid     (1'b0),
    .elem_slot      (1'b0),
    .part_data      (part_data),
    .part_valid     (part_valid),
    .part_beam      (part_beam),
    .part_slot      (part_slot),
    .wgt_valid      (1'b0),
    .wgt_beam       (1'b0),
    .wgt_elem       (4'h0),
    .wgt_data       (24'h0),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

endmodule
