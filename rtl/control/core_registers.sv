module core_registers
  import dmx_pkg::*;
  import register_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          reset_power,

  input  logic          request,
  input  logic          request_write,
  input  logic [15:0]   request_address,
  input  logic [31:0]   request_data,
  input  logic          request_tag,
  output logic          acknowledge,
  output logic [31:0]   reply_data,
  output logic [1:0]    reply_status,
  output logic          reply_tag,

  input  logic          calibration_toggle,
  input  core_status_t  status,

  output config_t       settings,
  output logic [6:0]    busy_mask,
  output logic          calibration_request,

  output logic          spy_access,
  output logic          spy_write,
  output logic [11:0]   spy_address,
  output logic [31:0]   spy_data,
  input  logic          spy_done,
  input  logic [31:0]   spy_read_data,
  input  logic          spy_known
);

  localparam logic [15:0] AGE_LIMIT_MAX = 16'd3500;

  // counter layout: one row per kind of counter, one column per link,
  // processor or global counter; the memory address is {row, column}
  localparam int PROCESSOR_ROW = LINK_COUNTERS;
  localparam int GLOBAL_ROW    = LINK_COUNTERS + PROCESSOR_COUNTERS;
  localparam int ROWS          = GLOBAL_ROW + 1;

  function automatic int row_length(int row);
    if (row < PROCESSOR_ROW) return LINKS;
    if (row < GLOBAL_ROW)    return PROCESSORS;
    return GLOBAL_COUNTERS;
  endfunction

  function automatic int row_base(int row);
    int base = 0;
    for (int r = 0; r < row; r++) base += row_length(r);
    return base;
  endfunction

  localparam int WORDS = row_base(ROWS);

  // Pending-count width of each row, set by the most events of one source
  // between two visits of the sweep (specification, Register file).
  function automatic int row_width(int row);
    case (row)
      LINK_LOSSES, LINK_REACQUIRED:            return 1;
      PROCESSOR_ROW + PROCESSOR_CORRECTED,
      PROCESSOR_ROW + PROCESSOR_UNCORRECTABLE: return 5;
      LINK_SLIPS:                              return 6;
      LINK_MISMATCHES, LINK_EMPTY:             return 7;
      LINK_DISCARDS, LINK_DROPPED, GLOBAL_ROW,
      PROCESSOR_ROW + PROCESSOR_BUSY:          return 8;
      default:                                 return 3;
    endcase
  endfunction

  // The pending counts are maximal-length shift registers with XNOR feedback,
  // which step in one LUT per counter; a table gives the step number of each
  // state. Width 1 is a toggle, whose step number is its state.
  function automatic logic [7:0] advance(logic [7:0] state, int width);
    logic feedback;
    case (width)
      1:       feedback = !state[0];
      3:       feedback = !(state[2] ^ state[1]);
      5:       feedback = !(state[4] ^ state[2]);
      6:       feedback = !(state[5] ^ state[4]);
      7:       feedback = !(state[6] ^ state[5]);
      default: feedback = !(state[7] ^ state[5] ^ state[4] ^ state[3]);
    endcase
    return width == 1 ? 8'(feedback) : {state[6:0], feedback} & 8'((1 << width) - 1);
  endfunction

  function automatic int period(int width);
    return width == 1 ? 2 : (1 << width) - 1;
  endfunction

  // table 0 serves widths 1 and 3, tables 1 to 4 widths 5 to 8
  function automatic int table_width(int number);
    return number == 0 ? 3 : number + 4;
  endfunction

  function automatic logic [2:0] table_of(int width);
    return width <= 3 ? 3'd0 : 3'(width - 4);
  endfunction

  // request line; reset high so that a request still held from before the
  // reset is never taken for a new one
  logic request_seen;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) request_sync (
    .clock(clock), .reset(reset), .in(request), .out(request_seen)
  );

  // calibration request, one pulse per toggle. The synchronizer leaves its
  // reset value two cycles after a core reset, so a change is taken only from
  // the third cycle on, when both samples compared are the toggle's own.
  logic       toggle_seen, toggle_last;
  logic [2:0] toggle_primed;

  synchronizer #(.WIDTH(1)) toggle_sync (
    .clock(clock), .reset(reset), .in(calibration_toggle), .out(toggle_seen)
  );

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      toggle_last         <= 1'b0;
      toggle_primed       <= '0;
      calibration_request <= 1'b0;
    end else begin
      toggle_last         <= toggle_seen;
      toggle_primed       <= {toggle_primed[1:0], 1'b1};
      calibration_request <= toggle_primed[2] && (toggle_seen != toggle_last);
    end
  end

  // status members, copied out because Icarus refuses a loop index on a
  // member of a packed structure
  logic [COUNTERS-1:0]        pulse_lines;
  logic [LINKS-1:0][7:0]      link_fill, link_tap, link_window;
  logic [LINKS-1:0]           link_lost, link_aligned;
  logic [PROCESSORS-1:0][3:0] processor_fill;

  assign pulse_lines    = {status.processor_pulse, status.link_pulse, status.pulse};
  assign link_fill      = status.link_fill[LINKS-1:0];
  assign link_tap       = status.link_tap[LINKS-1:0];
  assign link_window    = status.link_window[LINKS-1:0];
  assign link_lost      = status.link_lost[LINKS-1:0];
  assign link_aligned   = status.link_aligned[LINKS-1:0];
  assign processor_fill = status.processor_fill;

  // visit pipeline, stages 0 to 4
  logic                  take_snapshot;
  logic [31:0]           snapshots;
  logic [3:0]            visit_row   [5];
  logic [4:0]            visit_column [5];
  logic [5:0]            visit_host;
  logic [4:0]            visit_clear;
  logic [7:0]            row_state [ROWS];
  logic [7:0]            row_copy [ROWS];

  // pending counts and their copies; a pulse in the cycle of a snapshot is
  // left out of the copy
  for (genvar r = 0; r < ROWS; r++) begin : row
    localparam int LENGTH = row_length(r);
    localparam int WIDTH  = row_width(r);

    logic [LENGTH-1:0][WIDTH-1:0] states, copies;
    logic [WIDTH-1:0]             state_chosen, copy_chosen;

    for (genvar c = 0; c < LENGTH; c++) begin : counter
      localparam int LINE = r < PROCESSOR_ROW ? LINK_COUNTER_BASE + LINK_COUNTERS * c + r
                          : r < GLOBAL_ROW    ? PROCESSOR_COUNTER_BASE + PROCESSOR_COUNTERS * c
                                                + r - PROCESSOR_ROW
                          :                     c;

      logic [WIDTH-1:0] state, copy;

      initial begin
        state = '0;
        copy  = '0;
      end

      always_ff @(posedge clock) begin
        if (pulse_lines[LINE]) state <= WIDTH'(advance(8'(state), WIDTH));
        if (take_snapshot)     copy  <= state;
      end

      assign states[c] = state;
      assign copies[c] = copy;
    end

    link_multiplexer #(.LINKS(LENGTH), .WIDTH(WIDTH)) state_select (
      .data(states), .select(visit_column[0]), .selected(state_chosen)
    );
    link_multiplexer #(.LINKS(LENGTH), .WIDTH(WIDTH)) copy_select (
      .data(copies), .select(visit_column[0]), .selected(copy_chosen)
    );

    always_ff @(posedge clock) begin
      row_state[r] <= 8'(state_chosen);
      row_copy[r]  <= 8'(copy_chosen);
    end
  end

  // step-number table, both ports read
  logic [7:0] positions [1280];
  logic [7:0] table_state, table_copy;
  logic [2:0] table_number;
  logic [7:0] chosen_state, chosen_copy;

  initial begin
    for (int i = 0; i < 1280; i++) positions[i] = '0;
    for (int t = 0; t < 5; t++) begin
      logic [7:0] state;
      state = '0;
      for (int step = 0; step < period(table_width(t)); step++) begin
        positions[{3'(t), state}] = 8'(step);
        state = advance(state, table_width(t));
      end
    end
  end

  always_comb begin
    table_number = '0;
    for (int r = 0; r < ROWS; r++)
      if (visit_row[1] == 4'(r)) table_number = table_of(row_width(r));
    chosen_state = row_state[visit_row[1]];
    chosen_copy  = row_copy[visit_row[1]];
  end

  always_ff @(posedge clock) begin
    table_state <= positions[{table_number, chosen_state}];
    table_copy  <= positions[{table_number, chosen_copy}];
  end

  // counter memory: bits 31-0 count, 39-32 step number at the last visit,
  // 71-40 copy, 87-72 low bits of the snapshot number at the last visit.
  // A word is never read while a write to it is pending (see the sweep), so
  // no collision logic.
  localparam int WORD_BITS = 88;

  (* no_rw_check *) logic [WORD_BITS-1:0] counter_memory [512];
  logic [WORD_BITS-1:0] memory_out;

  initial for (int i = 0; i < 512; i++) counter_memory[i] = '0;

  always_ff @(posedge clock) memory_out <= counter_memory[{visit_row[1], visit_column[1]}];

  logic [7:0]  visit_period [5];
  logic [15:0] visit_number [5];
  logic [7:0]  position_state, position_copy, position_last;
  logic [7:0]  step_count, copy_steps;
  logic [31:0] count_before, copy_before;
  logic        copy_due;
  logic [WORD_BITS-1:0] word;

  function automatic logic [7:0] steps_between(logic [7:0] from, logic [7:0] to, logic [7:0] cycle);
    logic [8:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (difference[8]) difference = difference + {1'b0, cycle};
    return difference[7:0];
  endfunction

  function automatic logic [31:0] saturated_sum(logic [31:0] count, logic [7:0] steps);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(steps);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  logic [7:0] period_of_row;

  always_comb begin
    period_of_row = '0;
    for (int r = 0; r < ROWS; r++)
      if (visit_row[0] == 4'(r)) period_of_row = 8'(period(row_width(r)));
  end

  // sweep
  logic [3:0] sweep_row;
  logic [4:0] sweep_column;
  logic [8:0] sweep_sequence;
  logic       sweep_last_column;
  logic       visit_wanted, visit_ready, inject, piggyback;
  logic       sweep_reaches, sweep_clear;
  logic [3:0] target_row;
  logic [4:0] target_column;
  logic [8:0] target_sequence;
  logic       target_clear, target_fresh;
  logic [9:0] difference;
  logic [8:0] distance;

  always_comb begin
    sweep_last_column = 1'b0;
    for (int r = 0; r < ROWS; r++)
      if (sweep_row == 4'(r)) sweep_last_column = sweep_column == 5'(row_length(r) - 1);
  end

  // The host's counter is injected into the sweep only when it is at least
  // three visits ahead of the sweep and four behind it; when the sweep is
  // about to reach it, the sweep's own visit serves the host. The distance is
  // judged a cycle ahead, for a sweep that moves on, to keep the arithmetic
  // off the stage 0 multiplexer, so the host waits a cycle after each new
  // target.
  assign difference = {1'b0, target_sequence} - {1'b0, sweep_sequence};
  assign distance   = difference[9] ? 9'(difference + 10'(WORDS)) : difference[8:0];
  assign piggyback  = visit_ready && sweep_reaches;
  assign inject     = visit_ready && sweep_clear;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      visit_ready   <= 1'b0;
      sweep_reaches <= 1'b0;
      sweep_clear   <= 1'b0;
    end else begin
      visit_ready   <= visit_wanted && !inject && !piggyback && !target_fresh;
      sweep_reaches <= distance == 9'd1;
      sweep_clear   <= distance >= 9'd4 && distance <= 9'(WORDS - 3);
    end
  end

  // sweep and stages 1 to 3; a host visit enters stage 0 in place of the sweep
  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power) begin
      sweep_row      <= '0;
      sweep_column   <= '0;
      sweep_sequence <= '0;
      for (int s = 0; s < 5; s++) begin
        visit_row[s]    <= '0;
        visit_column[s] <= '0;
        visit_period[s] <= '0;
        visit_number[s] <= '0;
      end
      position_state <= '0;
      position_copy  <= '0;
      position_last  <= '0;
      step_count     <= '0;
      copy_steps     <= '0;
      count_before   <= '0;
      copy_before    <= '0;
      copy_due       <= 1'b0;
      word           <= '0;
    end else begin
      if (inject) begin
        visit_row[0]    <= target_row;
        visit_column[0] <= target_column;
      end else begin
        visit_row[0]    <= sweep_row;
        visit_column[0] <= sweep_column;
        if (!sweep_last_column) begin
          sweep_column   <= sweep_column + 1'b1;
          sweep_sequence <= sweep_sequence + 1'b1;
        end else begin
          sweep_column   <= '0;
          sweep_row      <= sweep_row == 4'(ROWS - 1) ? '0 : sweep_row + 1'b1;
          sweep_sequence <= sweep_row == 4'(ROWS - 1) ? '0 : sweep_sequence + 1'b1;
        end
      end

      for (int s = 1; s < 5; s++) begin
        visit_row[s]    <= visit_row[s-1];
        visit_column[s] <= visit_column[s-1];
        visit_period[s] <= s == 1 ? period_of_row : visit_period[s-1];
        visit_number[s] <= s == 1 ? snapshots[15:0] : visit_number[s-1];
      end

      // stage 2
      word           <= memory_out;
      position_state <= table_state;
      position_copy  <= table_copy;

      // stage 3
      position_last <= position_state;
      step_count    <= steps_between(word[39:32], position_state, visit_period[3]);
      copy_steps    <= steps_between(word[39:32], position_copy, visit_period[3]);
      copy_due      <= word[87:72] != visit_number[3];
      count_before  <= word[31:0];
      copy_before   <= word[71:40];
    end
  end

  // stage 4
  logic [31:0] count_after, copy_after;

  assign count_after = visit_clear[4] ? '0 : saturated_sum(count_before, step_count);
  assign copy_after  = copy_due ? saturated_sum(count_before, copy_steps) : copy_before;

  always_ff @(posedge clock) begin
    counter_memory[{visit_row[4], visit_column[4]}] <= {visit_number[4], copy_after, position_last, count_after};
  end

  // the host marks its own visits; a core reset drops the marks in flight
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      visit_host  <= '0;
      visit_clear <= '0;
    end else begin
      visit_host  <= {visit_host[4:0], inject || piggyback};
      visit_clear <= {visit_clear[3:0], (inject || piggyback) && target_clear};
    end
  end

  // fill maxima and link status, one link and one processor a cycle. The
  // maxima circulate in a ring whose head belongs to the link or processor
  // whose fill was registered in the cycle before.
  logic [4:0]                 link_index, link_at;
  logic [3:0]                 processor_index, processor_at;
  logic [7:0]                 ring_fill;
  logic [7:0]                 ring_tap, ring_window;
  logic                       ring_lost, ring_aligned;
  logic [3:0]                 ring_processor_fill;
  logic [LINKS-1:0][7:0]      link_maximum;
  logic [PROCESSORS-1:0][3:0] processor_maximum;
  logic [7:0]                 link_maximum_now;
  logic [3:0]                 processor_maximum_now;
  logic                       restart_link, restart_processor;

  logic [LINKS-1:0][25:0] link_words;
  logic [25:0]            link_chosen;
  logic [3:0]             processor_chosen;

  for (genvar k = 0; k < LINKS; k++) begin : link_word
    assign link_words[k] = {link_fill[k], link_window[k], link_tap[k], link_lost[k], link_aligned[k]};
  end

  link_multiplexer #(.LINKS(LINKS), .WIDTH(26)) link_select (
    .data(link_words), .select(link_index), .selected(link_chosen)
  );
  link_multiplexer #(.LINKS(PROCESSORS), .WIDTH(4)) processor_select (
    .data(processor_fill), .select({1'b0, processor_index}), .selected(processor_chosen)
  );

  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power) begin
      link_index          <= '0;
      link_at             <= 5'(LINKS - 1);
      processor_index     <= '0;
      processor_at        <= 4'(PROCESSORS - 1);
      ring_fill           <= '0;
      ring_tap            <= '0;
      ring_window         <= '0;
      ring_lost           <= 1'b0;
      ring_aligned        <= 1'b0;
      ring_processor_fill <= '0;
    end else begin
      link_index          <= link_index == 5'(LINKS - 1) ? '0 : link_index + 1'b1;
      link_at             <= link_index;
      processor_index     <= processor_index + 1'b1;
      processor_at        <= processor_index;
      {ring_fill, ring_window, ring_tap, ring_lost, ring_aligned} <= link_chosen;
      ring_processor_fill <= processor_chosen;
    end
  end

  assign link_maximum_now      = restart_link || ring_fill > link_maximum[0] ? ring_fill : link_maximum[0];
  assign processor_maximum_now = restart_processor || ring_processor_fill > processor_maximum[0]
                                 ? ring_processor_fill : processor_maximum[0];

  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power) begin
      link_maximum      <= '0;
      processor_maximum <= '0;
    end else begin
      link_maximum      <= {link_maximum_now, link_maximum[LINKS-1:1]};
      processor_maximum <= {processor_maximum_now, processor_maximum[PROCESSORS-1:1]};
    end
  end

  // address decode
  logic [15:0] address;
  logic        write;
  logic [31:0] data;
  logic        tag;

  typedef enum logic [2:0] {KIND_NONE, KIND_PLAIN, KIND_COUNTER, KIND_LINK, KIND_PROCESSOR, KIND_SPY}
    kind_t;

  kind_t       kind, kind_next;
  logic        copy_address, copy_read, pair, pair_next, writable_next;
  logic [15:0] base;
  logic [5:0]  link_offset;
  logic [3:0]  link_register, processor_register;
  logic        is_link, is_processor;
  logic [3:0]  row_next;
  logic [4:0]  column_next;
  logic [31:0] plain_value, plain_held;
  logic        plain_readable, plain_writable;

  assign copy_address       = address[15:12] == ADDRESS_COPIES[15:12];
  assign base               = copy_address ? {4'h0, address[11:0]} : address;
  assign link_offset        = base[9:4] - 6'd16;
  assign link_register      = base[3:0];
  assign processor_register = base[3:0];
  assign is_link            = base[15:10] == 6'd0 && base[9:4] >= 6'd16 && int'(link_offset) < LINKS;
  assign is_processor       = base[15:8] == 8'h04;

  always_comb begin
    kind_next     = KIND_NONE;
    pair_next     = 1'b0;
    writable_next = !copy_address;
    row_next      = 4'(GLOBAL_ROW);
    column_next   = '0;
    if (base >= ADDRESS_COUNTERS && base < ADDRESS_LATENCY_MAX) begin
      kind_next   = KIND_COUNTER;
      column_next = 5'(base - ADDRESS_COUNTERS);
    end else if (base == ADDRESS_BUSY_CROSSINGS || base == ADDRESS_RESYNCHRONIZATIONS) begin
      kind_next   = KIND_COUNTER;
      column_next = 5'(base - ADDRESS_COUNTERS - 16'd1);
    end else if (is_link && ((link_register >= 4'd1 && link_register <= 4'd7) || link_register == 4'd9
                             || link_register == 4'd10)) begin
      kind_next   = KIND_COUNTER;
      row_next    = link_register <= 4'd7 ? link_register - 4'd1 : link_register - 4'd2;
      column_next = link_offset[4:0];
    end else if (is_processor && (processor_register == 4'd0 || processor_register == 4'd2
                                  || processor_register == 4'd3)) begin
      kind_next   = KIND_COUNTER;
      pair_next   = processor_register == 4'd2;
      row_next    = 4'(PROCESSOR_ROW) + (processor_register == 4'd0 ? 4'd0
                                         : processor_register == 4'd2 ? 4'd1 : 4'd3);
      column_next = 5'(base[7:4]);
    end else if (copy_address) begin
      kind_next   = KIND_NONE;
    end else if (is_link && (link_register == 4'd0 || link_register == 4'd8)) begin
      kind_next     = KIND_LINK;
      writable_next = link_register == 4'd8;
      column_next   = link_offset[4:0];
    end else if (is_processor && processor_register == 4'd1) begin
      kind_next   = KIND_PROCESSOR;
      column_next = 5'(base[7:4]);
    end else if (address[15:11] == 5'b00001) begin
      kind_next   = KIND_SPY;
    end else if (plain_readable) begin
      kind_next     = KIND_PLAIN;
      writable_next = plain_writable;
    end
    if (kind_next != KIND_SPY && write && !writable_next) kind_next = KIND_NONE;
  end

  // plain registers; the settings are read back from a copy in distributed
  // memory, written with them, instead of through a multiplexer. The value is
  // registered at decode, so the copy's cells, wherever they are placed, stay
  // off the path from the counter sums to the reply.
  logic [31:0] setting_copy [16];
  logic [31:0] setting_value;
  logic        is_setting;

  assign is_setting = address >= ADDRESS_LINK_ENABLE && address <= 16'h0010;

  function automatic logic [31:0] setting_default(logic [3:0] index);
    config_t     defaults;
    logic [31:0] value;
    defaults = default_config(LINKS);
    value    = '0;
    case (index)
      4'h4: value = 32'(defaults.link_enable);
      4'h6: value = 32'(defaults.skew_timeout);
      4'h7: value = 32'(defaults.delivery_timeout);
      4'h8: value = 32'(defaults.age_limit);
      4'h9: value = 32'(defaults.crossing_offset);
      4'hA: value = 32'(defaults.quiet_time);
      4'hB: value = defaults.calibration_interval;
      4'hC: value = 32'(defaults.window_limit);
      4'hD: value = 32'(defaults.fifo_watermark);
      4'hE: value = 32'(defaults.queue_watermark);
      4'hF: value = 32'(defaults.buffer_watermark);
      4'h0: value = 32'(defaults.slip_threshold);
      default: ;
    endcase
    return value;
  endfunction

  initial begin
    for (int i = 0; i < 16; i++) setting_copy[i] = setting_default(4'(i));
  end

  // the value kept, within its field, AGE_LIMIT at most 3500
  always_comb begin
    case (address[3:0])
      4'h4:                   setting_value = 32'(data[LINKS-1:0]);
      4'h5, 4'hE:             setting_value = 32'(data[6:0]);
      4'h6, 4'h7, 4'hA, 4'hC: setting_value = 32'(data[15:0]);
      4'h8:                   setting_value = data > 32'(AGE_LIMIT_MAX) ? 32'(AGE_LIMIT_MAX) : 32'(data[11:0]);
      4'h9:                   setting_value = 32'(data[11:0]);
      4'hD:                   setting_value = 32'(data[7:0]);
      4'hB:                   setting_value = data;
      default:                setting_value = 32'(data[3:0]);
    endcase
  end

  always_comb begin
    plain_value    = '0;
    plain_readable = 1'b1;
    plain_writable = 1'b1;
    case (address)
      ADDRESS_SNAPSHOT:    plain_value = snapshots;
      ADDRESS_RESERVED:    begin plain_value = 32'(status.reserved);       plain_writable = 1'b0; end
      ADDRESS_LATENCY_MAX: begin plain_value = 32'(status.latency_max);    plain_writable = 1'b0; end
      ADDRESS_WINDOW_LAST: begin plain_value = 32'(status.window_last);    plain_writable = 1'b0; end
      ADDRESS_WINDOW_MAX:  begin plain_value = 32'(status.window_longest); plain_writable = 1'b0; end
      default:
        if (is_setting) plain_value = setting_copy[address[3:0]];
        else begin
          plain_readable = 1'b0;
          plain_writable = 1'b0;
        end
    endcase
  end

  // request handling
  typedef enum logic [3:0] {ARMING, IDLE, DECODE, REFUSE, PLAIN, RING, VISIT, COLLECT, SPY, ANSWER} state_t;

  state_t      state;
  logic [4:0]  place;
  logic        second, first_done;
  logic [31:0] first_value;
  logic [6:0]  spy_wait;
  logic        snapshot_write;
  logic        answer;
  logic [31:0] answer_data;
  logic [1:0]  answer_status;
  logic [31:0] result;

  assign visit_wanted  = state == VISIT;
  assign restart_link      = state == RING && write && kind == KIND_LINK && link_at == place;
  assign restart_processor = state == RING && write && kind == KIND_PROCESSOR && {1'b0, processor_at} == place;
  assign take_snapshot = state == PLAIN && snapshot_write;

  // The host's count is registered a stage after the sums, so the carry
  // chains and the answer multiplexer each have a cycle.
  always_ff @(posedge clock) result <= copy_read ? copy_after : count_after;

  function automatic logic [15:0] field(logic [31:0] value);
    return value[31:16] != 16'd0 ? 16'hFFFF : value[15:0];
  endfunction

  always_comb begin
    answer        = 1'b0;
    answer_data   = data;
    answer_status = STATUS_DONE;
    case (state)
      REFUSE: begin
        answer        = 1'b1;
        answer_status = STATUS_NO_REGISTER;
      end
      PLAIN: begin
        answer = 1'b1;
        if (!write) answer_data = plain_held;
      end
      RING:
        if (kind == KIND_LINK && link_at == place) begin
          answer = 1'b1;
          if (!write && address[3:0] == 4'd0)
            answer_data = {8'd0, ring_window, ring_tap, 6'd0, ring_lost, ring_aligned};
          else if (!write)
            answer_data = {8'd0, link_maximum_now, 8'd0, ring_fill};
        end else if (kind == KIND_PROCESSOR && {1'b0, processor_at} == place) begin
          answer = 1'b1;
          if (!write) answer_data = {12'd0, processor_maximum_now, 12'd0, ring_processor_fill};
        end
      COLLECT:
        if (visit_host[5] && (!pair || first_done)) begin
          answer = 1'b1;
          if (!write && pair) answer_data = {field(result), field(first_value)};
          else if (!write)    answer_data = result;
        end
      SPY:
        if (spy_done || &spy_wait) begin
          answer = 1'b1;
          if (!spy_done)                answer_status = STATUS_TIMEOUT;
          else if (!spy_known)          answer_status = STATUS_NO_REGISTER;
          else if (!write)              answer_data   = spy_read_data;
        end
      default: ;
    endcase
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state           <= ARMING;
      acknowledge     <= 1'b0;
      address         <= '0;
      write           <= 1'b0;
      data            <= '0;
      tag             <= 1'b0;
      kind            <= KIND_NONE;
      copy_read       <= 1'b0;
      pair            <= 1'b0;
      place           <= '0;
      second          <= 1'b0;
      first_done      <= 1'b0;
      first_value     <= '0;
      target_row      <= '0;
      target_column   <= '0;
      target_clear    <= 1'b0;
      snapshot_write  <= 1'b0;
      plain_held      <= '0;
      spy_wait        <= '0;
      spy_access      <= 1'b0;
      spy_write       <= 1'b0;
      spy_address     <= '0;
      spy_data        <= '0;
    end else begin
      spy_access <= 1'b0;

      if (answer) begin
        state       <= ANSWER;
        acknowledge <= 1'b1;
      end

      // the first counter of a pair may come back while the second waits
      if ((state == VISIT || state == COLLECT) && visit_host[5] && pair && !first_done) begin
        first_done  <= 1'b1;
        first_value <= result;
      end

      case (state)
        ARMING:
          if (!request_seen) state <= IDLE;

        IDLE:
          if (request_seen) begin
            address <= request_address;
            write   <= request_write;
            data    <= request_data;
            tag     <= request_tag;
            state   <= DECODE;
          end

        // the kind is decoded from the captured fields, so that they enter the
        // core domain with no logic before their registers
        DECODE: begin
          kind            <= kind_next;
          copy_read       <= copy_address;
          pair            <= pair_next;
          place           <= column_next;
          second          <= 1'b0;
          first_done      <= 1'b0;
          target_row      <= row_next;
          target_column   <= column_next;
          target_clear    <= write;
          snapshot_write  <= write && address == ADDRESS_SNAPSHOT;
          plain_held      <= plain_value;
          spy_wait        <= '0;
          case (kind_next)
            KIND_PLAIN:                state <= PLAIN;
            KIND_COUNTER:              state <= VISIT;
            KIND_LINK, KIND_PROCESSOR: state <= RING;
            KIND_NONE:                 state <= REFUSE;
            KIND_SPY: begin
              state       <= SPY;
              spy_access  <= 1'b1;
              spy_write   <= write;
              spy_address <= {1'b0, address[10:0]};
              spy_data    <= data;
            end
            default:                   state <= REFUSE;
          endcase
        end

        // the two counters of PROCESSOR_ECC are visited one after the other
        VISIT:
          if (inject || piggyback) begin
            if (pair && !second) begin
              second          <= 1'b1;
              target_row      <= target_row + 1'b1;
            end else begin
              state <= COLLECT;
            end
          end

        SPY:
          spy_wait <= spy_wait + 1'b1;

        ANSWER:
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end

        default: ;
      endcase
    end
  end

  // The host's place in the sweep order follows its row and column a cycle
  // later, to keep the sum off the decode, so the visit waits a further cycle
  // after each new target.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      target_sequence <= '0;
      target_fresh    <= 1'b0;
    end else begin
      target_sequence <= 9'(row_base(GLOBAL_ROW)) + 9'(target_column);
      for (int r = 0; r < GLOBAL_ROW; r++)
        if (target_row == 4'(r)) target_sequence <= 9'(row_base(r)) + 9'(target_column);
      target_fresh <= state == DECODE || (state == VISIT && (inject || piggyback) && pair && !second);
    end
  end

  // snapshot count, kept through a core reset
  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power)        snapshots <= '0;
    else if (take_snapshot) snapshots <= snapshots + 1'b1;
  end

  // the reply has no reset, so a reset racing the acknowledge cannot change it
  always_ff @(posedge clock) begin
    if (answer) begin
      reply_data   <= answer_data;
      reply_status <= answer_status;
      reply_tag    <= tag;
    end
  end

  // settings keep their values through a core reset. the initial values
  // also hold while the core clock has never run
  config_t    stored      = default_config(LINKS);
  logic [6:0] stored_mask = '0;
  logic       setting_write;

  assign settings  = stored;
  assign busy_mask = stored_mask;

  assign setting_write = state == PLAIN && write;

  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power) begin
      stored      <= default_config(LINKS);
      stored_mask <= '0;
    end else if (setting_write) begin
      case (address)
        16'h0004: stored.link_enable          <= MAX_LINKS'(setting_value);
        16'h0005: stored_mask                 <= setting_value[6:0];
        16'h0006: stored.skew_timeout         <= setting_value[15:0];
        16'h0007: stored.delivery_timeout     <= setting_value[15:0];
        16'h0008: stored.age_limit            <= setting_value[11:0];
        16'h0009: stored.crossing_offset      <= setting_value[11:0];
        16'h000A: stored.quiet_time           <= setting_value[15:0];
        16'h000B: stored.calibration_interval <= setting_value;
        16'h000C: stored.window_limit         <= setting_value[15:0];
        16'h000D: stored.fifo_watermark       <= setting_value[7:0];
        16'h000E: stored.queue_watermark      <= setting_value[6:0];
        16'h000F: stored.buffer_watermark     <= setting_value[3:0];
        16'h0010: stored.slip_threshold       <= setting_value[3:0];
        default: ;
      endcase
    end
  end

  // The copy has no reset, so the defaults are written back one word a cycle
  // after the power-up reset. The core domain is still held in reset then, and
  // no host write can meet them.
  logic [4:0] restore_index;

  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power)            restore_index <= '0;
    else if (!restore_index[4]) restore_index <= restore_index + 1'b1;
  end

  logic        restoring, copy_write;
  logic [3:0]  copy_index;
  logic [31:0] copy_value;

  assign restoring  = !restore_index[4];
  assign copy_write = restoring || (setting_write && is_setting);
  assign copy_index = restoring ? restore_index[3:0] : address[3:0];
  assign copy_value = restoring ? setting_default(restore_index[3:0]) : setting_value;

  always_ff @(posedge clock) begin
    if (copy_write) setting_copy[copy_index] <= copy_value;
  end

endmodule
