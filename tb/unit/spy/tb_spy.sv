`timescale 1ns/1ps

module tb_spy;
  import dmx_pkg::*;

  localparam int LINKS    = 20;
  localparam int RECORDS  = 55;
  localparam int ROWS     = 3 + ENTRIES * LINKS;
  localparam int CAPACITY = 512 / ROWS;
  localparam int BLOCK    = 2 * ROWS;
  localparam int EVENT_ENTRIES = ENTRIES * LINKS;

  // register addresses less 0x0800
  localparam logic [11:0] SPY_EVENT         = 12'h000;
  localparam logic [11:0] SPY_LEVEL         = 12'h001;
  localparam logic [11:0] SPY_SELECT        = 12'h002;
  localparam logic [11:0] SPY_EVENT_COMMAND = 12'h008;
  localparam logic [11:0] SPY_EVENT_SETUP   = 12'h009;
  localparam logic [11:0] SPY_EVENT_STATUS  = 12'h00A;
  localparam logic [11:0] SPY_INPUT_COMMAND = 12'h010;
  localparam logic [11:0] SPY_INPUT_SETUP   = 12'h011;
  localparam logic [11:0] SPY_INPUT_STATUS  = 12'h012;
  localparam logic [11:0] SPY_LINK          = 12'h013;
  localparam logic [11:0] SPY_LINK_STATUS   = 12'h014;

  localparam logic [31:0] ARM    = 32'd1;
  localparam logic [31:0] FREEZE = 32'd2;
  localparam logic [31:0] STOP   = 32'd4;

  function automatic logic [11:0] record_address(int r);
    return 12'h100 + 12'(r);
  endfunction

  function automatic logic [11:0] fragment_address(int r, int i);
    return 12'h200 + 12'(8 * r + i);
  endfunction

  // clocks: word clocks of the two sides a little apart, core at two thirds
  logic clock_core = 0;
  logic clock_word_left = 0;
  logic clock_word_right = 0;

  always #6.2375 clock_core = !clock_core;
  always #4.158 clock_word_left = !clock_word_left;
  initial begin
    #1.9;
    forever #4.158 clock_word_right = !clock_word_right;
  end

  logic reset_core = 1;
  logic reset_power = 1;
  logic reset_word_left = 1;
  logic reset_word_right = 1;

  // link receiver outputs
  logic [LINKS-1:0]        word_valid, fragment_end, fragment_good, crc_error, code_error;
  logic [LINKS-1:0][2:0]   word_index;
  logic [LINKS-1:0][31:0]  word_data;

  // core signals
  logic [15:0]                  crossing_time = '0;
  logic                         issue = 0;
  event_t                       issued = '0;
  logic                         issued_skew_timed_out = 0;
  logic                         issued_delivery_timed_out = 0;
  logic                         issued_slipped = 0;
  logic [LINKS-1:0]             mismatched = '0;
  logic [LINKS-1:0]             skew_timed_out = '0;
  logic [LINKS-1:0]             slipped = '0;
  logic [PROCESSORS-1:0]        uncorrectable = '0;
  logic [PROCESSORS-1:0]        buffer_write_enable = '0;
  logic [PROCESSORS-1:0][6:0]   buffer_write_offset = '0;
  logic [PROCESSORS-1:0][71:0]  buffer_write_data = '0;

  // spy bus
  logic        spy_access = 0;
  logic        spy_write = 0;
  logic [11:0] spy_address = '0;
  logic [31:0] spy_data = '0;
  logic        spy_done;
  logic [31:0] spy_read_data;
  logic        spy_known;

  spy_buffers #(.LINKS(LINKS)) dut (.*);

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // crossing count, one crossing every two core cycles
  logic phase = 0;

  always @(posedge clock_core) begin
    if (reset_core) begin
      crossing_time <= '0;
      phase         <= 1'b0;
    end else begin
      phase <= !phase;
      if (!phase) crossing_time <= crossing_time + 16'd1;
    end
  end

  // fragments
  typedef struct packed {
    logic [7:0][31:0] words;
    logic [3:0]       count;
    logic             crc;
    logic             code;
    logic             good;
    logic [15:0]      crossing;
    logic [63:0]      end_ps;
  } fragment_t;

  fragment_t sent [LINKS][$];

  // what the next fragment of a link carries: 0 whole, 1 CRC error, 2 cut after
  // three words, 3 end with no word
  int  plant [LINKS];
  bit  traffic [LINKS];
  int  gap_limit = 40;

  function automatic logic [31:0] fragment_word(int link, int number, int index);
    return index == 0 ? {12'(number % ORBIT), 20'(number)}
                      : 32'(number * 8 + index) ^ {8'(link), 24'h5A_C300};
  endfunction

  for (genvar k = 0; k < LINKS; k++) begin : driver
    localparam bit RIGHT = link_side(k);

    logic clock;
    logic valid = 0, last = 0, good = 0, crc = 0, code = 0;
    logic [2:0]  index = '0;
    logic [31:0] data = '0;

    assign clock = RIGHT ? clock_word_right : clock_word_left;
    assign word_valid[k]    = valid;
    assign word_index[k]    = index;
    assign word_data[k]     = data;
    assign fragment_end[k]  = last;
    assign fragment_good[k] = good;
    assign crc_error[k]     = crc;
    assign code_error[k]    = code;

    initial begin
      int number = 0;
      int words;
      int kind;
      fragment_t fragment;

      forever begin
        repeat ($urandom_range(gap_limit, 10)) @(negedge clock);
        if (!traffic[k]) continue;

        kind = plant[k];
        plant[k] = 0;
        words = kind == 2 ? 3 : kind == 3 ? 0 : 8;
        fragment = '0;
        for (int i = 0; i < words; i++) begin
          @(negedge clock);
          valid <= 1;
          index <= 3'(i);
          data  <= fragment_word(k, number, i);
          fragment.words[i] = fragment_word(k, number, i);
          @(negedge clock);
          valid <= 0;
        end
        @(negedge clock);
        fragment.count    = 4'(words);
        fragment.crc      = kind == 1;
        fragment.code     = kind >= 2;
        fragment.good     = kind < 2;
        fragment.crossing = crossing_time;
        fragment.end_ps   = 64'($realtime * 1000.0);
        if (kind == 1 && !dut.input_frozen) freeze_cause = $realtime;
        last <= 1;
        good <= fragment.good;
        crc  <= fragment.crc;
        code <= fragment.code;
        sent[k].push_back(fragment);
        @(negedge clock);
        last <= 0;
        good <= 0;
        crc  <= 0;
        code <= 0;
        number++;
      end
    end
  end

  // events, with a crossbar that writes every entry of an event to its port
  // from eight cycles after the issue, one a cycle
  typedef struct packed {
    logic [19:0]          number;
    logic [3:0]           processor;
    logic [MAX_LINKS-1:0] empty;
    logic [MAX_LINKS-1:0] mismatch;
    logic [MAX_LINKS-1:0] error;
    logic                 skew;
    logic                 delivery;
    logic                 slip;
    logic [15:0]          crossing;
  } event_record_t;

  event_record_t issued_events [$];
  int            port_step [PROCESSORS];
  bit            port_busy [PROCESSORS];
  event_record_t port_event [PROCESSORS];

  function automatic logic [31:0] event_word(event_record_t e, int link, int index);
    return e.empty[link] ? 32'd0
                         : index == 0 ? {12'(e.number % ORBIT), e.number}
                                      : 32'(e.number * 64 + link * 8 + index) ^ 32'hC0DE_0000;
  endfunction

  function automatic logic [71:0] event_entry(event_record_t e, int offset);
    int link = offset / 4;
    int j = offset % 4;
    return e.empty[link] ? 72'd0
                         : {4'(e.number), event_word(e, link, 2 * j), 4'(link), event_word(e, link, 2 * j + 1)};
  endfunction

  function automatic logic [31:0] block_word(event_record_t e, int index);
    case (index)
      0: return {12'(e.number % ORBIT), e.number};
      1: return {8'(e.number >> 4), 8'(e.number >> 8), 8'(LINKS), 8'd0};
      2: return 32'(e.empty);
      3: return 32'(e.mismatch);
      4: return 32'(e.error);
      5: return {e.crossing, 9'd0, e.slip, e.delivery, e.skew, e.processor};
      default: return event_word(e, (index - 6) / 8, (index - 6) % 8);
    endcase
  endfunction

  always @(posedge clock_core) begin
    for (int p = 0; p < PROCESSORS; p++) begin
      buffer_write_enable[p] <= 1'b0;
      if (port_busy[p]) begin
        if (port_step[p] >= 8) begin
          buffer_write_enable[p] <= 1'b1;
          buffer_write_offset[p] <= 7'(port_step[p] - 8);
          buffer_write_data[p]   <= event_entry(port_event[p], port_step[p] - 8);
          if (port_step[p] - 8 == EVENT_ENTRIES - 1) port_busy[p] = 0;
        end
        port_step[p]++;
      end
    end
    if (issue && !reset_core) begin
      port_busy[issued.processor]  = 1;
      port_step[issued.processor]  = 0;
      port_event[issued.processor] = issued_events[$];
    end
  end

  int event_number = 0;

  // one issue; masks and flags as given, links 5 and 17 empty
  task automatic issue_event(int processor, bit error = 0, bit mismatch = 0, bit skew = 0, bit slip = 0,
                             bit delivery = 0);
    event_record_t e;
    while (event_number % PROCESSORS != processor) event_number++;
    // a port takes its next issue no sooner than four cycles after its last write
    while (port_busy[processor]) @(negedge clock_core);
    core_cycles(3);
    e           = '0;
    e.number    = 20'(event_number);
    e.processor = 4'(processor);
    e.empty     = MAX_LINKS'((1 << 5) | (1 << 17));
    e.error     = error ? MAX_LINKS'(1 << 3) : '0;
    e.mismatch  = mismatch ? MAX_LINKS'(1 << 9) : '0;
    e.skew      = skew;
    e.slip      = slip;
    e.delivery  = delivery;
    @(negedge clock_core);
    e.crossing = crossing_time;
    issued_events.push_back(e);
    issue                             <= 1;
    issued                            <= '0;
    issued.processor                  <= e.processor;
    issued.header.crossing            <= 12'(e.number % ORBIT);
    issued.header.event_number        <= e.number;
    issued.header.event_reset_count   <= 8'(e.number >> 4);
    issued.header.resync_count        <= 8'(e.number >> 8);
    issued.header.empty_mask          <= e.empty;
    issued.header.mismatch_mask       <= e.mismatch;
    issued.header.error_mask          <= e.error;
    issued_skew_timed_out             <= skew;
    issued_delivery_timed_out         <= delivery;
    issued_slipped                    <= slip;
    skew_timed_out                    <= skew ? LINKS'(1 << 2) : '0;
    slipped                           <= slip ? LINKS'(1 << 9) : '0;
    mismatched                        <= mismatch ? LINKS'(1 << 9) : '0;
    @(negedge clock_core);
    issue                     <= 0;
    issued_skew_timed_out     <= 0;
    issued_delivery_timed_out <= 0;
    issued_slipped            <= 0;
    skew_timed_out            <= '0;
    slipped                   <= '0;
    mismatched                <= '0;
    event_number++;
    repeat (4) @(negedge clock_core);
  endtask

  // register access through the spy bus
  task automatic access(bit write, logic [11:0] address, logic [31:0] value,
                        output logic [31:0] result, output bit known);
    int cycles = 0;
    @(negedge clock_core);
    spy_access  <= 1;
    spy_write   <= write;
    spy_address <= address;
    spy_data    <= value;
    @(negedge clock_core);
    spy_access <= 0;
    while (!spy_done) begin
      @(negedge clock_core);
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("access to 0x%03h not answered in 64 core cycles", address));
        break;
      end
    end
    result = spy_read_data;
    known  = spy_known;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] result;
    bit known;
    access(1, address, value, result, known);
    check(known, $sformatf("%s: write refused", what));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input string what);
    bit known;
    access(0, address, 32'hDEAD_BEEF, value, known);
    check(known, $sformatf("%s: read refused", what));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_register(address, value, what);
    check((value & mask) == (expected & mask), $sformatf("%s: read %08h, expected %08h under %08h",
                                                         what, value, expected, mask));
  endtask

  task automatic expect_refused(bit write, logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] result;
    bit known;
    access(write, address, value, result, known);
    check(!known, $sformatf("%s: accepted", what));
  endtask

  task automatic wait_status(logic [11:0] address, logic [31:0] bits, int limit_us, string what);
    logic [31:0] value;
    realtime start = $realtime;
    do begin
      read_register(address, value, what);
      if ((value & bits) == bits) return;
      #200;
    end while ($realtime - start < limit_us * 1000.0);
    fail($sformatf("%s: status %08h never showed %08h", what, value, bits));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clock_core);
  endtask

  // input spy records against the fragments sent
  // The records of a link must be consecutive fragments in the order sent. On
  // a link that its own fragment did not freeze, the freeze must fall between
  // the cause and 200 ns after it. Modes: 0 frozen and complete, 1 stopped
  // before a freeze, 2 frozen and then stopped.
  int short_records;

  task automatic check_link(int link, int depth, realtime cause, int mode, int own_index, string what);
    logic [31:0] status, value;
    int kept, position, first, anchor;
    fragment_t fragment;
    bit found;

    write_register(SPY_LINK, 32'(link), "SPY_LINK");
    read_register(SPY_LINK_STATUS, status, "SPY_LINK_STATUS");
    kept     = int'(status[5:0]);
    position = int'(status[13:8]);
    check(status[16] == (mode != 1), $sformatf("%s link %0d: frozen bit %b", what, link, status[16]));
    check(status[17] == (own_index >= 0), $sformatf("%s link %0d: own error bit %b", what, link, status[17]));
    check(status[18] == 0, $sformatf("%s link %0d: lost", what, link));
    check(status[19] == (mode != 0), $sformatf("%s link %0d: stopped bit %b", what, link, status[19]));
    if (mode == 0) begin
      check(kept == position + RECORDS - depth,
            $sformatf("%s link %0d: %0d kept, %0d before the freeze", what, link, kept, position));
      check(position <= depth, $sformatf("%s link %0d: %0d before a freeze of depth %0d", what, link, position, depth));
    end else if (mode == 1) begin
      check(position == kept, $sformatf("%s link %0d: position %0d of %0d kept", what, link, position, kept));
    end else begin
      check(kept <= position + RECORDS - depth && position <= depth,
            $sformatf("%s link %0d: %0d kept, %0d before the freeze", what, link, kept, position));
    end
    check(kept > 0, $sformatf("%s link %0d: nothing kept", what, link));
    if (kept == 0) return;

    // find the fragment of the first record that holds a word
    found = 0;
    for (int r = 0; r < kept && !found; r++) begin
      read_register(record_address(r), status, "SPY_RECORD");
      if (status[19:16] == 0) continue;
      read_register(fragment_address(r, 0), value, "SPY_FRAGMENT");
      for (int s = 0; s < sent[link].size(); s++) begin
        if (sent[link][s].count != 0 && sent[link][s].words[0] == value) begin
          first = s - r;
          found = 1;
        end
      end
    end
    check(found && first >= 0, $sformatf("%s link %0d: no record matches a fragment sent", what, link));
    if (!found || first < 0) return;
    check(first + kept <= sent[link].size(), $sformatf("%s link %0d: more records than fragments", what, link));

    if (own_index >= 0) begin
      check(first + position == own_index, $sformatf("%s link %0d: fragment %0d froze it, record %0d is fragment %0d",
                                                     what, link, own_index, position, first + position));
    end else if (mode != 1) begin
      if (position > 0)
        check(real'(sent[link][first + position - 1].end_ps) / 1000.0 <= cause + 200.0,
              $sformatf("%s link %0d: a fragment that ended %.1f ns after the cause is before the freeze", what,
                        link, real'(sent[link][first + position - 1].end_ps) / 1000.0 - cause));
      if (first + position < sent[link].size())
        check(real'(sent[link][first + position].end_ps) / 1000.0 > cause,
              $sformatf("%s link %0d: a fragment that ended before the cause is after the freeze", what, link));
    end

    for (int r = 0; r < kept && first + r < sent[link].size(); r++) begin
      fragment = sent[link][first + r];
      if (fragment.count < 8) short_records++;
      read_register(record_address(r), status, "SPY_RECORD");
      check(status[19:16] == fragment.count && status[20] == fragment.crc && status[21] == fragment.code
            && status[22] == fragment.good && status[31:23] == 0,
            $sformatf("%s link %0d record %0d: status %08h, sent %0d words crc %b code %b good %b", what, link, r,
                      status, fragment.count, fragment.crc, fragment.code, fragment.good));
      check(fragment.crossing - status[15:0] <= 16'd2,
            $sformatf("%s link %0d record %0d: arrival %0d, crossing count at the end %0d", what, link, r,
                      status[15:0], fragment.crossing));
      for (int i = 0; i < 8; i++) begin
        read_register(fragment_address(r, i), value, "SPY_FRAGMENT");
        check(value == (i < fragment.count ? fragment.words[i] : 32'd0),
              $sformatf("%s link %0d record %0d word %0d: %08h, sent %08h", what, link, r, i, value,
                        i < fragment.count ? fragment.words[i] : 32'd0));
      end
    end
    expect_refused(0, record_address(kept), 0, $sformatf("%s link %0d: record beyond the kept count", what, link));
    expect_refused(0, fragment_address(kept, 0), 0,
                   $sformatf("%s link %0d: word of a record beyond the kept count", what, link));
  endtask

  task automatic start_traffic();
    for (int k = 0; k < LINKS; k++) begin
      traffic[k] = 1;
      sent[k].delete();
    end
  endtask

  task automatic stop_traffic();
    for (int k = 0; k < LINKS; k++) traffic[k] = 0;
    #2000;
  endtask

  // Each writer's freeze and start are timed against their cause, which the
  // tests set: the end of a fragment with an error, a condition pulse, or the
  // cycle in which a command reaches the spy.
  realtime freeze_cause = 0;
  realtime arm_time = 0;
  realtime freeze_latency_max = 0;
  realtime start_latency_max = 0;
  int      latency_max [3] = '{0, 0, 0};
  int      access_age = -1;
  int      access_class;

  // core cycles from spy_access to spy_done, for plain registers, SPY_EVENT
  // and the input spy's records
  always @(posedge clock_core) begin
    if (spy_access) begin
      access_age   = 0;
      access_class = spy_write || spy_address[11:8] == 4'h0 && spy_address != SPY_EVENT
                     && spy_address != SPY_LINK_STATUS ? 0 : spy_address == SPY_EVENT ? 1 : 2;
    end else if (access_age >= 0) begin
      access_age++;
      if (spy_done) begin
        if (access_age > latency_max[access_class]) latency_max[access_class] = access_age;
        access_age = -1;
      end
    end
  end

  always @(posedge clock_core) begin
    if (spy_access && spy_write && spy_address == SPY_INPUT_COMMAND && spy_data == ARM) arm_time = $realtime;
    if (spy_access && spy_write && spy_address == SPY_INPUT_COMMAND && spy_data == FREEZE
        && dut.input_state == 2'd2 && !dut.input_frozen)
      freeze_cause = $realtime;
    if (!dut.input_frozen && dut.condition_seen && !dut.condition[0]) freeze_cause = $realtime;
  end

  for (genvar k = 0; k < LINKS; k++) begin : timing
    always @(posedge dut.link[k].writer.frozen) begin
      if (!dut.link[k].writer.own_frozen) begin
        if ($realtime - freeze_cause > freeze_latency_max) freeze_latency_max = $realtime - freeze_cause;
        check($realtime - freeze_cause <= 200.0, $sformatf("link %0d froze %.1f ns after its cause", k,
                                                            $realtime - freeze_cause));
      end
    end
    always @(dut.link[k].writer.state) begin
      if (dut.link[k].writer.state == 3'd1 && $realtime - arm_time < 1000.0) begin
        if ($realtime - arm_time > start_latency_max) start_latency_max = $realtime - arm_time;
        check($realtime - arm_time <= 200.0, $sformatf("link %0d started %.1f ns after the arm", k,
                                                       $realtime - arm_time));
      end
    end
  end

  `include "spy_tests.svh"

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      plant[k] = 0;
      traffic[k] = 0;
    end
    for (int p = 0; p < PROCESSORS; p++) begin
      port_busy[p] = 0;
      port_step[p] = 0;
    end
    #100;
    reset_power = 0;
    reset_word_left = 0;
    reset_word_right = 0;
    #50;
    reset_core = 0;
    #100;

    test_defaults();
    test_input_error_freeze();
    test_input_command_and_stop();
    test_input_word_reset();
    test_input_cause_order();
    test_core_reset();
    test_event_error_freeze();
    test_event_command_and_select();
    test_event_stop_and_rearm();

    $display("spy_done at most %0d, %0d and %0d core cycles after spy_access (plain, SPY_EVENT, input records)",
             latency_max[0], latency_max[1], latency_max[2]);
    $display("latest start %.1f ns after an arm, latest freeze %.1f ns after its cause",
             start_latency_max, freeze_latency_max);
    $display("tb_spy: %0d checks, %0d failed", checks, errors);
    if (errors == 0) $display("PASS tb_spy");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_spy: time limit");
    $finish;
  end

endmodule
