// ============================================================================
// bf_top_core_regs.sv
// Core-side settings, table command and status flags
// ============================================================================

module bf_top_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,

  input  logic        setting_valid,
  input  logic [2:0]  setting_index,
  input  logic [31:0] setting_data,
  input  logic        setting_all_seen,

  input  logic        command_valid,
  input  logic        command_index,
  input  logic [42:0] command_data,
  output logic        command_ready,

  input  logic        slot_apply,
  output logic [23:0] next_signs,
  output logic [31:0] gain0,
  output logic [31:0] gain1,
  output logic [7:0]  loop_control,
  output logic [31:0] force0,
  output logic [31:0] force1,
  output logic [3:0]  cal_channel,

  output logic        table_write_pending,
  output logic        table_write_table,
  output logic        table_write_beam,
  output logic [8:0]  table_write_word,
  output logic [31:0] table_write_data,
  input  logic        table_write_done,

  input  logic        overflow_event,
  input  logic        long_slot_event,
  input  logic [1:0]  zero_power_event,
  input  logic        tag_error_event,
  input  logic [15:0] gradient0_az,
  input  logic [15:0] gradient0_el,
  input  logic [15:0] gradient1_az,
  input  logic [15:0] gradient1_el,
  output logic [68:0] status_value
);

  // ----------------------------------------------------------------------------
  // Group numbers
  // ----------------------------------------------------------------------------
  localparam logic [2:0] GROUP_SIGNS       = 3'd0;
  localparam logic [2:0] GROUP_GAIN0       = 3'd1;
  localparam logic [2:0] GROUP_GAIN1       = 3'd2;
  localparam logic [2:0] GROUP_LOOP_CTRL   = 3'd3;
  localparam logic [2:0] GROUP_FORCE0      = 3'd4;
  localparam logic [2:0] GROUP_FORCE1      = 3'd5;
  localparam logic [2:0] GROUP_CAL_CHANNEL = 3'd6;

  localparam logic        COMMAND_TABLE = 1'b0;
  localparam logic        COMMAND_CLEAR = 1'b1;
  localparam logic [23:0] SIGNS_RESET   = 24'hCA0CA0;

  // ----------------------------------------------------------------------------
  // Staged settings
  // ----------------------------------------------------------------------------
  logic [6:0] stage_enable;
  logic [3:0] stage_clock;

  // Group strobes
  always_comb begin
    for (int g = 0; g < 7; g++) begin
      stage_enable[g] = setting_valid && (setting_index == 3'(g));
    end
  end

  bf_clock_gate u_gate_gain0 (
    .clk     (clk),
    .enable  (stage_enable[GROUP_GAIN0]),
    .scan_en (scan_en),
    .gclk    (stage_clock[0])
  );

  bf_clock_gate u_gate_gain1 (
    .clk     (clk),
    .enable  (stage_enable[GROUP_GAIN1]),
    .scan_en (scan_en),
    .gclk    (stage_clock[1])
  );

  bf_clock_gate u_gate_force0 (
    .clk     (clk),
    .enable  (stage_enable[GROUP_FORCE0]),
    .scan_en (scan_en),
    .gclk    (stage_clock[2])
  );

  bf_clock_gate u_gate_force1 (
    .clk     (clk),
    .enable  (stage_enable[GROUP_FORCE1]),
    .scan_en (scan_en),
    .gclk    (stage_clock[3])
  );

  logic [23:0] staged_signs;
  logic [31:0] staged_gain0;
  logic [31:0] staged_gain1;
  logic [7:0]  staged_loop_control;
  logic [31:0] staged_force0;
  logic [31:0] staged_force1;
  logic [3:0]  staged_cal_channel;

  always_ff @(posedge stage_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      staged_gain0 <= 32'h0000_0000;
    end else begin
      staged_gain0 <= setting_data;
    end
  end

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      staged_gain1 <= 32'h0000_0000;
    end else begin
      staged_gain1 <= setting_data;
    end
  end

  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      staged_force0 <= 32'h0000_0000;
    end else begin
      staged_force0 <= setting_data;
    end
  end

  always_ff @(posedge stage_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      staged_force1 <= 32'h0000_0000;
    end else begin
      staged_force1 <= setting_data;
    end
  end

  // The signs stay on the free-running clock because their reset value is
  // not zero (see the ring-side registers).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_signs        <= SIGNS_RESET;
      staged_loop_control <= 8'h00;
      staged_cal_channel  <= 4'h0;
    end else begin
      if (stage_enable[GROUP_SIGNS]) begin
        staged_signs <= setting_data[23:0];
      end
      if (stage_enable[GROUP_LOOP_CTRL]) begin
        staged_loop_control <= setting_data[7:0];
      end
      if (stage_enable[GROUP_CAL_CHANNEL]) begin
        staged_cal_channel <= setting_data[3:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Applied settings
  // ----------------------------------------------------------------------------
  logic apply;
  logic apply_clock;

  // Nothing is applied until every group has arrived since the core reset,
  // so the datapath never runs on a mix of defaults and programmed values.
  assign apply = slot_apply && setting_all_seen;

  bf_clock_gate u_gate_apply (
    .clk     (clk),
    .enable  (apply),
    .scan_en (scan_en),
    .gclk    (apply_clock)
  );

  // Signs, given out as they stand from the next cycle on
  logic [23:0] signs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signs <= SIGNS_RESET;
    end else if (apply) begin
      signs <= staged_signs;
    end
  end

  assign next_signs = apply ? staged_signs : signs;

  // Gains, loop controls and channel
  always_ff @(posedge apply_clock or negedge rst_n) begin
    if (!rst_n) begin
      gain0        <= 32'h0000_0000;
      gain1        <= 32'h0000_0000;
      loop_control <= 8'h00;
      force0       <= 32'h0000_0000;
      force1       <= 32'h0000_0000;
      cal_channel  <= 4'h0;
    end else begin
      gain0        <= staged_gain0;
      gain1        <= staged_gain1;
      loop_control <= staged_loop_control;
      force0       <= staged_force0;
      force1       <= staged_force1;
      cal_channel  <= staged_cal_channel;
    end
  end

  // ----------------------------------------------------------------------------
  // Table write command
  // ----------------------------------------------------------------------------
  logic table_command;

  assign table_command = command_valid && (command_index == COMMAND_TABLE);

  // The pending write takes the table reset, not the core reset: a write
  // taken from the command link is performed even if a core reset or a loss
  // of lock comes before it is, after the release if the core clock stops.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_write_pending <= 1'b0;
    end else if (table_command) begin
      table_write_pending <= 1'b1;
    end else if (table_write_done) begin
      table_write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_write_table <= 1'b0;
      table_write_beam  <= 1'b0;
      table_write_word  <= 9'd0;
      table_write_data  <= 32'h0000_0000;
    end else if (table_command) begin
      table_write_table <= command_data[42];
      table_write_beam  <= command_data[41];
      table_write_word  <= command_data[40:32];
      table_write_data  <= command_data[31:0];
    end
  end

  // Pending rises two cycles after the link's capture, well before the
  // four-phase handshake can offer the next command.
  assign command_ready = !table_write_pending;

  // ----------------------------------------------------------------------------
  // Sticky status
  // ----------------------------------------------------------------------------
  logic [4:0] sticky_event;
  logic [4:0] sticky_clear;
  logic [4:0] sticky;

  assign sticky_event = {tag_error_event, zero_power_event, long_slot_event, overflow_event};
  assign sticky_clear = (command_valid && (command_index == COMMAND_CLEAR)) ? command_data[4:0] : 5'b00000;

  // An event in the cycle of a clear is kept, so no new error is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'b00000;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_event;
    end
  end

  assign status_value = {sticky, gradient1_az, gradient1_el, gradient0_az, gradient0_el};

endmodule
