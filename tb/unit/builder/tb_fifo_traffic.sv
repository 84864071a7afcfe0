`timescale 1ns/1ps

module tb_fifo_traffic;
  import dmx_pkg::*;

  localparam realtime WORD_PERIOD = 8.316;
  localparam realtime CORE_PERIOD = 12.475;
  localparam int      STORE       = 4096;

  logic clock_word = 0;
  logic clock_core = 0;
  always #(WORD_PERIOD / 2) clock_word = !clock_word;
  always #(CORE_PERIOD / 2) clock_core = !clock_core;

  logic        reset_word = 1;
  logic        reset_core = 1;
  logic        word_valid = 0;
  logic [2:0]  word_index = 0;
  logic [31:0] word_data = 0;
  logic        fragment_end = 0;
  logic        fragment_good = 0;
  logic        crc_error = 0;
  logic        code_error = 0;
  logic        full, committed, dropped, dropped_seen;
  descriptor_t head;
  logic        head_valid;
  summary_t [1:0] behind;
  logic [1:0]  behind_valid;
  logic        pop = 0;
  logic        pop_read = 0;
  logic        read_enable = 0;
  logic [8:0]  read_address = 0;
  logic        read_last = 0;
  logic [71:0] read_data;
  logic [7:0]  fill;

  alignment_fifo dut (.*);

  int errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // model of the committed fragments, by commit count
  logic [7:0][31:0] store_words [STORE];
  descriptor_t      store_descriptor [STORE];
  realtime          store_published [STORE];
  int               committed_total = 0;
  int               popped_total = 0;
  int               dropped_total = 0;
  int               full_drops = 0;
  int               awaiting [$];
  realtime          awaiting_time [$];

  function automatic int held();
    return committed_total - (awaiting.size() != 0 ? awaiting[0] : popped_total);
  endfunction

  // word side
  realtime word_edge;
  always @(posedge clock_word) word_edge = $realtime;

  int word_spacing_low = 2;
  int word_spacing_high = 4;

  typedef enum int {GOOD, CRC, CODE, CUT, BAD} kind_t;

  task automatic send(int crossing, int number, kind_t kind);
    logic [7:0][31:0] words;
    int               count;
    bit               expect_commit;
    count = kind == CUT ? $urandom_range(1, 7) : 8;
    words[0] = {12'(crossing), 20'(number)};
    for (int i = 1; i < 8; i++) words[i] = $urandom;

    for (int i = 0; i < count; i++) begin
      @(negedge clock_word);
      if (i == 0) expect_commit = !full && kind inside {GOOD, CRC, CODE};
      word_valid <= 1;
      word_index <= 3'(i);
      word_data  <= words[i];
      @(negedge clock_word);
      word_valid <= 0;
      repeat ($urandom_range(word_spacing_low, word_spacing_high) - 2) @(negedge clock_word);
    end
    @(negedge clock_word);
    fragment_end  <= 1;
    fragment_good <= kind != BAD && kind != CUT;
    crc_error     <= kind == CRC;
    code_error    <= kind == CODE;
    @(negedge clock_word);
    fragment_end  <= 0;
    fragment_good <= 0;
    crc_error     <= 0;
    code_error    <= 0;

    check(committed == expect_commit && dropped == !expect_commit,
          $sformatf("fragment %0d/%0d: committed %b dropped %b, expected commit %b",
                    crossing, number, committed, dropped, expect_commit));
    if (committed) begin
      int index = committed_total % STORE;
      store_words[index]                   = words;
      store_descriptor[index].crc_error    = kind == CRC;
      store_descriptor[index].code_error   = kind == CODE;
      store_descriptor[index].crossing     = 12'(crossing);
      store_descriptor[index].event_number = 20'(number);
      store_descriptor[index].slot         = SLOT_BITS'(committed_total);
      store_published[index]               = word_edge + WORD_PERIOD;
      committed_total++;
    end else begin
      dropped_total++;
      if (kind inside {GOOD, CRC, CODE}) full_drops++;
    end
  endtask

  task automatic send_random(int count);
    for (int i = 0; i < count; i++) begin
      int    roll = $urandom_range(0, 19);
      kind_t kind = roll == 0 ? CUT : roll == 1 ? BAD : roll == 2 ? CRC : roll == 3 ? CODE : GOOD;
      send($urandom_range(0, ORBIT - 1), $urandom, kind);
      repeat ($urandom_range(0, 6)) @(negedge clock_word);
    end
  endtask

  // core side: head check, pops and in-order reads
  // The committed count is published one word cycle after the committed
  // pulse, and head_valid must follow the second core edge after that.
  realtime core_edges [3];
  always @(posedge clock_core) core_edges = '{core_edges[1], core_edges[2], $realtime};

  bit      running = 0;
  bit      paused = 0;
  bit      automatic_pops = 0;
  int      pop_chance = 50;
  int      issue_chance = 50;
  int      read_delay_high = 20;
  int      await_limit = 8;
  int      pop_requests = 0;
  bit      request_read = 0;
  bit      seen_before = 0;
  bit      popped_before = 0;
  bit      consecutive_pops = 0;
  int      since_pop = 0;
  longint  core_cycle = 0;
  int      reading = -1;
  int      read_entry = 0;
  longint  expected_cycle [$];
  logic [71:0] expected_data [$];

  always @(negedge clock_core) begin
    core_cycle++;
    pop          <= 0;
    pop_read     <= 0;
    read_enable  <= 0;
    read_last    <= 0;

    if (running) begin
      int index;
      bit queued;
      index  = popped_total % STORE;
      queued = committed_total > popped_total;

      // head against the model
      if (head_valid) begin
        check(queued, $sformatf("head_valid with no descriptor queued (slot %0d)", head.slot));
        if (queued)
          check(head == store_descriptor[index],
                $sformatf("head %h, expected %h (commit %0d)", head, store_descriptor[index], popped_total));
      end else if (queued && core_edges[0] > store_published[index]) begin
        check(0, $sformatf("no head three core cycles after slot %0d was published",
                           store_descriptor[index].slot));
      end

      // the two descriptors behind the head, loaded within four cycles of the last pop
      for (int j = 0; j < 2; j++) begin
        int behind_index;
        behind_index = (popped_total + j + 1) % STORE;
        if (behind_valid[j]) begin
          check(head_valid, $sformatf("descriptor %0d behind the head valid with no head", j + 1));
          check(committed_total > popped_total + j + 1,
                $sformatf("descriptor %0d behind the head valid with %0d queued", j + 1,
                          committed_total - popped_total));
          if (committed_total > popped_total + j + 1)
            check(behind[j] == store_descriptor[behind_index][$bits(descriptor_t)-1:SLOT_BITS],
                  $sformatf("descriptor %0d behind the head %h, expected %h", j + 1, behind[j],
                            store_descriptor[behind_index]));
        end else if (committed_total > popped_total + j + 1 && since_pop >= 4
                     && core_edges[0] > store_published[behind_index]) begin
          check(0, $sformatf("descriptor %0d behind the head missing %0d cycles after the last pop",
                             j + 1, since_pop));
        end
      end

      // read data, two cycles after the address
      while (expected_cycle.size() != 0 && expected_cycle[0] == core_cycle) begin
        check(read_data == expected_data[0],
              $sformatf("read data %h, expected %h", read_data, expected_data[0]));
        void'(expected_cycle.pop_front());
        void'(expected_data.pop_front());
      end

      // reads of issued slots, four entries in pop order
      if (reading < 0 && !paused && awaiting.size() != 0 && $realtime >= awaiting_time[0]) begin
        reading    = awaiting[0];
        read_entry = 0;
      end
      if (reading >= 0) begin
        logic [7:0][31:0] words;
        words = store_words[reading % STORE];
        read_enable  <= 1;
        read_address <= {SLOT_BITS'(reading), 2'(read_entry)};
        read_last    <= read_entry == 3;
        expected_cycle.push_back(core_cycle + FIFO_READ_LATENCY);
        expected_data.push_back(make_entry(words[2 * read_entry], words[2 * read_entry + 1]));
        read_entry++;
        if (read_entry == 4) begin
          reading = -1;
          void'(awaiting.pop_front());
          void'(awaiting_time.pop_front());
        end
      end

      // Pops come at most every second cycle unless consecutive pops are on.
      since_pop = since_pop + 1;
      if (head_valid && queued && (consecutive_pops || (seen_before && !popped_before))) begin
        bit take, issue;
        if (pop_requests > 0) begin
          take  = 1;
          issue = request_read;
          pop_requests--;
        end else begin
          take  = automatic_pops && !paused && $urandom_range(1, 100) <= pop_chance
                  && awaiting.size() < await_limit;
          issue = $urandom_range(1, 100) <= issue_chance;
        end
        if (take) begin
          pop      <= 1;
          pop_read <= issue;
          if (issue) begin
            awaiting.push_back(popped_total);
            awaiting_time.push_back($realtime + CORE_PERIOD * $urandom_range(0, read_delay_high));
          end
          popped_total++;
          since_pop = 0;
        end
        popped_before = take;
      end else begin
        popped_before = 0;
      end
      seen_before = head_valid;
    end
  end

  // fill and full once everything has settled
  task automatic settle_and_check(string what);
    paused = 1;
    wait (reading < 0);
    repeat (10) @(negedge clock_core);
    check(int'(fill) == held(), $sformatf("%s: fill %0d, expected %0d", what, fill, held()));
    @(negedge clock_word);
    check(full == (held() == FIFO_SLOTS), $sformatf("%s: full %b with %0d slots held", what, full, held()));
    paused = 0;
  endtask

  task automatic wait_committed();
    @(posedge clock_word);
    while (!committed) @(posedge clock_word);
  endtask

  task automatic pop_now(bit for_reading);
    request_read = for_reading;
    pop_requests = 1;
    wait (pop_requests == 0);
    @(negedge clock_core);
  endtask

  task automatic wait_head();
    for (int i = 0; i < 20 && !head_valid; i++) @(negedge clock_core);
    check(head_valid, "no head");
  endtask

  initial begin
    repeat (4) @(negedge clock_core);
    reset_word <= 0;
    reset_core <= 0;
    repeat (8) @(negedge clock_core);
    running = 1;

    // empty, one descriptor, popped at the earliest cycle, empty again
    send(10, 1, GOOD);
    wait_head();
    pop_now(0);
    repeat (2) @(negedge clock_core);
    check(!head_valid, "head_valid after the last pop");

    // three queued, each popped at the earliest cycle
    for (int i = 0; i < 3; i++) send(20 + i, 2 + i, i == 1 ? CRC : GOOD);
    wait_head();
    repeat (3) pop_now(1);
    wait (awaiting.size() == 0 && reading < 0);
    settle_and_check("three popped");

    // a commit landing at ten word-cycle offsets around a pop
    for (int offset = 0; offset < 10; offset++) begin
      send(30, 100 + offset, GOOD);
      wait_head();
      fork
        send(31, 200 + offset, GOOD);
        begin
          wait_committed();
          repeat (offset) @(negedge clock_word);
          pop_now(offset % 2);
        end
      join
      wait_head();
      pop_now(0);
      wait (awaiting.size() == 0 && reading < 0);
    end
    settle_and_check("offsets");

    // An issued slot at the head of a run of discards keeps every slot behind
    // it held, so the FIFO fills and the unread data is never overwritten.
    read_delay_high = 100_000;
    send(40, 300, GOOD);
    wait_head();
    pop_now(1);
    for (int i = 1; i < FIFO_SLOTS; i++) begin
      send(41, 300 + i, i % 3 == 0 ? CODE : GOOD);
      wait_head();
      pop_now(0);
    end
    settle_and_check("discards behind an unread slot");
    check(full, "discards behind an unread slot: not full");
    send(42, 500, GOOD);
    check(full_drops == 1, "discards behind an unread slot: fragment not dropped");
    awaiting_time[0] = $realtime;
    wait (awaiting.size() == 0 && reading < 0);
    settle_and_check("after the read");
    check(!full && held() == 0, "after the read: slots still held");
    read_delay_high = 20;

    // three queued and popped in three consecutive cycles, the last one for reading
    consecutive_pops = 1;
    for (int i = 0; i < 4; i++) send(50 + i, 600 + i, GOOD);
    repeat (6) @(negedge clock_core);
    check(head_valid && behind_valid == 2'b11, "four queued: head and both descriptors behind it");
    pop_requests = 3;
    request_read = 1;
    wait (pop_requests == 0);
    repeat (6) @(negedge clock_core);
    check(head_valid && head.crossing == 53, "after three consecutive pops: fourth descriptor at the head");
    pop_now(0);
    wait (awaiting.size() == 0 && reading < 0);
    settle_and_check("consecutive pops");
    consecutive_pops = 0;

    // random traffic, consumer faster than the links
    automatic_pops = 1;
    send_random(300);
    settle_and_check("balanced traffic");

    // the same with pops allowed in consecutive cycles
    consecutive_pops = 1;
    pop_chance = 80;
    send_random(300);
    settle_and_check("balanced traffic, consecutive pops");
    consecutive_pops = 0;
    pop_chance = 50;

    // the FIFO fills while reads lag, then drains
    pop_chance = 3;
    read_delay_high = 400;
    word_spacing_high = 2;
    send_random(400);
    check(full_drops > 20, $sformatf("flood: only %0d fragments dropped on a full FIFO", full_drops));
    pop_chance = 60;
    word_spacing_high = 10;
    send_random(200);
    read_delay_high = 20;
    settle_and_check("flood and drain");
    wait (committed_total == popped_total && awaiting.size() == 0);
    settle_and_check("drained");
    check(held() == 0 && fill == 0, "drained: slots still held");

    $display("%0d committed, %0d dropped (%0d on a full FIFO), %0d popped",
             committed_total, dropped_total, full_drops, popped_total);
    if (errors == 0) $display("PASS tb_fifo_traffic");
    else $fatal(1, "tb_fifo_traffic: %0d failures", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_fifo_traffic: time-out");
  end

endmodule
