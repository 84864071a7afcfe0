`timescale 1ps/1ps

module dropped_count_tb;

  import dmx_pkg::*;
  import register_pkg::*;

  localparam int  LINKS      = 20;
  localparam real CROSSING   = 24951.0;
  localparam real EDGE_HALF  = CROSSING / 12.0;
  localparam real WORD_HALF  = CROSSING / 6.0;
  localparam real CORE_HALF  = CROSSING / 4.0;

  // a left and a right link, each behind a framer of its own
  localparam int STREAM_LINKS = 2;
  localparam int STREAM_LINK [STREAM_LINKS] = '{0, 10};

  int symbols;
  bit fast;

  // clocks and resets
  logic clock_edge = 1'b0;
  logic clock_word = 1'b0;
  logic clock_core = 1'b0;
  logic reset_power = 1'b1;
  logic reset_core = 1'b1;
  logic reset_word = 1'b1;

  initial forever #(EDGE_HALF) clock_edge = ~clock_edge;
  initial forever #(WORD_HALF) clock_word = ~clock_word;
  initial forever #(CORE_HALF) clock_core = ~clock_core;

  // link side
  logic [LINKS-1:0]       word_valid;
  logic [LINKS-1:0][2:0]  word_index;
  logic [LINKS-1:0][31:0] word_data;
  logic [LINKS-1:0]       fragment_end;
  logic [LINKS-1:0]       fragment_good;
  logic [LINKS-1:0]       crc_error;
  logic [LINKS-1:0]       code_error;

  logic       decoded_valid = 1'b0;
  logic [7:0] decoded_byte = K27_7;

  int cuts [STREAM_LINKS];

  logic [STREAM_LINKS-1:0]       stream_valid, stream_end, stream_good, stream_crc, stream_code;
  logic [STREAM_LINKS-1:0][2:0]  stream_index;
  logic [STREAM_LINKS-1:0][31:0] stream_data;

  always_comb begin
    word_valid    = '0;
    word_index    = '0;
    word_data     = '0;
    fragment_end  = '0;
    fragment_good = '0;
    crc_error     = '0;
    code_error    = '0;
    for (int s = 0; s < STREAM_LINKS; s++) begin
      word_valid[STREAM_LINK[s]]    = stream_valid[s];
      word_index[STREAM_LINK[s]]    = stream_index[s];
      word_data[STREAM_LINK[s]]     = stream_data[s];
      fragment_end[STREAM_LINK[s]]  = stream_end[s];
      fragment_good[STREAM_LINK[s]] = stream_good[s];
      crc_error[STREAM_LINK[s]]     = stream_crc[s];
      code_error[STREAM_LINK[s]]    = stream_code[s];
    end
  end

  for (genvar s = 0; s < STREAM_LINKS; s++) begin : stream
    link_framer framer (
      .clock         (clock_word),
      .reset         (reset_word),
      .enable        (1'b1),
      .decoded_valid (decoded_valid),
      .decoded_byte  (decoded_byte),
      .decoded_k     (1'b1),
      .decoded_error (1'b0),
      .busy          (),
      .word_valid    (stream_valid[s]),
      .word_index    (stream_index[s]),
      .word_data     (stream_data[s]),
      .fragment_end  (stream_end[s]),
      .fragment_good (stream_good[s]),
      .crc_error     (stream_crc[s]),
      .code_error    (stream_code[s])
    );

    always @(posedge clock_word) if (!reset_word && stream_end[s] && !stream_good[s]) cuts[s]++;
  end

  // design
  config_t                    settings;
  register_pkg::core_status_t core_status;
  logic [PROCESSORS-1:0]      processor_out;
  logic                       spy_access, spy_write, spy_done, spy_known;
  logic [11:0]                spy_address;
  logic [31:0]                spy_data, spy_read_data;

  assign settings = default_config(LINKS);

  concentrator #(.LINKS(LINKS)) dut (
    .clock_core, .reset_core, .reset_power,
    .clock_word_left(clock_word), .clock_word_right(clock_word),
    .reset_word_left(reset_word), .reset_word_right(reset_word),
    .clock_edge_left(clock_edge), .clock_edge_right(clock_edge),
    .settings, .busy_mask(7'd0), .calibration_request(1'b0),
    .word_valid, .word_index, .word_data, .fragment_end, .fragment_good, .crc_error, .code_error,
    .link_aligned({LINKS{1'b1}}), .calibration_done({LINKS{1'b1}}), .calibrate(), .abort(),
    .accept(1'b0), .crossing_reset(1'b0), .event_reset(1'b0), .clock_fault(1'b0), .busy(),
    .processor_out,
    .crossing_aligned(), .counter_seeded(), .calibration_window(), .event_sent(), .slip_seen(),
    .core_status,
    .spy_access, .spy_write, .spy_address, .spy_data, .spy_done, .spy_read_data, .spy_known
  );

  logic        request = 1'b0;
  logic [15:0] request_address = '0;
  logic        request_tag = 1'b0;
  logic        acknowledge;
  logic [31:0] reply_data;
  logic [1:0]  reply_status;

  core_registers #(.LINKS(LINKS)) registers (
    .clock(clock_core), .reset(reset_core), .reset_power,
    .request, .request_write(1'b0), .request_address, .request_data(32'd0), .request_tag,
    .acknowledge, .reply_data, .reply_status, .reply_tag(),
    .calibration_toggle(1'b0), .status(core_status),
    .settings(), .busy_mask(), .calibration_request(),
    .spy_access, .spy_write, .spy_address, .spy_data, .spy_done, .spy_read_data, .spy_known
  );

  // register reads, four-phase
  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    @(posedge clock_core);
    request_address = address;
    request_tag     = ~request_tag;
    request         = 1'b1;
    wait (acknowledge);
    value = reply_data;
    @(posedge clock_core);
    request = 1'b0;
    wait (!acknowledge);
  endtask

  int failures = 0;

  initial begin
    logic [31:0] value;
    int          sent;

    if (!$value$plusargs("symbols=%d", symbols)) symbols = 2000;
    fast = $test$plusargs("fast");
    for (int s = 0; s < STREAM_LINKS; s++) cuts[s] = 0;

    #(40 * CROSSING);
    reset_power = 1'b0;
    #(4 * CROSSING);
    reset_word = 1'b0;
    reset_core = 1'b0;
    #(20 * CROSSING);

    // K27.7 without commas, one symbol every two or three word cycles as the
    // gearbox gives them out, or with +fast every second cycle throughout
    sent = 0;
    while (sent < symbols) begin
      @(posedge clock_word);
      #1;
      decoded_valid = 1'b1;
      sent++;
      @(posedge clock_word);
      #1;
      decoded_valid = 1'b0;
      if (!fast && sent % 2 == 0) @(posedge clock_word);
    end

    // three sweeps of the counters
    #(400 * CROSSING);

    for (int s = 0; s < STREAM_LINKS; s++) begin
      read_register(16'h0107 + 16'(16 * STREAM_LINK[s]), value);
      $display("link %0d: %0d symbols, %0d fragments cut, LINK_DROPPED %0d",
               STREAM_LINK[s], symbols, cuts[s], value);
      if (cuts[s] != symbols - 1) begin
        $display("FAIL link %0d: the framer cut %0d fragments, expected %0d", STREAM_LINK[s], cuts[s], symbols - 1);
        failures++;
      end
      if (value != 32'(cuts[s])) begin
        $display("FAIL link %0d: LINK_DROPPED %0d, fragments cut %0d", STREAM_LINK[s], value, cuts[s]);
        failures++;
      end
    end

    if (failures == 0) $display("PASS dropped count: %0d cut fragments counted on each of %0d links", cuts[0], STREAM_LINKS);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL dropped count: time-out");
    $finish;
  end

endmodule
