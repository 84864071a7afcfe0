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
  input  logic [LINKS-1:0]             skew_timed_out,
  input  logic                         delivery_timed_out,
  input  logic [LINKS-1:0]             slipped,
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
  logic [2:0]  kept, position;

  // copied port, one register behind the crossbar
  // The crossbar writes the entries of an event in offset order, one a cycle,
  // so the offset is counted here rather than selected with the data.
  logic [PROCESSORS-1:0][64:0] port_entry;
  logic [64:0]                 selected;
  logic                        entry_valid;
  logic [63:0]                 entry_words;

  for (genvar p = 0; p < PROCESSORS; p++) begin : port
    assign port_entry[p] = {buffer_write_enable[p], buffer_write_data[p][67:36], buffer_write_data[p][31:0]};
  end

  link_multiplexer #(.LINKS(PROCESSORS), .WIDTH(65)) port_select (
    .data(port_entry), .select({1'b0, copy_processor}), .selected(selected)
  );

  always_ff @(posedge clock or posedge reset) begin
    if (reset) entry_valid <= 1'b0;
    else       entry_valid <= copying && selected[64];
  end

  always_ff @(posedge clock) begin
    entry_words <= selected[63:0];
  end

  // freeze conditions
  logic       take, complete_now, freeze_now, frozen_now, last_event;
  logic [3:0] conditions, met;
  logic [2:0] after_next;

  assign conditions = {|slipped, |skew_timed_out,
                       |issued.header.mismatch_mask, |issued.header.error_mask};
  assign take         = state == RUNNING && !stopping && !copying && issue && issued.processor == select;
  assign met          = take && !frozen ? conditions & mask[3:0] : 4'd0;
  assign complete_now = copying && entry_valid && entries == 7'(EVENT_ENTRIES - 1);
  assign freeze_now   = state == RUNNING && !frozen
                        && (met != 4'd0 || (mask[4] && uncorrectable[select]) || freeze);
  assign frozen_now   = frozen || freeze_now;
  assign after_next   = after_count + 3'd1;
  assign last_event   = complete_now && frozen_now && after_next == 3'(CAPACITY) - depth;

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
    end else if (arm) begin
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
        copy_processor <= issued.processor;
        header_step    <= 2'd1;
        entries        <= '0;
      end else if (copying && entry_valid) begin
        entries <= entries + 7'd1;
      end

      // the lowest cause from 2 up, then the command
      if (freeze_now) begin
        frozen <= 1'b1;
        if (met != 4'd0) begin
          source <= issued.processor;
          cause  <= met[0] ? 4'd2 : met[1] ? 4'd3 : met[2] ? 4'd4 : 4'd5;
        end else if (mask[4] && uncorrectable[select]) begin
          source <= select;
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
      end else if (state == RUNNING && stop) begin
        stopped <= 1'b1;
        if ((copying && !complete_now) || take) stopping <= 1'b1;
        else                                    state    <= FINISH;
      end else if (state == FINISH) begin
        state <= LOCATE;
      end else if (state == LOCATE) begin
        state <= COMPLETE;
      end
    end
  end

  // header rows, written in the three cycles after the issue
  always_ff @(posedge clock) begin
    if (take) begin
      header_first  <= {issued.header.crossing, issued.header.event_number,
                        issued.header.event_reset_count, issued.header.resync_count, 8'(LINKS), 8'd0};
      header_second <= {32'(issued.header.empty_mask), 32'(issued.header.mismatch_mask)};
      header_third  <= {32'(issued.header.error_mask), crossing_time, 9'd0,
                        |slipped, delivery_timed_out, |skew_timed_out, issued.processor};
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
  logic        read_half, read_now, read_taken, half_taken;
  logic [63:0] memory_output;

  assign before_kept = frozen ? (before_count < depth ? before_count : depth)
                              : (before_count < 3'(CAPACITY) ? before_count : 3'(CAPACITY));
  assign oldest      = slot >= kept ? slot - kept : slot + 3'(CAPACITY) - kept;
  assign read_now    = pop && state == COMPLETE && level != 16'd0;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      kept       <= '0;
      position   <= '0;
      level      <= '0;
      read_row   <= '0;
      read_half  <= 1'b0;
      read_taken <= 1'b0;
      half_taken <= 1'b0;
      word       <= '0;
    end else begin
      read_taken <= read_now;
      half_taken <= read_half;
      word       <= !read_taken ? 32'd0 : half_taken ? memory_output[31:0] : memory_output[63:32];

      if (arm) begin
        kept      <= '0;
        position  <= '0;
        level     <= '0;
      end else if (state == FINISH) begin
        kept      <= before_kept + (frozen ? after_count : 3'd0);
        position  <= before_kept;
      end else if (state == LOCATE) begin
        read_row  <= first_row(oldest);
        read_half <= 1'b0;
        level     <= block_words(kept);
      end else if (read_now) begin
        read_half <= !read_half;
        if (read_half) read_row <= read_row == 9'(USED_ROWS - 1) ? '0 : read_row + 9'd1;
        level <= level - 16'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_now) memory_output <= memory[read_row];
  end

  assign status = {9'd0, position, 1'b0, kept, 4'd0, source, cause,
                   stopped, state == COMPLETE, frozen, state == RUNNING || state == FINISH || state == LOCATE};

`ifndef SYNTHESIS
  always @(posedge clock) begin
    if (!reset && write_enable && state != RUNNING)
      $error("event_spy: row %0d written after the capture ended", write_row);
    if (!reset && header_step != 2'd0 && copying && entry_valid)
      $error("event_spy: a buffer entry arrived while the header rows were written");
    if (!reset && copying && issue && issued.processor == copy_processor)
      $error("event_spy: processor %0d issued again before its copy ended", copy_processor);
    if (!reset && copying && buffer_write_enable[copy_processor]
        && buffer_write_offset[copy_processor] != entries + 7'(entry_valid))
      $error("event_spy: entry %0d written out of order", buffer_write_offset[copy_processor]);
  end
`endif

endmodule
