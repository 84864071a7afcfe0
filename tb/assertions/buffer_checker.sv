module buffer_checker
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input logic                            clock,
  input logic                            reset,
  input logic                            complete,
  input logic [PROCESSOR_BITS-1:0]       processor,
  input logic [PROCESSORS-1:0][3:0]      fill
);

  import assertion_pkg::fail;

  // one report for each event that finds its buffer full
  bit reported;

  always @(posedge clock) begin
    if (reset || !complete) begin
      reported = 1'b0;
    end else if (!reported) begin
      issue_on_full_buffer: assert (int'(fill[processor]) < buffer_capacity(LINKS))
        else begin
          fail("issue_on_full_buffer",
               $sformatf("complete event for processor %0d waits on a buffer holding %0d of %0d events",
                         processor, fill[processor], buffer_capacity(LINKS)));
          reported = 1'b1;
        end
    end
  end

endmodule
