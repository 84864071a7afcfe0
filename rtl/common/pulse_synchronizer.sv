// one pulse in, one pulse out, per bit: the source toggles a level that the
// destination follows through two stages; pulses on one bit must be at least
// three destination cycles apart
module pulse_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             source_clock,
  input  logic [WIDTH-1:0] pulse,
  input  logic             destination_clock,
  input  logic             destination_reset_power,
  output logic [WIDTH-1:0] seen
);

  // The toggle is cleared by no domain reset, and the destination stages only
  // by the power-up reset, so that a reset of one side alone cannot leave the
  // two toggles unequal. A pulse cut short by the source reset may or may not
  // be taken.
  (* clock_crossing = "pulse_synchronizer" *) logic [WIDTH-1:0] toggle = '0;
  (* clock_crossing = "pulse_synchronizer" *) logic [WIDTH-1:0] toggle_seen, toggle_last;

  always_ff @(posedge source_clock) toggle <= toggle ^ pulse;

  synchronizer #(.WIDTH(WIDTH)) toggle_sync (
    .clock(destination_clock), .reset(destination_reset_power), .in(toggle), .out(toggle_seen)
  );

  always_ff @(posedge destination_clock or posedge destination_reset_power) begin
    if (destination_reset_power) toggle_last <= '0;
    else                         toggle_last <= toggle_seen;
  end

  assign seen = toggle_seen ^ toggle_last;

endmodule
