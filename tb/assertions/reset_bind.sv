// trigger inputs, sampled on the falling core edge
bind timing_unit reset_sample_checker #(.NAME("trigger accept")) accept_check (
  .sample_clock(!clock), .clock(clock), .reset(reset), .request(accept_pin), .taken(accept_valid), .count(1'b0)
);

bind timing_unit reset_sample_checker #(.NAME("trigger crossing reset")) crossing_reset_check (
  .sample_clock(!clock), .clock(clock), .reset(reset), .request(crossing_reset_pin), .taken(1'b0),
  .count(crossing_aligned)
);

bind timing_unit reset_sample_checker #(.NAME("trigger event reset"), .WIDTH(8)) event_reset_check (
  .sample_clock(!clock), .clock(clock), .reset(reset), .request(event_reset_pin), .taken(1'b0),
  .count(event_reset_count)
);

// link receivers into their FIFOs
bind link_receiver reset_idle_checker #(.NAME("link receiver output")) output_check (
  .clock(clock_word), .reset(reset_word), .valid(word_valid || fragment_end)
);

bind alignment_fifo reset_frame_checker #(.NAME("fragment into its FIFO")) fragment_check (
  .clock(clock_word), .reset(reset_word || reset_core || word_reset), .start(word_valid && word_index == 3'd0),
  .commit(committed)
);

// processor outputs
bind output_port reset_idle_checker #(.NAME("event into a processor port")) issue_check (
  .clock(clock_core), .reset(reset_core || reset_local), .valid(issue && !hold)
);

bind output_port reset_idle_checker #(.NAME("event into a transmitter")) transmit_check (
  .clock(clock_word), .reset(reset_local), .valid(queue_pop)
);

// register bus into the core domain
bind core_registers reset_handshake_checker #(.NAME("register request into the core domain")) request_check (
  .clock(clock), .reset(reset), .request(request), .acknowledge(acknowledge)
);

// Ethernet receive path
bind rgmii_receive reset_crossing_checker #(.NAME("RGMII receive words")) crossing_check (
  .write_clock(rx_clock), .write_reset(reset_rx), .write(push), .read_clock(clock), .read_reset(reset),
  .read(!fifo_empty)
);

bind frame_receive reset_frame_checker #(.NAME("Ethernet frame into a slot"), .WIDTH(2)) frame_check (
  .clock(clock), .reset(reset), .start(byte_valid && frame_first), .commit(slot_full)
);

// power-up resets of the core domain, seen at its first clock edge
bind core_registers reset_power_up_checker #(.NAME("core register file power-up reset")) power_up_check (
  .clock(clock), .reset(reset_power)
);

bind spy_buffers reset_power_up_checker #(.NAME("spy settings power-up reset")) power_up_check (
  .clock(clock_core), .reset(reset_power)
);

bind timing_unit reset_power_up_checker #(.NAME("trigger counts power-up reset")) power_up_check (
  .clock(clock), .reset(reset_power)
);
