`timescale 1ns/1ps

module tb_event_builder;
  import dmx_pkg::*;

  localparam int LINKS = 20;
  localparam int WRITE_TIME = 4 * (LINKS + 1);

  logic clock = 0;
  logic reset = 1;
  always #6.2375 clock = !clock;

  config_t                    settings;
  logic                       accept_valid = 0;
  accept_t                    accept;
  logic [7:0]                 accept_reset_count = 0;
  logic [7:0]                 resync_count = 0;
  logic                       counter_seeded = 1;
  logic [15:0]                crossing_time = 0;
  descriptor_t [LINKS-1:0]    head;
  logic [LINKS-1:0]           head_valid;
  summary_t [LINKS-1:0][1:0]  behind;
  logic [LINKS-1:0][1:0]      behind_valid;
  logic [LINKS-1:0]           link_up;
  logic [LINKS-1:0]           pop, pop_read;
  logic [PROCESSORS-1:0]      port_ready;
  logic                       announce, issue;
  logic [PROCESSOR_BITS-1:0]  announced_processor;
  event_header_t              announced_header;
  event_t                     announced, issued;
  logic                       issued_skew_timed_out, issued_delivery_timed_out, issued_slipped;
  logic                       seed;
  logic [EVENT_BITS-1:0]      seed_value;
  logic [6:0]                 queue_level;
  logic                       accept_lost;
  logic [LINKS-1:0]           discarded, mismatched, emptied, skew_timed_out, slipped, slip_seen;
  logic                       delivery_timed_out;
  logic [7:0]                 issue_latency;

  event_builder #(.LINKS(LINKS)) dut (.*);

  // time in crossings, two core cycles each
  longint cycle = 0;
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (cycle % 2 == 1) crossing_time <= crossing_time + 1'b1;
  end

  // descriptor queues
  // a circular store per link: an array of queues of this struct dropped entries under Verilator 5.046
  descriptor_t           link_store [LINKS][256];
  int                    link_first [LINKS];
  int                    link_count [LINKS];
  int                    next_slot [LINKS];
  int                    discard_count [LINKS];
  int                    skew_count [LINKS];
  int                    slip_count [LINKS];
  int                    delivery_count = 0;
  int                    lost_count = 0;
  int                    seed_count = 0;
  logic [EVENT_BITS-1:0] last_seed;

  always @(negedge clock) begin
    for (int k = 0; k < LINKS; k++) begin
      head_valid[k] <= link_count[k] != 0;
      head[k]       <= front(k);
      for (int j = 0; j < 2; j++) begin
        descriptor_t d;
        d = link_store[k][(link_first[k] + j + 1) % 256];
        behind_valid[k][j] <= link_count[k] > j + 1;
        behind[k][j]       <= d[$bits(descriptor_t)-1:SLOT_BITS];
      end
    end
  end

  // processor ports, write-busy after every issue
  int   port_busy [PROCESSORS];
  logic [PROCESSORS-1:0] port_blocked = '0;

  always @(negedge clock)
    for (int p = 0; p < PROCESSORS; p++) port_ready[p] <= port_busy[p] == 0 && !port_blocked[p];

  // Headers are announced at the decision, with the pops, and the crossbar
  // takes the same events in order, four cycles apart and at most six late.
  event_t announce_log [$];
  longint announce_time [$];
  event_t issue_log [$];
  longint issue_time [$];
  int errors = 0;

  assign announced = dut.decided;

  always @(posedge clock) begin
    for (int p = 0; p < PROCESSORS; p++) if (port_busy[p] > 0) port_busy[p]--;
    if (announce) begin
      descriptor_t heads [LINKS];
      if (announced_processor != announced.processor || announced_header != announced.header)
        fail("announced processor or header differs from the decided event");
      if (!port_ready[announced.processor])
        fail($sformatf("issue to processor %0d while not ready", announced.processor));
      if (announced.processor != announced.header.event_number[3:0])
        fail("processor is not event number mod 16");
      for (int k = 0; k < LINKS; k++) begin
        heads[k] = front(k);
        if (pop_read[k] != !announced.header.empty_mask[k])
          fail($sformatf("link %0d popped for reading %0b, empty %0b", k, pop_read[k], announced.header.empty_mask[k]));
        if (pop_read[k] && heads[k].slot != announced.slot[k])
          fail($sformatf("link %0d slot %0d issued, head slot %0d", k, announced.slot[k], heads[k].slot));
      end
      port_busy[announced.processor] = WRITE_TIME;
      announce_log.push_back(announced);
      announce_time.push_back(cycle);
    end
    if (issue) begin
      int index;
      index = issue_log.size();
      if (index >= announce_log.size()) begin
        fail($sformatf("event %0d to the crossbar before its header", issued.header.event_number));
      end else begin
        if (issued != announce_log[index])
          fail($sformatf("event %0d to the crossbar, %0d announced", issued.header.event_number,
                         announce_log[index].header.event_number));
        if (cycle - announce_time[index] > 6)
          fail($sformatf("event %0d to the crossbar %0d cycles after its header", issued.header.event_number,
                         cycle - announce_time[index]));
      end
      if (index > 0 && cycle - issue_time[index - 1] < 4)
        fail($sformatf("crossbar issues %0d cycles apart", cycle - issue_time[index - 1]));
      port_busy[issued.processor] = WRITE_TIME;
      issue_log.push_back(issued);
      issue_time.push_back(cycle);
    end
    for (int k = 0; k < LINKS; k++) begin
      if (pop[k]) begin
        if (link_count[k] == 0) fail($sformatf("pop of empty link %0d", k));
        else begin
          link_first[k] = (link_first[k] + 1) % 256;
          link_count[k]--;
        end
      end
      if (discarded[k]) discard_count[k]++;
      if (skew_timed_out[k]) skew_count[k]++;
      if (slipped[k]) slip_count[k]++;
    end
    if (delivery_timed_out) delivery_count++;
    if (accept_lost) lost_count++;
    if (seed) begin
      seed_count++;
      last_seed = seed_value;
    end
  end

  function automatic descriptor_t front(int k);
    return link_count[k] != 0 ? link_store[k][link_first[k]] : '0;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  task automatic push(int k, int crossing, int number, bit crc = 0, bit code = 0);
    descriptor_t d;
    d.crc_error    = crc;
    d.code_error   = code;
    d.crossing     = CROSSING_BITS'(crossing);
    d.event_number = EVENT_BITS'(number);
    d.slot         = SLOT_BITS'(next_slot[k]);
    next_slot[k]++;
    link_store[k][(link_first[k] + link_count[k]) % 256] = d;
    link_count[k]++;
  endtask

  task automatic push_all(int crossing, int number, int skip = -1);
    for (int k = 0; k < LINKS; k++) if (k != skip) push(k, crossing, number);
  endtask

  task automatic send(int crossing, int number, bit numbered = 1);
    @(negedge clock);
    accept_valid        <= 1;
    accept.numbered     <= numbered;
    accept.crossing     <= CROSSING_BITS'(crossing);
    accept.event_number <= EVENT_BITS'(number);
    accept.arrival      <= crossing_time;
    @(negedge clock);
    accept_valid <= 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clock);
  endtask

  // waits for the next issue and returns it, once the counter pulses that
  // follow the issue by a cycle have been counted
  task automatic expect_issue(output event_t e, output longint at, input int limit, input string what);
    int count;
    count = issue_log.size();
    for (int i = 0; i < limit && issue_log.size() == count; i++) @(negedge clock);
    if (issue_log.size() == count) begin
      fail($sformatf("%s: no issue within %0d cycles", what, limit));
      e  = '0;
      at = cycle;
    end else begin
      e  = issue_log[count];
      at = issue_time[count];
      @(negedge clock);
    end
  endtask

  task automatic expect_quiet(int cycles, string what);
    int count;
    count = issue_log.size();
    idle(cycles);
    check(issue_log.size() == count, $sformatf("%s: unexpected issue", what));
  endtask

  task automatic settle();
    idle(WRITE_TIME + 8);
    for (int k = 0; k < LINKS; k++)
      check(link_count[k] == 0, $sformatf("link %0d holds %0d heads", k, link_count[k]));
    check(queue_level == 0, "accept queue not empty");
  endtask

  task automatic restart();
    @(negedge clock);
    reset <= 1;
    for (int k = 0; k < LINKS; k++) link_count[k] = 0;
    idle(3);
    reset <= 0;
    idle(3);
  endtask

  function automatic logic [LINKS-1:0] bit_of(int k);
    return LINKS'(1) << k;
  endfunction

  event_t e;
  longint at, start;
  int     earlier [LINKS];

  initial begin
    settings = default_config(LINKS);
    settings.skew_timeout     = 20;
    settings.delivery_timeout = 100;
    link_up = '1;
    for (int k = 0; k < LINKS; k++) begin
      next_slot[k] = 0;
      link_first[k] = 0;
      link_count[k] = 0;
      discard_count[k] = 0;
      skew_count[k] = 0;
      slip_count[k] = 0;
    end
    for (int p = 0; p < PROCESSORS; p++) port_busy[p] = 0;
    idle(4);
    reset <= 0;
    idle(4);

    // ready
    send(100, 5);
    push_all(100, 5);
    expect_issue(e, at, 40, "ready");
    check(e.header.crossing == 100 && e.header.event_number == 5, "ready: numbers");
    check(e.header.empty_mask == 0 && e.header.mismatch_mask == 0 && e.header.error_mask == 0, "ready: masks");
    check(e.processor == 5, "ready: processor");
    settle();

    // mismatch and error with the expected numbers
    send(101, 6);
    push_all(101, 6, 3);
    push(3, 101, 7);
    link_store[4][(link_first[4] + link_count[4] - 1) % 256].crc_error = 1;
    expect_issue(e, at, 40, "mismatch");
    check(e.header.mismatch_mask == bit_of(3), $sformatf("mismatch: mask %h", e.header.mismatch_mask));
    check(e.header.error_mask == bit_of(4), $sformatf("error: mask %h", e.header.error_mask));
    check(e.header.empty_mask == 0, "mismatch: nothing empty");
    settle();

    // error with another event number is discarded, then the skew timeout
    earlier = discard_count;
    send(102, 7);
    push_all(102, 7, 5);
    push(5, 102, 9, 0, 1);
    start = cycle;
    expect_issue(e, at, 200, "skew");
    check(discard_count[5] == earlier[5] + 1, "error, other number: not discarded");
    check(e.header.empty_mask == bit_of(5), $sformatf("skew: empty mask %h", e.header.empty_mask));
    check(at - start >= 2 * 20 && at - start <= 2 * 20 + 12, $sformatf("skew: closed after %0d cycles", at - start));
    check(skew_count[5] == 1, "skew: not counted");
    settle();

    // one skew timeout flags two links
    send(110, 8);
    for (int k = 0; k < LINKS; k++) if (k != 5 && k != 9) push(k, 110, 8);
    expect_issue(e, at, 200, "two links skew");
    check(e.header.empty_mask == (bit_of(5) | bit_of(9)), $sformatf("two links skew: empty mask %h", e.header.empty_mask));
    check(skew_count[5] == 2 && skew_count[9] == 1, "two links skew: links not flagged");
    settle();

    // a head for a later accept flags the link empty at once and stays
    send(200, 20);
    send(201, 21);
    push_all(200, 20, 6);
    push_all(201, 21);
    expect_issue(e, at, 40, "later head");
    check(e.header.event_number == 20 && e.header.empty_mask == bit_of(6), $sformatf("later head: event %0d empty %h", e.header.event_number, e.header.empty_mask));
    expect_issue(e, at, 40, "later head, next");
    check(e.header.event_number == 21 && e.header.empty_mask == 0, "later head: head lost");
    check(skew_count[6] == 0 && delivery_count == 0, "later head: timeout counted");
    settle();

    // heads behind, beyond and errored within the window are discarded
    earlier = discard_count;
    send(300, 30);
    send(305, 31);
    push(8, 299, 29);
    push(9, 320, 40);
    push(7, 305, 31, 1);
    push_all(300, 30);
    push_all(305, 31);
    expect_issue(e, at, 40, "discards");
    check(e.header.empty_mask == 0 && e.header.event_number == 30, "discards: first event");
    expect_issue(e, at, 40, "discards, next");
    check(e.header.empty_mask == 0 && e.header.event_number == 31, "discards: second event");
    check(discard_count[8] == earlier[8] + 1, "behind: not discarded");
    check(discard_count[9] == earlier[9] + 1, "beyond: not discarded");
    check(discard_count[7] == earlier[7] + 1, "errored later head: not discarded");
    settle();

    // window across the end of the orbit
    earlier = discard_count;
    send(3560, 40);
    send(2, 41);
    push(1, 5, 99);
    push_all(3560, 40, 0);
    push_all(2, 41);
    expect_issue(e, at, 40, "orbit end");
    check(e.header.event_number == 40 && e.header.empty_mask == bit_of(0), "orbit end: link 0 not empty");
    expect_issue(e, at, 40, "orbit end, next");
    check(e.header.event_number == 41 && e.header.empty_mask == 0, "orbit end: second event");
    check(discard_count[1] == earlier[1] + 1, "orbit end: head beyond window kept");
    settle();

    // delivery timeout
    send(400, 50);
    start = cycle;
    expect_issue(e, at, 400, "delivery");
    check(e.header.empty_mask == LINKS'('1), "delivery: not all empty");
    check(at - start >= 2 * 100 && at - start <= 2 * 100 + 12, $sformatf("delivery: closed after %0d cycles", at - start));
    check(delivery_count == 1, "delivery: not counted");
    settle();

    // age limit
    settings.skew_timeout     = 1000;
    settings.delivery_timeout = 1000;
    settings.age_limit        = 40;
    send(500, 51);
    start = cycle;
    for (int k = 0; k < LINKS / 2; k++) push(k, 500, 51);
    expect_issue(e, at, 400, "age");
    check(e.header.empty_mask[LINKS-1:0] == ~LINKS'((1 << (LINKS / 2)) - 1),
          $sformatf("age: empty mask %h", e.header.empty_mask));
    check(at - start >= 2 * 40 - 4 && at - start <= 2 * 40 + 12, $sformatf("age: closed after %0d cycles", at - start));
    check(delivery_count == 2, "age: not counted");
    settle();

    // two accepts past their age close back to back, with nothing popped
    send(510, 52);
    send(511, 53);
    expect_issue(e, at, 400, "age, first");
    start = at;
    expect_issue(e, at, 20, "age, second");
    check(at - start == 4, $sformatf("age: empty events %0d cycles apart", at - start));
    check(delivery_count == 4, "age: back-to-back closes not counted");
    settle();
    settings.skew_timeout     = 20;
    settings.delivery_timeout = 100;
    settings.age_limit        = 12'(DEFAULT_AGE_LIMIT);

    // issue spacing
    begin
      int first_issue;
      first_issue = issue_log.size();
      for (int i = 0; i < 8; i++) send(600 + i, 60 + i);
      for (int i = 0; i < 8; i++) push_all(600 + i, 60 + i);
      idle(80);
      check(issue_log.size() == first_issue + 8, $sformatf("spacing: %0d issues", issue_log.size() - first_issue));
      for (int i = first_issue + 1; i < issue_log.size(); i++) begin
        check(issue_time[i] - issue_time[i-1] >= 4, "spacing: under four cycles");
        check(issue_log[i].header.event_number == issue_log[i-1].header.event_number + 1, "spacing: order");
      end
      check(issue_time[first_issue + 7] - issue_time[first_issue + 1] == 24, "spacing: not one issue every four cycles");
    end
    settle();

    // Events completed by one late fragment are announced in consecutive
    // cycles: one and then two fragments lost on link 11
    begin
      int first;
      first = announce_log.size();
      send(1400, 500);
      send(1401, 501);
      push_all(1400, 500, 11);
      push_all(1401, 501, 11);
      idle(20);
      check(announce_log.size() == first, "one lost: announced before the late fragment");
      push(11, 1401, 501);
      idle(30);
      check(announce_log.size() == first + 2, $sformatf("one lost: %0d announced", announce_log.size() - first));
      if (announce_log.size() == first + 2) begin
        check(announce_log[first].header.empty_mask == bit_of(11), "one lost: first event, link 11 not empty");
        check(announce_log[first + 1].header.empty_mask == 0, "one lost: second event not complete");
        check(announce_time[first + 1] - announce_time[first] == 1,
              $sformatf("one lost: announced %0d cycles apart", announce_time[first + 1] - announce_time[first]));
      end
      settle();

      first = announce_log.size();
      send(1410, 510);
      send(1411, 511);
      send(1412, 512);
      push_all(1410, 510, 11);
      push_all(1411, 511, 11);
      push_all(1412, 512, 11);
      idle(20);
      push(11, 1412, 512);
      idle(40);
      check(announce_log.size() == first + 3, $sformatf("two lost: %0d announced", announce_log.size() - first));
      if (announce_log.size() == first + 3) begin
        check(announce_log[first].header.empty_mask == bit_of(11) && announce_log[first + 1].header.empty_mask == bit_of(11)
              && announce_log[first + 2].header.empty_mask == 0, "two lost: empty masks");
        check(announce_time[first + 2] - announce_time[first] == 2,
              $sformatf("two lost: last announced %0d cycles after the first", announce_time[first + 2] - announce_time[first]));
        check(issue_time[first + 2] - issue_time[first] == 8, "two lost: crossbar not four cycles apart");
      end
      settle();

      // with the second event's port busy, it waits for a decision of its own
      first = announce_log.size();
      send(1420, 521);
      send(1421, 522);
      send(1422, 523);
      push_all(1420, 521, 11);
      push_all(1421, 522, 11);
      push_all(1422, 523, 11);
      idle(20);
      port_blocked[10] = 1;
      idle(2);
      push(11, 1422, 523);
      idle(10);
      port_blocked[10] = 0;
      idle(40);
      check(announce_log.size() == first + 3, $sformatf("blocked second: %0d announced", announce_log.size() - first));
      if (announce_log.size() == first + 3)
        check(announce_time[first + 1] - announce_time[first] >= 4,
              $sformatf("blocked second: decided %0d cycles after the first", announce_time[first + 1] - announce_time[first]));
      settle();
    end

    // port back-pressure keeps accept order
    port_blocked[4] = 1;
    send(700, 100);
    send(701, 101);
    push_all(700, 100);
    push_all(701, 101);
    expect_quiet(60, "blocked port");
    port_blocked[4] = 0;
    expect_issue(e, at, 20, "blocked port, released");
    check(e.header.event_number == 100, "blocked port: order");
    expect_issue(e, at, 20, "blocked port, next");
    check(e.header.event_number == 101, "blocked port: second event");
    settle();

    // events n and n + 16 wait for the write time
    send(800, 116);
    send(801, 132);
    push_all(800, 116);
    push_all(801, 132);
    expect_issue(e, at, 40, "same port");
    start = at;
    expect_issue(e, at, 200, "same port, next");
    check(at - start >= WRITE_TIME, $sformatf("same port: issued %0d cycles apart", at - start));
    settle();

    // slip after repeated mismatches
    for (int i = 0; i < 5; i++) begin
      send(900 + i, 200 + i);
      push_all(900 + i, 200 + i, 2);
      push(2, 900 + i, 201 + i);
    end
    idle(120);
    check(slip_count[2] == 1 && slip_seen[2], "slip: not flagged once");
    check(slip_count[3] == 0, "slip: wrong link");
    settle();

    // link down: always empty and heads discarded
    earlier = discard_count;
    link_up[9] = 0;
    send(1000, 300);
    push_all(1000, 300);
    expect_issue(e, at, 40, "link down");
    check(e.header.empty_mask == bit_of(9), "link down: not empty");
    check(discard_count[9] == earlier[9] + 1, "link down: head kept");
    link_up[9] = 1;
    settle();

    // accept queue overflow
    port_blocked = '1;
    for (int i = 0; i < ACCEPT_QUEUE_DEPTH + 1; i++) send(1100 + i, 400 + i);
    idle(4);
    check(queue_level == 7'(ACCEPT_QUEUE_DEPTH), $sformatf("overflow: level %0d", queue_level));
    check(lost_count == 1, "overflow: loss not flagged");
    restart();
    port_blocked = '0;

    // seeding from the links
    counter_seeded = 0;
    send(1200, 0, 0);
    push_all(1200, 1000, 2);
    push(2, 1200, 1001);
    expect_issue(e, at, 60, "unseeded");
    check(e.header.event_number == 1000 && e.header.mismatch_mask == bit_of(2), "unseeded: lowest link number");
    check(seed_count == 0, "unseeded: seeded from disagreeing links");
    send(1201, 1, 0);
    send(1202, 2, 0);
    push_all(1201, 1001);
    push_all(1202, 1002);
    expect_issue(e, at, 60, "seed");
    check(e.header.event_number == 1001 && e.header.mismatch_mask == 0, "seed: event");
    check(e.header.resync_count == resync_count + 1, "seed: resynchronization count");
    check(seed_count == 1 && last_seed == 1000, $sformatf("seed: value %0d", last_seed));
    expect_issue(e, at, 60, "seeded");
    check(e.header.event_number == 1002 && e.header.mismatch_mask == 0, "seeded: queued accept numbered");
    check(seed_count == 1, "seeded: seeded twice");
    counter_seeded = 1;
    settle();

    // unnumbered accept with no delivery takes its index
    restart();
    counter_seeded = 0;
    send(1300, 7, 0);
    expect_issue(e, at, 400, "unnumbered timeout");
    check(e.header.event_number == 7 && e.header.empty_mask == LINKS'('1), "unnumbered timeout: number");
    check(seed_count == 1, "unnumbered timeout: seeded");
    counter_seeded = 1;
    settle();

    check(announce_log.size() == issue_log.size(), "events announced but never sent to the crossbar");
    if (errors == 0) $display("PASS tb_event_builder, %0d events", issue_log.size());
    else $fatal(1, "tb_event_builder: %0d failures", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_event_builder: time-out");
  end

endmodule
