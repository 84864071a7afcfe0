// No port accepts a transfer while the logic behind it is in reset. A reset is
// asserted at once and seen by registers at the next edge, so a transfer
// launched in the cycle in which it rose is not counted against it: every
// check takes the reset as held when it was also high at the previous edge.

// a transfer offered or taken while its side is in reset
module reset_idle_checker #(
  parameter string NAME = "port"
) (
  input logic clock,
  input logic reset,
  input logic valid
);

  import assertion_pkg::fail;

  int   taken = 0;
  logic reset_last = 1'b0;

  always @(posedge clock) begin
    if (valid && reset && reset_last) fail(NAME, "transfer while in reset");
    else if (valid) taken++;
    reset_last = reset;
  end

endmodule

// A pin or request sampled while the unit was in reset must not be acted on
// after it: every action needs a sample taken out of reset in the last WINDOW
// sample edges. An action is a pulse on taken or a change of count, other than
// count returning to zero in reset.
module reset_sample_checker #(
  parameter string NAME   = "pin",
  parameter int    WINDOW = 4,
  parameter int    WIDTH  = 1
) (
  input logic             sample_clock,
  input logic             clock,
  input logic             reset,
  input logic             request,
  input logic             taken,
  input logic [WIDTH-1:0] count
);

  import assertion_pkg::fail;

  logic [WINDOW-1:0] recent = '0;
  logic [WIDTH-1:0]  count_last;
  bit                started = 1'b0;
  int                actions = 0;
  logic              reset_last = 1'b0;

  always @(posedge sample_clock) recent <= {recent[WINDOW-2:0], request === 1'b1 && reset === 1'b0};

  always @(posedge clock) begin
    bit changed;
    changed = started && count !== count_last && !(reset && count == '0);
    if ((taken || changed) && reset && reset_last)
      fail(NAME, $sformatf("acted on while in reset (count %0d to %0d)", count_last, count));
    else if ((taken || changed) && recent == '0)
      fail(NAME, $sformatf("acted on with no sample out of reset in the last %0d (count %0d to %0d)",
                           WINDOW, count_last, count));
    else if (taken || changed)
      actions++;
    count_last = count;
    reset_last = reset;
    started = 1'b1;
  end

endmodule

// A unit of transfer (a fragment, a frame) is committed only when it started
// out of reset and no reset came before its commit. A commit is a rising edge
// of any bit of commit.
module reset_frame_checker #(
  parameter string NAME  = "frame",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             reset,
  input logic             start,
  input logic [WIDTH-1:0] commit
);

  import assertion_pkg::fail;

  bit               open = 1'b0;
  bit               clean = 1'b0;
  logic [WIDTH-1:0] commit_last = '0;
  int               committed = 0;
  logic             reset_last = 1'b0;

  always @(posedge clock) begin
    bit rising;
    rising = (commit & ~commit_last) != '0;
    commit_last = commit;
    if (rising) begin
      if (reset && reset_last) fail(NAME, "committed while in reset");
      else if (!open) fail(NAME, "committed with no start seen since the last reset");
      else if (!clean) fail(NAME, "committed after a reset that came after its start");
      else committed++;
      open = 1'b0;
    end
    if (reset) begin
      clean = 1'b0;
    end else if (start) begin
      open = 1'b1;
      clean = 1'b1;
    end
    reset_last = reset;
  end

endmodule

// Words read from a crossing memory must have been written since the last
// reset of both sides, and none is read while the write side is in reset.
module reset_crossing_checker #(
  parameter string NAME = "crossing"
) (
  input logic write_clock,
  input logic write_reset,
  input logic write,
  input logic read_clock,
  input logic read_reset,
  input logic read
);

  import assertion_pkg::fail;

  int   available = 0;
  int   read_words = 0;
  logic write_reset_last = 1'b0;

  always @(posedge write_clock) begin
    if (write_reset) available = 0;
    else if (write) available++;
  end

  always @(posedge read_clock) begin
    if (read_reset) begin
      available = 0;
    end else if (read) begin
      if (write_reset && write_reset_last) fail(NAME, "word read while the write side is in reset");
      else if (available == 0) fail(NAME, "word read that was not written since the last reset");
      else available--;
      read_words++;
    end
    write_reset_last = write_reset;
  end

endmodule

// The far side answers a request only after it has seen the request line low
// since its own reset, and never while in reset.
module reset_handshake_checker #(
  parameter string NAME = "handshake"
) (
  input logic clock,
  input logic reset,
  input logic request,
  input logic acknowledge
);

  import assertion_pkg::fail;

  bit   seen_low = 1'b0;
  logic acknowledge_last = 1'b0;
  logic reset_last = 1'b0;
  int   answered = 0;

  always @(posedge clock) begin
    if (acknowledge && !acknowledge_last) begin
      if (reset && reset_last) fail(NAME, "answered while in reset");
      else if (!seen_low) fail(NAME, "answered a request not seen low since the reset or the last answer");
      else answered++;
      seen_low = 1'b0;
    end
    acknowledge_last = acknowledge;
    reset_last = reset;
    if (reset) seen_low = 1'b0;
    else if (request === 1'b0 && !acknowledge) seen_low = 1'b1;
  end

endmodule

// A domain's power-up reset is high at the domain's first clock edge, so that
// every register of the domain takes its reset value. A reset that has fallen
// before the clock starts is never seen by the registers behind it.
module reset_power_up_checker #(
  parameter string NAME = "domain"
) (
  input logic clock,
  input logic reset
);

  import assertion_pkg::fail;

  bit first = 1'b1;

  always @(posedge clock) begin
    if (first && reset !== 1'b1) fail(NAME, "power-up reset not high at the first clock edge");
    first = 1'b0;
  end

endmodule
