  logic [15:0] alpha_sequence = 0, beta_sequence = 0, gamma_sequence = 0;
  logic [15:0] delta_sequence = 0, omega_sequence = 0;
  int          echo_sizes [4] = '{56, 0, 978, 979};

  task automatic test_arp();
    bytes_t request, frame;
    bit received;

    put(request, 48'hFFFF_FFFF_FFFF, 6);
    put(request, alpha.mac, 6);
    put(request, 64'h0806_0001_0800_0604, 8);
    put(request, 16'h0001, 2);
    put(request, alpha.mac, 6);
    put(request, alpha.ip, 4);
    put(request, 48'h0, 6);
    put(request, board_ip, 4);
    phy_send(request);
    wait_reply(frame, received);
    check(received, "arp: no reply");
    if (received) begin
      check(frame.size() == 60, $sformatf("arp: %0d bytes", frame.size()));
      check(get(frame, 0, 4) == alpha.mac[47:16] && get(frame, 4, 2) == alpha.mac[15:0], "arp: destination");
      check(get(frame, 6, 4) == board_mac[47:16] && get(frame, 10, 2) == board_mac[15:0], "arp: source");
      check(get(frame, 12, 4) == 32'h0806_0001 && get(frame, 16, 4) == 32'h0800_0604, "arp: header");
      check(get(frame, 20, 2) == 16'h0002, "arp: operation");
      check(get(frame, 22, 4) == board_mac[47:16] && get(frame, 26, 2) == board_mac[15:0], "arp: sender mac");
      check(get(frame, 28, 4) == board_ip, "arp: sender ip");
      check(get(frame, 32, 4) == alpha.mac[47:16] && get(frame, 36, 2) == alpha.mac[15:0], "arp: target mac");
      check(get(frame, 38, 4) == alpha.ip, "arp: target ip");
    end

    // another address gets no answer
    request[41] = request[41] + 1;
    phy_send(request);
    expect_silence("arp for another address");
  endtask

  task automatic test_echo();
    foreach (echo_sizes[n]) begin
      bytes_t message, frame;
      bit received;
      logic [15:0] checksum;

      put(message, 32'h0800_0000, 4);
      put(message, {16'h4D58, 16'(n)}, 4);
      for (int i = 0; i < echo_sizes[n]; i++) message.push_back(8'(i * 7 + n));
      checksum = ~ones_sum(message, 0, message.size());
      message[2] = checksum[15:8];
      message[3] = checksum[7:0];
      phy_send(ipv4_frame(alpha, 8'd1, message));
      if (34 + message.size() + 4 > 1024) begin
        expect_silence($sformatf("echo of %0d bytes", echo_sizes[n]));
        continue;
      end
      wait_reply(frame, received);
      check(received, $sformatf("echo %0d: no reply", echo_sizes[n]));
      if (!received) continue;
      check(get(frame, 0, 4) == alpha.mac[47:16], "echo: destination");
      check(get(frame, 12, 2) == 16'h0800 && frame[23] == 8'd1, "echo: not icmp");
      check(ones_sum(frame, 14, 20) == 16'hFFFF, "echo: ip header checksum");
      check(get(frame, 26, 4) == board_ip && get(frame, 30, 4) == alpha.ip, "echo: addresses");
      check(frame[34] == 8'd0 && frame[35] == 8'd0, "echo: type");
      check(ones_sum(frame, 34, message.size()) == 16'hFFFF, "echo: icmp checksum");
      for (int i = 4; i < message.size(); i++)
        if (frame[34 + i] != message[i]) begin
          check(0, $sformatf("echo %0d: payload byte %0d", echo_sizes[n], i));
          break;
        end
    end

    // a frame with a bad fcs is dropped
    begin
      bytes_t message;
      put(message, 64'h0800_F7FF_0000_0000, 8);
      phy_send(ipv4_frame(alpha, 8'd1, message), 1);
      expect_silence("echo with a bad fcs");
    end
  endtask

  task automatic test_registers();
    reply_t reply;
    operation_t operations [$];
    operation_t refused [5];

    refused = '{read_of(16'h0240), write_of(ADDRESS_ID, 1), '{8'd3, 16'h0006, 32'd0},
                read_of(16'h1006), write_of(16'h0120, 1)};

    alpha_sequence = 16'd1;
    transact(alpha, alpha_sequence, 8'h00,
             '{read_of(ADDRESS_ID), read_of(ADDRESS_BUILD), read_of(ADDRESS_STATUS),
               read_of(16'h0006), read_of(16'h0008), read_of(16'h0004), read_of(16'h000B),
               read_of(16'h0011), read_of(16'h000F)}, reply, "defaults");
    if (reply.received) begin
      logic [31:0] expected [9] = '{ID_VALUE, {8'd20, 8'd16, 16'd0}, 32'h03, 32'd160, 32'd3000,
                                    32'hFFFFF, 32'd40_080_000, 32'd250_000, 32'd9};
      foreach (expected[i]) begin
        check(reply.status[i] == STATUS_DONE, $sformatf("defaults: status %0d", i));
        check(reply.value[i] == expected[i], $sformatf("defaults: value %0d is %h", i, reply.value[i]));
      end
    end

    // writes, read back in the same request
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00,
             '{write_of(16'h0006, 32'd200), read_of(16'h0006), write_of(16'h0008, 32'd4000),
               read_of(16'h0008), write_of(16'h0004, 32'hFFFF_FFFF), read_of(16'h0004),
               write_of(ADDRESS_BUSY_MASK, 32'h7F), read_of(ADDRESS_BUSY_MASK)}, reply, "writes");
    if (reply.received) begin
      check(reply.status.size() == 8 && reply.status.sum() with (int'(item)) == 0, "writes: status");
      check(reply.value[0] == 32'd200 && reply.value[1] == 32'd200, "writes: skew timeout");
      check(reply.value[3] == 32'd3500, $sformatf("writes: age limit %0d", reply.value[3]));
      check(reply.value[5] == 32'hFFFFF, $sformatf("writes: link enable %h", reply.value[5]));
      check(reply.value[7] == 32'h7F, "writes: busy mask");
    end
    check(settings.skew_timeout == 16'd200 && settings.age_limit == 12'd3500, "writes: settings port");
    check(settings.link_enable == 22'hFFFFF && busy_mask == 7'h7F, "writes: settings port");

    // a failure stops the request
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00,
             '{read_of(ADDRESS_ID), read_of(16'h0014), write_of(16'h0006, 32'd7), read_of(16'h0006)},
             reply, "failure");
    if (reply.received) begin
      check(reply.status[0] == STATUS_DONE && reply.status[1] == STATUS_NO_REGISTER, "failure: status");
      check(reply.status[2] == STATUS_SKIPPED && reply.status[3] == STATUS_SKIPPED, "failure: skipped");
      check(reply.value[2] == 32'd7, "failure: value of a skipped write");
    end
    check(settings.skew_timeout == 16'd200, "failure: skipped write landed");

    // refused operations
    foreach (refused[i]) begin
      alpha_sequence++;
      transact(alpha, alpha_sequence, 8'h00, '{refused[i]}, reply, $sformatf("refused %0d", i));
      if (reply.received) check(reply.status[0] == STATUS_NO_REGISTER, $sformatf("refused %0d: status", i));
    end

    // 64 operations
    operations.delete();
    for (int i = 0; i < 64; i++) operations.push_back(read_of(16'h000A));
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, operations, reply, "64 operations");
    if (reply.received)
      check(reply.status.size() == 64 && reply.value.sum() with (int'(item)) == 64 * 80, "64 operations: values");

    // 65 operations are refused
    operations.push_back(read_of(16'h000A));
    alpha_sequence++;
    phy_send(request_frame(alpha, alpha_sequence, 8'h00, operations));
    expect_silence("65 operations");
    alpha_sequence--;

    // link and processor status
    status_fields.link_aligned[2] = 1'b1;
    status_fields.link_lost[2]    = 1'b0;
    status_fields.link_tap[2]     = 8'h12;
    status_fields.link_window[2]  = 8'h34;
    status_fields.reserved        = 22'h30_0000;
    status_fields.latency_max     = 16'd17;
    status_fields.link_fill[4]    = 8'd10;
    status_fields.processor_fill[7] = 4'd6;
    #500;
    status_fields.link_fill[4]    = 8'd5;
    status_fields.processor_fill[7] = 4'd2;
    #500;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00,
             '{read_of(16'h0120), read_of(ADDRESS_RESERVED), read_of(ADDRESS_LATENCY_MAX),
               read_of(16'h0148), read_of(16'h0471), write_of(16'h0148, 0), read_of(16'h0148),
               write_of(16'h0471, 0), read_of(16'h0471)}, reply, "status");
    if (reply.received) begin
      check(reply.value[0] == 32'h0034_1201, $sformatf("status: link status %h", reply.value[0]));
      check(reply.value[1] == 32'h30_0000, "status: reserved");
      check(reply.value[2] == 32'd17, "status: latency");
      check(reply.value[3] == 32'h000A_0005, $sformatf("status: link fill %h", reply.value[3]));
      check(reply.value[4] == 32'h0006_0002, $sformatf("status: processor fill %h", reply.value[4]));
      check(reply.value[6] == 32'h0005_0005, $sformatf("status: link fill cleared %h", reply.value[6]));
      check(reply.value[8] == 32'h0002_0002, $sformatf("status: processor fill cleared %h", reply.value[8]));
    end
  endtask

  task automatic test_counters();
    reply_t reply;
    int accepts_index;

    fork
      pulse(COUNT_ACCEPTS, 100, 4);
      pulse(link_counter(3, LINK_FRAGMENTS), 70, 62);
      pulse(link_counter(19, LINK_DROPPED), 20, 62);
      pulse(processor_counter(5, PROCESSOR_CORRECTED), 5, 7);
      pulse(processor_counter(5, PROCESSOR_UNCORRECTABLE), 2, 9);
      pulse(processor_counter(15, PROCESSOR_EVENTS), 33, 88);
      pulse(link_counter(7, LINK_EMPTY), 50, 4);
    join
    #4000;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00,
             '{read_of(16'h0020), read_of(16'h0131), read_of(16'h0237), read_of(16'h0452),
               read_of(16'h04F0), read_of(16'h0021), read_of(16'h0176)}, reply, "counters");
    if (reply.received) begin
      check(reply.value[0] == 100, $sformatf("counters: accepts %0d", reply.value[0]));
      check(reply.value[1] == 70, $sformatf("counters: link 3 fragments %0d", reply.value[1]));
      check(reply.value[2] == 20, $sformatf("counters: link 19 dropped %0d", reply.value[2]));
      check(reply.value[3] == 32'h0002_0005, $sformatf("counters: processor 5 ecc %h", reply.value[3]));
      check(reply.value[4] == 33, $sformatf("counters: processor 15 events %0d", reply.value[4]));
      check(reply.value[5] == 0, "counters: events");
      check(reply.value[6] == 50, $sformatf("counters: link 7 empty %0d", reply.value[6]));
    end

    // clear, then count again
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00,
             '{write_of(16'h0020, 32'd99), read_of(16'h0020), write_of(16'h0452, 0), read_of(16'h0452)},
             reply, "counter clear");
    if (reply.received) check(reply.value[1] == 0 && reply.value[3] == 0, "counter clear: not zero");
    pulse(COUNT_ACCEPTS, 3, 4);
    #3000;
    expect_read(alpha, alpha_sequence, 16'h0020, 32'd3, "counter after clear");

    // saturation
    dut.registers.counter_memory[memory_word(LINK_COUNTERS + PROCESSOR_COUNTERS, COUNT_EVENTS)][31:0] = 32'hFFFF_FFF0;
    dut.registers.counter_memory[memory_word(LINK_COUNTERS + PROCESSOR_CORRECTED, 0)][31:0] = 32'h0000_FFF0;
    fork
      pulse(COUNT_EVENTS, 40, 3);
      pulse(processor_counter(0, PROCESSOR_CORRECTED), 40, 12);
    join
    #3000;
    expect_read(alpha, alpha_sequence, 16'h0021, 32'hFFFF_FFFF, "counter saturation");
    expect_read(alpha, alpha_sequence, 16'h0402, 32'h0000_FFFF, "ecc count saturation");
  endtask

  // Counters pulsed at random, each no faster than its limit, while the copies
  // are taken and read. Every copy must hold exactly the pulses registered
  // before the snapshot edge, also when it is read before the sweep reaches it.
  typedef struct {
    string       name;
    logic [15:0] address;
    int          line;
    int          spacing;
  } watched_t;

  bit       pulsing = 0;
  watched_t pulse_sources [$];
  int       pulse_wait [$];

  always @(posedge clock_core) begin
    #1;
    foreach (pulse_sources[i]) begin
      pulse_lines[pulse_sources[i].line] = 1'b0;
      if (pulsing && pulse_wait[i] == 0 && $urandom_range(0, 2) == 0) begin
        pulse_lines[pulse_sources[i].line] = 1'b1;
        pulse_wait[i] = pulse_sources[i].spacing;
      end else if (pulse_wait[i] > 0) begin
        pulse_wait[i]--;
      end
    end
  end

  function automatic logic [31:0] expected_count(watched_t counter, int unsigned counts [COUNTERS]);
    if (counter.address[15:8] == 8'h04 && counter.address[3:0] == 4'd2)
      return {counts[counter.line + 1] > 65535 ? 16'hFFFF : 16'(counts[counter.line + 1]),
              counts[counter.line] > 65535 ? 16'hFFFF : 16'(counts[counter.line])};
    return counts[counter.line];
  endfunction

  task automatic check_copies(watched_t watched [$], logic [31:0] number, string what);
    reply_t reply;
    operation_t operations [$];
    operations.push_back(read_of(ADDRESS_SNAPSHOT));
    foreach (watched[i]) operations.push_back(read_of(ADDRESS_COPIES | watched[i].address));
    operations.push_back(read_of(ADDRESS_SNAPSHOT));
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, operations, reply, what);
    if (!reply.received) return;
    check(reply.value[0] == number && reply.value[operations.size() - 1] == number,
          $sformatf("%s: snapshot number %0d and %0d, expected %0d", what, reply.value[0],
                    reply.value[operations.size() - 1], number));
    foreach (watched[i])
      check(reply.status[i + 1] == STATUS_DONE && reply.value[i + 1] == expected_count(watched[i], pulse_copy),
            $sformatf("%s: copy of %s %h, expected %h", what, watched[i].name, reply.value[i + 1],
                      expected_count(watched[i], pulse_copy)));
  endtask

  task automatic test_snapshot();
    reply_t      reply;
    operation_t  operations [$];
    watched_t    watched [$];
    logic [31:0] number;

    watched = '{
      '{"ACCEPTS", 16'h0020, COUNT_ACCEPTS, 2},
      '{"BUSY_CROSSINGS", 16'h0028, COUNT_BUSY_CROSSINGS, 2},
      '{"LINK_FRAGMENTS[0]", 16'h0101, link_counter(0, LINK_FRAGMENTS), 62},
      '{"LINK_DISCARDS[5]", 16'h0153, link_counter(5, LINK_DISCARDS), 2},
      '{"LINK_EMPTY[19]", 16'h0236, link_counter(19, LINK_EMPTY), 4},
      '{"LINK_LOSSES[7]", 16'h0179, link_counter(7, LINK_LOSSES), 400},
      '{"PROCESSOR_ECC[3]", 16'h0432, processor_counter(3, PROCESSOR_CORRECTED), 12},
      '{"PROCESSOR_BUSY[15]", 16'h04F3, processor_counter(15, PROCESSOR_BUSY), 2}
    };

    // no copy before the first snapshot
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{read_of(ADDRESS_SNAPSHOT), read_of(16'h2020), read_of(16'h2452)},
             reply, "before any snapshot");
    if (reply.received) begin
      check(reply.value[0] == 0 && reply.value[1] == 0 && reply.value[2] == 0, "before any snapshot: not zero");
      number = reply.value[0];
    end

    // the counters start from a clear
    operations.delete();
    foreach (watched[i]) operations.push_back(write_of(watched[i].address, 32'd0));
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, operations, reply, "snapshot: clears");

    // PROCESSOR_ECC[3] takes the pulses of both its counters
    pulse_sources = watched;
    pulse_sources.push_back('{"uncorrectable", 16'h0000, processor_counter(3, PROCESSOR_UNCORRECTABLE), 12});
    foreach (pulse_sources[i]) pulse_wait.push_back(0);
    pulsing = 1;
    #5000;

    // copies read straight after the snapshot, most before the sweep reaches them
    operations.delete();
    operations.push_back(write_of(ADDRESS_SNAPSHOT, 32'h5A5A_5A5A));
    operations.push_back(read_of(ADDRESS_SNAPSHOT));
    foreach (watched[i]) operations.push_back(read_of(ADDRESS_COPIES | watched[i].address));
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, operations, reply, "snapshot taken");
    number++;
    if (reply.received) begin
      check(reply.status[0] == STATUS_DONE && reply.value[0] == 32'h5A5A_5A5A, "snapshot taken: write reply");
      check(reply.value[1] == number, $sformatf("snapshot taken: number %0d", reply.value[1]));
      foreach (watched[i])
        check(reply.value[i + 2] == expected_count(watched[i], pulse_copy),
              $sformatf("snapshot taken: copy of %s %h, expected %h", watched[i].name, reply.value[i + 2],
                        expected_count(watched[i], pulse_copy)));
    end

    // copies unchanged once the sweep has passed, and by clears
    #5000;
    check_copies(watched, number, "copies after the sweep");
    operations.delete();
    foreach (watched[i]) operations.push_back(write_of(watched[i].address, 32'd0));
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, operations, reply, "clears after a snapshot");
    check_copies(watched, number, "copies after clears");

    // a second snapshot replaces every copy
    #3000;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(ADDRESS_SNAPSHOT, 32'd0)}, reply, "second snapshot");
    number++;
    check_copies(watched, number, "second snapshot");
    pulsing = 0;

    // with the pulses stopped, live counters and a new copy agree with the count
    #8000;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(ADDRESS_SNAPSHOT, 32'd0)}, reply, "third snapshot");
    number++;
    check_copies(watched, number, "third snapshot");
    operations.delete();
    foreach (watched[i]) operations.push_back(read_of(watched[i].address));
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, operations, reply, "live counters");
    if (reply.received)
      foreach (watched[i])
        check(reply.value[i] == expected_count(watched[i], pulse_total),
              $sformatf("live counters: %s %h, expected %h", watched[i].name, reply.value[i],
                        expected_count(watched[i], pulse_total)));
  endtask

  // spy read with its pop count
  task automatic spy_read(client_t client, logic [15:0] sequence_number, logic [7:0] flags,
                          output reply_t reply, input string what, input int expected_pops);
    int pops_before = pops;
    transact(client, sequence_number, flags, '{read_of(ADDRESS_SPY_EVENT)}, reply, what);
    #200;
    check(pops - pops_before == expected_pops, $sformatf("%s: %0d pops, expected %0d", what, pops - pops_before,
                                                    expected_pops));
    if (reply.received && expected_pops == 1)
      check(reply.value[0] == 32'hA5000000 + 32'(pops_before), $sformatf("%s: spy word %h", what, reply.value[0]));
  endtask

  task automatic test_interleaved_clients();
    reply_t first_alpha, first_beta, again;

    alpha_sequence++;
    beta_sequence = 16'd1;
    spy_read(alpha, alpha_sequence, 8'h00, first_alpha, "alpha", 1);
    spy_read(beta, beta_sequence, 8'h00, first_beta, "beta", 1);
    spy_read(alpha, alpha_sequence, 8'h00, again, "alpha retry", 0);
    check(again.raw == first_alpha.raw, "alpha retry: reply differs");
    spy_read(beta, beta_sequence, 8'h00, again, "beta retry", 0);
    check(again.raw == first_beta.raw, "beta retry: reply differs");

    // both clients on the same sequence number
    beta_sequence = alpha_sequence + 1;
    alpha_sequence++;
    spy_read(alpha, alpha_sequence, 8'h00, again, "alpha on a shared number", 1);
    spy_read(beta, beta_sequence, 8'h00, again, "beta on a shared number", 1);
  endtask

  task automatic test_lost_reply();
    reply_t lost, other, retry;

    alpha_sequence++;
    spy_read(alpha, alpha_sequence, 8'h00, lost, "reply to be lost", 1);
    beta_sequence++;
    spy_read(beta, beta_sequence, 8'h00, other, "other client between", 1);
    spy_read(alpha, alpha_sequence, 8'h00, retry, "retry after a lost reply", 0);
    check(retry.raw == lost.raw, "retry after a lost reply: reply differs");
  endtask

  task automatic test_delayed_duplicate();
    reply_t reply;
    logic [15:0] original;

    alpha_sequence++;
    original = alpha_sequence;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(16'h000A, 32'd5)}, reply, "request 5");
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(16'h000A, 32'd6)}, reply, "request 6");
    phy_send(request_frame(alpha, original, 8'h00, '{write_of(16'h000A, 32'd5)}));
    expect_silence("delayed original of request 5");
    expect_read(alpha, alpha_sequence, 16'h000A, 32'd6, "after the delayed duplicate");

    // half a range back is dropped, just under half a range ahead executes
    phy_send(request_frame(alpha, alpha_sequence + 16'd32768, 8'h00, '{write_of(16'h000A, 32'd7)}));
    expect_silence("half a range ahead");
    alpha_sequence += 16'd32767;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(16'h000A, 32'd8)}, reply, "32767 ahead");
    check(settings.quiet_time == 16'd8, "32767 ahead: not executed");
  endtask

  // cases of the replay model
  task automatic test_replay_cases();
    reply_t reply, again;
    client_t restarted;

    // a request with flags set is malformed
    alpha_sequence++;
    phy_send(request_frame(alpha, alpha_sequence, 8'h01, '{read_of(ADDRESS_SPY_EVENT)}));
    expect_silence("request with flags");
    alpha_sequence--;

    // a restarted client on a new port: its first request, the retry of it, and
    // a delayed copy of it after the next one
    restarted = alpha;
    restarted.port = 16'd40100;
    spy_read(restarted, 16'd7, 8'h00, reply, "first request of a new port", 1);
    spy_read(restarted, 16'd7, 8'h00, again, "retry of a first request", 0);
    check(again.raw == reply.raw, "retry of a first request: reply differs");
    spy_read(restarted, 16'd8, 8'h00, reply, "second request of a new port", 1);
    phy_send(request_frame(restarted, 16'd7, 8'h00, '{read_of(ADDRESS_SPY_EVENT)}));
    expect_silence("delayed copy of a first request");
    spy_read(restarted, 16'd8, 8'h00, again, "retry after the delayed copy", 0);
  endtask

  task automatic test_table_full();
    reply_t reply;

    // least recently used order: alpha, beta, gamma, delta
    alpha_sequence++;
    spy_read(alpha, alpha_sequence, 8'h00, reply, "table alpha", 1);
    beta_sequence++;
    spy_read(beta, beta_sequence, 8'h00, reply, "table beta", 1);
    gamma_sequence = 16'd500;
    spy_read(gamma, gamma_sequence, 8'h00, reply, "table gamma", 1);
    delta_sequence = 16'd9;
    spy_read(delta, delta_sequence, 8'h00, reply, "table delta", 1);

    // a fifth client takes alpha's entry
    omega_sequence = 16'd1;
    spy_read(omega, omega_sequence, 8'h00, reply, "fifth client", 1);
    spy_read(beta, beta_sequence, 8'h00, reply, "beta kept", 0);
    spy_read(alpha, alpha_sequence, 8'h00, reply, "alpha replaced", 1);
    spy_read(gamma, gamma_sequence, 8'h00, reply, "gamma replaced next", 1);
    spy_read(delta, delta_sequence, 8'h00, reply, "delta replaced next", 1);
    spy_read(omega, omega_sequence, 8'h00, reply, "omega replaced next", 1);
    spy_read(alpha, alpha_sequence, 8'h00, reply, "alpha kept", 0);
  endtask

  task automatic test_ethernet_reset();
    reply_t reply;

    alpha_sequence++;
    spy_read(alpha, alpha_sequence, 8'h00, reply, "before ethernet reset", 1);
    spy_read(alpha, alpha_sequence, 8'h00, reply, "retry before ethernet reset", 0);
    @(posedge clock_ethernet); #1 reset_ethernet = 1;
    #500;
    @(posedge clock_ethernet); #1 reset_ethernet = 0;
    spy_read(alpha, alpha_sequence, 8'h00, reply, "first request after ethernet reset", 1);
    spy_read(alpha, alpha_sequence, 8'h00, reply, "its retry", 0);

    // reset while a reply is on the wire
    cut_expected = 1;
    alpha_sequence++;
    fork
      phy_send(request_frame(alpha, alpha_sequence, 8'h00, '{read_of(ADDRESS_ID)}));
      begin
        @(posedge rgmii_tx_ctl);
        #200;
        @(posedge clock_ethernet); #1 reset_ethernet = 1;
        #100;
        @(posedge clock_ethernet); #1 reset_ethernet = 0;
      end
    join
    #2000;
    check(!cut_expected && replies.size() == 0, "reset on the wire: the reply was not cut");
    replies.delete();
    expect_read(alpha, alpha_sequence, ADDRESS_ID, ID_VALUE, "first request after a reset on the wire");
  endtask

  task automatic test_core_reset_access();
    reply_t reply;

    @(posedge clock_core); #1 reset_core_in = 1;
    #200;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00,
             '{read_of(ADDRESS_ID), read_of(ADDRESS_STATUS), write_of(16'h0006, 32'd1), read_of(16'h0006)},
             reply, "core in reset");
    if (reply.received) begin
      check(reply.status[0] == STATUS_DONE && reply.status[1] == STATUS_DONE, "core in reset: local registers");
      check(reply.value[1] == 32'h03, "core in reset: status flags");
      check(reply.status[2] == STATUS_TIMEOUT && reply.status[3] == STATUS_SKIPPED, "core in reset: status");
    end
    @(posedge clock_core); #1 reset_core_in = 0;
    #100;
    expect_read(alpha, alpha_sequence, 16'h0006, 32'd200, "settings kept through a core reset");

    // the core clock stops without a reset
    @(negedge clock_core); core_clock_on = 0;
    #100;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{read_of(16'h0020), read_of(ADDRESS_STATUS)}, reply,
             "core clock stopped");
    if (reply.received) check(reply.status[0] == STATUS_TIMEOUT, "core clock stopped: status");
    core_clock_on = 1;
    #500;
    expect_read(alpha, alpha_sequence, 16'h0006, 32'd200, "after the core clock returns");
  endtask

  task automatic test_core_reset_sweep();
    int done_count = 0, abandoned_count = 0, abandoned_after_pop = 0;

    for (int offset = 0; offset < 24; offset++) begin
      reply_t reply, again;
      int pops_before;

      pops_before = pops;
      alpha_sequence++;
      fork
        transact(alpha, alpha_sequence, 8'h00, '{read_of(ADDRESS_SPY_EVENT)}, reply,
                 $sformatf("core reset at offset %0d", offset));
        begin
          @(posedge dut.master.request);
          repeat (offset) @(posedge clock_core);
          #1 reset_core_in = 1;
          repeat (3) @(posedge clock_core);
          #1 reset_core_in = 0;
          @(negedge reset_core);
          watch_replay = 1;
        end
      join
      #500;
      watch_replay = 0;
      check(replays == 0, $sformatf("offset %0d: access replayed after the reset", offset));
      check(pops - pops_before <= 1, $sformatf("offset %0d: fifo advanced %0d times", offset, pops - pops_before));
      if (reply.received && reply.status[0] == STATUS_DONE) begin
        done_count++;
        check(pops - pops_before == 1, $sformatf("offset %0d: done without a pop", offset));
        check(reply.value[0] == 32'hA5000000 + 32'(pops_before), $sformatf("offset %0d: wrong word", offset));
      end else if (reply.received) begin
        check(reply.status[0] == STATUS_TIMEOUT, $sformatf("offset %0d: status %0d", offset, reply.status[0]));
        abandoned_count++;
        if (pops != pops_before) abandoned_after_pop++;
      end

      // the retry is answered from the table
      pops_before = pops;
      transact(alpha, alpha_sequence, 8'h00, '{read_of(ADDRESS_SPY_EVENT)}, again,
               $sformatf("retry at offset %0d", offset));
      check(pops == pops_before && again.raw == reply.raw, $sformatf("offset %0d: retry executed", offset));
    end
    $display("core reset sweep: %0d done, %0d abandoned (%0d after the fifo advanced)",
             done_count, abandoned_count, abandoned_after_pop);
    check(done_count > 0 && abandoned_count > 0, "core reset sweep: both outcomes must occur");

    // an access in the first core cycles after a reset ends
    for (int offset = 0; offset < 6; offset++) begin
      reply_t reply;
      int pops_before = pops;
      alpha_sequence++;
      fork
        transact(alpha, alpha_sequence, 8'h00, '{read_of(ADDRESS_SPY_EVENT)}, reply,
                 $sformatf("access after reset, offset %0d", offset));
        begin
          @(posedge dut.master.request);
          #1 reset_core_in = 1;
          @(posedge clock_core);
          #1 reset_core_in = 0;
          @(negedge reset_core);
          watch_replay = 1;
        end
      join
      #500;
      watch_replay = 0;
      check(replays == 0, $sformatf("after reset %0d: access replayed after the reset", offset));
      check(pops - pops_before <= 1, $sformatf("after reset %0d: fifo advanced twice", offset));
      if (reply.received && reply.status[0] == STATUS_TIMEOUT) begin
        alpha_sequence++;
        spy_read(alpha, alpha_sequence, 8'h00, reply, $sformatf("next access after reset %0d", offset), 1);
      end
    end
  endtask

  // the core reset ends at steps of 4 ns around the moment the access starts
  task automatic test_access_after_reset();
    int done_count = 0, refused_count = 0;

    for (int step = 0; step < 40; step++) begin
      reply_t reply;
      int pops_before = pops;

      @(posedge clock_core); #1 reset_core_in = 1;
      alpha_sequence++;
      fork
        transact(alpha, alpha_sequence, 8'h00, '{read_of(ADDRESS_SPY_EVENT)}, reply,
                 $sformatf("access as the reset ends, step %0d", step));
        begin
          @(negedge rgmii_rx_ctl);
          #(80 + 4 * step);
          reset_core_in = 0;
        end
      join
      #300;
      if (reply.received && reply.status[0] == STATUS_DONE) begin
        done_count++;
        check(pops == pops_before + 1, $sformatf("reset end step %0d: done without one pop", step));
      end else if (reply.received) begin
        refused_count++;
        check(reply.status[0] == STATUS_TIMEOUT && pops == pops_before,
              $sformatf("reset end step %0d: refused access took effect", step));
      end
    end
    $display("access as the reset ends: %0d done, %0d refused", done_count, refused_count);
    check(done_count > 0 && refused_count > 0, "access as the reset ends: both outcomes must occur");
  endtask

  // the register file must not take a request line that is already high when
  // its reset ends, whatever the bus master does
  task automatic test_far_side_arming();
    reply_t reply;
    int pops_before;

    alpha_sequence++;
    spy_read(alpha, alpha_sequence, 8'h00, reply, "before arming", 1);
    pops_before = pops;
    @(posedge clock_core); #1 reset_core_in = 1;
    #100;
    force dut.registers.request = 1'b1;
    #200;
    @(posedge clock_core); #1 reset_core_in = 0;
    #2000;
    check(pops == pops_before, "arming: a request held through a core reset was taken");
    release dut.registers.request;
    #500;
    alpha_sequence++;
    spy_read(alpha, alpha_sequence, 8'h00, reply, "after arming", 1);
  endtask

  task automatic test_control();
    reply_t reply;
    int requests;

    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(ADDRESS_CONTROL, 32'h1), read_of(ADDRESS_CONTROL)},
             reply, "core reset by control");
    if (reply.received) check(reply.value[1] == 32'h1, "control: read back");
    check(control_reset_core && !control_reset_word, "control: reset outputs");
    #300;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{read_of(16'h0006)}, reply, "core held by control");
    if (reply.received) check(reply.status[0] == STATUS_TIMEOUT, "core held by control: status");
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(ADDRESS_CONTROL, 32'h2)}, reply, "word reset by control");
    check(!control_reset_core && control_reset_word, "control: word reset outputs");
    #300;
    expect_read(alpha, alpha_sequence, 16'h0006, 32'd200, "core released by control");

    requests = calibration_requests;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(ADDRESS_CONTROL, 32'h4), read_of(ADDRESS_CONTROL)},
             reply, "calibration request");
    if (reply.received) check(reply.value[1] == 32'h0, "calibration request: bit reads back");
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(ADDRESS_CONTROL, 32'h4)}, reply, "second request");
    #300;
    check(calibration_requests == requests + 2, $sformatf("calibration requests: %0d", calibration_requests - requests));

    // a reload cancelled before its delay has run out
    check(dut.reload_count == 0, "reload: programn pulled before the write");
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(ADDRESS_CONTROL, 32'h8), read_of(ADDRESS_CONTROL)},
             reply, "reload");
    if (reply.received) check(reply.value[1] == 32'h8, "reload: bit 3 reads back");
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(ADDRESS_CONTROL, 32'h0)}, reply, "reload cancelled");
    #600us;
    check(programn_n === 1'b1, "reload cancelled: programn pulled low");
  endtask

  // RFC 1122, section 4.1.3.4: a datagram with a nonzero checksum that is wrong is dropped
  task automatic test_udp_checksum();
    reply_t reply;
    logic [31:0] original;
    logic [15:0] filler;
    bytes_t frame;
    operation_t operations [$];

    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{read_of(16'h000A)}, reply, "checksum: quiet time first");
    original = reply.received ? reply.value[0] : 32'd80;
    check(original != 32'd99 && original != 32'd98, $sformatf("checksum: quiet time %0d before the test", original));

    alpha_sequence++;
    phy_send(request_frame(alpha, alpha_sequence, 8'h00, '{write_of(16'h000A, 32'd99)}, CHECKSUM_WRONG));
    expect_silence("checksum: write with a wrong udp checksum");
    check(settings.quiet_time == 16'(original),
          $sformatf("checksum: wrong udp checksum, settings port quiet time %0d", settings.quiet_time));
    expect_read(alpha, alpha_sequence, 16'h000A, original, "checksum: quiet time after the wrong checksum");

    // zero means no checksum
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(16'h000A, 32'd99)}, reply, "checksum: zero");
    if (reply.received) check(reply.status[0] == STATUS_DONE && reply.value[0] == 32'd99, "checksum: zero, status");
    expect_read(alpha, alpha_sequence, 16'h000A, 32'd99, "checksum: quiet time after the zero checksum");

    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, '{write_of(16'h000A, 32'd98)}, reply, "checksum: good", CHECKSUM_GOOD);
    if (reply.received) check(reply.status[0] == STATUS_DONE && reply.value[0] == 32'd98, "checksum: good, status");
    expect_read(alpha, alpha_sequence, 16'h000A, 32'd98, "checksum: quiet time after the good checksum");

    // The ignored value of a read is chosen so that the sum comes out zero,
    // which RFC 768 sends as 0xFFFF.
    alpha_sequence++;
    operations = '{write_of(16'h000A, original), read_of(16'h000A)};
    filler = udp_checksum(request_frame(alpha, alpha_sequence, 8'h00, operations));
    operations[1].value = {16'h0000, filler == 16'hFFFF ? 16'h0000 : filler};
    frame = request_frame(alpha, alpha_sequence, 8'h00, operations, CHECKSUM_GOOD);
    check(get(frame, 40, 2) == 16'hFFFF, $sformatf("checksum: field %04h, expected FFFF", get(frame, 40, 2)));
    transact(alpha, alpha_sequence, 8'h00, operations, reply, "checksum: 0xFFFF", CHECKSUM_GOOD);
    if (reply.received) check(reply.status[1] == STATUS_DONE && reply.value[1] == original, "checksum: 0xFFFF, read back");
  endtask
