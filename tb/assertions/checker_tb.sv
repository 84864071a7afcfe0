`timescale 1ns/1ps

module checker_tb;

  import dmx_pkg::*;

  localparam int LINKS = 4;
  localparam int OFFSET_BITS = 7;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = ~clock;

  // builder side
  config_t               settings;
  logic                  accept_valid = 1'b0;
  accept_t               accept;
  logic [PROCESSORS-1:0] port_ready = '1;
  logic                  issue = 1'b0;
  event_t                issued;

  // crossbar side
  logic [LINKS-1:0]                       fifo_read_enable;
  logic [LINKS-1:0][SLOT_BITS+1:0]        fifo_read_address;
  logic [LINKS-1:0]                       fifo_read_last;
  logic [PROCESSORS-1:0]                  buffer_write_enable;
  logic [PROCESSORS-1:0][OFFSET_BITS-1:0] buffer_write_offset;
  logic [PROCESSORS-1:0][71:0]            buffer_write_data;

  // link 0 FIFO
  descriptor_t head;
  logic        head_valid;
  logic        pop;
  logic        pop_read;
  logic [7:0]  fill;
  logic        commit;

  // faults
  bit          fault_free_early;
  bit          fault_reuse_slot;
  bit          fault_skip_slot;
  bit          fault_read_address;
  bit          fault_wrong_crossing;
  bit          fault_unready;

  builder_checker #(.LINKS(LINKS)) builder (
    .clock, .reset, .settings, .accept_valid, .accept, .port_ready, .announce(issue), .announced(issued),
    .issue, .issued
  );

  crossbar_checker #(.LINKS(LINKS), .OFFSET_BITS(OFFSET_BITS)) crossbar (
    .clock, .reset, .issue, .issued, .fifo_read_enable, .fifo_read_address, .fifo_read_last,
    .buffer_write_enable, .buffer_write_offset
  );

  fifo_checker fifo (
    .clock, .reset, .head, .head_valid, .pop, .pop_read,
    .read_enable(fifo_read_enable[0]), .read_address(fifo_read_address[0]),
    .read_last(fifo_read_last[0]), .fill,
    .clock_word(clock), .fragment_end(commit), .fragment_good(commit), .full(1'b0)
  );

  output_checker #(.LINKS(LINKS), .OFFSET_BITS(OFFSET_BITS)) port0 (
    .clock, .reset,
    .issue(issue && issued.processor == 0), .header(issued.header),
    .write_enable(buffer_write_enable[0]), .write_offset(buffer_write_offset[0]),
    .write_data(buffer_write_data[0]), .ready(port_ready[0] && !fault_unready), .fill(4'd0),
    .reset_transmitter(1'b0)
  );

  // accept queue, counted as the builder counts it
  int         queued;
  logic [6:0] queue_level;

  always @(posedge clock) begin
    if (reset) queued <= 0;
    else queued <= queued + int'(accept_valid && queued < ACCEPT_QUEUE_DEPTH) - int'(issue && queued > 0);
  end

  assign queue_level = 7'(queued);

  queue_checker queue (.clock, .reset, .accept_valid, .accept, .level(queue_level));

  function automatic logic [31:0] data_word(int link, int crossing, int word);
    return {8'(link), 12'(crossing), 4'(word), 8'hA5};
  endfunction

  // systolic reads and writes, as the crossbar is specified
  typedef struct {
    event_t record;
    int     age;
  } flight_t;
  flight_t flight [$];

  always @(posedge clock) begin
    fifo_read_enable    <= '0;
    fifo_read_address   <= '0;
    fifo_read_last      <= '0;
    buffer_write_enable <= '0;
    foreach (flight[i]) begin
      for (int k = 0; k < LINKS; k++) begin
        int phase;
        phase = flight[i].age - ENTRIES * (k + 1);
        if (phase >= 0 && phase < ENTRIES && !flight[i].record.header.empty_mask[k]) begin
          fifo_read_enable[k]  <= 1'b1;
          fifo_read_address[k] <= {flight[i].record.slot[k] ^ SLOT_BITS'(fault_read_address), 2'(phase)};
          fifo_read_last[k]    <= phase == ENTRIES - 1;
        end
        // writes two cycles after the read
        phase = flight[i].age - ENTRIES * (k + 1) - FIFO_READ_LATENCY;
        if (phase >= 0 && phase < ENTRIES) begin
          int p;
          int crossing;
          p = flight[i].record.processor;
          crossing = flight[i].record.header.crossing + (fault_wrong_crossing ? 1 : 0);
          buffer_write_enable[p] <= 1'b1;
          buffer_write_offset[p] <= OFFSET_BITS'(ENTRIES * k + phase);
          if (flight[i].record.header.empty_mask[k])
            buffer_write_data[p] <= '0;
          else if (phase == 0)
            buffer_write_data[p] <= make_entry({12'(crossing), 20'(flight[i].record.header.event_number)},
                                               data_word(k, crossing, 1));
          else
            buffer_write_data[p] <= make_entry(data_word(k, crossing, 2 * phase),
                                               data_word(k, crossing, 2 * phase + 1));
        end
      end
    end
    foreach (flight[i]) flight[i].age++;
    while (flight.size() > 0 && flight[0].age > ENTRIES * (LINKS + 2)) void'(flight.pop_front());
    if (issue) flight.push_back('{issued, 2});
  end

  // link 0 FIFO: slots taken in order, freed in order after their read
  int written_slots;
  int popped_slots;
  int freed_slots;
  int read_pending [$];

  always @(posedge clock) begin
    if (reset) begin
      commit <= 1'b0;
      written_slots = 0;
      popped_slots = 0;
      freed_slots = 0;
      read_pending.delete();
    end else begin
      if (pop) begin
        if (pop_read) read_pending.push_back(popped_slots);
        else if (read_pending.size() == 0 || fault_free_early) freed_slots = popped_slots + 1;
        popped_slots++;
      end
      if (fifo_read_last[0] && read_pending.size() > 0) begin
        void'(read_pending.pop_front());
        freed_slots = (read_pending.size() == 0) ? popped_slots : read_pending[0];
      end
      commit <= written_slots < 6;
      if (written_slots < 6) written_slots++;
    end
  end

  always_comb begin
    head_valid = popped_slots < written_slots;
    head = '0;
    head.slot = SLOT_BITS'(popped_slots + (fault_skip_slot ? 1 : 0));
    if (fault_reuse_slot && read_pending.size() > 0) head.slot = SLOT_BITS'(read_pending[0]);
    fill = 8'(written_slots - freed_slots);
  end

  // stimulus
  int crossing_now;

  task automatic cycles(int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic trigger(int crossing, int number, bit numbered = 1'b1);
    accept = '0;
    accept.numbered = numbered;
    accept.crossing = 12'(crossing);
    accept.event_number = 20'(number);
    accept_valid = 1'b1;
    cycles(1);
    accept_valid = 1'b0;
  endtask

  // issue the oldest accept; link 0 pops through the FIFO model
  task automatic build(int crossing, int number, logic [MAX_LINKS-1:0] empty = '0,
                       int processor = -1);
    issued = '0;
    issued.processor = PROCESSOR_BITS'(processor < 0 ? number : processor);
    issued.header.crossing = 12'(crossing);
    issued.header.event_number = 20'(number);
    issued.header.empty_mask = empty;
    issued.slot[0] = SLOT_BITS'(popped_slots);
    for (int k = 1; k < LINKS; k++) issued.slot[k] = SLOT_BITS'(number);
    issue = 1'b1;
    pop = !fault_reuse_slot || read_pending.size() > 0;
    pop_read = !empty[0];
    cycles(1);
    issue = 1'b0;
    pop = 1'b0;
  endtask

  task automatic discard_link0();
    pop = 1'b1;
    pop_read = 1'b0;
    cycles(1);
    pop = 1'b0;
  endtask

  // what processor 0's link would send for an event
  task automatic transmit(int crossing, int number, logic [MAX_LINKS-1:0] empty = '0,
                          int shift = 0);
    event_header_t header;
    logic [31:0]   data [MAX_LINKS][DATA_WORDS];
    header = '0;
    header.crossing = 12'(crossing);
    header.event_number = 20'(number);
    header.empty_mask = empty;
    foreach (data[k, w]) data[k][w] = 'x;
    for (int k = 0; k < LINKS; k++)
      for (int w = 0; w < DATA_WORDS; w++)
        data[k][w] = empty[k] ? 32'd0 : data_word(k, crossing + shift, w + 1);
    assertion_pkg::check_transmitted(0, LINKS, header, data);
  endtask

  string test_case;

  initial begin
    settings = default_config(LINKS);
    pop = 1'b0;
    pop_read = 1'b0;
    if (!$value$plusargs("case=%s", test_case)) test_case = "clean";
    cycles(4);
    reset = 1'b0;
    cycles(8);

    case (test_case)
      "clean": begin
        trigger(100, 0);
        trigger(101, 1);
        trigger(102, 16);
        build(100, 0);
        cycles(3);
        build(101, 1);
        discard_link0();
        cycles(30);
        build(102, 16, 4'b0010);
        cycles(40);
        transmit(100, 0);
        transmit(102, 16, 4'b0010);
      end
      "issue_spacing": begin
        trigger(100, 0);
        trigger(101, 1);
        build(100, 0);
        cycles(2);
        build(101, 1);
      end
      "link_read_once": begin
        trigger(100, 0);
        trigger(101, 1);
        build(100, 0);
        cycles(1);
        build(101, 1);
      end
      "port_claimed_twice": begin
        trigger(100, 0);
        trigger(101, 16);
        build(100, 0);
        cycles(10);
        build(101, 16);
      end
      "port_ready_at_issue": begin
        trigger(100, 0);
        port_ready[0] = 1'b0;
        build(100, 0);
      end
      "header_queue_overflow": begin
        trigger(100, 0);
        fault_unready = 1'b1;
        build(100, 0);
      end
      "processor_of_event": begin
        trigger(100, 5);
        build(100, 5, '0, 6);
      end
      "accept_order": begin
        trigger(100, 0);
        trigger(101, 1);
        build(101, 1);
      end
      "accept_on_full_queue": begin
        for (int i = 0; i <= ACCEPT_QUEUE_DEPTH; i++) trigger(100 + i, i);
        cycles(10);
      end
      "age_limit": begin
        settings.age_limit = 12'd20;
        trigger(100, 0);
        cycles(200);
      end
      "read_slot": begin
        trigger(100, 0);
        fault_read_address = 1'b1;
        build(100, 0);
        cycles(30);
      end
      "slot_freed_before_read": begin
        // a discard behind an issued, unread slot frees both
        cycles(30);
        trigger(100, 0);
        fault_free_early = 1'b1;
        build(100, 0);
        discard_link0();
        cycles(30);
      end
      "slot_reused_before_read": begin
        trigger(100, 0);
        trigger(101, 1);
        build(100, 0);
        fault_reuse_slot = 1'b1;
        cycles(3);
        build(101, 1);
        cycles(30);
      end
      "slot_sequence": begin
        trigger(100, 0);
        trigger(101, 1);
        build(100, 0);
        fault_skip_slot = 1'b1;
        cycles(3);
        build(101, 1);
        cycles(30);
      end
      "link_crossing": begin
        trigger(100, 0);
        fault_wrong_crossing = 1'b1;
        build(100, 0);
        cycles(40);
      end
      "header_lost": begin
        trigger(100, 0);
        trigger(101, 16);
        build(100, 0);
        cycles(40);
        transmit(101, 16);
      end
      "data_under_wrong_header": begin
        trigger(100, 0);
        build(100, 0);
        cycles(40);
        transmit(100, 0, '0, 1);
      end
      default: begin
        $display("unknown case %s", test_case);
        assertion_pkg::failures++;
      end
    endcase

    cycles(100);
    $display("checker case %s: %0d assertion failures", test_case, assertion_pkg::failures);
    $finish;
  end

endmodule
