// ============================================================================
// cyclades_bf_tb.sv
// Self-checking top-level testbench of the beamformer
// ============================================================================

module cyclades_bf_tb;

  import bf_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Bench limits
  // ----------------------------------------------------------------------------
  localparam realtime WATCHDOG_TIME        = 3ms;
  localparam realtime LOCK_TIMEOUT         = 20us;
  localparam realtime SETTLE_TIMEOUT       = 60us;
  localparam realtime SETTING_MARGIN       = 2us;
  localparam realtime REFERENCE_GAP        = 1us;
  localparam realtime RELOCK_TIME          = 5us;
  localparam realtime MUTE_WAIT            = 5us;
  localparam realtime RING_RESET_FOLLOW    = 80ns;
  localparam realtime POWER_ON_STEP        = 1ns;
  localparam realtime SNAPSHOT_HOLD        = 1us;
  localparam realtime SNAPSHOT_STEP        = 37ns;
  localparam realtime FORWARD_WINDOW       = 2us;
  localparam realtime FORWARD_SKEW         = 2ns;
  localparam realtime RESET_STAGGER        = 50ns;

  // The ring and reference clocks stand in the same phase every 200 ns
  localparam realtime CLOCK_ALIGNMENT      = 5 * RING_PERIOD;

  localparam int      MAX_LINES            = 64;
  localparam int      LOOP_DONE_CYCLES     = 120;
  localparam int      SNAPSHOT_CYCLES      = 110;
  localparam int      GRADIENT_READ_CYCLES = 130;
  localparam int      DRAIN_TIMEOUT        = 4 * SLOT_WORDS;
  localparam int      LATENCY_LIMIT        = 12;
  localparam int      TRANSFER_OFFSETS     = 10;
  localparam int      RELEASE_DELAYS       = 7;
  localparam int      SETTLED_LINE         = 5;
  localparam int      STEERING_STEP        = 128;
  localparam int      SNAPSHOT_TRIALS      = 8;
  localparam int      ZERO_POWER_SETS      = 40;
  localparam int      FORWARD_MIN_EDGES    = 40;
  localparam int      WEIGHT_SETS          = 2;
  localparam int      TABLE_READ_START     = 154;
  localparam int      TABLE_READ_BEAM      = 16;
  localparam int      CLOCK_STOP_CYCLES    = 8;

  // A TABLE_DATA frame started this many core cycles before t_s + 154 + 16b
  // reaches the core's table path in the first cycles of the engine's reads
  // of beam b, with the ring and reference clocks as the bench aligns them
  localparam int      TABLE_WRITE_LEAD     = 41;

  localparam logic [23:0] STAGGER_SIGNS    = 24'hCA_135F;

  localparam logic [7:0] PLL_TEST_CONFIG   = 8'hA5;

  // Uniform slots, on a calibration channel that no case uses
  localparam logic [15:0] UNIFORM_SAMPLE   = 16'h0800;
  localparam logic [31:0] UNIFORM_CAL_WORD = {8'h00, 12'd32, 12'd0};
  localparam logic [31:0] UNIFORM_SUM_WORD = 32'h0010_0000;
  localparam int          UNIFORM_CHANNEL  = 15;
  localparam logic [31:0] TRACK_GAINS      = 32'h3202_3202;

  typedef enum int {
    RESET_RING,
    RESET_CORE,
    RESET_BOTH
  } reset_kind_t;

  typedef enum int {
    STREAM_PLAIN,
    STREAM_RELEASE,
    STREAM_TABLE_RESET,
    STREAM_TABLE_LOCK
  } stream_kind_t;

  // ----------------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------------
  logic         ref_clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_clk;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
  logic [255:0] elem_data;
  logic         elem_valid;
  logic         elem_slot;
  logic [31:0]  sum_data;
  logic         sum_beam;
  logic         sum_valid;
  logic         sum_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         conv_clk;
  logic         modem_clk;

  logic         ref_run;
  logic         ring_run;
  logic         scan_run;
  logic         core_clk;
  logic         sample_clk;
  longint       cycle;

  // ----------------------------------------------------------------------------
  // Clocks, design and bench agents
  // ----------------------------------------------------------------------------
  bf_tb_clocks clocks (
    .ref_run    (ref_run),
    .ring_run   (ring_run),
    .scan_run   (scan_run),
    .ref_clk    (ref_clk),
    .ring_clk   (ring_clk),
    .scan_clk   (scan_clk),
    .core_clk   (core_clk),
    .sample_clk (sample_clk),
    .cycle      (cycle)
  );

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
    .ring_out_frame (ring_out_frame),
    .conv_clk       (conv_clk),
    .modem_clk      (modem_clk)
  );

  bf_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  bf_tb_elem elem (
    .core_clk   (core_clk),
    .cycle      (cycle),
    .elem_data  (elem_data),
    .elem_valid (elem_valid),
    .elem_slot  (elem_slot)
  );

  bf_tb_sum sum (
    .core_clk   (core_clk),
    .sample_clk (sample_clk),
    .cycle      (cycle),
    .rst_n      (rst_n),
    .sum_data   (sum_data),
    .sum_beam   (sum_beam),
    .sum_valid  (sum_valid),
    .sum_ready  (sum_ready)
  );

  // ----------------------------------------------------------------------------
  // Case data and register shadow
  // ----------------------------------------------------------------------------
  string        case_name;
  logic [47:0]  config_lines   [MAX_LINES];
  logic [63:0]  timed_lines    [MAX_LINES];
  logic [63:0]  gradient_lines [MAX_LINES];
  logic [31:0]  case_status    [1];
  logic [31:0]  case_counts    [5];
  logic [63:0]  stall_lines    [MAX_LINES];
  int           config_count;
  int           timed_count;
  int           stall_count;
  int           strobe_count;
  int           strobe_sets    [MAX_LINES];

  int           play_sets;
  int           play_strobes;
  int           play_words;
  logic [31:0]  gradient_read  [MAX_LINES][2];
  bit           gradient_valid [MAX_LINES];

  logic [31:0]  steer_table0   [512];
  logic [31:0]  steer_table1   [512];
  logic [31:0]  cal_table0     [256];
  logic [31:0]  cal_table1     [256];
  bit           steer_loaded   [2][512];
  bit           cal_loaded     [2][256];
  bit           tables_read;

  logic [31:0]  settings       [SETTING_COUNT];
  logic [3:0]   mute           [4];
  logic [7:0]   pll_config;

  int           gradients_checked;
  int           gradients_skipped;
  bit           background_stop;

  // Scoreboard of streams of random sets. Weight set 0 holds zero weights.
  logic [23:0]  weight_sets    [WEIGHT_SETS][2][16];
  int           slot_weights   [MAX_LINES];
  logic [3:0]   applied_mute   [4];
  logic [23:0]  applied_signs;
  logic [767:0] case_weights   [MAX_LINES];
  bit           predict_pending;
  int           predict_first;
  int           predict_accept;

  // Stream requests. Sets from stream_shift_from on come one cycle early.
  stream_kind_t stream_kind;
  string        stream_what;
  bit           stream_pending;
  int           stream_lead;
  int           stream_lengths [$];
  int           stream_shift_from;
  int           stream_first;
  int           stream_phase;
  bit           stream_beam;
  int           stream_fall;
  logic [31:0]  stream_word;

  // ----------------------------------------------------------------------------
  // Small helpers
  // ----------------------------------------------------------------------------
  function automatic logic [31:0] setting_mask(input int group);
    case (group)
      0:       return 32'h00FF_FFFF;
      3:       return 32'h0000_00FF;
      6:       return 32'h0000_000F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] table_address(input bit calibration, input bit beam,
                                                input int word);
    return {21'h0, calibration, beam, 9'(word)};
  endfunction

  function automatic logic [31:0] table_word(input bit calibration, input bit beam,
                                             input int word);
    if (calibration)
      return beam ? cal_table1[word] : cal_table0[word];
    return beam ? steer_table1[word] : steer_table0[word];
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  task automatic align_clocks();
    #(CLOCK_ALIGNMENT - ($realtime - $floor($realtime / CLOCK_ALIGNMENT) * CLOCK_ALIGNMENT));
  endtask

  // ----------------------------------------------------------------------------
  // Register access with shadow
  // ----------------------------------------------------------------------------
  task automatic remember(input int unsigned node, input int unsigned address,
                          input logic [31:0] data);
    if (node == NODE_TOP && address >= REG_SIGNS && address < REG_SIGNS + SETTING_COUNT)
      settings[address - REG_SIGNS] = data & setting_mask(address - REG_SIGNS);
    else if (node == NODE_TOP && address == REG_PLL_CFG)
      pll_config = data[7:0];
    else if (node < 4 && address == REG_MUTE)
      mute[node] = data[3:0];
  endtask

  task automatic setting_write(input int unsigned node, input int unsigned address,
                               input logic [31:0] data);
    ring.write(node, address, data);
    remember(node, address, data);
  endtask

  task automatic shadow_defaults();
    foreach (settings[group])
      settings[group] = 32'h0;
    settings[0] = SIGNS_DEFAULT;
    foreach (mute[quadrant])
      mute[quadrant] = 4'h0;
    pll_config = 8'h00;
  endtask

  task automatic check_settings(input string what);
    for (int group = 0; group < SETTING_COUNT; group++)
      ring.read_expect(NODE_TOP, setting_address(group), settings[group], '1,
                       $sformatf("%s, setting %0d readback", what, group));
    for (int quadrant = 0; quadrant < 4; quadrant++)
      ring.read_expect(quadrant, REG_MUTE, {28'h0, mute[quadrant]}, '1,
                       $sformatf("%s, MUTE of quadrant %0d", what, quadrant));
    ring.read_expect(NODE_TOP, REG_PLL_CFG, {24'h0, pll_config}, '1,
                     $sformatf("%s, PLL_CFG", what));
    check_equal(bf_pll_model_pkg::cfg_pins, pll_config, $sformatf("%s, PLL cfg pins", what));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring.read(NODE_TOP, REG_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input realtime timeout, input string what);
    logic [31:0] status;
    realtime     give_up;
    give_up = $realtime + timeout;
    read_status(status);
    while ((status & mask) != value && $realtime < give_up)
      read_status(status);
    check((status & mask) == value,
          $sformatf("%s: STATUS %08h, wanted %08h under mask %08h", what, status, value, mask));
  endtask

  // Lock and settings valid, nothing pending, and the given sticky bits
  task automatic check_status(input logic [31:0] sticky, input string what);
    ring.read_expect(NODE_TOP, REG_STATUS,
                     (32'h1 << STATUS_PLL_LOCK) | (32'h1 << STATUS_SETTINGS) | sticky,
                     32'h0000_01FF, what);
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  task automatic assert_reset(input reset_kind_t kind);
    if (kind != RESET_RING)
      rst_n = 1'b0;
    if (kind != RESET_CORE)
      ring_rst_n = 1'b0;
  endtask

  task automatic release_reset(input reset_kind_t kind);
    if (kind != RESET_RING)
      rst_n = 1'b1;
    if (kind != RESET_CORE)
      ring_rst_n = 1'b1;
  endtask

  function automatic string reset_name(input reset_kind_t kind);
    case (kind)
      RESET_RING: return "ring";
      RESET_CORE: return "core";
      default:    return "both";
    endcase
  endfunction

  function automatic realtime minimum_length(input reset_kind_t kind);
    return (kind == RESET_RING) ? RING_RESET_MIN : CORE_RESET_MIN;
  endfunction

  task automatic pulse_reset(input reset_kind_t kind, input realtime length);
    assert_reset(kind);
    #(length);
    release_reset(kind);
  endtask

  // A ring reset cuts frames in flight, so the bench sends none across it
  task automatic ring_reset_quiet(input realtime length);
    ring.hold();
    pulse_reset(RESET_RING, length);
    wait_ring_cycles(8);
    ring.resume();
  endtask

  // ----------------------------------------------------------------------------
  // Forwarded clocks
  // ----------------------------------------------------------------------------
  // conv_clk and modem_clk must repeat every edge of the core clock in mode
  // func and of scan_clk in mode shift. Each edge of the source and of a port
  // must pair with exactly one edge of the same direction on the other side
  // within FORWARD_SKEW, which leaves room for the buffer delay of a netlist
  // and stays well under half a core period.
  localparam int SOURCE_CLOCK = 0;

  string   forward_names [3] = '{"source", "conv_clk", "modem_clk"};
  bit      shift_source;
  logic    forward_source;
  bit      forward_recording;
  realtime forward_edges [3][2][$];

  assign forward_source = shift_source ? scan_clk : core_clk;

  always @(forward_source)
    if (forward_recording)
      forward_edges[SOURCE_CLOCK][forward_source].push_back($realtime);

  always @(conv_clk)
    if (forward_recording)
      forward_edges[1][conv_clk].push_back($realtime);

  always @(modem_clk)
    if (forward_recording)
      forward_edges[2][modem_clk].push_back($realtime);

  // Edges of one clock inside the window without exactly one partner
  function automatic int unpaired(input int clock, input int other, input int level,
                                  input realtime first, input realtime last);
    int      misses;
    int      partners;
    realtime at;
    misses = 0;
    foreach (forward_edges[clock][level][index]) begin
      at = forward_edges[clock][level][index];
      if (at < first || at > last)
        continue;
      partners = 0;
      foreach (forward_edges[other][level][partner])
        if (forward_edges[other][level][partner] >= at - FORWARD_SKEW
            && forward_edges[other][level][partner] <= at + FORWARD_SKEW)
          partners++;
      if (partners != 1)
        misses++;
    end
    return misses;
  endfunction

  function automatic void lag_range(input int clock, input int level,
                                    inout realtime earliest, inout realtime latest);
    realtime lag;
    foreach (forward_edges[clock][level][index])
      foreach (forward_edges[SOURCE_CLOCK][level][partner]) begin
        lag = forward_edges[clock][level][index] - forward_edges[SOURCE_CLOCK][level][partner];
        if (lag >= -FORWARD_SKEW && lag <= FORWARD_SKEW) begin
          earliest = (lag < earliest) ? lag : earliest;
          latest   = (lag > latest) ? lag : latest;
        end
      end
  endfunction

  task automatic check_forwarded_clocks(input bit shift, input string what);
    string   source_name;
    realtime first;
    realtime last;
    realtime earliest;
    realtime latest;
    int      misses;

    source_name  = shift ? "scan_clk" : "the core clock";
    shift_source = shift;
    for (int clock = 0; clock < 3; clock++)
      for (int level = 0; level < 2; level++)
        forward_edges[clock][level].delete();

    first = $realtime + FORWARD_SKEW;
    forward_recording = 1'b1;
    #(FORWARD_WINDOW);
    forward_recording = 1'b0;
    last = $realtime - FORWARD_SKEW;

    check(forward_edges[SOURCE_CLOCK][1].size() >= FORWARD_MIN_EDGES,
          $sformatf("%s: %s runs, %0d rising edges in %0.1f us", what, source_name,
                    forward_edges[SOURCE_CLOCK][1].size(), FORWARD_WINDOW / 1us));

    for (int clock = 1; clock < 3; clock++) begin
      earliest = FORWARD_SKEW;
      latest   = -FORWARD_SKEW;
      for (int level = 1; level >= 0; level--) begin
        misses = unpaired(clock, SOURCE_CLOCK, level, first, last)
               + unpaired(SOURCE_CLOCK, clock, level, first, last);
        check(misses == 0,
              $sformatf("%s: %s follows %s, %0d %s edges unpaired (%0d on the source, %0d on %s)",
                        what, forward_names[clock], source_name, misses,
                        level ? "rising" : "falling", forward_edges[SOURCE_CLOCK][level].size(),
                        forward_edges[clock][level].size(), forward_names[clock]));
        lag_range(clock, level, earliest, latest);
      end
      if (earliest <= latest)
        note($sformatf("%s: %s against %s, %0d rising edges, lag %0.3f to %0.3f ns", what,
                       forward_names[clock], source_name, forward_edges[clock][1].size(),
                       earliest / 1ns, latest / 1ns));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Start-up
  // ----------------------------------------------------------------------------
  // A simulated flop with an asynchronous reset clears only on an edge, and
  // the PLL lock term holds the core reset low from time 0, so the reset
  // chains would keep their random start until the first clock edge. Both
  // pins therefore fall just after time 0 in test mode, whose bypass takes
  // that edge straight to every register with an asynchronous reset.
  task automatic start_up();
    ref_run    = 1'b1;
    ring_run   = 1'b1;
    scan_run   = 1'b0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;
    #(POWER_ON_STEP);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(POWER_ON_STEP);
    test_mode  = 1'b0;
    align_clocks();
    shadow_defaults();
    tables_read = 1'b0;
    foreach (steer_loaded[beam, word])
      steer_loaded[beam][word] = 1'b0;
    foreach (cal_loaded[beam, word])
      cal_loaded[beam][word] = 1'b0;

    #(1us);
    ring_rst_n = 1'b1;
    #(RING_PERIOD * 4);
    rst_n = 1'b1;
    wait_ring_cycles(8);

    wait_status(32'h1 << STATUS_PLL_LOCK, 32'h1 << STATUS_PLL_LOCK, LOCK_TIMEOUT,
                "PLL lock after power-up");
    ring.read_expect(NODE_TOP, REG_ID, TOP_ID, '1, "top node ID");
    for (int quadrant = 0; quadrant < 4; quadrant++)
      ring.read_expect(quadrant, REG_ID, QUAD_ID_BASE + quadrant, '1,
                       $sformatf("quadrant %0d ID", quadrant));
    check_settings("reset values");

    setting_write(NODE_TOP, REG_PLL_CFG, {24'h0, PLL_TEST_CONFIG});
    check_forwarded_clocks(1'b0, "mode func");
  endtask

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------
  task automatic load_case(input string name);
    string folder;
    int    file;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;

    $readmemh({folder, "counts.hex"}, case_counts);
    config_count = case_counts[4];
    timed_count  = case_counts[3];
    check(config_count <= MAX_LINES && timed_count <= MAX_LINES
          && case_counts[2] <= MAX_LINES,
          $sformatf("case %s fits the bench tables", name));

    $readmemh({folder, "config.hex"}, config_lines);
    if (timed_count > 0)
      $readmemh({folder, "ring.hex"}, timed_lines);
    $readmemh({folder, "gradient.hex"}, gradient_lines);
    $readmemh({folder, "status.hex"}, case_status);

    // Only a case with stalls has the file, and all ones never occurs in it
    foreach (stall_lines[index])
      stall_lines[index] = '1;
    file = $fopen({folder, "stall.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "stall.hex"}, stall_lines);
    end
    stall_count = 0;
    while (stall_count < MAX_LINES && stall_lines[stall_count] != '1)
      stall_count++;

    elem.load(name);
    sum.load(name);
    check_equal(elem.set_count, case_counts[0], $sformatf("case %s element sets", name));
    check_equal(sum.expected_count, case_counts[1], $sformatf("case %s sum words", name));

    strobe_count = 0;
    for (int index = 0; index < elem.set_count; index++)
      if (elem.is_strobe(index) && strobe_count < MAX_LINES)
        strobe_sets[strobe_count++] = index;
    check_equal(strobe_count, case_counts[2], $sformatf("case %s strobes", name));

    // Every case carries the same four tables
    if (!tables_read) begin
      $readmemh({folder, "steer0.hex"}, steer_table0);
      $readmemh({folder, "steer1.hex"}, steer_table1);
      $readmemh({folder, "cal0.hex"}, cal_table0);
      $readmemh({folder, "cal1.hex"}, cal_table1);
      tables_read = 1'b1;
    end
  endtask

  task automatic write_config(input int skip_address = -1);
    for (int index = 0; index < config_count; index++)
      if (int'(config_lines[index][39:32]) != skip_address
          || config_lines[index][47:40] != NODE_TOP)
        setting_write(config_lines[index][47:40], config_lines[index][39:32],
                      config_lines[index][31:0]);
  endtask

  function automatic logic [31:0] config_value(input int unsigned node,
                                               input int unsigned address);
    for (int index = 0; index < config_count; index++)
      if (config_lines[index][47:40] == node && config_lines[index][39:32] == address)
        return config_lines[index][31:0];
    return 32'h0;
  endfunction

  // ----------------------------------------------------------------------------
  // Table loading
  // ----------------------------------------------------------------------------
  // Only the words that the engine can read in the case are sent, as loading
  // both tables whole would take most of a run's time. They follow from the
  // gradient lines by the engine's address rule, and from each calibration
  // channel that the case selects.
  function automatic int steering_word(input logic [15:0] azimuth,
                                       input logic [15:0] elevation, input int element);
    int          quadrant;
    int          row;
    int          column;
    logic [15:0] phase;
    quadrant = element / 4;
    row      = 2 * (quadrant / 2) + (element % 4) / 2;
    column   = 2 * (quadrant % 2) + (element % 4) % 2;
    phase    = 16'(azimuth * column + elevation * row);
    return ((int'(phase) + 64) >> 7) % 512;
  endfunction

  task automatic load_word(input bit calibration, input bit beam, input int word,
                           inout int next_word);
    if (next_word != word)
      ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(calibration, beam, word));
    ring.write(NODE_TOP, REG_TABLE_DATA, table_word(calibration, beam, word));
    next_word = (word + 1) % 512;
    if (calibration)
      cal_loaded[beam][word] = 1'b1;
    else
      steer_loaded[beam][word] = 1'b1;
  endtask

  task automatic load_tables();
    bit          steer_needed [2][512];
    bit          cal_needed   [2][256];
    logic [15:0] gradient [4];
    int          channel;
    int          next_word;

    foreach (steer_needed[beam, word])
      steer_needed[beam][word] = 1'b0;
    foreach (cal_needed[beam, word])
      cal_needed[beam][word] = 1'b0;

    for (int line = 0; line < strobe_count; line++) begin
      for (int axis = 0; axis < 4; axis++)
        gradient[axis] = gradient_lines[line][63 - 16 * axis -: 16];
      for (int beam = 0; beam < 2; beam++)
        for (int element = 0; element < 16; element++)
          steer_needed[beam][steering_word(gradient[2 * beam], gradient[2 * beam + 1],
                                           element)] = 1'b1;
    end

    channel = int'(config_value(NODE_TOP, REG_CAL_CHANNEL) & 32'hF);
    for (int index = -1; index < timed_count; index++) begin
      if (index >= 0 && timed_lines[index][47:32] == {8'(NODE_TOP), 8'(REG_CAL_CHANNEL)})
        channel = int'(timed_lines[index][3:0]);
      for (int beam = 0; beam < 2; beam++)
        for (int element = 0; element < 16; element++)
          cal_needed[beam][16 * element + channel] = 1'b1;
    end

    for (int beam = 0; beam < 2; beam++) begin
      next_word = -1;
      for (int word = 0; word < 512; word++)
        if (steer_needed[beam][word] && !steer_loaded[beam][word])
          load_word(1'b0, 1'(beam), word, next_word);
      next_word = -1;
      for (int word = 0; word < 256; word++)
        if (cal_needed[beam][word] && !cal_loaded[beam][word])
          load_word(1'b1, 1'(beam), word, next_word);
    end

    wait_status((32'h1 << STATUS_TABLE_BUSY) | (32'h1 << STATUS_OVERRUN), 32'h0,
                SETTLE_TIMEOUT, "table path idle without overrun after loading");
  endtask

  // ----------------------------------------------------------------------------
  // Case playback
  // ----------------------------------------------------------------------------
  task automatic wait_ready_for_traffic();
    wait_status((32'h1 << STATUS_SETTINGS) | (32'h1 << STATUS_TABLE_BUSY),
                32'h1 << STATUS_SETTINGS, SETTLE_TIMEOUT,
                $sformatf("case %s: settings in the core and table path idle", case_name));
    #(SETTING_MARGIN);
  endtask

  // Every case starts from a core reset, unless the caller has just made one
  task automatic prepare_case(input string name, input bit reset_core = 1'b1);
    if (reset_core)
      pulse_reset(RESET_CORE, 2 * CORE_RESET_MIN);
    load_case(name);
    write_config();
    load_tables();
    wait_ready_for_traffic();
  endtask

  function automatic longint predicted_set_cycle(input int index);
    return elem.set_cycles[0] + longint'(index) * SET_SPACING;
  endfunction

  function automatic bit timed_write_near(input longint from_cycle, input longint to_cycle);
    longint start;
    for (int index = 0; index < timed_count; index++) begin
      start = predicted_set_cycle(int'(timed_lines[index][63:48]));
      if (start >= from_cycle - 60 && start <= to_cycle)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic timed_writes();
    for (int index = 0; index < timed_count; index++) begin
      if (int'(timed_lines[index][63:48]) >= play_sets)
        break;
      elem.wait_set(int'(timed_lines[index][63:48]));
      setting_write(timed_lines[index][47:40], timed_lines[index][39:32],
                    timed_lines[index][31:0]);
    end
  endtask

  // Gradient line i holds from t_i + 120 to t_(i+1) + 119, and the snapshot
  // reaches the ring up to 1 us late, so a line is read only where that
  // window leaves room for two reads.
  task automatic gradient_reads();
    longint      strobe_cycle;
    longint      window_start;
    longint      window_end;
    logic [31:0] gradient0;
    logic [31:0] gradient1;

    for (int index = 0; index < play_strobes; index++) begin
      gradient_valid[index] = 1'b0;
      while (elem.strobe_cycles.size() <= index)
        @(posedge core_clk);
      strobe_cycle = elem.strobe_cycles[index];
      window_start = strobe_cycle + LOOP_DONE_CYCLES + SNAPSHOT_CYCLES;
      if (index == strobe_count - 1)
        window_end = window_start + 4 * GRADIENT_READ_CYCLES;
      else
        window_end = strobe_cycle + longint'(strobe_sets[index + 1] - strobe_sets[index])
                     * SET_SPACING + LOOP_DONE_CYCLES - 1;

      if (window_end - window_start < GRADIENT_READ_CYCLES
          || timed_write_near(window_start, window_start + GRADIENT_READ_CYCLES)) begin
        gradients_skipped++;
        continue;
      end

      wait_cycle(window_start);
      ring.read(NODE_TOP, REG_GRADIENT0, gradient0);
      ring.read(NODE_TOP, REG_GRADIENT1, gradient1);
      if (cycle > window_end) begin
        gradients_skipped++;
        continue;
      end
      gradients_checked++;
      gradient_read[index]  = '{gradient0, gradient1};
      gradient_valid[index] = 1'b1;
      check_equal({gradient0, gradient1}, gradient_lines[index],
                  $sformatf("case %s: GRADIENT0 and GRADIENT1 after strobe %0d",
                            case_name, index));
    end
  endtask

  // sum_ready is low from cycle start to start + length - 1 of each line,
  // counted from the cycle of set 0
  task automatic timed_stalls();
    longint first_cycle;
    elem.wait_set(0);
    first_cycle = elem.set_cycles[0];
    for (int index = 0; index < stall_count; index++) begin
      wait_cycle(first_cycle + longint'(stall_lines[index][63:32]));
      sum.stall(int'(stall_lines[index][31:0]));
    end
  endtask

  // A case that overflows, by a stall or by short slots, loses the words that
  // its sum file leaves out
  task automatic play_case(input bit read_gradients = 1'b1);
    play_sets    = elem.set_count;
    play_strobes = strobe_count;
    play_words   = sum.expected_count;

    sum.start(play_words);
    elem.restart();
    fork
      elem.play(0, play_sets);
      timed_writes();
      timed_stalls();
      begin
        if (read_gradients)
          gradient_reads();
      end
    join
  endtask

  // The first slot after a core reset leaves the drain idle, so its first word
  // comes a fixed number of cycles after the strobe that closes it.
  task automatic finish_case(input logic [31:0] extra_sticky = 32'h0);
    bit reached;
    sum.wait_words(play_words, DRAIN_TIMEOUT, reached);
    check(reached, $sformatf("case %s: %0d of %0d sum words delivered",
                             case_name, sum.position, play_words));
    sum.wait_quiet(200);
    check_equal(sum.position, play_words, $sformatf("case %s: sum word count", case_name));
    check_equal(sum.word_cycles[0] - elem.strobe_cycles[1], FIRST_WORD_CYCLES,
                $sformatf("case %s: cycles from the second strobe to the first word",
                          case_name));
    check_status((case_status[0] & STICKY_CORE) | extra_sticky,
                 $sformatf("case %s: STATUS at the end", case_name));
    check_settings($sformatf("case %s: at the end", case_name));
  endtask

  task automatic run_case(input string name);
    prepare_case(name);
    play_case();
    finish_case();
  endtask

  // ----------------------------------------------------------------------------
  // Scoreboard of random streams
  // ----------------------------------------------------------------------------
  // Streams of random sets take the settings' reset values, which keep every
  // gradient at 0, so every element reads steering word 0 and the weights
  // follow from the tables alone.
  function automatic int weight_limit(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2047)
      return -2047;
    return int'(value);
  endfunction

  function automatic logic [23:0] engine_weight(input logic [31:0] steer, input logic [31:0] cal);
    longint cosine;
    longint sine;
    longint cal_i;
    longint cal_q;
    cosine = longint'($signed(steer[31:16]));
    sine   = longint'($signed(steer[15:0]));
    cal_i  = longint'($signed(cal[23:12]));
    cal_q  = longint'($signed(cal[11:0]));
    return {12'(weight_limit((cosine * cal_i - sine * cal_q + 64'sd16384) >>> 15)),
            12'(weight_limit((cosine * cal_q + sine * cal_i + 64'sd16384) >>> 15))};
  endfunction

  task automatic zero_gradient_weights(input int set, input int channel);
    for (int beam = 0; beam < 2; beam++)
      for (int element = 0; element < 16; element++)
        weight_sets[set][beam][element] = engine_weight(table_word(1'b0, 1'(beam), 0),
                                                        table_word(1'b1, 1'(beam),
                                                                   16 * element + channel));
  endtask

  function automatic longint round_channel(input longint value);
    longint rounded;
    rounded = (value + 64) >>> 7;
    if (rounded > 32767)
      return 32767;
    if (rounded < -32768)
      return -32768;
    return rounded;
  endfunction

  function automatic logic [31:0] expected_sum(input logic [255:0] data, input int set,
                                               input bit beam);
    int          element;
    longint      sample_i;
    longint      sample_q;
    longint      weight_i;
    longint      weight_q;
    longint      product_i;
    longint      product_q;
    longint      partial_i;
    longint      partial_q;
    longint      total_i;
    longint      total_q;
    logic [23:0] weight;

    total_i = 0;
    total_q = 0;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      product_i = 0;
      product_q = 0;
      for (int k = 0; k < 4; k++) begin
        element = 4 * quadrant + k;
        if (applied_mute[quadrant][k])
          continue;
        sample_i  = longint'($signed(data[16 * element + 8 +: 8]));
        sample_q  = longint'($signed(data[16 * element +: 8]));
        weight    = weight_sets[set][beam][element];
        weight_i  = longint'($signed(weight[23:12]));
        weight_q  = longint'($signed(weight[11:0]));
        product_i = product_i + sample_i * weight_i - sample_q * weight_q;
        product_q = product_q + sample_i * weight_q + sample_q * weight_i;
      end
      partial_i = longint'($signed(21'((product_i + 1) >>> 1)));
      partial_q = longint'($signed(21'((product_q + 1) >>> 1)));
      if (applied_signs[12 * beam + quadrant]) begin
        total_i = total_i - partial_i;
        total_q = total_q - partial_q;
      end else begin
        total_i = total_i + partial_i;
        total_q = total_q + partial_q;
      end
    end
    return {16'(round_channel(total_i)), 16'(round_channel(total_q))};
  endfunction

  // Word k of a slot is the sum of its k-th whole set, and zero after the last
  function automatic void predict_slot(input int slot, input int taken [$], inout int words);
    logic [31:0] value;
    for (int k = 0; k < SLOT_SETS; k++)
      for (int beam = 0; beam < 2; beam++) begin
        value = 32'h0;
        if (k < taken.size())
          value = expected_sum(elem.sets[taken[k]][255:0], slot_weights[slot], 1'(beam));
        sum.expected[words++] = {3'b000, 1'(beam), value};
      end
  endfunction

  // Expected words of every slot that the sets from first on close, slot 0
  // opened by the first strobe set among them. A set without the strobe is
  // taken accept_cycles or more after the last one taken, a strobe set
  // always. A set that a strobe cuts before its last step sends no word.
  task automatic predict_words(input int first, input int accept_cycles);
    int     taken [$];
    longint last_taken;
    longint offset;
    int     slot;
    int     words;

    slot       = -1;
    words      = 0;
    last_taken = 0;
    for (int index = first; index < elem.set_count; index++) begin
      offset = elem.set_offsets[index];
      if (elem.is_strobe(index)) begin
        if (slot >= 0) begin
          if (offset - last_taken < accept_cycles && taken.size() > 1)
            void'(taken.pop_back());
          predict_slot(slot, taken, words);
        end
        slot++;
        taken.delete();
        taken.push_back(index);
        last_taken = offset;
      end else if (slot >= 0 && offset - last_taken >= accept_cycles) begin
        taken.push_back(index);
        last_taken = offset;
      end
    end
    sum.expected_count = words;
  endtask

  // One process forms the words for every caller, and one runs every
  // stream, so that their loops are not copied into each caller.
  initial begin : predictor
    forever begin
      wait (predict_pending);
      predict_words(predict_first, predict_accept);
      predict_pending = 1'b0;
    end
  end

  task automatic predict_stream(input int first, input int accept_cycles);
    predict_first   = first;
    predict_accept  = accept_cycles;
    predict_pending = 1'b1;
    wait (!predict_pending);
  endtask

  // The scoreboard must give the model's own words and weights of case
  // reset_mute, whose sets come every second cycle and are all taken at four
  // multipliers. The case leaves every setting but MUTE at its reset value.
  task automatic check_scoreboard();
    logic [35:0] model_words [$];

    load_case("reset_mute");
    $readmemh("tests/cases/reset_mute/weights.hex", case_weights);
    for (int beam = 0; beam < 2; beam++)
      for (int element = 0; element < 16; element++)
        weight_sets[0][beam][element] = 24'h0;
    zero_gradient_weights(1, 0);
    for (int beam = 0; beam < 2; beam++)
      for (int element = 0; element < 16; element++)
        check_equal(weight_sets[1][beam][element],
                    case_weights[1][24 * (16 * beam + element) +: 24],
                    $sformatf("scoreboard weight of beam %0d element %0d", beam, element));

    for (int index = 0; index < sum.expected_count; index++)
      model_words.push_back(sum.expected[index]);
    for (int index = 0; index < elem.set_count; index++)
      elem.set_offsets[index] = 2 * index;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      applied_mute[quadrant] = 4'(config_value(quadrant, REG_MUTE));
    applied_signs   = SIGNS_DEFAULT[23:0];
    slot_weights    = '{default: 1};
    slot_weights[0] = 0;
    predict_stream(0, 2);

    check_equal(sum.expected_count, model_words.size(), "scoreboard words of case reset_mute");
    for (int index = 0; index < model_words.size(); index++)
      check_equal(sum.expected[index], model_words[index],
                  $sformatf("scoreboard word %0d of case reset_mute", index));
  endtask

  // Applied settings follow the register shadow, and the weights the tables
  task automatic scoreboard_settings();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      applied_mute[quadrant] = mute[quadrant];
    applied_signs = settings[0][23:0];
    for (int beam = 0; beam < 2; beam++)
      for (int element = 0; element < 16; element++)
        weight_sets[0][beam][element] = 24'h0;
    zero_gradient_weights(1, 0);
  endtask

  function automatic int strobe_after(input int first, input int count);
    for (int index = first; index < elem.set_count; index++)
      if (elem.is_strobe(index)) begin
        if (count == 0)
          return index;
        count--;
      end
    return elem.set_count;
  endfunction

  // ----------------------------------------------------------------------------
  // Workload
  // ----------------------------------------------------------------------------
  task automatic run_workload();
    int      slots;
    longint  latency;
    real     interval;
    realtime traffic_start;

    prepare_case("workload");
    traffic_start = $realtime;
    play_case();
    finish_case();

    slots    = play_words / SLOT_WORDS;
    latency  = sum.word_cycles[0] - elem.strobe_cycles[1] - DRAIN_CYCLES;
    interval = real'(sum.word_cycles[(slots - 1) * SLOT_WORDS] - sum.word_cycles[SLOT_WORDS])
               / real'(SLOT_SETS * (slots - 2));

    $display("FIGURE traffic_start_ns %0.1f", traffic_start / 1ns);
    $display("FIGURE traffic_end_ns %0.1f", $realtime / 1ns);
    $display("FIGURE triple_interval_cycles %0.3f", interval);
    $display("FIGURE sum_latency_cycles %0d", latency);
    check(latency <= LATENCY_LIMIT,
          $sformatf("sum latency %0d cycles within %0d", latency, LATENCY_LIMIT));
    check(interval <= 2.0,
          $sformatf("beam word interval %0.3f cycles within 2", interval));
  endtask

  // ----------------------------------------------------------------------------
  // Tracking
  // ----------------------------------------------------------------------------
  function automatic int gradient_distance(input logic [15:0] first, input logic [15:0] second);
    int difference;
    difference = int'($signed(16'(first - second)));
    return (difference < 0) ? -difference : difference;
  endfunction

  // Every element carries the same sample and gets the same weight, from
  // gradient 0 and one calibration word, so both difference channels are
  // exactly zero and the gradients must stay at 0. The sum channel is only
  // 16, so the power is low enough that an error of a few hundred in a
  // difference sum would move a gradient. The slots of 256 and 255 sets give
  // both parities of the sample count.
  task automatic uniform_low_power();
    int          lengths [$] = '{100, 256, 255};
    logic [31:0] values [SETTING_COUNT];
    logic [31:0] gradient [2];
    longint      strobe_cycle;
    int          next_word;
    int          slot;
    int          word;

    case_name      = "uniform low power";
    case_status[0] = 32'h0;
    pulse_reset(RESET_CORE, 2 * CORE_RESET_MIN);
    values = '{SIGNS_DEFAULT, TRACK_GAINS, TRACK_GAINS, 32'h0, 32'h0, 32'h0, UNIFORM_CHANNEL};
    for (int group = 0; group < SETTING_COUNT; group++)
      setting_write(NODE_TOP, setting_address(group), values[group]);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      setting_write(quadrant, REG_MUTE, 32'h0);

    // The calibration words are marked as not loaded, so that a later case
    // writes the case tables again
    for (int beam = 0; beam < 2; beam++) begin
      next_word = -1;
      if (!steer_loaded[beam][0])
        load_word(1'b0, 1'(beam), 0, next_word);
      for (int element = 0; element < 16; element++) begin
        word = 16 * element + UNIFORM_CHANNEL;
        ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(1'b1, 1'(beam), word));
        ring.write(NODE_TOP, REG_TABLE_DATA, UNIFORM_CAL_WORD);
        cal_loaded[beam][word] = 1'b0;
      end
    end
    wait_status((32'h1 << STATUS_TABLE_BUSY) | (32'h1 << STATUS_OVERRUN), 32'h0,
                SETTLE_TIMEOUT, "uniform low power: table path idle without overrun");
    wait_ready_for_traffic();

    // Zero words while the weights are 0, and as padding of the short slot
    elem.load_uniform(UNIFORM_SAMPLE, lengths);
    play_words = SLOT_WORDS * lengths.size();
    for (int position = 0; position < play_words; position++) begin
      slot = position / SLOT_WORDS;
      word = (position % SLOT_WORDS) / 2;
      sum.expected[position] = {3'b000, 1'(position % 2),
                                (slot > 0 && word < lengths[slot]) ? UNIFORM_SUM_WORD : 32'h0};
    end
    sum.expected_count = play_words;

    // The first slot runs on zero weights and sets zero_power, which is
    // cleared, so the other slots show that their power is not zero
    sum.start(play_words);
    elem.restart();
    fork
      elem.play(0, elem.set_count);
      for (int index = 1; index <= lengths.size(); index++) begin
        while (elem.strobe_cycles.size() <= index)
          @(posedge core_clk);
        strobe_cycle = elem.strobe_cycles[index];
        wait_cycle(strobe_cycle + LOOP_DONE_CYCLES + SNAPSHOT_CYCLES);
        if (index == 1) begin
          ring.write(NODE_TOP, REG_STATUS_CLEAR, STICKY_CORE);
        end else begin
          ring.read(NODE_TOP, REG_GRADIENT0, gradient[0]);
          ring.read(NODE_TOP, REG_GRADIENT1, gradient[1]);
          check_equal({gradient[0], gradient[1]}, 64'h0,
                      $sformatf("uniform low power: gradients after strobe %0d", index));
        end
      end
    join
    finish_case();
  endtask

  // From line 5 until a later timed write changes the loop, every axis stays
  // within one steering step of its target, so two lines differ by two at most.
  task automatic run_tracking();
    int          settled_end;
    logic [15:0] first;
    logic [15:0] later;

    run_case("tracking");
    check(gradients_checked >= strobe_count - 2,
          $sformatf("tracking: %0d of %0d gradient lines read", gradients_checked, strobe_count));

    settled_end = strobe_count;
    for (int index = 0; index < timed_count; index++)
      if (int'(timed_lines[index][63:48]) > strobe_sets[SETTLED_LINE])
        for (int line = SETTLED_LINE; line < settled_end; line++)
          if (strobe_sets[line] > int'(timed_lines[index][63:48])) begin
            settled_end = line;
            break;
          end
    check(settled_end > SETTLED_LINE + 4,
          $sformatf("tracking: lines %0d to %0d settled", SETTLED_LINE, settled_end - 1));

    for (int line = SETTLED_LINE; line < settled_end; line++) begin
      if (!gradient_valid[line] || !gradient_valid[SETTLED_LINE])
        continue;
      for (int axis = 0; axis < 4; axis++) begin
        first = gradient_read[SETTLED_LINE][axis / 2][31 - 16 * (axis % 2) -: 16];
        later = gradient_read[line][axis / 2][31 - 16 * (axis % 2) -: 16];
        check(gradient_distance(first, later) <= 2 * STEERING_STEP,
              $sformatf("tracking: axis %0d settled at line %0d, %04h against %04h",
                        axis, line, later, first));
      end
    end

    uniform_low_power();
  endtask

  // ----------------------------------------------------------------------------
  // Resets alone in mid-traffic
  // ----------------------------------------------------------------------------
  // Settings in use are written again unchanged and settings that the case
  // leaves unused take new values, so the outputs still follow the model.
  function automatic bit setting_unused(input int group);
    logic [3:0] force_bits;
    force_bits = settings[3][7:4];
    case (group)
      1:       return force_bits[1:0] == 2'b11;
      2:       return force_bits[3:2] == 2'b11;
      4:       return force_bits[1:0] == 2'b00;
      5:       return force_bits[3:2] == 2'b00;
      default: return 1'b0;
    endcase
  endfunction

  task automatic rewrite_settings(input int count);
    logic [31:0] value;
    repeat (count) begin
      for (int group = 0; group < SETTING_COUNT; group++) begin
        value = settings[group];
        if (setting_unused(group))
          value = $urandom & setting_mask(group);
        setting_write(NODE_TOP, setting_address(group), value);
      end
      setting_write(2, REG_MUTE, {28'h0, mute[2]});
    end
  endtask

  // Every round but the last writes random values, the last the case's own
  task automatic scramble_settings(input int count);
    for (int round = 1; round <= count; round++) begin
      for (int group = 0; group < SETTING_COUNT; group++)
        setting_write(NODE_TOP, setting_address(group),
                      (round == count) ? config_value(NODE_TOP, setting_address(group))
                                       : $urandom & setting_mask(group));
      setting_write(2, REG_MUTE, (round == count) ? config_value(2, REG_MUTE)
                                                  : $urandom_range(0, 15));
    end
  endtask

  // Outputs are compared until the first changed setting can reach them
  task automatic stop_checking_at(input int set);
    elem.wait_set(set);
    check(sum.mismatches == 0 && sum.position >= SLOT_WORDS,
          $sformatf("case %s: %0d words matched before the settings changed",
                    case_name, sum.position));
    sum.ignore();
  endtask

  task automatic core_reset_after_writes(input int writes);
    string  what;
    longint words_before;

    what = $sformatf("core reset alone after %0d writes", writes);
    prepare_case("workload");
    sum.start(SLOT_WORDS * (strobe_count - 1));
    elem.restart();
    fork
      elem.play(0, elem.set_count);
      timed_writes();
      stop_checking_at(4 * SLOT_SETS);
      begin
        elem.wait_set(2 * SLOT_SETS + 8);
        scramble_settings(writes);
        elem.wait_set(5 * SLOT_SETS + SLOT_SETS / 2);
        #($urandom_range(0, 11000) * 1ps);
        rst_n = 1'b0;
        elem.stop();
        #(1us);
        rst_n = 1'b1;
      end
    join

    words_before = sum.transfers;
    check_settings(what);
    check_equal(sum.transfers, words_before, {what, ": no sum words while idle after it"});
    wait_ready_for_traffic();
    play_case();
    finish_case();
  endtask

  task automatic ring_reset_after_writes(input int writes);
    string what;
    what = $sformatf("ring reset alone after %0d writes", writes);
    prepare_case("workload");
    fork
      play_case(1'b0);
      begin
        elem.wait_set(SLOT_SETS / 2);
        rewrite_settings(writes);
        ring_reset_quiet(1us);
        ring.read_expect(NODE_TOP, REG_TABLE_ADDR, 32'h0, '1, {what, ": TABLE_ADDR cleared"});
        check_settings(what);
      end
    join
    finish_case();
  endtask

  // A lost reference drops lock, which resets the core. With the ring in reset
  // as well, every setting keeps its value, the quadrants' MUTE included.
  task automatic lock_loss(input bit with_ring_reset);
    string what;
    what = "lock loss alone";
    if (with_ring_reset)
      what = "lock loss during a ring reset";
    prepare_case("workload");
    sum.start(SLOT_WORDS * (strobe_count - 1));
    elem.restart();
    fork
      elem.play(0, elem.set_count);
      timed_writes();
      begin
        elem.wait_set(4 * SLOT_SETS + 8);
        if (with_ring_reset)
          setting_write(1, REG_MUTE, 32'h5);
        else
          setting_write(NODE_TOP, REG_LOOP_CTRL, config_value(NODE_TOP, REG_LOOP_CTRL));
        elem.wait_set(4 * SLOT_SETS + SLOT_SETS / 2);
        check(sum.mismatches == 0, {what, ": outputs matched before it"});
        sum.ignore();
        elem.stop();
        ring.hold();
        if (with_ring_reset)
          ring_rst_n = 1'b0;
        ref_run = 1'b0;
        #(REFERENCE_GAP);
        ref_run = 1'b1;
        #(RELOCK_TIME);
        ring_rst_n = 1'b1;
        wait_ring_cycles(8);
        ring.resume();
      end
    join

    check_settings(what);
    wait_status(32'h1 << STATUS_PLL_LOCK, 32'h1 << STATUS_PLL_LOCK, LOCK_TIMEOUT,
                {what, ": lock again"});
    if (with_ring_reset)
      write_config();
    wait_ready_for_traffic();
    play_case();
    finish_case();
  endtask

  // ----------------------------------------------------------------------------
  // Core reset under a ring reset
  // ----------------------------------------------------------------------------
  // MUTE writes wait across a core reset and the core takes them at its
  // release. They move every quadrant's MUTE away from 0, so a quadrant that
  // applies an older payload, or none, differs from the second slot on. The
  // ring reset follows before the ring side can send anything more, so the
  // core runs case reset_mute on the reset values of every top setting
  // without a replay, although its gains were last applied from a case that
  // tracks beam 1. The two calls release the core 200 ns apart with the
  // clocks in the same phase, so the MUTE payloads wait for an odd number
  // of ring cycles in one of them.
  task automatic core_reset_ring_held(input realtime release_delay);
    string       what;
    realtime     start;
    logic [31:0] gradient [2];

    what = $sformatf("core reset with MUTE writes waiting, released at %0.0f ns",
                     (MUTE_WAIT + release_delay) / 1ns);
    prepare_case("reset");
    load_case("reset_mute");
    align_clocks();
    start = $realtime;
    rst_n = 1'b0;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      setting_write(quadrant, REG_MUTE, config_value(quadrant, REG_MUTE));
    check($realtime - start < MUTE_WAIT, {what, ": MUTE writes done in time"});
    #(MUTE_WAIT + release_delay - ($realtime - start));
    rst_n = 1'b1;

    #(RING_RESET_FOLLOW);
    ring.hold();
    ring_rst_n = 1'b0;
    play_case(1'b0);
    ring_rst_n = 1'b1;
    wait_ring_cycles(8);
    ring.resume();

    wait_status(32'h1 << STATUS_SETTINGS, 32'h1 << STATUS_SETTINGS, SETTLE_TIMEOUT,
                {what, ": settings replayed after the ring reset"});
    finish_case();
    ring.read(NODE_TOP, REG_GRADIENT0, gradient[0]);
    ring.read(NODE_TOP, REG_GRADIENT1, gradient[1]);
    check_equal({gradient[0], gradient[1]}, gradient_lines[strobe_count - 1],
                {what, ": GRADIENT0 and GRADIENT1 at the end"});
  endtask

  // ----------------------------------------------------------------------------
  // Status snapshot across a core reset
  // ----------------------------------------------------------------------------
  // Two strobes after a core reset set zero_power for both beams. A second
  // core reset keeps that snapshot in STATUS, except that one in flight as it
  // starts may be taken with reset values. Each trial starts the reset a
  // little later, so that several of them miss the transfer.
  task automatic snapshot_over_reset();
    logic [31:0] zero_power;
    logic [31:0] status;
    int          kept;

    zero_power = (32'h1 << STATUS_ZERO0) | (32'h1 << STATUS_ZERO1);
    kept       = 0;
    sum.ignore();
    for (int trial = 0; trial < SNAPSHOT_TRIALS; trial++) begin
      pulse_reset(RESET_CORE, 2 * CORE_RESET_MIN);
      wait_ring_cycles(2);
      elem.play_slots(2, ZERO_POWER_SETS);
      wait_status(STICKY_CORE, zero_power, SETTLE_TIMEOUT,
                  "zero_power of both beams after two strobes");

      #(trial * SNAPSHOT_STEP);
      rst_n = 1'b0;
      #(SNAPSHOT_HOLD);
      read_status(status);
      rst_n = 1'b1;

      check((status & STICKY_CORE) == zero_power || (status & STICKY_CORE) == 32'h0,
            $sformatf("STATUS %08h during a core reset, trial %0d", status, trial));
      if ((status & STICKY_CORE) == zero_power)
        kept++;
    end
    note($sformatf("snapshot kept over %0d of %0d core resets", kept, SNAPSHOT_TRIALS));
    check(kept > 0, "STATUS keeps the last snapshot during a core reset");
  endtask

  task automatic run_resets();
    for (int writes = 3; writes >= 2; writes--)
      core_reset_after_writes(writes);
    for (int writes = 3; writes >= 2; writes--)
      ring_reset_after_writes(writes);
    for (int with_ring_reset = 0; with_ring_reset < 2; with_ring_reset++)
      lock_loss(1'(with_ring_reset));
    core_reset_ring_held(0ns);
    core_reset_ring_held(CLOCK_ALIGNMENT);
    snapshot_over_reset();
  endtask

  // ----------------------------------------------------------------------------
  // Minimum-length resets from a random state
  // ----------------------------------------------------------------------------
  task automatic randomise_settings();
    for (int group = 0; group < SETTING_COUNT; group++)
      setting_write(NODE_TOP, setting_address(group), $urandom & setting_mask(group));
    for (int quadrant = 0; quadrant < 4; quadrant++)
      setting_write(quadrant, REG_MUTE, $urandom_range(0, 15));
  endtask

  task automatic random_stalls();
    while (!background_stop) begin
      #($urandom_range(500, 3000) * 1ns);
      if (!background_stop)
        sum.stall($urandom_range(1, 700));
    end
  endtask

  // The first frame either starts in the first ring cycle after the release,
  // which may be lost but never half taken, or on the fourth edge, from which
  // frames are handled.
  task automatic first_ring_access(input string what, input bit fourth_edge);
    logic [31:0]  echo;
    logic [31:0]  value;
    return_kind_t kind;
    if (fourth_edge)
      repeat (4) @(posedge ring_clk);
    value = {28'h0, 4'(settings[6][3:0] + 4'd1)};
    ring.access(1'b1, NODE_TOP, REG_CAL_CHANNEL, value, echo, kind);
    if (kind == RETURN_ACK)
      remember(NODE_TOP, REG_CAL_CHANNEL, value);
    if (fourth_edge)
      check(kind == RETURN_ACK, {what, ": frame from the fourth ring edge handled"});
    note($sformatf("%s: frame from ring edge %0d after the release returned %s", what,
                   fourth_edge ? 4 : 1, kind.name()));
    wait_ring_cycles(8);
    ring.read_expect(NODE_TOP, REG_CAL_CHANNEL, settings[6], '1,
                     {what, ": first frame taken whole or not at all"});
  endtask

  // The last write puts a setting transfer in flight, and the reset follows
  // at a random point of it.
  task automatic random_state_then_reset(input reset_kind_t kind, input string what,
                                         input bit fourth_edge);
    int group;
    background_stop = 1'b0;
    sum.ignore();
    randomise_settings();
    fork
      elem.play_random();
      random_stalls();
      begin
        #($urandom_range(3000, 8000) * 1ns);
        group = $urandom_range(0, SETTING_COUNT - 1);
        setting_write(NODE_TOP, setting_address(group), $urandom & setting_mask(group));
        #($urandom_range(0, 600000) * 1ps);
        pulse_reset(kind, minimum_length(kind));
        if (kind == RESET_RING)
          first_ring_access(what, fourth_edge);
        background_stop = 1'b1;
        sum.end_stall();
        elem.stop();
      end
    join
  endtask

  task automatic run_reset_length();
    reset_kind_t kind;
    string       what;

    prepare_case("reset");
    for (int trial = 0; trial < 6; trial++) begin
      kind = reset_kind_t'(trial % 3);
      what = $sformatf("minimum %s reset from a random state", reset_name(kind));
      random_state_then_reset(kind, what, trial >= 3);
      case (kind)
        RESET_RING: begin
          ring.read_expect(NODE_TOP, REG_TABLE_ADDR, 32'h0, '1, {what, ": TABLE_ADDR cleared"});
          check_settings(what);
          write_config();
          pulse_reset(RESET_CORE, CORE_RESET_MIN);
        end
        RESET_CORE: begin
          wait_ring_cycles(8);
          check_settings(what);
          write_config();
        end
        default: begin
          shadow_defaults();
          wait_ring_cycles(8);
          check_settings(what);
          ring.read_expect(NODE_TOP, REG_TABLE_ADDR, 32'h0, '1, {what, ": TABLE_ADDR cleared"});
          setting_write(NODE_TOP, REG_PLL_CFG, {24'h0, PLL_TEST_CONFIG});
        end
      endcase
      prepare_case("reset", 1'b0);
      play_case();
      finish_case();
    end
  endtask

  // ----------------------------------------------------------------------------
  // Resets in each cycle of a setting transfer
  // ----------------------------------------------------------------------------
  // The addressed node writes at the edge that ends the third ring cycle after
  // the one in which the last byte leaves the bench, and the transfer to the
  // core starts there. The offsets step by a little more than a ring cycle, so
  // they fall at every ring cycle and at shifting core phases.
  function automatic realtime transfer_offset(input int step);
    return 5ns + step * (RING_PERIOD + RING_PERIOD / TRANSFER_OFFSETS);
  endfunction

  task automatic write_then_reset(input int unsigned node, input int unsigned address,
                                  input logic [31:0] data, input reset_kind_t kind,
                                  input realtime offset);
    logic [31:0]  echo;
    return_kind_t result;
    int           sent;

    sent = ring.frames_sent;
    fork
      ring.access(1'b1, node, address, data, echo, result);
      begin
        wait (ring.frames_sent != sent);
        repeat (4) @(posedge ring_clk);
        #(offset);
        pulse_reset(kind, minimum_length(kind));
      end
    join
    wait_ring_cycles(8);
    remember(node, address, data);
    if (kind == RESET_CORE)
      check(result == RETURN_ACK,
            $sformatf("write acknowledged across a core reset, returned %s", result.name()));
  endtask

  // The signs case changes SIGNS by a timed write, and a ring reset lands in
  // its transfer. Three slots show the new signs at the outputs.
  task automatic signs_play_with_ring_reset(input realtime offset);
    int last;
    last = timed_count - 1;
    play_sets    = strobe_sets[3] + 1;
    play_strobes = 4;
    play_words   = 3 * SLOT_WORDS;
    sum.start(play_words);
    elem.restart();
    fork
      elem.play(0, play_sets);
      begin
        for (int index = 0; index < last; index++) begin
          elem.wait_set(int'(timed_lines[index][63:48]));
          setting_write(timed_lines[index][47:40], timed_lines[index][39:32],
                        timed_lines[index][31:0]);
        end
        elem.wait_set(int'(timed_lines[last][63:48]));
        write_then_reset(timed_lines[last][47:40], timed_lines[last][39:32],
                         timed_lines[last][31:0], RESET_RING, offset);
        ring.read_expect(timed_lines[last][47:40], timed_lines[last][39:32],
                         timed_lines[last][31:0], '1,
                         "ring reset during a timed write's transfer, readback");
      end
    join
  endtask

  task automatic run_reset_transfer();
    string       what;
    logic [31:0] signs_value;

    prepare_case("signs");
    check(timed_count > 0, "case signs has a timed write");

    for (int step = 0; step < TRANSFER_OFFSETS; step++) begin
      what = $sformatf("core reset %0.1f ns into a SIGNS transfer", transfer_offset(step) / 1ns);
      write_config(REG_SIGNS);
      write_then_reset(NODE_TOP, REG_SIGNS, config_value(NODE_TOP, REG_SIGNS), RESET_CORE,
                       transfer_offset(step));
      check_settings(what);
      wait_ready_for_traffic();

      signs_play_with_ring_reset(transfer_offset(step));
      finish_case();
    end

    load_case("reset");
    load_tables();
    for (int step = 0; step < TRANSFER_OFFSETS; step++) begin
      what = $sformatf("both resets %0.1f ns into a SIGNS transfer", transfer_offset(step) / 1ns);
      signs_value = $urandom & setting_mask(0);
      write_then_reset(NODE_TOP, REG_SIGNS, signs_value, RESET_BOTH, transfer_offset(step));
      shadow_defaults();
      check_settings(what);
      setting_write(NODE_TOP, REG_PLL_CFG, {24'h0, PLL_TEST_CONFIG});
      prepare_case("reset", 1'b0);
      play_case();
      finish_case();
    end
  endtask

  // ----------------------------------------------------------------------------
  // Core reset release against the element stream
  // ----------------------------------------------------------------------------
  // The strobe set of case reset lands 0 to 6 cycles after the release of
  // rst_n, early or late in the cycle. It is taken by every level or by none.
  // Without it the outputs are only the second slot, which is all zero like
  // the first, and a quadrant out of step would show as tag_error.
  task automatic run_release();
    bit     taken [2][RELEASE_DELAYS];
    bit     reached;
    longint strobe_cycle;
    int     first_taken;

    prepare_case("reset");

    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < RELEASE_DELAYS; delay++) begin
        rst_n = 1'b0;
        #(2 * CORE_RESET_MIN);
        play_sets    = elem.set_count;
        play_strobes = strobe_count;
        play_words   = SLOT_WORDS * (strobe_count - 1);
        sum.start(play_words);
        elem.restart();
        fork
          elem.play(0, play_sets);
          begin
            elem.wait_set(0);
            strobe_cycle = elem.set_cycles[0] + strobe_sets[0] * SET_SPACING;
            wait_cycle(strobe_cycle - delay);
            #(phase ? 8ns : 2ns);
            rst_n = 1'b1;
          end
        join

        sum.wait_words(play_words, DRAIN_TIMEOUT, reached);
        sum.wait_quiet(200);
        taken[phase][delay] = sum.position == play_words;
        check(sum.position == play_words || sum.position == SLOT_WORDS,
              $sformatf("release %0d cycles before the strobe: %0d words, wanted %0d or %0d",
                        delay, sum.position, SLOT_WORDS, play_words));
        if (taken[phase][delay])
          check_equal(sum.word_cycles[0] - elem.strobe_cycles[1], FIRST_WORD_CYCLES,
                      "cycles from the second strobe to the first word");
        else
          check_equal(sum.word_cycles[0] - elem.strobe_cycles[2], FIRST_WORD_CYCLES,
                      "cycles from the second taken strobe to the first word");
        check_status(case_status[0] & STICKY_CORE,
                     $sformatf("release %0d cycles before the strobe, phase %0d: STATUS",
                               delay, phase));
      end

      first_taken = RELEASE_DELAYS;
      for (int delay = RELEASE_DELAYS - 1; delay >= 0; delay--)
        if (taken[phase][delay])
          first_taken = delay;
      for (int delay = 0; delay < RELEASE_DELAYS; delay++)
        check(taken[phase][delay] == (delay >= first_taken),
              $sformatf("strobe taken once released, phase %0d delay %0d", phase, delay));
      note($sformatf("release phase %0d: strobe taken from %0d cycles after the release",
                     phase, first_taken));
      check(first_taken == 3 || first_taken == 4,
            $sformatf("first set taken in the cycle after the third or fourth edge, phase %0d, got %0d",
                      phase, first_taken));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Early, late and missing strobes
  // ----------------------------------------------------------------------------
  // Case arming closes a slot after 84 sets, when beam 0's weight set is only
  // partly written, so both beams keep their weights for the next slot. Later
  // a slot of 94 sets leaves beam 1 armed, and the 84-set slot behind it
  // swaps that set in after beam 0's element 0 of the next sequence is on
  // the bus, which must reach beam 0's shadow set alone. The two short slots
  // overflow the channel buffer, which the case expects.
  task automatic run_strobes();
    run_case("strobes");
    run_case("arming");
  endtask

  // ----------------------------------------------------------------------------
  // Output stalls
  // ----------------------------------------------------------------------------
  // Stalls of 1 and 100 cycles are absorbed. Case stall adds one of 600 cycles
  // from word 58 of a slot, which passes the one-slot margin, so the rest of
  // that slot comes as zero words and the slot behind it is dropped. The
  // single stall of case stall_510 leaves the drain exactly 510 cycles behind,
  // after which every later slot must still come whole.
  task automatic run_stalls();
    prepare_case("workload");
    fork
      play_case();
      begin
        elem.wait_set(2 * SLOT_SETS + 100);
        sum.stall(1);
        elem.wait_set(3 * SLOT_SETS + 100);
        sum.stall(100);
      end
    join
    finish_case();

    run_case("stall");
    run_case("stall_510");
  endtask

  // ----------------------------------------------------------------------------
  // Table writes against engine reads
  // ----------------------------------------------------------------------------
  // Unchanged words are written again so that they reach the core while the
  // engine reads the tables (t_s + 154 to t_s + 185). A write let in ahead of
  // a read, or a read that returns the written word, changes the weights.
  task automatic engine_collisions();
    longint strobe_cycle;
    int     target;
    int     word;
    for (int index = 0; index < strobe_count - 1; index++) begin
      while (elem.strobe_cycles.size() <= index)
        @(posedge core_clk);
      strobe_cycle = elem.strobe_cycles[index];
      if (timed_write_near(strobe_cycle, strobe_cycle + 300))
        continue;
      target = index % 4;
      word   = $urandom_range(0, target[1] ? 255 : 511);
      ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(target[1], target[0], word));
      wait_cycle(strobe_cycle + 100 + (index * 7) % 60);
      ring.write(NODE_TOP, REG_TABLE_DATA, table_word(target[1], target[0], word));
    end
  endtask

  task automatic run_tables();
    logic [31:0] status;
    int          moved_word;

    prepare_case("tracking");

    ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(1'b1, 1'b1, 255));
    ring.read_expect(NODE_TOP, REG_TABLE_ADDR, table_address(1'b1, 1'b1, 255), '1,
                     "TABLE_ADDR readback");
    ring.write(NODE_TOP, REG_TABLE_DATA, cal_table1[255]);
    ring.read_expect(NODE_TOP, REG_TABLE_DATA, cal_table1[255], '1, "TABLE_DATA readback");
    ring.read_expect(NODE_TOP, REG_TABLE_ADDR, table_address(1'b1, 1'b1, 256), '1,
                     "TABLE_ADDR increments after a data write");
    ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, 1'b0, 511));
    ring.write(NODE_TOP, REG_TABLE_DATA, steer_table0[511]);
    ring.read_expect(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, 1'b0, 0), '1,
                     "TABLE_ADDR word wraps after 511");

    // With the reference stopped the core clock stands, so the first write
    // waits and the second and third overrun
    ref_run = 1'b0;
    #(REFERENCE_GAP);
    ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, 1'b1, 10));
    for (int word = 10; word < 13; word++)
      ring.write(NODE_TOP, REG_TABLE_DATA, steer_table1[word]);
    read_status(status);
    check(status[STATUS_TABLE_BUSY] && status[STATUS_OVERRUN],
          $sformatf("table_busy and table_overrun with the core clock stopped, STATUS %08h",
                    status));
    ring.read_expect(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, 1'b1, 11), '1,
                     "TABLE_ADDR counts only the accepted write");
    ring.read_expect(NODE_TOP, REG_TABLE_DATA, steer_table1[10], '1,
                     "TABLE_DATA keeps the accepted word");

    // The queued write keeps its address when TABLE_ADDR moves to a word
    // that the case reads, which would otherwise take the queued word
    for (int word = 511; word >= 0; word--)
      if (steer_loaded[1][word] && steer_table1[word] != steer_table1[10])
        moved_word = word;
    ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, 1'b1, moved_word));
    ref_run = 1'b1;
    wait_status(32'h1 << STATUS_TABLE_BUSY, 32'h0, SETTLE_TIMEOUT,
                "queued table write done once the core clock runs again");
    ring.write(NODE_TOP, REG_STATUS_CLEAR, 32'h1 << STATUS_OVERRUN);
    wait_status(32'h1 << STATUS_OVERRUN, 32'h0, SETTLE_TIMEOUT, "table_overrun cleared");

    wait_ready_for_traffic();
    fork
      play_case();
      engine_collisions();
    join
    finish_case();
  endtask

  // ----------------------------------------------------------------------------
  // Mute, zero power, signs and ring frames
  // ----------------------------------------------------------------------------
  task automatic frame_exchange(input logic [63:0] value, input int length,
                                input logic [63:0] expected, input int expected_length,
                                input string what);
    logic [63:0] back;
    int          back_length;
    ring.exchange(value, length, back, back_length);
    check(back_length == expected_length && back == expected,
          $sformatf("%s: returned %0d bytes %016h, wanted %0d bytes %016h",
                    what, back_length, back, expected_length, expected));
  endtask

  task automatic ring_frames();
    logic [31:0] value;
    logic [63:0] frame;

    // Nodes 5 to 7 do not exist
    for (int node = 5; node < 8; node++) begin
      frame = {8'(node), 8'(REG_ID), 32'h1234_5678, 16'h0};
      frame_exchange(frame, 6, frame, 6, $sformatf("frame to node %0d passes unchanged", node));
    end

    // Unknown and read-only addresses
    ring.read_expect(NODE_TOP, 8'h3F, 32'h0, '1, "unknown top address reads 0");
    ring.write(NODE_TOP, 8'h3F, 32'hDEAD_BEEF);
    ring.read_expect(NODE_TOP, 8'h3F, 32'h0, '1, "write to an unknown top address ignored");
    ring.read_expect(1, 8'h07, 32'h0, '1, "unknown quadrant address reads 0");
    ring.write(NODE_TOP, REG_ID, 32'h0);
    ring.read_expect(NODE_TOP, REG_ID, TOP_ID, '1, "top ID is read-only");
    ring.write(3, REG_ID, 32'h0);
    ring.read_expect(3, REG_ID, QUAD_ID_BASE + 3, '1, "quadrant ID is read-only");
    ring.write(NODE_TOP, REG_GRADIENT1, 32'hFFFF_FFFF);
    ring.read_expect(NODE_TOP, REG_GRADIENT1, gradient_lines[strobe_count - 1][31:0], '1,
                     "GRADIENT1 is read-only");
    ring.read_expect(NODE_TOP, REG_STATUS_CLEAR, 32'h0, '1, "STATUS_CLEAR reads 0");

    // A five-byte frame is ignored, bytes after the sixth pass unchanged. The
    // node acknowledges B0 before it can see the length of the frame.
    value = {28'h0, 4'(settings[6][3:0] + 4'd3)};
    frame = {8'h80 | 8'(NODE_TOP), 8'(REG_CAL_CHANNEL), value, 16'h0};
    frame_exchange(frame, 5, {frame[63:24] | 40'h40_0000_0000, 24'h0}, 5,
                   "five-byte frame passes with B0 acknowledged");
    ring.read_expect(NODE_TOP, REG_CAL_CHANNEL, settings[6], '1, "five-byte frame writes nothing");

    frame = {8'h80 | 8'(NODE_TOP), 8'(REG_CAL_CHANNEL), value, 16'hC33C};
    frame_exchange(frame, 8, frame | 64'h4000_0000_0000_0000, 8,
                   "eight-byte frame acknowledged, extra bytes unchanged");
    remember(NODE_TOP, REG_CAL_CHANNEL, value);
    ring.read_expect(NODE_TOP, REG_CAL_CHANNEL, value, '1, "eight-byte frame writes its first six");
  endtask

  // Case signs also gets a second valid set right behind some sets, which the
  // design must ignore
  task automatic run_controls();
    string names [3] = '{"mute", "zero_power", "signs"};

    foreach (names[index]) begin
      elem.extra_sets = names[index] == "signs";
      run_case(names[index]);
    end
    elem.extra_sets = 1'b0;

    ring.write(NODE_TOP, REG_STATUS_CLEAR, STICKY_ALL);
    wait_status(STICKY_ALL, 32'h0, SETTLE_TIMEOUT, "STATUS_CLEAR clears every sticky bit");
    ring_frames();
  endtask

  // ----------------------------------------------------------------------------
  // Random streams with resets
  // ----------------------------------------------------------------------------
  // A stream is slots of random sets from a core that has just left reset,
  // the first slot on zero weights and the others on weight set 1. The
  // kinds other than STREAM_PLAIN reset the core in its fourth slot while
  // the stream goes on, and check the slots that follow the release.
  task automatic run_stream(input stream_kind_t kind, input string what);
    stream_kind    = kind;
    stream_what    = what;
    stream_pending = 1'b1;
    wait (!stream_pending);
  endtask

  task automatic set_steer_word(input bit beam, input logic [31:0] word);
    if (beam)
      steer_table1[0] = word;
    else
      steer_table0[0] = word;
  endtask

  function automatic longint read_start(input bit beam);
    return elem.set_cycles[3 * SLOT_SETS] + TABLE_READ_START + TABLE_READ_BEAM * beam;
  endfunction

  // Words before the reset are checked, and the slots after the release
  // are predicted from the first set that the core can take
  task automatic core_reset_in_stream();
    check(sum.mismatches == 0 && sum.position >= 2 * SLOT_WORDS,
          $sformatf("%s: %0d words matched before the reset", stream_what, sum.position));
    sum.ignore();
    rst_n = 1'b0;
    #(CORE_RESET_MIN);
    rst_n = 1'b1;

    if (stream_kind == STREAM_TABLE_RESET) begin
      set_steer_word(stream_beam, stream_word);
      zero_gradient_weights(1, 0);
    end
    stream_first    = elem.set_from(cycle + 4);
    slot_weights[0] = 0;
    predict_stream(stream_first, SET_SPACING);
    sum.start(sum.expected_count);
  endtask

  // The release comes three cycles before the first cycle out of reset,
  // which falls at phase stream_phase of four cycles counted from set 0
  task automatic release_at_phase();
    longint release_cycle;
    elem.wait_set(3 * SLOT_SETS + SLOT_SETS / 4);
    release_cycle = cycle + 20;
    while ((release_cycle + 3 - elem.set_cycles[0]) % 4 != stream_phase)
      release_cycle++;
    wait_cycle(release_cycle - 19);
    #(DRIVE_DELAY + 19 * clocks.core_period - CORE_RESET_MIN);
    core_reset_in_stream();
  endtask

  // TABLE_ADDR goes to steering word 0 of the beam in the third slot, and
  // the TABLE_DATA write is timed to reach the core early in the engine's
  // reads of that beam after the fourth strobe, so that it waits for them.
  // A core reset then falls stream_fall cycles into the reads, or the
  // reference stops so that the core clock's last edge comes during them
  // and lock drops. The write must wait with table_busy at 1.
  task automatic table_write_in_stream();
    elem.wait_set(2 * SLOT_SETS + SLOT_SETS / 2);
    ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, stream_beam, 0));
    ring.read_expect(NODE_TOP, REG_STATUS, 32'h0, 32'h1 << STATUS_TABLE_BUSY,
                     {stream_what, ": table_busy before the write"});
    elem.wait_set(3 * SLOT_SETS);
    wait_cycle(read_start(stream_beam) - TABLE_WRITE_LEAD);
    fork
      ring.write(NODE_TOP, REG_TABLE_DATA, stream_word);
      begin
        if (stream_kind == STREAM_TABLE_RESET) begin
          wait_cycle(read_start(stream_beam) + stream_fall);
          #(DRIVE_DELAY);
          core_reset_in_stream();
        end else begin
          do begin
            @(posedge ref_clk);
            #(DRIVE_DELAY);
          end while (cycle + CLOCK_STOP_CYCLES < read_start(stream_beam) + 2);
          check(sum.mismatches == 0 && sum.position >= 2 * SLOT_WORDS,
                $sformatf("%s: %0d words matched before the loss", stream_what, sum.position));
          sum.ignore();
          elem.stop();
          ref_run = 1'b0;
        end
      end
    join
    if (stream_kind == STREAM_TABLE_LOCK) begin
      #(REFERENCE_GAP / 2);
      ring.read_expect(NODE_TOP, REG_STATUS, 32'h1 << STATUS_TABLE_BUSY,
                       (32'h1 << STATUS_TABLE_BUSY) | (32'h1 << STATUS_PLL_LOCK),
                       {stream_what, ": table_busy with the write taken and lock lost"});
      ref_run = 1'b1;
    end
  endtask

  task automatic stream_body();
    bit reached;

    wait_ready_for_traffic();
    scoreboard_settings();
    elem.load_random(stream_lead, stream_lengths);
    if (stream_shift_from >= 0)
      for (int index = stream_shift_from; index < elem.set_count; index++)
        elem.set_offsets[index]--;
    slot_weights    = '{default: 1};
    slot_weights[0] = 0;
    stream_first    = 0;
    predict_stream(0, SET_SPACING);
    sum.start(sum.expected_count);
    elem.restart();
    fork
      elem.play_offsets(0, elem.set_count);
      begin
        case (stream_kind)
          STREAM_RELEASE:     release_at_phase();
          STREAM_TABLE_RESET: table_write_in_stream();
          STREAM_TABLE_LOCK:  table_write_in_stream();
          default:            ;
        endcase
      end
    join

    if (stream_kind == STREAM_TABLE_LOCK)
      return;
    sum.wait_words(sum.expected_count, DRAIN_TIMEOUT, reached);
    check(reached, $sformatf("%s: %0d of %0d sum words delivered", stream_what, sum.position,
                             sum.expected_count));
    sum.wait_quiet(200);
    note($sformatf("%s: %0d of %0d words, %0d of them wrong", stream_what, sum.position,
                   sum.expected_count, sum.mismatches));
    check_equal(sum.position, sum.expected_count, {stream_what, ": sum word count"});
    if (sum.position > 0)
      check_equal(sum.word_cycles[0] - elem.set_cycles[strobe_after(stream_first, 1)],
                  FIRST_WORD_CYCLES,
                  {stream_what, ": cycles from the second strobe to the first word"});
    check_status((32'h1 << STATUS_ZERO0) | (32'h1 << STATUS_ZERO1),
                 {stream_what, ": STATUS at the end"});
  endtask

  initial begin : streamer
    forever begin
      wait (stream_pending);
      stream_body();
      stream_pending = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Settings across staggered resets
  // ----------------------------------------------------------------------------
  // The two pins are never low together in the first nine sequences, so
  // SIGNS and every quadrant's MUTE keep their written values, whatever the
  // PLL's lock does, and the core applies them again after its replay. The
  // last two hold both pins low together for the minimum overlap, which
  // clears them.
  task automatic write_stagger_settings();
    logic [3:0] values [4] = '{4'h8, 4'h9, 4'h2, 4'h6};
    setting_write(NODE_TOP, REG_SIGNS, {8'h0, STAGGER_SIGNS});
    for (int quadrant = 0; quadrant < 4; quadrant++)
      setting_write(quadrant, REG_MUTE, {28'h0, values[quadrant]});
  endtask

  // rst_n rises in the middle of a core cycle
  task automatic core_then_ring(input realtime gap);
    @(posedge core_clk);
    #(19.5 * clocks.core_period - CORE_RESET_MIN);
    rst_n = 1'b0;
    #(CORE_RESET_MIN);
    rst_n = 1'b1;
    #(gap);
    ring_rst_n = 1'b0;
    #(RING_RESET_MIN);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_then_core(input realtime gap);
    ring_rst_n = 1'b0;
    #(RING_RESET_MIN);
    ring_rst_n = 1'b1;
    #(gap);
    rst_n = 1'b0;
    #(CORE_RESET_MIN);
    rst_n = 1'b1;
  endtask

  // Lock drops while ring_rst_n is low, and ring_rst_n rises ring_hold after
  // the reference returns
  task automatic lock_loss_in_ring_reset(input realtime ring_hold);
    ring_rst_n = 1'b0;
    #(RING_PERIOD);
    ref_run = 1'b0;
    #(REFERENCE_GAP);
    ref_run = 1'b1;
    #(ring_hold);
    ring_rst_n = 1'b1;
  endtask

  task automatic overlapping_resets(input bit core_first);
    if (core_first)
      rst_n = 1'b0;
    else
      ring_rst_n = 1'b0;
    #(RESET_STAGGER);
    assert_reset(RESET_BOTH);
    #(CORE_RESET_MIN);
    if (core_first)
      rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
    #(RESET_STAGGER);
    release_reset(RESET_BOTH);
  endtask

  task automatic run_both_reset();
    string   what;
    realtime core_gaps [4] = '{1ns, 4ns, 7ns, 10ns};
    realtime ring_gaps [3] = '{5ns, 15ns, 30ns};
    realtime ring_holds [2] = '{REFERENCE_GAP, RELOCK_TIME};

    load_tables();
    write_config();
    write_stagger_settings();
    stream_lead       = 0;
    stream_lengths    = '{SLOT_SETS, SLOT_SETS};
    stream_shift_from = -1;

    for (int step = 0; step < 12; step++) begin
      ring.hold();
      if (step == 0) begin
        what = "SIGNS and MUTE written";
      end else if (step < 5) begin
        what = $sformatf("ring_rst_n falling %0.0f ns after rst_n rises",
                         core_gaps[step - 1] / 1ns);
        core_then_ring(core_gaps[step - 1]);
      end else if (step < 8) begin
        what = $sformatf("rst_n falling %0.0f ns after ring_rst_n rises",
                         ring_gaps[step - 5] / 1ns);
        ring_then_core(ring_gaps[step - 5]);
      end else if (step < 10) begin
        what = $sformatf("lock lost in a ring reset released %0.0f us after the reference returns",
                         ring_holds[step - 8] / 1us);
        lock_loss_in_ring_reset(ring_holds[step - 8]);
      end else begin
        what = "both resets overlapping for the minimum length, ring_rst_n first";
        if (step == 10)
          what = "both resets overlapping for the minimum length, rst_n first";
        overlapping_resets(step == 10);
        shadow_defaults();
      end
      wait_ring_cycles(8);
      ring.resume();

      check_settings(what);
      if (step >= 10)
        setting_write(NODE_TOP, REG_PLL_CFG, {24'h0, PLL_TEST_CONFIG});
      run_stream(STREAM_PLAIN, what);
      if (step >= 10)
        write_stagger_settings();
    end
  endtask

  // ----------------------------------------------------------------------------
  // Element sets against the capture steps
  // ----------------------------------------------------------------------------
  // Every strobe set must open a slot, also when the stream starts one set
  // before its first strobe, when the core leaves reset at any phase of the
  // stream, and when a slot of 255 sets puts the next strobe at the other
  // phase. At four multipliers a strobe set one cycle behind a taken set is
  // taken too, and the set before it sends no word.
  task automatic run_acceptance();
    string        what;
    stream_kind_t kind;

    load_tables();
    write_config();

    for (int trial = 0; trial < 8; trial++) begin
      if (trial == 7 && bf_pkg::NUM_CMUL != 4)
        break;
      kind              = STREAM_PLAIN;
      stream_lead       = 0;
      stream_lengths    = '{SLOT_SETS, SLOT_SETS};
      stream_shift_from = -1;
      if (trial == 0) begin
        what        = "stream led by a set without the strobe";
        stream_lead = 1;
      end else if (trial < 5) begin
        kind           = STREAM_RELEASE;
        stream_phase   = trial - 1;
        what           = $sformatf("core out of reset at phase %0d of the stream", stream_phase);
        stream_lengths = '{SLOT_SETS, SLOT_SETS, SLOT_SETS, SLOT_SETS, SLOT_SETS, SLOT_SETS};
      end else if (trial < 7) begin
        what           = "strobe at the other phase after a slot of 255 sets";
        stream_lengths = '{SLOT_SETS, SLOT_SETS - 1, SLOT_SETS, SLOT_SETS};
        if (trial == 6) begin
          what        = "stream led by a set, then a slot of 255 sets";
          stream_lead = 1;
        end
      end else begin
        what              = "strobe set one cycle behind a taken set";
        stream_lengths    = '{SLOT_SETS, SLOT_SETS, SLOT_SETS};
        stream_shift_from = 2 * SLOT_SETS;
      end
      pulse_reset(RESET_CORE, 2 * CORE_RESET_MIN);
      run_stream(kind, what);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Table writes against core resets
  // ----------------------------------------------------------------------------
  // Each trial writes steering word 0 of one beam, which every element reads
  // at gradient 0, with another word of the table. Six trials reset the core
  // while the write waits for the engine's reads, two stop the reference
  // instead, and the last writes the word while rst_n is held low. The new
  // word must act from the second slot after the core's release.
  task automatic run_table_reset();
    string what;
    int    fall_cycles [3] = '{3, 7, 11};

    load_case("reset");
    load_tables();
    write_config();
    stream_lead       = 0;
    stream_shift_from = -1;

    for (int trial = 0; trial < 9; trial++) begin
      // Word 0 of both beams is written again as the bench holds it, so a
      // write lost in one trial does not spill into the next
      for (int beam = 0; beam < 2; beam++) begin
        ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, 1'(beam), 0));
        ring.write(NODE_TOP, REG_TABLE_DATA, table_word(1'b0, 1'(beam), 0));
        wait_status(32'h1 << STATUS_TABLE_BUSY, 32'h0, SETTLE_TIMEOUT,
                    "steering word 0 written again");
      end

      stream_beam    = (trial < 6) ? 1'(trial / 3) : 1'(trial % 2);
      stream_word    = table_word(1'b0, stream_beam, (37 + 61 * trial) % 512);
      stream_lengths = '{SLOT_SETS, SLOT_SETS, SLOT_SETS, SLOT_SETS, SLOT_SETS, SLOT_SETS};
      pulse_reset(RESET_CORE, 2 * CORE_RESET_MIN);

      if (trial < 6) begin
        stream_fall = fall_cycles[trial % 3];
        what        = $sformatf("TABLE_DATA of beam %0d caught by rst_n %0d cycles into the reads",
                                stream_beam, stream_fall);
        run_stream(STREAM_TABLE_RESET, what);
      end else begin
        if (trial < 8) begin
          what = $sformatf("TABLE_DATA of beam %0d caught by a loss of lock", stream_beam);
          run_stream(STREAM_TABLE_LOCK, what);
          #(RELOCK_TIME);
        end else begin
          what  = $sformatf("TABLE_DATA of beam %0d accepted in a core reset", stream_beam);
          rst_n = 1'b0;
          ring.write(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, stream_beam, 0));
          ring.write(NODE_TOP, REG_TABLE_DATA, stream_word);
          rst_n = 1'b1;
        end
        set_steer_word(stream_beam, stream_word);
        stream_lengths = '{SLOT_SETS, SLOT_SETS};
        run_stream(STREAM_PLAIN, what);
      end
      ring.read_expect(NODE_TOP, REG_TABLE_ADDR, table_address(1'b0, stream_beam, 1), '1,
                       {what, ": TABLE_ADDR after the write"});
    end
  endtask

  // ----------------------------------------------------------------------------
  // Test mode
  // ----------------------------------------------------------------------------
  // With test_mode at 1 and scan_en at 0 the design runs on scan_clk, every
  // reset comes straight from its pin and lock is masked. The reference is
  // stopped, so the core runs only because of the mask. A frame whose first
  // byte waits on ring_in while ring_rst_n rises is taken at the next edge.
  // The run ends with the forwarded clocks in mode shift and in mode func.
  task automatic run_test_mode();
    logic [31:0]  echo;
    logic [31:0]  value;
    return_kind_t kind;

    ref_run = 1'b0;
    #(REFERENCE_GAP);
    test_mode = 1'b1;
    scan_run  = 1'b1;
    wait_status((32'h1 << STATUS_PLL_LOCK) | (32'h1 << STATUS_SETTINGS),
                32'h1 << STATUS_SETTINGS, SETTLE_TIMEOUT,
                "test mode: core out of reset with the PLL unlocked");
    check_settings("test mode");

    rst_n = 1'b0;
    wait_ring_cycles(2);
    wait_status(32'h1 << STATUS_SETTINGS, 32'h0, SETTLE_TIMEOUT,
                "test mode: core in reset while rst_n is low");
    rst_n = 1'b1;
    wait_status(32'h1 << STATUS_SETTINGS, 32'h1 << STATUS_SETTINGS, SETTLE_TIMEOUT,
                "test mode: settings replayed after rst_n");

    value = {28'h0, 4'(settings[6][3:0] + 4'd5)};
    ring.hold();
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    ring.resume();
    fork
      ring.access(1'b1, NODE_TOP, REG_CAL_CHANNEL, value, echo, kind);
      begin
        wait (ring_in_frame);
        #(5ns);
        ring_rst_n = 1'b1;
      end
    join
    check(kind == RETURN_ACK,
          $sformatf("test mode: frame at the release of ring_rst_n returned %s", kind.name()));
    remember(NODE_TOP, REG_CAL_CHANNEL, value);
    check_settings("test mode after a ring reset");

    // Mode shift with the PLL running behind the mux and the ring clock pin
    // stopped, so that a port which follows either of them shows. Both
    // resets are held, because a netlist's chains would otherwise shift
    // random data to the sum and ring outputs.
    ring.hold();
    wait_ring_cycles(8);
    assert_reset(RESET_BOTH);
    ref_run  = 1'b1;
    scan_en  = 1'b1;
    ring_run = 1'b0;
    #(REFERENCE_GAP);
    check_forwarded_clocks(1'b1, "mode shift");

    // Back to mode func
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_run  = 1'b0;
    ring_run  = 1'b1;
    #(CORE_RESET_MIN);
    release_reset(RESET_BOTH);
    check_forwarded_clocks(1'b0, "mode func after mode shift");
    wait_ring_cycles(8);
    ring.resume();
  endtask

  // ----------------------------------------------------------------------------
  // Run selection and verdict
  // ----------------------------------------------------------------------------
  initial begin : main
    string test;
    int    seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    gradients_checked = 0;
    gradients_skipped = 0;
    background_stop   = 1'b0;

    start_up();
    if (test == "both_reset" || test == "acceptance" || test == "table_reset")
      check_scoreboard();
    case (test)
      "workload":       run_workload();
      "tracking":       run_tracking();
      "resets":         begin run_resets(); run_both_reset(); end
      "reset_length":   run_reset_length();
      "reset_transfer": run_reset_transfer();
      "release":        run_release();
      "strobes":        run_strobes();
      "stalls":         run_stalls();
      "tables":         begin run_tables(); run_table_reset(); end
      "controls":       run_controls();
      "test_mode":      run_test_mode();
      "both_reset":     run_both_reset();
      "acceptance":     run_acceptance();
      "table_reset":    run_table_reset();
      default:          check(1'b0, {"known run name: ", test});
    endcase

    $display("Gradient lines: %0d read, %0d outside a readable window",
             gradients_checked, gradients_skipped);
    $display("Checks: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL run %s", test);
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_TIME);
    $display("Checks: %0d passed, %0d failed", checks_passed, checks_failed);
    $display("BENCH FAIL watchdog: the run did not finish within %0.1f us of simulation",
             WATCHDOG_TIME / 1us);
    $finish;
  end

endmodule
