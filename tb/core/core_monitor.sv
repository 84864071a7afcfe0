package core_stats_pkg;
  int discards;
  int skew_timeouts;
  int skew_counts;
  int delivery_timeouts;
  int fill_peak;
endpackage

module builder_monitor #(
  parameter int LINKS = 20
) (
  input logic             clock,
  input logic             reset,
  input logic [LINKS-1:0] discarded,
  input logic [LINKS-1:0] skew_timed_out,
  input logic             delivery_timed_out
);

  always @(posedge clock) begin
    if (!reset) begin
      core_stats_pkg::discards += $countones(discarded);
      core_stats_pkg::skew_timeouts += $countones(skew_timed_out);
      core_stats_pkg::delivery_timeouts += int'(delivery_timed_out);
    end
  end

endmodule

module fill_monitor (
  input logic       clock,
  input logic [7:0] fill
);

  always @(posedge clock) if (int'(fill) > core_stats_pkg::fill_peak) core_stats_pkg::fill_peak = int'(fill);

endmodule

bind event_builder builder_monitor #(.LINKS(LINKS)) counters (
  .clock(clock), .reset(reset), .discarded(discarded), .skew_timed_out(skew_timed_out),
  .delivery_timed_out(delivery_timed_out)
);

module status_monitor (
  input logic clock,
  input logic reset,
  input logic skew_count
);

  always @(posedge clock) if (!reset && skew_count) core_stats_pkg::skew_counts++;

endmodule

bind alignment_fifo fill_monitor peak (.clock(clock_core), .fill(fill));

// the pulse that the register file counts for SKEW_TIMEOUTS
bind concentrator status_monitor status (
  .clock(clock_core), .reset(reset_core), .skew_count(core_status.pulse[register_pkg::COUNT_SKEW_TIMEOUTS])
);
