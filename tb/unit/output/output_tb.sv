`timescale 1ps/1ps

module output_tb #(
  // A core reset up to CRC_BAND core cycles after an event's last write may
  // leave that event with either crc, so the reset cases keep well clear of it.
  parameter int CRC_BAND = 5
);

  import dmx_pkg::*;
  import line_code_pkg::*;

  localparam int LINKS = 20;
  localparam int EVENT_ENTRIES = ENTRIES * LINKS;
  localparam int FRAME_BYTES = 4 * HEADER_WORDS + 4 * DATA_WORDS * LINKS;
  localparam time EDGE_HALF = 2079ps;
  // rows 1 core + 3 word, 2.5 word and 3 word of the latency table
  localparam time LATENCY_LIMIT = 83200ps;
  localparam time CORE_PERIOD = 6 * EDGE_HALF;
  // issue to the write of the last entry, with one crossbar output stage
  localparam int LAST_WRITE = ENTRIES * LINKS + 8;

  // clocks: edge 240.48 MHz, word and core divided from it
  logic clock_edge = 1'b0, clock_word = 1'b0, clock_core = 1'b0;
  int   core_divide = 0;
  time  core_offset;

  initial begin
    core_offset = 1000ps * ($urandom_range(0, 11));
    forever #(EDGE_HALF) clock_edge = !clock_edge;
  end

  always @(posedge clock_edge) clock_word <= !clock_word;

  initial begin
    #(core_offset);
    forever #(3 * EDGE_HALF) clock_core = !clock_core;
  end

  logic reset_core = 1'b1, reset_word = 1'b1;

  // dut
  logic                              issue = 1'b0;
  event_t                            issued;
  logic [LINKS-1:0]                  fifo_read_enable, fifo_read_last;
  logic [LINKS-1:0][SLOT_BITS+1:0]   fifo_read_address;
  logic [LINKS-1:0][71:0]            fifo_read_data;
  logic [PROCESSORS-1:0]             write_enable;
  logic [PROCESSORS-1:0][6:0]        write_offset;
  logic [PROCESSORS-1:0][71:0]       write_data;
  logic [PROCESSORS-1:0]             ready, pad, corrected, uncorrectable;
  logic [PROCESSORS-1:0][3:0]        fill;

  crossbar #(.LINKS(LINKS)) crossbar (
    .clock_core          (clock_core),
    .reset_core          (reset_core),
    .issue               (issue),
    .issued              (issued),
    .fifo_read_enable    (fifo_read_enable),
    .fifo_read_address   (fifo_read_address),
    .fifo_read_last      (fifo_read_last),
    .fifo_read_data      (fifo_read_data),
    .buffer_write_enable (write_enable),
    .buffer_write_offset (write_offset),
    .buffer_write_data   (write_data)
  );

  logic [1:0]                tail_step;
  logic [PROCESSOR_BITS-1:0] tail_processor;
  logic [31:0]               tail_data;

  // TAIL_LATE plants a bus whose words come sixteen core cycles late, which
  // the ports' check of the tail's write time must refuse
  logic   tail_issue;
  event_t tail_issued;

`ifdef TAIL_LATE
  logic [15:0] late_issue = '0;
  event_t      late_issued [16];

  always @(posedge clock_core) begin
    late_issue <= {late_issue[14:0], issue};
    late_issued[0] <= issued;
    for (int i = 1; i < 16; i++) late_issued[i] <= late_issued[i-1];
  end

  assign tail_issue  = late_issue[15];
  assign tail_issued = late_issued[15];
