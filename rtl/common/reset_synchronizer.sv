// asserts at once, releases two clock edges after the source falls
module reset_synchronizer (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  // Starts asserted, as the device's configuration leaves every flip-flop at
  // its reset value, so that a domain whose clock starts only after its
  // source reset has fallen (the core domain, whose PLL is held until the end
  // of the power-up count) still takes its reset at its first two clock edges.
  (* async_reg = "true", clock_crossing = "reset_synchronizer" *) logic [1:0] stage = 2'b11;

  // kept per instance, because synthesis would otherwise merge the identical
  // synchronizers of neighbouring units into one that fans out across the die
  (* keep, clock_crossing = "reset_synchronizer" *)
  always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in) stage <= 2'b11;
    else          stage <= {stage[0], 1'b0};
  end

  assign reset_out = stage[1];

endmodule
