`timescale 1ps/1fs

module core_tb;

  import dmx_pkg::*;
  import dmx_ref_pkg::*;
  import core_line_pkg::*;

  parameter int LINKS = 20;

  localparam real CROSSING   = 24951.0;
  localparam real SYMBOL     = CROSSING * 10.0 / 12.0;
  localparam real EDGE_HALF  = CROSSING / 12.0;
  localparam real CORE_HALF  = CROSSING / 4.0;
  localparam int  FRAGMENT_SPACING = FRAGMENT_SYMBOLS + 1;

  // concentrator latency budget less the receiver stages, which this bench leaves out
  localparam real LATENCY_LIMIT = 299.4e3 - 62.0e3;

  // clocks, each gated at a crossing boundary where all of them are low
  logic edge_free = 1'b0;
  logic core_free = 1'b0;
  bit   running = 1'b1;

  initial forever #(EDGE_HALF) edge_free = ~edge_free;
  initial forever #(CORE_HALF) core_free = ~core_free;

  wire clock_edge = edge_free & running;
  wire clock_core = core_free & running;
  logic clock_word_left, clock_word_right;

  CLKDIVF #(.DIV("2.0")) divider_left (
    .CLKI(clock_edge), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clock_word_left)
  );
  CLKDIVF #(.DIV("2.0")) divider_right (
    .CLKI(clock_edge), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clock_word_right)
  );

  // resets as the reset controller drives them
  logic reset_power = 1'b1;
  logic reset_core = 1'b1;
  logic reset_word_left = 1'b1;
  logic reset_word_right = 1'b1;
  logic clock_fault = 1'b0;

  config_t    settings;
  logic [6:0] busy_mask = '0;

  logic [LINKS-1:0]        word_valid;
  logic [LINKS-1:0][2:0]   word_index;
  logic [LINKS-1:0][31:0]  word_data;
  logic [LINKS-1:0]        fragment_end;
  logic [LINKS-1:0]        fragment_good;
  logic [LINKS-1:0]        crc_error;
  logic [LINKS-1:0]        code_error;
  logic [LINKS-1:0]        link_aligned;
  logic [LINKS-1:0]        calibration_done;
  logic                    calibrate, abort;

  logic accept_pin = 1'b0;
  logic crossing_reset_pin = 1'b0;
  logic event_reset_pin = 1'b0;
  logic busy;

  logic [PROCESSORS-1:0] processor_out;
  logic crossing_aligned, counter_seeded, calibration_window, event_sent;

  register_pkg::core_status_t core_status;
  logic        spy_access, spy_write, spy_done, spy_known;
  logic [11:0] spy_address;
  logic [31:0] spy_data, spy_read_data;

  concentrator #(.LINKS(LINKS)) dut (
    .clock_core, .reset_core, .reset_power,
    .clock_word_left, .clock_word_right, .reset_word_left, .reset_word_right,
    .clock_edge_left(clock_edge), .clock_edge_right(clock_edge),
    .settings, .busy_mask, .calibration_request(1'b0),
    .word_valid, .word_index, .word_data, .fragment_end, .fragment_good, .crc_error, .code_error,
    .link_aligned, .calibration_done, .calibrate, .abort,
    .accept(accept_pin), .crossing_reset(crossing_reset_pin), .event_reset(event_reset_pin),
    .clock_fault, .busy,
    .processor_out,
    .crossing_aligned, .counter_seeded, .calibration_window, .event_sent,
    .slip_seen(), .core_status,
    .spy_access, .spy_write, .spy_address, .spy_data, .spy_done, .spy_read_data, .spy_known
  );

  // receivers finish a calibration window at once
  always @(posedge clock_core) calibration_done <= {LINKS{calibrate}};

  int failures;
  int checks;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("%0t FAIL %s", $time, message);
  endfunction

  function automatic real now_crossings();
    return $realtime / CROSSING;
  endfunction

  // fragment data: word 1 names the link, crossing and upstream event, the rest follow from it
  function automatic logic [31:0] data_word(int link, int crossing, int number, int word);
    logic [31:0] value;
    if (word == 1) return {5'(link), 12'(crossing), 15'(number)};
    value = {5'(link), 12'(crossing), 15'(number)};
    for (int i = 0; i < word; i++) value = crc32_byte(value, 8'(word * 37 + link));
    return value;
  endfunction

  // upstream modules
  typedef struct {
    real         start;
    int          crossing;
    int          number;
    bit          crc_error;
    bit          lost;
    logic [31:0] header;
    logic [31:0] data [DATA_WORDS];
  } fragment_t;

  // a ring per link: Verilator 5.046 loses push_back on an indexed array of queues
  localparam int RING = 1024;
  fragment_t   outgoing [LINKS][RING];
  logic [LINKS-1:0] aligned_state = '0;
  int          queued_count [LINKS];
  real         link_free [LINKS];
  int          upstream_crossing [LINKS];
  int          upstream_event [LINKS];
  real         base_latency = 1.0e6;
  real         jitter = 200.0e3;
  real         extra_latency [LINKS];
  int          skip_next [LINKS];
  int          drop_count [LINKS];
  int          error_next [LINKS];
  int          flip_next [LINKS];
  int          epoch;
  real         last_arrival [int];
  int          fragments_sent;
  bit          plant_data;

  concentrator_model model;
  bit                use_model = 1'b1;

  function automatic void queue_fragment(int k, real ready, int crossing, int number,
                                         bit lost, bit corrupt, int flip);
    fragment_t f;
    f.start = ready > link_free[k] ? ready : link_free[k];
    link_free[k] = f.start + FRAGMENT_SPACING * SYMBOL;
    f.crossing = crossing;
    f.number = number;
    f.lost = lost;
    f.crc_error = corrupt;
    f.header = {12'(crossing), 20'(number ^ flip)};
    for (int w = 0; w < DATA_WORDS; w++) f.data[w] = data_word(k, crossing, number, w + 1);
    outgoing[k][queued_count[k] % RING] = f;
    queued_count[k]++;
  endfunction

  for (genvar k = 0; k < LINKS; k++) begin : upstream
    localparam bit RIGHT = link_side(k);
    wire clock = RIGHT ? clock_word_right : clock_word_left;

    logic        valid = 1'b0;
    logic [2:0]  index = '0;
    logic [31:0] data = '0;
    logic        done = 1'b0;
    logic        good = 1'b0;
    logic        crc = 1'b0;

    assign word_valid[k] = valid;
    assign word_index[k] = index;
    assign word_data[k] = data;
    assign fragment_end[k] = done;
    assign fragment_good[k] = good;
    assign crc_error[k] = crc;
    assign code_error[k] = 1'b0;
    assign link_aligned[k] = aligned_state[k];

    initial begin
      fragment_t f;
      int        started;
      int        taken;
      taken = 0;
      forever begin
        wait (queued_count[k] > taken);
        taken++;
        f = outgoing[k][(taken - 1) % RING];
        if (f.start > $realtime) #(f.start - $realtime);
        if (f.lost || !aligned_state[k] || !running) continue;
        started = epoch;

        for (int w = 0; w < FRAGMENT_WORDS && started == epoch; w++) begin
          real due;
          due = f.start + (1 + 4 * (w + 1)) * SYMBOL;
          if (due > $realtime) #(due - $realtime);
          @(posedge clock);
          #(100.0);
          valid = 1'b1;
          index = 3'(w);
          data = (w == 0) ? f.header : f.data[w - 1];
          if (plant_data && k == 4 && w == 3 && f.number == 40) data = ~data;
          @(posedge clock);
          #(100.0);
          valid = 1'b0;
        end
        if (started != epoch) continue;

        if (f.start + FRAGMENT_SYMBOLS * SYMBOL > $realtime) #(f.start + FRAGMENT_SYMBOLS * SYMBOL - $realtime);
        @(posedge clock);
        #(100.0);
        if (started != epoch) continue;
        done = 1'b1;
        good = 1'b1;
        crc = f.crc_error;
        @(posedge clock);
        #(100.0);
        done = 1'b0;
        good = 1'b0;
        crc = 1'b0;

        fragments_sent++;
        if (!last_arrival.exists(f.crossing) || last_arrival[f.crossing] < $realtime)
          last_arrival[f.crossing] = $realtime;
        if (use_model) begin
          words_t words;
          for (int w = 0; w < DATA_WORDS; w++) words[w] = f.data[w];
          model.fragment(k, now_crossings(), f.crossing, int'(f.header[19:0]), words, f.crc_error);
        end
      end
    end
  end

  // trigger and the local counters as the board keeps them
  typedef struct {
    int  crossing;
    int  number;
    bit  numbered;
    real time_at;
  } accept_record_t;

  accept_record_t accepts [$];
  int  local_crossing;
  int  local_event;
  bit  local_aligned;
  bit  local_seeded;
  int  unnumbered_index;
  int  crossings;
  bit  want_accept;
  bit  want_crossing_reset;
  bit  want_event_reset;
  real accept_rate;
  bit  hold_for_busy = 1'b1;
  bit  busy_seen;
  int  accepts_sent;
  int  accepts_wanted;

  function automatic void count_crossing();
    for (int k = 0; k < LINKS; k++) begin
      if (want_crossing_reset) upstream_crossing[k] = 0;
      else upstream_crossing[k] = (upstream_crossing[k] + 1) % ORBIT;
    end
    if (want_crossing_reset) begin
      local_crossing = 0;
      local_aligned = 1'b1;
    end else begin
      local_crossing = (local_crossing + 1) % ORBIT;
    end
  endfunction

  function automatic void send_accept();
    accept_record_t a;
    if (want_event_reset) begin
      for (int k = 0; k < LINKS; k++) upstream_event[k] = 0;
    end

    // upstream modules
    for (int k = 0; k < LINKS; k++) begin
      real ready;
      ready = $realtime + base_latency + extra_latency[k] + jitter * ($urandom_range(1000) / 1000.0);
      // the rule on upstream delay: a fragment must reach the board well inside one orbit
      if (ready - $realtime > (ORBIT - 2 * DEFAULT_SKEW_TIMEOUT) * CROSSING)
        fail($sformatf("upstream model of link %0d holds a fragment beyond the orbit bound", k));
      if (skip_next[k] > 0) begin
        skip_next[k]--;
        continue;
      end
      queue_fragment(k, ready, upstream_crossing[k], upstream_event[k], drop_count[k] > 0,
                     error_next[k] > 0, flip_next[k]);
      if (drop_count[k] > 0) drop_count[k]--;
      if (error_next[k] > 0) error_next[k]--;
      flip_next[k] = 0;
      upstream_event[k] = (upstream_event[k] + 1) % (1 << EVENT_BITS);
    end

    // board
    a.crossing = local_crossing;
    a.time_at = $realtime;
    if (verbose) $display("%0t accept crossing %0d upstream %0d event %0d", $time, local_crossing,
                          upstream_crossing[0], local_event);
    if (local_seeded) begin
      a.number = local_event;
      a.numbered = 1'b1;
      local_event = (local_event + 1) % (1 << EVENT_BITS);
      if (use_model) model.accept(now_crossings(), a.crossing, a.number);
    end else begin
      a.number = unnumbered_index;
      a.numbered = 1'b0;
      if (use_model) model.unnumbered_accept(now_crossings(), a.crossing, unnumbered_index);
      unnumbered_index++;
    end
    accepts.push_back(a);
    accepts_sent++;
  endfunction

  // one crossing: pins high for the whole crossing, launched just after the core clock edge
  task automatic crossing_step();
    bit accepted;
    count_crossing();
    accepted = want_accept;
    if (!want_accept && accept_rate > 0.0 && accepts_sent < accepts_wanted && !(hold_for_busy && busy_seen))
      accepted = ($urandom_range(1_000_000) < int'(accept_rate * 1.0e6));
    if (want_event_reset) begin
      local_event = 0;
      local_seeded = 1'b1;
      if (use_model) model.event_counter_reset(now_crossings());
    end
    accept_pin <= accepted;
    crossing_reset_pin <= want_crossing_reset;
    event_reset_pin <= want_event_reset;
    if (accepted) send_accept();
    else if (want_event_reset) for (int k = 0; k < LINKS; k++) upstream_event[k] = 0;
    want_accept = 1'b0;
    want_crossing_reset = 1'b0;
    want_event_reset = 1'b0;
    crossings++;
  endtask

  initial begin
    #(CORE_HALF + 1000.0);
    forever begin
      crossing_step();
      #(CROSSING);
    end
  end

  // the trigger reacts to busy within the assumed 2 us
  wire busy_line = busy || clock_fault || reset_core;
  real busy_reaction = 1.0e6;

  always @(posedge busy_line) fork
    begin
      #(busy_reaction);
      busy_seen = busy_line;
    end
  join_none
  always @(negedge busy_line) busy_seen = 1'b0;

  task automatic wait_crossings(int count);
    #(count * CROSSING);
  endtask

  task automatic at_crossing(bit accept_now, bit event_reset_now = 1'b0, bit crossing_reset_now = 1'b0);
    want_accept = accept_now;
    want_event_reset = event_reset_now;
    want_crossing_reset = crossing_reset_now;
    wait_crossings(1);
  endtask

  // processor links
  typedef enum {HUNT, IDLE, FRAME} decode_state_e;

  decode_state_e decode_state [PROCESSORS];
  logic [9:0]    window [PROCESSORS];
  int            bit_count [PROCESSORS];
  int            commas [PROCESSORS];
  logic [7:0]    frame [PROCESSORS][$];
  real           frame_start [PROCESSORS];
  real           frame_end [PROCESSORS];
  int            frame_bytes;

  typedef struct {
    int          processor;
    logic [31:0] words [$];
    real         start;
    real         latency;
    bit          idle_before;
  } received_t;

  received_t received [$];
  int        events_received;
  int        empty_by_link [MAX_LINKS];
  int        all_empty_events;
  int        received_by_processor [PROCESSORS];
  int        order_position [PROCESSORS];
  real       worst_latency;
  int        latency_misses;
  bit        check_latency = 1'b1;

  initial begin
    frame_bytes = 4 * HEADER_WORDS + 4 * DATA_WORDS * LINKS + 4;
    build_decoder();
    foreach (decode_state[p]) begin
      decode_state[p] = HUNT;
      frame_end[p] = -1.0e12;
      order_position[p] = 0;
    end
  end

  always @(edge clock_edge) begin
    for (int p = 0; p < PROCESSORS; p++) begin
      window[p] = {window[p][8:0], processor_out[p]};
      // a transmitter in reset sends nothing worth decoding
      if (processor_side(p) ? reset_word_right : reset_word_left) begin
        decode_state[p] = HUNT;
        continue;
      end
      if (decode_state[p] == HUNT) begin
        if (window[p] == 10'b0011111010 || window[p] == 10'b1100000101) begin
          decode_state[p] = IDLE;
          bit_count[p] = 0;
          commas[p] = 1;
        end
        continue;
      end
      bit_count[p]++;
      if (bit_count[p] < 10) continue;
      bit_count[p] = 0;
      decode_symbol(p, decode_table[window[p]]);
    end
  end

  function automatic void decode_symbol(int p, logic [9:0] symbol);
    if (symbol[8]) begin
      fail($sformatf("processor %0d: invalid code group %b", p, window[p]));
      decode_state[p] = HUNT;
    end else if (symbol[9] && symbol[7:0] == K28_5) begin
      if (decode_state[p] == FRAME) fail($sformatf("processor %0d: event cut after %0d bytes", p, frame[p].size()));
      decode_state[p] = IDLE;
      commas[p]++;
    end else if (symbol[9] && symbol[7:0] == K27_7) begin
      if (decode_state[p] == FRAME) fail($sformatf("processor %0d: start inside an event", p));
      if (commas[p] < MIN_IDLE_SYMBOLS && frame_end[p] > 0)
        fail($sformatf("processor %0d: %0d idle symbols between events", p, commas[p]));
      decode_state[p] = FRAME;
      frame[p].delete();
      frame_start[p] = $realtime - 10 * EDGE_HALF;
    end else if (symbol[9]) begin
      fail($sformatf("processor %0d: unexpected K character %h", p, symbol[7:0]));
      decode_state[p] = HUNT;
    end else if (decode_state[p] != FRAME) begin
      fail($sformatf("processor %0d: data symbol %h between events", p, symbol[7:0]));
    end else begin
      frame[p].push_back(symbol[7:0]);
      if (frame[p].size() == frame_bytes) begin
        event_complete(p);
        decode_state[p] = IDLE;
        commas[p] = 0;
      end
    end
  endfunction

  function automatic void event_complete(int p);
    logic [31:0] crc;
    logic [31:0] sent_crc;
    received_t   r;
    int          body;
    body = frame_bytes - 4;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < body; i++) crc = crc32_byte(crc, frame[p][i]);
    crc = ~crc;
    sent_crc = {frame[p][body + 3], frame[p][body + 2], frame[p][body + 1], frame[p][body]};
    r.processor = p;
    for (int i = 0; i < body; i += 4)
      r.words.push_back({frame[p][i], frame[p][i + 1], frame[p][i + 2], frame[p][i + 3]});
    r.start = frame_start[p];
    r.idle_before = frame_start[p] - frame_end[p] > 3 * SYMBOL;
    frame_end[p] = $realtime;
    if (crc != sent_crc) fail($sformatf("processor %0d: event CRC %h, computed %h", p, sent_crc, crc));
    begin
      event_header_t header;
      logic [31:0]   data [MAX_LINKS][DATA_WORDS];
      header.crossing = r.words[0][31:20];
      header.event_number = r.words[0][19:0];
      header.event_reset_count = r.words[1][31:24];
      header.resync_count = r.words[1][23:16];
      header.empty_mask = r.words[2][MAX_LINKS-1:0];
      header.mismatch_mask = r.words[3][MAX_LINKS-1:0];
      header.error_mask = r.words[4][MAX_LINKS-1:0];
      foreach (data[k, w]) data[k][w] = 'x;
      for (int k = 0; k < LINKS; k++)
        for (int w = 0; w < DATA_WORDS; w++) data[k][w] = r.words[HEADER_WORDS + DATA_WORDS * k + w];
      assertion_pkg::check_transmitted(p, LINKS, header, data);
    end
    check_event(r);
  endfunction

  // checks of every event that need no model
  function automatic void check_event(received_t r);
    int          crossing;
    int          number;
    logic [31:0] empty;
    int          p;
    p = r.processor;
    crossing = int'(r.words[0][31:20]);
    number = int'(r.words[0][19:0]);
    empty = r.words[2];
    events_received++;
    received_by_processor[p]++;
    if (verbose)
      $display("%0t event %0d crossing %0d processor %0d H1 %h empty %h mismatch %h error %h", $time, number,
               crossing, p, r.words[1], r.words[2], r.words[3], r.words[4]);
    checks++;

    if (number % PROCESSORS != p) fail($sformatf("event %0d on processor %0d", number, p));
    if (r.words[1][15:0] != {8'(LINKS), 8'd0})
      fail($sformatf("event %0d: H1 %h has the wrong link count", number, r.words[1]));
    if (((r.words[2] | r.words[3] | r.words[4]) >> LINKS) != 0)
      fail($sformatf("event %0d: mask bits above the links", number));
    if (empty[LINKS-1:0] == '1) all_empty_events++;

    // every link's data belongs to this crossing
    for (int k = 0; k < LINKS; k++) begin
      logic [31:0] first;
      first = r.words[HEADER_WORDS + DATA_WORDS * k];
      if (empty[k]) begin
        for (int w = 0; w < DATA_WORDS; w++)
          if (r.words[HEADER_WORDS + DATA_WORDS * k + w] != 0)
            fail($sformatf("event %0d: empty link %0d carries data", number, k));
      end else if (int'(first[31:27]) != k || int'(first[26:15]) != crossing) begin
        fail($sformatf("event %0d crossing %0d: link %0d carries link %0d crossing %0d",
                       number, crossing, k, first[31:27], first[26:15]));
      end else begin
        for (int w = 1; w < DATA_WORDS; w++)
          if (r.words[HEADER_WORDS + DATA_WORDS * k + w] != data_word(k, crossing, int'(first[14:0]), w + 1))
            fail($sformatf("event %0d: link %0d word %0d corrupt", number, k, w + 1));
      end
    end

    // each processor's events leave in accept order
    begin
      bit found;
      found = 1'b0;
      for (int i = order_position[p]; i < accepts.size() && i < order_position[p] + 4096; i++) begin
        if (accepts[i].crossing == crossing && (!accepts[i].numbered || accepts[i].number == number)) begin
          order_position[p] = i + 1;
          found = 1'b1;
          break;
        end
      end
      if (!found) fail($sformatf("processor %0d: event %0d crossing %0d out of accept order", p, number, crossing));
    end

    // latency from the last fragment of the crossing to the first bit out, when the link was idle
    if (last_arrival.exists(crossing)) begin
      r.latency = r.start - last_arrival[crossing];
      if (check_latency && r.idle_before && empty[LINKS-1:0] == '0 && r.latency > 0.0) begin
        if (r.latency > worst_latency) worst_latency = r.latency;
        if (r.latency > LATENCY_LIMIT) latency_misses++;
      end
    end

    if (use_model) compare_with_model(r);
    for (int k = 0; k < LINKS; k++) if (empty[k]) empty_by_link[k]++;
    // long runs keep counts only
    if (received.size() < 100_000) received.push_back(r);
  endfunction

  int model_matched;
  int model_mismatched;
  int model_missing;

  function automatic void compare_with_model(received_t r);
    expected_event e;
    string         difference;
    model.advance(now_crossings());
    forever begin
      if (model.expected_count(r.processor) == 0) begin
        fail($sformatf("processor %0d: event %0d not expected by the model", r.processor, r.words[0][19:0]));
        model_mismatched++;
        return;
      end
      e = model.next_expected(r.processor);
      difference = e.compare(r.words);
      if (difference == "") begin
        model_matched++;
        return;
      end
      if (!e.optional) begin
        fail($sformatf("processor %0d: received event %0d crossing %0d, model %s: %s", r.processor,
                       r.words[0][19:0], r.words[0][31:20], e.describe(), difference));
        model_mismatched++;
        return;
      end
    end
  endfunction

  function automatic void drain_model();
    model.finish();
    for (int p = 0; p < PROCESSORS; p++)
      while (model.expected_count(p) > 0) begin
        expected_event e;
        e = model.next_expected(p);
        if (!e.optional) begin
          model_missing++;
          fail($sformatf("processor %0d: expected %s never arrived", p, e.describe()));
        end
      end
  endfunction

  // run control
  string scenario;
  bit    verbose;
  int    seed;
  int    busy_rises;
  real   busy_high_since;

  always @(posedge busy) if (local_aligned && running) busy_rises++;

  task automatic power_up();
    int value;
    settings = default_config(LINKS);
    settings.calibration_interval = '0;
    if ($value$plusargs("skew_timeout=%d", value)) settings.skew_timeout = 16'(value);
    if ($value$plusargs("delivery_timeout=%d", value)) settings.delivery_timeout = 16'(value);
    if ($value$plusargs("age_limit=%d", value)) settings.age_limit = 12'(value);
    if ($value$plusargs("buffer_watermark=%d", value)) settings.buffer_watermark = 4'(value);
    if ($value$plusargs("link_enable=%h", value)) settings.link_enable = MAX_LINKS'(value);
    if ($value$plusargs("slip_threshold=%d", value)) settings.slip_threshold = 4'(value);
    if ($value$plusargs("busy_reaction_ns=%d", value)) busy_reaction = value * 1.0e3;
    model = new(LINKS, settings);
    for (int k = 0; k < LINKS; k++) begin
      link_free[k] = 0.0;
      extra_latency[k] = 0.0;
    end
    wait_crossings(8);
    reset_power = 1'b0;
    reset_core = 1'b0;
    wait_crossings(4);
    reset_word_left = 1'b0;
    reset_word_right = 1'b0;
    wait_crossings(20);
    aligned_state = '1;
    wait_crossings(40);
  endtask

  task automatic align_counters(bit with_event_reset = 1'b1);
    at_crossing(1'b0, with_event_reset, 1'b1);
    wait_crossings(40);
  endtask

  task automatic random_accepts(int count, real rate);
    accepts_wanted = accepts_sent + count;
    accept_rate = rate;
    wait (accepts_sent >= accepts_wanted);
    accept_rate = 0.0;
  endtask

  task automatic drain(real limit = 2.0e9);
    real started;
    started = $realtime;
    // the longest wait: a full buffer on one processor link
    while ($realtime - started < limit) begin
      int earlier;
      earlier = events_received;
      #(50.0e6);
      if (events_received == earlier && $realtime - started > 100.0e6) break;
    end
  endtask

  // a crossing-clock loss as the monitor and reset controller handle it
  task automatic clock_loss(real duration);
    clock_fault = 1'b1;
    #(2.0e6);
    @(negedge core_free);
    running = 1'b0;
    epoch++;
    reset_core = 1'b1;
    reset_word_left = 1'b1;
    reset_word_right = 1'b1;
    aligned_state = '0;
    local_aligned = 1'b0;
    local_seeded = 1'b0;
    unnumbered_index = 0;
    if (use_model) model.core_reset(now_crossings(), 1'b1);
    foreach (decode_state[p]) decode_state[p] = HUNT;
    #(duration);
    @(negedge core_free);
    running = 1'b1;
    #(20.0e6);
    clock_fault = 1'b0;
    reset_core = 1'b0;
    #(200.0e3);
    reset_word_left = 1'b0;
    reset_word_right = 1'b0;
    #(20.0e6);
    aligned_state = '1;
    if (use_model) model.links_resume(now_crossings());
  endtask

  function automatic int link_empty_count(int link);
    return empty_by_link[link];
  endfunction

  function automatic int find_event(int number, int from = 0);
    for (int i = from; i < received.size(); i++) if (received[i].words[0][19:0] == 20'(number)) return i;
    return -1;
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // register file for counter and spy access
  // Its settings output is left open, because the bench drives the settings itself.
  logic        register_request = 1'b0;
  logic        register_write = 1'b0;
  logic [15:0] register_address = '0;
  logic [31:0] register_data = '0;
  logic        register_acknowledge;
  logic [31:0] register_reply;
  logic [1:0]  register_status;

  core_registers #(.LINKS(LINKS)) registers (
    .clock(clock_core), .reset(reset_core), .reset_power,
    .request(register_request), .request_write(register_write), .request_address(register_address),
    .request_data(register_data), .request_tag(1'b0),
    .acknowledge(register_acknowledge), .reply_data(register_reply), .reply_status(register_status),
    .reply_tag(),
    .calibration_toggle(1'b0), .status(core_status),
    .settings(), .busy_mask(), .calibration_request(),
    .spy_access, .spy_write, .spy_address, .spy_data, .spy_done, .spy_read_data, .spy_known
  );

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] value, output logic [31:0] reply);
    int cycles;
    reply = 'x;
    @(negedge clock_core);
    register_write = write;
    register_address = address;
    register_data = value;
    register_request = 1'b1;
    cycles = 0;
    while (!register_acknowledge && cycles < 1000) begin
      @(negedge clock_core);
      cycles++;
    end
    if (!register_acknowledge) begin
      fail($sformatf("register %h: no reply", address));
    end else begin
      reply = register_reply;
      if (register_status != register_pkg::STATUS_DONE)
        fail($sformatf("register %h: status %0d", address, register_status));
    end
    register_request = 1'b0;
    cycles = 0;
    while (register_acknowledge && cycles < 1000) begin
      @(negedge clock_core);
      cycles++;
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] reply;
    register_access(1'b1, address, value, reply);
  endtask

  `include "scenarios.svh"

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    plant_data = $test$plusargs("plant_data");
    void'($urandom(seed));
    $display("scenario %s, %0d links, seed %0d", scenario, LINKS, seed);
    power_up();
    run_scenario(scenario);
    if (use_model) drain_model();
    for (int p = 0; p < PROCESSORS; p++)
      if (assertion_pkg::unsent(p) > 0)
        fail($sformatf("processor %0d: %0d written events never sent", p, assertion_pkg::unsent(p)));
    $display("accepts %0d, fragments %0d, events %0d, all-empty %0d, model matched %0d mismatched %0d missing %0d",
             accepts_sent, fragments_sent, events_received, all_empty_events, model_matched,
             model_mismatched, model_missing);
    $display("worst idle-link latency %0.1f ns, %0d above %0.1f ns", worst_latency / 1000.0,
             latency_misses, LATENCY_LIMIT / 1000.0);
    $display("assertion failures %0d, check failures %0d", assertion_pkg::failures, failures);
    if (failures == 0 && assertion_pkg::failures == 0 && checks > 0) $display("RESULT PASS %s", scenario);
    else $display("RESULT FAIL %s", scenario);
    $finish;
  end

endmodule
