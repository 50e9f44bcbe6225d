// ============================================================================
// cyclades_bf.sv
// Monopulse auto-track beamformer top level
// ============================================================================

module cyclades_bf (
  input  logic         ref_clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic [255:0] elem_data,
  input  logic         elem_valid,
  input  logic         elem_slot,
  output logic         conv_clk,

  output logic [31:0]  sum_data,
  output logic         sum_beam,
  output logic         sum_valid,
  input  logic         sum_ready,
  output logic         modem_clk,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame
);

  // ----------------------------------------------------------------------------
  // PLL
  // ----------------------------------------------------------------------------
  logic [7:0] pll_cfg;
  logic       pll_clk;
  logic       pll_lock;

  bf_pll u_pll (
    .ref_clk (ref_clk),
    .cfg     (pll_cfg),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------
  logic core_clk;
  logic ring_clock;
  logic core_rst_n;
  logic ring_sync_rst_n;
  logic both_rst_n;
  logic table_rst_n;

  bf_clock_reset u_clock_reset (
    .pll_clk         (pll_clk),
    .pll_lock        (pll_lock),
    .ring_clk_in     (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .ring_clk        (ring_clock),
    .core_rst_n      (core_rst_n),
    .ring_sync_rst_n (ring_sync_rst_n),
    .both_rst_n      (both_rst_n),
    .table_rst_n     (table_rst_n)
  );

  // The top's own core logic re-times the release through one stage, as each
  // quadrant does, so that every level leaves reset in the same cycle.
  logic top_rst_n;

  bf_reset_stage u_core_reset_stage (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (top_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Forwarded clocks
  // ----------------------------------------------------------------------------
  // Taps of the core clock after the mux, so both carry scan_clk in test mode.
  // The layout balances each to the mean arrival of its interface registers.
  bf_clock_buffer u_conv_clock_buffer (
    .clk_in  (core_clk),
    .clk_out (conv_clk)
  );

  bf_clock_buffer u_modem_clock_buffer (
    .clk_in  (core_clk),
    .clk_out (modem_clk)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------
  // Chains 2 to 9 run through the hardened quadrants and are connected here.
  // Chains 0 and 1 hold the top's own flops, which the flow stitches, so they
  // are tied off until then.
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[1:0];
  assign scan_out[1:0]  = 2'b00;

  // ----------------------------------------------------------------------------
  // Quadrants
  // ----------------------------------------------------------------------------
  logic [3:0][41:0] part_data;
  logic [3:0]       part_valid;
  logic [3:0]       part_beam;
  logic [3:0]       part_slot;

  logic             wgt_valid;
  logic             wgt_beam;
  logic [3:0]       wgt_elem;
  logic [23:0]      wgt_data;

  logic [7:0]       quad0_ring_data;
  logic             quad0_ring_frame;
  logic [7:0]       quad1_ring_data;
  logic             quad1_ring_frame;
  logic [7:0]       top_ring_data;
  logic             top_ring_frame;
  logic [7:0]       quad2_ring_data;
  logic             quad2_ring_frame;

  bf_quadrant u_quad0 (
    .clk            (core_clk),
    .ring_clk       (ring_clock),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .both_rst_n     (both_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .quad_id        (2'd0),
    .elem_data      (elem_data[63:0]),
    .elem_valid     (elem_valid),
    .elem_slot      (elem_slot),
    .part_data      (part_data[0]),
    .part_valid     (part_valid[0]),
    .part_beam      (part_beam[0]),
    .part_slot      (part_slot[0]),
    .wgt_valid      (wgt_valid),
    .wgt_beam       (wgt_beam),
    .wgt_elem       (wgt_elem),
    .wgt_data       (wgt_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (quad0_ring_data),
    .ring_out_frame (quad0_ring_frame)
  );

  bf_quadrant u_quad1 (
    .clk            (core_clk),
    .ring_clk       (ring_clock),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .both_rst_n     (both_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .quad_id        (2'd1),
    .elem_data      (elem_data[127:64]),
    .elem_valid     (elem_valid),
    .elem_slot      (elem_slot),
    .part_data      (part_data[1]),
    .part_valid     (part_valid[1]),
    .part_beam      (part_beam[1]),
    .part_slot      (part_slot[1]),
    .wgt_valid      (wgt_valid),
    .wgt_beam       (wgt_beam),
    .wgt_elem       (wgt_elem),
    .wgt_data       (wgt_data),
    .ring_in_data   (quad0_ring_data),
    .ring_in_frame  (quad0_ring_frame),
    .ring_out_data  (quad1_ring_data),
    .ring_out_frame (quad1_ring_frame)
  );

  bf_quadrant u_quad2 (
    .clk            (core_clk),
    .ring_clk       (ring_clock),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .both_rst_n     (both_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .quad_id        (2'd2),
    .elem_data      (elem_data[191:128]),
    .elem_valid     (elem_valid),
    .elem_slot      (elem_slot),
    .part_data      (part_data[2]),
    .part_valid     (part_valid[2]),
    .part_beam      (part_beam[2]),
    .part_slot      (part_slot[2]),
    .wgt_valid      (wgt_valid),
    .wgt_beam       (wgt_beam),
    .wgt_elem       (wgt_elem),
    .wgt_data       (wgt_data),
    .ring_in_data   (top_ring_data),
    .ring_in_frame  (top_ring_frame),
    .ring_out_data  (quad2_ring_data),
    .ring_out_frame (quad2_ring_frame)
  );

  bf_quadrant u_quad3 (
    .clk            (core_clk),
    .ring_clk       (ring_clock),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .both_rst_n     (both_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .quad_id        (2'd3),
    .elem_data      (elem_data[255:192]),
    .elem_valid     (elem_valid),
    .elem_slot      (elem_slot),
    .part_data      (part_data[3]),
    .part_valid     (part_valid[3]),
    .part_beam      (part_beam[3]),
    .part_slot      (part_slot[3]),
    .wgt_valid      (wgt_valid),
    .wgt_beam       (wgt_beam),
    .wgt_elem       (wgt_elem),
    .wgt_data       (wgt_data),
    .ring_in_data   (quad2_ring_data),
    .ring_in_frame  (quad2_ring_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ----------------------------------------------------------------------------
  // Top ring node and registers
  // ----------------------------------------------------------------------------
  logic        setting_valid;
  logic [2:0]  setting_index;
  logic [31:0] setting_data;
  logic        setting_all_seen;
  logic        command_ready;
  logic        command_valid;
  logic        command_index;
  logic [42:0] command_data;
  logic        table_write_pending;
  logic [68:0] status_value;

  bf_top_regs u_top_regs (
    .ring_clk            (ring_clock),
    .ring_rst_n          (ring_sync_rst_n),
    .both_rst_n          (both_rst_n),
    .scan_en             (scan_en),
    .ring_in_data        (quad1_ring_data),
    .ring_in_frame       (quad1_ring_frame),
    .ring_out_data       (top_ring_data),
    .ring_out_frame      (top_ring_frame),
    .pll_cfg             (pll_cfg),
    .pll_lock            (pll_lock),
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .table_rst_n         (table_rst_n),
    .setting_valid       (setting_valid),
    .setting_index       (setting_index),
    .setting_data        (setting_data),
    .setting_all_seen    (setting_all_seen),
    .command_ready       (command_ready),
    .command_valid       (command_valid),
    .command_index       (command_index),
    .command_data        (command_data),
    .table_write_pending (table_write_pending),
    .status_value        (status_value)
  );

  // ----------------------------------------------------------------------------
  // Core settings and status
  // ----------------------------------------------------------------------------
  logic        slot_start;
  logic [23:0] next_signs;
  logic [31:0] gain0;
  logic [31:0] gain1;
  logic [7:0]  loop_control;
  logic [31:0] force0;
  logic [31:0] force1;
  logic [3:0]  cal_channel;
  logic        table_write_table;
  logic        table_write_beam;
  logic [8:0]  table_write_word;
  logic [31:0] table_write_data;
  logic        table_write_done;
  logic        overflow_event;
  logic        long_slot_event;
  logic [1:0]  zero_power;
  logic        tag_error;
  logic [15:0] gradient0_az;
  logic [15:0] gradient0_el;
  logic [15:0] gradient1_az;
  logic [15:0] gradient1_el;

  bf_top_core_regs u_core_regs (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .table_rst_n         (table_rst_n),
    .scan_en             (scan_en),
    .setting_valid       (setting_valid),
    .setting_index       (setting_index),
    .setting_data        (setting_data),
    .setting_all_seen    (setting_all_seen),
    .command_valid       (command_valid),
    .command_index       (command_index),
    .command_data        (command_data),
    .command_ready       (command_ready),
    .slot_apply          (slot_start),
    .next_signs          (next_signs),
    .gain0               (gain0),
    .gain1               (gain1),
    .loop_control        (loop_control),
    .force0              (force0),
    .force1              (force1),
    .cal_channel         (cal_channel),
    .table_write_pending (table_write_pending),
    .table_write_table   (table_write_table),
    .table_write_beam    (table_write_beam),
    .table_write_word    (table_write_word),
    .table_write_data    (table_write_data),
    .table_write_done    (table_write_done),
    .overflow_event      (overflow_event),
    .long_slot_event     (long_slot_event),
    .zero_power_event    (zero_power),
    .tag_error_event     (tag_error),
    .gradient0_az        (gradient0_az),
    .gradient0_el        (gradient0_el),
    .gradient1_az        (gradient1_az),
    .gradient1_el        (gradient1_el),
    .status_value        (status_value)
  );

  // ----------------------------------------------------------------------------
  // Crossbar
  // ----------------------------------------------------------------------------
  logic        channel_valid;
  logic        channel_beam;
  logic        channel_slot;
  logic [31:0] channel_sum;
  logic [31:0] channel_az;
  logic [31:0] channel_el;

  bf_crossbar u_crossbar (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .part_data     (part_data),
    .part_valid    (part_valid),
    .part_beam     (part_beam),
    .part_slot     (part_slot),
    .next_signs    (next_signs),
    .slot_start    (slot_start),
    .tag_error     (tag_error),
    .channel_valid (channel_valid),
    .channel_beam  (channel_beam),
    .channel_slot  (channel_slot),
    .channel_sum   (channel_sum),
    .channel_az    (channel_az),
    .channel_el    (channel_el)
  );

  // ----------------------------------------------------------------------------
  // Tracking
  // ----------------------------------------------------------------------------
  logic        steer0_cs;
  logic        steer0_we;
  logic [8:0]  steer0_address;
  logic [31:0] steer0_read_data;
  logic        steer1_cs;
  logic        steer1_we;
  logic [8:0]  steer1_address;
  logic [31:0] steer1_read_data;
  logic        cal0_cs;
  logic        cal0_we;
  logic [7:0]  cal0_address;
  logic [31:0] cal0_read_data;
  logic        cal1_cs;
  logic        cal1_we;
  logic [7:0]  cal1_address;
  logic [31:0] cal1_read_data;
  logic [31:0] sram_write_data;

  bf_track u_track (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .table_rst_n         (table_rst_n),
    .scan_en             (scan_en),
    .slot_start          (slot_start),
    .channel_valid       (channel_valid),
    .channel_beam        (channel_beam),
    .channel_slot        (channel_slot),
    .channel_sum         (channel_sum),
    .channel_az          (channel_az),
    .channel_el          (channel_el),
    .gain0               (gain0),
    .gain1               (gain1),
    .loop_control        (loop_control),
    .force0              (force0),
    .force1              (force1),
    .cal_channel         (cal_channel),
    .table_write_pending (table_write_pending),
    .table_write_table   (table_write_table),
    .table_write_beam    (table_write_beam),
    .table_write_word    (table_write_word),
    .table_write_data    (table_write_data),
    .table_write_done    (table_write_done),
    .steer0_cs           (steer0_cs),
    .steer0_we           (steer0_we),
    .steer0_address      (steer0_address),
    .steer0_read_data    (steer0_read_data),
    .steer1_cs           (steer1_cs),
    .steer1_we           (steer1_we),
    .steer1_address      (steer1_address),
    .steer1_read_data    (steer1_read_data),
    .cal0_cs             (cal0_cs),
    .cal0_we             (cal0_we),
    .cal0_address        (cal0_address),
    .cal0_read_data      (cal0_read_data),
    .cal1_cs             (cal1_cs),
    .cal1_we             (cal1_we),
    .cal1_address        (cal1_address),
    .cal1_read_data      (cal1_read_data),
    .sram_write_data     (sram_write_data),
    .wgt_valid           (wgt_valid),
    .wgt_beam            (wgt_beam),
    .wgt_elem            (wgt_elem),
    .wgt_data            (wgt_data),
    .gradient0_az        (gradient0_az),
    .gradient0_el        (gradient0_el),
    .gradient1_az        (gradient1_az),
    .gradient1_el        (gradient1_el),
    .zero_power          (zero_power)
  );

  // ----------------------------------------------------------------------------
  // Steering and calibration tables
  // ----------------------------------------------------------------------------
  logic [31:0] unused_steer0_read_data1;
  logic [31:0] unused_steer1_read_data1;

  // Port 1 of a steering table is never read
  bf_sram_512x32 u_steer0 (
    .clk         (core_clk),
    .cs0         (steer0_cs),
    .we0         (steer0_we),
    .address0    (steer0_address),
    .write_data0 (sram_write_data),
    .read_data0  (steer0_read_data),
    .cs1         (1'b0),
    .address1    (9'd0),
    .read_data1  (unused_steer0_read_data1)
  );

  bf_sram_512x32 u_steer1 (
    .clk         (core_clk),
    .cs0         (steer1_cs),
    .we0         (steer1_we),
    .address0    (steer1_address),
    .write_data0 (sram_write_data),
    .read_data0  (steer1_read_data),
    .cs1         (1'b0),
    .address1    (9'd0),
    .read_data1  (unused_steer1_read_data1)
  );

  bf_sram_256x32 u_cal0 (
    .clk         (core_clk),
    .cs0         (cal0_cs),
    .we0         (cal0_we),
    .address0    (cal0_address),
    .write_data0 (sram_write_data),
    .read_data0  (cal0_read_data)
  );

  bf_sram_256x32 u_cal1 (
    .clk         (core_clk),
    .cs0         (cal1_cs),
    .we0         (cal1_we),
    .address0    (cal1_address),
    .write_data0 (sram_write_data),
    .read_data0  (cal1_read_data)
  );

  // ----------------------------------------------------------------------------
  // Channel buffer
  // ----------------------------------------------------------------------------
  logic [1:0]  buffer_write_cs;
  logic [8:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic [1:0]  buffer_read_cs;
  logic [8:0]  buffer_read_address;
  logic [31:0] buffer0_read_data;
  logic [31:0] buffer1_read_data;
  logic [31:0] unused_buffer0_read_data0;
  logic [31:0] unused_buffer1_read_data0;

  bf_chbuf u_chbuf (
    .clk                  (core_clk),
    .rst_n                (top_rst_n),
    .word_data            (channel_sum),
    .word_valid           (channel_valid),
    .word_beam            (channel_beam),
    .word_slot            (channel_slot),
    .buffer_write_cs      (buffer_write_cs),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_read_cs       (buffer_read_cs),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data0    (buffer0_read_data),
    .buffer_read_data1    (buffer1_read_data),
    .sum_data             (sum_data),
    .sum_beam             (sum_beam),
    .sum_valid            (sum_valid),
    .sum_ready            (sum_ready),
    .overflow_event       (overflow_event),
    .long_slot_event      (long_slot_event)
  );

  // Write on port 0, drain on port 1
  bf_sram_512x32 u_chbuf0 (
    .clk         (core_clk),
    .cs0         (buffer_write_cs[0]),
    .we0         (1'b1),
    .address0    (buffer_write_address),
    .write_data0 (buffer_write_data),
    .read_data0  (unused_buffer0_read_data0),
    .cs1         (buffer_read_cs[0]),
    .address1    (buffer_read_address),
    .read_data1  (buffer0_read_data)
  );

  bf_sram_512x32 u_chbuf1 (
    .clk         (core_clk),
    .cs0         (buffer_write_cs[1]),
    .we0         (1'b1),
    .address0    (buffer_write_address),
    .write_data0 (buffer_write_data),
    .read_data0  (unused_buffer1_read_data0),
    .cs1         (buffer_read_cs[1]),
    .address1    (buffer_read_address),
    .read_data1  (buffer1_read_data)
  );

endmodule
