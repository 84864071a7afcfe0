module event_spy
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                         clock,
  input  logic                         reset,

  input  logic [3:0]                   select,
  input  logic [4:0]                   mask_setting,
  input  logic [2:0]                   depth_setting,
  input  logic                         arm,
  input  logic                         freeze,
  input  logic                         stop,

  input  logic [15:0]                  crossing_time,
  input  logic                         issue,
  input  event_t                       issued,
  input  logic                         issued_skew_timed_out,
  input  logic                         issued_delivery_timed_out,
  input  logic                         issued_slipped,
  input  logic [PROCESSORS-1:0]        uncorrectable,
  input  logic [PROCESSORS-1:0]        buffer_write_enable,
  input  logic [PROCESSORS-1:0][6:0]   buffer_write_offset,
  input  logic [PROCESSORS-1:0][71:0]  buffer_write_data,

  input  logic                         pop,
  output logic [31:0]                  word,
  output logic [15:0]                  level,
  output logic [31:0]                  status
);

  // an event takes three header rows and one row per buffer entry, two words a row
  localparam int ROWS          = 3 + ENTRIES * LINKS;
  localparam int CAPACITY      = 512 / ROWS;
  localparam int BLOCK         = 2 * ROWS;
  localparam int USED_ROWS     = CAPACITY * ROWS;
  localparam int EVENT_ENTRIES = ENTRIES * LINKS;

  if (CAPACITY > 7 || CAPACITY < 2) begin : capacity_check
    $error("event_spy: the status fields hold 2 to 7 events, not %0d", CAPACITY);
  end

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] RUNNING  = 3'd1;
  localparam logic [2:0] FINISH   = 3'd2;
  localparam logic [2:0] LOCATE   = 3'd3;
  localparam logic [2:0] COMPLETE = 3'd4;
  localparam logic [2:0] FIRST    = 3'd5;

  logic [2:0]  state;
  logic [4:0]  mask;
  logic [2:0]  depth;
  logic        frozen, stopping, stopped;
  logic [3:0]  cause, source;
  logic [2:0]  before_count, after_count, slot;
  logic [8:0]  slot_base;
  logic        copying;
  logic [3:0]  copy_processor;
  logic [1:0]  header_step;
  logic [63:0] header_first, header_second, header_third;
  logic [6:0]  entries;
  logic        entry_final, after_final;
  logic [2:0]  kept, position;

  // inputs, registered on arrival
  // The builder, the crossbar and the bus lie far from the spy, so each input
  // passes at most one comparison, OR or multiplexer before a register here.
  // The issue, its flags and the uncorrectable flag take one register and the
  // port selection one more than before, so they keep their cycles.
  logic          arm_seen, freeze_seen, stop_seen, pop_seen;
  logic [3:0]    select_seen;
  logic          issue_seen, match_seen;
  logic [3:0]    processor_seen;
  event_header_t header_seen;
  logic [15:0]   time_seen;
  logic [3:0]    conditions;
  logic          slipped_seen, skew_seen, delivery_seen;
  logic          uncorrectable_seen;
  logic [3:0]    uncorrectable_source;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      arm_seen    <= 1'b0;
      freeze_seen <= 1'b0;
      stop_seen   <= 1'b0;
      pop_seen    <= 1'b0;
      issue_seen  <= 1'b0;
      match_seen  <= 1'b0;
    end else begin
      arm_seen    <= arm;
      freeze_seen <= freeze;
      stop_seen   <= stop;
      pop_seen    <= pop;
      issue_seen  <= issue;
      match_seen  <= issue && issued.processor == select_seen;
    end
  end

  always_ff @(posedge clock) begin
    select_seen          <= select;
    processor_seen       <= issued.processor;
    header_seen          <= issued.header;
    time_seen            <= crossing_time;
    conditions           <= {issued_slipped, issued_skew_timed_out, |issued.header.mismatch_mask,
                             |issued.header.error_mask};
    slipped_seen         <= issued_slipped;
    skew_seen            <= issued_skew_timed_out;
    delivery_seen        <= issued_delivery_timed_out;
    uncorrectable_seen   <= uncorrectable[select_seen];
    uncorrectable_source <= select_seen;
  end

  // copied port, two registers behind the crossbar
  // The crossbar writes the entries of an event in offset order, one a cycle,
  // so the offset is counted here rather than selected with the data. Both
  // registers drop writes outside a copy, so that a write of the port selected
  // before a take is not counted.
  logic [PROCESSORS-1:0][64:0] port_entry;
  logic [64:0]                 selected, port_seen;
  logic                        entry_valid;
  logic [63:0]                 entry_words;

  for (genvar p = 0; p < PROCESSORS; p++) begin : port
    assign port_entry[p] = {buffer_write_enable[p], buffer_write_data[p][67:36], buffer_write_data[p][31:0]};
  end

  link_multiplexer #(.LINKS(PROCESSORS), .WIDTH(65)) port_select (
    .data(port_entry), .select({1'b0, copy_processor}), .selected(selected)
  );

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      port_seen[64] <= 1'b0;
      entry_valid   <= 1'b0;
    end else begin
      port_seen[64] <= copying && selected[64];
      entry_valid   <= copying && port_seen[64];
    end
  end

  always_ff @(posedge clock) begin
    port_seen[63:0] <= selected[63:0];
    entry_words     <= port_seen[63:0];
  end

  // freeze conditions
  logic       take, complete_now, freeze_now, frozen_now, last_event;
  logic [3:0] met;
  logic [2:0] after_next;

  assign take         = state == RUNNING && !stopping && !copying && match_seen;
  assign met          = take && !frozen ? conditions & mask[3:0] : 4'd0;
  assign complete_now = copying && entry_valid && entry_final;
  assign freeze_now   = state == RUNNING && !frozen
                        && (met != 4'd0 || (mask[4] && uncorrectable_seen) || freeze_seen);
  // A take never falls in the cycle in which a copy completes, so the
  // conditions of a take are left out of the freeze that the completing copy
  // sees. That keeps the take off the run and stop logic.
  assign frozen_now   = frozen || (state == RUNNING && ((mask[4] && uncorrectable_seen) || freeze_seen));
  assign after_next   = after_count + 3'd1;
  assign last_event   = complete_now && frozen_now && after_final;

  // The end of a copy and the last event after the freeze are compared a
  // cycle ahead. after_count and depth change at least an event apart, so a
  // compare one cycle old is exact when a copy completes.
  always_ff @(posedge clock) begin
    after_final <= after_next == 3'(CAPACITY) - depth;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state          <= IDLE;
      mask           <= '0;
      depth          <= '0;
      frozen         <= 1'b0;
      stopping       <= 1'b0;
      stopped        <= 1'b0;
      cause          <= '0;
      source         <= '0;
      before_count   <= '0;
      after_count    <= '0;
      slot           <= '0;
      slot_base      <= '0;
      copying        <= 1'b0;
      copy_processor <= '0;
      header_step    <= '0;
      entries        <= '0;
      entry_final    <= 1'b0;
    end else if (arm_seen) begin
      state        <= RUNNING;
      mask         <= mask_setting;
      depth        <= depth_setting;
      frozen       <= 1'b0;
      stopping     <= 1'b0;
      stopped      <= 1'b0;
      cause        <= '0;
      source       <= '0;
      before_count <= '0;
      after_count  <= '0;
      slot         <= '0;
      slot_base    <= '0;
      copying      <= 1'b0;
      header_step  <= '0;
    end else begin
      if (header_step != 2'd0) header_step <= header_step + 2'd1;

      if (take) begin
        copying        <= 1'b1;
        copy_processor <= processor_seen;
        header_step    <= 2'd1;
        entries        <= '0;
        entry_final    <= EVENT_ENTRIES == 1;
      end else if (copying && entry_valid) begin
        entries     <= entries + 7'd1;
        entry_final <= entries == 7'(EVENT_ENTRIES - 2);
      end

      // the lowest cause from 2 up, then the command
      if (freeze_now) begin
        frozen <= 1'b1;
        if (met != 4'd0) begin
          source <= processor_seen;
          cause  <= met[0] ? 4'd2 : met[1] ? 4'd3 : met[2] ? 4'd4 : 4'd5;
        end else if (mask[4] && uncorrectable_seen) begin
          source <= uncorrectable_source;
          cause  <= 4'd6;
        end else begin
          cause  <= 4'd1;
        end
      end

      if (complete_now) begin
        copying   <= 1'b0;
        slot      <= slot == 3'(CAPACITY - 1) ? '0 : slot + 3'd1;
        slot_base <= slot == 3'(CAPACITY - 1) ? '0 : slot_base + 9'(ROWS);
        if (frozen_now) after_count <= after_next;
        else            before_count <= before_count + 3'(before_count != 3'd7);
      end

      if (state == RUNNING && (last_event || (stopping && complete_now))) begin
        state <= FINISH;
      end else if (state == RUNNING && stop_seen) begin
        stopped <= 1'b1;
        if ((copying && !complete_now) || take) stopping <= 1'b1;
        else                                    state    <= FINISH;
      end else if (state == FINISH) begin
        state <= LOCATE;
      end else if (state == LOCATE) begin
        state <= FIRST;
      end else if (state == FIRST) begin
        state <= COMPLETE;
      end
    end
  end

  // header rows, written in the three cycles after the take
  always_ff @(posedge clock) begin
    if (take) begin
      header_first  <= {header_seen.crossing, header_seen.event_number,
                        header_seen.event_reset_count, header_seen.resync_count, 8'(LINKS), 8'd0};
      header_second <= {32'(header_seen.empty_mask), 32'(header_seen.mismatch_mask)};
      header_third  <= {32'(header_seen.error_mask), time_seen, 9'd0,
                        slipped_seen, delivery_seen, skew_seen, processor_seen};
    end
  end

  // memory
  // Rows are written only while the spy runs and read only once it is
  // complete, so the read needs no bypass of a write in the same cycle. A stop
  // in the cycle of a take waits for that copy, to keep the two apart.
  (* no_rw_check *) logic [63:0] memory [512];
  logic        write_enable;
  logic [8:0]  write_row;
  logic [63:0] write_value;

  always_comb begin
    write_enable = header_step != 2'd0 || (copying && entry_valid);
    write_row    = slot_base + (header_step != 2'd0 ? 9'(header_step) - 9'd1 : 9'd3 + 9'(entries));
    case (header_step)
      2'd1:    write_value = header_first;
      2'd2:    write_value = header_second;
      2'd3:    write_value = header_third;
      default: write_value = entry_words;
    endcase
  end

  always_ff @(posedge clock) begin
    if (write_enable) memory[write_row] <= write_value;
  end

  // readout, oldest kept event first
  // The products are chosen from constants, so that synthesis does not spend
  // a multiplier block on them.
  function automatic logic [8:0] first_row(logic [2:0] number);
    logic [8:0] row = '0;
    for (int i = 1; i < 8; i++)
      if (number == 3'(i)) row = 9'(i * ROWS);
    return row;
  endfunction

  function automatic logic [15:0] block_words(logic [2:0] number);
    logic [15:0] words = '0;
    for (int i = 1; i < 8; i++)
      if (number == 3'(i)) words = 16'(i * BLOCK);
    return words;
  endfunction

  logic [2:0]  before_kept, oldest;
  logic [8:0]  read_row;
  logic        read_half, read_now, read_taken, half_taken, level_any;
  logic [63:0] memory_output;

  assign before_kept = frozen ? (before_count < depth ? before_count : depth)
                              : (before_count < 3'(CAPACITY) ? before_count : 3'(CAPACITY));
  assign read_now    = pop_seen && state == COMPLETE && level_any;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      kept       <= '0;
      position   <= '0;
      oldest     <= '0;
      level      <= '0;
      level_any  <= 1'b0;
      read_row   <= '0;
      read_half  <= 1'b0;
      read_taken <= 1'b0;
      half_taken <= 1'b0;
      word       <= '0;
    end else begin
      read_taken <= read_now;
      half_taken <= read_half;
      word       <= !read_taken ? 32'd0 : half_taken ? memory_output[31:0] : memory_output[63:32];

      if (arm_seen) begin
        kept      <= '0;
        position  <= '0;
        level     <= '0;
        level_any <= 1'b0;
      end else if (state == FINISH) begin
        kept      <= before_kept + (frozen ? after_count : 3'd0);
        position  <= before_kept;
      end else if (state == LOCATE) begin
        oldest    <= slot >= kept ? slot - kept : slot + 3'(CAPACITY) - kept;
        level     <= block_words(kept);
        level_any <= kept != 3'd0;
      end else if (state == FIRST) begin
        read_row  <= first_row(oldest);
        read_half <= 1'b0;
      end else if (read_now) begin
        read_half <= !read_half;
        if (read_half) read_row <= read_row == 9'(USED_ROWS - 1) ? '0 : read_row + 9'd1;
        level     <= level - 16'd1;
        level_any <= level != 16'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_now) memory_output <= memory[read_row];
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) status <= '0;
    else       status <= {9'd0, position, 1'b0, kept, 4'd0, source, cause, stopped, state == COMPLETE,
                          frozen, state == RUNNING || state == FINISH || state == LOCATE || state == FIRST};
  end

`ifndef SYNTHESIS
  logic [6:0] offset_seen;

  always @(posedge clock) offset_seen <= buffer_write_offset[copy_processor];

  always @(posedge clock) begin
    if (!reset && write_enable && state != RUNNING)
      $error("event_spy: row %0d written after the capture ended", write_row);
    if (!reset && header_step != 2'd0 && copying && entry_valid)
      $error("event_spy: a buffer entry arrived while the header rows were written");
    if (!reset && copying && issue_seen && processor_seen == copy_processor)
      $error("event_spy: processor %0d issued again before its copy ended", copy_processor);
    if (!reset && copying && port_seen[64] && offset_seen != entries + 7'(entry_valid))
      $error("event_spy: entry %0d written out of order", offset_seen);
  end
`endif

endmodule
