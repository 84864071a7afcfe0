module spy_writer (
  input  logic        clock_word,
  input  logic        reset_word,
  input  logic [15:0] crossing_nibbles,
  input  logic        word_valid,
  input  logic [2:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        fragment_end,
  input  logic        fragment_good,
  input  logic        crc_error,
  input  logic        code_error,

  input  logic        clock_core,
  input  logic        reset_core,
  input  logic        run,
  input  logic        freeze,
  input  logic        stop,
  input  logic [5:0]  after_start,
  input  logic        after_single,
  input  logic        error_freeze,
  output logic        active,
  output logic        done,
  output logic        own_error,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);

  localparam int         SLOTS           = 56;
  localparam logic [8:0] STATUS_BASE     = 9'd448;
  localparam logic [8:0] SUMMARY_ADDRESS = 9'd504;

  // bit 0 marks the two capturing states
  localparam logic [2:0] IDLE   = 3'b000;
  localparam logic [2:0] BEFORE = 3'b001;
  localparam logic [2:0] AFTER  = 3'b011;
  localparam logic [2:0] ENDING = 3'b010;
  localparam logic [2:0] DONE   = 3'b100;

  logic reset_local;

  reset_synchronizer word_hold (
    .clock(clock_word), .reset_in(reset_word), .reset_out(reset_local)
  );

  // commands from the core
  // run resets high, so a writer released in the middle of a capture waits
  // for the next arm instead of starting on a level it did not see rise
  logic run_seen, freeze_seen, stop_seen;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) run_sync (
    .clock(clock_word), .reset(reset_local), .in(run), .out(run_seen)
  );
  synchronizer #(.WIDTH(2)) command_sync (
    .clock(clock_word), .reset(reset_local), .in({freeze, stop}), .out({freeze_seen, stop_seen})
  );

  logic [2:0] state;
  logic       run_last;
  logic       error_enable;
  logic [5:0] slot, after_count;
  logic       wrapped, frozen, own_frozen, stopped;
  logic       slot_last, after_final;
  logic [5:0] after_left;
  (* keep *) logic [15:0] nibbles_held;
  logic [15:0] crossing_count;
  logic       taking, any_word;
  logic [3:0] words;

  logic       capturing, start, in_after, error_now, record, take_word, last_record;
  logic [5:0] after_next;

  assign capturing  = state[0];
  assign start      = state == IDLE && run_seen && !run_last;
  assign take_word  = capturing && word_valid && (word_index == 3'd0 || taking);
  assign record     = capturing && fragment_end && (taking || !any_word);
  assign error_now  = error_enable && (crc_error || code_error);
  assign in_after   = state == AFTER || freeze_seen || error_now;
  assign after_next = after_count + 6'd1;
  assign last_record = record && in_after && after_final;

  // last step of the side's Gray decode, beside the writer
  // The nibbles are copied into registers of the writer's own, marked keep so
  // that synthesis merges neither them nor the logic behind them across the
  // side, and the decode ends in the write data. Bit 4n of a decoded nibble is
  // the parity of its Gray code, so each bit takes those of the nibbles above.
  function automatic logic [15:0] from_nibbles(logic [15:0] nibbles);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i] = nibbles[i];
      for (int n = i / 4 + 1; n < 4; n++) value[i] ^= nibbles[4 * n];
    end
    return value;
  endfunction

  (* keep *)
  always_ff @(posedge clock_word) begin
    nibbles_held <= crossing_nibbles;
  end

  assign crossing_count = from_nibbles(nibbles_held);

  always_ff @(posedge clock_word or posedge reset_local) begin
    if (reset_local) begin
      state        <= IDLE;
      run_last     <= 1'b1;
      error_enable <= 1'b0;
      slot         <= '0;
      after_count  <= '0;
      slot_last    <= 1'b0;
      after_final  <= 1'b0;
      after_left   <= '0;
      wrapped      <= 1'b0;
      frozen       <= 1'b0;
      own_frozen   <= 1'b0;
      stopped      <= 1'b0;
      taking       <= 1'b0;
      any_word     <= 1'b0;
      words        <= '0;
    end else begin
      run_last <= run_seen;

      // fragment tracking, in every state
      if (word_valid) any_word <= 1'b1;
      if (take_word) begin
        taking <= 1'b1;
        words  <= 4'(word_index) + 4'd1;
      end
      if (fragment_end) begin
        any_word <= 1'b0;
        taking   <= 1'b0;
        words    <= '0;
      end

      if (!run_seen) begin
        state  <= IDLE;
        taking <= 1'b0;
      end else if (start) begin
        state        <= BEFORE;
        error_enable <= error_freeze;
        slot         <= '0;
        after_count  <= '0;
        slot_last    <= 1'b0;
        after_left   <= after_start;
        after_final  <= after_single;
        wrapped      <= 1'b0;
        frozen       <= 1'b0;
        own_frozen   <= 1'b0;
        stopped      <= 1'b0;
        taking       <= 1'b0;
      end else if (capturing) begin
        // The records before the freeze are the slot less the records after
        // it, until the slot wraps before the freeze. Only the wrap is kept
        // then, because the core takes at most 55 of them. The last slot and
        // the last record after the freeze are found a record ahead.
        if (record) begin
          slot      <= slot_last ? '0 : slot + 6'd1;
          slot_last <= slot == 6'(SLOTS - 2);
          if (in_after) begin
            after_count <= after_next;
            after_left  <= after_left - 6'd1;
            after_final <= after_left == 6'd1;
          end else if (slot_last) begin
            wrapped <= 1'b1;
          end
          if (state == BEFORE && !freeze_seen && error_now) own_frozen <= 1'b1;
        end

        if (in_after && (record || (state == BEFORE && freeze_seen))) begin
          state  <= AFTER;
          frozen <= 1'b1;
        end

        if (last_record) begin
          state <= ENDING;
        end else if (stop_seen) begin
          state   <= ENDING;
          stopped <= 1'b1;
        end
      end else if (state == ENDING) begin
        state <= DONE;
      end
    end
  end

  // record words, record status and the summary
  // The status and the summary leave the word's bits above their own fields,
  // which no read uses, so those bits need no multiplexer.
  logic        write_enable;
  logic [8:0]  write_address;
  logic [35:0] write_data;

  always_comb begin
    write_enable     = 1'b0;
    write_address    = {slot, word_index};
    write_data       = {4'd0, word_data};
    if (state == ENDING) begin
      write_enable     = 1'b1;
      write_address    = SUMMARY_ADDRESS;
      write_data[15:0] = {stopped, own_frozen, frozen, wrapped, after_count, slot};
    end else if (record) begin
      write_enable     = 1'b1;
      write_address    = STATUS_BASE | 9'(slot);
      write_data[22:0] = {fragment_good, code_error, crc_error, words, crossing_count};
    end else if (take_word) begin
      write_enable     = 1'b1;
    end
  end

  // read request, held beside the memory
  logic       read_held;
  logic [8:0] address_held;

  always_ff @(posedge clock_core or posedge reset_core) begin
    if (reset_core) read_held <= 1'b0;
    else            read_held <= read_enable;
  end

  always_ff @(posedge clock_core) begin
    address_held <= read_address;
  end

  // the 512 x 36 form of buffer_memory, written on the word clock and read on the core clock
  buffer_memory #(.WIDTH(36), .ADDRESS_BITS(9)) memory (
    .write_clock   (clock_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clock    (clock_core),
    .read_enable   (read_held),
    .read_address  (address_held),
    .read_data     (read_data)
  );

  // state to the core
  // done rises one word cycle after the summary is written, so the core never
  // reads the summary before it is in the memory
  logic active_word, done_word, own_word;

  always_ff @(posedge clock_word or posedge reset_local) begin
    if (reset_local) begin
      active_word <= 1'b0;
      done_word   <= 1'b0;
      own_word    <= 1'b0;
    end else begin
      active_word <= state != IDLE;
      done_word   <= state == DONE;
      own_word    <= own_frozen && state != IDLE;
    end
  end

  synchronizer #(.WIDTH(3)) state_sync (
    .clock(clock_core), .reset(reset_core),
    .in({active_word, done_word, own_word}), .out({active, done, own_error})
  );

`ifndef SYNTHESIS
  always @(posedge clock_word) begin
    if (!reset_local && word_valid && fragment_end)
      $error("spy_writer: a word and a fragment end in one cycle");
  end
`endif

endmodule
