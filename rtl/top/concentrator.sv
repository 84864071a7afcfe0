module concentrator
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                         clock_core,
  input  logic                         reset_core,
  input  logic                         reset_power,
  input  logic                         clock_word_left,
  input  logic                         clock_word_right,
  input  logic                         reset_word_left,
  input  logic                         reset_word_right,
  input  logic                         clock_edge_left,
  input  logic                         clock_edge_right,

  input  config_t                      settings,
  input  logic [6:0]                   busy_mask,
  input  logic                         calibration_request,

  // link receivers
  input  logic [LINKS-1:0]             word_valid,
  input  logic [LINKS-1:0][2:0]        word_index,
  input  logic [LINKS-1:0][31:0]       word_data,
  input  logic [LINKS-1:0]             fragment_end,
  input  logic [LINKS-1:0]             fragment_good,
  input  logic [LINKS-1:0]             crc_error,
  input  logic [LINKS-1:0]             code_error,
  input  logic [LINKS-1:0]             link_aligned,
  input  logic [LINKS-1:0]             calibration_done,
  output logic                         calibrate,
  output logic                         abort,

  // trigger
  input  logic                         accept,
  input  logic                         crossing_reset,
  input  logic                         event_reset,
  input  logic                         clock_fault,
  output logic                         busy,

  output logic [PROCESSORS-1:0]        processor_out,

  output logic                         crossing_aligned,
  output logic                         counter_seeded,
  output logic                         calibration_window,
  output logic                         event_sent,
  output logic                         slip_seen,
  output register_pkg::core_status_t   core_status,

  // spy bus
  input  logic                         spy_access,
  input  logic                         spy_write,
  input  logic [11:0]                  spy_address,
  input  logic [31:0]                  spy_data,
  output logic                         spy_done,
  output logic [31:0]                  spy_read_data,
  output logic                         spy_known
);

  import register_pkg::*;

  logic [LINKS-1:0]                 link_up;
  logic [LINKS-1:0][7:0]            fifo_fill;
  descriptor_t [LINKS-1:0]          head;
  logic [LINKS-1:0]                 head_valid;
  summary_t [LINKS-1:0][1:0]        behind;
  logic [LINKS-1:0][1:0]            behind_valid;
  logic [LINKS-1:0]                 pop, pop_read;
  logic [LINKS-1:0]                 fifo_read_enable, fifo_read_last;
  logic [LINKS-1:0][SLOT_BITS+1:0]  fifo_read_address;
  logic [LINKS-1:0][71:0]           fifo_read_data;

  logic                             accept_valid;
  accept_t                          accept_entry;
  logic [7:0]                       accept_reset_count;
  logic [7:0]                       resync_count;
  logic [7:0]                       event_reset_count;
  logic [15:0]                      crossing_time;
  logic                             seed;
  logic [EVENT_BITS-1:0]            seed_value;
  logic [6:0]                       queue_level;

  logic                             issue, announce;
  event_t                           issued;
  logic                             issued_skew_timed_out, issued_delivery_timed_out, issued_slipped;
  logic [PROCESSOR_BITS-1:0]        announced_processor;
  event_header_t                    announced_header;
  logic [PROCESSORS-1:0]            port_ready;
  logic [PROCESSORS-1:0][3:0]       buffer_fill;
  logic [PROCESSORS-1:0]            buffer_write_enable;
  logic [PROCESSORS-1:0][6:0]       buffer_write_offset;
  logic [PROCESSORS-1:0][71:0]      buffer_write_data;

  logic [LINKS-1:0]                 committed, dropped_seen, fragment_error;
  logic [LINKS-1:0]                 discarded, mismatched, emptied, skew_timed_out, slipped, slip_flags;
  logic                             delivery_timed_out, accept_seen;
  logic                             calibration_completed, calibration_aborted;
  logic                             busy_crossing, resynchronized;
  logic [PROCESSORS-1:0]            buffer_held;
  logic [15:0]                      window_last, window_longest;
  logic [7:0]                       issue_latency;
  logic [PROCESSORS-1:0]            corrected, uncorrectable;

  // alignment fifos
  for (genvar k = 0; k < LINKS; k++) begin : link
    localparam bit RIGHT = link_side(k);

    alignment_fifo fifo (
      .clock_word    (RIGHT ? clock_word_right : clock_word_left),
      .reset_word    (RIGHT ? reset_word_right : reset_word_left),
      .word_valid    (word_valid[k]),
      .word_index    (word_index[k]),
      .word_data     (word_data[k]),
      .fragment_end  (fragment_end[k]),
      .fragment_good (fragment_good[k]),
      .crc_error     (crc_error[k]),
      .code_error    (code_error[k]),
      .full          (),
      .committed     (committed[k]),
      .dropped       (),
      .dropped_seen  (dropped_seen[k]),
      .clock_core    (clock_core),
      .reset_core    (reset_core),
      .head          (head[k]),
      .head_valid    (head_valid[k]),
      .behind        (behind[k]),
      .behind_valid  (behind_valid[k]),
      .pop           (pop[k]),
      .pop_read      (pop_read[k]),
      .read_enable   (fifo_read_enable[k]),
      .read_address  (fifo_read_address[k]),
      .read_last     (fifo_read_last[k]),
      .read_data     (fifo_read_data[k]),
      .fill          (fifo_fill[k])
    );
  end

  // trigger, counters and busy
  timing_unit #(.LINKS(LINKS)) timing (
    .clock                 (clock_core),
    .reset                 (reset_core),
    .reset_power           (reset_power),
    .settings              (settings),
    .busy_mask             (busy_mask),
    .calibration_request   (calibration_request),
    .accept_pin            (accept),
    .crossing_reset_pin    (crossing_reset),
    .event_reset_pin       (event_reset),
    .accept_valid          (accept_valid),
    .accept                (accept_entry),
    .accept_reset_count    (accept_reset_count),
    .accept_seen           (accept_seen),
    .crossing              (),
    .crossing_time         (crossing_time),
    .phase                 (),
    .crossing_aligned      (crossing_aligned),
    .counter_seeded        (counter_seeded),
    .event_reset_count     (event_reset_count),
    .resync_count          (resync_count),
    .seed                  (seed),
    .seed_value            (seed_value),
    .fifo_fill             (fifo_fill),
    .buffer_fill           (buffer_fill),
    .queue_level           (queue_level),
    .clock_fault           (clock_fault),
    .link_aligned          (link_aligned),
    .link_up               (link_up),
    .busy_sources          (),
    .busy                  (busy),
    .calibrate             (calibrate),
    .abort                 (abort),
    .calibration_done      (calibration_done),
    .calibration_window    (calibration_window),
    .calibration_completed (calibration_completed),
    .calibration_aborted   (calibration_aborted),
    .busy_crossing         (busy_crossing),
    .buffer_held           (buffer_held),
    .resynchronized        (resynchronized),
    .window_last           (window_last),
    .window_longest        (window_longest)
  );

  // comparator and scheduler
  event_builder #(.LINKS(LINKS)) builder (
    .clock              (clock_core),
    .reset              (reset_core),
    .settings           (settings),
    .accept_valid       (accept_valid),
    .accept             (accept_entry),
    .accept_reset_count (accept_reset_count),
    .resync_count       (resync_count),
    .counter_seeded     (counter_seeded),
    .crossing_time      (crossing_time),
    .head               (head),
    .head_valid         (head_valid),
    .behind             (behind),
    .behind_valid       (behind_valid),
    .link_up            (link_up),
    .pop                (pop),
    .pop_read           (pop_read),
    .port_ready         (port_ready),
    .announce            (announce),
    .announced_processor (announced_processor),
    .announced_header    (announced_header),
    .issue              (issue),
    .issued             (issued),
    .issued_skew_timed_out     (issued_skew_timed_out),
    .issued_delivery_timed_out (issued_delivery_timed_out),
    .issued_slipped            (issued_slipped),
    .seed               (seed),
    .seed_value         (seed_value),
    .queue_level        (queue_level),
    .accept_lost        (),
    .discarded          (discarded),
    .mismatched         (mismatched),
    .emptied            (emptied),
    .skew_timed_out     (skew_timed_out),
    .delivery_timed_out (delivery_timed_out),
    .slipped            (slipped),
    .slip_seen          (slip_flags),
    .issue_latency      (issue_latency)
  );

  // crossbar
  crossbar #(.LINKS(LINKS)) switch (
    .clock_core          (clock_core),
    .reset_core          (reset_core),
    .issue               (issue),
    .issued              (issued),
    .fifo_read_enable    (fifo_read_enable),
    .fifo_read_address   (fifo_read_address),
    .fifo_read_last      (fifo_read_last),
    .fifo_read_data      (fifo_read_data),
    .buffer_write_enable (buffer_write_enable),
    .buffer_write_offset (buffer_write_offset),
    .buffer_write_data   (buffer_write_data)
  );

  // output buffers and transmitters
  logic [PROCESSORS-1:0] sent;

  // Processors p and p + 8 share a crossbar lane, so each port is held off
  // while the other is claimed or being written.
  logic [PROCESSORS-1:0] port_claimed, port_write_busy;

  // header tail, one bus a side, from the crossbar's issue
  logic [1:0][1:0]                tail_step;
  logic [1:0][PROCESSOR_BITS-1:0] tail_processor;
  logic [1:0][31:0]               tail_data;

  for (genvar side = 0; side < 2; side++) begin : tail
    header_tail #(.LINKS(LINKS)) bus (
      .clock_core (clock_core),
      .reset_core (reset_core),
      .issue      (issue),
      .issued     (issued),
      .step       (tail_step[side]),
      .processor  (tail_processor[side]),
      .word       (tail_data[side])
    );
  end

  // Only the header tail buses and the testbench's port checkers read the
  // masks, so the ports take them from one register that synthesis removes.
  event_header_t announced_register;

  always_ff @(posedge clock_core)
    announced_register <= announced_header;

  for (genvar p = 0; p < PROCESSORS; p++) begin : processor
    localparam bit RIGHT = processor_side(p);

    // The queued header fields reach the port through a register of its
    // own that placement can put beside its header queue. The copies would be
    // merged into one otherwise, and that one would drive all sixteen queues
    // across the die.
    logic                     port_issue;
    logic [CROSSING_BITS-1:0] port_crossing;
    logic [EVENT_BITS-1:0]    port_event;
    logic [7:0]               port_resets, port_resyncs;
    event_header_t            port_header;

    (* keep *)
    always_ff @(posedge clock_core) begin
      port_issue    <= announce && announced_processor == PROCESSOR_BITS'(p) && !reset_core;
      port_crossing <= announced_header.crossing;
      port_event    <= announced_header.event_number;
      port_resets   <= announced_header.event_reset_count;
      port_resyncs  <= announced_header.resync_count;
    end

    always_comb begin
      port_header                   = announced_register;
      port_header.crossing          = port_crossing;
      port_header.event_number      = port_event;
      port_header.event_reset_count = port_resets;
      port_header.resync_count      = port_resyncs;
    end

    localparam int PARTNER = (p + PROCESSORS / 2) % PROCESSORS;

    assign port_claimed[p] = port_issue;

    output_port #(.LINKS(LINKS), .PROCESSOR(p)) port (
      .clock_core    (clock_core),
      .reset_core    (reset_core),
      .issue         (port_issue),
      .header        (port_header),
      .tail_step      (tail_step[RIGHT]),
      .tail_processor (tail_processor[RIGHT]),
      .tail_data      (tail_data[RIGHT]),
      .write_enable  (buffer_write_enable[p]),
      .write_offset  (buffer_write_offset[p]),
      .write_data    (buffer_write_data[p]),
      .lane_busy     (port_claimed[PARTNER] || port_write_busy[PARTNER]),
      .write_busy    (port_write_busy[p]),
      .ready         (port_ready[p]),
      .fill          (buffer_fill[p]),
      .clock_edge    (RIGHT ? clock_edge_right : clock_edge_left),
      .clock_word    (RIGHT ? clock_word_right : clock_word_left),
      .reset_word    (RIGHT ? reset_word_right : reset_word_left),
      .pad           (processor_out[p]),
      .corrected     (corrected[p]),
      .uncorrectable (uncorrectable[p])
    );

    assign sent[p] = issue && issued.processor == PROCESSOR_BITS'(p);
  end

  assign event_sent = |sent;
  assign slip_seen  = |slip_flags;

  // counter pulses for the register file; word-domain pulses are at least a
  // fragment or an event apart, far more than a synchronizer needs, and the
  // dropped fragments come from the FIFO already in the core domain
  logic [LINKS-1:0]      fragment_seen, error_seen;
  logic [PROCESSORS-1:0] corrected_seen, uncorrectable_seen;

  for (genvar k = 0; k < LINKS; k++) begin : link_counts
    localparam bit RIGHT = link_side(k);

    assign fragment_error[k] = fragment_end[k] && fragment_good[k] && (crc_error[k] || code_error[k]);

    pulse_synchronizer #(.WIDTH(2)) count_sync (
      .source_clock            (RIGHT ? clock_word_right : clock_word_left),
      .pulse                   ({committed[k], fragment_error[k]}),
      .destination_clock       (clock_core),
      .destination_reset_power (reset_power),
      .seen                    ({fragment_seen[k], error_seen[k]})
    );
  end

  for (genvar p = 0; p < PROCESSORS; p++) begin : processor_counts
    localparam bit RIGHT = processor_side(p);

    pulse_synchronizer #(.WIDTH(2)) count_sync (
      .source_clock            (RIGHT ? clock_word_right : clock_word_left),
      .pulse                   ({corrected[p], uncorrectable[p]}),
      .destination_clock       (clock_core),
      .destination_reset_power (reset_power),
      .seen                    ({corrected_seen[p], uncorrectable_seen[p]})
    );
  end

  // spy buffers
  spy_buffers #(.LINKS(LINKS)) spy (
    .clock_core          (clock_core),
    .reset_core          (reset_core),
    .reset_power         (reset_power),
    .clock_word_left     (clock_word_left),
    .clock_word_right    (clock_word_right),
    .reset_word_left     (reset_word_left),
    .reset_word_right    (reset_word_right),
    .word_valid          (word_valid),
    .word_index          (word_index),
    .word_data           (word_data),
    .fragment_end        (fragment_end),
    .fragment_good       (fragment_good),
    .crc_error           (crc_error),
    .code_error          (code_error),
    .crossing_time       (crossing_time),
    .issue               (issue),
    .issued              (issued),
    .issued_skew_timed_out     (issued_skew_timed_out),
    .issued_delivery_timed_out (issued_delivery_timed_out),
    .issued_slipped            (issued_slipped),
    .mismatched          (mismatched),
    .skew_timed_out      (skew_timed_out),
    .slipped             (slipped),
    .uncorrectable       (uncorrectable_seen),
    .buffer_write_enable (buffer_write_enable),
    .buffer_write_offset (buffer_write_offset),
    .buffer_write_data   (buffer_write_data),
    .spy_access          (spy_access),
    .spy_write           (spy_write),
    .spy_address         (spy_address),
    .spy_data            (spy_data),
    .spy_done            (spy_done),
    .spy_read_data       (spy_read_data),
    .spy_known           (spy_known)
  );

  logic [15:0] latency_max;

  always_ff @(posedge clock_core or posedge reset_power) begin
    if (reset_power)                                latency_max <= '0;
    else if (announce && 16'(issue_latency) > latency_max) latency_max <= 16'(issue_latency);
  end

  // links flagged by a skew timeout, counted one at a time
  // The register file takes one pulse per counter and cycle, and its pending
  // counts are sized for one pulse per crossing, so the links of a closure
  // are owed and paid out in every second cycle.
  logic [4:0]  skew_flagged;
  logic [15:0] skew_owed;
  logic [16:0] skew_total;
  logic        skew_turn, skew_paid, skew_timeout_link;

  always_comb begin
    skew_flagged = '0;
    for (int k = 0; k < LINKS; k++) skew_flagged += 5'(skew_timed_out[k]);
  end

  assign skew_paid  = skew_turn && skew_owed != '0;
  assign skew_total = 17'(skew_owed) + 17'(skew_flagged) - 17'(skew_paid);

  always_ff @(posedge clock_core or posedge reset_power) begin
    if (reset_power) begin
      skew_owed         <= '0;
      skew_turn         <= 1'b0;
      skew_timeout_link <= 1'b0;
    end else begin
      skew_owed         <= skew_total[16] ? '1 : skew_total[15:0];
      skew_turn         <= !skew_turn;
      skew_timeout_link <= skew_paid;
    end
  end

  // Rows are built whole before they go into the status, because Icarus
  // refuses a loop index on a structure member or on two packed dimensions.
  logic [MAX_LINKS-1:0][LINK_COUNTERS-1:0]       link_pulse;
  logic [MAX_LINKS-1:0][7:0]                     link_fill;
  logic [PROCESSORS-1:0][PROCESSOR_COUNTERS-1:0] processor_pulse;
  logic [PROCESSORS-1:0][3:0]                    processor_fill;

  always_comb begin
    logic [LINK_COUNTERS-1:0]      link_word;
    logic [PROCESSOR_COUNTERS-1:0] processor_word;

    link_pulse = '0;
    link_fill  = '0;
    for (int k = 0; k < LINKS; k++) begin
      link_word                  = '0;
      link_word[LINK_FRAGMENTS]  = fragment_seen[k];
      link_word[LINK_CRC_ERRORS] = error_seen[k];
      link_word[LINK_DISCARDS]   = discarded[k];
      link_word[LINK_MISMATCHES] = mismatched[k];
      link_word[LINK_SLIPS]      = slipped[k];
      link_word[LINK_EMPTY]      = emptied[k];
      link_word[LINK_DROPPED]    = dropped_seen[k];
      link_pulse[k]              = link_word;
      link_fill[k]               = fifo_fill[k];
    end

    for (int p = 0; p < PROCESSORS; p++) begin
      processor_word                          = '0;
      processor_word[PROCESSOR_EVENTS]        = sent[p];
      processor_word[PROCESSOR_CORRECTED]     = corrected_seen[p];
      processor_word[PROCESSOR_UNCORRECTABLE] = uncorrectable_seen[p];
      processor_word[PROCESSOR_BUSY]          = buffer_held[p];
      processor_pulse[p]                      = processor_word;
      processor_fill[p]                       = buffer_fill[p];
    end
  end

  always_comb begin
    core_status = '0;
    core_status.pulse[COUNT_ACCEPTS]           = accept_seen;
    core_status.pulse[COUNT_EVENTS]            = issue;
    core_status.pulse[COUNT_SKEW_TIMEOUTS]     = skew_timeout_link;
    core_status.pulse[COUNT_DELIVERY_TIMEOUTS] = delivery_timed_out;
    core_status.pulse[COUNT_CALIBRATIONS]      = calibration_completed;
    core_status.pulse[COUNT_ABORTED_WINDOWS]   = calibration_aborted;
    core_status.pulse[COUNT_BUSY_CROSSINGS]    = busy_crossing;
    core_status.pulse[COUNT_RESYNCHRONIZATIONS] = resynchronized;
    core_status.link_pulse                     = link_pulse;
    core_status.link_fill                      = link_fill;
    core_status.processor_pulse                = processor_pulse;
    core_status.processor_fill                 = processor_fill;
    core_status.latency_max                    = latency_max;
    core_status.window_last                    = window_last;
    core_status.window_longest                 = window_longest;
  end

  logic unused;
  assign unused = ^{event_reset_count};

endmodule
