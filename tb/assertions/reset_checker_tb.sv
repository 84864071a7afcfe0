`timescale 1ns/1ps

// Every reset checker on clean traffic, then once on each planted violation,
// each of which must be reported.
module reset_checker_tb;

  logic clock = 1'b0;
  logic other_clock = 1'b0;
  always #5 clock = !clock;
  always #4 other_clock = !other_clock;

  // pins are sampled between the stimulus edge and the checking edge
  logic sample_clock = 1'b0;
  always @(clock) sample_clock <= #2 !clock;

  logic reset = 1'b1;
  logic other_reset = 1'b1;

  // stimulus of every checker
  logic       idle_valid = 1'b0;
  logic       pin = 1'b0;
  logic       taken = 1'b0;
  logic [7:0] count = '0;
  logic       start = 1'b0;
  logic [1:0] commit = '0;
  logic       write = 1'b0;
  logic       read = 1'b0;
  logic       request = 1'b0;
  logic       acknowledge = 1'b0;

  reset_idle_checker #(.NAME("idle")) idle (.clock, .reset, .valid(idle_valid));

  reset_sample_checker #(.NAME("sample"), .WIDTH(8)) sample (
    .sample_clock, .clock, .reset, .request(pin), .taken, .count
  );

  reset_frame_checker #(.NAME("frame"), .WIDTH(2)) frame (.clock, .reset, .start, .commit);

  reset_crossing_checker #(.NAME("crossing")) crossing (
    .write_clock(other_clock), .write_reset(other_reset), .write, .read_clock(clock), .read_reset(reset), .read
  );

  reset_handshake_checker #(.NAME("handshake")) handshake (.clock, .reset, .request, .acknowledge);

  // a domain whose reset is high from time zero, and a planted one whose clock
  // starts only after its reset has fallen
  logic late_clock = 1'b0;
  logic late_reset = 1'b1;
  bit   late_run = 1'b0;
  always #5 if (late_run) late_clock = !late_clock;

  reset_power_up_checker #(.NAME("power-up")) power_up (.clock, .reset);
  reset_power_up_checker #(.NAME("late power-up")) late_power_up (.clock(late_clock), .reset(late_reset));

  int checks = 0;
  int missed = 0;

  task automatic cycles(int number);
    repeat (number) @(negedge clock);
  endtask

  task automatic release_resets();
    cycles(2);
    reset = 1'b0;
    other_reset = 1'b0;
    cycles(2);
  endtask

  task automatic enter_reset();
    reset = 1'b1;
    other_reset = 1'b1;
    cycles(2);
  endtask

  // clean traffic must raise nothing; a case must raise exactly its checker
  task automatic expect_failures(string what, int failures_before, bit planted);
    int raised;
    raised = assertion_pkg::failures - failures_before;
    checks++;
    if (planted && raised == 0) begin
      missed++;
      $display("MISSED %s: no assertion raised", what);
    end else if (!planted && raised != 0) begin
      missed++;
      $display("MISSED %s: %0d assertions on clean traffic", what, raised);
    end else begin
      $display("%s: %0d assertions, as expected", what, raised);
    end
  endtask

  // clean traffic on every checker
  task automatic clean_traffic();
    // a pin high out of reset, acted on a cycle later
    pin = 1'b1;
    cycles(1);
    pin = 1'b0;
    taken = 1'b1;
    count++;
    cycles(1);
    taken = 1'b0;

    idle_valid = 1'b1;
    cycles(1);
    idle_valid = 1'b0;

    start = 1'b1;
    cycles(1);
    start = 1'b0;
    cycles(3);
    commit = 2'b10;
    cycles(1);
    commit = 2'b00;

    @(negedge other_clock) write = 1'b1;
    @(negedge other_clock) write = 1'b0;
    cycles(3);
    read = 1'b1;
    cycles(1);
    read = 1'b0;

    request = 1'b1;
    cycles(3);
    acknowledge = 1'b1;
    cycles(2);
    request = 1'b0;
    cycles(2);
    acknowledge = 1'b0;
    cycles(2);
  endtask

  initial begin
    int failures_before;

    failures_before = assertion_pkg::failures;
    release_resets();
    clean_traffic();
    expect_failures("clean traffic", failures_before, 1'b0);

    // a transfer launched just before an asynchronous reset rose is not held against it
    failures_before = assertion_pkg::failures;
    idle_valid = 1'b1;
    #2 reset = 1'b1;
    cycles(1);
    idle_valid = 1'b0;
    release_resets();
    expect_failures("transfer launched before the reset rose", failures_before, 1'b0);

    // a transfer while in reset
    enter_reset();
    failures_before = assertion_pkg::failures;
    idle_valid = 1'b1;
    cycles(1);
    idle_valid = 1'b0;
    expect_failures("transfer in reset", failures_before, 1'b1);
    release_resets();

    // a pin sampled only in the last cycles of reset, acted on after it
    enter_reset();
    pin = 1'b1;
    cycles(2);
    failures_before = assertion_pkg::failures;
    reset = 1'b0;
    other_reset = 1'b0;
    pin = 1'b0;
    cycles(1);
    count++;
    cycles(1);
    expect_failures("pin sampled in reset, acted on after it", failures_before, 1'b1);

    // a count advanced in reset
    enter_reset();
    failures_before = assertion_pkg::failures;
    pin = 1'b1;
    cycles(1);
    count++;
    cycles(1);
    pin = 1'b0;
    expect_failures("count advanced in reset", failures_before, 1'b1);
    release_resets();

    // a frame started failures_before a reset and committed after it
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    enter_reset();
    release_resets();
    failures_before = assertion_pkg::failures;
    commit = 2'b01;
    cycles(1);
    commit = 2'b00;
    expect_failures("frame committed across a reset", failures_before, 1'b1);

    // the write side alone reset while words are waiting, then a read
    @(negedge other_clock) write = 1'b1;
    @(negedge other_clock) write = 1'b0;
    other_reset = 1'b1;
    cycles(2);
    failures_before = assertion_pkg::failures;
    read = 1'b1;
    cycles(1);
    read = 1'b0;
    expect_failures("word read while the write side is in reset", failures_before, 1'b1);
    other_reset = 1'b0;
    cycles(2);

    // the write side alone reset and released, then a word read that it never wrote
    @(negedge other_clock) write = 1'b1;
    @(negedge other_clock) write = 1'b0;
    other_reset = 1'b1;
    cycles(2);
    other_reset = 1'b0;
    cycles(2);
    failures_before = assertion_pkg::failures;
    read = 1'b1;
    cycles(1);
    read = 1'b0;
    expect_failures("word read that the write side did not write since its reset", failures_before, 1'b1);

    // a request held high through the reset and answered after it
    request = 1'b1;
    enter_reset();
    release_resets();
    failures_before = assertion_pkg::failures;
    acknowledge = 1'b1;
    cycles(1);
    expect_failures("request held through a reset answered", failures_before, 1'b1);
    request = 1'b0;
    cycles(2);
    acknowledge = 1'b0;
    cycles(2);

    // a power-up reset that falls before its domain's clock starts
    late_reset = 1'b0;
    cycles(2);
    failures_before = assertion_pkg::failures;
    late_run = 1'b1;
    cycles(2);
    expect_failures("power-up reset released before its clock started", failures_before, 1'b1);

    // clean again after the planted cases
    failures_before = assertion_pkg::failures;
    clean_traffic();
    expect_failures("clean traffic after the cases", failures_before, 1'b0);

    $display("reset checkers: %0d checks, %0d failed", checks, missed);
    $finish;
  end

endmodule
