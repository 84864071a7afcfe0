`timescale 1ns/1ps

module tb_timing_unit;
  import dmx_pkg::*;

  localparam int LINKS = 20;

  logic clock = 0;
  always #6.2375 clock = !clock;

  logic                          reset = 1;
  logic                          reset_power = 1;
  config_t                       settings;
  logic [6:0]                    busy_mask = '0;
  logic                          calibration_request = 0;
  logic                          accept_pin = 0;
  logic                          crossing_reset_pin = 0;
  logic                          event_reset_pin = 0;
  logic                          accept_valid;
  accept_t                       accept;
  logic [7:0]                    accept_reset_count;
  logic                          accept_seen;
  logic [CROSSING_BITS-1:0]      crossing;
  logic [15:0]                   crossing_time;
  logic                          phase;
  logic                          crossing_aligned;
  logic                          counter_seeded;
  logic [7:0]                    event_reset_count;
  logic [7:0]                    resync_count;
  logic                          seed = 0;
  logic [EVENT_BITS-1:0]         seed_value = '0;
  logic [LINKS-1:0][7:0]         fifo_fill = '0;
  logic [PROCESSORS-1:0][3:0]    buffer_fill = '0;
  logic [6:0]                    queue_level = '0;
  logic                          clock_fault = 0;
  logic [LINKS-1:0]              link_aligned = '1;
  logic [LINKS-1:0]              link_up;
  logic [6:0]                    busy_sources;
  logic                          busy;
  logic                          calibrate;
  logic                          abort;
  logic [LINKS-1:0]              calibration_done = '0;
  logic                          calibration_window;
  logic                          calibration_completed;
  logic                          calibration_aborted;
  logic                          busy_crossing;
  logic [PROCESSORS-1:0]         buffer_held;
  logic                          resynchronized;
  logic [15:0]                   window_last;
  logic [15:0]                   window_longest;

  timing_unit #(.LINKS(LINKS)) dut (.*);

  int errors = 0;
  int seen_count = 0;
  int completed_count = 0;
  int aborted_count = 0;
  accept_t accepts [$];
  logic [7:0] reset_counts [$];

  always @(posedge clock) begin
    if (accept_valid) begin
      accepts.push_back(accept);
      reset_counts.push_back(accept_reset_count);
    end
    if (accept_seen) seen_count++;
    if (calibration_completed) completed_count++;
    if (calibration_aborted) aborted_count++;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // one crossing of the trigger signals, two core cycles
  task automatic crossing_of(bit accept_level = 0, bit crossing_reset_level = 0, bit event_reset_level = 0);
    @(negedge clock);
    accept_pin         <= accept_level;
    crossing_reset_pin <= crossing_reset_level;
    event_reset_pin    <= event_reset_level;
    @(negedge clock);
  endtask

  task automatic crossings(int count);
    repeat (count) crossing_of();
  endtask

  task automatic expect_accept(bit numbered, int crossing_number, int number, string what);
    crossings(3);
    if (accepts.size() == 0) begin
      fail($sformatf("%s: no accept", what));
    end else begin
      accept_t a;
      a = accepts.pop_front();
      void'(reset_counts.pop_front());
      check(a.numbered == numbered && a.crossing == 12'(crossing_number) && a.event_number == 20'(number),
            $sformatf("%s: accept %0b/%0d/%0d, expected %0b/%0d/%0d", what,
                      a.numbered, a.crossing, a.event_number, numbered, crossing_number, number));
    end
    check(accepts.size() == 0, $sformatf("%s: extra accepts", what));
  endtask

  initial begin
    settings = default_config(LINKS);
    settings.crossing_offset      = 100;
    settings.calibration_interval = 0;
    repeat (3) @(negedge clock);
    reset_power <= 0;
    reset       <= 0;
    crossings(4);

    // not aligned: busy, accepts not taken
    check(busy && busy_sources[5], "unaligned: not busy");
    crossing_of(1);
    crossings(3);
    check(seen_count == 1 && accepts.size() == 0, "unaligned: accept queued");

    // crossing-counter reset with an accept in the same crossing
    crossing_of(1, 1);
    expect_accept(0, 100, 0, "reset crossing");
    crossings(2);
    check(!busy && !counter_seeded, "aligned: busy without seeding");
    crossing_of(1);
    expect_accept(0, 106, 1, "unnumbered");

    // wrap at the end of the orbit
    settings.crossing_offset = 3560;
    crossing_of(0, 1);
    crossings(5);
    crossing_of(1);
    expect_accept(0, 2, 2, "orbit end");
    settings.crossing_offset = 100;

    // seeding from the builder
    @(negedge clock);
    seed       <= 1;
    seed_value <= 1000;
    @(negedge clock);
    seed <= 0;
    crossing_of(1);
    expect_accept(1, 7, 1003, "seeded");
    check(counter_seeded && resync_count == 1, "seeded: status");

    // event-counter reset with and without an accept
    crossing_of(1, 0, 1);
    expect_accept(1, 11, 0, "event reset");
    check(event_reset_count == 1, "event reset: count");
    crossing_of(1);
    expect_accept(1, 15, 1, "after event reset");
    crossing_of(0, 0, 1);
    crossing_of(1);
    expect_accept(1, 20, 0, "event reset alone");
    check(event_reset_count == 2, "event reset alone: count");

    // an accept in every crossing
    crossing_of(1);
    crossing_of(1);
    crossing_of(1);
    crossings(3);
    check(accepts.size() == 3, $sformatf("consecutive: %0d accepts", accepts.size()));
    for (int i = 0; i < 3 && accepts.size() != 0; i++) begin
      accept_t a;
      a = accepts.pop_front();
      check(a.crossing == 12'(24 + i) && a.event_number == 20'(1 + i), "consecutive: numbers");
    end
    reset_counts.delete();

    // busy sources and the mask
    fifo_fill[3] = 8'(DEFAULT_FIFO_WATERMARK);
    crossings(3);
    check(busy && busy_sources[0], "fifo watermark: not busy");
    busy_mask = 7'b1;
    crossings(2);
    check(!busy, "fifo watermark: mask ignored");
    busy_mask = '0;
    fifo_fill[3] = 0;
    buffer_fill[9] = 4'(default_buffer_watermark(LINKS) - 1);
    crossings(3);
    check(!busy, "buffer watermark: busy one event below it");
    buffer_fill[9] = 4'(default_buffer_watermark(LINKS));
    crossings(3);
    check(busy && busy_sources[1], "buffer watermark: not busy");
    buffer_fill[9] = 0;
    queue_level = 7'(DEFAULT_QUEUE_WATERMARK);
    crossings(3);
    check(busy && busy_sources[2], "queue watermark: not busy");
    queue_level = 0;
    link_aligned[2] = 0;
    crossings(3);
    check(busy && busy_sources[4] && !link_up[2], "link lost: not busy");
    settings.link_enable[2] = 0;
    crossings(3);
    check(!busy, "disabled link: busy");
    settings.link_enable[2] = 1;
    link_aligned[2] = 1;
    crossings(3);
    check(!busy, "all clear: busy");

    // calibration window on request, completed by the receivers
    settings.quiet_time   = 10;
    settings.window_limit = 40;
    @(negedge clock);
    calibration_request <= 1;
    @(negedge clock);
    calibration_request <= 0;
    crossings(3);
    check(calibration_window && busy && busy_sources[6] && !calibrate, "window: not raised");
    crossings(12);
    check(calibrate && !abort, "window: receivers not asked");
    calibration_done = '1;
    crossings(3);
    check(!calibrate && !calibration_window && completed_count == 1, "window: not ended by the receivers");
    calibration_done = '0;
    crossings(3);
    check(!busy, "window: busy after the end");

    // an accept during a window opened by the interval aborts it
    settings.calibration_interval = 30;
    crossings(45);
    check(calibrate, "abort: window not open");
    crossing_of(1);
    crossings(2);
    check(calibrate && abort && aborted_count == 1, "abort: not aborted");
    accepts.delete();
    reset_counts.delete();
    calibration_done = '1;
    crossings(3);
    check(!calibrate && !abort && !calibration_window, "abort: receivers' return not seen");
    settings.calibration_interval = 0;
    calibration_done = '0;
    crossings(3);

    // window limit
    @(negedge clock);
    calibration_request <= 1;
    @(negedge clock);
    calibration_request <= 0;
    crossings(14);
    check(calibrate, "limit: window not open");
    crossings(42);
    check(!calibrate && !calibration_window && completed_count == 2, "limit: window not closed");

    // core reset keeps the counts and clears the alignment
    @(negedge clock);
    reset <= 1;
    @(negedge clock);
    reset <= 0;
    crossings(2);
    check(busy && !crossing_aligned && !counter_seeded, "core reset: alignment kept");
    check(event_reset_count == 2 && resync_count == 1, "core reset: counts lost");
    crossing_of(1, 1);
    expect_accept(0, 100, 0, "first crossing after core reset");

    if (errors == 0) $display("PASS tb_timing_unit");
    else $fatal(1, "tb_timing_unit: %0d failures", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_timing_unit: time-out");
  end

endmodule
