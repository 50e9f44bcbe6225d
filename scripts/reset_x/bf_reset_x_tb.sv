// ============================================================================
// bf_reset_x_tb.sv
// Four-state reset testbench of the beamformer
// ============================================================================

`timescale 1ns/1ps

module bf_reset_x_tb;

  // ----------------------------------------------------------------------------
  // Clocks, reset lengths and traffic
  // ----------------------------------------------------------------------------
  localparam realtime REF_PERIOD        = 100.0;
  localparam realtime RING_PERIOD       = 40.0;
  localparam realtime CORE_RESET_LENGTH = 204.4;
  localparam realtime RING_RESET_LENGTH = 160.0;
  localparam realtime BOTH_RESET_LENGTH = 204.4;
  localparam realtime RESET_OFFSET      = 3.3;
  localparam realtime TIME_LIMIT        = 100000.0;

  localparam int      SLOT_SETS         = 128;
  localparam int      PHASE_CYCLES      = 4 * 2 * SLOT_SETS;
  localparam int      READY_GAP         = 61;
  localparam int      REPORT_LIMIT      = 20;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------
  logic         ref_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_clk      = 1'b0;
  logic         scan_en       = 1'b0;
  logic [9:0]   scan_in       = '0;
  logic [9:0]   scan_out;
  logic [255:0] elem_data     = '0;
  logic         elem_valid    = 1'b0;
  logic         elem_slot     = 1'b0;
  logic [31:0]  sum_data;
  logic         sum_beam;
  logic         sum_valid;
  logic         sum_ready     = 1'b1;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  cyclades_bf dut (
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .elem_data      (elem_data),
    .elem_valid     (elem_valid),
    .elem_slot      (elem_slot),
    .sum_data       (sum_data),
    .sum_beam       (sum_beam),
    .sum_valid      (sum_valid),
    .sum_ready      (sum_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  logic core_clk;

  assign core_clk = dut.core_clk;

  always #(REF_PERIOD / 2.0) ref_clk = !ref_clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  // ----------------------------------------------------------------------------
  // Table contents
  // ----------------------------------------------------------------------------
  // Reset clears no SRAM, and loading 1,536 table words over the ring would
  // take half a millisecond, so the steering and calibration tables start
  // with random words as if loaded. The channel buffers start unknown, and a
  // read of a word that was never written shows on sum_data.
  initial begin
    for (int word = 0; word < 512; word++) begin
      dut.u_steer0.u_macro.mem[word] = $urandom;
      dut.u_steer1.u_macro.mem[word] = $urandom;
    end
    for (int word = 0; word < 256; word++) begin
      dut.u_cal0.u_macro.mem[word] = $urandom;
      dut.u_cal1.u_macro.mem[word] = $urandom;
    end
  end

  // ----------------------------------------------------------------------------
  // Element traffic
  // ----------------------------------------------------------------------------
  // A set every second core cycle, a strobe every SLOT_SETS sets and a short
  // stall of the output now and then, from the first core edge on.
  int core_cycle = 0;
  int set_count  = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    elem_valid = core_cycle[0];
    elem_slot  = core_cycle[0] && (set_count % SLOT_SETS == 0);
    if (core_cycle[0]) begin
      elem_data = {8{$urandom}};
      set_count++;
    end
    sum_ready = (core_cycle % READY_GAP) != 0;
  end

  // ----------------------------------------------------------------------------
  // Ring traffic
  // ----------------------------------------------------------------------------
  // Frames of {command, address, data} go round without pause, so every ring
  // reset meets one in flight. Table writes reach the SRAMs' port 0.
  localparam int FRAMES = 9;

  logic [47:0] frames [FRAMES] = '{
    48'h84_01_00CA0CA0,
    48'h84_02_20102010,
    48'h81_01_00000002,
    48'h84_08_00000000,
    48'h84_09_7FFF0000,
    48'h84_08_00000400,
    48'h84_09_00800000,
    48'h81_01_00000000,
    48'h04_0B_00000000
  };

  initial begin : ring_sender
    int frame;

    frame = 0;
    forever begin
      for (int index = 0; index < 6; index++) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data  = frames[frame][47 - 8 * index -: 8];
      end
      repeat (2) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data  = 8'($urandom);
      end
      frame = (frame + 1) % FRAMES;
    end
  end

  // ----------------------------------------------------------------------------
  // Unknown checks
  // ----------------------------------------------------------------------------
  string phase         = "power-up";
  bit    core_checking = 1'b0;
  bit    ring_checking = 1'b0;
  int    unknowns      = 0;
  int    samples       = 0;

  int    sum_words;
  int    partials;
  int    weight_writes;
  int    sram_writes;
  int    ring_bytes;

  task automatic expect_known(input string name, input logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("UNKNOWN %-22s %12.3f ns  %s", name, $realtime, phase);
    end
  endtask

  task automatic expect_sram(input string name, input logic csb0, input logic web0,
                             input logic csb1);
    expect_known({name, ".csb0"}, csb0);
    expect_known({name, ".web0"}, web0);
    expect_known({name, ".csb1"}, csb1);
    if (csb0 === 1'b0 && web0 === 1'b0)
      sram_writes++;
  endtask

  // Core signals are read on the falling edge, half a cycle after they change
  always @(negedge core_clk) begin
    if (core_checking) begin
      expect_known("sum_valid", sum_valid);
      expect_known("sum_beam", sum_beam);
      if (sum_valid === 1'b1) begin
        expect_known("sum_data", sum_data);
        sum_words++;
      end

      expect_known("u_quad0.part_valid", dut.u_quad0.part_valid);
      expect_known("u_quad0.part_beam", dut.u_quad0.part_beam);
      expect_known("u_quad0.part_slot", dut.u_quad0.part_slot);
      expect_known("u_quad1.part_valid", dut.u_quad1.part_valid);
      expect_known("u_quad1.part_beam", dut.u_quad1.part_beam);
      expect_known("u_quad1.part_slot", dut.u_quad1.part_slot);
      expect_known("u_quad2.part_valid", dut.u_quad2.part_valid);
      expect_known("u_quad2.part_beam", dut.u_quad2.part_beam);
      expect_known("u_quad2.part_slot", dut.u_quad2.part_slot);
      expect_known("u_quad3.part_valid", dut.u_quad3.part_valid);
      expect_known("u_quad3.part_beam", dut.u_quad3.part_beam);
      expect_known("u_quad3.part_slot", dut.u_quad3.part_slot);
      if (dut.u_quad0.part_valid === 1'b1)
        partials++;

      expect_known("wgt_valid", dut.wgt_valid);
      if (dut.wgt_valid === 1'b1)
        weight_writes++;

      expect_sram("u_steer0.u_macro", dut.u_steer0.u_macro.csb0, dut.u_steer0.u_macro.web0,
                  dut.u_steer0.u_macro.csb1);
      expect_sram("u_steer1.u_macro", dut.u_steer1.u_macro.csb0, dut.u_steer1.u_macro.web0,
                  dut.u_steer1.u_macro.csb1);
      expect_sram("u_cal0.u_macro", dut.u_cal0.u_macro.csb0, dut.u_cal0.u_macro.web0,
                  dut.u_cal0.u_macro.csb1);
      expect_sram("u_cal1.u_macro", dut.u_cal1.u_macro.csb0, dut.u_cal1.u_macro.web0,
                  dut.u_cal1.u_macro.csb1);
      expect_sram("u_chbuf0.u_macro", dut.u_chbuf0.u_macro.csb0, dut.u_chbuf0.u_macro.web0,
                  dut.u_chbuf0.u_macro.csb1);
      expect_sram("u_chbuf1.u_macro", dut.u_chbuf1.u_macro.csb0, dut.u_chbuf1.u_macro.web0,
                  dut.u_chbuf1.u_macro.csb1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      expect_known("ring_out_frame", ring_out_frame);
      expect_known("ring_out_data", ring_out_data);
      if (ring_out_frame === 1'b1)
        ring_bytes++;
    end
  end

  // ----------------------------------------------------------------------------
  // Phase record
  // ----------------------------------------------------------------------------
  int phase_failures = 0;

  // Counts start at the release, so that activity before the reset is not
  // taken for activity after it
  task automatic start_counts();
    sum_words     = 0;
    partials      = 0;
    weight_writes = 0;
    sram_writes  = 0;
    ring_bytes   = 0;
  endtask

  // A phase in which an output never moved has not tested it
  task automatic end_phase();
    bit exercised;

    exercised = sum_words > 0 && partials > 0 && weight_writes > 0 && ring_bytes > 0;
    $display("%-12s %10d %10d %10d %10d %10d  %s", phase, sum_words, partials,
             weight_writes, sram_writes, ring_bytes, exercised ? "" : "not exercised");
    if (!exercised)
      phase_failures++;
  endtask

  task automatic run_core_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  initial begin : reset_sequence
    // Power-up: both resets from time zero, released together once the PLL
    // output has run for the combined minimum length
    @(posedge dut.u_pll.clk_out);
    #(BOTH_RESET_LENGTH + RESET_OFFSET);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    wait (dut.ring_sync_rst_n === 1'b1);
    ring_checking = 1'b1;
    wait (dut.core_rst_n === 1'b1);
    core_checking = 1'b1;

    $display("%-12s %10s %10s %10s %10s %10s", "phase", "sum words", "partials",
             "weights", "sram wr", "ring bytes");
    start_counts();
    run_core_cycles(PHASE_CYCLES);
    end_phase();

    // Core reset alone, while the output drains
    phase = "core reset";
    wait (sum_valid === 1'b1);
    #(RESET_OFFSET);
    rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n = 1'b1;
    start_counts();
    run_core_cycles(PHASE_CYCLES);
    end_phase();

    // Ring reset alone, in the middle of a frame
    phase = "ring reset";
    @(posedge ring_in_frame);
    @(negedge ring_clk);
    @(negedge ring_clk);
    #(RESET_OFFSET);
    ring_rst_n = 1'b0;
    #(RING_RESET_LENGTH);
    ring_rst_n = 1'b1;
    start_counts();
    run_core_cycles(PHASE_CYCLES);
    end_phase();

    // Both resets together, in traffic on both clocks
    phase = "both resets";
    wait (sum_valid === 1'b1);
    @(posedge ring_in_frame);
    #(RESET_OFFSET);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(BOTH_RESET_LENGTH);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    start_counts();
    run_core_cycles(PHASE_CYCLES);
    end_phase();

    $display("%0d samples, %0d unknown, %0.1f us simulated", samples, unknowns,
             $realtime / 1000.0);
    if (unknowns == 0 && phase_failures == 0)
      $display("RESET X CHECK PASS");
    else
      $display("RESET X CHECK FAIL");
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------
  initial begin
    #(TIME_LIMIT);
    $display("%0d samples, %0d unknown", samples, unknowns);
    $display("RESET X CHECK FAIL: time limit in phase %s", phase);
    $finish;
  end

endmodule