`else
  assign tail_issue  = issue;
  assign tail_issued = issued;
`endif

  header_tail #(.LINKS(LINKS)) tail (
    .clock_core (clock_core),
    .reset_core (reset_core),
    .issue      (tail_issue),
    .issued     (tail_issued),
    .step       (tail_step),
    .processor  (tail_processor),
    .word       (tail_data)
  );

  logic [PROCESSORS-1:0] write_busy;

  for (genvar p = 0; p < PROCESSORS; p++) begin : port
    localparam int PARTNER = (p + PROCESSORS / 2) % PROCESSORS;

    output_port #(.LINKS(LINKS), .PROCESSOR(p)) output_port (
      .clock_core    (clock_core),
      .reset_core    (reset_core),
      .issue         (issue && issued.processor == PROCESSOR_BITS'(p)),
      .header        (issued.header),
      .tail_step      (tail_step),
      .tail_processor (tail_processor),
      .tail_data      (tail_data),
      .write_enable  (write_enable[p]),
      .write_offset  (write_offset[p]),
      .write_data    (write_data[p]),
`ifdef LANE_UNGUARDED
      .lane_busy     (1'b0),
`else
      .lane_busy     ((issue && issued.processor == PROCESSOR_BITS'(PARTNER)) || write_busy[PARTNER]),
`endif
      .write_busy    (write_busy[p]),
      .ready         (ready[p]),
      .fill          (fill[p]),
      .clock_edge    (clock_edge),
      .clock_word    (clock_word),
      .reset_word    (reset_word),
      .pad           (pad[p]),
      .corrected     (corrected[p]),
      .uncorrectable (uncorrectable[p])
    );
  end

  // link fifo model: the word of link k, slot s, index w belongs to the event that holds the slot
  int unsigned slot_owner [LINKS][FIFO_SLOTS];

  function automatic logic [31:0] fragment_word(int k, int s, int w, int unsigned owner);
    return {8'(k), 8'(s), 8'(w), 8'(owner)} ^ (owner * 32'h9E37_79B9);
  endfunction

  logic [LINKS-1:0][71:0] read_stage;

  always @(posedge clock_core) begin
    for (int k = 0; k < LINKS; k++) begin
      int s, j;
      s = int'(fifo_read_address[k][SLOT_BITS+1:2]);
      j = int'(fifo_read_address[k][1:0]);
      if (fifo_read_enable[k])
        read_stage[k] <= make_entry(fragment_word(k, s, 2 * j, slot_owner[k][s]),
                                    fragment_word(k, s, 2 * j + 1, slot_owner[k][s]));
      else
        read_stage[k] <= 'x;
      if (fifo_read_last[k] != (fifo_read_enable[k] && j == 3)) begin
        $error("link %0d: read_last wrong", k);
        errors++;
      end
    end
    fifo_read_data <= read_stage;
  end

  // expected events per processor
  typedef struct {
    event_t        record;
    time           issued_at;
    bit            poisoned;
    bit            damaged;
    int            intact_words;
    logic [31:0]   flips [int];
  } expected_t;

  expected_t expected [PROCESSORS][$];
  int        errors = 0;
  int        events_issued = 0, events_checked = 0;
  int        corrected_count = 0, uncorrectable_count = 0;
  time       latency_min = 1s, latency_max = 0;
  int        latency_events = 0;
  bit        link_idle [PROCESSORS];

  // 8b/10b reference
  function automatic logic [10:0] encode(logic [7:0] value, logic k, logic positive);
    logic [7:0] six;
    logic [8:0] four;
    logic [5:0] code6;
    logic [3:0] code4;
    logic       middle;
    six    = code_6b(value[4:0], k && value[4:0] == 5'd28);
    four   = code_4b(value[7:5], value[4:0], k);
    code6  = (positive && six[7]) ? ~six[5:0] : six[5:0];
    middle = positive ^ six[6];
    code4  = middle ? four[3:0] : four[7:4];
    return {middle ^ four[8], code4, code6};
  endfunction

  // decoded symbol: bit 9 set for a K character, bit 8 for a code error
  logic [9:0] decode_table [2][1024];

  initial begin
    for (int rd = 0; rd < 2; rd++)
      for (int c = 0; c < 1024; c++) decode_table[rd][c] = 10'h100;
    for (int rd = 0; rd < 2; rd++) begin
      for (int b = 0; b < 256; b++) begin
        logic [10:0] code;
        code = encode(8'(b), 1'b0, rd[0]);
        decode_table[rd][code[9:0]] = {2'b00, 8'(b)};
      end
      decode_table[rd][encode(K28_5, 1'b1, rd[0])] = {2'b10, K28_5};
      decode_table[rd][encode(K27_7, 1'b1, rd[0])] = {2'b10, K27_7};
    end
  end

  // receiver per processor link, fed from the pad
  typedef enum {HUNT, IDLE, FRAME} receive_t;

  receive_t receive_state [PROCESSORS];
  int       received_bytes [PROCESSORS];

  task automatic receive(int p);
    logic [19:0] bits;
    int          count, aligned_at, position;
    logic        positive;
    receive_t    state;
    int          commas;
    logic [7:0]  frame [$];
    time         first_bit_time, bit_time;
    time         bit_times [20];

    state = HUNT;
    count = 0;
    bits = '0;
    positive = 1'b0;
    commas = 0;
    position = 0;
    forever begin
      // one bit on each edge clock edge, sampled in the middle of the bit
      @(clock_edge);
      #(EDGE_HALF / 2);
      bit_time = $time - EDGE_HALF / 2;
      bits = {pad[p], bits[19:1]};
      receive_state[p] = state;
      for (int i = 0; i < 19; i++) bit_times[i] = bit_times[i+1];
      bit_times[19] = bit_time;
      count++;
      if (reset_word) begin
        state = HUNT;
        continue;
      end

      if (state == HUNT) begin
        if (bits[19:10] == 10'b0101111100 || bits[19:10] == 10'b1010000011) begin
          state = IDLE;
          positive = bits[19:10] == 10'b0101111100;
          position = 0;
          commas = 1;
        end
        continue;
      end

      position++;
      if (position < 10) continue;
      position = 0;

      begin
        logic [9:0] symbol, decoded;
        logic       k;
        logic [10:0] check;
        symbol = bits[19:10];
        first_bit_time = bit_times[10];
        decoded = decode_table[positive][symbol];
        if (decoded[8]) begin
          $error("processor %0d: code error %b with disparity %0d at %0t", p, symbol, positive, $time);
          errors++;
          state = HUNT;
          continue;
        end
        k = decoded[9];
        check = encode(decoded[7:0], k, positive);
        positive = check[10];

        if (state == IDLE) begin
          if (k && decoded[7:0] == K28_5) begin
            commas++;
          end else if (k && decoded[7:0] == K27_7) begin
            if (commas < MIN_IDLE_SYMBOLS) begin
              $error("processor %0d: %0d commas before an event", p, commas);
              errors++;
            end
            if (expected[p].size() == 0) begin
              $error("processor %0d: event start with no event issued", p);
              errors++;
            end else if (link_idle[p]) begin
              time latency;
              latency = first_bit_time - expected[p][0].issued_at;
              if (latency < latency_min) latency_min = latency;
              if (latency > latency_max) latency_max = latency;
              latency_events++;
            end
            frame.delete();
            received_bytes[p] = 0;
            state = FRAME;
          end else begin
            $error("processor %0d: data symbol %h outside an event", p, decoded[7:0]);
            errors++;
          end
        end else begin
          if (k) begin
            $error("processor %0d: K character inside an event", p);
            errors++;
            state = IDLE;
            commas = 0;
          end else begin
            frame.push_back(decoded[7:0]);
            received_bytes[p] = frame.size();
            if (frame.size() == FRAME_BYTES + 4) begin
              check_frame(p, frame);
              state = IDLE;
              commas = 0;
            end
          end
        end
      end
    end
  endtask

  function automatic logic [31:0] expected_word(expected_t entry, int index);
    event_header_t h;
    int k, w;
    h = entry.record.header;
    case (index)
      0: return {h.crossing, h.event_number};
      1: return {h.event_reset_count, h.resync_count, 8'(LINKS), 8'd0};
      2: return 32'(h.empty_mask & LINKS'('1));
      3: return 32'(h.mismatch_mask & LINKS'('1));
      4: return 32'(h.error_mask & LINKS'('1));
      default: begin
        k = (index - HEADER_WORDS) / DATA_WORDS;
        w = (index - HEADER_WORDS) % DATA_WORDS + 1;
        if (h.empty_mask[k]) return '0;
        return fragment_word(k, int'(entry.record.slot[k]), w, h.event_number);
      end
    endcase
  endfunction

  task automatic check_frame(int p, ref logic [7:0] frame [$]);
    expected_t  entry;
    logic [31:0] crc, sent;
    int          wrong;
    if (expected[p].size() == 0) return;
    entry = expected[p].pop_front();
    link_idle[p] = 1'b0;
    wrong = 0;
    crc = '1;
    for (int i = 0; i < FRAME_BYTES; i++) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    sent = {frame[FRAME_BYTES + 3], frame[FRAME_BYTES + 2], frame[FRAME_BYTES + 1], frame[FRAME_BYTES]};
    for (int i = 0; i < FRAME_BYTES / 4 && i < entry.intact_words; i++) begin
      logic [31:0] got, want;
      got = {frame[4*i], frame[4*i+1], frame[4*i+2], frame[4*i+3]};
      want = expected_word(entry, i);
      if (entry.poisoned && entry.flips.exists(i)) want ^= entry.flips[i];
      if (got !== want && wrong < 4) begin
        $error("processor %0d event %0d word %0d: %h, expected %h", p, entry.record.header.event_number,
               i, got, want);
        wrong++;
      end
    end
    if ((entry.poisoned || entry.damaged) ? (sent !== ~crc) : (sent !== crc)) begin
      $error("processor %0d event %0d: crc %h, computed %h, poisoned %0d, damaged %0d", p,
             entry.record.header.event_number, sent, crc, entry.poisoned, entry.damaged);
      wrong++;
    end
    errors += wrong;
    events_checked++;
  endtask

  for (genvar p = 0; p < PROCESSORS; p++) begin : receiver
    initial receive(p);
  end

  always @(posedge clock_word) begin
    corrected_count     += $countones(corrected);
    uncorrectable_count += $countones(uncorrectable);
  end

  // port rules seen from the builder
  int busy_since [PROCESSORS];
  int full_seen = 0;
  int cycle = 0;

  always @(posedge clock_core) begin
    cycle++;
    if (int'(fill[3]) == buffer_capacity(LINKS)) full_seen++;
    if (issue) busy_since[issued.processor] = cycle + 1;
    for (int p = 0; p < PROCESSORS; p++) begin
      if (int'(fill[p]) > buffer_capacity(LINKS)) begin
        $error("processor %0d: fill %0d", p, fill[p]);
        errors++;
      end
      if (ready[p] && busy_since[p] > 0 && cycle >= busy_since[p] && cycle - busy_since[p] < ENTRIES * (LINKS + 1) - 1) begin
        $error("processor %0d: ready %0d cycles after issue", p, cycle - busy_since[p]);
        errors++;
      end
      if (ready[p] && int'(fill[p]) >= buffer_capacity(LINKS)) begin
        $error("processor %0d: ready with a full buffer", p);
        errors++;
      end
    end
  end

  // last entry written to each port
  int written_offset [PROCESSORS];
  int last_write_cycle [PROCESSORS];

  always @(posedge clock_core) begin
    for (int p = 0; p < PROCESSORS; p++) begin
      if (issue && int'(issued.processor) == p) written_offset[p] = -1;
      if (write_enable[p]) begin
        written_offset[p] = int'(write_offset[p]);
        if (written_offset[p] == EVENT_ENTRIES - 1) last_write_cycle[p] = cycle;
      end
    end
  end

  // builder model
  int unsigned next_event = 0;
  int          last_issue = -100;

  task automatic issue_event(int p, bit all_idle_check);
    event_t e;
    // drive just after the edge, so that every process samples it one edge later
    @(posedge clock_core);
    #1ps;
    while (!(ready[p] && cycle - last_issue >= ENTRIES)) begin
      @(posedge clock_core);
      #1ps;
    end
    e.processor = PROCESSOR_BITS'(p);
    e.header.crossing          = CROSSING_BITS'($urandom_range(0, ORBIT - 1));
    e.header.event_number      = EVENT_BITS'(next_event);
    e.header.event_reset_count = 8'($urandom);
    e.header.resync_count      = 8'($urandom);
    e.header.empty_mask        = MAX_LINKS'($urandom) & MAX_LINKS'($urandom);
    e.header.mismatch_mask     = MAX_LINKS'($urandom);
    e.header.error_mask        = MAX_LINKS'($urandom);
    for (int k = 0; k < MAX_LINKS; k++) begin
      e.slot[k] = SLOT_BITS'((next_event * 3 + k) % FIFO_SLOTS);
      if (k < LINKS) slot_owner[k][e.slot[k]] = next_event;
    end
    issued <= e;
    issue  <= 1'b1;
    begin
      expected_t entry;
      entry.record = e;
      entry.issued_at = $time;
      entry.poisoned = 1'b0;
      entry.damaged = 1'b0;
      entry.intact_words = FRAME_BYTES / 4;
      expected[p].push_back(entry);
    end
    if (expected[p].size() == 1 && all_idle_check) link_idle[p] = 1'b1;
    last_issue = cycle;
    next_event++;
    events_issued++;
    @(posedge clock_core);
    #1ps;
    issue <= 1'b0;
  endtask

  task automatic flip_buffer_bit(int p, int event_index, int offset, int bit_index);
    logic [BUFFER_BITS-1:0] address;
    address = BUFFER_BITS'(event_index * EVENT_ENTRIES + offset);
    case (p)
      5: port[5].output_port.buffer.memory[address][bit_index] = !port[5].output_port.buffer.memory[address][bit_index];
      6: port[6].output_port.buffer.memory[address][bit_index] = !port[6].output_port.buffer.memory[address][bit_index];
      default: $fatal(1, "no planted flip on processor %0d", p);
    endcase
    // an uncorrectable entry leaves with its flipped bits
    begin
      int link, entry, word;
      link  = offset / ENTRIES;
      entry = offset % ENTRIES;
      word  = bit_index < 32 ? 2 * entry + 1 : 2 * entry;
      if ((bit_index < 32 || (bit_index >= 36 && bit_index < 68)) && word > 0) begin
        int          index, last;
        logic [31:0] mask;
        index = HEADER_WORDS + DATA_WORDS * link + word - 1;
        last  = expected[p].size() - 1;
        mask  = expected[p][last].flips.exists(index) ? expected[p][last].flips[index] : '0;
        mask[bit_index < 32 ? bit_index : bit_index - 36] ^= 1'b1;
        expected[p][last].flips[index] = mask;
      end
    end
  endtask

  task automatic drain();
    fork
      begin
        for (int p = 0; p < PROCESSORS; p++)
          while (expected[p].size() != 0) @(posedge clock_core);
      end
      begin
        #(2ms);
        $error("time-out with events outstanding");
        errors++;
      end
    join_any
    disable fork;
    repeat (100) @(posedge clock_core);
  endtask

  // core reset after the header has left, then one more event
  // An event cut by a reset before its last write must still arrive whole,
  // with its inverted crc and with the links written before the reset intact.
  task automatic reset_during_event(string name, int p, int reset_at, bit cut);
    int errors_before, uncorrectable_before, issue_cycle, written, since_write;

    errors_before = errors;
    uncorrectable_before = uncorrectable_count;
    issue_event(p, 1'b1);
    issue_cycle = last_issue;
    while (cycle < issue_cycle + reset_at) @(posedge clock_core);
    written = written_offset[p];
    since_write = cycle - last_write_cycle[p];
    $display("%s: core reset %0d cycles after the issue, last entry written %0d, %0d bytes received",
             name, cycle - issue_cycle, written, received_bytes[p]);

    // the case must sit where it was meant to
    if (expected[p].size() != 1 || receive_state[p] != FRAME || received_bytes[p] < 4 * HEADER_WORDS) begin
      $error("%s: the header had not arrived whole at the core reset (%0d bytes)", name, received_bytes[p]);
      errors++;
    end
    if (cut && written > EVENT_ENTRIES - 1 - CRC_BAND) begin
      $error("%s: entry %0d already written at the core reset", name, written);
      errors++;
    end
    if (!cut && (written != EVENT_ENTRIES - 1 || since_write * CORE_PERIOD < 1us || since_write < 4 * CRC_BAND)) begin
      $error("%s: last write %0d cycles before the core reset", name, since_write);
      errors++;
    end
    if (!cut && received_bytes[p] >= FRAME_BYTES - 4 * DATA_WORDS) begin
      $error("%s: the last link was already being sent at the core reset", name);
      errors++;
    end

    // entries still in the port's write registers may be lost
    if (cut && expected[p].size() != 0) begin
      expected[p][0].damaged = 1'b1;
      expected[p][0].intact_words = HEADER_WORDS + DATA_WORDS * ((written - 3 > 0 ? written - 3 : 0) / ENTRIES);
    end

    reset_core <= 1'b1;
    repeat (8) @(posedge clock_core);
    reset_core <= 1'b0;

    issue_event(p, 1'b0);
    drain();

    // an uncorrectable entry would also invert the crc
    if (uncorrectable_count != uncorrectable_before) begin
      $error("%s: %0d uncorrectable entries", name, uncorrectable_count - uncorrectable_before);
      errors++;
    end

    if (errors == errors_before) $display("%s: PASS", name);
    else                         $display("%s: FAIL: %0d errors", name, errors - errors_before);
  endtask

  initial begin
    issued = '0;
    repeat (20) @(posedge clock_core);
    reset_word <= 1'b0;
    repeat (3) @(posedge clock_core);
    reset_core <= 1'b0;
    repeat (40) @(posedge clock_core);

    // every processor once from idle, then a second event behind it
    for (int n = 0; n < 2 * PROCESSORS; n++) begin
      issue_event(n % PROCESSORS, 1'b1);
      repeat ($urandom_range(0, 30)) @(posedge clock_core);
    end

    // three headers waiting, and the buffer filled to capacity
    for (int n = 0; n < buffer_capacity(LINKS) + 3; n++) begin
      issue_event(3, 1'b0);
    end

    // planted memory errors: one flipped bit is corrected, two poison the crc
    repeat (1000) @(posedge clock_core);
    issue_event(5, 1'b0);
    issue_event(6, 1'b0);
    while (!(ready[5] && ready[6])) @(posedge clock_core);
    repeat (4) @(posedge clock_core);
    flip_buffer_bit(5, 2, 41, 40);
    flip_buffer_bit(6, 2, 50, 3);
    flip_buffer_bit(6, 2, 50, 50);
    expected[6][0].poisoned = 1'b1;

    // single errors in other bytes, a check bit and a skipped word
    flip_buffer_bit(5, 2, 42, 0);
    flip_buffer_bit(5, 2, 43, 31);
    flip_buffer_bit(5, 2, 44, 45);
    flip_buffer_bit(5, 2, 45, 70);
    flip_buffer_bit(5, 2, 46, 67);
    flip_buffer_bit(5, 2, 47, 20);

    drain();

    // counted before the reset case, which reads entries that were never written
    if (corrected_count != 7) begin
      $error("%0d corrected entries, expected 7", corrected_count);
      errors++;
    end
    if (uncorrectable_count != 1) begin
      $error("%0d uncorrectable entries, expected 1", uncorrectable_count);
      errors++;
    end

    // a burst over every processor, so that each lane's second port waits for
    // its first
    for (int n = 0; n < PROCESSORS; n++) begin
      issue_event(n, 1'b0);
    end
    drain();

    // A core reset while a header leaves empties the header queue, and the
    // crossbar stops writing the event, so only its inverted crc is checked.
    issue_event(9, 1'b0);
    expected[9][0].damaged = 1'b1;
    expected[9][0].intact_words = 0;
    repeat (12) @(posedge clock_core);
    reset_core <= 1'b1;
    repeat (8) @(posedge clock_core);
    reset_core <= 1'b0;
    if (expected[9].size() == 0 || receive_state[9] != FRAME) begin
      $error("processor 9: the event was not being sent during the core reset");
      errors++;
    end

    // first issues after the reset, to an idle port and to the one reset mid-header
    issue_event(10, 1'b1);
    issue_event(9, 1'b0);
    drain();

    // core resets during the writes, on each side of the die, and well after them
    reset_during_event("core reset during the writes, processor 2", 2, LAST_WRITE - 32, 1'b1);
    reset_during_event("core reset after the last write, processor 7", 7,
                       LAST_WRITE + 4 * CRC_BAND + int'(1.2us / CORE_PERIOD), 1'b0);
    // No second event can wait behind a cut one, because the port stays
    // write-busy until the last write.
    reset_during_event("core reset during the writes, processor 13", 13, LAST_WRITE - 20, 1'b1);

    if (latency_max > LATENCY_LIMIT) begin
      $error("latency %0t above the %0t of the latency table", latency_max, LATENCY_LIMIT);
      errors++;
    end
    if (full_seen == 0) begin
      $error("the burst never filled the buffer of processor 3");
      errors++;
    end
    if (events_checked != events_issued) begin
      $error("%0d events issued, %0d received", events_issued, events_checked);
      errors++;
    end

    $display("events issued %0d, checked %0d, corrected %0d, uncorrectable %0d",
             events_issued, events_checked, corrected_count, uncorrectable_count);
    $display("latency from issue to the first bit of K27.7 on an idle link: %0d events, min %0.1f ns, max %0.1f ns",
             latency_events, real'(latency_min) / 1000.0, real'(latency_max) / 1000.0);
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
