// ============================================================================
// bf_track.sv
// Slot sequencer, detector, loop and weight engine
// ============================================================================

module bf_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,

  input  logic        slot_start,
  input  logic        channel_valid,
  input  logic        channel_beam,
  input  logic        channel_slot,
  input  logic [31:0] channel_sum,
  input  logic [31:0] channel_az,
  input  logic [31:0] channel_el,

  input  logic [31:0] gain0,
  input  logic [31:0] gain1,
  input  logic [7:0]  loop_control,
  input  logic [31:0] force0,
  input  logic [31:0] force1,
  input  logic [3:0]  cal_channel,

  input  logic        table_write_pending,
  input  logic        table_write_table,
  input  logic        table_write_beam,
  input  logic [8:0]  table_write_word,
  input  logic [31:0] table_write_data,
  output logic        table_write_done,

  output logic        steer0_cs,
  output logic        steer0_we,
  output logic [8:0]  steer0_address,
  input  logic [31:0] steer0_read_data,
  output logic        steer1_cs,
  output logic        steer1_we,
  output logic [8:0]  steer1_address,
  input  logic [31:0] steer1_read_data,
  output logic        cal0_cs,
  output logic        cal0_we,
  output logic [7:0]  cal0_address,
  input  logic [31:0] cal0_read_data,
  output logic        cal1_cs,
  output logic        cal1_we,
  output logic [7:0]  cal1_address,
  input  logic [31:0] cal1_read_data,
  output logic [31:0] sram_write_data,

  output logic        wgt_valid,
  output logic        wgt_beam,
  output logic [3:0]  wgt_elem,
  output logic [23:0] wgt_data,

  output logic [15:0] gradient0_az,
  output logic [15:0] gradient0_el,
  output logic [15:0] gradient1_az,
  output logic [15:0] gradient1_el,
  output logic [1:0]  zero_power
);

  // ----------------------------------------------------------------------------
  // Sequence times
  // ----------------------------------------------------------------------------
  // Times count core cycles from the one in which the strobe set is on the
  // element pins. The strobe reaches slot_start through the quadrants and the
  // crossbar input register, STROBE_DELAY cycles later. The detector latches
  // beam 1's sums for cycle 13 (15 at NUM_CMUL = 2), so the divider may not
  // start before T_DIVIDE.
  localparam int STROBE_DELAY   = (bf_pkg::NUM_CMUL == 4) ? 5 : 6;
  localparam int T_DIVIDE       = 16;
  localparam int T_LOOP_DONE    = 120;
  localparam int T_WGT          = 160;
  localparam int ENGINE_LATENCY = 8;
  localparam int T_READ         = T_WGT - ENGINE_LATENCY;
  localparam int T_READ_LAST    = T_READ + 31;

  // ----------------------------------------------------------------------------
  // Slot sequencer
  // ----------------------------------------------------------------------------
  // A strobe restarts the count, which drops every step of the earlier
  // sequence that had not yet taken effect by the cycle after slot_start.
  logic       running;
  logic [7:0] slot_time;
  logic       active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      slot_time <= '0;
    end else if (slot_start) begin
      running   <= 1'b1;
      slot_time <= 8'(STROBE_DELAY + 1);
    end else if (running) begin
      running   <= (slot_time != 8'(T_READ_LAST));
      slot_time <= slot_time + 8'd1;
    end
  end

  assign active = running && !slot_start;

  logic       divide_start;
  logic       commit;
  logic       issue;
  logic [4:0] issue_index;

  assign divide_start = active && (slot_time == 8'(T_DIVIDE));
  assign commit       = active && (slot_time == 8'(T_LOOP_DONE - 1));
  assign issue        = active && (slot_time >= 8'(T_READ));
  assign issue_index  = 5'(slot_time - 8'(T_READ));

  // ----------------------------------------------------------------------------
  // Ratio detector
  // ----------------------------------------------------------------------------
  logic [1:0]       measure_valid;
  logic [1:0][40:0] measure_az;
  logic [1:0][40:0] measure_el;
  logic [1:0][40:0] measure_power;

  bf_detector u_detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .channel_valid (channel_valid),
    .channel_beam  (channel_beam),
    .channel_slot  (channel_slot),
    .channel_sum   (channel_sum),
    .channel_az    (channel_az),
    .channel_el    (channel_el),
    .measure_valid (measure_valid),
    .measure_az    (measure_az),
    .measure_el    (measure_el),
    .measure_power (measure_power)
  );

  // ----------------------------------------------------------------------------
  // Ratio sequence
  // ----------------------------------------------------------------------------
  // Ratios run in the order beam 0 azimuth, beam 0 elevation, beam 1 azimuth,
  // beam 1 elevation, each started as the previous one is done.
  logic        dividing;
  logic [1:0]  ratio_index;
  logic        divider_start;
  logic [1:0]  start_index;
  logic [40:0] numerator;
  logic [40:0] denominator;
  logic        divider_done;
  logic [15:0] divider_ratio;
  logic        divider_zero;
  logic        ratio_ready;
  logic        measured;

  assign ratio_ready   = dividing && divider_done && !slot_start;
  assign divider_start = divide_start || (ratio_ready && (ratio_index != 2'd3));
  assign start_index   = dividing ? ratio_index + 2'd1 : 2'd0;
  assign numerator     = start_index[0] ? measure_el[start_index[1]] : measure_az[start_index[1]];
  assign denominator   = measure_power[start_index[1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing    <= 1'b0;
      ratio_index <= '0;
    end else if (slot_start) begin
      dividing    <= 1'b0;
    end else if (divider_start) begin
      dividing    <= 1'b1;
      ratio_index <= start_index;
    end else if (ratio_ready) begin
      dividing    <= 1'b0;
    end
  end

  bf_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divider_start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divider_done),
    .ratio       (divider_ratio),
    .zero        (divider_zero)
  );

  assign measured = measure_valid[ratio_index[1]] && !divider_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_power <= '0;
    end else begin
      zero_power[0] <= ratio_ready && !ratio_index[1] && measure_valid[0] && divider_zero;
      zero_power[1] <= ratio_ready && ratio_index[1] && measure_valid[1] && divider_zero;
    end
  end

  // ----------------------------------------------------------------------------
  // Tracking loop
  // ----------------------------------------------------------------------------
  logic [3:0][15:0] gradient;

  bf_loop u_loop (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .update          (ratio_ready),
    .update_index    (ratio_index),
    .update_ratio    (divider_ratio),
    .update_measured (measured),
    .commit          (commit),
    .gain0           (gain0),
    .gain1           (gain1),
    .loop_control    (loop_control),
    .force0          (force0),
    .force1          (force1),
    .gradient        (gradient)
  );

  assign gradient0_az = gradient[0];
  assign gradient0_el = gradient[1];
  assign gradient1_az = gradient[2];
  assign gradient1_el = gradient[3];

  // ----------------------------------------------------------------------------
  // Weight engine
  // ----------------------------------------------------------------------------
  logic       read_valid;
  logic       read_beam;
  logic [8:0] steer_address;
  logic [7:0] cal_address;
  logic [7:0] unused_cal0_bits;
  logic [7:0] unused_cal1_bits;

  // Calibration words carry no data above bit 23
  assign unused_cal0_bits = cal0_read_data[31:24];
  assign unused_cal1_bits = cal1_read_data[31:24];

  bf_weight_engine u_weight_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .cancel           (slot_start),
    .issue            (issue),
    .issue_beam       (issue_index[4]),
    .issue_element    (issue_index[3:0]),
    .gradient         (gradient),
    .cal_channel      (cal_channel),
    .read_valid       (read_valid),
    .read_beam        (read_beam),
    .steer_address    (steer_address),
    .cal_address      (cal_address),
    .steer0_read_data (steer0_read_data),
    .steer1_read_data (steer1_read_data),
    .cal0_read_data   (cal0_read_data[23:0]),
    .cal1_read_data   (cal1_read_data[23:0]),
    .wgt_valid        (wgt_valid),
    .wgt_beam         (wgt_beam),
    .wgt_elem         (wgt_elem),
    .wgt_data         (wgt_data)
  );

  // ----------------------------------------------------------------------------
  // Table ports
  // ----------------------------------------------------------------------------
  // An engine read owns both tables of its beam for the cycle, so a pending
  // table write goes out in the first cycle its beam is not being read.
  logic       write_go;
  logic [1:0] read_select;
  logic [1:0] steer_write;
  logic [1:0] cal_write;

  assign write_go    = table_write_pending && !table_write_done
                    && !(read_valid && (read_beam == table_write_beam));
  assign read_select = read_valid ? (read_beam ? 2'b10 : 2'b01) : 2'b00;
  assign steer_write = (write_go && !table_write_table) ? (table_write_beam ? 2'b10 : 2'b01) : 2'b00;
  assign cal_write   = (write_go && table_write_table) ? (table_write_beam ? 2'b10 : 2'b01) : 2'b00;

  logic [1:0]      steer_cs;
  logic [1:0]      steer_we;
  logic [1:0][8:0] steer_port_address;
  logic [1:0]      cal_cs;
  logic [1:0]      cal_we;
  logic [1:0][7:0] cal_port_address;

  // The table ports take the table reset, as the pending write does, so a
  // core reset never clears a write between its registering here and the
  // macro's edge. While the core is in reset the engine reads nothing, and a
  // pending write goes out whenever the core clock runs.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      steer_cs           <= '0;
      steer_we           <= '0;
      steer_port_address <= '0;
      cal_cs             <= '0;
      cal_we             <= '0;
      cal_port_address   <= '0;
      sram_write_data    <= '0;
      table_write_done   <= 1'b0;
    end else begin
      steer_cs         <= read_select | steer_write;
      steer_we         <= steer_write;
      cal_cs           <= read_select | cal_write;
      cal_we           <= cal_write;
      table_write_done <= write_go;

      for (int b = 0; b < 2; b++) begin
        if (read_select[b]) begin
          steer_port_address[b] <= steer_address;
          cal_port_address[b]   <= cal_address;
        end else begin
          if (steer_write[b]) begin
            steer_port_address[b] <= table_write_word;
          end
          if (cal_write[b]) begin
            cal_port_address[b] <= table_write_word[7:0];
          end
        end
      end

      if (write_go) begin
        sram_write_data <= table_write_data;
      end
    end
  end

  assign steer0_cs      = steer_cs[0];
  assign steer0_we      = steer_we[0];
  assign steer0_address = steer_port_address[0];
  assign steer1_cs      = steer_cs[1];
  assign steer1_we      = steer_we[1];
  assign steer1_address = steer_port_address[1];
  assign cal0_cs        = cal_cs[0];
  assign cal0_we        = cal_we[0];
  assign cal0_address   = cal_port_address[0];
  assign cal1_cs        = cal_cs[1];
  assign cal1_we        = cal_we[1];
  assign cal1_address   = cal_port_address[1];

endmodule
