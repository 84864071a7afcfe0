module queue_checker
  import dmx_pkg::*;
(
  input logic       clock,
  input logic       reset,
  input logic       accept_valid,
  input accept_t    accept,
  input logic [6:0] level
);

  import assertion_pkg::fail;

  always @(posedge clock) begin
    if (!reset && accept_valid) begin
      accept_on_full_queue: assert (int'(level) < ACCEPT_QUEUE_DEPTH)
        else fail("accept_on_full_queue",
                  $sformatf("accept of crossing %0d event %0d finds the queue holding %0d of %0d",
                            accept.crossing, accept.event_number, level, ACCEPT_QUEUE_DEPTH));
    end
  end

endmodule
