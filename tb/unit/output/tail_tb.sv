`timescale 1ps/1ps

// Two output ports on one tail bus. The port's issue comes a core cycle after
// the decision (cycle A + 1), the crossbar's issue, which starts the tail bus,
// in cycle A + DELAY (0 to 6). Header bytes taken by each transmitter are
// compared with the issued header.
module tail_tb;

  import dmx_pkg::*;

  localparam int LINKS = 20;
  localparam int EVENT_ENTRIES = ENTRIES * LINKS;
  localparam time EDGE_HALF = 2079ps;
  localparam logic [MAX_LINKS-1:0] LINK_MASK = MAX_LINKS'((64'd1 << LINKS) - 1);

  logic clock_edge = 1'b0, clock_word = 1'b0, clock_core = 1'b0;
  time  core_offset;

  initial begin
    if (!$value$plusargs("offset=%d", core_offset)) core_offset = 0;
    core_offset = core_offset * 1000ps;
    forever #(EDGE_HALF) clock_edge = !clock_edge;
  end

  always @(posedge clock_edge) clock_word <= !clock_word;

  initial begin
    #(core_offset);
    forever #(3 * EDGE_HALF) clock_core = !clock_core;
  end

  logic reset_core = 1'b1, reset_word = 1'b1;

  logic [1:0]          port_issue = '0;
  event_header_t       port_header;
  logic                bus_issue = 1'b0;
  event_t              bus_issued;
  logic [1:0]          write_enable = '0;
  logic [1:0][6:0]     write_offset;
  logic [1:0]          ready, pad, corrected, uncorrectable;
  logic [1:0][3:0]     fill;

  logic [1:0]                tail_step;
  logic [PROCESSOR_BITS-1:0] tail_processor;
  logic [31:0]               tail_data;

  header_tail #(.LINKS(LINKS)) tail (
    .clock_core (clock_core), .reset_core (reset_core), .issue (bus_issue), .issued (bus_issued),
    .step (tail_step), .processor (tail_processor), .word (tail_data)
  );

  for (genvar p = 0; p < 2; p++) begin : port
    output_port #(.LINKS(LINKS), .PROCESSOR(p)) output_port (
      .clock_core (clock_core), .reset_core (reset_core),
      .issue (port_issue[p]), .header (port_header),
      .tail_step (tail_step), .tail_processor (tail_processor), .tail_data (tail_data),
      .write_enable (write_enable[p]), .write_offset (write_offset[p]), .write_data (72'd0),
      .lane_busy (1'b0), .write_busy (),
      .ready (ready[p]), .fill (fill[p]),
      .clock_edge (clock_edge), .clock_word (clock_word), .reset_word (reset_word),
      .pad (pad[p]), .corrected (corrected[p]), .uncorrectable (uncorrectable[p])
    );
  end

  int core_resets = 0;
  always @(posedge clock_core) if (reset_core) core_resets++;

  int cycle = 0;
  always @(posedge clock_core) cycle++;

  // expected headers and the header bytes taken
  event_header_t expected [2][$];
  bit            excused [2][$];
  logic [7:0]    taken [2][$];
  int            compared = 0, mismatched = 0, skipped = 0;

  function automatic logic [7:0] header_byte(event_header_t h, int i);
    logic [159:0] words;
    words = {h.crossing, h.event_number, h.event_reset_count, h.resync_count, 8'(LINKS), 8'd0,
             32'(h.empty_mask & LINK_MASK), 32'(h.mismatch_mask & LINK_MASK), 32'(h.error_mask & LINK_MASK)};
    return words[159 - 8 * i -: 8];
  endfunction

  for (genvar p = 0; p < 2; p++) begin : monitor
    always @(posedge clock_word) begin
      if (!port[p].output_port.reset_local && port[p].output_port.transmitter.take &&
          (port[p].output_port.transmitter.start || port[p].output_port.transmitter.mode == 2'd1)) begin
        taken[p].push_back(port[p].output_port.transmitter.header_next);
        if (taken[p].size() == 20) begin
          if (expected[p].size() == 0) begin
            $display("port %0d: header with nothing expected at %0t", p, $time);
            mismatched++;
          end else begin
            event_header_t h;
            bit ex, bad;
            h  = expected[p].pop_front();
            ex = excused[p].pop_front();
            bad = 0;
            for (int i = 0; i < 20; i++) if (taken[p][i] !== header_byte(h, i)) bad = 1;
            if (ex) skipped++;
            else begin
              compared++;
              if (bad) begin
                mismatched++;
                $display("port %0d: header bytes wrong at %0t (event %0d)", p, $time, h.event_number);
                for (int i = 0; i < 20; i++)
                  if (taken[p][i] !== header_byte(h, i))
                    $display("  byte %0d: %h, expected %h", i, taken[p][i], header_byte(h, i));
              end
            end
          end
          taken[p].delete();
        end
      end
      if (port[p].output_port.reset_local) taken[p].delete();
    end
  end

  // crossbar writes of an event to port p, from the bus issue in cycle t

  task automatic write_event(int p);
    int resets_before;
    resets_before = core_resets;
    repeat (8) @(posedge clock_core);
    for (int o = 0; o < EVENT_ENTRIES; o++) begin
      #1ps;
      if (core_resets != resets_before) break;
      write_enable[p] = 1'b1;
      write_offset[p] = 7'(o);
      @(posedge clock_core);
    end
    #1ps;
    write_enable[p] = 1'b0;
  endtask

  int unsigned next_event = 1;

  // decision in cycle A (the call returns just after edge A), port issue in A + 1,
  // bus issue in A + delay
  task automatic decide(int p, int delay, bit excuse);
    event_header_t h;
    event_t        e;
    h = '0;
    h.crossing          = CROSSING_BITS'($urandom_range(0, ORBIT - 1));
    h.event_number      = EVENT_BITS'(next_event * 16 + p);
    h.event_reset_count = 8'($urandom);
    h.resync_count      = 8'($urandom);
    h.empty_mask        = MAX_LINKS'($urandom);
    h.mismatch_mask     = MAX_LINKS'($urandom);
    h.error_mask        = MAX_LINKS'($urandom);
    next_event++;
    e = '0;
    e.processor = PROCESSOR_BITS'(p);
    e.header    = h;
    fork
      begin
        int resets_at_decision;
        resets_at_decision = core_resets;
        @(posedge clock_core);
        #1ps;
        if (core_resets == resets_at_decision) begin
          port_header = h;
          port_issue[p] = 1'b1;
          expected[p].push_back(h);
          excused[p].push_back(excuse);
        end else $display("  port issue dropped by the core reset");
        @(posedge clock_core);
        #1ps;
        port_issue[p] = 1'b0;
      end
      begin
        int resets_before_bus;
        resets_before_bus = core_resets;
        if (delay > 0) repeat (delay) @(posedge clock_core);
        #1ps;
        if (core_resets != resets_before_bus || reset_core) begin
          $display("  bus issue dropped by the core reset");
        end else begin
          bus_issued = e;
          bus_issue  = 1'b1;
          @(posedge clock_core);
          #1ps;
          bus_issue = 1'b0;
          write_event(p);
        end
      end
    join_none
  endtask

  task automatic wait_ready(int p);
    while (!ready[p]) @(posedge clock_core);
  endtask

  initial begin
    int delay, gap;
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "delays";
    port_header = '0;
    bus_issued = '0;
    repeat (10) @(posedge clock_core);
    reset_word = 1'b0;
    repeat (3) @(posedge clock_core);
    reset_core = 1'b0;
    repeat (40) @(posedge clock_core);

    if (scenario == "delays") begin
      // every delay, each port alone and the two ports four cycles apart
      for (int round = 0; round < 60; round++) begin
        delay = round % 7;
        wait_ready(0);
        wait_ready(1);
        #1ps;
        decide(0, delay, 1'b0);
        if (round % 2 == 1 && delay <= 3) begin
          // second port decided in the next cycle, its bus issue four cycles after the first
          @(posedge clock_core);
          decide(1, delay + 3, 1'b0);
        end
        repeat (150 + $urandom_range(0, 40)) @(posedge clock_core);
      end
    end else if (scenario == "word_reset") begin
      // a word reset of L word cycles starting at core cycle A + start
      for (int start = -2; start <= 9; start++) begin
        for (int length = 2; length <= 12; length += 5) begin
          for (delay = 0; delay <= 6; delay += 3) begin
            wait_ready(0);
            #1ps;
            $display("case word reset: start A + (%0d), %0d word cycles, bus issue A+%0d, at %0t", start, length, delay, $time);
            decide(0, delay, 1'b1);
            fork
              begin
                if (start > 0) repeat (start) @(posedge clock_core);
                #100ps;
                reset_word = 1'b1;
                repeat (length) @(posedge clock_word);
                #100ps;
                reset_word = 1'b0;
              end
            join_none
            repeat (200) @(posedge clock_core);
            // the event cut by the reset is never sent
            if (expected[0].size() != 0) begin
              void'(expected[0].pop_front());
              void'(excused[0].pop_front());
            end
            // one clean event after it
            wait_ready(0);
            #1ps;
            decide(0, delay, 1'b0);
            repeat (200) @(posedge clock_core);
          end
        end
      end
    end else if (scenario == "core_reset") begin
      for (int start = -1; start <= 9; start++) begin
        for (delay = 0; delay <= 6; delay += 2) begin
          wait_ready(0);
          #1ps;
          $display("case core reset: start A + (%0d), bus issue A+%0d, at %0t", start, delay, $time);
          decide(0, delay, 1'b1);
          if (start > 0) repeat (start) @(posedge clock_core);
          #1ps;
          reset_core = 1'b1;
          @(posedge clock_core);
          #1ps;
          reset_core = 1'b0;
          repeat (300) @(posedge clock_core);
          while (expected[0].size() != 0) begin
            void'(expected[0].pop_front());
            void'(excused[0].pop_front());
          end
          wait_ready(0);
          #1ps;
          decide(0, delay, 1'b0);
          repeat (200) @(posedge clock_core);
        end
      end
    end

    for (int i = 0; i < 20000 && (expected[0].size() != 0 || expected[1].size() != 0); i++) @(posedge clock_core);
    repeat (400) @(posedge clock_core);
    $display("headers compared %0d, wrong %0d, excused %0d, left %0d %0d", compared, mismatched, skipped,
             expected[0].size(), expected[1].size());
    if (compared > 0 && mismatched == 0 && expected[0].size() == 0 && expected[1].size() == 0)
      $display("PASS: %s", scenario);
    else
      $display("FAIL: %s", scenario);
    $finish;
  end

endmodule
