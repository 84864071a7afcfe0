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

      default: fail($sformatf("unknown scenario %s", name));
    endcase
  endtask
