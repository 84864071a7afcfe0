module alignment_fifo
  import dmx_pkg::*;
(
  input  logic        clock_word,
  input  logic        reset_word,
  input  logic        word_valid,
  input  logic [2:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        fragment_end,
  input  logic        fragment_good,
  input  logic        crc_error,
  input  logic        code_error,
  output logic        full,
  output logic        committed,
  output logic        dropped,

  input  logic        clock_core,
  input  logic        reset_core,
  output logic        dropped_seen,
  output descriptor_t head,
  output logic        head_valid,
  output summary_t [1:0] behind,
  output logic [1:0]  behind_valid,
  input  logic        pop,
  input  logic        pop_read,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        read_last,
  output logic [71:0] read_data,
  output logic [7:0]  fill
);

  localparam int ADDRESS_BITS = SLOT_BITS + 2;
  localparam int SUMMARY_BITS = 2 + CROSSING_BITS + EVENT_BITS;

  function automatic logic [SLOT_BITS:0] to_gray(logic [SLOT_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [SLOT_BITS:0] from_gray(logic [SLOT_BITS:0] gray);
    logic [SLOT_BITS:0] value;
    value[SLOT_BITS] = gray[SLOT_BITS];
    for (int i = SLOT_BITS - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // the FIFO is reset as a whole, each side holding while either reset is seen
  logic word_reset, core_reset;

  reset_synchronizer word_hold (
    .clock(clock_word), .reset_in(reset_word | reset_core), .reset_out(word_reset)
  );
  reset_synchronizer core_hold (
    .clock(clock_core), .reset_in(reset_word | reset_core), .reset_out(core_reset)
  );

  logic [35:0]             even_memory [1 << ADDRESS_BITS];
  logic [35:0]             odd_memory  [1 << ADDRESS_BITS];
  logic [SUMMARY_BITS-1:0] descriptor_memory [FIFO_SLOTS];

  // write side
  logic [SLOT_BITS:0]                  write_slot, published_gray;
  logic [SLOT_BITS:0]                  free_gray, free_gray_seen;
  logic                                in_fragment, accepting;
  logic [7:0]                          words_seen;
  logic [CROSSING_BITS+EVENT_BITS-1:0] numbers;
  logic                                commit;
  logic [SLOT_BITS:0]                  dropped_count, dropped_gray;

  synchronizer #(.WIDTH(SLOT_BITS + 1)) free_to_word (
    .clock(clock_word), .reset(word_reset), .in(free_gray), .out(free_gray_seen)
  );

  // 128 slots held: the Gray codes differ in their two top bits only
  assign full   = word_reset
                  || to_gray(write_slot) == {~free_gray_seen[SLOT_BITS -: 2], free_gray_seen[SLOT_BITS-2:0]};
  assign commit = in_fragment && accepting && fragment_good && words_seen == 8'hFF;

  always_ff @(posedge clock_word or posedge word_reset) begin
    if (word_reset) begin
      write_slot     <= '0;
      published_gray <= '0;
      in_fragment    <= 1'b0;
      accepting      <= 1'b0;
      words_seen     <= '0;
      committed      <= 1'b0;
      dropped        <= 1'b0;
      dropped_count  <= '0;
      dropped_gray   <= '0;
    end else begin
      published_gray <= to_gray(write_slot);
      committed      <= fragment_end && commit;
      dropped        <= fragment_end && !commit;
      dropped_count  <= dropped_count + (SLOT_BITS + 1)'(dropped);
      dropped_gray   <= to_gray(dropped_count);

      if (word_valid) begin
        if (word_index == 3'd0) begin
          in_fragment <= 1'b1;
          accepting   <= !full;
          words_seen  <= 8'b1;
        end else begin
          words_seen[word_index] <= 1'b1;
        end
      end

      if (fragment_end) begin
        in_fragment <= 1'b0;
        if (commit) write_slot <= write_slot + 1'b1;
      end
    end
  end

  // The descriptor is written at fragment_end, one word cycle before the
  // committed count that publishes it, so the read side's early reads of a
  // slot that has just reached it never race the write.
  always_ff @(posedge clock_word) begin
    if (word_valid && word_index == 3'd0) numbers <= word_data;
    if (fragment_end && in_fragment && accepting)
      descriptor_memory[write_slot[SLOT_BITS-1:0]] <= {crc_error, code_error, numbers};
  end

  // entry assembly
  // The check bits are linear in the data, so the even word's share is
  // encoded as it arrives and the odd word's share is added to it.
  logic [71:0]             first_share, entry;
  logic                    entry_valid;
  logic [ADDRESS_BITS-1:0] entry_address;

  always_ff @(posedge clock_word or posedge word_reset) begin
    if (word_reset) entry_valid <= 1'b0;
    else            entry_valid <= word_valid && word_index[0] && in_fragment && accepting;
  end

  always_ff @(posedge clock_word) begin
    if (word_valid && !word_index[0]) first_share <= make_entry(word_data, 32'd0);
    entry         <= first_share ^ make_entry(32'd0, word_data);
    entry_address <= {write_slot[SLOT_BITS-1:0], word_index[2:1]};

    if (entry_valid) begin
      even_memory[entry_address] <= entry[71:36];
      odd_memory[entry_address]  <= entry[35:0];
    end
  end

  // descriptor window
  logic [SLOT_BITS:0]      published_gray_seen, published_seen;
  logic [SLOT_BITS:0]      popped;
  logic [SLOT_BITS-1:0]    head_slot;
  logic [SUMMARY_BITS-1:0] descriptor_output;

  synchronizer #(.WIDTH(SLOT_BITS + 1)) published_to_core (
    .clock(clock_core), .reset(core_reset), .in(published_gray), .out(published_gray_seen)
  );

  always_ff @(posedge clock_core or posedge core_reset) begin
    if (core_reset) published_seen <= '0;
    else            published_seen <= from_gray(published_gray_seen);
  end

  // The head and the two slots behind it are held in registers, and the
  // memory reads the first of them that is not loaded, or the slot after them
  // once all three are. A register loaded from a slot that the next cycle sees
  // committed is valid, so the head is current in the first cycle in which its
  // slot is committed. Every slot ahead of the one read was loaded, so the
  // synchronized count is at or past the read slot and differs from it only
  // once the slot is committed. The two Gray codes are compared as they are,
  // to keep the decode out of the valid flags and the read address.
  logic [2:0][SUMMARY_BITS-1:0] window;
  logic [2:0]                   loaded, kept, arriving;
  logic [1:0]                   missing, output_index, landing_index;
  logic [SLOT_BITS:0]           read_pointer, output_gray;
  logic                         output_committed, skip;
  logic                         shift;

  // A memory output that lands in this cycle is not read again: the read
  // moves on to the slot after it, so that the window refills one register
  // a cycle.
  assign shift        = pop && loaded[0];
  assign missing      = !loaded[0] ? 2'd0 : !loaded[1] ? 2'd1 : !loaded[2] ? 2'd2 : 2'd3;
  assign skip         = output_committed && output_index == missing && missing != 2'd3;
  assign read_pointer = popped + (SLOT_BITS + 1)'(missing) + (SLOT_BITS + 1)'(skip);

  always_ff @(posedge clock_core) begin
    descriptor_output <= descriptor_memory[read_pointer[SLOT_BITS-1:0]];
  end

  // output_index is the entry that the memory output belongs to, counted
  // from the head after the pop of its read cycle
  assign output_committed = published_gray_seen != output_gray;
  assign kept             = shift ? {1'b0, loaded[2:1]} : loaded;
  assign landing_index    = output_index - 2'(shift);

  always_comb begin
    for (int j = 0; j < 3; j++) arriving[j] = output_committed && landing_index == 2'(j);
  end

  always_ff @(posedge clock_core or posedge core_reset) begin
    if (core_reset) begin
      loaded       <= '0;
      output_index <= '0;
      output_gray  <= '0;
    end else begin
      loaded       <= kept | arriving;
      output_index <= missing + 2'(skip) - 2'(shift);
      output_gray  <= to_gray(read_pointer);
    end
  end

  always_ff @(posedge clock_core) begin
    if (shift && loaded[1])       window[0] <= window[1];
    else if (shift || !loaded[0]) window[0] <= descriptor_output;
    if (shift && loaded[2])       window[1] <= window[2];
    else if (shift || !loaded[1]) window[1] <= descriptor_output;
    if (shift || !loaded[2])      window[2] <= descriptor_output;
  end

  // the builder lies half the die away, so it sees flip-flops only
  assign head_valid   = loaded[0];
  assign head_slot    = popped[SLOT_BITS-1:0];
  assign head         = {window[0], head_slot};
  assign behind       = window[2:1];
  assign behind_valid = loaded[2:1];

  // in-order slot release
  // Reads come in slot order, so the free pointer can move to just past the
  // last slot read, and up to the pop pointer once no popped slot awaits a read.
  logic [SLOT_BITS:0] free, pending, read_distance;

  assign read_distance = {1'b0, SLOT_BITS'(read_address[ADDRESS_BITS-1:2] + 1'b1 - free[SLOT_BITS-1:0])};

  always_ff @(posedge clock_core or posedge core_reset) begin
    if (core_reset) begin
      popped    <= '0;
      pending   <= '0;
      free      <= '0;
      free_gray <= '0;
      fill      <= '0;
    end else begin
      if (pop && head_valid)
        popped <= popped + 1'b1;
      pending <= pending + (SLOT_BITS + 1)'(pop && head_valid && pop_read)
                         - (SLOT_BITS + 1)'(read_enable && read_last && pending != '0);
      if (read_enable && read_last && pending != '0)
        free <= free + (read_distance == '0 ? (SLOT_BITS + 1)'(FIFO_SLOTS) : read_distance);
      else if (pending == '0)
        free <= popped;
      free_gray <= to_gray(free);
      fill      <= 8'(published_seen - free);
    end
  end

  // dropped count
  // A K27.7 stream without commas drops a fragment every symbol, faster than a
  // pulse synchronizer can take them, so the count crosses Gray-coded and the
  // core side pulses once per cycle until it has caught up. Drops come at most
  // once per symbol (48.1 M/s), so the backlog stays a few counts.
  logic [SLOT_BITS:0] dropped_gray_seen, dropped_seen_count, dropped_counted;

  synchronizer #(.WIDTH(SLOT_BITS + 1)) dropped_to_core (
    .clock(clock_core), .reset(core_reset), .in(dropped_gray), .out(dropped_gray_seen)
  );

  always_ff @(posedge clock_core or posedge core_reset) begin
    if (core_reset) begin
      dropped_seen_count <= '0;
      dropped_counted    <= '0;
      dropped_seen       <= 1'b0;
    end else begin
      dropped_seen_count <= from_gray(dropped_gray_seen);
      dropped_seen       <= dropped_counted != dropped_seen_count;
      if (dropped_counted != dropped_seen_count) dropped_counted <= dropped_counted + 1'b1;
    end
  end

  // read side, memory output register then fabric register
  logic [35:0] even_output, odd_output;

  always_ff @(posedge clock_core) begin
    if (read_enable) begin
      even_output <= even_memory[read_address];
      odd_output  <= odd_memory[read_address];
    end
    read_data <= {even_output, odd_output};
  end

`ifndef SYNTHESIS
  logic [FIFO_SLOTS-1:0] awaiting;

  always_ff @(posedge clock_core or posedge core_reset) begin
    if (core_reset) begin
      awaiting <= '0;
    end else begin
      if (pop && head_valid && pop_read) awaiting[head_slot] <= 1'b1;
      if (read_enable && read_last) begin
        assert (awaiting[read_address[ADDRESS_BITS-1:2]])
          else $error("alignment_fifo: last read of slot %0d, which awaits no read", read_address[ADDRESS_BITS-1:2]);
        awaiting[read_address[ADDRESS_BITS-1:2]] <= 1'b0;
      end
    end
  end

  // reads must follow the order of the popped slots
  always @(posedge clock_core) begin
    if (!core_reset && read_enable && read_last) begin
      for (int j = 0; j < FIFO_SLOTS; j++) begin
        logic [SLOT_BITS-1:0] slot;
        slot = SLOT_BITS'(free[SLOT_BITS-1:0] + j);
        if (slot == read_address[ADDRESS_BITS-1:2]) break;
        assert (!awaiting[slot])
          else $error("alignment_fifo: slot %0d read before slot %0d", read_address[ADDRESS_BITS-1:2], slot);
      end
    end
  end
`endif

endmodule
