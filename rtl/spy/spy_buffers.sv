module spy_buffers
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                         clock_core,
  input  logic                         reset_core,
  input  logic                         reset_power,
  input  logic                         clock_word_left,
  input  logic                         clock_word_right,
  input  logic                         reset_word_left,
  input  logic                         reset_word_right,

  // link receivers
  input  logic [LINKS-1:0]             word_valid,
  input  logic [LINKS-1:0][2:0]        word_index,
  input  logic [LINKS-1:0][31:0]       word_data,
  input  logic [LINKS-1:0]             fragment_end,
  input  logic [LINKS-1:0]             fragment_good,
  input  logic [LINKS-1:0]             crc_error,
  input  logic [LINKS-1:0]             code_error,

  // core
  input  logic [15:0]                  crossing_time,
  input  logic                         issue,
  input  event_t                       issued,
  input  logic                         issued_skew_timed_out,
  input  logic                         issued_delivery_timed_out,
  input  logic                         issued_slipped,
  input  logic [LINKS-1:0]             mismatched,
  input  logic [LINKS-1:0]             skew_timed_out,
  input  logic [LINKS-1:0]             slipped,
  input  logic [PROCESSORS-1:0]        uncorrectable,
  input  logic [PROCESSORS-1:0]        buffer_write_enable,
  input  logic [PROCESSORS-1:0][6:0]   buffer_write_offset,
  input  logic [PROCESSORS-1:0][71:0]  buffer_write_data,

  // spy bus
  input  logic                         spy_access,
  input  logic                         spy_write,
  input  logic [11:0]                  spy_address,
  input  logic [31:0]                  spy_data,
  output logic                         spy_done,
  output logic [31:0]                  spy_read_data,
  output logic                         spy_known
);

  localparam int RECORDS      = 55;
  localparam int SLOTS        = RECORDS + 1;
  localparam int ROWS         = 3 + ENTRIES * LINKS;
  localparam int CAPACITY     = 512 / ROWS;
  localparam int LINK_BITS    = 5;

  localparam logic [8:0] STATUS_BASE     = 9'd448;
  localparam logic [8:0] SUMMARY_ADDRESS = 9'd504;

  // settings, kept through a core reset
  logic [3:0] spy_select;
  logic [4:0] event_mask, input_mask;
  logic [2:0] event_depth;
  logic [5:0] input_depth;
  logic [LINK_BITS-1:0] spy_link;

  // register access
  // The access is taken into registers, then decoded into registers, so the
  // bus state sees only flags. The access takes one cycle more for it.
  logic        access, decoded, write;
  logic [11:0] address;
  logic [31:0] data;

  always_ff @(posedge clock_core or posedge reset_core) begin
    if (reset_core) begin
      access  <= 1'b0;
      decoded <= 1'b0;
    end else begin
      access  <= spy_access;
      decoded <= access;
    end
  end

  always_ff @(posedge clock_core) begin
    if (spy_access) begin
      write   <= spy_write;
      address <= spy_address;
      data    <= spy_data;
    end
  end

  // decode
  logic is_event, is_level, is_select, is_event_command, is_event_setup, is_event_status;
  logic is_input_command, is_input_setup, is_input_status, is_link, is_link_status;
  logic is_record, is_fragment, single_command, link_valid;
  logic [5:0] record;
  logic [2:0] word_number;

  always_ff @(posedge clock_core) begin
    is_event         <= address == 12'h000;
    is_level         <= address == 12'h001;
    is_select        <= address == 12'h002;
    is_event_command <= address == 12'h008;
    is_event_setup   <= address == 12'h009;
    is_event_status  <= address == 12'h00A;
    is_input_command <= address == 12'h010;
    is_input_setup   <= address == 12'h011;
    is_input_status  <= address == 12'h012;
    is_link          <= address == 12'h013;
    is_link_status   <= address == 12'h014;
    is_record        <= address[11:6] == 6'b0001_00 && address[5:0] < 6'(RECORDS);
    is_fragment      <= address[11:9] == 3'b001 && address[8:3] < 6'(RECORDS);
    record           <= address[11:6] == 6'b0001_00 ? address[5:0] : address[8:3];
    word_number      <= address[2:0];
  end

  assign single_command   = !(data[0] && data[1]) && !(data[0] && data[2]) && !(data[1] && data[2]);
  assign link_valid       = 32'(data[LINK_BITS-1:0]) < LINKS;

  // input spy control
  localparam logic [1:0] INPUT_IDLE     = 2'd0;
  localparam logic [1:0] INPUT_ARMING   = 2'd1;
  localparam logic [1:0] INPUT_CAPTURE  = 2'd2;
  localparam logic [1:0] INPUT_COMPLETE = 2'd3;

  logic [1:0]           input_state;
  logic [2:0]           arming_time;
  logic                 run, freeze, stop;
  // The writers load their count of records after the freeze straight from
  // these registers, so the crossing into the word clock carries no logic.
  // Kept so that synthesis does not fold them into the writers' loads.
  (* keep *) logic [5:0] after_start;
  (* keep *) logic       after_single;
  logic [5:0]           held_depth;
  logic                 error_freeze;
  logic [4:1]           held_mask;
  logic                 input_frozen, input_stopped;
  logic [3:0]           input_cause;
  logic [LINK_BITS-1:0] input_source;
  logic [LINKS-1:0]     lost, link_active, link_done, link_own, own_last;
  logic [LINKS-1:0]     active_seen, done_seen, own_seen;
  logic [LINKS-1:0]     mismatched_seen, skew_seen, slipped_seen;
  logic [PROCESSORS-1:0] uncorrectable_seen;
  logic                 link_lost;
  logic [1:0]           side_reset;

  logic input_arm, input_freeze, input_stop;
  logic event_arm, event_freeze, event_stop;

  // a side's word reset seen in the core domain
  reset_synchronizer left_hold (
    .clock(clock_core), .reset_in(reset_word_left), .reset_out(side_reset[0])
  );
  reset_synchronizer right_hold (
    .clock(clock_core), .reset_in(reset_word_right), .reset_out(side_reset[1])
  );

  // the lowest link or processor that shows a condition
  // The lowest flag is isolated with a carry chain and its number ORed from
  // it. Written as a priority loop, it became a chain of wide multiplexers.
  function automatic logic [LINK_BITS-1:0] lowest(logic [MAX_LINKS-1:0] flags);
    logic [MAX_LINKS-1:0] first;
    logic [LINK_BITS-1:0] found;
    first = flags & ~(flags - MAX_LINKS'(1));
    found = '0;
    for (int k = 0; k < MAX_LINKS; k++)
      if (first[k]) found |= LINK_BITS'(k);
    return found;
  endfunction

  // The writers' state and the core's flags arrive from across the die and
  // are registered on arrival. The conditions and the lowest link of each
  // are then registered before the freeze decision, two cycles that the
  // 200 ns of a freeze allows.
  logic [LINKS-1:0]          own_rise;
  logic [4:0]                condition;
  logic [4:0][LINK_BITS-1:0] lowest_of;
  logic [LINK_BITS-1:0]      condition_source;
  logic                      condition_seen, links_finished, links_idle;

  always_ff @(posedge clock_core or posedge reset_core) begin
    if (reset_core) begin
      active_seen        <= '0;
      done_seen          <= '0;
      own_seen           <= '0;
      mismatched_seen    <= '0;
      skew_seen          <= '0;
      slipped_seen       <= '0;
      uncorrectable_seen <= '0;
      condition          <= '0;
      lowest_of          <= '0;
      links_finished     <= 1'b0;
      links_idle         <= 1'b0;
    end else begin
      active_seen        <= link_active;
      done_seen          <= link_done;
      own_seen           <= link_own;
      mismatched_seen    <= mismatched;
      skew_seen          <= skew_timed_out;
      slipped_seen       <= slipped;
      uncorrectable_seen <= uncorrectable;

      condition      <= {|uncorrectable_seen && held_mask[4], |slipped_seen && held_mask[3],
                         |skew_seen && held_mask[2], |mismatched_seen && held_mask[1], |own_rise};
      lowest_of      <= {lowest(MAX_LINKS'(uncorrectable_seen)), lowest(MAX_LINKS'(slipped_seen)),
                         lowest(MAX_LINKS'(skew_seen)), lowest(MAX_LINKS'(mismatched_seen)),
                         lowest(MAX_LINKS'(own_rise))};
      links_finished <= &(done_seen | lost);
      links_idle     <= ~|active_seen;
    end
  end

  always_comb begin
    own_rise         = own_seen & ~own_last & ~lost;
    condition_seen   = input_state == INPUT_CAPTURE && !input_frozen && condition != 5'd0;
    condition_source = condition[0] ? lowest_of[0]
                     : condition[1] ? lowest_of[1]
                     : condition[2] ? lowest_of[2]
                     : condition[3] ? lowest_of[3]
                     :                lowest_of[4];
  end

  always_ff @(posedge clock_core or posedge reset_core) begin
    if (reset_core) begin
      input_state   <= INPUT_IDLE;
      arming_time   <= '0;
      run           <= 1'b0;
      freeze        <= 1'b0;
      stop          <= 1'b0;
      after_start   <= '0;
      after_single  <= 1'b0;
      error_freeze  <= 1'b0;
      held_depth    <= '0;
      held_mask     <= '0;
      input_frozen  <= 1'b0;
      input_stopped <= 1'b0;
      input_cause   <= '0;
      input_source  <= '0;
      lost          <= '0;
      own_last      <= '0;
    end else begin
      own_last <= own_seen;

      if (input_state == INPUT_ARMING || input_state == INPUT_CAPTURE) begin
        for (int k = 0; k < LINKS; k++)
          if (side_reset[link_side(k)]) lost[k] <= 1'b1;
      end

      if (input_arm) begin
        input_state   <= INPUT_ARMING;
        arming_time   <= '0;
        run           <= 1'b0;
        freeze        <= 1'b0;
        stop          <= 1'b0;
        after_start   <= 6'(RECORDS) - input_depth - 6'd1;
        after_single  <= input_depth == 6'(RECORDS - 1);
        error_freeze  <= input_mask[0];
        held_depth    <= input_depth;
        held_mask     <= input_mask[4:1];
        input_frozen  <= 1'b0;
        input_stopped <= 1'b0;
        input_cause   <= '0;
        input_source  <= '0;
        lost          <= '0;
      end else begin
        // the run level stays low for at least four core cycles, six word
        // cycles, so every writer sees it fall before it rises again
        if (input_state == INPUT_ARMING) begin
          arming_time <= arming_time + 3'(arming_time != 3'd4);
          if (arming_time == 3'd4 && links_idle) input_state <= INPUT_CAPTURE;
        end

        if (input_state == INPUT_CAPTURE && links_finished) input_state <= INPUT_COMPLETE;

        if (condition_seen) begin
          input_frozen <= 1'b1;
          input_source <= condition_source;
          input_cause  <= condition[0] ? 4'd2 : condition[1] ? 4'd3 : condition[2] ? 4'd4
                        : condition[3] ? 4'd5 : 4'd6;
        end else if (input_freeze && !input_frozen
                     && (input_state == INPUT_ARMING || input_state == INPUT_CAPTURE)) begin
          input_frozen <= 1'b1;
          input_cause  <= 4'd1;
        end

        if (input_stop && (input_state == INPUT_ARMING || input_state == INPUT_CAPTURE))
          input_stopped <= 1'b1;

        run    <= input_state == INPUT_CAPTURE || input_state == INPUT_COMPLETE
                  || (input_state == INPUT_ARMING && arming_time == 3'd4 && links_idle);
        freeze <= input_frozen;
        stop   <= input_stopped;
      end
    end
  end

  // crossing count for the arrival stamps, Gray coded into each word domain
  logic [15:0] time_gray;

  always_ff @(posedge clock_core or posedge reset_core) begin
    if (reset_core) time_gray <= '0;
    else            time_gray <= crossing_time ^ (crossing_time >> 1);
  end

  function automatic logic [3:0] from_gray(logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [1:0][15:0] crossing_nibbles;

  for (genvar side = 0; side < 2; side++) begin : stamp
    localparam bit RIGHT = side == 1;

    logic        clock_word, reset_local;
    logic [15:0] gray_seen, nibbles;

    assign clock_word = RIGHT ? clock_word_right : clock_word_left;

    reset_synchronizer word_hold (
      .clock(clock_word), .reset_in(RIGHT ? reset_word_right : reset_word_left), .reset_out(reset_local)
    );

    synchronizer #(.WIDTH(16)) time_sync (
      .clock(clock_word), .reset(reset_local), .in(time_gray), .out(gray_seen)
    );

    // The decode takes two registers, each nibble alone here and then each
    // nibble corrected by the parity of those above it in every writer,
    // because synthesis builds the prefix chain of a whole byte six LUTs deep.
    always_ff @(posedge clock_word or posedge reset_local) begin
      if (reset_local) nibbles <= '0;
      else             nibbles <= {from_gray(gray_seen[15:12]), from_gray(gray_seen[11:8]),
                                   from_gray(gray_seen[7:4]), from_gray(gray_seen[3:0])};
    end

    assign crossing_nibbles[side] = nibbles;
  end

  // one writer and memory beside each receiver
  logic                 link_read_enable;
  logic [8:0]           link_read_address;
  logic [35:0]          link_read_data [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : link
    localparam bit RIGHT = link_side(k);

    spy_writer writer (
      .clock_word     (RIGHT ? clock_word_right : clock_word_left),
      .reset_word     (RIGHT ? reset_word_right : reset_word_left),
      .crossing_nibbles (crossing_nibbles[RIGHT]),
      .word_valid     (word_valid[k]),
      .word_index     (word_index[k]),
      .word_data      (word_data[k]),
      .fragment_end   (fragment_end[k]),
      .fragment_good  (fragment_good[k]),
      .crc_error      (crc_error[k]),
      .code_error     (code_error[k]),
      .clock_core     (clock_core),
      .reset_core     (reset_core),
      .run            (run),
      .freeze         (freeze),
      .stop           (stop),
      .after_start    (after_start),
      .after_single   (after_single),
      .error_freeze   (error_freeze),
      .active         (link_active[k]),
      .done           (link_done[k]),
      .own_error      (link_own[k]),
      .read_enable    (link_read_enable),
      .read_address   (link_read_address),
      .read_data      (link_read_data[k])
    );
  end

  // event spy
  logic        event_pop;
  logic [31:0] event_word, event_status;
  logic [15:0] event_level;

  event_spy #(.LINKS(LINKS)) events (
    .clock               (clock_core),
    .reset               (reset_core),
    .select              (spy_select),
    .mask_setting        (event_mask),
    .depth_setting       (event_depth),
    .arm                 (event_arm),
    .freeze              (event_freeze),
    .stop                (event_stop),
    .crossing_time       (crossing_time),
    .issue               (issue),
    .issued              (issued),
    .issued_skew_timed_out     (issued_skew_timed_out),
    .issued_delivery_timed_out (issued_delivery_timed_out),
    .issued_slipped            (issued_slipped),
    .uncorrectable       (uncorrectable),
    .buffer_write_enable (buffer_write_enable),
    .buffer_write_offset (buffer_write_offset),
    .buffer_write_data   (buffer_write_data),
    .pop                 (event_pop),
    .word                (event_word),
    .level               (event_level),
    .status              (event_status)
  );

  // access sequence
  // A plain register is answered in the cycle after the access is taken. An
  // SPY_EVENT read waits for the memory, and a read of the input spy reads
  // the link's summary, then the record status, then the word.
  localparam logic [2:0] BUS_IDLE    = 3'd0;
  localparam logic [2:0] BUS_EVENT   = 3'd1;
  localparam logic [2:0] BUS_SUMMARY = 3'd2;
  localparam logic [2:0] BUS_RECORD  = 3'd3;
  localparam logic [2:0] BUS_WORD    = 3'd4;
  localparam logic [2:0] BUS_ANSWER  = 3'd5;

  // plain registers, ORed under their decode flags, which are exclusive
  logic [31:0] plain_value;

  always_comb begin
    plain_value = ({32{is_level}} & 32'(event_level))
                | ({32{is_select}} & 32'(spy_select))
                | ({32{is_event_setup}} & 32'({event_depth, 3'd0, event_mask}))
                | ({32{is_event_status}} & event_status)
                | ({32{is_input_setup}} & 32'({input_depth, 3'd0, input_mask}))
                | ({32{is_input_status}} & 32'({|lost, 3'd0, input_source, input_cause, input_stopped,
                                                 input_state == INPUT_COMPLETE, input_frozen,
                                                 input_state == INPUT_ARMING || input_state == INPUT_CAPTURE}))
                | ({32{is_link}} & 32'(spy_link));
  end

  logic [2:0]  bus_state;
  logic [3:0]  wait_time;
  logic [31:0] selected;
  logic [5:0]  summary_slot, summary_after, before_kept, kept, position;
  logic [6:0]  oldest, physical, physical_sum;
  logic        beyond;
  logic        summary_frozen, summary_own, summary_stopped;
  logic [3:0]  record_words;
  logic        readable;

  always_ff @(posedge clock_core) begin
    readable  <= input_state == INPUT_COMPLETE;
    link_lost <= lost[spy_link];
  end

  // read path
  // The memories sit at both edges beside their links, so each side's words
  // are selected and registered on their own before the side is chosen at
  // mid-die. With the writer's request register and the memory's own two,
  // the word reaches selected five cycles after link_read_enable.
  localparam logic [3:0] READ_TIME = 4'd5;

  function automatic int side_count(bit right);
    int count = 0;
    for (int k = 0; k < LINKS; k++)
      if (link_side(k) == right) count++;
    return count;
  endfunction

  function automatic int side_link(bit right, int place);
    int found = 0, count = 0;
    for (int k = 0; k < LINKS; k++)
      if (link_side(k) == right) begin
        if (count == place) found = k;
        count++;
      end
    return found;
  endfunction

  function automatic logic [4:0] side_place(logic [LINK_BITS-1:0] number);
    logic [4:0] place = '0;
    for (int k = 0; k < LINKS; k++)
      if (k < int'(number) && link_side(k) == link_side(int'(number))) place++;
    return place;
  endfunction

  logic                 read_right;
  logic [1:0][4:0]      read_place;
  logic [1:0][31:0]     side_word;

  // each side keeps its own copy of the place, to be placed beside its multiplexer
  always_ff @(posedge clock_core) begin
    read_right <= link_side(int'(spy_link));
    for (int side = 0; side < 2; side++)
      read_place[side] <= link_side(int'(spy_link)) == (side == 1) ? side_place(spy_link) : 5'd0;
  end

  for (genvar side = 0; side < 2; side++) begin : read_side
    localparam int COUNT = side_count(side == 1);

    logic [COUNT-1:0][31:0] words;
    logic [31:0]            word;

    for (genvar i = 0; i < COUNT; i++) begin : word_of
      assign words[i] = link_read_data[side_link(side == 1, i)][31:0];
    end

    link_multiplexer #(.LINKS(COUNT), .WIDTH(32)) link_select (
      .data(words), .select(read_place[side]), .selected(word)
    );

    always_ff @(posedge clock_core) begin
      side_word[side] <= word;
    end
  end

  // records before the freeze
  function automatic logic [5:0] records_before(logic [12:0] summary);
    logic [5:0] slot, after;
    slot  = summary[5:0];
    after = summary[11:6];
    if (summary[12])   return 6'd63;
    if (slot >= after) return slot - after;
    return slot + 6'(SLOTS) - after;
  endfunction

  logic [5:0]  summary_before;
  logic [31:0] side_chosen;

  assign side_chosen = side_word[read_right];

  logic word_beyond;

  always_ff @(posedge clock_core) begin
    selected       <= side_chosen;
    summary_before <= records_before(selected[12:0]);
    word_beyond    <= 4'(word_number) >= record_words;
  end

  assign summary_slot    = selected[5:0];
  assign summary_after   = selected[11:6];
  assign summary_frozen  = selected[13];
  assign summary_own     = selected[14];
  assign summary_stopped = selected[15];
  assign record_words    = selected[19:16];

  always_ff @(posedge clock_core or posedge reset_core) begin
    if (reset_core) begin
      bus_state         <= BUS_IDLE;
      wait_time         <= '0;
      spy_done          <= 1'b0;
      spy_known         <= 1'b0;
      spy_read_data     <= '0;
      link_read_enable  <= 1'b0;
      link_read_address <= '0;
      event_pop         <= 1'b0;
      input_arm         <= 1'b0;
      input_freeze      <= 1'b0;
      input_stop        <= 1'b0;
      event_arm         <= 1'b0;
      event_freeze      <= 1'b0;
      event_stop        <= 1'b0;
      before_kept       <= '0;
      kept              <= '0;
      position          <= '0;
      oldest            <= '0;
      physical          <= '0;
      physical_sum      <= '0;
      beyond            <= 1'b0;
    end else begin
      spy_done         <= 1'b0;
      link_read_enable <= 1'b0;
      event_pop        <= 1'b0;
      input_arm        <= 1'b0;
      input_freeze     <= 1'b0;
      input_stop       <= 1'b0;
      event_arm        <= 1'b0;
      event_freeze     <= 1'b0;
      event_stop       <= 1'b0;
      wait_time        <= wait_time + 4'd1;

      case (bus_state)
        BUS_IDLE: if (decoded) begin
          wait_time     <= '0;
          spy_known     <= 1'b0;
          spy_read_data <= data;
          bus_state     <= BUS_ANSWER;

          if (write) begin
            if (is_select || is_event_setup || is_input_setup) begin
              spy_known <= 1'b1;
            end else if (is_link) begin
              spy_known <= link_valid;
            end else if (is_event_command && single_command) begin
              spy_known    <= 1'b1;
              event_arm    <= data[0];
              event_freeze <= data[1];
              event_stop   <= data[2];
            end else if (is_input_command && single_command) begin
              spy_known    <= 1'b1;
              input_arm    <= data[0];
              input_freeze <= data[1];
              input_stop   <= data[2];
            end
          end else begin
            spy_known     <= is_event || is_level || is_select || is_event_command || is_event_setup
                             || is_event_status || is_input_command || is_input_setup || is_input_status
                             || is_link;
            spy_read_data <= plain_value;
            if (is_event) begin
              event_pop <= 1'b1;
              bus_state <= BUS_EVENT;
            end else if ((is_link_status || is_record || is_fragment) && readable) begin
              if (link_lost) begin
                spy_known     <= is_link_status;
                spy_read_data <= 32'h0004_0000;
              end else begin
                link_read_enable  <= 1'b1;
                link_read_address <= SUMMARY_ADDRESS;
                bus_state         <= BUS_SUMMARY;
              end
            end
          end
        end

        // word at the spy's output three cycles after the pop
        BUS_EVENT: if (wait_time == 4'd3) begin
          spy_known     <= 1'b1;
          spy_read_data <= event_word;
          bus_state     <= BUS_ANSWER;
        end

        // summary, then the records kept, the oldest slot and the record's
        // slot, one adder or comparison a cycle
        BUS_SUMMARY: begin
          if (wait_time == READ_TIME + 4'd1) begin
            before_kept <= summary_frozen ? (summary_before < held_depth ? summary_before : held_depth)
                                          : (summary_before < 6'(RECORDS) ? summary_before : 6'(RECORDS));
          end
          if (wait_time == READ_TIME + 4'd2) begin
            kept     <= before_kept + (summary_frozen ? summary_after : 6'd0);
            position <= before_kept;
          end
          if (wait_time == READ_TIME + 4'd3) begin
            oldest <= summary_slot >= kept ? 7'(summary_slot) - 7'(kept)
                                           : 7'(summary_slot) + 7'(SLOTS) - 7'(kept);
            beyond <= record >= kept;
          end
          if (wait_time == READ_TIME + 4'd4) begin
            physical_sum <= oldest + 7'(record);
          end
          if (wait_time == READ_TIME + 4'd5) begin
            physical <= physical_sum >= 7'(SLOTS) ? physical_sum - 7'(SLOTS) : physical_sum;
          end
          if (wait_time == READ_TIME + 4'd6) begin
            if (is_link_status) begin
              spy_known     <= 1'b1;
              spy_read_data <= 32'({summary_stopped, 1'b0, summary_own, summary_frozen,
                                    2'd0, position, 2'd0, kept});
              bus_state     <= BUS_ANSWER;
            end else if (beyond) begin
              bus_state <= BUS_ANSWER;
            end else begin
              link_read_enable  <= 1'b1;
              link_read_address <= STATUS_BASE | 9'(physical);
              wait_time         <= '0;
              bus_state         <= BUS_RECORD;
            end
          end
        end

        // record status, and the word count compared a cycle after it arrives
        BUS_RECORD: if (wait_time == READ_TIME + 4'd1) begin
          if (is_record) begin
            spy_known     <= 1'b1;
            spy_read_data <= 32'(selected[22:0]);
            bus_state     <= BUS_ANSWER;
          end else if (word_beyond) begin
            spy_known     <= 1'b1;
            spy_read_data <= 32'd0;
            bus_state     <= BUS_ANSWER;
          end else begin
            link_read_enable  <= 1'b1;
            link_read_address <= {physical[5:0], word_number};
            wait_time         <= '0;
            bus_state         <= BUS_WORD;
          end
        end

        BUS_WORD: if (wait_time == READ_TIME) begin
          spy_known     <= 1'b1;
          spy_read_data <= selected[31:0];
          bus_state     <= BUS_ANSWER;
        end

        default: begin
          spy_done  <= 1'b1;
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // settings
  always_ff @(posedge clock_core or posedge reset_power) begin
    if (reset_power) begin
      spy_select  <= '0;
      event_mask  <= '0;
      event_depth <= 3'd2;
      input_mask  <= '0;
      input_depth <= 6'd27;
      spy_link    <= '0;
    end else if (bus_state == BUS_IDLE && decoded && write) begin
      if (is_select) spy_select <= data[3:0];
      if (is_event_setup) begin
        event_mask  <= data[4:0];
        event_depth <= 32'(data[10:8]) >= CAPACITY ? 3'(CAPACITY - 1) : data[10:8];
      end
      if (is_input_setup) begin
        input_mask  <= data[4:0];
        input_depth <= data[13:8] >= 6'(RECORDS) ? 6'(RECORDS - 1) : data[13:8];
      end
      if (is_link && link_valid) spy_link <= data[LINK_BITS-1:0];
    end
  end

endmodule
