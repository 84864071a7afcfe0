bind event_builder builder_checker #(.LINKS(LINKS)) builder_check (
  .clock(clock), .reset(reset), .settings(settings), .accept_valid(accept_valid), .accept(accept),
  .port_ready(port_ready), .announce(announce), .announced(decided), .issue(issue), .issued(issued)
);

bind crossbar crossbar_checker #(.LINKS(LINKS), .OFFSET_BITS(7), .WRITE_SLACK(8 + OUTPUT_STAGES)) crossbar_check (
  .clock(clock_core), .reset(reset_core), .issue(issue), .issued(issued),
  .fifo_read_enable(fifo_read_enable), .fifo_read_address(fifo_read_address),
  .fifo_read_last(fifo_read_last), .buffer_write_enable(buffer_write_enable),
  .buffer_write_offset(buffer_write_offset)
);

bind alignment_fifo fifo_checker fifo_check (
  .clock(clock_core), .reset(reset_core || reset_word), .head(head), .head_valid(head_valid),
  .pop(pop), .pop_read(pop_read), .read_enable(read_enable), .read_address(read_address),
  .read_last(read_last), .fill(fill), .clock_word(clock_word), .fragment_end(fragment_end),
  .fragment_good(fragment_good), .full(full)
);

bind output_port output_checker #(.LINKS(LINKS), .OFFSET_BITS(7)) output_check (
  .clock(clock_core), .reset(reset_core), .issue(issue), .header(header),
  .write_enable(write_enable), .write_offset(write_offset), .write_data(write_data),
  .ready(ready), .fill(fill), .reset_transmitter(reset_word)
);
