// ============================================================================
// bf_tb_elem.sv
// Element bus driver for the case element sets
// ============================================================================

module bf_tb_elem
  import bf_tb_pkg::*;
(
  input  logic         core_clk,
  input  longint       cycle,
  output logic [255:0] elem_data,
  output logic         elem_valid,
  output logic         elem_slot
);

  localparam int MAX_SETS = 8192;

  // Bit 263 is 0 in every case line, so a 1 there marks the end of the file
  logic [263:0] sets [MAX_SETS];
  int           set_count;

  longint       strobe_cycles [$];
  longint       set_cycles [MAX_SETS];
  longint       set_offsets [MAX_SETS];
  int           current_set;
  bit           stop_request;
  bit           extra_sets;

  event         set_driven;

  initial begin
    elem_data    = '0;
    elem_valid   = 1'b0;
    elem_slot    = 1'b0;
    set_count    = 0;
    current_set  = -1;
    stop_request = 1'b0;
    extra_sets   = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Case loading
  // ----------------------------------------------------------------------------
  task automatic load(input string case_name);
    foreach (sets[index])
      sets[index] = {1'b1, 263'h0};
    $readmemh({"tests/cases/", case_name, "/elem.hex"}, sets);
    set_count = 0;
    while (set_count < MAX_SETS && !sets[set_count][263])
      set_count++;
    check(set_count > 0, $sformatf("case %s has element sets", case_name));
  endtask

  // Slots of the given lengths with one sample on every element, and a
  // strobe set that closes the last slot
  task automatic load_uniform(input logic [15:0] sample, input int lengths [$]);
    set_count = 0;
    foreach (lengths[slot])
      for (int index = 0; index < lengths[slot]; index++)
        sets[set_count++] = {7'h0, index == 0, {16{sample}}};
    sets[set_count++] = {7'h0, 1'b1, {16{sample}}};
  endtask

  // Random sets one every second cycle, as the converter sends them. A lead
  // of sets without the strobe comes first, then slots of the given lengths
  // and a strobe set that closes the last slot.
  task automatic load_random(input int lead, input int lengths [$]);
    set_count = 0;
    repeat (lead)
      add_random(1'b0);
    foreach (lengths[slot])
      for (int index = 0; index < lengths[slot]; index++)
        add_random(index == 0);
    add_random(1'b1);
  endtask

  function automatic void add_random(input bit strobe);
    sets[set_count]        = {7'h0, strobe, random_bus()};
    set_offsets[set_count] = 2 * set_count;
    set_count++;
  endfunction

  function automatic bit is_strobe(input int index);
    return sets[index][256];
  endfunction

  // ----------------------------------------------------------------------------
  // Bus driving
  // ----------------------------------------------------------------------------
  // Idle cycles carry random data and a random slot bit, which the design must
  // ignore while elem_valid is low.
  function automatic logic [255:0] random_bus();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  task automatic drive_idle();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    elem_valid = 1'b0;
    elem_slot  = 1'($urandom);
    elem_data  = random_bus();
  endtask

  task automatic drive_set(input int index);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    elem_valid = 1'b1;
    elem_slot  = sets[index][256];
    elem_data  = sets[index][255:0];
  endtask

  // A valid set right behind an accepted one must be ignored, so the random
  // data here never reaches the outputs.
  task automatic drive_extra();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    elem_valid = 1'b1;
    elem_slot  = 1'b0;
    elem_data  = random_bus();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      drive_idle();
  endtask

  // Sets first to last - 1, one every SET_SPACING cycles
  task automatic play(input int first, input int last);
    stop_request = 1'b0;
    for (int index = first; index < last && !stop_request; index++) begin
      drive_set(index);
      current_set       = index;
      set_cycles[index] = cycle;
      if (is_strobe(index))
        strobe_cycles.push_back(cycle);
      -> set_driven;
      for (int gap = 1; gap < SET_SPACING; gap++) begin
        if (gap == 1 && extra_sets && $urandom_range(3) == 0)
          drive_extra();
        else
          drive_idle();
      end
    end
    drive_idle();
  endtask

  // Sets first to last - 1 at their own offsets, counted from set first
  task automatic play_offsets(input int first, input int last);
    stop_request = 1'b0;
    for (int index = first; index < last && !stop_request; index++) begin
      if (index > first)
        idle(int'(set_offsets[index] - set_offsets[index - 1]) - 1);
      drive_set(index);
      current_set       = index;
      set_cycles[index] = cycle;
      if (is_strobe(index))
        strobe_cycles.push_back(cycle);
      -> set_driven;
    end
    drive_idle();
  endtask

  // First set on the pins at or after the given cycle, sets still to come
  // included, while play_offsets runs
  function automatic int set_from(input longint from_cycle);
    longint base;
    base = set_cycles[current_set] - set_offsets[current_set];
    for (int index = 0; index < set_count; index++)
      if (base + set_offsets[index] >= from_cycle)
        return index;
    return set_count;
  endfunction

  task automatic drive_random_set(input bit strobe);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    elem_valid = 1'b1;
    elem_slot  = strobe;
    elem_data  = random_bus();
    idle(SET_SPACING - 1);
  endtask

  // Random sets and slots of 40 to 400 sets, until stopped
  task automatic play_random();
    int until_strobe;
    stop_request = 1'b0;
    until_strobe = $urandom_range(40, 400);
    while (!stop_request) begin
      drive_random_set(until_strobe == 0);
      until_strobe = (until_strobe == 0) ? $urandom_range(40, 400) : until_strobe - 1;
    end
  endtask

  // Slots of random sets, each opened by its strobe set
  task automatic play_slots(input int slots, input int length);
    for (int index = 0; index < slots * length; index++)
      drive_random_set(index % length == 0);
    drive_idle();
  endtask

  task automatic stop();
    stop_request = 1'b1;
  endtask

  task automatic wait_set(input int index);
    while (current_set < index)
      @(set_driven);
  endtask

  task automatic restart();
    strobe_cycles.delete();
    current_set = -1;
  endtask

endmodule
