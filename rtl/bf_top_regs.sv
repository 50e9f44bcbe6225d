// ============================================================================
// bf_top_regs.sv
// Top ring node, registers and clock-crossing links
// ============================================================================

module bf_top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        both_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [7:0]  pll_cfg,
  input  logic        pll_lock,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  output logic        setting_valid,
  output logic [2:0]  setting_index,
  output logic [31:0] setting_data,
  output logic        setting_all_seen,
  input  logic        command_ready,
  output logic        command_valid,
  output logic        command_index,
  output logic [42:0] command_data,
  input  logic        table_write_pending,
  input  logic [68:0] status_value
);

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_SIGNS        = 8'h01;
  localparam logic [7:0] ADDR_GAIN0        = 8'h02;
  localparam logic [7:0] ADDR_GAIN1        = 8'h03;
  localparam logic [7:0] ADDR_LOOP_CTRL    = 8'h04;
  localparam logic [7:0] ADDR_FORCE0       = 8'h05;
  localparam logic [7:0] ADDR_FORCE1       = 8'h06;
  localparam logic [7:0] ADDR_CAL_CHANNEL  = 8'h07;
  localparam logic [7:0] ADDR_TABLE_ADDR   = 8'h08;
  localparam logic [7:0] ADDR_TABLE_DATA   = 8'h09;
  localparam logic [7:0] ADDR_PLL_CFG      = 8'h0A;
  localparam logic [7:0] ADDR_STATUS       = 8'h0B;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h0C;
  localparam logic [7:0] ADDR_GRADIENT0    = 8'h0D;
  localparam logic [7:0] ADDR_GRADIENT1    = 8'h0E;

  localparam logic [2:0]  NODE_ID     = 3'd4;
  localparam logic [31:0] ID_VALUE    = 32'h4246_0001;
  localparam logic [23:0] SIGNS_RESET = 24'hCA0CA0;

  // ----------------------------------------------------------------------------
  // Ring node
  // ----------------------------------------------------------------------------
  logic [7:0]  reg_address;
  logic [31:0] reg_read_data;
  logic        reg_write;
  logic [31:0] reg_write_data;

  bf_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (NODE_ID),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_address    (reg_address),
    .reg_read_data  (reg_read_data),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data)
  );

  // Write strobes
  logic write_signs;
  logic write_gain0;
  logic write_gain1;
  logic write_loop_control;
  logic write_force0;
  logic write_force1;
  logic write_cal_channel;
  logic write_table_address;
  logic write_table_data;
  logic write_pll_cfg;
  logic write_status_clear;

  assign write_signs         = reg_write && (reg_address == ADDR_SIGNS);
  assign write_gain0         = reg_write && (reg_address == ADDR_GAIN0);
  assign write_gain1         = reg_write && (reg_address == ADDR_GAIN1);
  assign write_loop_control  = reg_write && (reg_address == ADDR_LOOP_CTRL);
  assign write_force0        = reg_write && (reg_address == ADDR_FORCE0);
  assign write_force1        = reg_write && (reg_address == ADDR_FORCE1);
  assign write_cal_channel   = reg_write && (reg_address == ADDR_CAL_CHANNEL);
  assign write_table_address = reg_write && (reg_address == ADDR_TABLE_ADDR);
  assign write_table_data    = reg_write && (reg_address == ADDR_TABLE_DATA);
  assign write_pll_cfg       = reg_write && (reg_address == ADDR_PLL_CFG);
  assign write_status_clear  = reg_write && (reg_address == ADDR_STATUS_CLEAR);

  // ----------------------------------------------------------------------------
  // Setting registers
  // ----------------------------------------------------------------------------
  logic [3:0] setting_clock;

  bf_clock_gate u_gate_gain0 (
    .clk     (ring_clk),
    .enable  (write_gain0),
    .scan_en (scan_en),
    .gclk    (setting_clock[0])
  );

  bf_clock_gate u_gate_gain1 (
    .clk     (ring_clk),
    .enable  (write_gain1),
    .scan_en (scan_en),
    .gclk    (setting_clock[1])
  );

  bf_clock_gate u_gate_force0 (
    .clk     (ring_clk),
    .enable  (write_force0),
    .scan_en (scan_en),
    .gclk    (setting_clock[2])
  );

  bf_clock_gate u_gate_force1 (
    .clk     (ring_clk),
    .enable  (write_force1),
    .scan_en (scan_en),
    .gclk    (setting_clock[3])
  );

  logic [23:0] signs;
  logic [31:0] gain0;
  logic [31:0] gain1;
  logic [7:0]  loop_control;
  logic [31:0] force0;
  logic [31:0] force1;
  logic [3:0]  cal_channel;

  // Settings and PLL_CFG clear only on the both reset, so a ring reset alone
  // neither retunes the PLL nor changes what the core will apply.
  always_ff @(posedge setting_clock[0] or negedge both_rst_n) begin
    if (!both_rst_n) begin
      gain0 <= 32'h0000_0000;
    end else begin
      gain0 <= reg_write_data;
    end
  end

  always_ff @(posedge setting_clock[1] or negedge both_rst_n) begin
    if (!both_rst_n) begin
      gain1 <= 32'h0000_0000;
    end else begin
      gain1 <= reg_write_data;
    end
  end

  always_ff @(posedge setting_clock[2] or negedge both_rst_n) begin
    if (!both_rst_n) begin
      force0 <= 32'h0000_0000;
    end else begin
      force0 <= reg_write_data;
    end
  end

  always_ff @(posedge setting_clock[3] or negedge both_rst_n) begin
    if (!both_rst_n) begin
      force1 <= 32'h0000_0000;
    end else begin
      force1 <= reg_write_data;
    end
  end

  // SIGNS stays on the free-running clock because its reset value is not
  // zero. A simulation that starts with the reset already low gives a gated
  // register no reset event, which only a zero reset value survives.
  always_ff @(posedge ring_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      signs        <= SIGNS_RESET;
      loop_control <= 8'h00;
      cal_channel  <= 4'h0;
      pll_cfg      <= 8'h00;
    end else begin
      if (write_signs) begin
        signs <= reg_write_data[23:0];
      end
      if (write_loop_control) begin
        loop_control <= reg_write_data[7:0];
      end
      if (write_cal_channel) begin
        cal_channel <= reg_write_data[3:0];
      end
      if (write_pll_cfg) begin
        pll_cfg <= reg_write_data[7:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Setting link
  // ----------------------------------------------------------------------------
  logic [6:0]   setting_write;
  logic [223:0] setting_value;

  assign setting_write = {write_cal_channel, write_force1, write_force0, write_loop_control,
                          write_gain1, write_gain0, write_signs};
  assign setting_value = {28'h0, cal_channel, force1, force0, 24'h0, loop_control,
                          gain1, gain0, 8'h00, signs};

  logic       settings_valid;
  logic [6:0] unused_setting_dirty;
  logic       unused_setting_busy;

  bf_setting_link #(
    .GROUPS (7),
    .WIDTH  (32),
    .REPLAY (1'b1)
  ) u_setting_link (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_write    (setting_write),
    .ring_value    (setting_value),
    .ring_dirty    (unused_setting_dirty),
    .ring_busy     (unused_setting_busy),
    .ring_all_seen (settings_valid),
    .clk           (clk),
    .rst_n         (rst_n),
    .core_ready    (1'b1),
    .core_valid    (setting_valid),
    .core_index    (setting_index),
    .core_data     (setting_data),
    .all_seen      (setting_all_seen)
  );

  // ----------------------------------------------------------------------------
  // Table load
  // ----------------------------------------------------------------------------
  logic [1:0]  command_dirty;
  logic        command_busy;
  logic        table_load;
  logic        table_in_flight;
  logic        table_pending_sync;
  logic        table_busy;
  logic        table_overrun;
  logic [10:0] table_address;
  logic [10:0] command_address;
  logic [31:0] table_data;
  logic        table_accept;

  bf_sync u_table_pending_sync (
    .clk (ring_clk),
    .d   (table_write_pending),
    .q   (table_pending_sync)
  );

  // The link loads the lowest dirty group whenever it is idle. Group 0 is
  // followed here from that load until the handshake has fully returned,
  // because the link itself does not say which group is in flight.
  assign table_load = !command_busy && command_dirty[0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_in_flight <= 1'b0;
    end else if (table_load) begin
      table_in_flight <= 1'b1;
    end else if (!command_busy) begin
      table_in_flight <= 1'b0;
    end
  end

  assign table_busy   = command_dirty[0] || table_in_flight || table_pending_sync;
  assign table_accept = write_table_data && !table_busy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_address <= 11'd0;
    end else if (write_table_address) begin
      table_address <= reg_write_data[10:0];
    end else if (table_accept) begin
      table_address[8:0] <= table_address[8:0] + 9'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_data      <= 32'h0000_0000;
      command_address <= 11'd0;
    end else if (table_accept) begin
      table_data      <= reg_write_data;
      command_address <= table_address;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_overrun <= 1'b0;
    end else if (write_table_data && table_busy) begin
      table_overrun <= 1'b1;
    end else if (write_status_clear && reg_write_data[3]) begin
      table_overrun <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Status clear
  // ----------------------------------------------------------------------------
  logic       clear_load;
  logic [4:0] clear_mask;
  logic       clear_request;

  // Clears collect until the link takes them, so two clears close together
  // both reach the core.
  assign clear_load    = !command_busy && !command_dirty[0] && command_dirty[1];
  assign clear_request = write_status_clear && (|reg_write_data[8:4]);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_mask <= 5'b00000;
    end else begin
      clear_mask <= (clear_load ? 5'b00000 : clear_mask) | (clear_request ? reg_write_data[8:4] : 5'b00000);
    end
  end

  // ----------------------------------------------------------------------------
  // Command link
  // ----------------------------------------------------------------------------
  logic [1:0]  command_write;
  logic [85:0] command_value;

  assign command_write = {clear_request, table_accept};
  assign command_value = {38'h0, clear_mask, command_address, table_data};

  logic unused_command_all_seen;
  logic unused_command_core_all_seen;

  // The core side of the command link takes the table reset, not the core
  // reset, so a command whose request the core has acknowledged is always
  // delivered: a core reset alone never drops it after the ring side has
  // seen the acknowledge.

  bf_setting_link #(
    .GROUPS (2),
    .WIDTH  (43),
    .REPLAY (1'b0)
  ) u_command_link (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_write    (command_write),
    .ring_value    (command_value),
    .ring_dirty    (command_dirty),
    .ring_busy     (command_busy),
    .ring_all_seen (unused_command_all_seen),
    .clk           (clk),
    .rst_n         (table_rst_n),
    .core_ready    (command_ready),
    .core_valid    (command_valid),
    .core_index    (command_index),
    .core_data     (command_data),
    .all_seen      (unused_command_core_all_seen)
  );

  // ----------------------------------------------------------------------------
  // Status snapshot and lock
  // ----------------------------------------------------------------------------
  logic [68:0] status_snapshot;
  logic        pll_lock_sync;

  bf_status_link #(
    .WIDTH (69)
  ) u_status_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_value (status_value),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_value (status_snapshot)
  );

  bf_sync u_pll_lock_sync (
    .clk (ring_clk),
    .d   (pll_lock),
    .q   (pll_lock_sync)
  );

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------
  logic [31:0] status;

  // Status word
  assign status = {23'h0, status_snapshot[68:64], table_overrun, table_busy, settings_valid, pll_lock_sync};

  always_comb begin
    case (reg_address)
      ADDR_ID:          reg_read_data = ID_VALUE;
      ADDR_SIGNS:       reg_read_data = {8'h00, signs};
      ADDR_GAIN0:       reg_read_data = gain0;
      ADDR_GAIN1:       reg_read_data = gain1;
      ADDR_LOOP_CTRL:   reg_read_data = {24'h0, loop_control};
      ADDR_FORCE0:      reg_read_data = force0;
      ADDR_FORCE1:      reg_read_data = force1;
      ADDR_CAL_CHANNEL: reg_read_data = {28'h0, cal_channel};
      ADDR_TABLE_ADDR:  reg_read_data = {21'h0, table_address};
      ADDR_TABLE_DATA:  reg_read_data = table_data;
      ADDR_PLL_CFG:     reg_read_data = {24'h0, pll_cfg};
      ADDR_STATUS:      reg_read_data = status;
      ADDR_GRADIENT0:   reg_read_data = status_snapshot[31:0];
      ADDR_GRADIENT1:   reg_read_data = status_snapshot[63:32];
      default:          reg_read_data = 32'h0000_0000;
    endcase
  end

endmodule
