// ============================================================================
// bf_tb_pkg.sv
// Register map, timing and check counts of the testbench
// ============================================================================

package bf_tb_pkg;

  // ----------------------------------------------------------------------------
  // Ring nodes and registers
  // ----------------------------------------------------------------------------
  localparam int unsigned NODE_TOP          = 4;

  localparam int unsigned REG_ID            = 8'h00;
  localparam int unsigned REG_SIGNS         = 8'h01;
  localparam int unsigned REG_GAIN0         = 8'h02;
  localparam int unsigned REG_GAIN1         = 8'h03;
  localparam int unsigned REG_LOOP_CTRL     = 8'h04;
  localparam int unsigned REG_FORCE0        = 8'h05;
  localparam int unsigned REG_FORCE1        = 8'h06;
  localparam int unsigned REG_CAL_CHANNEL   = 8'h07;
  localparam int unsigned REG_TABLE_ADDR    = 8'h08;
  localparam int unsigned REG_TABLE_DATA    = 8'h09;
  localparam int unsigned REG_PLL_CFG       = 8'h0A;
  localparam int unsigned REG_STATUS        = 8'h0B;
  localparam int unsigned REG_STATUS_CLEAR  = 8'h0C;
  localparam int unsigned REG_GRADIENT0     = 8'h0D;
  localparam int unsigned REG_GRADIENT1     = 8'h0E;

  localparam int unsigned REG_MUTE          = 8'h01;

  localparam logic [31:0] TOP_ID            = 32'h4246_0001;
  localparam logic [31:0] QUAD_ID_BASE      = 32'h5144_0000;
  localparam logic [31:0] SIGNS_DEFAULT     = 32'h00CA_0CA0;

  // ----------------------------------------------------------------------------
  // Frame returns
  // ----------------------------------------------------------------------------
  typedef enum int {
    RETURN_ACK,
    RETURN_NO_ACK,
    RETURN_SHORT,
    RETURN_LOST
  } return_kind_t;

  // ----------------------------------------------------------------------------
  // Status bits
  // ----------------------------------------------------------------------------
  localparam int unsigned STATUS_PLL_LOCK   = 0;
  localparam int unsigned STATUS_SETTINGS   = 1;
  localparam int unsigned STATUS_TABLE_BUSY = 2;
  localparam int unsigned STATUS_OVERRUN    = 3;
  localparam int unsigned STATUS_OVERFLOW   = 4;
  localparam int unsigned STATUS_LONG_SLOT  = 5;
  localparam int unsigned STATUS_ZERO0      = 6;
  localparam int unsigned STATUS_ZERO1      = 7;
  localparam int unsigned STATUS_TAG_ERROR  = 8;

  localparam logic [31:0] STICKY_CORE       = (32'h1 << STATUS_OVERFLOW)
                                            | (32'h1 << STATUS_LONG_SLOT)
                                            | (32'h1 << STATUS_ZERO0)
                                            | (32'h1 << STATUS_ZERO1)
                                            | (32'h1 << STATUS_TAG_ERROR);
  localparam logic [31:0] STICKY_ALL        = STICKY_CORE | (32'h1 << STATUS_OVERRUN);

  // ----------------------------------------------------------------------------
  // Setting registers in replay order
  // ----------------------------------------------------------------------------
  localparam int unsigned SETTING_COUNT     = 7;

  function automatic int unsigned setting_address(input int unsigned group);
    return REG_SIGNS + group;
  endfunction

  // ----------------------------------------------------------------------------
  // Timing
  // ----------------------------------------------------------------------------
  // The bench's core clock is generated from ref_clk and is nominally aligned
  // with the PLL model's output. Inputs change this long after its rising edge
  // and outputs are sampled this long before the next one, so the two clocks
  // never race on the same time step.
  localparam realtime DRIVE_DELAY        = 1.0ns;
  localparam realtime SAMPLE_LEAD        = 1.0ns;

  localparam realtime RING_PERIOD        = 40.0ns;
  localparam realtime RING_RESET_MIN     = 160.0ns;
  localparam realtime CORE_RESET_MIN     = 204.4ns;

  // Cycles from the channel-buffer write of beam 1's strobe word to the first
  // word of the completed slot on sum_data, and from the closing strobe to it
  localparam int      DRAIN_CYCLES       = 3;
  localparam int      FIRST_WORD_CYCLES  = (bf_pkg::NUM_CMUL == 4) ? 12 : 14;

  localparam int      SLOT_SETS          = 256;
  localparam int      SLOT_WORDS         = 512;
  localparam int      SET_SPACING        = 8 / bf_pkg::NUM_CMUL;

  // ----------------------------------------------------------------------------
  // Check counts
  // ----------------------------------------------------------------------------
  localparam int unsigned REPORT_LIMIT = 40;

  int unsigned            checks_passed = 0;
  int unsigned            checks_failed = 0;

  function automatic string now_us();
    return $sformatf("%0.3f us", $realtime / 1.0us);
  endfunction

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (checks_failed <= REPORT_LIMIT)
        $display("[%s] MISMATCH %s", now_us(), what);
    end
  endfunction

  function automatic void check_equal(input logic [63:0] got, input logic [63:0] expected,
                                      input string what);
    check(got === expected, $sformatf("%s: expected %0h, got %0h", what, expected, got));
  endfunction

  function automatic void note(input string what);
    $display("[%s] %s", now_us(), what);
  endfunction

endpackage
