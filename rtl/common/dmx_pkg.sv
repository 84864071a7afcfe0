package dmx_pkg;

  // sizes
  localparam int MAX_LINKS      = 22;
  localparam int PROCESSORS     = 16;
  localparam int PROCESSOR_BITS = 4;
  localparam int ORBIT          = 3564;
  localparam int CROSSING_BITS  = 12;
  localparam int EVENT_BITS     = 20;

  // link fragment
  localparam int FRAGMENT_SYMBOLS = 37;
  localparam int DATA_WORDS       = 7;
  localparam int FRAGMENT_WORDS   = 8;
  localparam int ENTRIES          = 4;
  localparam int FIFO_WORDS       = 1024;
  localparam int FIFO_SLOTS       = FIFO_WORDS / FRAGMENT_WORDS;
  localparam int SLOT_BITS        = 7;
  localparam int FIFO_READ_LATENCY = 2;

  // output buffer
  localparam int BUFFER_ENTRIES   = 1024;
  localparam int BUFFER_BITS      = 10;
  localparam int HEADER_WORDS     = 5;
  localparam int MIN_IDLE_SYMBOLS = 2;

  // 8b/10b characters
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;

  // register defaults, in crossings unless named otherwise
  localparam int DEFAULT_SKEW_TIMEOUT     = 160;
  localparam int DEFAULT_DELIVERY_TIMEOUT = 1600;
  localparam int DEFAULT_AGE_LIMIT        = 3000;
  localparam int DEFAULT_QUIET_TIME       = 80;
  localparam int DEFAULT_CALIBRATION_INTERVAL = 40_080_000;
  localparam int DEFAULT_FIFO_WATERMARK   = 96;
  localparam int DEFAULT_QUEUE_WATERMARK  = 40;
  localparam int DEFAULT_CLOCK_STABLE_TIME = 250_000;
  localparam int DEFAULT_SLIP_THRESHOLD   = 4;
  localparam int ACCEPT_QUEUE_DEPTH       = 64;

  typedef struct packed {
    logic                     crc_error;
    logic                     code_error;
    logic [CROSSING_BITS-1:0] crossing;
    logic [EVENT_BITS-1:0]    event_number;
    logic [SLOT_BITS-1:0]     slot;
  } descriptor_t;

  // a descriptor behind the head, whose slot follows from the head's
  typedef struct packed {
    logic                     crc_error;
    logic                     code_error;
    logic [CROSSING_BITS-1:0] crossing;
    logic [EVENT_BITS-1:0]    event_number;
  } summary_t;

  typedef struct packed {
    logic                     numbered;
    logic [CROSSING_BITS-1:0] crossing;
    logic [EVENT_BITS-1:0]    event_number;
    logic [15:0]              arrival;
  } accept_t;

  typedef struct packed {
    logic [CROSSING_BITS-1:0]  crossing;
    logic [EVENT_BITS-1:0]     event_number;
    logic [7:0]                event_reset_count;
    logic [7:0]                resync_count;
    logic [MAX_LINKS-1:0]      empty_mask;
    logic [MAX_LINKS-1:0]      mismatch_mask;
    logic [MAX_LINKS-1:0]      error_mask;
  } event_header_t;

  typedef struct packed {
    logic [PROCESSOR_BITS-1:0]            processor;
    event_header_t                        header;
    logic [MAX_LINKS-1:0][SLOT_BITS-1:0]  slot;
  } event_t;

  typedef struct packed {
    logic [MAX_LINKS-1:0] link_enable;
    logic [15:0]          skew_timeout;
    logic [15:0]          delivery_timeout;
    logic [11:0]          age_limit;
    logic [11:0]          crossing_offset;
    logic [15:0]          quiet_time;
    logic [31:0]          calibration_interval;
    logic [15:0]          window_limit;
    logic [7:0]           fifo_watermark;
    logic [6:0]           queue_watermark;
    logic [3:0]           buffer_watermark;
    logic [3:0]           slip_threshold;
  } config_t;

  // Calibration window bound in word cycles for n receivers on the larger side,
  // with a jump, an acquiring neighbour, a late entrant and edges four taps out,
  // then in crossings, rounded up, plus the crossing that the count can lose at
  // its start.
  function automatic int default_window_limit(int links);
    int n, cycles;
    n = (links + 1) / 2;
    cycles = 23 * (n + 66) + (4 * n + 2) * (n + 9) + (n + 219) + (n + 17);
    return (cycles + 2) / 3 + 1;
  endfunction

  function automatic config_t default_config(int links);
    config_t c;
    c.link_enable          = MAX_LINKS'((64'd1 << links) - 1);
    c.skew_timeout         = 16'(DEFAULT_SKEW_TIMEOUT);
    c.delivery_timeout     = 16'(DEFAULT_DELIVERY_TIMEOUT);
    c.age_limit            = 12'(DEFAULT_AGE_LIMIT);
    c.crossing_offset      = '0;
    c.quiet_time           = 16'(DEFAULT_QUIET_TIME);
    c.calibration_interval = 32'(DEFAULT_CALIBRATION_INTERVAL);
    c.window_limit         = 16'(default_window_limit(links));
    c.fifo_watermark       = 8'(DEFAULT_FIFO_WATERMARK);
    c.queue_watermark      = 7'(DEFAULT_QUEUE_WATERMARK);
    c.buffer_watermark     = 4'(default_buffer_watermark(links));
    c.slip_threshold       = 4'(DEFAULT_SLIP_THRESHOLD);
    return c;
  endfunction

  // side of the die: 0 left (banks 6, 7), 1 right (banks 2, 3)
  function automatic bit link_side(int link);
    return !((link < 10) || (link == 20));
  endfunction

  function automatic bit processor_side(int processor);
    return processor >= 8;
  endfunction

  function automatic int buffer_capacity(int links);
    return BUFFER_ENTRIES / (links * ENTRIES);
  endfunction

  // room for one more event in the busy reaction time and two in flight
  function automatic int default_buffer_watermark(int links);
    return buffer_capacity(links) - 3;
  endfunction

  function automatic int event_symbols(int links);
    return 1 + 4 * HEADER_WORDS + 4 * DATA_WORDS * links + 4;
  endfunction

  // SECDED (72,64): Hamming code over positions 1 to 71 with an overall parity bit.
  // Data bits take the positions that are not powers of two, in order, and
  // check bit i covers every position whose index has bit i set.
  function automatic logic [6:0] secded_position(int data_bit);
    return 7'(data_bit + 3 + int'(data_bit >= 1) + int'(data_bit >= 4) + int'(data_bit >= 11)
              + int'(data_bit >= 26) + int'(data_bit >= 57));
  endfunction

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int b = 0; b < 64; b++) begin
      for (int i = 0; i < 7; i++)
        if (((secded_position(b) >> i) & 7'd1) != 0) check[i] ^= data[b];
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  function automatic secded_result_t secded_correct(logic [63:0] data, logic [7:0] check);
    secded_result_t r;
    logic [6:0]  syndrome;
    logic        parity;
    logic [7:0]  expected;
    logic [63:0] flip;
    expected = secded_check(data);
    syndrome = expected[6:0] ^ check[6:0];
    parity   = ^{data, check};
    for (int b = 0; b < 64; b++) flip[b] = secded_position(b) == syndrome;
    r.data = data;
    r.corrected = 1'b0;
    r.uncorrectable = 1'b0;
    if (syndrome != 0 && parity) begin
      r.data = data ^ flip;
      r.corrected = 1'b1;
    end else if (syndrome == 0 && parity) begin
      r.corrected = 1'b1;
    end else if (syndrome != 0) begin
      r.uncorrectable = 1'b1;
    end
    return r;
  endfunction

  // 72-bit entry: even EBR {check[7:4], first word}, odd EBR {check[3:0], second word}
  function automatic logic [71:0] make_entry(logic [31:0] first, logic [31:0] second);
    logic [7:0] check;
    check = secded_check({first, second});
    return {check[7:4], first, check[3:0], second};
  endfunction

  function automatic logic [63:0] entry_data(logic [71:0] entry);
    return {entry[67:36], entry[31:0]};
  endfunction

  function automatic logic [7:0] entry_check(logic [71:0] entry);
    return {entry[71:68], entry[35:32]};
  endfunction

  // CRC-32 (IEEE 802.3, reflected), one byte; the register starts at all ones
  // and the transmitted value is its complement
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    return c;
  endfunction

endpackage
