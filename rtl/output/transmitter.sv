module transmitter
  import dmx_pkg::*;
  import line_code_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                    clock_edge,
  input  logic                    clock_word,
  input  logic                    reset_word,
  input  logic                    reset_core,
  input  logic                    writing,

  input  logic [47:0]             header_first,
  input  logic [31:0]             header_tail,
  output logic [1:0]              tail_word,
  input  logic                    header_empty,
  input  logic                    header_more,
  output logic                    header_pop,

  output logic                    read_enable,
  output logic [BUFFER_BITS-1:0]  read_address,
  input  logic [71:0]             read_data,

  output logic [4:0]              released_gray,
  output logic                    accepting,

  output logic                    pad,
  output logic                    corrected,
  output logic                    uncorrectable
);

  localparam int EVENT_ENTRIES = ENTRIES * LINKS;
  localparam int HEADER_BYTES = 4 * HEADER_WORDS;
  // header byte at whose take the first entry of the event is read
  localparam int FIRST_READ = HEADER_BYTES - 8;

  typedef struct packed {
    logic [5:0] code6;
    logic       alternate6;
    logic       unbalanced6;
    logic [3:0] code4_negative;
    logic [3:0] code4_positive;
    logic       unbalanced4;
  } prepared_t;

  function automatic prepared_t prepare(logic [7:0] value, logic k);
    prepared_t result;
    logic [7:0] six;
    logic [8:0] four;
    six  = code_6b(value[4:0], k && value[4:0] == 5'd28);
    four = code_4b(value[7:5], value[4:0], k);
    result.code6          = six[5:0];
    result.alternate6     = six[7];
    result.unbalanced6    = six[6];
    result.code4_negative = four[7:4];
    result.code4_positive = four[3:0];
    result.unbalanced4    = four[8];
    return result;
  endfunction

  // {running disparity after the symbol, code group with bit a in bit 0}
  function automatic logic [10:0] finish(prepared_t prepared, logic positive);
    logic       middle;
    logic [5:0] code6;
    logic [3:0] code4;
    middle = positive ^ prepared.unbalanced6;
    code6  = (positive && prepared.alternate6) ? ~prepared.code6 : prepared.code6;
    code4  = middle ? prepared.code4_positive : prepared.code4_negative;
    return {middle ^ prepared.unbalanced4, code4, code6};
  endfunction

  localparam prepared_t COMMA = prepare(K28_5, 1'b1);
  localparam prepared_t START = prepare(K27_7, 1'b1);

  // Four bytes of the header words H0 to H4 are always zero: the last byte of
  // H1 and the top bytes of the three masks. The other sixteen are chosen by a
  // slot that counts down from the first byte in slot 15. Slots 15 to 10 come
  // from the queue entry and the masks, slots 8 to 0, from the tail word that
  // the tail memory presents: slots 8 to 5 in word 0, 4 to 1 in word 1 and
  // slot 0 in the top byte of word 2.
  localparam int HEADER_SLOTS = 16;

  typedef logic [HEADER_SLOTS-1:0][7:0] header_slots_t;

  function automatic header_slots_t header_slots(logic [47:0] first, logic [31:0] tail);
    return {first, 8'(LINKS), tail, tail, tail[31:24]};
  endfunction

  function automatic logic [1:0] word_of(logic [3:0] slot);
    return slot >= 4'd5 ? 2'd0 : slot != 4'd0 ? 2'd1 : 2'd2;
  endfunction

  // header bytes that follow a zero byte, by the index of the byte before them
  function automatic logic blank_after(logic [4:0] index);
    return index == 5'd6 || index == 5'd7 || index == 5'd11 || index == 5'd15;
  endfunction

  // bits of a buffer entry in each check bit's sum, the overall parity last,
  // in five 16-bit slices
  localparam int SLICES = 5;

  // Row i of the table starts at bit ROW*i of a flat vector, because Icarus
  // does not support a packed two-dimensional parameter.
  localparam int ROW = 16 * SLICES;

  function automatic logic [8*ROW-1:0] coverage();
    logic [8*ROW-1:0] result;
    result = '0;
    for (int b = 0; b < 64; b++)
      for (int i = 0; i < 7; i++)
        result[ROW*i + (b < 32 ? b : b + 4)] = ((secded_position(b) >> i) & 1) != 0;
    for (int i = 0; i < 8; i++) result[ROW*i + (i < 4 ? 32 + i : 64 + i)] = 1'b1;
    result[ROW*7 +: ROW] = ROW'({72{1'b1}});
    return result;
  endfunction

  localparam logic [8*ROW-1:0] COVER = coverage();

  // {found, data bit} of a single error
  function automatic logic [6:0] error_bit(logic [6:0] syndrome);
    logic [6:0] result;
    result = '0;
    for (int b = 0; b < 64; b++)
      if (syndrome == 7'(secded_position(b))) result = {1'b1, 6'(b)};
    return result;
  endfunction

  // Same as error_bit, in the form that synthesis maps well: a syndrome
  // between 2^k and 2^(k+1) names data bit syndrome - k - 2, and powers of
  // two are check bits. The table form took about 60 more LUT4.
  function automatic logic [3:0] error_power(logic [6:0] syndrome);
    logic [2:0] power;
    logic       check_bit;
    power     = '0;
    check_bit = 1'b0;
    for (int k = 1; k < 7; k++) begin
      if (syndrome >> k == 7'd1) power = 3'(k);
      if (syndrome == 7'(1 << k)) check_bit = 1'b1;
    end
    return {syndrome <= 7'd71 && power != '0 && !check_bit, power};
  endfunction

  function automatic logic [6:0] error_position(logic [6:0] syndrome);
    logic [3:0] power;
    power = error_power(syndrome);
    return {power[3], 6'(syndrome - 7'(power[2:0]) - 7'd2)};
  endfunction

  logic core_reset_seen;

  reset_synchronizer core_reset_sync (
    .clock(clock_word), .reset_in(reset_core), .reset_out(core_reset_seen)
  );

  logic writing_seen;

  synchronizer #(.WIDTH(1)) writing_sync (
    .clock(clock_word), .reset(reset_word), .in(writing), .out(writing_seen)
  );

  // symbol phase
  // Two 10-bit symbols fill five 4-bit words, so a symbol is taken at the end
  // of phases 4 and 1 and the gearbox reads it over the next three phases.
  logic [2:0] phase;
  logic       take, take_first;

  always_ff @(posedge clock_word) begin
    if (reset_word) begin
      phase      <= '0;
      take       <= 1'b0;
      take_first <= 1'b0;
    end else begin
      phase      <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      take       <= phase == 3'd0 || phase == 3'd3;
      take_first <= phase == 3'd3;
    end
  end

  // frame state
  typedef enum logic [1:0] {IDLE, HEADER, DATA, CHECK} mode_t;

  mode_t       mode;
  logic [1:0]  commas;
  logic        positive;
  logic [9:0]  symbol_first, symbol_second;
  logic [7:0]  source_value;
  logic        idle;
  prepared_t   prepared;
  logic [4:0]  header_index;
  logic [3:0]  header_slot;
  logic        header_blank;
  logic [7:0]  header_selected, header_next, data_next, check_byte;
  logic [63:0] current;
  logic [2:0]  flip_byte;
  logic [7:0]  flip_mask;
  logic [2:0]  byte_index;
  logic [1:0]  entry_phase;
  logic [6:0]  entries_left;
  logic [1:0]  check_left;
  logic [31:0] crc;
  logic        crc_step, crc_shift;
  logic        poison, followed, header_lost;
  logic        armed, start, load;
  logic        load_due, first_read_due, leave_due;
  logic        entries_many, entries_last;
  logic [10:0] next_symbol, start_symbol, comma_symbol;

  // check stage
  logic        stage_valid, stage_parity;
  logic [6:0]  stage_syndrome;
  logic        stage_uncorrectable;
  logic        error_found;
  logic [2:0]  syndrome_power;
  logic [2:0]  error_byte;
  logic [7:0]  error_mask;
  logic [63:0] arrived_data;
  logic [8*SLICES-1:0] partial;

  // The queue's empty flag is the only late input of the start decision. The
  // rest is armed in the cycle before the take, and both idle symbols are
  // ready, so start only selects the symbol and the first frame registers.
  assign start       = armed && !header_empty;
  assign load        = take && load_due;
  assign check_byte  = poison ? crc[7:0] : ~crc[7:0];
  assign next_symbol = start ? start_symbol : idle ? comma_symbol : finish(prepared, positive);

  // The frame state moves only at takes, which are at least two cycles apart,
  // so the decisions for the next take are registered in between.
  always_ff @(posedge clock_word) begin
    if (reset_word) armed <= 1'b0;
    else            armed <= (phase == 3'd0 || phase == 3'd3) && mode == IDLE && commas == 2'd2;
    start_symbol    <= finish(START, positive);
    comma_symbol    <= finish(COMMA, positive);
    first_read_due  <= mode == HEADER && header_index == 5'(FIRST_READ);
    load_due        <= (mode == HEADER && header_index == 5'(HEADER_BYTES - 1)) ||
                       (mode == DATA && byte_index == '0 && entries_left != '0);
    leave_due       <= (mode == HEADER && header_index == 5'(HEADER_BYTES - 1)) ||
                       (mode == DATA && byte_index == '0 && entries_left == '0) ||
                       (mode == CHECK && check_left == 2'd3);
    entries_many    <= entries_left > 7'd1;
    entries_last    <= entries_left == 7'd2;
  end

  // Header bytes are selected from the queue entry into a register, the
  // first one in every idle cycle. That register is good one word cycle after
  // the entry is written and empty falls a cycle later at the earliest, so the
  // first byte is taken from it at the start itself. A single error is flipped
  // in its byte as the byte is selected.
  header_multiplexer #(.WIDTH(8)) header_select (
    .data(header_slots(header_first, header_tail)), .select(header_slot), .clear(header_blank),
    .selected(header_selected)
  );

  // The tail memory is read in every cycle at the word of the slot that the
  // next take moves to. Its output register then holds a slot's word for the
  // two cycles after the take that moves to the slot, and the byte register
  // takes the byte in one of them, because takes are two or three cycles
  // apart. Outside a header it reads word 3, which is never written, so that
  // no read meets the write of a new entry.
  logic [3:0] slot_after_take;
  logic       tail_used;

  assign slot_after_take = header_slot - 4'(!header_blank);
  assign tail_used       = mode == HEADER && slot_after_take <= 4'd8;
  assign tail_word       = mode == HEADER ? word_of(slot_after_take) : 2'd3;

  always_ff @(posedge clock_word) begin
    logic [7:0][7:0] bytes;
    bytes = current;
    header_next <= header_selected;
    data_next   <= bytes[byte_index] ^ (byte_index == flip_byte ? flip_mask : 8'd0);
    prepared    <= prepare(source_value, 1'b0);
  end

  always_ff @(posedge clock_word) begin
    header_pop <= 1'b0;

    if (reset_word) begin
      mode         <= IDLE;
      commas       <= '0;
      positive     <= 1'b0;
      symbol_first <= '0;
      symbol_second <= '0;
      idle         <= 1'b1;
      header_index <= '0;
      poison       <= 1'b0;
      followed     <= 1'b0;
    end else if (take) begin
      if (take_first) symbol_first  <= next_symbol[9:0];
      else            symbol_second <= next_symbol[9:0];
      positive <= next_symbol[10];
      commas   <= !idle ? 2'd0 : (commas == 2'd2 ? 2'd2 : commas + 2'd1);

      case (mode)
        IDLE: begin
          source_value <= header_next;
          idle         <= !start;
          header_slot  <= start ? 4'(HEADER_SLOTS - 2) : 4'(HEADER_SLOTS - 1);
          header_blank <= 1'b0;
          if (start) begin
            header_index <= 5'd1;
            mode         <= HEADER;
          end
        end

        HEADER: begin
          source_value <= header_next;
          header_index <= header_index + 5'd1;
          header_slot  <= header_slot - 4'(!header_blank);
          header_blank <= blank_after(header_index);
          if (first_read_due) begin
            entries_left <= 7'(EVENT_ENTRIES);
            entry_phase  <= '0;
          end
          if (leave_due) begin
            header_index <= '0;
            header_pop   <= 1'b1;
            mode         <= DATA;
          end
        end

        DATA: begin
          source_value <= data_next;
          if (byte_index != '0) begin
            byte_index <= byte_index - 3'd1;
          end else if (leave_due) begin
            check_left <= '0;
            mode       <= CHECK;
          end
        end

        default: begin
          source_value <= check_byte;
          check_left   <= check_left + 2'd1;
          if (leave_due) mode <= IDLE;
        end
      endcase

      // next entry into the byte register with its error byte, the first word of a link skipped
      if (load) begin
        current      <= arrived_data;
        flip_byte    <= error_byte;
        flip_mask    <= error_mask;
        byte_index   <= entry_phase == '0 ? 3'd3 : 3'd7;
        entry_phase  <= entry_phase + 2'd1;
        entries_left <= entries_left - 7'd1;
      end
    end

    // The header has left before any entry is checked, so an uncorrectable
    // entry, or one loaded before its read returned, marks the event with the
    // inverted CRC. So does a core reset that empties the header queue while
    // the header is still being sent, or one that comes while the event is
    // still being written. A header queued behind the event means that its
    // write is complete, because the port takes no issue before that. Until
    // the event's own header is popped, that header is the second entry.
    if (!reset_word) begin
      if (idle) begin
        poison   <= 1'b0;
        followed <= 1'b0;
      end
      if ((mode == HEADER || header_pop) ? header_more : (mode != IDLE && !header_empty)) followed <= 1'b1;
      if (header_lost) poison <= 1'b1;
      if (mode == DATA && core_reset_seen && writing_seen && !followed) poison <= 1'b1;
      if (load && (stage_uncorrectable || !stage_valid)) poison <= 1'b1;
    end
  end

  // A reset that empties the queue holds it empty for two cycles or more,
  // so the loss of the header is seen a cycle late, while the frame still runs.
  always_ff @(posedge clock_word) begin
    if (reset_word) header_lost <= 1'b0;
    else            header_lost <= mode == HEADER && header_empty;
  end

  // crc of the byte taken into the source register, in the next cycle
  always_ff @(posedge clock_word) begin
    if (reset_word) crc_step <= 1'b0;
    else            crc_step <= take;
    crc_shift <= mode == CHECK;

    // the check bytes leave from the low byte, so the register only shifts
    if (crc_step && !idle) crc <= crc_shift ? crc >> 8 : crc32_byte(crc, source_value);
    else if (idle)         crc <= '1;
  end

  // gearbox
  logic [3:0] serial_word;

  always_ff @(posedge clock_word) begin
    if (reset_word) begin
      serial_word <= '0;
    end else begin
      case (phase)
        3'd0:    serial_word <= symbol_first[3:0];
        3'd1:    serial_word <= symbol_first[7:4];
        3'd2:    serial_word <= {symbol_second[1:0], symbol_first[9:8]};
        3'd3:    serial_word <= symbol_second[5:2];
        default: serial_word <= symbol_second[9:6];
      endcase
    end
  end

  // D0 leaves first
  ODDRX2F serializer (
    .SCLK (clock_word),
    .ECLK (clock_edge),
    .RST  (reset_word),
    .D0   (serial_word[0]),
    .D1   (serial_word[1]),
    .D2   (serial_word[2]),
    .D3   (serial_word[3]),
    .Q    (pad)
  );

  // buffer reader
  // The entries of an event are read one ahead of the byte register, the
  // first during H3, so that the crossbar has written the first link by then.
  logic       last_read;
  logic [4:0] released;
  logic       flush;
  logic [1:0] settle;
  logic [4:0] return_valid;

  always_ff @(posedge clock_word) begin
    read_enable <= 1'b0;
    last_read   <= 1'b0;

    if (reset_word) begin
      read_address <= '0;
      released     <= '0;
      flush        <= 1'b0;
    end else begin
      if ((take && first_read_due) || (load && entries_many)) begin
        read_enable <= 1'b1;
        last_read   <= load && entries_last;
      end
      if (read_enable) read_address <= read_address + 1'b1;

      if (last_read) released <= released + 5'd1;

      // A core reset empties the header queue. The event in progress is
      // finished from the buffer, and then both sides restart at zero.
      if (core_reset_seen) begin
        flush <= 1'b1;
      end else if (flush && mode == IDLE && !read_enable && !last_read) begin
        flush        <= 1'b0;
        read_address <= '0;
        released     <= '0;
      end
    end
  end

  always_ff @(posedge clock_word) begin
    released_gray <= released ^ (released >> 1);
    if (reset_word) settle <= '0;
    else            settle <= {settle[0], !flush && !core_reset_seen};
  end

  assign accepting = settle[1];

  // check of the entry held at the memory output until it is loaded
  assign arrived_data = entry_data(read_data);

  always_ff @(posedge clock_word) begin
    if (reset_word) begin
      return_valid <= '0;
      stage_valid  <= 1'b0;
    end else begin
      return_valid <= {return_valid[3:0], read_enable};
      if (return_valid[4]) stage_valid <= 1'b1;
      else if (load)       stage_valid <= 1'b0;
    end
  end

  // sums over 16-bit slices first, to keep the memory output off a deep tree
  always_ff @(posedge clock_word) begin
    logic [16*SLICES-1:0] entry;
    entry = (16*SLICES)'(read_data);
    for (int i = 0; i < 8; i++)
      for (int g = 0; g < SLICES; g++)
        partial[SLICES*i + g] <= ^(entry[16*g +: 16] & COVER[ROW*i + 16*g +: 16]);
    for (int i = 0; i < 7; i++) stage_syndrome[i] <= ^partial[SLICES*i +: SLICES];
    stage_parity <= ^partial[SLICES*7 +: SLICES];
  end

  // byte and bit of a single error, two cycles after the syndrome
  always_ff @(posedge clock_word) begin
    logic [5:0] position;
    {error_found, syndrome_power} <= error_power(stage_syndrome);
    stage_uncorrectable <= stage_valid && !stage_parity && stage_syndrome != '0;
    position   = 6'(stage_syndrome - 7'(syndrome_power) - 7'd2);
    error_byte <= position[5:3];
    error_mask <= (stage_parity && error_found) ? 8'd1 << position[2:0] : 8'd0;
  end

  always_ff @(posedge clock_word) begin
    if (reset_word) begin
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected     <= load && stage_valid && stage_parity;
      uncorrectable <= load && stage_uncorrectable;
    end
  end

`ifndef SYNTHESIS
  initial begin
    for (int syndrome = 0; syndrome < 128; syndrome++) begin
      logic [6:0] expected, found;
      expected = error_bit(7'(syndrome));
      found    = error_position(7'(syndrome));
      error_table: assert (found[6] == expected[6] && (!found[6] || found == expected))
        else $error("transmitter: syndrome %0d gives %b, expected %b", syndrome, found, expected);
    end
  end

  always_ff @(posedge clock_word) begin
    if (!reset_word && load) begin
      buffer_late: assert (stage_valid)
        else $error("transmitter: entry loaded before its read returned");
    end
  end

  // decisions registered ahead of their take
  always_ff @(posedge clock_word) begin
    if (!reset_word && take) begin
      armed_ahead: assert (armed == (mode == IDLE && commas == 2'd2))
        else $error("transmitter: start armed %0d in mode %0d after %0d commas", armed, mode, commas);
      leave_ahead: assert (leave_due == ((mode == HEADER && header_index == 5'(HEADER_BYTES - 1)) ||
                                         (mode == DATA && byte_index == '0 && entries_left == '0) ||
                                         (mode == CHECK && check_left == 2'd3)))
        else $error("transmitter: leave decision %0d in mode %0d", leave_due, mode);
      entries_ahead: assert (entries_many == (entries_left > 7'd1) && entries_last == (entries_left == 7'd2))
        else $error("transmitter: entry count decisions stale at %0d entries left", entries_left);
    end
    if (!reset_word && !take) begin
      armed_at_take: assert (!armed) else $error("transmitter: start armed outside a take");
    end
  end
`endif

endmodule
