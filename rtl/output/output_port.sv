module output_port
  import dmx_pkg::*;
#(
  parameter int LINKS = 20,
  parameter int PROCESSOR = 0
) (
  input  logic           clock_core,
  input  logic           reset_core,

  input  logic           issue,
  input  event_header_t  header,
  input  logic [1:0]     tail_step,
  input  logic [3:0]     tail_processor,
  input  logic [31:0]    tail_data,
  input  logic           write_enable,
  input  logic [6:0]     write_offset,
  input  logic [71:0]    write_data,
  input  logic           lane_busy,
  output logic           write_busy,
  output logic           ready,
  output logic [3:0]     fill,

  input  logic           clock_edge,
  input  logic           clock_word,
  input  logic           reset_word,
  output logic           pad,
  output logic           corrected,
  output logic           uncorrectable
);

  localparam int EVENT_ENTRIES = ENTRIES * LINKS;
  localparam int CAPACITY = buffer_capacity(LINKS);

  // the word side's own reset, released with the receivers' local resets
  logic reset_local;

  reset_synchronizer word_reset (
    .clock(clock_word), .reset_in(reset_word), .reset_out(reset_local)
  );

  // core side held while either side is in reset
  logic hold;

  reset_synchronizer core_hold (
    .clock(clock_core), .reset_in(reset_core | reset_local), .reset_out(hold)
  );

  // write side
  logic [4:0]             written;
  logic [BUFFER_BITS-1:0] write_pointer, event_base;
  logic                   busy;
  logic                   entry_valid, memory_write;
  logic [6:0]             entry_offset;
  logic [71:0]            entry, memory_data;
  logic [BUFFER_BITS-1:0] memory_address;

  always_ff @(posedge clock_core) begin
    if (hold) begin
      written       <= '0;
      write_pointer <= '0;
    end else if (issue) begin
      event_base    <= write_pointer;
      write_pointer <= write_pointer + BUFFER_BITS'(EVENT_ENTRIES);
      written       <= written + 5'd1;
    end
  end

  // Only a core reset clears busy, so that an event issued into a word reset
  // still holds the port until the crossbar has finished writing it.
  always_ff @(posedge clock_core) begin
    if (reset_core)
      busy <= 1'b0;
    else if (issue)
      busy <= 1'b1;
    else if (write_enable && write_offset == 7'(EVENT_ENTRIES - 1))
      busy <= 1'b0;
  end

  assign write_busy = busy;

  always_ff @(posedge clock_core) begin
    entry_valid    <= write_enable && !reset_core;
    entry_offset   <= write_offset;
    entry          <= write_data;
    memory_write   <= entry_valid && !reset_core;
    memory_address <= event_base + BUFFER_BITS'(entry_offset);
    memory_data    <= entry;
  end

  // event being written
  // The level falls with the memory write of the last entry, and a core reset
  // holds it until the reset ends. The transmitter sees the reset at once and
  // must still find the level of a cut write behind its synchronizer.
  logic writing, reset_core_last;

  always_ff @(posedge clock_core) begin
    reset_core_last <= reset_core;
    if (entry_valid && !reset_core && entry_offset == '0)
      writing <= 1'b1;
    else if (entry_valid && !reset_core && entry_offset == 7'(EVENT_ENTRIES - 1))
      writing <= 1'b0;
    else if (reset_core_last && !reset_core)
      writing <= 1'b0;
  end

  // header queue, header slots 15 to 10
  logic [47:0]   pushed, queued;
  logic          queue_full, queue_empty, queue_more, queue_pop;
  logic [3:0]    write_slot, read_slot;

  assign pushed = {header.crossing, header.event_number, header.event_reset_count, header.resync_count};

  header_queue #(
    .WIDTH      (48),
    .DEPTH_BITS (4)
  ) header_queue (
    .write_clock  (clock_core),
    .write_reset  (reset_core),
    .write_enable (issue && !hold),
    .write_data   (pushed),
    .full         (queue_full),
    .write_slot   (write_slot),
    .read_clock   (clock_word),
    .read_reset   (reset_local),
    .read_enable  (queue_pop),
    .read_data    (queued),
    .empty        (queue_empty),
    .more         (queue_more),
    .read_slot    (read_slot)
  );

  // header tail, the masks in three words by queue entry
  // The tail bus carries them from the port's issue cycle to eight core cycles
  // later, after the crossbar's issue, and the transmitter reads the first of
  // them for the ninth header byte, long after.
  logic       push, tail_pending, tail_write;
  logic [3:0] tail_slot;
  logic [8:0] tail_write_address, tail_read_address;
  logic [1:0] tail_word;
  logic [35:0] tail_out;

  assign push       = issue && !hold && !queue_full;
  assign tail_write = (tail_pending || push) && tail_step != 2'd3 && tail_processor == PROCESSOR_BITS'(PROCESSOR);
  assign tail_write_address = {3'd0, tail_pending ? tail_slot : write_slot, tail_step};
  assign tail_read_address  = {3'd0, read_slot, tail_word};

  always_ff @(posedge clock_core) begin
    if (hold) begin
      tail_pending <= 1'b0;
    end else if (push) begin
      tail_pending <= 1'b1;
      tail_slot    <= write_slot;
    end else if (tail_write && tail_step == 2'd2) begin
      tail_pending <= 1'b0;
    end
  end

  buffer_memory #(.WIDTH(36), .ADDRESS_BITS(9)) tail_memory (
    .write_clock   (clock_core),
    .write_enable  (tail_write),
    .write_address (tail_write_address),
    .write_data    ({4'd0, tail_data}),
    .read_clock    (clock_word),
    .read_enable   (1'b1),
    .read_address  (tail_read_address),
    .read_data     (tail_out)
  );

  // buffer
  logic                   read_enable;
  logic [BUFFER_BITS-1:0] read_address;
  logic [71:0]            read_data;

  buffer_memory #(.WIDTH(72), .ADDRESS_BITS(BUFFER_BITS)) buffer (
    .write_clock   (clock_core),
    .write_enable  (memory_write),
    .write_address (memory_address),
    .write_data    (memory_data),
    .read_clock    (clock_word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // transmitter
  logic [4:0] released_gray;
  logic       accepting;

  transmitter #(.LINKS(LINKS)) transmitter (
    .clock_edge    (clock_edge),
    .clock_word    (clock_word),
    .reset_word    (reset_local),
    .reset_core    (reset_core),
    .writing       (writing),
    .header_first  (queued),
    .header_tail   (tail_out[31:0]),
    .tail_word     (tail_word),
    .header_empty  (queue_empty),
    .header_more   (queue_more),
    .header_pop    (queue_pop),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .released_gray (released_gray),
    .accepting     (accepting),
    .pad           (pad),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // room and fill
  logic [4:0] released_seen_gray, released_seen, held;
  logic       accepting_seen;

  synchronizer #(.WIDTH(5)) released_sync (
    .clock(clock_core), .reset(hold), .in(released_gray), .out(released_seen_gray)
  );

  synchronizer #(.WIDTH(1)) accepting_sync (
    .clock(clock_core), .reset(hold), .in(accepting), .out(accepting_seen)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) released_seen[i] = ^(released_seen_gray >> i);
  end

  assign held = written - released_seen;

  always_ff @(posedge clock_core) begin
    if (hold) begin
      ready <= 1'b0;
      fill  <= '0;
    end else begin
      ready <= accepting_seen && !busy && !issue && !lane_busy && !queue_full && held < 5'(CAPACITY);
      fill  <= accepting_seen ? held[3:0] : '0;
    end
  end

`ifndef SYNTHESIS
  // A tail word that the transmitter may use must have been written for the
  // header in the queue entry, a word period or more before the read.
  realtime tail_pushed [16];
  realtime tail_written [16][3];

  initial begin
    for (int i = 0; i < 16; i++) begin
      tail_pushed[i] = 0;
      for (int w = 0; w < 3; w++) tail_written[i][w] = -1;
    end
  end

  always @(posedge clock_core) begin
    if (push) tail_pushed[write_slot] = $realtime;
    if (tail_write) tail_written[tail_write_address[5:2]][tail_step] = $realtime;
  end

  // an issue refused or a tail cut by the hold of a word reset leaves its
  // words on the bus with nothing waiting for them
  logic tail_refused = 1'b0;

  always @(posedge clock_core) begin
    if (reset_core)
      tail_refused <= 1'b0;
    else if (hold && (issue || tail_pending))
      tail_refused <= 1'b1;
    else if (tail_step == 2'd2 && tail_processor == PROCESSOR_BITS'(PROCESSOR))
      tail_refused <= 1'b0;
  end

  realtime word_edge = 0, word_period = 0;

  always @(posedge clock_word) begin
    word_period = $realtime - word_edge;
    word_edge   = $realtime;
    if (!reset_local && transmitter.tail_used && !transmitter.core_reset_seen && !transmitter.header_lost &&
        !transmitter.poison) begin
      tail_written_first: assert (tail_written[read_slot][tail_word] >= tail_pushed[read_slot] &&
                                  $realtime - tail_written[read_slot][tail_word] >= word_period)
        else $error("output_port: tail word %0d of queue entry %0d read %0.2f word periods after its write",
                    tail_word, read_slot, ($realtime - tail_written[read_slot][tail_word]) / word_period);
    end
  end

  always_ff @(posedge clock_core) begin
    // The builder decides on a registered copy of ready, so a word reset that
    // begins in the cycle before the decision meets an issue that the hold refuses.
    if (!reset_core && issue && !hold) begin
      issue_ready: assert (ready)
        else $error("output_port: event %0d issued while the port was not ready", header.event_number);
    end
    if (!reset_core && push) begin
      tail_free: assert (!tail_pending)
        else $error("output_port: event %0d issued while the last tail is written", header.event_number);
    end
    if (!reset_core && !hold && !tail_refused && tail_step == 2'd0 && tail_processor == PROCESSOR_BITS'(PROCESSOR)) begin
      tail_expected: assert (tail_pending || push)
        else $error("output_port: tail of processor %0d on the bus with no queue entry waiting", PROCESSOR);
    end
    if (!reset_core && entry_valid && entry_offset == '0) begin
      writing_single: assert (!writing)
        else $error("output_port: first entry of an event while the last one is still being written");
    end
  end
`endif

endmodule
