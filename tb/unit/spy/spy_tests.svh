  // defaults, refusals and the stored fields of the setup registers
  task automatic test_defaults();
    logic [11:0] unknown [10] = '{12'h003, 12'h007, 12'h00B, 12'h00F, 12'h015, 12'h0FF, 12'h137, 12'h3B8,
                                  12'h400, 12'h7FF};
    logic [31:0] doubles [4] = '{32'd3, 32'd5, 32'd6, 32'd7};

    $display("defaults at %.1f us", $realtime / 1000.0);
    expect_register(SPY_EVENT, 32'd0, '1, "SPY_EVENT when empty");
    expect_register(SPY_LEVEL, 32'd0, '1, "SPY_LEVEL");
    expect_register(SPY_SELECT, 32'd0, '1, "SPY_SELECT");
    expect_register(SPY_EVENT_COMMAND, 32'd0, '1, "SPY_EVENT_COMMAND");
    expect_register(SPY_EVENT_SETUP, 32'h0000_0200, '1, "SPY_EVENT_SETUP");
    expect_register(SPY_EVENT_STATUS, 32'd0, '1, "SPY_EVENT_STATUS");
    expect_register(SPY_INPUT_COMMAND, 32'd0, '1, "SPY_INPUT_COMMAND");
    expect_register(SPY_INPUT_SETUP, 32'h0000_1B00, '1, "SPY_INPUT_SETUP");
    expect_register(SPY_INPUT_STATUS, 32'd0, '1, "SPY_INPUT_STATUS");
    expect_register(SPY_LINK, 32'd0, '1, "SPY_LINK");

    expect_refused(0, SPY_LINK_STATUS, 0, "SPY_LINK_STATUS before a capture");
    expect_refused(0, record_address(0), 0, "SPY_RECORD[0] before a capture");
    expect_refused(0, fragment_address(0, 0), 0, "SPY_FRAGMENT[0][0] before a capture");
    foreach (unknown[i]) expect_refused(0, unknown[i], 0, $sformatf("no such register 0x%03h", unknown[i]));
    expect_refused(1, SPY_EVENT, 0, "write to SPY_EVENT");
    expect_refused(1, SPY_LEVEL, 0, "write to SPY_LEVEL");
    expect_refused(1, SPY_EVENT_STATUS, 0, "write to SPY_EVENT_STATUS");
    expect_refused(1, SPY_INPUT_STATUS, 0, "write to SPY_INPUT_STATUS");
    expect_refused(1, SPY_LINK_STATUS, 0, "write to SPY_LINK_STATUS");
    expect_refused(1, record_address(3), 0, "write to SPY_RECORD[3]");
    expect_refused(1, fragment_address(3, 1), 0, "write to SPY_FRAGMENT[3][1]");
    foreach (doubles[i]) begin
      expect_refused(1, SPY_EVENT_COMMAND, doubles[i], "two event spy commands at once");
      expect_refused(1, SPY_INPUT_COMMAND, doubles[i], "two input spy commands at once");
    end
    expect_register(SPY_EVENT_STATUS, 32'd0, '1, "SPY_EVENT_STATUS after refused commands");
    expect_register(SPY_INPUT_STATUS, 32'd0, '1, "SPY_INPUT_STATUS after refused commands");
    write_register(SPY_EVENT_COMMAND, 32'hFFFF_FFF8, "event spy command without a command bit");
    write_register(SPY_INPUT_COMMAND, 32'd0, "input spy command of 0");
    write_register(SPY_INPUT_COMMAND, FREEZE, "input spy freeze with no capture");
    write_register(SPY_EVENT_COMMAND, STOP, "event spy stop with no capture");
    expect_register(SPY_EVENT_STATUS, 32'd0, '1, "SPY_EVENT_STATUS after empty commands");
    expect_register(SPY_INPUT_STATUS, 32'd0, '1, "SPY_INPUT_STATUS after empty commands");

    write_register(SPY_SELECT, 32'h0000_1234, "SPY_SELECT");
    expect_register(SPY_SELECT, 32'd4, '1, "SPY_SELECT keeps bits 3-0");
    write_register(SPY_EVENT_SETUP, 32'hFFFF_FFFF, "SPY_EVENT_SETUP");
    expect_register(SPY_EVENT_SETUP, {21'd0, 3'(CAPACITY - 1), 3'd0, 5'h1F}, '1, "SPY_EVENT_SETUP depth limited");
    write_register(SPY_INPUT_SETUP, 32'hFFFF_FFFF, "SPY_INPUT_SETUP");
    expect_register(SPY_INPUT_SETUP, 32'h0000_361F, '1, "SPY_INPUT_SETUP depth limited to 54");
    write_register(SPY_LINK, 32'd19, "SPY_LINK 19");
    expect_refused(1, SPY_LINK, 32'd20, "SPY_LINK 20");
    expect_refused(1, SPY_LINK, 32'd31, "SPY_LINK 31");
    expect_register(SPY_LINK, 32'd19, '1, "SPY_LINK after refused writes");
    write_register(SPY_LINK, 32'h0000_0021, "SPY_LINK with a high bit");
    expect_register(SPY_LINK, 32'd1, '1, "SPY_LINK keeps bits 4-0");

    write_register(SPY_SELECT, 32'd0, "SPY_SELECT");
    write_register(SPY_EVENT_SETUP, 32'h0000_0200, "SPY_EVENT_SETUP");
    write_register(SPY_INPUT_SETUP, 32'h0000_1B00, "SPY_INPUT_SETUP");
    write_register(SPY_LINK, 32'd0, "SPY_LINK");
  endtask

  // a planted CRC error on link 7 freezes every link; every record of every
  // link is compared word for word while the traffic goes on
  task automatic test_input_error_freeze();
    int index;
    realtime cause;

    $display("input spy, CRC error freeze, at %.1f us", $realtime / 1000.0);
    write_register(SPY_INPUT_SETUP, 32'h0000_0501, "SPY_INPUT_SETUP mask 1 depth 5");
    start_traffic();
    #2000;
    write_register(SPY_INPUT_COMMAND, ARM, "arm");
    core_cycles(20);
    expect_register(SPY_INPUT_STATUS, 32'h1, '1, "armed");
    expect_refused(0, SPY_LINK_STATUS, 0, "SPY_LINK_STATUS while capturing");
    expect_refused(0, record_address(0), 0, "SPY_RECORD[0] while capturing");
    expect_refused(0, fragment_address(0, 0), 0, "SPY_FRAGMENT[0][0] while capturing");

    // the ring wraps before the error
    #30000;
    // the fragment in progress when the plant is set is sent whole, so the
    // planted one is the next to start after the driver takes the plant
    plant[7] = 1;
    wait (plant[7] == 0);
    index = sent[7].size();
    wait (sent[7].size() > index && sent[7][index].crc);
    cause = real'(sent[7][index].end_ps) / 1000.0;
    wait_status(SPY_INPUT_STATUS, 32'h4, 100, "complete after the CRC error");
    expect_register(SPY_INPUT_STATUS, 32'h0000_0726, '1, "frozen, complete, cause 2, link 7");
    write_register(SPY_INPUT_COMMAND, FREEZE, "freeze of a complete spy");
    expect_register(SPY_INPUT_STATUS, 32'h0000_0726, '1, "freeze of a complete spy changes nothing");

    for (int k = 0; k < LINKS; k++)
      check_link(k, 5, cause, 0, k == 7 ? index : -1, "CRC error freeze");
    stop_traffic();
  endtask

  // cut fragments, a command freeze, a stop before any freeze, and a stop that
  // ends a capture held open by a silent link
  task automatic test_input_command_and_stop();
    realtime cause;
    logic [31:0] status;

    $display("input spy, command freeze and stop, at %.1f us", $realtime / 1000.0);
    write_register(SPY_INPUT_SETUP, 32'h0000_0A00, "SPY_INPUT_SETUP mask 0 depth 10");
    start_traffic();
    write_register(SPY_INPUT_COMMAND, ARM, "arm");
    #5000;
    plant[2] = 2;
    plant[12] = 3;
    #1500;
    cause = $realtime;
    write_register(SPY_INPUT_COMMAND, FREEZE, "freeze command");
    wait_status(SPY_INPUT_STATUS, 32'h4, 100, "complete after the freeze command");
    expect_register(SPY_INPUT_STATUS, 32'h0000_0016, '1, "frozen, complete, cause 1");
    short_records = 0;
    for (int k = 0; k < LINKS; k++)
      check_link(k, 10, cause, 0, -1, "command freeze");
    check(short_records >= 2, $sformatf("command freeze: %0d short records kept, the cut fragments missing",
                                        short_records));

    // stop before a freeze keeps the whole ring
    write_register(SPY_INPUT_COMMAND, ARM, "arm");
    #25000;
    write_register(SPY_INPUT_COMMAND, STOP, "stop before a freeze");
    wait_status(SPY_INPUT_STATUS, 32'h4, 10, "complete after the stop");
    expect_register(SPY_INPUT_STATUS, 32'h0000_000C, '1, "complete, stopped, not frozen");
    for (int k = 0; k < LINKS; k++) begin
      check_link(k, 10, 0, 1, -1, "stop before a freeze");
      read_register(SPY_LINK_STATUS, status, "SPY_LINK_STATUS");
      check(status[5:0] == 6'(RECORDS), $sformatf("stop before a freeze, link %0d: %0d kept", k, status[5:0]));
    end

    // a silent link holds the capture open until a stop
    write_register(SPY_INPUT_SETUP, 32'h0000_0500, "SPY_INPUT_SETUP depth 5");
    write_register(SPY_INPUT_COMMAND, ARM, "arm");
    #3000;
    traffic[4] = 0;
    #1000;
    cause = $realtime;
    write_register(SPY_INPUT_COMMAND, FREEZE, "freeze command");
    #30000;
    expect_register(SPY_INPUT_STATUS, 32'h0000_0013, '1, "armed and frozen, held open by link 4");
    write_register(SPY_INPUT_COMMAND, STOP, "stop after a freeze");
    wait_status(SPY_INPUT_STATUS, 32'h4, 10, "complete after the stop");
    expect_register(SPY_INPUT_STATUS, 32'h0000_001E, '1, "frozen, complete, stopped, cause 1");
    for (int k = 0; k < LINKS; k++)
      check_link(k, 5, cause, k == 4 ? 2 : 0, -1, "stop after a freeze");
    stop_traffic();
  endtask

  // a reset of the right word domain in mid-capture loses the right links
  task automatic test_input_word_reset();
    realtime cause;
    logic [31:0] status;

    $display("input spy, word reset, at %.1f us", $realtime / 1000.0);
    write_register(SPY_INPUT_SETUP, 32'h0000_1400, "SPY_INPUT_SETUP depth 20");
    start_traffic();
    write_register(SPY_INPUT_COMMAND, ARM, "arm");
    #3000;
    reset_word_right = 1;
    #200;
    reset_word_right = 0;
    #3000;
    cause = $realtime;
    write_register(SPY_INPUT_COMMAND, FREEZE, "freeze command");
    wait_status(SPY_INPUT_STATUS, 32'h4, 100, "complete with the right side lost");
    expect_register(SPY_INPUT_STATUS, 32'h0001_0016, '1, "frozen, complete, cause 1, a link lost");
    for (int k = 0; k < LINKS; k++) begin
      if (link_side(k)) begin
        write_register(SPY_LINK, 32'(k), "SPY_LINK");
        expect_register(SPY_LINK_STATUS, 32'h0004_0000, '1, $sformatf("link %0d lost", k));
        expect_refused(0, record_address(0), 0, $sformatf("record of lost link %0d", k));
        expect_refused(0, fragment_address(0, 0), 0, $sformatf("word of lost link %0d", k));
      end else begin
        check_link(k, 20, cause, 0, -1, "word reset, left side");
      end
    end

    // the next capture takes the right side again
    write_register(SPY_INPUT_SETUP, 32'h0000_3600, "SPY_INPUT_SETUP depth 54");
    write_register(SPY_INPUT_COMMAND, ARM, "arm after the word reset");
    #4000;
    cause = $realtime;
    write_register(SPY_INPUT_COMMAND, FREEZE, "freeze command");
    wait_status(SPY_INPUT_STATUS, 32'h4, 20, "complete after the word reset");
    expect_register(SPY_INPUT_STATUS, 32'h0000_0016, '1, "no link lost in the next capture");
    check_link(10, 54, cause, 0, -1, "after the word reset");
    check_link(21 - 2, 54, cause, 0, -1, "after the word reset");
    stop_traffic();
  endtask

  // conditions that meet in one core cycle, and a condition on one processor
  task automatic test_input_cause_order();
    realtime cause;

    $display("input spy, conditions in one cycle, at %.1f us", $realtime / 1000.0);
    write_register(SPY_INPUT_SETUP, 32'h0000_361E, "SPY_INPUT_SETUP mask 0x1E depth 54");
    start_traffic();
    write_register(SPY_INPUT_COMMAND, ARM, "arm");
    #3000;
    @(negedge clock_core);
    mismatched     <= LINKS'(1 << 6) | LINKS'(1 << 11);
    skew_timed_out <= LINKS'(1 << 3);
    slipped        <= LINKS'(1 << 1);
    uncorrectable  <= 16'h0004;
    cause = $realtime;
    @(negedge clock_core);
    mismatched     <= '0;
    skew_timed_out <= '0;
    slipped        <= '0;
    uncorrectable  <= '0;
    write_register(SPY_INPUT_COMMAND, FREEZE, "freeze after the conditions");
    wait_status(SPY_INPUT_STATUS, 32'h4, 20, "complete after the conditions");
    expect_register(SPY_INPUT_STATUS, 32'h0000_0636, '1, "cause 3 from link 6");
    check_link(0, 54, cause, 0, -1, "mismatch freeze");
    check_link(15, 54, cause, 0, -1, "mismatch freeze");

    write_register(SPY_INPUT_SETUP, 32'h0000_3610, "SPY_INPUT_SETUP mask 0x10 depth 54");
    write_register(SPY_INPUT_COMMAND, ARM, "arm");
    #3000;
    @(negedge clock_core);
    mismatched <= LINKS'(1 << 2);
    @(negedge clock_core);
    mismatched    <= '0;
    uncorrectable <= 16'h0200;
    cause = $realtime;
    @(negedge clock_core);
    uncorrectable <= '0;
    wait_status(SPY_INPUT_STATUS, 32'h4, 20, "complete after an uncorrectable error");
    expect_register(SPY_INPUT_STATUS, 32'h0000_0966, '1, "cause 6 from processor 9");
    check_link(3, 54, cause, 0, -1, "uncorrectable freeze");
    stop_traffic();
  endtask

  // core reset in mid-capture, an access in the first cycle after it, and the
  // settings kept through it
  task automatic test_core_reset();
    logic [31:0] value;
    bit known;
    realtime cause;

    $display("core reset, at %.1f us", $realtime / 1000.0);
    write_register(SPY_INPUT_SETUP, 32'h0000_3201, "SPY_INPUT_SETUP");
    write_register(SPY_EVENT_SETUP, 32'h0000_0101, "SPY_EVENT_SETUP");
    write_register(SPY_SELECT, 32'd6, "SPY_SELECT");
    write_register(SPY_LINK, 32'd13, "SPY_LINK");
    start_traffic();
    write_register(SPY_INPUT_COMMAND, ARM, "arm input");
    write_register(SPY_EVENT_COMMAND, ARM, "arm events");
    issue_event(6);
    #3000;
    fork
      issue_event(6);
      begin
        core_cycles(30);
        @(negedge clock_core);
        reset_core = 1;
        core_cycles(3);
        @(negedge clock_core);
        reset_core = 0;
        access(0, SPY_INPUT_SETUP, 0, value, known);
      end
    join
    check(known && value == 32'h0000_3201, $sformatf("first access after a core reset: %08h known %b", value, known));
    expect_register(SPY_INPUT_STATUS, 32'd0, '1, "input spy idle after a core reset");
    expect_register(SPY_EVENT_STATUS, 32'd0, '1, "event spy idle after a core reset");
    expect_register(SPY_LEVEL, 32'd0, '1, "SPY_LEVEL after a core reset");
    expect_register(SPY_EVENT, 32'd0, '1, "SPY_EVENT after a core reset");
    expect_register(SPY_EVENT_SETUP, 32'h0000_0101, '1, "SPY_EVENT_SETUP kept");
    expect_register(SPY_SELECT, 32'd6, '1, "SPY_SELECT kept");
    expect_register(SPY_LINK, 32'd13, '1, "SPY_LINK kept");
    expect_refused(0, SPY_LINK_STATUS, 0, "SPY_LINK_STATUS after a core reset");

    // both spies work again
    write_register(SPY_INPUT_SETUP, 32'h0000_3600, "SPY_INPUT_SETUP depth 54");
    write_register(SPY_INPUT_COMMAND, ARM, "arm input after the reset");
    #3000;
    cause = $realtime;
    write_register(SPY_INPUT_COMMAND, FREEZE, "freeze");
    wait_status(SPY_INPUT_STATUS, 32'h4, 20, "complete after the core reset");
    check_link(13, 54, cause, 0, -1, "after a core reset");
    stop_traffic();
    write_register(SPY_SELECT, 32'd0, "SPY_SELECT");
    write_register(SPY_LINK, 32'd0, "SPY_LINK");
  endtask

  // event blocks against the events issued
  task automatic check_blocks(event_record_t events [$], string what);
    logic [31:0] value, level;
    read_register(SPY_LEVEL, level, "SPY_LEVEL");
    check(level == 32'(events.size() * BLOCK), $sformatf("%s: SPY_LEVEL %0d for %0d events", what, level,
                                                         events.size()));
    for (int e = 0; e < events.size(); e++) begin
      for (int i = 0; i < BLOCK; i++) begin
        read_register(SPY_EVENT, value, "SPY_EVENT");
        check(value == block_word(events[e], i), $sformatf("%s: event %0d word %0d: %08h, expected %08h", what,
                                                           events[e].number, i, value, block_word(events[e], i)));
        if (i == 0 || i == BLOCK - 1)
          expect_register(SPY_LEVEL, level - 32'(e * BLOCK + i + 1), '1, $sformatf("%s: SPY_LEVEL", what));
      end
    end
    expect_register(SPY_LEVEL, 32'd0, '1, $sformatf("%s: SPY_LEVEL at the end", what));
    expect_register(SPY_EVENT, 32'd0, '1, $sformatf("%s: SPY_EVENT when empty", what));
    expect_register(SPY_LEVEL, 32'd0, '1, $sformatf("%s: SPY_LEVEL after a read when empty", what));
  endtask

  // an event with a CRC error in its header freezes the event spy
  task automatic test_event_error_freeze();
    event_record_t copied [$];

    $display("event spy, error freeze, at %.1f us", $realtime / 1000.0);
    write_register(SPY_SELECT, 32'd3, "SPY_SELECT 3");
    write_register(SPY_EVENT_SETUP, 32'h0000_0201, "SPY_EVENT_SETUP mask 1 depth 2");
    write_register(SPY_EVENT_COMMAND, ARM, "arm");
    expect_register(SPY_EVENT_STATUS, 32'h1, '1, "armed");
    for (int round = 0; round < 9; round++) begin
      for (int p = 0; p < PROCESSORS; p++) begin
        issue_event(p, p == 5 || (p == 3 && round == 4));
        if (p == 3) copied.push_back(issued_events[$]);
      end
      if (round == 2) begin
        expect_register(SPY_LEVEL, 32'd0, '1, "SPY_LEVEL while capturing");
        expect_register(SPY_EVENT, 32'd0, '1, "SPY_EVENT while capturing");
      end
    end
    wait_status(SPY_EVENT_STATUS, 32'h4, 20, "event spy complete");
    expect_register(SPY_EVENT_STATUS, {9'd0, 3'd2, 1'b0, 3'(CAPACITY), 4'd0, 4'd3, 4'd2, 4'b0110}, '1,
                    "frozen by event 4 of processor 3, kept and position");
    check_blocks(copied[2:CAPACITY + 1], "error freeze");
  endtask

  // a command freeze during a copy, conditions of one event, a change of
  // SPY_SELECT during a copy, and a freeze on an uncorrectable error
  task automatic test_event_command_and_select();
    event_record_t copied [$];

    $display("event spy, command freeze and SPY_SELECT, at %.1f us", $realtime / 1000.0);
    write_register(SPY_SELECT, 32'd3, "SPY_SELECT 3");
    write_register(SPY_EVENT_SETUP, 32'h0000_0100, "SPY_EVENT_SETUP mask 0 depth 1");
    write_register(SPY_EVENT_COMMAND, ARM, "arm");
    for (int n = 0; n < 2; n++) begin
      issue_event(3, 1, 1, 1, 1, 1);
      copied.push_back(issued_events[$]);
      core_cycles(100);
    end
    issue_event(3);
    copied.push_back(issued_events[$]);
    write_register(SPY_EVENT_COMMAND, FREEZE, "freeze during a copy");
    for (int n = 0; n < 6; n++) begin
      core_cycles(100);
      issue_event(3, 0, 1);
      copied.push_back(issued_events[$]);
    end
    wait_status(SPY_EVENT_STATUS, 32'h4, 20, "complete after the command");
    expect_register(SPY_EVENT_STATUS, {9'd0, 3'd1, 1'b0, 3'(CAPACITY), 4'd0, 4'd0, 4'd1, 4'b0110}, '1,
                    "cause 1, the event being copied after the freeze");
    check_blocks(copied[1:CAPACITY], "command freeze");

    // mismatch and skew timeout in one event, mask 0x0E: cause 3
    copied.delete();
    write_register(SPY_EVENT_SETUP, 32'h0000_000E, "SPY_EVENT_SETUP mask 0x0E depth 0");
    write_register(SPY_EVENT_COMMAND, ARM, "arm");
    issue_event(3, 1, 0, 0, 0, 1);
    copied.push_back(issued_events[$]);
    core_cycles(100);
    issue_event(3, 0, 1, 1, 0, 0);
    copied.push_back(issued_events[$]);
    core_cycles(100);
    write_register(SPY_EVENT_COMMAND, STOP, "stop");
    wait_status(SPY_EVENT_STATUS, 32'h4, 20, "complete after the stop");
    expect_register(SPY_EVENT_STATUS, {9'd0, 3'd0, 1'b0, 3'd1, 4'd0, 4'd3, 4'd3, 4'b1110}, '1,
                    "cause 3 from the event with a mismatch and a skew timeout");
    check_blocks(copied[1:1], "mismatch freeze");

    // SPY_SELECT changes while event x of processor 3 is copied; event y of
    // processor 4, issued before the copy ends, is not copied
    copied.delete();
    write_register(SPY_EVENT_SETUP, 32'h0000_0000, "SPY_EVENT_SETUP mask 0");
    write_register(SPY_EVENT_COMMAND, ARM, "arm");
    issue_event(3);
    copied.push_back(issued_events[$]);
    write_register(SPY_SELECT, 32'd4, "SPY_SELECT 4 during a copy");
    issue_event(4);
    core_cycles(100);
    issue_event(4);
    copied.push_back(issued_events[$]);
    core_cycles(100);
    write_register(SPY_EVENT_COMMAND, STOP, "stop");
    wait_status(SPY_EVENT_STATUS, 32'h4, 20, "complete after the stop");
    expect_register(SPY_EVENT_STATUS, {9'd0, 3'd2, 1'b0, 3'd2, 4'd0, 4'd0, 4'd0, 4'b1100}, '1,
                    "two events kept, no freeze");
    check_blocks(copied, "SPY_SELECT change");

    // an uncorrectable error on processor 4 is ignored, and one on processor 5
    // in the cycle in which a copy ends puts that event after the freeze
    copied.delete();
    write_register(SPY_SELECT, 32'd5, "SPY_SELECT 5");
    write_register(SPY_EVENT_SETUP, 32'h0000_0010, "SPY_EVENT_SETUP mask 0x10 depth 0");
    write_register(SPY_EVENT_COMMAND, ARM, "arm");
    issue_event(5);
    core_cycles(100);
    @(negedge clock_core);
    uncorrectable <= 16'h0010;
    @(negedge clock_core);
    uncorrectable <= 16'h0000;
    issue_event(5);
    copied.push_back(issued_events[$]);
    while (port_busy[5]) @(negedge clock_core);
    @(negedge clock_core);
    uncorrectable <= 16'h0020;
    @(negedge clock_core);
    uncorrectable <= 16'h0000;
    core_cycles(1);
    check(dut.events.after_count == 3'd1, "an uncorrectable error in the cycle a copy ends: event not after the freeze");
    for (int n = 0; n < CAPACITY + 1; n++) begin
      issue_event(5);
      copied.push_back(issued_events[$]);
      core_cycles(100);
    end
    wait_status(SPY_EVENT_STATUS, 32'h4, 20, "complete after the uncorrectable error");
    expect_register(SPY_EVENT_STATUS, {9'd0, 3'd0, 1'b0, 3'(CAPACITY), 4'd0, 4'd5, 4'd6, 4'b0110}, '1,
                    "cause 6 from processor 5");
    check_blocks(copied[0:CAPACITY - 1], "uncorrectable freeze");
    write_register(SPY_SELECT, 32'd0, "SPY_SELECT");
  endtask

  // a stop keeps the newest events, an arm drops a frozen capture and unread
  // words, and a stop during a copy waits for it
  task automatic test_event_stop_and_rearm();
    event_record_t copied [$];

    $display("event spy, stop and arm, at %.1f us", $realtime / 1000.0);
    write_register(SPY_SELECT, 32'd7, "SPY_SELECT 7");
    write_register(SPY_EVENT_SETUP, 32'h0000_0201, "SPY_EVENT_SETUP mask 1 depth 2");
    write_register(SPY_EVENT_COMMAND, ARM, "arm");
    for (int n = 0; n < CAPACITY + 3; n++) begin
      issue_event(7);
      copied.push_back(issued_events[$]);
      core_cycles(100);
    end
    issue_event(7);
    copied.push_back(issued_events[$]);
    write_register(SPY_EVENT_COMMAND, STOP, "stop during a copy");
    wait_status(SPY_EVENT_STATUS, 32'h4, 20, "complete after the stop");
    expect_register(SPY_EVENT_STATUS, {9'd0, 3'(CAPACITY), 1'b0, 3'(CAPACITY), 4'd0, 4'd0, 4'd0, 4'b1100}, '1,
                    "stopped before a freeze, full");
    check_blocks(copied[copied.size() - CAPACITY:copied.size() - 1], "stop before a freeze");

    // arm during a freeze
    write_register(SPY_EVENT_COMMAND, ARM, "arm");
    issue_event(7);
    write_register(SPY_EVENT_COMMAND, FREEZE, "freeze");
    expect_register(SPY_EVENT_STATUS, 32'h0000_0013, '1, "frozen by the command");
    write_register(SPY_EVENT_COMMAND, ARM, "arm during a freeze");
    expect_register(SPY_EVENT_STATUS, 32'h0000_0001, '1, "armed again, not frozen");

    // arm of a complete spy with unread words
    issue_event(7);
    core_cycles(100);
    write_register(SPY_EVENT_COMMAND, STOP, "stop");
    wait_status(SPY_EVENT_STATUS, 32'h4, 20, "complete");
    expect_register(SPY_LEVEL, 32'(BLOCK), '1, "one event held");
    expect_register(SPY_EVENT, block_word(issued_events[$], 0), '1, "first word");
    write_register(SPY_EVENT_COMMAND, ARM, "arm with unread words");
    expect_register(SPY_LEVEL, 32'd0, '1, "unread words dropped by the arm");
    expect_register(SPY_EVENT, 32'd0, '1, "SPY_EVENT after the arm");
    write_register(SPY_EVENT_COMMAND, STOP, "stop");
    write_register(SPY_SELECT, 32'd0, "SPY_SELECT");
  endtask
