`timescale 1ps/1ps

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output logic Z,
  output CFLAG
);

  // The 25 ps tap is an assumed figure (not in the device database). Override it
  // with +delayf_tap_ps=N.
  localparam int TAPS = 128;
  localparam int START = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  real tap_ps = 25.0;
  int  tap = START;

  initial begin
    if ($value$plusargs("delayf_tap_ps=%f", tap_ps)) ;
  end

  // LOADN low returns to the start value; DIRECTION is taken at the falling edge of MOVE (0 up, 1 down)
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN) tap = START;
    else if (!DIRECTION && tap < TAPS - 1) tap = tap + 1;
    else if (DIRECTION && tap > 0) tap = tap - 1;
  end

  assign CFLAG = (!DIRECTION && tap == TAPS - 1) || (DIRECTION && tap == 0);

  // transport delay, so every edge survives when the delay exceeds a bit time
  realtime due [$];
  logic    level [$];
  event    queued;

  always @(A) begin
    due.push_back($realtime + tap * tap_ps);
    level.push_back(A);
    -> queued;
  end

  always begin
    if (due.size() == 0) @(queued);
    if (due[0] > $realtime) #(due[0] - $realtime);
    Z = level.pop_front();
    void'(due.pop_front());
  end

endmodule

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  // a DELAYF that never moves, with the same assumed tap
  DELAYF #(.DEL_MODE(DEL_MODE), .DEL_VALUE(DEL_VALUE)) line (
    .A(A), .LOADN(1'b1), .MOVE(1'b1), .DIRECTION(1'b0), .Z(Z), .CFLAG()
  );

endmodule
