`timescale 1ps/1ps

module link_sender
  import dmx_pkg::*;
  import bench_pkg::*;
  import testbench_code_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic crossing_clock,
  input  logic accept,
  input  logic crossing_reset,
  input  logic event_reset,
  output logic line
);

  typedef struct {
    real         ready_ps;
    int          crossing;
    int          event_number;
    logic [31:0] data [DATA_WORDS];
    bit          crc_error;
    bit          drop_start;
  } queued_t;

  queued_t queue [$];

  // own counters, sampled at the crossing clock like the board
  int crossing_number = 0;
  int next_event = 0;

  function automatic void enqueue(int crossing, int event_number);
    queued_t item;
    real delay;
    // a silent module still counts its accepts, so it is in step when it returns
    if (silenced_links[LINK] || muted_links[LINK]) return;
    // a lost fragment is counted upstream but never sent
    if (take_fault(FAULT_LOSE, LINK)) return;
    // a fragment never starts within 1 us of its accept
    delay = 1.0e6 + $urandom_range(1000) / 1000.0 * scenario.queue_delay_ns * 1000.0;
    if (take_fault(FAULT_LATE, LINK)) delay += scenario.late_ns * 1000.0;
    item.ready_ps = $realtime + delay;
    if (queue.size() > 0 && queue[$].ready_ps > item.ready_ps) item.ready_ps = queue[$].ready_ps;
    item.crossing = crossing;
    item.event_number = event_number;
    if (take_fault(FAULT_FLIP, LINK)) item.event_number = event_number ^ (1 << $urandom_range(EVENT_BITS - 1));
    for (int w = 0; w < DATA_WORDS; w++) item.data[w] = $urandom;
    item.crc_error = take_fault(FAULT_CRC, LINK);
    item.drop_start = take_fault(FAULT_START, LINK);
    queue.push_back(item);
  endfunction

  always @(posedge crossing_clock) begin
    int this_crossing;
    this_crossing = crossing_reset ? 0 : (crossing_number + 1) % ORBIT;
    crossing_number <= this_crossing;
    if (event_reset) next_event = 0;
    if (accept) begin
      if (take_fault(FAULT_SKIP, LINK)) begin
        // missed accept: no fragment and no count
      end else begin
        enqueue(this_crossing, next_event);
        next_event = (next_event + 1) % (1 << EVENT_BITS);
      end
    end else if (take_fault(FAULT_EXTRA, LINK)) begin
      enqueue(this_crossing, next_event);
      next_event = (next_event + 1) % (1 << EVENT_BITS);
    end
  end

  // serializer
  real phase_ps;
  real wander_ps = 0.0;
  real wander_step;
  bit  positive = 1'b0;
  real stall_until = 0.0;
  realtime next_bit;

  bit holding = 1'b0;

  // one code group; a slip leaves out its last bit, and a raw group is sent as given
  task automatic send_symbol(logic [7:0] value, bit control, bit slip = 1'b0, bit raw = 1'b0,
                             logic [9:0] raw_code = '0);
    logic [10:0] coded;
    coded = raw ? {positive, raw_code} : encode(value, control, positive);
    positive = coded[10];
    for (int b = 9; b >= int'(slip); b--) begin
      real ui;
      real jitter;
      ui = crossing_period_ps / 12.0;
      wander_ps += wander_step;
      if (wander_ps > scenario.wander_ps || wander_ps < -scenario.wander_ps) wander_step = -wander_step;
      jitter = (($urandom_range(2000) / 1000.0) - 1.0) * scenario.jitter_ps;
      next_bit += ui;
      if (next_bit + phase_ps + phase_steps[LINK] + wander_ps + jitter > $realtime)
        #(next_bit + phase_ps + phase_steps[LINK] + wander_ps + jitter - $realtime);
      line = (silenced_links[LINK] || holding) ? 1'b0 : coded[b];
    end
  endtask

  initial begin
    queued_t     item;
    logic [7:0]  bytes [$];
    logic [31:0] crc;
    sent_fragment_t record;
    line = 1'b0;
    phase_ps = $urandom_range(20000);
    // The phase moves 0.002 to 0.02 ps per microsecond, either way, so that it
    // drifts by less than a tap between the calibration windows of a run. A
    // wander of ps per microsecond would be a frequency offset of ppm, which a
    // mesochronous link does not have.
    wander_step = $urandom_range(20, 2) / 1000.0 * (CROSSING_PS / 12.0) / 1.0e6;
    if ($urandom_range(1) == 1) wander_step = -wander_step;
    next_bit = 1000.0;
    forever begin
      if (holding) begin
        // the pair is held low; fragments that fall due meanwhile are lost
        holding = held_links[LINK];
        while (queue.size() > 0 && queue[0].ready_ps <= $realtime) void'(queue.pop_front());
        send_symbol(K28_5, 1'b1);
      end else if (queue.size() > 0 && queue[0].ready_ps <= $realtime && $realtime >= stall_until) begin
        item = queue.pop_front();
        bytes.delete();
        for (int i = 3; i >= 0; i--) bytes.push_back(8'({12'(item.crossing), 20'(item.event_number)} >> (8 * i)));
        for (int w = 0; w < DATA_WORDS; w++)
          for (int i = 3; i >= 0; i--) bytes.push_back(8'(item.data[w] >> (8 * i)));
        crc = crc32(bytes);
        if (item.crc_error) crc ^= 32'h0000_0100;
        for (int i = 0; i < 4; i++) bytes.push_back(8'(crc >> (8 * i)));
        send_symbol(item.drop_start ? K28_5 : K27_7, 1'b1);
        foreach (bytes[i]) send_symbol(bytes[i], 1'b0);
        if (!item.drop_start) begin
          record.link = LINK;
          record.completed_ps = next_bit + phase_ps + phase_steps[LINK] + wander_ps + crossing_period_ps / 12.0;
          record.crossing = item.crossing;
          record.event_number = item.event_number;
          record.data = item.data;
          record.error = item.crc_error;
          sent.push_back(record);
        end
      end else if (held_links[LINK]) begin
        holding = 1'b1;
        send_symbol(K28_5, 1'b1);
      end else if (slip_requests[LINK]) begin
        slip_requests[LINK] = 1'b0;
        send_symbol(K28_5, 1'b1, 1'b1);
      end else if (start_runs[LINK] > 0) begin
        while (start_runs[LINK] > 0) begin
          send_symbol(K27_7, 1'b1);
          start_runs[LINK]--;
        end
      end else if (burst_requests[LINK]) begin
        // alternate all-ones and all-zeros groups, neither of which is a code group
        burst_requests[LINK] = 1'b0;
        for (int i = 0; i < burst_symbols; i++) send_symbol(8'h00, 1'b0, 1'b0, 1'b1, (i % 2 == 1) ? 10'h000 : 10'h3FF);
      end else begin
        if (take_fault(FAULT_STALL, LINK)) stall_until = $realtime + scenario.stall_ns * 1000.0;
        send_symbol(K28_5, 1'b1);
      end
    end
  end

endmodule
