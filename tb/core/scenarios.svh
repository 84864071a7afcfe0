  task automatic periodic_accepts(int count, int spacing);
    repeat (count) begin
      at_crossing(1'b1);
      wait_crossings(spacing - 1);
    end
  endtask

  function automatic void expect_quiet_links();
    expect_true(busy_rises == 0, $sformatf("busy rose %0d times", busy_rises));
    expect_true(core_stats_pkg::fill_peak < DEFAULT_FIFO_WATERMARK,
                $sformatf("FIFO fill peaked at %0d fragments", core_stats_pkg::fill_peak));
  endfunction

  // upstream modules send one fragment outside any accept
  function automatic void extra_fragment(int k);
    queue_fragment(k, $realtime + base_latency, upstream_crossing[k], upstream_event[k], 1'b0, 1'b0, 0);
    upstream_event[k] = (upstream_event[k] + 1) % (1 << EVENT_BITS);
  endfunction

  // events on one processor with their event-counter-reset count
  function automatic string processor_sequence(int p);
    string text;
    text = "";
    foreach (received[i])
      if (received[i].processor == p)
        text = {text, $sformatf(" %0d/%0d", received[i].words[0][19:0], received[i].words[1][31:24])};
    return text;
  endfunction

  // register addresses
  localparam logic [15:0] SPY_EVENT         = 16'h0800;
  localparam logic [15:0] SPY_LEVEL         = 16'h0801;
  localparam logic [15:0] SPY_SELECT        = 16'h0802;
  localparam logic [15:0] SPY_EVENT_COMMAND = 16'h0808;
  localparam logic [15:0] SPY_EVENT_SETUP   = 16'h0809;
  localparam logic [15:0] SPY_EVENT_STATUS  = 16'h080A;
  localparam int          SPY_BLOCK         = 6 + 8 * LINKS;

  function automatic logic [15:0] link_register(int k, int offset);
    return 16'(16'h0100 + 16 * k + offset);
  endfunction

  function automatic logic [15:0] processor_register(int p, int offset);
    return 16'(16'h0400 + 16 * p + offset);
  endfunction

  // decision and crossbar issue of each event number
  real announce_time [int];
  real issue_time [int];

  always @(posedge clock_core) begin
    if (dut.announce) announce_time[int'(dut.announced_header.event_number)] = $realtime;
    if (dut.issue) issue_time[int'(dut.issued.header.event_number)] = $realtime;
  end

  function automatic int issue_wait(int number);
    if (!announce_time.exists(number) || !issue_time.exists(number)) return -1;
    return int'((issue_time[number] - announce_time[number]) / (2.0 * CORE_HALF));
  endfunction

  // event spy
  task automatic spy_arm(int processor, logic [31:0] setup);
    write_register(SPY_SELECT, 32'(processor));
    write_register(SPY_EVENT_SETUP, setup);
    write_register(SPY_EVENT_COMMAND, 32'd1);
  endtask

  task automatic spy_status(output logic [31:0] status);
    read_register(SPY_EVENT_STATUS, status);
  endtask

  // stop the capture and read the header words and word 5 of its oldest event
  task automatic spy_first_block(output logic [31:0] status, output logic [31:0] words [6]);
    logic [31:0] level;
    write_register(SPY_EVENT_COMMAND, 32'd4);
    for (int i = 0; i < 100; i++) begin
      spy_status(status);
      if (status[2]) break;
      wait_crossings(10);
    end
    read_register(SPY_LEVEL, level);
    expect_true(status[2] && level >= SPY_BLOCK,
                $sformatf("event spy not complete after a stop: status %h, level %0d", status, level));
    for (int i = 0; i < 6; i++) read_register(SPY_EVENT, words[i]);
  endtask

  // processor and flags in word 5 of an event block
  function automatic void expect_spy_flags(int number, logic [31:0] words [6], int processor,
                                           bit skew, bit delivery, bit slip);
    expect_true(words[0][19:0] == 20'(number),
                $sformatf("spy block holds event %0d, not event %0d", words[0][19:0], number));
    expect_true(words[5][3:0] == 4'(processor),
                $sformatf("event %0d: spy word 5 %h names processor %0d", number, words[5], words[5][3:0]));
    expect_true(words[5][6:4] == {slip, delivery, skew},
                $sformatf("event %0d: spy word 5 %h, flags (slip, delivery, skew) %b expected", number,
                          words[5], {slip, delivery, skew}));
  endfunction

  // the spy's header words against the event that left on the processor link
  function automatic void expect_spy_header(int number, logic [31:0] words [6]);
    int i;
    i = find_event(number);
    if (i < 0) begin
      fail($sformatf("event %0d never left", number));
      return;
    end
    for (int w = 0; w < 5; w++)
      expect_true(words[w] == received[i].words[w],
                  $sformatf("event %0d: spy word %0d %h, sent %h", number, w, words[w], received[i].words[w]));
  endfunction

  // flip one stored bit of the last entry of the next event written to processor 2
  task automatic plant_corrected_error();
    logic [BUFFER_BITS-1:0] last;
    int                     idle;
    @(posedge dut.processor[2].port.memory_write);
    idle = 0;
    while (idle < 8) begin
      @(negedge clock_core);
      if (dut.processor[2].port.memory_write) begin
        last = dut.processor[2].port.memory_address;
        idle = 0;
      end else begin
        idle++;
      end
    end
    dut.processor[2].port.buffer.memory[last][0] = ~dut.processor[2].port.buffer.memory[last][0];
  endtask

  // the counters fed through the word-to-core pulse synchronizers
  typedef struct {
    logic [31:0] fragments [MAX_LINKS];
    logic [31:0] errors [MAX_LINKS];
    logic [31:0] ecc [PROCESSORS];
  } crossing_counts_t;

  task automatic read_crossing_counts(output crossing_counts_t counts);
    for (int k = 0; k < LINKS; k++) begin
      read_register(link_register(k, 1), counts.fragments[k]);
      read_register(link_register(k, 2), counts.errors[k]);
    end
    for (int p = 0; p < PROCESSORS; p++) read_register(processor_register(p, 2), counts.ecc[p]);
  endtask

  function automatic void expect_same_counts(string step, crossing_counts_t earlier, crossing_counts_t later);
    for (int k = 0; k < LINKS; k++) begin
      expect_true(later.fragments[k] == earlier.fragments[k],
                  $sformatf("%s: LINK_FRAGMENTS[%0d] %0d, %0d before", step, k, later.fragments[k],
                            earlier.fragments[k]));
      expect_true(later.errors[k] == earlier.errors[k],
                  $sformatf("%s: LINK_CRC_ERRORS[%0d] %0d, %0d before", step, k, later.errors[k],
                            earlier.errors[k]));
    end
    for (int p = 0; p < PROCESSORS; p++)
      expect_true(later.ecc[p] == earlier.ecc[p],
                  $sformatf("%s: PROCESSOR_ECC[%0d] %h, %h before", step, p, later.ecc[p], earlier.ecc[p]));
  endfunction

  // register-file pulses, sampled away from the core edge
  int resynchronizations;
  int link_fragments [MAX_LINKS];
  int link_discards [MAX_LINKS];
  int link_empties [MAX_LINKS];

  always @(negedge clock_core) begin
    if (!reset_core) begin
      resynchronizations += int'(dut.core_status.pulse[register_pkg::COUNT_RESYNCHRONIZATIONS]);
      for (int k = 0; k < LINKS; k++) begin
        link_fragments[k] += int'(dut.core_status.link_pulse[k][register_pkg::LINK_FRAGMENTS]);
        link_discards[k]  += int'(dut.core_status.link_pulse[k][register_pkg::LINK_DISCARDS]);
        link_empties[k]   += int'(dut.core_status.link_pulse[k][register_pkg::LINK_EMPTY]);
      end
    end
  end

  // core reset as CONTROL written 1 and then 0 gives it, the word domains left running
  task automatic control_core_reset();
    @(negedge core_free);
    reset_core = 1'b1;
    local_aligned = 1'b0;
    local_seeded = 1'b0;
    unnumbered_index = 0;
    if (use_model) model.core_reset(now_crossings(), 1'b0);
    wait_crossings(40);
    @(negedge core_free);
    reset_core = 1'b0;
    if (use_model) model.links_resume(now_crossings());
  endtask

  task automatic wait_events(int count, int limit);
    for (int i = 0; i < limit && events_received < count; i++) wait_crossings(40);
  endtask

  // seeded events, a core reset, and 5 us later a crossing-counter reset alone
  task automatic reset_unseeded(output int resync_before, output int pulses_before);
    align_counters();
    periodic_accepts(4, 40);
    wait_events(accepts_sent, 1000);
    expect_true(received.size() == 4, $sformatf("%0d events before the core reset, 4 expected", received.size()));
    resync_before = received.size() > 0 ? int'(received[$].words[1][23:16]) : 0;
    pulses_before = resynchronizations;

    control_core_reset();
    wait_crossings(200);
    align_counters(1'b0);
    wait_crossings(80);
    expect_true(!busy, "busy still high after the crossing-counter reset");
    expect_true(!counter_seeded, "event counter seeded before any accept");
  endtask

  // the events received since index from, with their header words 1 to 3
  function automatic void show_events(int from);
    for (int i = from; i < received.size(); i++)
      $display("event %0d on processor %0d, H1 %h, H2 %h, H3 %h", received[i].words[0][19:0], received[i].processor,
               received[i].words[1], received[i].words[2], received[i].words[3]);
  endfunction

  function automatic void expect_event(int number, int from, int processor, logic [31:0] mismatch, int resync);
    int i;
    i = find_event(number, from);
    if (i < 0) begin
      fail($sformatf("no event %0d after the core reset", number));
      return;
    end
    expect_true(received[i].processor == processor,
                $sformatf("event %0d on processor %0d, %0d expected", number, received[i].processor, processor));
    expect_true(received[i].words[2] == 0, $sformatf("event %0d: H2 %h, no empty link expected", number,
                                                     received[i].words[2]));
    expect_true(received[i].words[3] == mismatch, $sformatf("event %0d: H3 %h, %h expected", number,
                                                            received[i].words[3], mismatch));
    expect_true(int'(received[i].words[1][23:16]) == resync,
                $sformatf("event %0d: resynchronization count %0d in H1, %0d expected", number,
                          received[i].words[1][23:16], resync));
  endfunction

  task automatic run_scenario(string name);
    int count;
    if (!$value$plusargs("accepts=%d", count)) count = 2000;

    case (name)
      "smoke": begin
        align_counters();
        random_accepts(count, 0.025);
        drain();
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_true(all_empty_events == 0, $sformatf("%0d all-empty events", all_empty_events));
      end

      // after a core reset every link's head for the first unnumbered accept reaches the
      // builder in one core cycle, and the three accepts must seed the counter from the links
      "resync_common_head": begin
        int resync;
        int pulses;
        int first;
        jitter = 0.0;
        reset_unseeded(resync, pulses);
        first = received.size();
        for (int k = 0; k < LINKS; k++) upstream_event[k] = 5000;
        periodic_accepts(3, 40);
        wait_events(accepts_sent, 1000);
        show_events(first);
        for (int n = 0; n < 3; n++) expect_event(5000 + n, first, 8 + n, '0, resync + 1);
        expect_true(resynchronizations == pulses + 1,
                    $sformatf("RESYNCHRONIZATIONS rose by %0d, 1 expected", resynchronizations - pulses));
        expect_true(counter_seeded, "STATUS bit 3 clear: event counter not seeded");
      end

      // after a core reset link 0 brings another event number and is the last link ready,
      // so its head becomes ready in the decision cycle; the next accept seeds the counter
      "resync_lowest_link": begin
        int resync;
        int pulses;
        int first;
        logic [31:0] others;
        jitter = 0.0;
        reset_unseeded(resync, pulses);
        first = received.size();
        for (int k = 1; k < LINKS; k++) upstream_event[k] = 5000;
        upstream_event[0] = 7000;
        extra_latency[0] = 500.0e3;
        at_crossing(1'b1);
        extra_latency[0] = 0.0;
        upstream_event[0] = 5001;
        wait_crossings(39);
        periodic_accepts(2, 40);
        wait_events(accepts_sent, 1000);
        show_events(first);
        others = 32'((64'd1 << LINKS) - 2);
        expect_event(7000, first, 7000 % PROCESSORS, others, resync);
        expect_true(find_event(5000, first) < 0, "the first accept took the number of link 1, not of link 0");
        expect_event(5001, first, 9, '0, resync + 1);
        expect_event(5002, first, 10, '0, resync + 1);
        expect_true(resynchronizations == pulses + 1,
                    $sformatf("RESYNCHRONIZATIONS rose by %0d, 1 expected", resynchronizations - pulses));
        expect_true(counter_seeded, "STATUS bit 3 clear: event counter not seeded");
      end

      // after a core reset one unnumbered accept gets a clean head from link 0 alone, and
      // link 0 goes down (LINK_ENABLE bit 0 cleared, or with +down=align its alignment
      // lost) 3 us after the accept; the skew timeout then closes the event with no clean
      // head, so it takes its own index, 0, and every link is empty
      "unnumbered_link_down": begin
        int    resync;
        int    pulses;
        int    first;
        int    i;
        string down;
        if (!$value$plusargs("down=%s", down)) down = "enable";
        use_model = 1'b0;
        jitter = 0.0;
        settings.skew_timeout = 16'd2000;
        reset_unseeded(resync, pulses);
        first = received.size();
        upstream_event[0] = 5000;
        for (int k = 1; k < LINKS; k++) drop_count[k] = 1;
        at_crossing(1'b1);
        wait_crossings(119);
        @(negedge core_free);
        if (down == "align") aligned_state[0] = 1'b0;
        else settings.link_enable[0] = 1'b0;
        wait_events(accepts_sent, 1000);
        show_events(first);
        expect_true(received.size() == first + 1,
                    $sformatf("%0d events after the core reset, 1 expected", received.size() - first));
        expect_true(find_event(5000, first) < 0, "the event took the number of link 0, which went down");
        i = find_event(0, first);
        if (i < 0) begin
          fail("no event 0 after the core reset");
        end else begin
          expect_true(received[i].processor == 0,
                      $sformatf("event 0 on processor %0d, 0 expected", received[i].processor));
          expect_true(received[i].words[2][LINKS-1:0] == '1,
                      $sformatf("event 0: H2 %h, every link empty expected", received[i].words[2]));
        end
        expect_true(!counter_seeded, "STATUS bit 3 set: event counter seeded by an event with no clean head");
      end

      // LINK_ENABLE flips one random link every 1 to 4 us under accepts at 1 MHz with
      // fragments 0 to 300 ns late. Every committed fragment is either read for an event
      // or discarded, so the counters must balance whichever way the builder treats a head
      // that it takes in the cycle its link goes down.
      "link_enable_churn": begin
        int  toggles;
        bit  done;
        if (!$value$plusargs("toggles=%d", toggles)) toggles = 80;
        use_model = 1'b0;
        jitter = 300.0e3;
        align_counters();
        fork
          begin
            repeat (toggles) begin
              int k;
              #($urandom_range(4000, 1000) * 1.0e3);
              k = $urandom_range(LINKS - 1);
              @(negedge core_free);
              settings.link_enable[k] = ~settings.link_enable[k];
            end
            done = 1'b1;
          end
          while (!done) begin
            at_crossing(1'b1);
            wait_crossings(39);
          end
        join
        wait_events(accepts_sent, 1000);
        wait_crossings(400);

        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        for (int k = 0; k < LINKS; k++) begin
          int read;
          read = events_received - empty_by_link[k];
          expect_true(link_empties[k] == empty_by_link[k],
                      $sformatf("link %0d: LINK_EMPTY counted %0d, empty in %0d events", k, link_empties[k],
                                empty_by_link[k]));
          expect_true(link_fragments[k] == read + link_discards[k],
                      $sformatf("link %0d: %0d fragments, %0d read for events and %0d in LINK_DISCARDS", k,
                                link_fragments[k], read, link_discards[k]));
        end
        $display("link enable churn: %0d flips, %0d accepts, enable %h at the end, %0d discards", toggles,
                 accepts_sent, settings.link_enable, core_stats_pkg::discards);
      end

      // finding 2: link 3 silent for 32 accepts, then the backlog goes out at once
      "backlog_release": begin
        int first;
        align_counters();
        periodic_accepts(20, 40);
        first = local_event;
        drop_count[3] = 32;
        periodic_accepts(60, 40);
        drain();
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_true(link_empty_count(3) == 32, $sformatf("link 3 empty in %0d events, 32 expected",
                                                         link_empty_count(3)));
        for (int n = first; n < first + 32; n++) begin
          int i;
          i = find_event(n);
          expect_true(i >= 0 && received[i].words[2][3], $sformatf("event %0d lacks its empty link 3", n));
        end
      end

      // finding 2: event-counter reset right after an event for processor 0
      "event_reset_after_processor0": begin
        int i;
        align_counters();
        periodic_accepts(17, 40);
        at_crossing(1'b1, 1'b1);
        periodic_accepts(20, 40);
        drain();
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        $display("processor 0:%s", processor_sequence(0));
        i = find_event(16);
        expect_true(i >= 0 && find_event(0, i + 1) > i,
                    "event 0 after the reset does not follow event 16 on processor 0");
      end

      // finding 4: one flipped event-number bit with a CRC error at 1 MHz
      "flipped_event_bit": begin
        int victim;
        align_counters();
        random_accepts(count / 2, 0.025);
        victim = local_event;
        error_next[5] = 1;
        flip_next[5] = 1 << 16;
        random_accepts(count / 2, 0.025);
        drain();
        expect_true(link_empty_count(5) == 1, $sformatf("link 5 empty in %0d events, 1 expected",
                                                        link_empty_count(5)));
        expect_true(find_event(victim) >= 0 && received[find_event(victim)].words[2][5],
                    $sformatf("event %0d kept the corrupt link 5 fragment", victim));
        expect_quiet_links();
      end

      // finding 4: a fragment held back across an event-counter reset
      "late_fragment_event_reset": begin
        align_counters();
        periodic_accepts(30, 40);
        extra_latency[6] = 6.0e6;
        at_crossing(1'b1);
        extra_latency[6] = 0.0;
        wait_crossings(1);
        at_crossing(1'b1, 1'b1);
        wait_crossings(38);
        periodic_accepts(30, 40);
        drain();
        expect_true(link_empty_count(6) == 1, $sformatf("link 6 empty in %0d events, 1 expected",
                                                        link_empty_count(6)));
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_quiet_links();
      end

      // finding 5 and issue case 1: the crossing clock stops while the upstream modules count on
      "clock_stop": begin
        real  duration;
        int   earlier;
        bit   released_unseeded;
        int   first_after;
        if (!$value$plusargs("stop_us=%d", count)) count = 1000;
        duration = count * 1.0e6;
        align_counters();
        random_accepts(100, 0.025);
        clock_loss(duration);
        wait_crossings(4000);
        expect_true(busy, "busy fell earlier the crossing counter was aligned");
        earlier = received.size();
        align_counters(1'b0);
        wait_crossings(400);
        expect_true(!busy, "busy still high with clock, links and crossing counter good");
        released_unseeded = !busy && !counter_seeded;
        expect_true(released_unseeded, "busy waited for the event counter to be seeded");
        first_after = accepts.size();
        random_accepts(200, 0.025);
        drain();
        expect_true(counter_seeded, "event counter never seeded from the links");
        for (int i = earlier; i < received.size(); i++) begin
          logic [31:0] first;
          first = received[i].words[HEADER_WORDS];
          expect_true(received[i].words[2] == 0 && received[i].words[3] == 0,
                      $sformatf("event %0d after the clock loss not whole (empty %h mismatch %h)",
                                received[i].words[0][19:0], received[i].words[2], received[i].words[3]));
          expect_true(first[14:0] == received[i].words[0][14:0],
                      $sformatf("event %0d numbered unlike its links (%0d)", received[i].words[0][19:0],
                                first[14:0]));
          expect_true(received[i].words[1][23:16] == 8'd1,
                      $sformatf("event %0d resynchronization count %0d", received[i].words[0][19:0],
                                received[i].words[1][23:16]));
        end
        expect_true(received.size() - earlier == accepts.size() - first_after,
                    $sformatf("%0d events after the clock loss for %0d accepts", received.size() - earlier,
                              accepts.size() - first_after));
      end

      // finding 6: one upstream module misses an accept, another counts one too many
      "upstream_slip": begin
        int skipped;
        align_counters();
        periodic_accepts(20, 40);
        skipped = local_event;
        skip_next[8] = 1;
        periodic_accepts(20, 40);
        extra_fragment(9);
        wait_crossings(20);
        periodic_accepts(20, 40);
        drain();
        expect_true(link_empty_count(8) == 1, $sformatf("link 8 empty in %0d events, 1 expected",
                                                        link_empty_count(8)));
        expect_true(find_event(skipped) >= 0 && received[find_event(skipped)].words[2][8],
                    $sformatf("event %0d carries link 8 data although its upstream missed it", skipped));
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
      end

      // finding 7: random accepts at 1 MHz through queued upstream links, then one lost start character
      "random_1mhz": begin
        random_accepts(0, 0.0);
        align_counters();
        random_accepts(count - count / 10, 1.0 / 40.08);
        expect_true(all_empty_events == 0, $sformatf("%0d all-empty events", all_empty_events));
        expect_true(core_stats_pkg::discards == 0,
                    $sformatf("%0d stale discards without injected errors", core_stats_pkg::discards));
        drop_count[11] = 1;
        random_accepts(count / 10, 1.0 / 40.08);
        drain();
        expect_true(all_empty_events == 0, $sformatf("%0d all-empty events", all_empty_events));
        expect_true(core_stats_pkg::discards == 0,
                    $sformatf("%0d discards after a lost start character", core_stats_pkg::discards));
        expect_true(link_empty_count(11) == 1, $sformatf("link 11 empty in %0d events, 1 expected",
                                                         link_empty_count(11)));
        expect_true(latency_misses == 0, $sformatf("%0d events over the latency budget", latency_misses));
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
      end

      // issue case 2: events 32, 0, 16 wait for processor 0 across an event-counter reset
      "header_queue_reset": begin
        align_counters();
        repeat (33) at_crossing(1'b1);
        at_crossing(1'b1, 1'b1);
        repeat (16) at_crossing(1'b1);
        drain();
        $display("processor 0:%s", processor_sequence(0));
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_true(processor_sequence(0) == " 0/1 16/1 32/1 0/2 16/2",
                    $sformatf("processor 0 sent%s", processor_sequence(0)));
      end

      // issue case 3: a corrupt link 19 fragment is discarded earlier the issued event reads link 19
      "discard_during_read": begin
        int first;
        align_counters();
        periodic_accepts(10, 40);
        for (int k = 0; k < LINKS - 1; k++) extra_latency[k] = 3.0e6;
        first = local_event;
        at_crossing(1'b1);
        error_next[LINKS - 1] = 1;
        flip_next[LINKS - 1] = 1 << 10;
        at_crossing(1'b1);
        for (int k = 0; k < LINKS - 1; k++) extra_latency[k] = 0.0;
        wait_crossings(200);
        periodic_accepts(10, 40);
        drain();
        expect_true(find_event(first) >= 0 && !received[find_event(first)].words[2][LINKS - 1],
                    $sformatf("event %0d lost its own link %0d data", first, LINKS - 1));
        expect_true(find_event(first + 1) >= 0 && received[find_event(first + 1)].words[2][LINKS - 1],
                    $sformatf("event %0d kept the corrupt link %0d fragment", first + 1, LINKS - 1));
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
      end

      // issue case 4: event 10 loses link 7 while event 11 is complete
      "close_issues": begin
        align_counters();
        periodic_accepts(10, 40);
        extra_latency[7] = 2.0e6;
        drop_count[7] = 1;
        at_crossing(1'b1);
        at_crossing(1'b1);
        extra_latency[7] = 0.0;
        wait_crossings(200);
        periodic_accepts(10, 40);
        drain();
        expect_true(find_event(10) >= 0 && received[find_event(10)].words[2] == (1 << 7),
                    "event 10 should lack link 7 only");
        expect_true(find_event(11) >= 0 && received[find_event(11)].words[2] == 0,
                    "event 11 should be complete");
      end

      // two links flagged empty by one skew timeout count twice in SKEW_TIMEOUTS
      "skew_two_links": begin
        int victim;
        align_counters();
        periodic_accepts(10, 40);
        victim = local_event;
        drop_count[2] = 1;
        drop_count[LINKS - 3] = 1;
        at_crossing(1'b1);
        wait_crossings(400);
        periodic_accepts(10, 40);
        drain();
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_true(find_event(victim) >= 0 && received[find_event(victim)].words[2] == ((1 << 2) | (1 << (LINKS - 3))),
                    $sformatf("event %0d should lack links 2 and %0d only", victim, LINKS - 3));
        expect_true(core_stats_pkg::skew_timeouts == 2,
                    $sformatf("%0d links flagged by skew timeouts, 2 expected", core_stats_pkg::skew_timeouts));
        expect_true(core_stats_pkg::skew_counts == core_stats_pkg::skew_timeouts,
                    $sformatf("SKEW_TIMEOUTS counted %0d for %0d links", core_stats_pkg::skew_counts,
                              core_stats_pkg::skew_timeouts));
      end

      // densest trigger pattern, 16 accepts on consecutive crossings and none in the next
      // 65, held off by busy; with every link disabled the events are built at once and
      // only the buffers hold them
      "buffer_watermark": begin
        align_counters();
        repeat (count / 16) begin
          repeat (16) at_crossing(!busy_seen);
          wait_crossings(65);
        end
        drain();
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_true(busy_rises > 0, "busy never rose");
      end

      // issue case 5: two accepts nobody delivers, and a third one orbit after the second
      "age_limit_orbit": begin
        int  crossing_b;
        check_latency = 1'b0;
        align_counters();
        periodic_accepts(5, 40);
        for (int k = 0; k < LINKS; k++) drop_count[k] = 1;
        at_crossing(1'b1);
        wait_crossings(400);
        crossing_b = local_crossing + 1;
        for (int k = 0; k < LINKS; k++) drop_count[k] = 1;
        at_crossing(1'b1);
        wait_crossings(ORBIT - 1);
        expect_true(local_crossing + 1 == crossing_b || (local_crossing + 1) % ORBIT == crossing_b,
                    "third accept not at the second one's crossing");
        at_crossing(1'b1);
        wait_crossings(100);
        periodic_accepts(5, 40);
        drain();
        expect_true(received.size() == 13, $sformatf("%0d events, 13 expected", received.size()));
        expect_true(find_event(5) >= 0 && received[find_event(5)].words[2][LINKS-1:0] == '1,
                    "accept A did not go out empty");
        expect_true(find_event(6) >= 0 && received[find_event(6)].words[2][LINKS-1:0] == '1,
                    "accept B did not go out empty");
        expect_true(find_event(7) >= 0 && received[find_event(7)].words[2] == 0 &&
                    received[find_event(7)].words[0][31:20] == 12'(crossing_b),
                    "accept C did not go out with its own data");
      end

      // model counterexample: a stale head while no accept is outstanding
      "stale_head_empty_queue": begin
        int a;
        int b;
        int crossing_a;
        check_latency = 1'b0;
        align_counters();
        periodic_accepts(4, 40);
        wait_crossings(400);
        a = local_event;
        crossing_a = (local_crossing + 1) % ORBIT;
        extra_latency[1] = 6.0e6;
        at_crossing(1'b1);
        extra_latency[1] = 0.0;
        wait_crossings(ORBIT - 1);
        b = local_event;
        expect_true((local_crossing + 1) % ORBIT == crossing_a, "B not at the crossing of A");
        at_crossing(1'b1);
        wait_crossings(200);
        drain();
        expect_true(find_event(a) >= 0 && received[find_event(a)].words[2] == (1 << 1),
                    $sformatf("event %0d should lack link 1 only", a));
        if (find_event(b) >= 0) begin
          logic [31:0] first;
          first = received[find_event(b)].words[HEADER_WORDS + DATA_WORDS];
          expect_true(received[find_event(b)].words[3][1] == 1'b0, $sformatf("event %0d flags link 1 as a mismatch", b));
          expect_true(first[14:0] == 15'(b), $sformatf("event %0d carries link 1 data of event %0d", b, first[14:0]));
        end else begin
          fail($sformatf("event %0d missing", b));
        end
        expect_true(core_stats_pkg::discards == 1, $sformatf("%0d discards, 1 expected", core_stats_pkg::discards));
      end

      // model counterexample: the head after a discard is compared before it is used
      "discard_then_compare": begin
        int b;
        check_latency = 1'b0;
        align_counters();
        periodic_accepts(4, 40);
        for (int k = 1; k < LINKS; k++) drop_count[k] = 1;
        extra_latency[0] = 4.0e6;
        at_crossing(1'b1);
        extra_latency[0] = 0.0;
        wait_crossings(140);
        b = local_event;
        at_crossing(1'b1);
        wait_crossings(400);
        periodic_accepts(4, 40);
        drain();
        expect_true(find_event(b) >= 0 && received[find_event(b)].words[2] == 0,
                    $sformatf("event %0d should carry every link, link 0 included", b));
        expect_true(core_stats_pkg::discards == 1, $sformatf("%0d discards, 1 expected", core_stats_pkg::discards));
      end

      // an event-counter reset right after event 8, with link 7 losing the fragment
      // of event 8, so that events 8 and 0 complete on one arrival and are decided
      // in consecutive cycles on the two ports of crossbar lane 0
      "lane_event_reset": begin
        int ahead;
        if (!$value$plusargs("ahead=%d", ahead)) ahead = 8;
        align_counters();
        periodic_accepts(ahead, 40);
        extra_latency[7] = 2.0e6;
        drop_count[7] = 1;
        at_crossing(1'b1);
        at_crossing(1'b1, 1'b1);
        extra_latency[7] = 0.0;
        wait_crossings(200);
        periodic_accepts(20, 40);
        drain();
        $display("processor 0:%s", processor_sequence(0));
        $display("processor 8:%s", processor_sequence(8));
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
      end

      // event spy word 5 flags and the freezes on conditions 2 and 3, each flagged
      // event for processor 3 issued to the crossbar at once
      "spy_flags": begin
        logic [31:0] status;
        logic [31:0] skew_block [6];
        logic [31:0] delivery_block [6];
        logic [31:0] slip_block [6];
        align_counters();
        periodic_accepts(19, 40);

        // event 19 loses link 7 to the skew timeout
        spy_arm(3, 32'h004);
        extra_latency[7] = 5.0e6;
        at_crossing(1'b1);
        extra_latency[7] = 0.0;
        wait_crossings(39);
        periodic_accepts(4, 40);
        spy_status(status);
        expect_true(status[1] && status[7:4] == 4'd4 && status[11:8] == 4'd3,
                    $sformatf("event spy status %h after event 19, frozen by cause 4 from processor 3 expected",
                              status));
        spy_first_block(status, skew_block);
        expect_true(status[22:20] == 3'd0 && status[18:16] == 3'd1,
                    $sformatf("event spy status %h, event 19 should be the only event, after the freeze", status));
        expect_spy_flags(19, skew_block, 3, 1'b1, 1'b0, 1'b0);

        // event 35 has no fragment on any link and waits for the delivery timeout
        spy_arm(3, 32'h004);
        periodic_accepts(35 - local_event, 40);
        for (int k = 0; k < LINKS; k++) drop_count[k] = 1;
        at_crossing(1'b1);
        wait_crossings(39);
        periodic_accepts(4, 40);
        spy_first_block(status, delivery_block);
        expect_true(!status[1] && status[7:4] == 4'd0,
                    $sformatf("event spy status %h: the skew mask froze on a delivery timeout", status));
        expect_spy_flags(35, delivery_block, 3, 1'b0, 1'b1, 1'b0);

        // event 51 carries an event number 256 too high on link 9, a slip at threshold 1
        spy_arm(3, 32'h008);
        periodic_accepts(51 - local_event, 40);
        flip_next[9] = 256;
        at_crossing(1'b1);
        wait_crossings(39);
        periodic_accepts(4, 40);
        spy_status(status);
        expect_true(status[1] && status[7:4] == 4'd5 && status[11:8] == 4'd3,
                    $sformatf("event spy status %h after event 51, frozen by cause 5 from processor 3 expected",
                              status));
        spy_first_block(status, slip_block);
        expect_true(status[22:20] == 3'd0,
                    $sformatf("event spy status %h, event 51 should be the first after the freeze", status));
        expect_spy_flags(51, slip_block, 3, 1'b0, 1'b0, 1'b1);

        periodic_accepts(8, 40);
        drain();
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_spy_header(19, skew_block);
        expect_spy_header(35, delivery_block);
        expect_spy_header(51, slip_block);
        expect_true(find_event(19) >= 0 && received[find_event(19)].words[2][7], "event 19 should lack link 7");
        expect_true(find_event(35) >= 0 && received[find_event(35)].words[2][LINKS-1:0] == '1,
                    "event 35 should be empty on every link");
        expect_true(find_event(51) >= 0 && received[find_event(51)].words[3][9],
                    "event 51 should flag link 9 as a mismatch");
        $display("crossbar waits of events 19, 35, 51: %0d, %0d, %0d core cycles", issue_wait(19), issue_wait(35),
                 issue_wait(51));
      end

      // a slip flagged with event 19, whose crossbar issue waits behind events 16 to 18
      // Link 7 loses its fragments of 16 to 18 and its fragment of 19 arrives last, so
      // one arrival decides all four, event 19 by the slower path because of its mismatch.
      "spy_flags_waiting": begin
        logic [31:0] status;
        logic [31:0] slip_block [6];
        align_counters();
        periodic_accepts(16, 40);
        jitter = 0.0;
        spy_arm(3, 32'h008);
        extra_latency[7] = 100.0e3;
        drop_count[7] = 3;
        repeat (3) at_crossing(1'b1);
        flip_next[9] = 256;
        at_crossing(1'b1);
        wait_crossings(200);
        extra_latency[7] = 0.0;
        spy_status(status);
        expect_true(status[1] && status[7:4] == 4'd5 && status[11:8] == 4'd3,
                    $sformatf("event spy status %h after event 19, frozen by cause 5 from processor 3 expected",
                              status));
        spy_first_block(status, slip_block);
        expect_true(status[22:20] == 3'd0,
                    $sformatf("event spy status %h, event 19 should be the first after the freeze", status));
        expect_spy_flags(19, slip_block, 3, 1'b0, 1'b0, 1'b1);
        periodic_accepts(8, 40);
        drain();
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_spy_header(19, slip_block);
        expect_true(find_event(19) >= 0 && received[find_event(19)].words[3][9],
                    "event 19 should flag link 9 as a mismatch");
        $display("crossbar waits of events 16 to 19: %0d, %0d, %0d, %0d core cycles", issue_wait(16),
                 issue_wait(17), issue_wait(18), issue_wait(19));
        expect_true(issue_wait(19) > 0, $sformatf("event 19 waited %0d cycles for the crossbar", issue_wait(19)));
      end

      // event 3 has no fragment on any link and no accept follows it, so that the
      // age limit closes it
      "spy_flags_age": begin
        logic [31:0] status;
        logic [31:0] age_block [6];
        align_counters();
        periodic_accepts(3, 40);
        spy_arm(3, 32'h00C);
        for (int k = 0; k < LINKS; k++) drop_count[k] = 1;
        at_crossing(1'b1);
        wait_crossings(settings.age_limit + 100);
        periodic_accepts(4, 40);
        spy_first_block(status, age_block);
        expect_true(!status[1] && status[7:4] == 4'd0,
                    $sformatf("event spy status %h: an event closed by the age limit froze the spy", status));
        expect_spy_flags(3, age_block, 3, 1'b0, 1'b1, 1'b0);
        drain();
        expect_true(events_received == accepts_sent,
                    $sformatf("%0d events for %0d accepts", events_received, accepts_sent));
        expect_spy_header(3, age_block);
        expect_true(find_event(3) >= 0 && received[find_event(3)].words[2][LINKS-1:0] == '1,
                    "event 3 should be empty on every link");
      end

      // odd counts from the word domains through a reset of the core or word domains alone
      "counter_reset_core", "counter_reset_word": begin
        crossing_counts_t counts_before;
        crossing_counts_t counts_after;
        align_counters();
        fork
          plant_corrected_error();
        join_none
        periodic_accepts(10, 40);
        error_next[5] = 1;
        periodic_accepts(11, 40);
        drain();
        expect_true(events_received == 21, $sformatf("%0d events for 21 accepts", events_received));
        read_crossing_counts(counts_before);
        for (int k = 0; k < LINKS; k++)
          expect_true(counts_before.fragments[k] == 21,
                      $sformatf("LINK_FRAGMENTS[%0d] %0d after 21 fragments", k, counts_before.fragments[k]));
        expect_true(counts_before.errors[5] == 1,
                    $sformatf("LINK_CRC_ERRORS[5] %0d after one error", counts_before.errors[5]));
        expect_true(counts_before.ecc[2] == 32'd1,
                    $sformatf("PROCESSOR_ECC[2] %h after one corrected error", counts_before.ecc[2]));

        if (name == "counter_reset_core") begin
          reset_core = 1'b1;
          if (use_model) model.core_reset(now_crossings(), 1'b0);
          #(2.0e6);
          reset_core = 1'b0;
          #(10.0e6);
        end else begin
          reset_word_left = 1'b1;
          reset_word_right = 1'b1;
          aligned_state = '0;
          epoch++;
          #(10.0e6);
          reset_word_left = 1'b0;
          reset_word_right = 1'b0;
          #(2.0e6);
          aligned_state = '1;
          #(10.0e6);
        end

        read_crossing_counts(counts_after);
        $display("after the reset: LINK_FRAGMENTS[0] %0d, LINK_CRC_ERRORS[5] %0d, PROCESSOR_ECC[2] %h",
                 counts_after.fragments[0], counts_after.errors[5], counts_after.ecc[2]);
        expect_same_counts(name == "counter_reset_core" ? "core reset" : "word reset", counts_before,
                           counts_after);
      end

      default: fail($sformatf("unknown scenario %s", name));
    endcase
  endtask
