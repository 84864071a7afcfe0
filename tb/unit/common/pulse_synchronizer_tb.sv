`timescale 1ps/1fs

module pulse_synchronizer_tb;

  // word clock into core clock, as the link and processor counts cross
  localparam real CROSSING         = 24951.0;
  localparam real SOURCE_HALF      = CROSSING / 6.0;
  localparam real DESTINATION_HALF = CROSSING / 4.0;
  localparam int  SPACING          = 8;

  logic       source_clock = 1'b0;
  logic       destination_clock = 1'b0;
  logic       source_reset = 1'b1;
  logic       destination_reset = 1'b1;
  logic       power_reset = 1'b1;
  logic [1:0] pulse = '0;
  logic [1:0] seen;

  // the synchronizer takes the power-up reset only, and a source in reset makes no pulse
  pulse_synchronizer #(.WIDTH(2)) dut (
    .source_clock, .pulse(source_reset ? 2'b00 : pulse),
    .destination_clock, .destination_reset_power(power_reset), .seen
  );

  real phase;

  initial begin
    if (!$value$plusargs("phase=%f", phase)) phase = 1234.5;
    forever #(SOURCE_HALF) source_clock = ~source_clock;
  end

  initial begin
    #(phase);
    forever #(DESTINATION_HALF) destination_clock = ~destination_clock;
  end

  // counts as the register file takes them, which is held in the core reset
  int counted [2];
  int sent [2];
  int failures;
  int checks;

  always @(posedge destination_clock)
    if (!destination_reset)
      for (int i = 0; i < 2; i++) counted[i] += int'(seen[i]);

  task automatic expect_counts(string step, int low0, int high0, int low1, int high1, bit show = 1'b0);
    checks++;
    if (show) $display("%s: counted %0d and %0d", step, counted[0], counted[1]);
    if (counted[0] < low0 || counted[0] > high0 || counted[1] < low1 || counted[1] > high1) begin
      failures++;
      if (failures > 20) return;
      if (low0 == high0 && low1 == high1)
        $display("FAIL %s: counted %0d and %0d, expected %0d and %0d", step, counted[0], counted[1], low0, low1);
      else
        $display("FAIL %s: counted %0d and %0d, expected %0d to %0d and %0d to %0d", step, counted[0],
                 counted[1], low0, high0, low1, high1);
    end
  endtask

  task automatic expect_exact(string step, bit show = 1'b0);
    expect_counts(step, sent[0], sent[0], sent[1], sent[1], show);
  endtask

  // later steps are judged on their own pulses
  task automatic rebase();
    counted[0] = sent[0];
    counted[1] = sent[1];
  endtask

  // bit 0 takes every pulse, bit 1 every other one
  // a pulse counts as sent when the edge that takes it finds the source out of reset
  int  may_lose;
  real last_pulse;

  task automatic send_pulses(int count);
    repeat (count) begin
      @(posedge source_clock);
      #(100.0);
      pulse = {sent[0] % 2 == 0, 1'b1};
      @(posedge source_clock);
      if (!source_reset) begin
        sent[0]++;
        if (pulse[1]) sent[1]++;
        if (destination_reset) may_lose++;
        last_pulse = $realtime;
      end
      #(100.0);
      pulse = '0;
      repeat (SPACING - 2) @(posedge source_clock);
    end
  endtask

  // asserted at once, released on the side's own clock
  task automatic reset_source(int cycles);
    #(377.0);
    source_reset = 1'b1;
    repeat (cycles) @(posedge source_clock);
    #(100.0);
    source_reset = 1'b0;
  endtask

  task automatic reset_destination(int cycles);
    #(611.0);
    destination_reset = 1'b1;
    if ($realtime - last_pulse < 8.0 * DESTINATION_HALF) may_lose++;
    repeat (cycles) @(posedge destination_clock);
    #(100.0);
    destination_reset = 1'b0;
  endtask

  task automatic settle();
    repeat (8) @(posedge destination_clock);
    #(100.0);
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("pulse_synchronizer: phase %0.1f ps, seed %0d", phase, seed);
    void'($urandom(seed));

    fork
      begin
        repeat (4) @(posedge source_clock);
        #(100.0);
        source_reset = 1'b0;
      end
      begin
        repeat (4) @(posedge destination_clock);
        #(100.0);
        power_reset = 1'b0;
        destination_reset = 1'b0;
      end
    join
    repeat (4) @(posedge destination_clock);

    // each side reset alone with an odd count so far
    send_pulses(21);
    settle();
    expect_exact("21 pulses", 1'b1);
    reset_source(10);
    settle();
    expect_exact("source reset", 1'b1);

    // the receivers are released two word cycles after the side's reset
    repeat (2) @(posedge source_clock);
    send_pulses(21);
    settle();
    expect_exact("21 more pulses", 1'b1);
    reset_destination(10);
    settle();
    expect_exact("destination reset", 1'b1);
    rebase();

    // a pulse just after the destination leaves reset
    repeat (3) @(posedge destination_clock);
    send_pulses(1);
    settle();
    expect_exact("pulse after the destination reset", 1'b1);
    rebase();

    // both sides together, as a clock loss resets them
    fork
      reset_source(12);
      reset_destination(8);
    join
    settle();
    expect_exact("both sides reset", 1'b1);
    rebase();

    // random counts and resets of either side, both parities
    for (int round = 0; round < 200; round++) begin
      send_pulses($urandom_range(0, 5));
      settle();
      case ($urandom_range(0, 2))
        0: reset_source($urandom_range(1, 20));
        1: reset_destination($urandom_range(1, 20));
        default: fork
          reset_source($urandom_range(1, 20));
          reset_destination($urandom_range(1, 20));
        join
      endcase
      repeat ($urandom_range(2, 5)) @(posedge source_clock);
      settle();
      expect_exact($sformatf("round %0d", round));
      rebase();
    end

    // a reset of either side in mid-traffic: a pulse in flight at a destination
    // reset, or sent into it, may be lost, but none may be added
    for (int round = 0; round < 100; round++) begin
      may_lose = 0;
      fork
        send_pulses($urandom_range(4, 12));
        begin
          repeat ($urandom_range(1, 60)) @(posedge source_clock);
          if (round % 2 == 0) reset_source($urandom_range(1, 12));
          else                reset_destination($urandom_range(1, 8));
        end
      join
      repeat (2) @(posedge source_clock);
      settle();
      expect_counts($sformatf("reset in mid-traffic %0d", round), sent[0] - may_lose, sent[0],
                    sent[1] - may_lose, sent[1]);
      rebase();
    end

    $display("pulse_synchronizer: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
