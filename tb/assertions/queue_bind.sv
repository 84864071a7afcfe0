bind event_builder queue_checker queue_check (
  .clock(clock), .reset(reset), .accept_valid(accept_valid), .accept(accept), .level(queue_level)
);
