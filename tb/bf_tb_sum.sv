// ============================================================================
// bf_tb_sum.sv
// Sum output port monitor and checker
// ============================================================================

module bf_tb_sum
  import bf_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        sample_clk,
  input  longint      cycle,
  input  logic        rst_n,
  input  logic [31:0] sum_data,
  input  logic        sum_beam,
  input  logic        sum_valid,
  output logic        sum_ready
);

  localparam int MAX_WORDS = 16384;

  // Bit 35 is 0 in every case line, so a 1 there marks the end of the file
  logic [35:0]  expected [MAX_WORDS];
  int           expected_count;

  int           position;
  bit           checking;
  int           word_limit;
  int           mismatches;
  longint       word_cycles [MAX_WORDS];
  longint       transfers;

  bit           stall_active;
  int           stall_left;

  logic [31:0]  held_data;
  logic         held_beam;
  bit           held_pending;
  logic [32:0]  early_sample;
  bit           early_reset;

  initial begin
    sum_ready        = 1'b1;
    expected_count   = 0;
    position         = 0;
    checking         = 1'b0;
    word_limit       = 0;
    mismatches       = 0;
    transfers        = 0;
    stall_active     = 1'b0;
    stall_left       = 0;
    held_pending     = 1'b0;
    early_reset      = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Expected words
  // ----------------------------------------------------------------------------
  task automatic load(input string case_name);
    foreach (expected[index])
      expected[index] = {1'b1, 35'h0};
    $readmemh({"tests/cases/", case_name, "/sum.hex"}, expected);
    expected_count = 0;
    while (expected_count < MAX_WORDS && !expected[expected_count][35])
      expected_count++;
  endtask

  // Compare from the first expected word again, as after a core reset
  task automatic start(input int limit);
    position   = 0;
    word_limit = limit;
    checking   = 1'b1;
    mismatches = 0;
  endtask

  task automatic ignore();
    checking = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Ready driving
  // ----------------------------------------------------------------------------
  task automatic stall(input int cycles);
    stall_left   = cycles;
    stall_active = 1'b1;
    while (stall_active)
      @(posedge core_clk);
  endtask

  task automatic end_stall();
    stall_left = 0;
  endtask

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    if (stall_active && stall_left > 0) begin
      sum_ready  = 1'b0;
      stall_left = stall_left - 1;
    end else begin
      sum_ready    = 1'b1;
      stall_active = 1'b0;
    end
    early_sample = {sum_valid, sum_data};
    early_reset  = !rst_n;
  end

  // ----------------------------------------------------------------------------
  // Word checking
  // ----------------------------------------------------------------------------
  function automatic void take_word(input logic [31:0] data, input logic beam);
    logic [35:0] want;
    bit          word_ok;

    transfers++;
    if (!checking)
      return;

    if (position >= word_limit) begin
      check(1'b0, $sformatf("sum word %0d beyond the %0d expected: beam %0d data %08h",
                            position, word_limit, beam, data));
      position++;
      return;
    end

    want                  = expected[position];
    word_cycles[position] = cycle;
    word_ok               = beam == want[32] && data == want[31:0];

    if (!word_ok)
      mismatches++;
    check(word_ok, $sformatf("sum word %0d: expected beam %0d data %08h, got beam %0d data %08h",
                             position, want[32], want[31:0], beam, data));
    position++;
  endfunction

  always @(posedge sample_clk) begin
    // Outputs change only at the core clock edge, so the early and late
    // samples of one cycle agree unless the two clocks have drifted apart.
    if (rst_n && !early_reset && early_sample != {sum_valid, sum_data})
      check(1'b0, "sum outputs stable between the bench drive and sample points");

    if (!rst_n && sum_valid)
      check(1'b0, "sum_valid low while rst_n is asserted");

    if (held_pending && rst_n)
      check(sum_valid && sum_data == held_data && sum_beam == held_beam,
            "sum word held while sum_ready is low");

    held_pending = 1'b0;
    if (sum_valid && rst_n) begin
      if (sum_ready) begin
        take_word(sum_data, sum_beam);
      end else begin
        held_pending = 1'b1;
        held_data    = sum_data;
        held_beam    = sum_beam;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------------
  task automatic wait_words(input int count, input int timeout_cycles, output bit reached);
    int waited;
    waited = 0;
    while (position < count && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    reached = position >= count;
  endtask

  task automatic wait_quiet(input int quiet_cycles);
    longint last;
    int     quiet;
    last  = transfers;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      quiet = (transfers == last) ? quiet + 1 : 0;
      last  = transfers;
    end
  endtask

endmodule
