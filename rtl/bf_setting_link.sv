// ============================================================================
// bf_setting_link.sv
// Ring to core setting transfer with replay
// ============================================================================

module bf_setting_link #(
  parameter  int GROUPS      = 1,
  parameter  int WIDTH       = 32,
  parameter  bit REPLAY      = 1'b1,
  localparam int INDEX_WIDTH = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [GROUPS-1:0]       ring_write,
  input  logic [GROUPS*WIDTH-1:0] ring_value,
  output logic [GROUPS-1:0]       ring_dirty,
  output logic                    ring_busy,
  output logic                    ring_all_seen,

  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_ready,
  output logic                    core_valid,
  output logic [INDEX_WIDTH-1:0]  core_index,
  output logic [WIDTH-1:0]        core_data,
  output logic                    all_seen
);

  // ----------------------------------------------------------------------------
  // Crossing signals
  // ----------------------------------------------------------------------------
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic replay_request_sync;

  bf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  bf_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ----------------------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------------------
  localparam logic [GROUPS-1:0] DIRTY_RESET = REPLAY ? {GROUPS{1'b1}} : {GROUPS{1'b0}};

  logic                   load;
  logic [INDEX_WIDTH-1:0] next_index;
  logic [GROUPS-1:0]      next_mask;

  // Lowest dirty group
  always_comb begin
    next_index = '0;
    next_mask  = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (ring_dirty[g]) begin
        next_index = INDEX_WIDTH'(g);
        next_mask  = GROUPS'(1) << g;
      end
    end
  end

  assign load = !request && !acknowledge_sync && (|ring_dirty);

  // A write in the cycle that loads its own group keeps the bit set, so the
  // new value follows in a later transfer.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_dirty <= DIRTY_RESET;
    end else if (replay_request_sync) begin
      ring_dirty <= {GROUPS{1'b1}};
    end else begin
      ring_dirty <= (ring_dirty & ~(load ? next_mask : '0)) | ring_write;
    end
  end

  // Four-phase request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !acknowledge_sync;
    end else begin
      request <= load;
    end
  end

  assign ring_busy = request || acknowledge_sync;

  // Payload, held without reset while the request is up
  logic [INDEX_WIDTH-1:0] payload_index;
  logic [WIDTH-1:0]       payload_data;

  always_ff @(posedge ring_clk) begin
    if (load) begin
      payload_index <= next_index;
      payload_data  <= ring_value[next_index*WIDTH +: WIDTH];
    end
  end

  // ----------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------
  logic capture;

  assign capture = request_sync && !acknowledge && core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_valid <= 1'b0;
    end else begin
      core_valid <= capture;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_index <= '0;
      core_data  <= '0;
    end else if (capture) begin
      core_index <= payload_index;
      core_data  <= payload_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Replay after a core reset
  // ----------------------------------------------------------------------------
  if (REPLAY) begin : g_replay
    logic              replay_request;
    logic              replay_done;
    logic              replay_acknowledge;
    logic              replay_acknowledge_sync;
    logic [GROUPS-1:0] seen;
    logic              seen_all;

    bf_sync u_replay_request_sync (
      .clk (ring_clk),
      .d   (replay_request),
      .q   (replay_request_sync)
    );

    bf_sync u_replay_acknowledge_sync (
      .clk (clk),
      .d   (replay_acknowledge),
      .q   (replay_acknowledge_sync)
    );

    // Core request, raised once the previous acknowledge has fallen
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        replay_request <= 1'b0;
        replay_done    <= 1'b0;
      end else if (!replay_done) begin
        if (!replay_request && !replay_acknowledge_sync) begin
          replay_request <= 1'b1;
        end else if (replay_request && replay_acknowledge_sync) begin
          replay_request <= 1'b0;
          replay_done    <= 1'b1;
        end
      end
    end

    // Ring acknowledge
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        replay_acknowledge <= 1'b0;
      end else begin
        replay_acknowledge <= replay_request_sync;
      end
    end

    // Groups received since the core reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seen     <= '0;
        seen_all <= 1'b0;
      end else begin
        if (core_valid) begin
          seen <= seen | (GROUPS'(1) << core_index);
        end
        seen_all <= &seen;
      end
    end

    assign all_seen = seen_all;

    bf_sync u_all_seen_sync (
      .clk (ring_clk),
      .d   (seen_all),
      .q   (ring_all_seen)
    );
  end else begin : g_command
    assign replay_request_sync = 1'b0;
    assign all_seen            = 1'b0;
    assign ring_all_seen       = 1'b0;
  end

endmodule
