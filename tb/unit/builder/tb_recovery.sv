`timescale 1ns/1ps

module tb_recovery;
  import dmx_pkg::*;

  localparam int LINKS = 20;

  // crossing-derived clocks stop together with the crossing clock
  logic running = 1;
  logic clock_monitor = 0;
  logic clock_reference = 0;
  logic clock_core = 0;
  logic clock_word = 0;
  logic clock_ethernet = 0;

  always #20 clock_monitor = !clock_monitor;
  always #4 clock_ethernet = !clock_ethernet;
  always #12.475 if (running) clock_reference = !clock_reference;
  always #6.2375 if (running) clock_core = !clock_core;
  always #4.158 if (running) clock_word = !clock_word;

  logic        pll_locked = 1;
  logic [23:0] stable_time = 200;
  config_t     settings;

  logic reset_monitor, reset_core, reset_word_left, reset_word_right, reset_ethernet;
  logic core_held, busy;
  logic clock_present, locked, clock_good, clock_lost;
  logic busy_core;
  logic reset_power;

  clock_monitor monitor (
    .clock           (clock_monitor),
    .reset           (reset_monitor),
    .clock_reference (clock_reference),
    .pll_locked      (pll_locked),
    .stable_time     (stable_time),
    .clock_present   (clock_present),
    .locked          (locked),
    .clock_good      (clock_good),
    .clock_lost      (clock_lost)
  );

  reset_control resets (
    .clock_monitor      (clock_monitor),
    .clock_core         (clock_core),
    .clock_word_left    (clock_word),
    .clock_word_right   (clock_word),
    .clock_ethernet     (clock_ethernet),
    .clock_good         (clock_good),
    .ethernet_locked    (1'b1),
    .control_reset_core (1'b0),
    .control_reset_word (1'b0),
    .busy_core          (busy_core),
    .reset_monitor      (reset_monitor),
    .crossing_pll_reset (),
    .edge_stop          (),
    .divider_reset      (),
    .reset_core         (reset_core),
    .reset_word_left    (reset_word_left),
    .reset_word_right   (reset_word_right),
    .reset_ethernet     (reset_ethernet),
    .core_held          (core_held),
    .busy               (busy)
  );

  reset_synchronizer power_sync (.clock(clock_core), .reset_in(reset_monitor), .reset_out(reset_power));

  logic accept_pin = 0;
  logic crossing_reset_pin = 0;
  logic counter_seeded, crossing_aligned;

  timing_unit #(.LINKS(LINKS)) timing (
    .clock                 (clock_core),
    .reset                 (reset_core),
    .reset_power           (reset_power),
    .settings              (settings),
    .busy_mask             ('0),
    .calibration_request   (1'b0),
    .accept_pin            (accept_pin),
    .crossing_reset_pin    (crossing_reset_pin),
    .event_reset_pin       (1'b0),
    .accept_valid          (),
    .accept                (),
    .accept_reset_count    (),
    .accept_seen           (),
    .crossing              (),
    .crossing_time         (),
    .phase                 (),
    .crossing_aligned      (crossing_aligned),
    .counter_seeded        (counter_seeded),
    .event_reset_count     (),
    .resync_count          (),
    .seed                  (1'b0),
    .seed_value            ('0),
    .fifo_fill             ('0),
    .buffer_fill           ('0),
    .queue_level           ('0),
    .clock_fault           (!clock_good),
    .link_aligned          ({LINKS{!reset_word_left}}),
    .link_up               (),
    .busy_sources          (),
    .busy                  (busy_core),
    .calibrate             (),
    .abort                 (),
    .calibration_done      ('0),
    .calibration_window    (),
    .calibration_completed (),
    .calibration_aborted   ()
  );

  int errors = 0;
  int losses = 0;
  realtime word_release, core_release;

  always @(posedge clock_monitor) if (clock_lost) losses++;
  always @(negedge reset_word_left) word_release = $realtime;
  always @(negedge reset_core) core_release = $realtime;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  task automatic crossing_reset();
    @(negedge clock_core);
    crossing_reset_pin <= 1;
    repeat (2) @(negedge clock_core);
    crossing_reset_pin <= 0;
  endtask

  // busy must hold for the whole interval
  task automatic hold_busy(realtime interval, string what);
    realtime finish;
    bit      dropped;
    finish  = $realtime + interval;
    dropped = 0;
    while ($realtime < finish) begin
      @(posedge clock_monitor);
      if (!busy) dropped = 1;
    end
    check(!dropped, $sformatf("%s: busy fell", what));
  endtask

  task automatic wait_ready(string what);
    realtime limit;
    limit = $realtime + 100us;
    while ((reset_core || reset_word_left) && $realtime < limit) @(posedge clock_monitor);
    check(!reset_core && !reset_word_left, $sformatf("%s: resets not released", what));
    check(word_release < core_release, $sformatf("%s: core released before the word domains", what));
  endtask

  task automatic expect_busy_falls(string what);
    realtime limit;
    limit = $realtime + 2us;
    while (busy && $realtime < limit) @(posedge clock_monitor);
    check(!busy, $sformatf("%s: busy stays high", what));
    check(!counter_seeded, $sformatf("%s: counter seeded", what));
  endtask

  initial begin
    settings = default_config(LINKS);

    // power-up
    #1us;
    check(busy && reset_core && reset_word_left, "power-up: busy low or domains released");
    wait_ready("power-up");
    hold_busy(2us, "before the crossing-counter reset");
    crossing_reset();
    expect_busy_falls("power-up");

    // crossing clock stopped for 1 ms
    running    = 0;
    pll_locked = 0;
    #30us;
    check(busy && core_held && reset_core, "clock stopped: busy or core reset not raised");
    check(losses == 1, $sformatf("clock stopped: %0d losses counted", losses));
    hold_busy(970us, "clock stopped");

    // clock back; PLL locks a little later
    running = 1;
    #20us;
    pll_locked = 1;
    hold_busy(8us, "clock returning");
    wait_ready("clock return");
    check(core_release > word_release, "clock return: core released first");
    hold_busy(2us, "after return, before the crossing-counter reset");
    crossing_reset();
    expect_busy_falls("clock return");

    // crossing clock stopped with the PLL still showing lock
    running = 0;
    #30us;
    check(busy && core_held && reset_core, "clock stopped, PLL locked: busy or core reset not raised");
    check(losses == 2, $sformatf("clock stopped, PLL locked: %0d losses counted", losses));
    hold_busy(170us, "clock stopped, PLL locked");
    running = 1;
    hold_busy(8us, "clock returning, PLL locked");
    wait_ready("clock return, PLL locked");
    crossing_reset();
    expect_busy_falls("clock return, PLL locked");

    if (errors == 0) $display("PASS tb_recovery");
    else $fatal(1, "tb_recovery: %0d failures", errors);
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "tb_recovery: time-out");
  end

endmodule
