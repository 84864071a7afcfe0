// the builder's expected event, once nothing but its port holds it back
bind concentrator buffer_checker #(.LINKS(LINKS)) buffer_check (
  .clock(clock_core), .reset(reset_core),
  .complete(builder.expected_valid && !builder.global_hold && builder.reference_ok
            && (builder.all_done || builder.closing)),
  .processor(builder.event_number[PROCESSOR_BITS-1:0]), .fill(buffer_fill)
);
