// The event masks reach the output ports as three 32-bit words on one bus, a
// word a core cycle from the cycle after the crossbar's issue, so that each
// port writes them into a block RAM beside its header queue instead of
// queueing them in distributed RAM.
module header_tail
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                      clock_core,
  input  logic                      reset_core,
  input  logic                      issue,
  input  event_t                    issued,
  output logic [1:0]                step,
  output logic [PROCESSOR_BITS-1:0] processor,
  output logic [31:0]               word
);

  localparam logic [MAX_LINKS-1:0] LINK_MASK = MAX_LINKS'((64'd1 << LINKS) - 1);

  // header slots 8 to 0, slot 0 in the top byte of word 2
  logic [95:0] fields;
  logic [63:0] later;

  assign fields = {24'(issued.header.empty_mask & LINK_MASK), 24'(issued.header.mismatch_mask & LINK_MASK),
                   24'(issued.header.error_mask & LINK_MASK), 24'd0};

  // Words 0 to 2 in the three cycles after the issue, step 3 when idle. Each
  // side has its own bus, kept apart from the other side's.
  (* keep *)
  always_ff @(posedge clock_core) begin
    if (reset_core)        step <= 2'd3;
    else if (issue)        step <= 2'd0;
    else if (step != 2'd3) step <= step + 2'd1;

    if (issue) processor <= issued.processor;

    word         <= issue ? fields[95:64] : later[63:32];
    later[63:32] <= issue ? fields[63:32] : later[31:0];
    if (issue) later[31:0] <= fields[31:0];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock_core) begin
    if (!reset_core && issue) begin
      tail_whole: assert (step >= 2'd2)
        else $error("header_tail: issue while word %0d of the last event is on the bus", step);
    end
  end
`endif

endmodule
