// ============================================================================
// bf_ring_node.sv
// One node of the register ring
// ============================================================================

module bf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [7:0]  reg_address,
  input  logic [31:0] reg_read_data,
  output logic        reg_write,
  output logic [31:0] reg_write_data
);

  // ----------------------------------------------------------------------------
  // Frame position
  // ----------------------------------------------------------------------------
  localparam logic [2:0] LAST_POSITION = 3'd6;

  logic [2:0] position;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 3'd0;
    end else if (!ring_in_frame) begin
      position <= 3'd0;
    end else if (position != LAST_POSITION) begin
      position <= position + 3'd1;
    end
  end

  logic command_byte;
  logic address_byte;
  logic data_byte;
  logic first_data_byte;
  logic last_data_byte;

  assign command_byte    = ring_in_frame && (position == 3'd0);
  assign address_byte    = ring_in_frame && (position == 3'd1);
  assign data_byte       = ring_in_frame && (position >= 3'd2) && (position <= 3'd5);
  assign first_data_byte = ring_in_frame && (position == 3'd2);
  assign last_data_byte  = ring_in_frame && (position == 3'd5);

  // ----------------------------------------------------------------------------
  // Command and address
  // ----------------------------------------------------------------------------
  logic node_match;
  logic selected;
  logic write_access;

  assign node_match = (ring_in_data[2:0] == node_id);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      selected     <= 1'b0;
      write_access <= 1'b0;
    end else if (command_byte) begin
      selected     <= node_match;
      write_access <= ring_in_data[7];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_address <= 8'h00;
    end else if (address_byte && selected) begin
      reg_address <= ring_in_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Data word
  // ----------------------------------------------------------------------------
  logic        read_start;
  logic [31:0] data_word;

  assign read_start = first_data_byte && selected && !write_access;

  // A write shifts B2 to B5 in. A read loads the register at B2 and shifts
  // its lower bytes out over B3 to B5.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_word <= 32'h0000_0000;
    end else if (read_start) begin
      data_word <= {reg_read_data[23:0], ring_in_data};
    end else if (data_byte && selected) begin
      data_word <= {data_word[23:0], ring_in_data};
    end
  end

  assign reg_write_data = data_word;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= last_data_byte && selected && write_access;
    end
  end

  // ----------------------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------------------
  logic [7:0] out_data;

  always_comb begin
    out_data = ring_in_data;
    if (command_byte && node_match) begin
      out_data[6] = 1'b1;
    end
    if (read_start) begin
      out_data = reg_read_data[31:24];
    end else if (data_byte && selected && !write_access) begin
      out_data = data_word[31:24];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_data;
      ring_out_frame <= ring_in_frame;
    end
  end

endmodule
