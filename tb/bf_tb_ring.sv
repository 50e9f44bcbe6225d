// ============================================================================
// bf_tb_ring.sv
// Register ring frame driver and return monitor
// ============================================================================

module bf_tb_ring
  import bf_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  localparam int RETURN_TIMEOUT = 24;
  localparam int RING_LATENCY   = 5;
  localparam int RESET_SETTLE   = 12;
  localparam int MAX_BYTES      = 8;

  int          frames_sent;
  bit          hold_request;
  bit          serving;

  logic [8:0]  driven [RING_LATENCY];
  int          settle;
  bit          reset_held;

  logic [7:0]  collecting [$];
  logic [63:0] returned_value [$];
  int          returned_length [$];

  // Frames wait here and one process sends them in order, so the frame
  // logic is not copied into every caller.
  logic [63:0] request_value [$];
  int          request_length [$];
  int          request_ticket [$];
  int          next_ticket;
  int          served_ticket;
  logic [63:0] answer_value;
  int          answer_length;

  initial begin
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
    frames_sent   = 0;
    hold_request  = 1'b0;
    serving       = 1'b0;
    settle        = RESET_SETTLE;
    reset_held    = 1'b0;
    next_ticket   = 0;
    served_ticket = -1;
    foreach (driven[index])
      driven[index] = 9'h0;
  end

  always @(posedge ring_clk)
    driven[0] = {ring_in_frame, ring_in_data};

  // ----------------------------------------------------------------------------
  // Return monitor
  // ----------------------------------------------------------------------------
  // ring_out changes on the rising edge, so it is read on the falling edge.
  always @(negedge ring_clk) begin
    if (ring_out_frame) begin
      collecting.push_back(ring_out_data);
    end else if (collecting.size() != 0) begin
      returned_value.push_back(pack_bytes(collecting));
      returned_length.push_back(collecting.size());
      collecting.delete();
    end
  end

  function automatic logic [63:0] pack_bytes(input logic [7:0] bytes [$]);
    logic [63:0] value;
    value = '0;
    foreach (bytes[index])
      if (index < MAX_BYTES)
        value[63 - 8 * index -: 8] = bytes[index];
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Latency and idle forwarding
  // ----------------------------------------------------------------------------
  // Five nodes of one register each lie between the pins, so ring_out repeats
  // ring_in five cycles later, idle data included. Frames that meet a ring
  // reset are cut, so the comparison waits a few cycles after one. A reset
  // that falls on the sampling edge is judged from the next one.
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      settle = RESET_SETTLE;
      if (reset_held && (ring_out_frame || ring_out_data != 8'h00))
        check(1'b0, $sformatf("ring_out idle and zero while ring_rst_n is asserted, got %b %02h",
                              ring_out_frame, ring_out_data));
    end else if (settle > 0) begin
      settle--;
    end else begin
      if (ring_out_frame != driven[RING_LATENCY - 1][8])
        check(1'b0, "ring_out_frame follows ring_in_frame by five ring cycles");
      if (!ring_out_frame && ring_out_data != driven[RING_LATENCY - 1][7:0])
        check(1'b0, "idle ring data forwarded unchanged");
    end
    for (int index = RING_LATENCY - 1; index > 0; index--)
      driven[index] = driven[index - 1];
    reset_held = !ring_rst_n;
  end

  // ----------------------------------------------------------------------------
  // Frame server
  // ----------------------------------------------------------------------------
  // Bytes go out on the falling edge, one per ring cycle, with random idle
  // data. The return is the next frame seen at ring_out, or none after the
  // time-out.
  initial begin : server
    logic [63:0] value;
    int          length;
    int          waited;

    forever begin
      while (request_value.size() == 0 || hold_request)
        @(negedge ring_clk);
      serving = 1'b1;
      value   = request_value.pop_front();
      length  = request_length.pop_front();
      returned_value.delete();
      returned_length.delete();

      for (int index = 0; index < length; index++) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data  = value[63 - 8 * index -: 8];
      end
      frames_sent++;
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data  = 8'($urandom);

      waited = 0;
      while (returned_value.size() == 0 && waited < RETURN_TIMEOUT) begin
        @(negedge ring_clk);
        ring_in_data = 8'($urandom);
        waited++;
      end
      if (returned_value.size() != 0) begin
        answer_value  = returned_value.pop_front();
        answer_length = returned_length.pop_front();
      end else begin
        answer_value  = '0;
        answer_length = 0;
      end
      served_ticket = request_ticket.pop_front();
      serving       = 1'b0;
    end
  end

  // Queues a frame of up to eight bytes and waits for its return
  task automatic exchange(input  logic [63:0] value, input int length,
                          output logic [63:0] back, output int back_length);
    int ticket;
    ticket = next_ticket++;
    request_value.push_back(value);
    request_length.push_back(length);
    request_ticket.push_back(ticket);
    while (served_ticket != ticket)
      @(negedge ring_clk);
    back        = answer_value;
    back_length = answer_length;
  endtask

  // No frame is in flight from here until resume, as a ring reset would cut it
  task automatic hold();
    hold_request = 1'b1;
    while (serving)
      @(negedge ring_clk);
  endtask

  task automatic resume();
    hold_request = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------------
  // The caller decides what a lost or unacknowledged frame means, as resets
  // may lose frames on purpose.
  task automatic access(input  bit           write,
                        input  int unsigned  node,
                        input  int unsigned  address,
                        input  logic [31:0]  data,
                        output logic [31:0]  read_data,
                        output return_kind_t kind);
    logic [63:0] sent;
    logic [63:0] back;
    int          back_length;

    sent = {write, 1'b0, 3'b000, 3'(node), 8'(address), data, 16'h0};
    exchange(sent, 6, back, back_length);

    read_data = back[47:16];
    if (back_length == 0)
      kind = RETURN_LOST;
    else if (back_length != 6)
      kind = RETURN_SHORT;
    else if (back[63:48] != (sent[63:48] | 16'h4000) || (write && back[47:16] != data))
      kind = RETURN_NO_ACK;
    else
      kind = RETURN_ACK;
  endtask

  task automatic write(input int unsigned node, input int unsigned address,
                       input logic [31:0] data);
    logic [31:0]  echo;
    return_kind_t kind;
    access(1'b1, node, address, data, echo, kind);
    check(kind == RETURN_ACK,
          $sformatf("ring write node %0d address %02h data %08h returned %s",
                    node, address, data, kind.name()));
  endtask

  task automatic read(input int unsigned node, input int unsigned address,
                      output logic [31:0] data);
    return_kind_t kind;
    access(1'b0, node, address, 32'h0, data, kind);
    check(kind == RETURN_ACK,
          $sformatf("ring read node %0d address %02h returned %s",
                    node, address, kind.name()));
  endtask

  task automatic read_expect(input int unsigned node, input int unsigned address,
                             input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(node, address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: node %0d address %02h expected %08h (mask %08h), got %08h",
                    what, node, address, expected, mask, data));
  endtask

endmodule
