// ============================================================================
// bf_chbuf.sv
// Ping-pong channel buffer and output drain
// ============================================================================

module bf_chbuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] word_data,
  input  logic        word_valid,
  input  logic        word_beam,
  input  logic        word_slot,

  output logic [1:0]  buffer_write_cs,
  output logic [8:0]  buffer_write_address,
  output logic [31:0] buffer_write_data,
  output logic [1:0]  buffer_read_cs,
  output logic [8:0]  buffer_read_address,
  input  logic [31:0] buffer_read_data0,
  input  logic [31:0] buffer_read_data1,

  output logic [31:0] sum_data,
  output logic        sum_beam,
  output logic        sum_valid,
  input  logic        sum_ready,

  output logic        overflow_event,
  output logic        long_slot_event
);

  localparam int QUEUE_DEPTH = 4;

  // ----------------------------------------------------------------------------
  // Writer
  // ----------------------------------------------------------------------------
  logic       write_started;
  logic       write_half;
  logic [8:0] write_index;
  logic       strobe_word;
  logic       write_enable;

  assign strobe_word  = word_valid && word_slot && !word_beam;
  assign write_enable = word_valid && (strobe_word || (write_started && !write_index[8]));

  // The strobe word opens the other half, so its address is formed here
  // rather than one cycle later from the updated half.
  assign buffer_write_address = strobe_word ? {!write_half, 8'h00} : {write_half, write_index[7:0]};
  assign buffer_write_data    = word_data;
  assign buffer_write_cs[0]   = write_enable && !word_beam;
  assign buffer_write_cs[1]   = write_enable && word_beam;

  // Half and word index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_started <= 1'b0;
      write_half    <= 1'b0;
      write_index   <= 9'd0;
    end else if (strobe_word) begin
      write_started <= 1'b1;
      write_half    <= !write_half;
      write_index   <= 9'd0;
    end else if (write_enable && word_beam) begin
      write_index <= write_index + 9'd1;
    end
  end

  // Long slot
  assign long_slot_event = word_valid && write_started && !strobe_word && write_index[8];

  // ----------------------------------------------------------------------------
  // Complete halves
  // ----------------------------------------------------------------------------
  logic       closing;
  logic [8:0] closing_length;
  logic       completed;
  logic       waiting_valid;
  logic [8:0] waiting_length;
  logic       candidate_valid;
  logic [8:0] candidate_length;
  logic       dropped;

  // A half counts as complete once beam 1's strobe word is written, so the
  // drain start does not depend on the spacing of the two beams.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing        <= 1'b0;
      closing_length <= 9'd0;
    end else if (strobe_word) begin
      closing        <= write_started;
      closing_length <= write_index;
    end else if (word_valid && word_beam) begin
      closing <= 1'b0;
    end
  end

  assign completed = closing && word_valid && word_beam && word_slot;

  // Both a waiting half and a newly complete one are the half the writer is
  // not in. The writer entering a waiting half that the drain has not
  // started drops its slot.
  assign dropped          = strobe_word && waiting_valid;
  assign candidate_valid  = completed || (waiting_valid && !strobe_word);
  assign candidate_length = completed ? closing_length : waiting_length;

  // ----------------------------------------------------------------------------
  // Drain
  // ----------------------------------------------------------------------------
  logic       drain_active;
  logic       drain_half;
  logic [7:0] drain_word;
  logic       drain_beam;
  logic       drain_lost;
  logic [8:0] drain_length;
  logic [2:0] occupancy;
  logic       issue;
  logic       last_issue;
  logic       take;
  logic       in_length;
  logic       collision;
  logic       abandon;
  logic       queued;

  assign issue      = drain_active && !occupancy[2];
  assign last_issue = issue && (drain_word == 8'hFF) && drain_beam;
  assign take       = candidate_valid && (!drain_active || last_issue);
  assign in_length  = {1'b0, drain_word} < drain_length;

  // The writer may not pass the drain in read order within the drained half.
  // A word whose read goes out in the cycle of the colliding write counts as
  // unread, because the macro gives no defined data for that case.
  assign collision = write_enable
                  && drain_active
                  && !drain_lost
                  && (buffer_write_address[8] == drain_half)
                  && ({drain_word, drain_beam} <= {buffer_write_address[7:0], word_beam});

  // A collision before the first read drops the half. Filling it with zeros
  // instead would leave the drain one cycle late for every later half. The
  // read issued in that cycle is discarded.
  assign abandon = collision && (drain_word == 8'h00) && !drain_beam;
  assign queued  = issue && !abandon;

  assign overflow_event = collision || dropped;

  // Waiting half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid  <= 1'b0;
      waiting_length <= 9'd0;
    end else begin
      waiting_valid <= candidate_valid && !take;
      if (completed) begin
        waiting_length <= closing_length;
      end
    end
  end

  // Drain position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_half   <= 1'b0;
      drain_word   <= 8'h00;
      drain_beam   <= 1'b0;
      drain_lost   <= 1'b0;
      drain_length <= 9'd0;
    end else if (take) begin
      drain_active <= 1'b1;
      drain_half   <= !write_half;
      drain_word   <= 8'h00;
      drain_beam   <= 1'b0;
      drain_lost   <= 1'b0;
      drain_length <= candidate_length;
    end else begin
      if (last_issue || abandon) begin
        drain_active <= 1'b0;
      end
      if (issue) begin
        drain_beam <= !drain_beam;
        if (drain_beam) begin
          drain_word <= drain_word + 8'h01;
        end
      end
      if (collision) begin
        drain_lost <= 1'b1;
      end
    end
  end

  // Reads of padding and of lost words are skipped
  assign buffer_read_address = {drain_half, drain_word};
  assign buffer_read_cs[0]   = issue && !drain_beam && in_length && !drain_lost;
  assign buffer_read_cs[1]   = issue && drain_beam && in_length && !drain_lost;

  // ----------------------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------------------
  logic        macro_valid;
  logic        macro_beam;
  logic        macro_zero;
  logic        capture_valid;
  logic        capture_beam;
  logic        capture_zero;
  logic [31:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid   <= 1'b0;
      macro_beam    <= 1'b0;
      macro_zero    <= 1'b0;
      capture_valid <= 1'b0;
      capture_beam  <= 1'b0;
      capture_zero  <= 1'b0;
    end else begin
      macro_valid   <= queued;
      macro_beam    <= drain_beam;
      macro_zero    <= drain_lost || collision || !in_length;
      capture_valid <= macro_valid;
      capture_beam  <= macro_beam;
      capture_zero  <= macro_zero;
    end
  end

  // Zero or read word
  always_comb begin
    if (capture_zero) begin
      capture_data = 32'h0000_0000;
    end else if (capture_beam) begin
      capture_data = buffer_read_data1;
    end else begin
      capture_data = buffer_read_data0;
    end
  end

  // ----------------------------------------------------------------------------
  // Port feedback
  // ----------------------------------------------------------------------------
  // sum_ready reaches only the output register enables and this register, so
  // the queue and the drain learn of a transfer one cycle after its edge.
  logic ready_seen;
  logic valid_seen;
  logic taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      ready_seen <= sum_ready;
      valid_seen <= sum_valid;
    end
  end

  assign taken = ready_seen && valid_seen;

  // Words issued and not yet taken are the count less the transfer at the
  // last edge, as if the count had seen sum_ready directly.
  logic [2:0] issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 3'd0;
    end else if (queued && !taken) begin
      issued <= issued + 3'd1;
    end else if (taken && !queued) begin
      issued <= issued - 3'd1;
    end
  end

  assign occupancy = issued - 3'(taken);

  // ----------------------------------------------------------------------------
  // Skid queue
  // ----------------------------------------------------------------------------
  // Every read word is written here and stays until the port has taken it,
  // the head also while it is on the output registers. Every issued word has
  // a place reserved until it leaves, so the free-running read capture is
  // always emptied in time. The head entry is freed one cycle after its
  // transfer at the port.
  logic [QUEUE_DEPTH-1:0][31:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_beam;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;
  logic [2:0]                   waiting;
  logic [1:0]                   head;
  logic [1:0]                   after_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_data  <= '0;
      queue_beam  <= '0;
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (capture_valid) begin
        queue_data[queue_write] <= capture_data;
        queue_beam[queue_write] <= capture_beam;
        queue_write             <= queue_write + 2'd1;
      end
      queue_read  <= queue_read + 2'(taken);
      queue_count <= queue_count + 3'(capture_valid) - 3'(taken);
    end
  end

  // Entries not yet taken, the output registers' word included
  assign waiting    = queue_count - 3'(taken);
  assign head       = queue_read + 2'(taken);
  assign after_head = head + 2'd1;

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------
  // An empty output takes the captured word. A full one, when its word is
  // taken, takes the entry behind the head, or the captured word if there is
  // none. Data and beam keep the last word while the output is empty.
  logic        next_from_queue;
  logic        next_valid;
  logic        next_beam;
  logic [31:0] next_data;
  logic        output_load;

  assign next_from_queue = sum_valid && (waiting >= 3'd2);
  assign next_valid      = next_from_queue || capture_valid;
  assign next_beam       = next_from_queue ? queue_beam[after_head] : capture_beam;
  assign next_data       = next_from_queue ? queue_data[after_head] : capture_data;
  assign output_load     = !sum_valid || sum_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (output_load) begin
      sum_valid <= next_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_beam <= 1'b0;
      sum_data <= '0;
    end else if (output_load && next_valid) begin
      sum_beam <= next_beam;
      sum_data <= next_data;
    end
  end

endmodule
