`timescale 1ps/1ps

module top_tb;

  import dmx_pkg::*;
  import dmx_ref_pkg::*;
  import bench_pkg::*;

  parameter int   LINKS = 20;
  localparam real BUDGET_NS = 299.4;
  localparam real MONITOR_PS = 40_000.0;

  int failures = 0;
  int failures_shown_from = 0;

  // the first 40 failures of each scenario are printed
  function automatic void fail(string what);
    failures++;
    if (failures - failures_shown_from <= 40) $display("MISMATCH %s: %s", scenario.name, what);
  endfunction

  function automatic real crossings(real time_ps);
    return time_ps / CROSSING_PS;
  endfunction

  // crossing clock with slow drift; the board's copy can be stopped
  logic    crossing_clock = 1'b0;
  logic    board_clock;
  bit      board_clock_running = 1'b1;
  realtime next_edge = 0.0;

  always begin
    real drift;
    drift = scenario.drift_ppm * 1.0e-6 * $sin(2.0 * 3.14159265 * $realtime / (scenario.drift_period_us * 1.0e6));
    crossing_period_ps = CROSSING_PS * (1.0 + drift);
    next_edge += crossing_period_ps / 2.0;
    #(next_edge - $realtime);
    crossing_clock = !crossing_clock;
  end

  assign board_clock = board_clock_running ? crossing_clock : 1'b0;

  // A hold of the oscillator longer than two periods unlocks the Ethernet PLL,
  // which resets the Ethernet domain alone.
  logic osc_25mhz = 1'b0;
  real  oscillator_hold_ps = 0.0;

  always begin
    #20000;
    if (oscillator_hold_ps > 0.0) begin
      #(oscillator_hold_ps);
      oscillator_hold_ps = 0.0;
    end
    osc_25mhz = !osc_25mhz;
  end

  // trigger
  logic accept = 1'b0;
  logic crossing_reset = 1'b0;
  logic event_reset = 1'b0;
  wire  busy;

  // links and processors
  wire [MAX_LINKS-1:0]  link_in;
  wire [PROCESSORS-1:0] processor_out;
  wire [3:0]            led;

  for (genvar k = 0; k < LINKS; k++) begin : senders
    link_sender #(.LINK(k)) sender (
      .crossing_clock (crossing_clock),
      .accept         (accept),
      .crossing_reset (crossing_reset),
      .event_reset    (event_reset),
      .line           (link_in[k])
    );
  end
  // reserved pairs, low unless a check drives them high
  logic reserved_level = 1'b0;

  if (LINKS < MAX_LINKS) begin : reserved
    assign link_in[MAX_LINKS-1:LINKS] = {(MAX_LINKS - LINKS){reserved_level}};
  end

  for (genvar p = 0; p < PROCESSORS; p++) begin : decoders
    event_decoder #(.INDEX(p), .WORDS(HEADER_WORDS + DATA_WORDS * LINKS)) decoder (.line(processor_out[p]));
  end

  wire       mdio;
  wire [3:0] rgmii_txd;
  wire       rgmii_tx_clock;
  wire       rgmii_tx_ctl;
  wire       mdc;
  wire       phy_reset_n;
  wire       flash_cs_n;
  wire       flash_mosi;
  wire       programn_n;

  pullup (mdio);
  pullup (programn_n);

  // board flash and PHY. The flash's program and erase times are shortened
  // from the 0.7, 45 and 150 ms of the usual parts to keep the runs short.
  wire  flash_clock = bench_pkg::flash_clock;
  logic flash_miso;
  logic phy_link_up = 1'b1;

  bind USRMCLK flash_clock_probe flash_probe (.clock(USRMCLKI), .tristate(USRMCLKTS));

  spi_flash #(.PAGE_PROGRAM_NS(20_000.0), .SUBSECTOR_ERASE_NS(30_000.0), .SECTOR_ERASE_NS(60_000.0)) flash (
    .sck  (flash_clock),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  mdio_phy #(.ADDRESS(PHY_ADDRESS)) phy (.mdc(mdc), .mdio(mdio), .reset_n(phy_reset_n), .link_up(phy_link_up));

  // addresses of the image and of the configuration record that the runs write
  localparam logic [47:0] DEFAULT_MAC = 48'h02_44_4D_55_58_00;
  localparam logic [31:0] DEFAULT_IP  = 32'hC0_A8_0A_02;
  localparam logic [47:0] RECORD_MAC  = 48'h0A_12_34_56_78_9A;
  localparam logic [31:0] RECORD_IP   = 32'hC0_A8_0A_4D;
  localparam logic [47:0] HOST_MAC    = 48'h02_00_00_00_00_01;
  localparam logic [31:0] HOST_IP     = 32'hC0_A8_0A_01;

  // where the host sends its requests, and the source of the last reply
  logic [47:0] board_mac = DEFAULT_MAC;
  logic [31:0] board_ip = DEFAULT_IP;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;

  // host on the RGMII port, receive clock centred in the data as an RGMII-ID PHY gives it
  logic       rgmii_rx_clock = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_rx_ctl = 1'b0;
  logic       rgmii_data_edge = 1'b0;

  always #4000 rgmii_data_edge = !rgmii_data_edge;
  always @(rgmii_data_edge) rgmii_rx_clock <= #2000 rgmii_data_edge;

  realtime frame_start = 0.0;

  task automatic transmit_frame(logic [7:0] frame [$]);
    logic [7:0] line [$];
    logic [31:0] fcs;
    fcs = testbench_code_pkg::crc32(frame);
    line = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (frame[i]) line.push_back(frame[i]);
    for (int i = 0; i < 4; i++) line.push_back(8'(fcs >> (8 * i)));
    @(posedge rgmii_data_edge);
    frame_start = $realtime;
    foreach (line[i]) begin
      rgmii_rxd = line[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(negedge rgmii_data_edge);
      rgmii_rxd = line[i][7:4];
      @(posedge rgmii_data_edge);
    end
    rgmii_rxd = '0;
    rgmii_rx_ctl = 1'b0;
    repeat (12) @(posedge rgmii_data_edge);
  endtask

  // frames from the board, sampled on both edges of its transmit clock; a
  // frame whose FCS is wrong, such as one cut by a reset, is not a reply
  typedef logic [7:0] frame_t [$];
  frame_t      replies [$];
  logic [7:0]  reply_bytes [$];
  logic [3:0]  low_nibble;
  bit          in_frame = 1'b0;
  int          bad_frames = 0;
  logic [15:0] replied_sequences [$];

  function automatic bit frame_check_sequence_good(logic [7:0] bytes [$]);
    logic [7:0] body [$];
    logic [31:0] fcs;
    if (bytes.size() < 5) return 1'b0;
    body = bytes[0:bytes.size() - 5];
    fcs = testbench_code_pkg::crc32(body);
    return fcs == {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
  endfunction

  always @(posedge rgmii_tx_clock) low_nibble <= rgmii_txd;

  always @(negedge rgmii_tx_clock) begin
    if (rgmii_tx_ctl === 1'b1) begin
      reply_bytes.push_back({rgmii_txd, low_nibble});
      in_frame = 1'b1;
    end else if (in_frame) begin
      while (reply_bytes.size() > 0 && reply_bytes[0] == 8'h55) void'(reply_bytes.pop_front());
      if (reply_bytes.size() > 0 && reply_bytes[0] == 8'hD5) begin
        void'(reply_bytes.pop_front());
        if (!frame_check_sequence_good(reply_bytes)) begin
          bad_frames++;
        end else begin
          replies.push_back(reply_bytes);
          if (reply_bytes.size() >= 50 && reply_bytes[23] == 8'd17 && {reply_bytes[42], reply_bytes[43]} == 16'h444D)
            replied_sequences.push_back({reply_bytes[46], reply_bytes[47]});
        end
      end
      reply_bytes.delete();
      in_frame = 1'b0;
    end
  end

  // register operations with what the reply must hold; status -1 until a reply is seen
  typedef struct {
    string       name;
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] value;
    int          status;
    int          expected_status;
    logic [31:0] expected_value;
    logic [31:0] compared;
  } operation_t;

  operation_t operations [$];

  // clients of the register port, told apart by source address and port
  typedef struct {
    logic [31:0] address;
    logic [15:0] port;
  } client_t;

  localparam client_t HOST          = '{HOST_IP, 16'd50000};
  localparam client_t SECOND_CLIENT = '{HOST_IP, 16'd50001};

  // the operations in hand, as one UDP request from a client to the board
  function automatic frame_t request_frame(logic [15:0] sequence_number, client_t client);
    logic [7:0] frame [$];
    logic [7:0] payload [$];
    logic [31:0] sum;
    logic [15:0] ip_length;
    int ip_start;
    payload = '{8'h44, 8'h4D, 8'd1, 8'd0, sequence_number[15:8], sequence_number[7:0], 8'd0, 8'(operations.size())};
    foreach (operations[i])
      payload = {payload, operations[i].opcode, 8'd0, operations[i].address[15:8], operations[i].address[7:0],
                 operations[i].value[31:24], operations[i].value[23:16], operations[i].value[15:8], operations[i].value[7:0]};
    ip_length = 16'(20 + 8 + payload.size());
    frame = '{board_mac[47:40], board_mac[39:32], board_mac[31:24], board_mac[23:16], board_mac[15:8], board_mac[7:0],
              HOST_MAC[47:40], HOST_MAC[39:32], HOST_MAC[31:24], HOST_MAC[23:16], HOST_MAC[15:8], client.address[7:0],
              8'h08, 8'h00};
    ip_start = frame.size();
    frame = {frame, 8'h45, 8'h00, ip_length[15:8], ip_length[7:0], 8'h00, 8'h01, 8'h40, 8'h00, 8'd64, 8'd17,
             8'h00, 8'h00, client.address[31:24], client.address[23:16], client.address[15:8], client.address[7:0],
             board_ip[31:24], board_ip[23:16], board_ip[15:8], board_ip[7:0]};
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {frame[ip_start + i], frame[ip_start + i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[ip_start + 10] = ~sum[15:8];
    frame[ip_start + 11] = ~sum[7:0];
    ip_length -= 16'd20;
    frame = {frame, client.port[15:8], client.port[7:0], 8'hC3, 8'hB4, ip_length[15:8], ip_length[7:0], 8'h00, 8'h00};
    frame = {frame, payload};

    // UDP checksum over the pseudo-header, or zero for none
    if (scenario.udp_checksum) begin
      sum = {16'd0, client.address[31:16]} + client.address[15:0] + board_ip[31:16] + board_ip[15:0] + 32'd17 + ip_length;
      for (int i = ip_start + 20; i < frame.size(); i += 2)
        sum += {frame[i], i + 1 < frame.size() ? frame[i + 1] : 8'h00};
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      if (sum[15:0] == 16'hFFFF) sum = 32'h0;
      frame[ip_start + 26] = ~sum[15:8];
      frame[ip_start + 27] = ~sum[7:0];
    end
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  localparam logic [7:0] READ  = 8'd1;
  localparam logic [7:0] WRITE = 8'd2;

  // one request at a time
  bit          host_in_use = 1'b0;
  logic [15:0] sequence_next = 16'd1;

  // the level that CONTROL bit 2 toggles; a reset of the Ethernet domain clears CONTROL
  bit          request_level = 1'b0;

  // A reply must come to its client and repeat the header with flags 0x80 and
  // every opcode and address. Each status and value is taken from it.
  function automatic bit take_reply(frame_t reply, logic [15:0] sequence_number, client_t client,
                                    inout operation_t list [$]);
    int count;
    count = list.size();
    if (!(reply.size() >= 50 + 8 * count && reply[12] == 8'h08 && reply[13] == 8'h00 && reply[23] == 8'd17 &&
          {reply[30], reply[31], reply[32], reply[33]} == client.address && {reply[36], reply[37]} == client.port &&
          {reply[42], reply[43]} == 16'h444D && {reply[46], reply[47]} == sequence_number))
      return 1'b0;
    reply_mac = {reply[6], reply[7], reply[8], reply[9], reply[10], reply[11]};
    reply_ip = {reply[26], reply[27], reply[28], reply[29]};
    if (reply[44] != 8'd1 || reply[45] != 8'h80 || {reply[48], reply[49]} != 16'(count))
      fail($sformatf("reply to request %0d: version %0d, flags %02h, %0d operations, expected 1, 80, %0d",
                     sequence_number, reply[44], reply[45], {reply[48], reply[49]}, count));
    for (int i = 0; i < count; i++) begin
      if (reply[50 + 8 * i] != list[i].opcode || {reply[52 + 8 * i], reply[53 + 8 * i]} != list[i].address)
        fail($sformatf("reply to request %0d: operation %0d does not repeat opcode %0d address %04h",
                       sequence_number, i, list[i].opcode, list[i].address));
      list[i].status = reply[51 + 8 * i];
      list[i].value = {reply[54 + 8 * i], reply[55 + 8 * i], reply[56 + 8 * i], reply[57 + 8 * i]};
      if (list[i].opcode == WRITE && list[i].address == 16'h0003 && list[i].status == 0 && list[i].value[2])
        request_level = !request_level;
    end
    return 1'b1;
  endfunction

  // Every frame of the host is sent, and every reply awaited, by the one
  // process below. Verilator copies a task with delays into each place that
  // calls it, so the callers only hand over their job and wait for its end.
  typedef enum {RAW_FRAME, REQUEST, EXCHANGE} host_job_e;

  host_job_e   job_kind;
  frame_t      job_frame;
  logic [15:0] job_sequence;
  client_t     job_client;
  real         job_limit_us;
  bit          job_pending = 1'b0;
  bit          job_replied;

  task automatic host_job(host_job_e kind, logic [15:0] sequence_number, client_t client, real limit_us);
    job_kind = kind;
    job_sequence = sequence_number;
    job_client = client;
    job_limit_us = limit_us;
    job_pending = 1'b1;
    wait (!job_pending);
  endtask

  task automatic send_frame(logic [7:0] frame [$]);
    job_frame = frame;
    host_job(RAW_FRAME, 16'd0, HOST, 0.0);
  endtask

  task automatic register_request(logic [15:0] sequence_number, client_t client = HOST);
    host_job(REQUEST, sequence_number, client, 0.0);
  endtask

  // sends the operations in hand and waits for their reply
  task automatic host_exchange(logic [15:0] sequence_number, real limit_us, output bit replied,
                               input client_t client = HOST);
    host_job(EXCHANGE, sequence_number, client, limit_us);
    replied = job_replied;
  endtask

  always begin
    realtime start;
    wait (job_pending);
    if (job_kind == EXCHANGE) begin
      foreach (operations[i]) operations[i].status = -1;
      replies.delete();
    end
    if (job_kind != RAW_FRAME) job_frame = request_frame(job_sequence, job_client);
    transmit_frame(job_frame);

    if (job_kind == EXCHANGE) begin
      start = $realtime;
      job_replied = 1'b0;
      while (!job_replied && $realtime - start < job_limit_us * 1.0e6) begin
        #1_000_000;
        foreach (replies[r])
          if (!job_replied && take_reply(replies[r], job_sequence, job_client, operations)) job_replied = 1'b1;
      end
    end
    job_pending = 1'b0;
  end

  // returns the status byte of the reply, or -1 when none came within 100 us
  task automatic register_access(logic [7:0] opcode, logic [15:0] address, inout logic [31:0] value,
                                 output int status);
    operation_t operation;
    bit         replied;
    wait (!host_in_use);
    host_in_use = 1'b1;
    operation.opcode = opcode;
    operation.address = address;
    operation.value = value;
    operations.delete();
    operations.push_back(operation);
    host_exchange(sequence_next, 100.0, replied);
    sequence_next++;
    status = operations[0].status;
    if (replied) value = operations[0].value;
    host_in_use = 1'b0;
  endtask

  driffield_mux #(.LINKS(LINKS)) dut (
    .crossing_clock (board_clock),
    .link_in        (link_in),
    .processor_out  (processor_out),
    .osc_25mhz      (osc_25mhz),
    .accept         (accept),
    .crossing_reset (crossing_reset),
    .event_reset    (event_reset),
    .busy           (busy),
    .rgmii_rx_clock (rgmii_rx_clock),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_tx_clock (rgmii_tx_clock),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .mdc            (mdc),
    .mdio           (mdio),
    .phy_reset_n    (phy_reset_n),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .programn_n     (programn_n),
    .led            (led)
  );

  // reference model
  concentrator_model model;
  config_t           settings;

  // fragments sent in a spy scenario, in the order they completed
  bit             keep_history = 1'b0;
  sent_fragment_t history [$];

  // board-side view of the counters
  int  crossing_number = 0;
  int  event_number = 0;
  bit  numbered = 1'b0;
  int  unnumbered_index = 0;
  bit  accepts_on = 1'b0;
  bit  send_event_reset = 1'b0;
  bit  event_reset_armed = 1'b0;
  bit  last_for_processor_0 = 1'b0;
  real busy_since = -1.0;
  int  accepts = 0;
  real threshold;
  bit  orbit_aligned = 1'b0;
  bit  single_accept = 1'b0;
  real burst_times [$];
  real last_fragment_ps [int];

  // The board loses every accept from a core reset until busy falls again, and
  // an event-counter reset sent while its core domain is held in reset must not
  // count. Both are kept from the model, while the upstream modules see them.
  board_access access ();

  bit      board_resetting = 1'b0;
  bit      resume_armed = 1'b0;
  realtime resumed_at = 0.0;
  bit      core_in_reset = 1'b0;
  int      lost_accepts = 0;
  int      ignored_event_resets = 0;

  // trigger signals placed across the release of the core domain
  bit      straddle_armed = 1'b0;
  bit      straddle_event_reset = 1'b0;
  bit      core_release_seen = 1'b0;
  realtime straddle_launch = 0.0;

  always @(negedge access.core_hold) core_release_seen = 1'b1;

  always @(posedge crossing_clock) begin
    bit this_accept;
    bit this_crossing_reset;
    bit this_event_reset;
    real now;
    now = $realtime;

    // busy as the trigger sees it
    if (busy !== 1'b0) begin
      if (busy_since < 0.0) busy_since = now;
    end else begin
      busy_since = -1.0;
    end

    // after a reset the board takes accepts again from the first crossing that sees busy low
    if (resume_armed && busy === 1'b0) begin
      resume_armed = 1'b0;
      board_resetting = 1'b0;
      resumed_at = now;
      model.links_resume(crossings(now));
    end

    // crossing-counter reset every orbit
    this_crossing_reset = (crossing_number == ORBIT - 1);
    if (straddle_armed && core_release_seen) begin
      core_in_reset = 1'b0;
      this_crossing_reset = 1'b1;
      send_event_reset |= straddle_event_reset;
      straddle_armed = 1'b0;
      straddle_launch = now;
    end
    crossing_number = this_crossing_reset ? 0 : crossing_number + 1;
    if (this_crossing_reset) orbit_aligned = 1'b1;

    // a mid-run event-counter reset follows an event for processor 0
    this_event_reset = send_event_reset || (event_reset_armed && last_for_processor_0);
    if (this_event_reset && event_reset_armed) event_reset_armed = 1'b0;
    send_event_reset = 1'b0;
    if (this_event_reset) begin
      event_number = 0;
      if (core_in_reset) begin
        ignored_event_resets++;
      end else begin
        numbered = 1'b1;
        model.event_counter_reset(crossings(now));
      end
    end

    this_accept = accepts_on && (busy_since < 0.0 || now - busy_since < scenario.busy_reaction_ns * 1000.0) &&
                  ($urandom_range(999_999) < threshold);

    // densest pattern: accept whenever the last burst_us holds fewer than burst_accepts
    if (scenario.burst_accepts > 0) begin
      while (burst_times.size() > 0 && now - burst_times[0] >= scenario.burst_us * 1.0e6) void'(burst_times.pop_front());
      this_accept = accepts_on && (busy_since < 0.0 || now - busy_since < scenario.busy_reaction_ns * 1000.0) &&
                    burst_times.size() < scenario.burst_accepts;
      if (this_accept) burst_times.push_back(now);
    end
    this_accept |= single_accept;
    single_accept = 1'b0;
    if (this_accept) begin
      if (board_resetting) begin
        lost_accepts++;
      end else if (numbered) begin
        model.accept(crossings(now), crossing_number, event_number);
        last_for_processor_0 = (event_number % PROCESSORS == 0);
        event_number = (event_number + 1) % (1 << EVENT_BITS);
      end else begin
        model.unnumbered_accept(crossings(now), crossing_number, unnumbered_index);
        unnumbered_index++;
      end
      accepts++;
    end

    accept <= this_accept;
    crossing_reset <= this_crossing_reset;
    event_reset <= this_event_reset;

    // completed fragments to the model
    while (sent.size() > 0) begin
      sent_fragment_t f;
      words_t data;
      f = sent.pop_front();
      if (watched.exists(f.event_number) && watched[f.event_number] == f.link)
        watched_arrival[f.event_number] = f.completed_ps;
      if (!last_fragment_ps.exists(f.crossing) || f.completed_ps > last_fragment_ps[f.crossing])
        last_fragment_ps[f.crossing] = f.completed_ps;
      if (keep_history) history.push_back(f);
      data = f.data;
      model.fragment(f.link, crossings(f.completed_ps), f.crossing, f.event_number, data, f.error);
    end
    model.advance(crossings(now));
  end

  // progress, with STATUS read over the host port while busy is high
  always begin
    logic [31:0] value;
    int status;
    #100_000_000;
    status = -2;
    value = '0;
    if (busy !== 1'b0 && $test$plusargs("read_status")) begin
      register_access(READ, 16'h0002, value, status);
    end
    $display("%.0f us: %0d accepts, busy %b, led %b, STATUS %08h (reply status %0d)",
             $realtime / 1.0e6, accepts, busy, led, value, status);
    $fflush;
  end

  // no unknown level on an output once the clocks run
  bit x_checking = 1'b0;
  int x_reports = 0;

  always @(posedge osc_25mhz) begin
    if (x_checking && ($isunknown(processor_out) || $isunknown(busy) || $isunknown(led))) begin
      if (x_reports < 5) fail($sformatf("unknown output at %.3f us: processor_out %b busy %b led %b",
                                        $realtime / 1.0e6, processor_out, busy, led));
      x_reports++;
    end
  end

  // CLOCK_STABLE_TIME at power-up. The image keeps its 10 ms default, so the host
  // writes 250 monitor cycles (10 us) while the core domain is still in reset.
  // +default_stable_time skips the write, and +no_register_port every access.
  bit register_port = 1'b1;
  bit core_released = 1'b0;
  int power_up_failures = 0;
  int stable_time = DEFAULT_CLOCK_STABLE_TIME;

  function automatic void expect_reply(string what, int status, logic [31:0] value, logic [31:0] expected);
    if (status != 0) fail($sformatf("%s: reply status %0d, expected 0", what, status));
    else if (value != expected) fail($sformatf("%s: value %0d, expected %0d", what, value, expected));
  endfunction

  task automatic set_stable_time();
    logic [31:0] value;
    int          status;
    int          stable_cycles;
    bit          written;
    real         reply_ps;
    real         earliest_ps;
    real         latest_ps;
    real         poll_ps;

    value = '0;
    register_access(READ, 16'h0006, value, status);
    if (status != 2)
      fail($sformatf("SKEW_TIMEOUT before the write: reply status %0d, expected 2 (core domain in reset)", status));

    stable_cycles = DEFAULT_CLOCK_STABLE_TIME;
    written = !$test$plusargs("default_stable_time");
    reply_ps = 0.0;
    if (written) begin
      stable_cycles = 250;
      value = 32'd250;
      register_access(WRITE, 16'h0011, value, status);
      reply_ps = $realtime;
      expect_reply("CLOCK_STABLE_TIME write", status, value, 32'd250);
      value = '0;
      register_access(READ, 16'h0011, value, status);
      expect_reply("CLOCK_STABLE_TIME read", status, value, 32'd250);
    end

    // The first core-domain read that does not end with status 2 bounds the
    // release. In monitor cycles: the power-up count of 64, at least one and at
    // most two windows of 256 before the clock is present, the stable time, the
    // 6 cycles of the start sequence and the 16 by which the core domain
    // follows. A written value is in force 2 us after its reply. The upper bound
    // has 5 us more for synchronizers and one polling round trip, plus the gap
    // between polls.
    poll_ps = written ? 0.0 : 20.0e6;
    earliest_ps = real'(64 + 256 + stable_cycles + 6 + 16) * MONITOR_PS;
    latest_ps = real'(64 + 2 * 256 + stable_cycles + 6 + 16) * MONITOR_PS;
    if (written && reply_ps + 2.0e6 + 22.0 * MONITOR_PS > latest_ps) latest_ps = reply_ps + 2.0e6 + 22.0 * MONITOR_PS;
    latest_ps += 5.0e6 + poll_ps;
    do begin
      #(poll_ps);
      value = '0;
      register_access(READ, 16'h0006, value, status);
    end while (status == 2 && $realtime < latest_ps);

    if (status != 0 || $realtime > latest_ps) begin
      fail($sformatf("core domain not seen out of reset by %.1f us (reply status %0d), stable time %0d monitor cycles",
                     latest_ps / 1.0e6, status, stable_cycles));
      return;
    end
    core_released = 1'b1;
    stable_time = stable_cycles;
    $display("register port: core domain out of reset at %.1f us, bounds %.1f to %.1f us for %0d monitor cycles",
             $realtime / 1.0e6, earliest_ps / 1.0e6, latest_ps / 1.0e6, stable_cycles);
    if ($realtime < earliest_ps)
      fail($sformatf("core domain out of reset at %.1f us, before %.1f us", $realtime / 1.0e6, earliest_ps / 1.0e6));
  endtask

  // The scenario's silent links are disabled before they go quiet, so their loss
  // must leave STATUS bit 6 and busy low. Enabled again while still silent, they
  // must set bit 6.
  logic [31:0] link_enable_before;

  task automatic quieten_links();
    logic [31:0] value;
    int          status;
    config_t     reduced;
    real         start;

    if ((scenario.silent_links >> LINKS) != '0) fail($sformatf("silent links %h beyond link %0d", scenario.silent_links, LINKS - 1));
    link_enable_before = 32'(settings.link_enable);
    if (register_port) begin
      register_access(READ, 16'h0004, link_enable_before, status);
      if (status != 0) fail($sformatf("LINK_ENABLE read: reply status %0d", status));
      value = link_enable_before & ~32'(scenario.silent_links);
      register_access(WRITE, 16'h0004, value, status);
      expect_reply("LINK_ENABLE write", status, value, link_enable_before & ~32'(scenario.silent_links));
    end
    disabled_links = scenario.silent_links;
    reduced = settings;
    reduced.link_enable &= ~scenario.silent_links;
    model.configure(reduced);
    silenced_links = scenario.silent_links;
    if (!register_port) return;

    // a constant line is all code errors, so a link is lost within two blocks of 1024 symbols (43 us)
    for (int k = 0; k < LINKS; k++) begin
      if (!scenario.silent_links[k]) continue;
      start = $realtime;
      do begin
        value = '0;
        register_access(READ, 16'h0100 + 16'(16 * k), value, status);
      end while ((status != 0 || value[0]) && $realtime - start < 100.0e6);
      if (status != 0 || value[0])
        fail($sformatf("link %0d still aligned 100 us after it went silent: LINK_STATUS %08h, reply status %0d", k, value, status));
    end

    value = '0;
    register_access(READ, 16'h0002, value, status);
    if (status != 0 || value[6] || busy !== 1'b0)
      fail($sformatf("links %h disabled and lost: STATUS %08h (reply status %0d), busy %b, expected bit 6 and busy low",
                     scenario.silent_links, value, status, busy));
  endtask

  task automatic restore_links();
    logic [31:0] value;
    int          status;
    real         start;

    if (register_port) begin
      value = link_enable_before;
      register_access(WRITE, 16'h0004, value, status);
      expect_reply("LINK_ENABLE write", status, value, link_enable_before);

      // no latency is given for the flags; 20 us is many times their synchronizers
      start = $realtime;
      do begin
        value = '0;
        register_access(READ, 16'h0002, value, status);
      end while ((status != 0 || !value[6]) && $realtime - start < 20.0e6);
      if (status != 0 || !value[6])
        fail($sformatf("links %h enabled but lost: STATUS %08h (reply status %0d), expected bit 6 set",
                       scenario.silent_links, value, status));
    end

    // acquisition takes about 250 us
    silenced_links = '0;
    disabled_links = '0;
    model.configure(settings);
    wait_for_busy_low(1000.0, "the silent links returned");
    if (register_port) begin
      value = '0;
      register_access(READ, 16'h0002, value, status);
      if (status != 0 || value[6])
        fail($sformatf("every enabled link aligned: STATUS %08h (reply status %0d), expected bit 6 low", value, status));
    end
  endtask

  // Register map, protocol and calibration windows, run with the trigger quiet
  // before the traffic of a scenario with register_checks set. The expected
  // values are those of the interface manual (Register map, Register protocol,
  // Requests that meet).
  operation_t batch [$];

  function automatic void expect_operation(string name, logic [7:0] opcode, logic [15:0] address, logic [31:0] value,
                                           int status, logic [31:0] expected, logic [31:0] compared);
    operation_t operation;
    operation.name = name;
    operation.opcode = opcode;
    operation.address = address;
    operation.value = value;
    operation.status = -1;
    operation.expected_status = status;
    operation.expected_value = expected;
    operation.compared = compared;
    batch.push_back(operation);
  endfunction

  function automatic void expect_read(string name, logic [15:0] address, logic [31:0] expected,
                                      logic [31:0] compared = '1);
    expect_operation(name, READ, address, '0, 0, expected, compared);
  endfunction

  function automatic void expect_write(string name, logic [15:0] address, logic [31:0] value);
    expect_operation(name, WRITE, address, value, 0, value, '1);
  endfunction

  // a failed or skipped operation returns its value as it was sent
  function automatic void expect_refusal(string name, logic [7:0] opcode, logic [15:0] address, logic [31:0] value,
                                         int status, logic [31:0] compared = '1);
    expect_operation(name, opcode, address, value, status, value, compared);
  endfunction

  function automatic logic [15:0] link_address(int k, int offset);
    return 16'h0100 + 16'(16 * k + offset);
  endfunction

  function automatic logic [15:0] processor_address(int p, int offset);
    return 16'h0400 + 16'(16 * p + offset);
  endfunction

  localparam logic [15:0] FIRST_SETTING = 16'h0004;
  localparam logic [15:0] LAST_SETTING  = 16'h0011;
  localparam int          QUIET_TIME    = 80;
  localparam int          WINDOW_LIMIT  = default_window_limit(LINKS);

  // RW registers with their defaults. No default is given for BUSY_MASK, but
  // every source must raise busy after power-up, so it reads 0.
  function automatic string setting_name(logic [15:0] address);
    case (address)
      16'h0004: return "LINK_ENABLE";
      16'h0005: return "BUSY_MASK";
      16'h0006: return "SKEW_TIMEOUT";
      16'h0007: return "DELIVERY_TIMEOUT";
      16'h0008: return "AGE_LIMIT";
      16'h0009: return "CROSSING_OFFSET";
      16'h000A: return "QUIET_TIME";
      16'h000B: return "CALIBRATION_INTERVAL";
      16'h000C: return "WINDOW_LIMIT";
      16'h000D: return "FIFO_WATERMARK";
      16'h000E: return "QUEUE_WATERMARK";
      16'h000F: return "BUFFER_WATERMARK";
      16'h0010: return "SLIP_THRESHOLD";
      default:  return "CLOCK_STABLE_TIME";
    endcase
  endfunction

  function automatic logic [31:0] setting_default(logic [15:0] address);
    case (address)
      16'h0004: return 32'((64'd1 << LINKS) - 1);
      16'h0005: return 32'd0;
      16'h0006: return 32'd160;
      16'h0007: return 32'd1600;
      16'h0008: return 32'd3000;
      16'h0009: return 32'd0;
      16'h000A: return 32'(QUIET_TIME);
      16'h000B: return 32'd40_080_000;
      16'h000C: return 32'(WINDOW_LIMIT);
      16'h000D: return 32'd96;
      16'h000E: return 32'd40;
      16'h000F: return LINKS == 22 ? 32'd8 : 32'd9;
      16'h0010: return 32'd4;
      default:  return 32'(stable_time);
    endcase
  endfunction

  function automatic void expect_defaults();
    for (logic [15:0] a = FIRST_SETTING; a <= LAST_SETTING; a++) expect_read(setting_name(a), a, setting_default(a));
  endfunction

  function automatic void write_and_restore(logic [15:0] address, logic [31:0] value);
    expect_write(setting_name(address), address, value);
    expect_read(setting_name(address), address, value);
    expect_write(setting_name(address), address, setting_default(address));
    expect_read(setting_name(address), address, setting_default(address));
  endfunction

  task automatic send_batch(logic [15:0] sequence_number, real limit_us, output bit replied,
                            input client_t client = HOST);
    wait (!host_in_use);
    host_in_use = 1'b1;
    operations = batch;
    host_exchange(sequence_number, limit_us, replied, client);
    batch = operations;
    host_in_use = 1'b0;
  endtask

  function automatic void check_operations(string what);
    foreach (batch[i])
      if (batch[i].status != batch[i].expected_status)
        fail($sformatf("%s: %s at %04h, reply status %0d, expected %0d", what, batch[i].name, batch[i].address,
                       batch[i].status, batch[i].expected_status));
      else if (((batch[i].value ^ batch[i].expected_value) & batch[i].compared) != '0)
        fail($sformatf("%s: %s at %04h reads %08h, expected %08h in bits %08h", what, batch[i].name,
                       batch[i].address, batch[i].value, batch[i].expected_value, batch[i].compared));
  endfunction

  // One request with a new sequence number, which it returns. The number is
  // taken with the host, because the flash checks share it between processes.
  // The request is sent and checked by the process below, for the same reason
  // as the host's jobs.
  string       check_what;
  logic [15:0] check_sequence;
  bit          check_pending = 1'b0;

  always begin
    bit replied;
    wait (check_pending);
    check_sequence = sequence_next;
    sequence_next++;
    operations = batch;
    host_exchange(check_sequence, 100.0, replied);
    batch = operations;
    if (!replied) fail($sformatf("%s: no reply within 100 us", check_what));
    else check_operations(check_what);
    check_pending = 1'b0;
  end

  task automatic check_batch(string what, output logic [15:0] sequence_number);
    wait (!host_in_use);
    host_in_use = 1'b1;
    check_what = what;
    check_pending = 1'b1;
    wait (!check_pending);
    sequence_number = check_sequence;
    host_in_use = 1'b0;
  endtask

  task automatic check_requests(string what);
    logic [15:0] sequence_number;
    check_batch(what, sequence_number);
  endtask

  // the refused operation fails with status 1 and the one behind it is not executed
  task automatic check_refusal(string name, logic [7:0] opcode, logic [15:0] address, logic [31:0] value,
                               bit compare_value = 1'b1);
    batch.delete();
    expect_refusal(name, opcode, address, value, 1, compare_value ? '1 : '0);
    expect_refusal("SKEW_TIMEOUT after a failure", WRITE, 16'h0006, 32'd171, 3);
    check_requests("refused operation");
  endtask

  // Reads of no such register. The value that a refused read returns is
  // compared only in a scenario with refused_reads set, which is a known miss.
  task automatic check_refused_reads(bit compare_values);
    check_refusal("unlisted address", READ, 16'h0014, 32'h0000_1111, compare_values);
    check_refusal("unlisted address", READ, 16'h002C, 32'h0000_2222, compare_values);
    check_refusal($sformatf("LINK_STATUS[%0d]", LINKS), READ, link_address(LINKS, 0), 32'h0000_3333, compare_values);
    check_refusal($sformatf("LINK_FRAGMENTS[%0d]", LINKS + 1), READ, link_address(LINKS + 1, 1), 32'h0000_4444,
                  compare_values);
    check_refusal("link register 11", READ, link_address(0, 11), 32'h0000_5555, compare_values);
    check_refusal("processor register 4", READ, processor_address(0, 4), 32'h0000_6666, compare_values);
    check_refusal("processor 16", READ, processor_address(PROCESSORS, 0), 32'h0000_7777, compare_values);
    check_refusal("unlisted address", READ, 16'h0803, 32'h0000_8888, compare_values);
    check_refusal("FLASH", READ, 16'h1006, 32'h0000_9999, compare_values);
  endtask

  task automatic wait_for_status(int position, bit level, real limit_us, output bit seen);
    logic [31:0] value;
    int          status;
    realtime     start;
    start = $realtime;
    do begin
      value = '0;
      register_access(READ, 16'h0002, value, status);
      seen = status == 0 && value[position] == level;
    end while (!seen && $realtime - start < limit_us * 1.0e6);
  endtask

  // busy edges at the pin
  int      busy_rises = 0;
  realtime busy_rise_time = 0.0;
  realtime busy_fall_time = 0.0;

  always @(posedge busy) begin
    busy_rises++;
    busy_rise_time = $realtime;
  end

  always @(negedge busy) busy_fall_time = $realtime;

  // time with busy high at the pin, up to now
  real busy_high_total = 0.0;

  always @(negedge busy) if (busy_rises > 0) busy_high_total += $realtime - busy_rise_time;

  function automatic real busy_high_ps();
    return busy_high_total + (busy === 1'b1 ? $realtime - busy_rise_time : 0.0);
  endfunction

  function automatic real crossings_us(int count);
    return real'(count) * CROSSING_PS / 1.0e6;
  endfunction

  // Window bound of the specification (Window duration), for the larger side
  // and edges within three taps of their first probes: probe rounds of n + 66
  // word cycles, pass rounds of n + 9, and four probe rounds more for a jump.
  localparam int EDGE_TAPS = 3;

  function automatic real window_bound_us(bit jump);
    int count [2];
    int n;
    int cycles;
    count = '{0, 0};
    for (int k = 0; k < LINKS; k++) count[link_side(k)]++;
    n = count[0] > count[1] ? count[0] : count[1];
    cycles = (11 + 2 * EDGE_TAPS + (jump ? 4 : 0)) * (n + 66) + (4 * n + 2) * (n + 9) + n + 17;
    return real'(cycles) * CROSSING_PS / 3.0 / 1.0e6;
  endfunction

  // every link aligned, and its tap
  task automatic read_taps(string what, output int taps [LINKS]);
    batch.delete();
    for (int k = 0; k < LINKS; k++) expect_read($sformatf("LINK_STATUS[%0d]", k), link_address(k, 0), 32'h1, 32'h1);
    check_requests(what);
    for (int k = 0; k < LINKS; k++) taps[k] = int'(batch[k].value[15:8]);
  endtask

  // Busy covers QUIET_TIME crossings of drain and then the window, which ends
  // when every link up has reported done. A window that ends within the bound
  // therefore shows every enabled link finished within it. A tap that moved by
  // more than 60 is taken as a jump.
  task automatic check_window_time(string what, int rises, int taps_before [LINKS]);
    int    taps_after [LINKS];
    bit    jumped;
    real   high_us;
    real   limit_us;
    string note;

    wait_for_busy_low(10.0, $sformatf("%s ended", what));
    read_taps($sformatf("%s: links after it", what), taps_after);
    jumped = 1'b0;
    for (int k = 0; k < LINKS; k++)
      if (taps_after[k] - taps_before[k] > 60 || taps_before[k] - taps_after[k] > 60) jumped = 1'b1;
    high_us = (busy_fall_time - busy_rise_time) / 1.0e6;
    limit_us = crossings_us(QUIET_TIME) + window_bound_us(jumped) + 1.0;
    note = jumped ? " with a jump" : "";
    $display("%s: busy high for %.2f us, limit %.2f us%s", what, high_us, limit_us, note);
    if (busy_rises != rises + 1) fail($sformatf("%s: busy rose %0d times, expected once", what, busy_rises - rises));
    else if (high_us > limit_us) fail($sformatf("%s: busy high for %.2f us, more than %.2f us", what, high_us, limit_us));
  endtask

  // One requested window. A whole window must end within the bound, and a
  // window cut short by WINDOW_LIMIT within the quiet time and that limit, plus
  // 1 us for the synchronizers and the crossing steps. A short window may be
  // over before a second request could see it.
  task automatic check_window(string what, int window_limit, int completed, int aborted, bit long_window);
    int  rises;
    bit  seen;
    real high_us;
    real limit_us;
    int  taps [LINKS];

    if (long_window) read_taps($sformatf("%s: links before it", what), taps);
    rises = busy_rises;
    batch.delete();
    expect_write("CONTROL", 16'h0003, 32'h0000_0004);
    check_requests($sformatf("%s: request", what));

    if (long_window) begin
      batch.delete();
      expect_read("STATUS", 16'h0002, 32'h0000_0030, 32'h0000_0030);
      expect_read("CONTROL", 16'h0003, 32'd0);
      check_requests($sformatf("%s: in progress", what));
      if (busy !== 1'b1) fail($sformatf("%s: busy %b during the window", what, busy));
    end

    limit_us = crossings_us(QUIET_TIME + window_limit) + 1.0;
    wait_for_status(5, 1'b0, limit_us + 10.0, seen);
    if (!seen) fail($sformatf("%s: STATUS bit 5 still set %.1f us after the request", what, limit_us + 10.0));
    if (long_window) begin
      check_window_time(what, rises, taps);
    end else begin
      wait_for_busy_low(10.0, $sformatf("%s ended", what));
      high_us = (busy_fall_time - busy_rise_time) / 1.0e6;
      $display("%s: busy high for %.2f us, limit %.2f us", what, high_us, limit_us);
      if (busy_rises != rises + 1) fail($sformatf("%s: busy rose %0d times, expected once", what, busy_rises - rises));
      else if (high_us > limit_us) fail($sformatf("%s: busy high for %.2f us, more than %.2f us", what, high_us, limit_us));
    end

    batch.delete();
    expect_read("CALIBRATIONS", 16'h0025, 32'(completed));
    expect_read("ABORTED_WINDOWS", 16'h0026, 32'(aborted));
    check_requests($sformatf("%s: counts", what));
  endtask

  int calibrations_expected = 0;
  int aborted_expected = 0;
  int processor_events_at_clear [PROCESSORS];
  int accepts_at_clear = 0;

  // the event spy registers, answered by the spy unit through the register file
  task automatic check_spy_registers();
    logic [31:0] spy_select;

    batch.delete();
    expect_read("SPY_LEVEL", 16'h0801, 32'd0, 32'd0);
    expect_read("SPY_EVENT", 16'h0800, 32'd0, 32'd0);
    expect_read("SPY_SELECT", 16'h0802, 32'd0, 32'hFFFF_FFF0);
    check_requests("spy registers");
    spy_select = batch[batch.size() - 1].value;

    check_refusal("SPY_LEVEL", WRITE, 16'h0801, 32'd0);

    batch.delete();
    expect_write("SPY_SELECT", 16'h0802, (spy_select + 32'd5) & 32'hF);
    expect_read("SPY_SELECT", 16'h0802, (spy_select + 32'd5) & 32'hF);
    expect_write("SPY_SELECT", 16'h0802, spy_select);
    expect_read("SPY_SELECT", 16'h0802, spy_select);
    check_requests("SPY_SELECT written and read back");
  endtask

  // Spy buffers, driven and read over the register port while the traffic runs.
  // The expected values are those of the interface manual (Spy buffers,
  // Requests that meet, Register protocol).
  localparam logic [15:0] SPY_EVENT         = 16'h0800;
  localparam logic [15:0] SPY_LEVEL         = 16'h0801;
  localparam logic [15:0] SPY_SELECT        = 16'h0802;
  localparam logic [15:0] SPY_EVENT_COMMAND = 16'h0808;
  localparam logic [15:0] SPY_EVENT_SETUP   = 16'h0809;
  localparam logic [15:0] SPY_EVENT_STATUS  = 16'h080A;
  localparam logic [15:0] SPY_INPUT_COMMAND = 16'h0810;
  localparam logic [15:0] SPY_INPUT_SETUP   = 16'h0811;
  localparam logic [15:0] SPY_INPUT_STATUS  = 16'h0812;
  localparam logic [15:0] SPY_LINK          = 16'h0813;
  localparam logic [15:0] SPY_LINK_STATUS   = 16'h0814;

  localparam int SPY_RECORDS = 55;
  localparam int SPY_EVENTS  = 512 / (3 + 4 * LINKS);
  localparam int BLOCK_WORDS = 6 + 8 * LINKS;

  localparam logic [31:0] ARM    = 32'd1;
  localparam logic [31:0] FREEZE = 32'd2;
  localparam logic [31:0] STOP   = 32'd4;

  localparam logic [31:0] ARMED    = 32'h1;
  localparam logic [31:0] FROZEN   = 32'h2;
  localparam logic [31:0] COMPLETE = 32'h4;
  localparam logic [31:0] STOPPED  = 32'h8;

  localparam logic [31:0] INPUT_SETUP_DEFAULT = 32'h0000_1B00;
  localparam logic [31:0] EVENT_SETUP_DEFAULT = 32'h0000_0200;

  bit event_spy_used = 1'b0;
  bit input_spy_used = 1'b0;

  function automatic logic [15:0] record_address(int r);
    return 16'h0900 + 16'(r);
  endfunction

  function automatic logic [15:0] fragment_address(int r, int i);
    return 16'h0A00 + 16'(8 * r + i);
  endfunction

  function automatic logic [31:0] cause(int value, int source);
    return 32'(value) << 4 | 32'(source) << 8;
  endfunction

  function automatic logic [31:0] fragment_header(sent_fragment_t f);
    return {12'(f.crossing), 20'(f.event_number)};
  endfunction

  // reads of a list of addresses, 64 to a request
  task automatic read_all(string what, logic [15:0] addresses [$], ref logic [31:0] values [$]);
    values.delete();
    for (int first = 0; first < addresses.size(); first += 64) begin
      batch.delete();
      for (int i = first; i < first + 64 && i < addresses.size(); i++) expect_read(what, addresses[i], '0, '0);
      check_requests(what);
      foreach (batch[i]) values.push_back(batch[i].value);
    end
  endtask

  // one register read until the masked bits match, polled every 2 us
  task automatic wait_for_spy(string what, logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                              real limit_us, output logic [31:0] value);
    int      status;
    realtime start;
    start = $realtime;
    do begin
      #2_000_000;
      value = '0;
      register_access(READ, address, value, status);
    end while ((status != 0 || (value & mask) != expected) && $realtime - start < limit_us * 1.0e6);
    if (status != 0 || (value & mask) != expected)
      fail($sformatf("%s: %04h reads %08h (reply status %0d) after %.0f us, expected %08h in bits %08h", what,
                     address, value, status, limit_us, expected, mask));
  endtask

  function automatic int fragments_since(int link, real since_ps);
    int count;
    count = 0;
    foreach (history[i])
      if (history[i].link == link && history[i].completed_ps > since_ps) count++;
    return count;
  endfunction

  task automatic events_since(int p, real since_ps, output int count);
    logic [31:0] words [$];
    real         start_ps;
    real         end_ps;
    bit          crc_good;
    bit          crc_complemented;
    bit          complete;
    count = 0;
    for (int i = received_count(p) - 1; i >= 0; i--) begin
      received_event(p, i, words, start_ps, end_ps, crc_good, crc_complemented, complete);
      if (start_ps <= since_ps) break;
      count++;
    end
  endtask

  // waits for fragments on one link and events on one processor after a time
  task automatic wait_for_traffic(string what, int link, int fragments, int p, int events, real since_ps,
                                  real limit_us);
    int      count;
    realtime start;
    start = $realtime;
    forever begin
      events_since(p, since_ps, count);
      if (fragments_since(link, since_ps) >= fragments && count >= events) break;
      if ($realtime - start > limit_us * 1.0e6) begin
        fail($sformatf("%s: %0d fragments on link %0d and %0d events on processor %0d in %.0f us, expected %0d and %0d",
                       what, fragments_since(link, since_ps), link, count, p, limit_us, fragments, events));
        break;
      end
      #1_000_000;
    end
  endtask

  function automatic int find_fragment(int link, logic [31:0] header);
    foreach (history[i])
      if (history[i].link == link && fragment_header(history[i]) == header) return i;
    return -1;
  endfunction

  function automatic int next_fragment(int link, int index);
    for (int i = index + 1; i < history.size(); i++)
      if (history[i].link == link) return i;
    return -1;
  endfunction

  function automatic int previous_fragment(int link, int index);
    for (int i = index - 1; i >= 0; i--)
      if (history[i].link == link) return i;
    return -1;
  endfunction

  // Every record must be the next fragment that the link sent after the one
  // before it, whole and with its CRC flag, and its arrival must advance with
  // the completion times at the pins. The statuses are those of records
  // first_status on, the words those of from_record to to_record, and the
  // header of from_record places the records in the history. Returns the
  // history index of each status read.
  task automatic compare_records(string what, int link, int first_status, logic [31:0] statuses [$],
                                 logic [31:0] words [$], int from_record, int to_record, ref int indices [$]);
    int anchor;

    indices.delete();
    anchor = find_fragment(link, words[0]);
    if (anchor < 0) begin
      fail($sformatf("%s: record %0d header %08h is no fragment sent on link %0d", what, from_record, words[0], link));
      return;
    end
    for (int i = 0; i < statuses.size(); i++) indices.push_back(-1);
    indices[from_record - first_status] = anchor;
    for (int i = from_record - first_status - 1; i >= 0; i--)
      indices[i] = indices[i + 1] < 0 ? -1 : previous_fragment(link, indices[i + 1]);
    for (int i = from_record - first_status + 1; i < statuses.size(); i++)
      indices[i] = indices[i - 1] < 0 ? -1 : next_fragment(link, indices[i - 1]);

    for (int i = 0; i < statuses.size(); i++) begin
      sent_fragment_t f;
      logic [31:0]    expected;
      int             r;
      r = first_status + i;
      if (indices[i] < 0) begin
        fail($sformatf("%s: record %0d of link %0d has no sent fragment in its place", what, r, link));
        return;
      end
      f = history[indices[i]];
      expected = {9'd0, 1'b1, 1'b0, f.error, 4'd8, 16'd0};
      if ((statuses[i] & 32'hFFFF_0000) != expected)
        fail($sformatf("%s: SPY_RECORD[%0d] of link %0d is %08h, expected %08h in bits 31-16 (event %0d%s)", what, r, link,
                       statuses[i], expected, f.event_number, f.error ? ", CRC error" : ""));
      if (i > 0) begin
        real sent_crossings;
        real arrival_crossings;
        sent_crossings = (f.completed_ps - history[indices[i - 1]].completed_ps) / CROSSING_PS;
        arrival_crossings = real'(16'(statuses[i][15:0] - statuses[i - 1][15:0]));
        if (arrival_crossings < sent_crossings - 3.0 || arrival_crossings > sent_crossings + 3.0)
          fail($sformatf("%s: records %0d and %0d of link %0d arrive %.0f crossings apart, sent %.1f apart", what,
                         r - 1, r, link, arrival_crossings, sent_crossings));
      end
      if (r >= from_record && r <= to_record)
        for (int w = 0; w < 8; w++) begin
          expected = w == 0 ? fragment_header(f) : f.data[w - 1];
          if (words[8 * (r - from_record) + w] != expected)
            fail($sformatf("%s: SPY_FRAGMENT[%0d][%0d] of link %0d is %08h, sent %08h", what, r, w, link,
                           words[8 * (r - from_record) + w], expected));
        end
    end
  endtask

  // statuses of records first_status to last_status and the words of records from_record to to_record
  task automatic read_records(string what, int link, int first_status, int last_status, int from_record,
                              int to_record, ref logic [31:0] statuses [$], ref logic [31:0] words [$]);
    logic [15:0] addresses [$];
    batch.delete();
    expect_write("SPY_LINK", SPY_LINK, 32'(link));
    check_requests(what);
    for (int r = first_status; r <= last_status; r++) addresses.push_back(record_address(r));
    read_all(what, addresses, statuses);
    addresses.delete();
    for (int r = from_record; r <= to_record; r++)
      for (int i = 0; i < 8; i++) addresses.push_back(fragment_address(r, i));
    read_all(what, addresses, words);
  endtask

  // Every block must be the next event received on processor p, header, data
  // and each link's header word, with word 5 naming the processor and no
  // timeout or slip. The issue counts must rise. Returns the start of each
  // block's event at the pins and its decoder index.
  task automatic compare_blocks(string what, int p, int kept, logic [31:0] words [$], ref real starts [$],
                                ref int indices [$]);
    logic [31:0] received [$];
    real         start_ps;
    real         end_ps;
    bit          crc_good;
    bit          crc_complemented;
    bit          complete;
    int          index;

    starts.delete();
    indices.delete();
    if (words.size() != kept * BLOCK_WORDS) begin
      fail($sformatf("%s: %0d words read for %0d blocks", what, words.size(), kept));
      return;
    end
    index = -1;
    for (int i = 0; i < received_count(p); i++) begin
      received_event(p, i, received, start_ps, end_ps, crc_good, crc_complemented, complete);
      if (received.size() > 1 && received[0] == words[0] && received[1] == words[1]) index = i;
    end
    if (index < 0 && kept > 0) begin
      fail($sformatf("%s: block 0 with H0 %08h H1 %08h is no event received on processor %0d", what, words[0],
                     words[1], p));
      return;
    end

    for (int b = 0; b < kept; b++, index++) begin
      int base;
      int errors;
      base = b * BLOCK_WORDS;
      errors = 0;
      if (index >= received_count(p)) begin
        fail($sformatf("%s: block %0d has no event received on processor %0d in its place", what, b, p));
        return;
      end
      received_event(p, index, received, start_ps, end_ps, crc_good, crc_complemented, complete);
      starts.push_back(start_ps);
      indices.push_back(index);
      if (received.size() != HEADER_WORDS + DATA_WORDS * LINKS) begin
        fail($sformatf("%s: event %0d of processor %0d has %0d words", what, index, p, received.size()));
        continue;
      end
      for (int i = 0; i < HEADER_WORDS; i++)
        if (words[base + i] != received[i]) begin
          fail($sformatf("%s: block %0d word %0d is %08h, H%0d received %08h", what, b, i, words[base + i], i,
                         received[i]));
          errors++;
        end
      if (words[base + 5][15:0] != 16'(p))
        fail($sformatf("%s: block %0d word 5 is %08h, expected processor %0d and no timeout or slip", what, b,
                       words[base + 5], p));
      if (b > 0 && !(16'(words[base + 5][31:16] - words[base + 5 - BLOCK_WORDS][31:16]) inside {[16'd1 : 16'd32767]}))
        fail($sformatf("%s: issue count of block %0d is %0d after %0d", what, b, words[base + 5][31:16],
                       words[base + 5 - BLOCK_WORDS][31:16]));
      for (int k = 0; k < LINKS && errors < 4; k++) begin
        logic [31:0] expected;
        for (int j = 0; j < 8; j++) begin
          if (received[2][k]) expected = '0;
          else if (j == 0) expected = received[3][k] ? words[base + 6 + 8 * k] : received[0];
          else expected = received[HEADER_WORDS + DATA_WORDS * k + j - 1];
          if (words[base + 6 + 8 * k + j] != expected) begin
            fail($sformatf("%s: block %0d link %0d word %0d is %08h, expected %08h", what, b, k, j,
                           words[base + 6 + 8 * k + j], expected));
            errors++;
          end
        end
      end
    end
  endtask

  // all blocks of a complete event spy through SPY_EVENT, then an empty FIFO
  task automatic read_blocks(string what, int kept, ref logic [31:0] words [$]);
    logic [15:0] addresses [$];
    batch.delete();
    expect_read("SPY_LEVEL", SPY_LEVEL, 32'(kept * BLOCK_WORDS));
    check_requests(what);
    for (int i = 0; i < kept * BLOCK_WORDS; i++) addresses.push_back(SPY_EVENT);
    read_all(what, addresses, words);
    batch.delete();
    expect_read("SPY_LEVEL when read out", SPY_LEVEL, 32'd0);
    expect_read("SPY_EVENT when read out", SPY_EVENT, 32'd0);
    expect_read("SPY_LEVEL after an empty read", SPY_LEVEL, 32'd0);
    check_requests(what);
  endtask

  // Every spy register read, the RW fields written and read back, and every
  // refusal of the map, with the trigger quiet and the spies idle or complete.
  task automatic check_spy_map();
    logic [31:0] event_status;
    logic [31:0] input_status;

    batch.delete();
    expect_read("SPY_SELECT", SPY_SELECT, 32'd0);
    expect_read("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, 32'd0);
    expect_read("SPY_EVENT_SETUP", SPY_EVENT_SETUP, EVENT_SETUP_DEFAULT);
    expect_read("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, 32'd0);
    expect_read("SPY_INPUT_SETUP", SPY_INPUT_SETUP, INPUT_SETUP_DEFAULT);
    expect_read("SPY_LINK", SPY_LINK, 32'd0);
    expect_read("SPY_EVENT_STATUS", SPY_EVENT_STATUS, 32'd0, event_spy_used ? 32'd0 : '1);
    expect_read("SPY_INPUT_STATUS", SPY_INPUT_STATUS, 32'd0, input_spy_used ? 32'd0 : '1);
    expect_read("SPY_LEVEL", SPY_LEVEL, 32'd0, event_spy_used ? 32'd0 : '1);
    expect_read("SPY_EVENT", SPY_EVENT, 32'd0, event_spy_used ? 32'd0 : '1);
    check_requests("spy registers at their defaults");
    event_status = batch[6].value;
    input_status = batch[7].value;

    // stored fields; a depth above the largest is stored as the largest
    batch.delete();
    expect_operation("SPY_EVENT_SETUP", WRITE, SPY_EVENT_SETUP, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 32'd0);
    expect_read("SPY_EVENT_SETUP", SPY_EVENT_SETUP, 32'(SPY_EVENTS - 1) << 8 | 32'h1F);
    expect_write("SPY_EVENT_SETUP", SPY_EVENT_SETUP, 32'h0000_0315);
    expect_read("SPY_EVENT_SETUP", SPY_EVENT_SETUP, 32'h0000_0315);
    expect_operation("SPY_INPUT_SETUP", WRITE, SPY_INPUT_SETUP, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 32'd0);
    expect_read("SPY_INPUT_SETUP", SPY_INPUT_SETUP, 32'h0000_361F);
    expect_write("SPY_INPUT_SETUP", SPY_INPUT_SETUP, 32'h0000_2A0A);
    expect_read("SPY_INPUT_SETUP", SPY_INPUT_SETUP, 32'h0000_2A0A);
    expect_operation("SPY_SELECT", WRITE, SPY_SELECT, 32'hFFFF_FFF7, 0, 32'hFFFF_FFF7, 32'd0);
    expect_read("SPY_SELECT", SPY_SELECT, 32'd7);
    expect_write("SPY_LINK", SPY_LINK, 32'(LINKS - 1));
    expect_read("SPY_LINK", SPY_LINK, 32'(LINKS - 1));
    check_requests("spy fields written and read back");

    // a write of 0, and a freeze and a stop while no capture runs, change nothing
    batch.delete();
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, 32'd0);
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, 32'd0);
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, FREEZE);
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, STOP);
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, FREEZE);
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, STOP);
    expect_read("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, 32'd0);
    expect_read("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, 32'd0);
    expect_read("SPY_EVENT_STATUS", SPY_EVENT_STATUS, event_status);
    expect_read("SPY_INPUT_STATUS", SPY_INPUT_STATUS, input_status);
    check_requests("spy commands with no capture running");

    // read-only registers, two commands at once, a link beyond LINKS, unlisted addresses
    check_refusal("SPY_EVENT", WRITE, SPY_EVENT, 32'h0000_0001);
    check_refusal("SPY_LEVEL", WRITE, SPY_LEVEL, 32'h0000_0002);
    check_refusal("SPY_EVENT_STATUS", WRITE, SPY_EVENT_STATUS, 32'h0000_0003);
    check_refusal("SPY_INPUT_STATUS", WRITE, SPY_INPUT_STATUS, 32'h0000_0004);
    check_refusal("SPY_LINK_STATUS", WRITE, SPY_LINK_STATUS, 32'h0000_0005);
    check_refusal("SPY_RECORD[0]", WRITE, record_address(0), 32'h0000_0006);
    check_refusal("SPY_FRAGMENT[54][7]", WRITE, fragment_address(54, 7), 32'h0000_0007);
    check_refusal("SPY_EVENT_COMMAND arm and freeze", WRITE, SPY_EVENT_COMMAND, ARM | FREEZE);
    check_refusal("SPY_INPUT_COMMAND arm and stop", WRITE, SPY_INPUT_COMMAND, ARM | STOP);
    check_refusal("SPY_INPUT_COMMAND all three", WRITE, SPY_INPUT_COMMAND, ARM | FREEZE | STOP);
    check_refusal($sformatf("SPY_LINK %0d", LINKS), WRITE, SPY_LINK, 32'(LINKS));
    check_refusal("SPY_LINK 31", WRITE, SPY_LINK, 32'd31);
    check_refusal("unlisted spy address", READ, 16'h0803, 32'h0000_0803);
    check_refusal("unlisted spy address", WRITE, 16'h080F, 32'h0000_080F);
    check_refusal("unlisted spy address", READ, 16'h0815, 32'h0000_0815);
    check_refusal("SPY_RECORD[55]", READ, record_address(SPY_RECORDS), 32'h0000_0937);
    check_refusal("SPY_FRAGMENT[55][0]", READ, fragment_address(SPY_RECORDS, 0), 32'h0000_0BB8);
    check_refusal("unlisted spy address", READ, 16'h0FFF, 32'h0000_0FFF);
    if (!input_spy_used) begin
      check_refusal("SPY_LINK_STATUS of an idle spy", READ, SPY_LINK_STATUS, 32'h0000_1111);
      check_refusal("SPY_RECORD[0] of an idle spy", READ, record_address(0), 32'h0000_2222);
      check_refusal("SPY_FRAGMENT[0][0] of an idle spy", READ, fragment_address(0, 0), 32'h0000_3333);
    end

    batch.delete();
    expect_read("SPY_LINK after the refusals", SPY_LINK, 32'(LINKS - 1));
    expect_read("SPY_EVENT_STATUS after the refusals", SPY_EVENT_STATUS, event_status);
    expect_read("SPY_INPUT_STATUS after the refusals", SPY_INPUT_STATUS, input_status);
    expect_write("SPY_SELECT", SPY_SELECT, 32'd0);
    expect_write("SPY_LINK", SPY_LINK, 32'd0);
    expect_write("SPY_EVENT_SETUP", SPY_EVENT_SETUP, EVENT_SETUP_DEFAULT);
    expect_write("SPY_INPUT_SETUP", SPY_INPUT_SETUP, INPUT_SETUP_DEFAULT);
    check_requests("spy registers restored");
  endtask

  // Both spies armed and armed again during the capture, then the input spy
  // stopped and the event spy frozen by a command. The input spy is read back
  // and armed with the CRC freeze and a depth, the CRC error is planted, and
  // the event spy is read back while the input spy fills after its freeze.
  task automatic check_spy_capture();
    int          link;
    int          other;
    int          p;
    int          depth;
    int          kept;
    int          position;
    int          count;
    int          error_index;
    logic [31:0] value;
    logic [31:0] event_status;
    logic [31:0] input_status;
    logic [31:0] statuses [$];
    logic [31:0] words [$];
    int          indices [$];
    int          block_indices [$];
    real         starts [$];
    real         armed_ps;
    real         rearm_ps;
    real         rearmed_ps;
    real         stop_ps;
    real         stopped_ps;
    real         freeze_ps;

    link = scenario.spy_link;
    other = (link + LINKS / 2) % LINKS;
    p = scenario.spy_processor;
    depth = scenario.spy_depth;
    if (link >= LINKS) begin
      fail($sformatf("spy link %0d beyond link %0d", link, LINKS - 1));
      return;
    end
    event_spy_used = 1'b1;
    input_spy_used = 1'b1;
    history.delete();
    keep_history = 1'b1;

    // arm, then arm again once the first capture holds something
    armed_ps = $realtime;
    batch.delete();
    expect_write("SPY_SELECT", SPY_SELECT, 32'(p));
    expect_write("SPY_EVENT_SETUP", SPY_EVENT_SETUP, 32'(SPY_EVENTS - 1) << 8);
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, ARM);
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, ARM);
    expect_read("SPY_EVENT_STATUS", SPY_EVENT_STATUS, ARMED);
    expect_read("SPY_INPUT_STATUS", SPY_INPUT_STATUS, ARMED);
    expect_read("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, 32'd0);
    check_requests("spies armed");
    check_refusal("SPY_LINK_STATUS during a capture", READ, SPY_LINK_STATUS, 32'h0000_4444);
    check_refusal("SPY_RECORD[0] during a capture", READ, record_address(0), 32'h0000_5555);
    check_refusal("SPY_FRAGMENT[0][0] during a capture", READ, fragment_address(0, 0), 32'h0000_6666);

    wait_for_traffic("first capture", link, 3, p, 1, armed_ps, 200.0);
    rearm_ps = $realtime;
    batch.delete();
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, ARM);
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, ARM);
    expect_read("SPY_EVENT_STATUS", SPY_EVENT_STATUS, ARMED);
    expect_read("SPY_INPUT_STATUS", SPY_INPUT_STATUS, ARMED);
    expect_read("SPY_LEVEL during a capture", SPY_LEVEL, 32'd0);
    expect_read("SPY_EVENT during a capture", SPY_EVENT, 32'd0);
    expect_read("SPY_LEVEL after that read", SPY_LEVEL, 32'd0);
    check_requests("spies armed again during the capture");
    rearmed_ps = $realtime;

    // input spy stopped before any freeze, event spy frozen by a command; a
    // depth of capacity - 1 keeps one event after the freeze
    wait_for_traffic("spies before the stop and the freeze", link, 4, p, 1, rearmed_ps, 200.0);
    stop_ps = $realtime;
    batch.delete();
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, STOP);
    check_requests("input spy stopped");
    stopped_ps = $realtime;
    freeze_ps = $realtime;
    batch.delete();
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, FREEZE);
    expect_read("SPY_EVENT_STATUS", SPY_EVENT_STATUS, FROZEN | cause(1, 0), 32'h0000_0FF2);
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, FREEZE);
    expect_read("SPY_EVENT_STATUS", SPY_EVENT_STATUS, FROZEN | cause(1, 0), 32'h0000_0FF2);
    check_requests("event spy frozen by a command");
    wait_for_spy("input spy after its stop", SPY_INPUT_STATUS, '1, COMPLETE | STOPPED, 20.0, input_status);

    batch.delete();
    expect_write("SPY_LINK", SPY_LINK, 32'(link));
    expect_read("SPY_LINK_STATUS", SPY_LINK_STATUS, 32'd0, 32'd0);
    check_requests("stopped input spy");
    value = batch[1].value;
    kept = int'(value[5:0]);
    if (value != (32'(kept) | 32'(kept) << 8 | 32'h0008_0000) || kept == 0)
      fail($sformatf("SPY_LINK_STATUS of link %0d after a stop: %08h, expected records kept, position equal and stopped",
                     link, value));
    else begin
      read_records("stopped input spy", link, 0, kept - 1, 0, kept - 1, statuses, words);
      compare_records("stopped input spy", link, 0, statuses, words, 0, kept - 1, indices);
      if (indices.size() == kept && indices[0] >= 0 && indices[kept - 1] >= 0) begin
        int earlier;
        int later;
        earlier = previous_fragment(link, indices[0]);
        later = next_fragment(link, indices[kept - 1]);
        if (history[indices[0]].completed_ps < rearm_ps)
          fail($sformatf("stopped input spy: record 0 ended at %.3f us, before the second arm at %.3f us",
                         history[indices[0]].completed_ps / 1.0e6, rearm_ps / 1.0e6));
        if (kept < SPY_RECORDS && earlier >= 0 && history[earlier].completed_ps > rearmed_ps + 1.5e6)
          fail($sformatf("stopped input spy: the fragment before record 0 ended at %.3f us, after the arm at %.3f us",
                         history[earlier].completed_ps / 1.0e6, rearmed_ps / 1.0e6));
        if (history[indices[kept - 1]].completed_ps > stopped_ps + 0.5e6)
          fail($sformatf("stopped input spy: record %0d ended at %.3f us, after the stop at %.3f us", kept - 1,
                         history[indices[kept - 1]].completed_ps / 1.0e6, stopped_ps / 1.0e6));
        if (later >= 0 && history[later].completed_ps < stop_ps - 0.5e6)
          fail($sformatf("stopped input spy: the fragment that ended at %.3f us, before the stop at %.3f us, is missing",
                         history[later].completed_ps / 1.0e6, stop_ps / 1.0e6));
      end
      $display("input spy: %0d records of link %0d kept after a stop, compared word for word", kept, link);
    end

    // CRC freeze with a depth; the setup written during the capture applies to the next one
    armed_ps = $realtime;
    batch.delete();
    expect_write("SPY_INPUT_SETUP", SPY_INPUT_SETUP, 32'(depth) << 8 | 32'h1);
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, ARM);
    expect_write("SPY_INPUT_SETUP", SPY_INPUT_SETUP, INPUT_SETUP_DEFAULT);
    expect_read("SPY_INPUT_SETUP", SPY_INPUT_SETUP, INPUT_SETUP_DEFAULT);
    expect_read("SPY_INPUT_STATUS", SPY_INPUT_STATUS, ARMED);
    check_requests("input spy armed with the CRC freeze");

    // the CRC error, once the ring holds more than the depth
    wait_for_traffic("input spy before the CRC error", link, depth + 4, p, 0, armed_ps, 100.0);
    faults.push_back('{FAULT_CRC, link});
    wait_for_spy("input spy frozen by the CRC error", SPY_INPUT_STATUS, '1, ARMED | FROZEN | cause(2, link), 20.0,
                 input_status);

    // a freeze of a frozen spy keeps the first cause
    batch.delete();
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, FREEZE);
    expect_read("SPY_INPUT_STATUS", SPY_INPUT_STATUS, ARMED | FROZEN | cause(2, link), 32'hFFFF_FFFB);
    check_requests("freeze of a frozen input spy");

    // the event spy read back while the input spy fills
    wait_for_spy("event spy after its freeze", SPY_EVENT_STATUS, 32'h0000_FFFF, COMPLETE | FROZEN | cause(1, 0), 200.0,
                 event_status);
    kept = int'(event_status[18:16]);
    position = int'(event_status[22:20]);
    if (kept != position + 1 || position > SPY_EVENTS - 1 || event_status[31:23] != '0 || event_status[19] ||
        event_status[15:12] != '0)
      fail($sformatf("SPY_EVENT_STATUS %08h after a freeze with depth %0d: expected one event kept after the position",
                     event_status, SPY_EVENTS - 1));
    else begin
      read_blocks("event spy frozen by a command", kept, words);
      compare_blocks("event spy frozen by a command", p, kept, words, starts, block_indices);
      foreach (starts[b]) begin
        if (starts[b] < rearm_ps)
          fail($sformatf("event spy frozen by a command: block %0d started at %.3f us, before the second arm at %.3f us",
                         b, starts[b] / 1.0e6, rearm_ps / 1.0e6));
        if (b >= position && starts[b] < freeze_ps)
          fail($sformatf("event spy frozen by a command: block %0d at or after position %0d started at %.3f us, before the freeze at %.3f us",
                         b, position, starts[b] / 1.0e6, freeze_ps / 1.0e6));
      end
      $display("event spy: %0d events of processor %0d kept, position %0d, compared word for word", kept, p, position);
    end

    wait_for_spy("input spy after the CRC error", SPY_INPUT_STATUS, '1, COMPLETE | FROZEN | cause(2, link), 150.0,
                 input_status);
    accepts_on = 1'b0;

    // complete spies ignore a freeze; every link holds the depth before the freeze and the rest after it
    batch.delete();
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, FREEZE);
    expect_write("SPY_INPUT_COMMAND", SPY_INPUT_COMMAND, FREEZE);
    expect_read("SPY_EVENT_STATUS", SPY_EVENT_STATUS, event_status);
    expect_read("SPY_INPUT_STATUS", SPY_INPUT_STATUS, input_status);
    expect_read("SPY_LEVEL", SPY_LEVEL, 32'd0);
    for (int k = 0; k < LINKS; k++) begin
      expect_write("SPY_LINK", SPY_LINK, 32'(k));
      expect_read($sformatf("SPY_LINK_STATUS of link %0d", k), SPY_LINK_STATUS,
                  32'(SPY_RECORDS) | 32'(depth) << 8 | 32'h0001_0000 | (k == link ? 32'h0002_0000 : 32'd0));
    end
    check_requests("input spy frozen by the CRC error");

    // the link in error: the records before the freeze, the fragment in error and the one after it
    read_records("link in error", link, 0, SPY_RECORDS - 1, 0, depth + 1, statuses, words);
    compare_records("link in error", link, 0, statuses, words, 0, depth + 1, indices);
    if (indices.size() == SPY_RECORDS && indices[depth] >= 0) begin
      error_index = indices[depth];
      if (!history[error_index].error)
        fail($sformatf("link in error: record %0d (event %0d) is not the fragment sent with the CRC error", depth,
                       history[error_index].event_number));
      count = 0;
      foreach (indices[r])
        if (indices[r] >= 0 && history[indices[r]].error) count++;
      if (count != 1) fail($sformatf("link in error: %0d records with a CRC error, expected 1", count));
      $display("input spy: link %0d frozen on event %0d, records 0 to %0d compared word for word, %0d statuses",
               link, history[error_index].event_number, depth + 1, SPY_RECORDS);

      // a link on the other side: the last record before the freeze and the first after it
      read_records("link on the other side", other, depth - 1, depth, depth - 1, depth, statuses, words);
      compare_records("link on the other side", other, depth - 1, statuses, words, depth - 1, depth, indices);
      if (indices.size() == 2 && indices[0] >= 0 && indices[1] >= 0) begin
        if (history[indices[0]].completed_ps > history[error_index].completed_ps + 0.5e6)
          fail($sformatf("link %0d: record %0d before the freeze ended at %.3f us, the CRC error at %.3f us", other,
                         depth - 1, history[indices[0]].completed_ps / 1.0e6, history[error_index].completed_ps / 1.0e6));
        if (history[indices[1]].completed_ps < history[error_index].completed_ps - 0.2e6)
          fail($sformatf("link %0d: record %0d after the freeze ended at %.3f us, the CRC error at %.3f us", other,
                         depth, history[indices[1]].completed_ps / 1.0e6, history[error_index].completed_ps / 1.0e6));
      end
    end

    batch.delete();
    expect_write("SPY_SELECT", SPY_SELECT, 32'd0);
    expect_write("SPY_LINK", SPY_LINK, 32'd0);
    expect_write("SPY_EVENT_SETUP", SPY_EVENT_SETUP, EVENT_SETUP_DEFAULT);
    check_requests("spy registers restored");
    keep_history = 1'b0;
  endtask

  // The replay plan of the register protocol on the event spy FIFO: SPY_EVENT
  // reads from two clients, a lost reply and its retry, a delayed duplicate,
  // and an Ethernet reset that clears the client table.
  localparam client_t CLIENT_A = '{32'hC0A8_0A03, 16'd4000};
  localparam client_t CLIENT_B = '{32'hC0A8_0A04, 16'd4000};

  task automatic client_request(string what, client_t client, logic [15:0] sequence_number);
    bit replied;
    send_batch(sequence_number, 100.0, replied, client);
    if (!replied) fail($sformatf("%s: no reply within 100 us", what));
    else check_operations(what);
  endtask

  // The oscillator holds for three periods, the Ethernet PLL relocks within
  // 128 reference cycles, and the host polls ID until the port answers.
  task automatic ethernet_reset();
    logic [31:0] value;
    int          status;
    realtime     start;
    wait (!host_in_use);
    host_in_use = 1'b1;
    @(negedge osc_25mhz) oscillator_hold_ps = 120_000.0;
    request_level = 1'b0;
    #20_000_000;
    host_in_use = 1'b0;
    start = $realtime;
    do begin
      value = '0;
      register_access(READ, 16'h0000, value, status);
    end while (status != 0 && $realtime - start < 200.0e6);
    if (status != 0 || value != 32'h444D_5558)
      fail($sformatf("no answer after the Ethernet reset: ID %08h, reply status %0d", value, status));
  endtask

  task automatic check_spy_replay();
    int          p;
    int          kept;
    int          level;
    logic [31:0] status;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [31:0] third_word;
    logic [31:0] words [$];
    logic [31:0] rest [$];
    logic [15:0] addresses [$];
    real         starts [$];
    int          block_indices [$];
    real         armed_ps;
    bit          replied;

    p = scenario.spy_processor;
    event_spy_used = 1'b1;

    // a capture ended by a stop before any freeze keeps every event copied, with cause 0
    armed_ps = $realtime;
    batch.delete();
    expect_write("SPY_SELECT", SPY_SELECT, 32'(p));
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, ARM);
    expect_read("SPY_EVENT_STATUS", SPY_EVENT_STATUS, ARMED);
    check_requests("event spy armed");
    wait_for_traffic("event spy before its stop", 0, 0, p, 1, armed_ps, 200.0);
    batch.delete();
    expect_write("SPY_EVENT_COMMAND", SPY_EVENT_COMMAND, STOP);
    check_requests("event spy stopped");
    wait_for_spy("event spy after its stop", SPY_EVENT_STATUS, 32'h0000_FFFF, COMPLETE | STOPPED, 50.0, status);
    kept = int'(status[18:16]);
    level = kept * BLOCK_WORDS;
    if (status != (COMPLETE | STOPPED | 32'(kept) << 16 | 32'(kept) << 20) || kept == 0) begin
      fail($sformatf("SPY_EVENT_STATUS %08h after a stop: expected events kept and position equal", status));
      return;
    end
    batch.delete();
    expect_read("SPY_LEVEL of the complete capture", SPY_LEVEL, 32'(level));
    check_requests("event spy complete");

    // client A writes SPY_SELECT, then reads SPY_EVENT and loses the reply
    batch.delete();
    expect_operation("SPY_SELECT", WRITE, SPY_SELECT, 32'h0000_1234, 0, 32'h0000_1234, 32'd0);
    client_request("client A request 1", CLIENT_A, 16'd1);
    batch.delete();
    expect_read("SPY_EVENT", SPY_EVENT, 32'd0, 32'd0);
    client_request("client A request 2", CLIENT_A, 16'd2);
    first_word = batch[0].value;

    // client B sees one word gone; A's retry is answered from the stored reply
    batch.delete();
    expect_read("SPY_LEVEL", SPY_LEVEL, 32'(level - 1));
    client_request("client B request 1", CLIENT_B, 16'd1);
    batch.delete();
    expect_read("SPY_EVENT", SPY_EVENT, first_word);
    client_request("client A retry of request 2", CLIENT_A, 16'd2);
    batch.delete();
    expect_read("SPY_LEVEL", SPY_LEVEL, 32'(level - 1));
    client_request("client B request 2", CLIENT_B, 16'd2);

    // the next read, then the delayed original of request 2, which is dropped
    batch.delete();
    expect_read("SPY_EVENT", SPY_EVENT, 32'd0, 32'd0);
    client_request("client A request 3", CLIENT_A, 16'd3);
    second_word = batch[0].value;
    batch.delete();
    expect_read("SPY_EVENT", SPY_EVENT, 32'd0, 32'd0);
    send_batch(16'd2, 20.0, replied, CLIENT_A);
    if (replied) fail("delayed original of client A request 2: a reply came");
    batch.delete();
    expect_read("SPY_LEVEL", SPY_LEVEL, 32'(level - 1));
    client_request("client B retry of request 2", CLIENT_B, 16'd2);
    batch.delete();
    expect_read("SPY_LEVEL", SPY_LEVEL, 32'(level - 2));
    client_request("client B request 3", CLIENT_B, 16'd3);

    // an Ethernet reset clears the table, so request 3 is executed again
    batch.delete();
    expect_write("FLASH_ADDRESS", 16'h1002, 32'h0012_3400);
    expect_read("FLASH_ADDRESS", 16'h1002, 32'h0012_3400);
    check_requests("FLASH_ADDRESS before the Ethernet reset");
    ethernet_reset();
    batch.delete();
    expect_read("FLASH_ADDRESS after the Ethernet reset", 16'h1002, 32'd0);
    expect_read("CLOCK_STABLE_TIME after the Ethernet reset", 16'h0011, 32'(stable_time));
    expect_read("CONTROL after the Ethernet reset", 16'h0003, 32'd0);
    expect_read("SPY_LEVEL after the Ethernet reset", SPY_LEVEL, 32'(level - 2));
    check_requests("after the Ethernet reset");
    batch.delete();
    expect_read("SPY_EVENT", SPY_EVENT, 32'd0, 32'd0);
    client_request("client A request 3 after the Ethernet reset", CLIENT_A, 16'd3);
    third_word = batch[0].value;
    batch.delete();
    expect_read("SPY_LEVEL", SPY_LEVEL, 32'(level - 3));
    expect_read("SPY_SELECT", SPY_SELECT, 32'h0000_0004);
    client_request("client B request 1 after the Ethernet reset", CLIENT_B, 16'd1);

    // the rest of the capture by the host; one skipped or repeated read would shift every word
    for (int i = 3; i < level; i++) addresses.push_back(SPY_EVENT);
    read_all("rest of the capture", addresses, rest);
    words = {first_word, second_word, third_word, rest};
    compare_blocks("capture read by three clients", p, kept, words, starts, block_indices);
    foreach (starts[b])
      if (starts[b] < armed_ps)
        fail($sformatf("capture read by three clients: block %0d started at %.3f us, before the arm at %.3f us", b,
                       starts[b] / 1.0e6, armed_ps / 1.0e6));
    $display("replay: %0d words of %0d events read, the first three %08h %08h %08h", words.size(), kept, first_word,
             second_word, third_word);

    batch.delete();
    expect_read("SPY_LEVEL when read out", SPY_LEVEL, 32'd0);
    expect_write("SPY_SELECT", SPY_SELECT, 32'd0);
    expect_write("SPY_EVENT_SETUP", SPY_EVENT_SETUP, EVENT_SETUP_DEFAULT);
    check_requests("spy registers restored");
  endtask

  task automatic check_registers();
    logic [15:0] sequence_number;
    logic [31:0] value;
    int          status;
    int          index;
    int          links [2];
    int          processors [2];
    logic [31:0] latency_max;
    bit          seen;
    int          rises;
    int          taps [LINKS];

    links = '{0, LINKS - 1};
    processors = '{0, PROCESSORS - 1};
    $display("register checks at %.1f us", $realtime / 1.0e6);

    // values and defaults; STATUS bit 7 may be left set by earlier faults
    batch.delete();
    expect_read("ID", 16'h0000, 32'h444D_5558);
    expect_read("BUILD", 16'h0001, {8'(LINKS), 8'(PROCESSORS), 16'd0});
    expect_read("STATUS", 16'h0002, 32'h0000_000F, 32'hFFFF_FF7F);
    expect_read("CONTROL", 16'h0003, 32'd0);
    expect_defaults();
    expect_read("RESERVED", 16'h0012, 32'd0);
    expect_read("CLOCK_LOSSES", 16'h0024, 32'(clock_losses_expected));
    expect_read("CALIBRATIONS", 16'h0025, 32'(calibrations_expected));
    expect_read("ABORTED_WINDOWS", 16'h0026, 32'(aborted_expected));
    index = batch.size();
    foreach (links[i]) expect_read($sformatf("LINK_STATUS[%0d]", links[i]), link_address(links[i], 0), 32'h1, 32'hFF00_00FF);
    foreach (processors[i]) expect_read($sformatf("PROCESSOR_ECC[%0d]", processors[i]), processor_address(processors[i], 2), 32'd0);
    expect_read("LATENCY_MAX", 16'h0027, 32'd0, 32'd0);
    check_requests("register map");

    // an aligned receiver sits inside the guards (specification, Link receiver)
    foreach (links[i])
      if (batch[index + i].value[15:8] < 8'd16 || batch[index + i].value[15:8] > 8'd111)
        fail($sformatf("LINK_STATUS[%0d] %08h: tap outside the guards 16 to 111", links[i], batch[index + i].value));
    latency_max = batch[batch.size() - 1].value;

    // no such register, no such opcode, read-only registers
    check_refused_reads(1'b0);
    check_refusal("FLASH", WRITE, 16'h1FFF, 32'h0000_AAAA);
    check_refusal("opcode 3", 8'd3, 16'h0006, 32'd170);
    check_refusal("opcode 0", 8'd0, 16'h0006, 32'd169);
    check_refusal("ID", WRITE, 16'h0000, 32'h1234_5678);
    check_refusal("BUILD", WRITE, 16'h0001, 32'h1234_5678);
    check_refusal("STATUS", WRITE, 16'h0002, 32'hFFFF_FFFF);
    check_refusal("RESERVED", WRITE, 16'h0012, 32'hFFFF_FFFF);
    check_refusal("LATENCY_MAX", WRITE, 16'h0027, 32'd0);
    check_refusal("LINK_STATUS[0]", WRITE, link_address(0, 0), 32'd0);

    batch.delete();
    expect_read("ID", 16'h0000, 32'h444D_5558);
    expect_read("BUILD", 16'h0001, {8'(LINKS), 8'(PROCESSORS), 16'd0});
    expect_read("SKEW_TIMEOUT", 16'h0006, 32'd160);
    expect_read("LATENCY_MAX", 16'h0027, latency_max);
    expect_read("STATUS", 16'h0002, 32'h0000_000F, 32'hFFFF_FF7F);
    check_requests("after the refused operations");

    // reserved pairs, one bit each
    if (LINKS < MAX_LINKS) begin
      reserved_level = 1'b1;
      #2_000_000;
      value = '0;
      register_access(READ, 16'h0012, value, status);
      if (status != 0 || $countones(value) != MAX_LINKS - LINKS)
        fail($sformatf("RESERVED %08h (reply status %0d) with the %0d reserved pairs high", value, status, MAX_LINKS - LINKS));
      reserved_level = 1'b0;
      #2_000_000;
      value = '1;
      register_access(READ, 16'h0012, value, status);
      if (status != 0 || value != '0) fail($sformatf("RESERVED %08h (reply status %0d) with the reserved pairs low", value, status));
    end

    // A crossing-counter reset while CROSSING_OFFSET is changed would renumber
    // the board's crossings, so the change is made early in an orbit.
    while (crossing_number > ORBIT - 800) @(posedge crossing_clock);
    batch.delete();
    expect_write("CROSSING_OFFSET", 16'h0009, 32'd3563);
    expect_read("CROSSING_OFFSET", 16'h0009, 32'd3563);
    expect_write("CROSSING_OFFSET", 16'h0009, 32'd0);
    expect_read("CROSSING_OFFSET", 16'h0009, 32'd0);
    check_requests("CROSSING_OFFSET written and read back");

    // the other RW registers written, read back and restored in one request
    batch.delete();
    write_and_restore(16'h0004, setting_default(16'h0004) & ~32'h80);
    write_and_restore(16'h0005, 32'h55);
    write_and_restore(16'h0006, 32'd200);
    write_and_restore(16'h0007, 32'd1700);
    write_and_restore(16'h000A, 32'd100);
    write_and_restore(16'h000B, 32'd80_160_000);
    write_and_restore(16'h000C, 32'd1000);
    write_and_restore(16'h000D, 32'd100);
    write_and_restore(16'h000E, 32'd48);
    write_and_restore(16'h000F, 32'd10);
    write_and_restore(16'h0010, 32'd6);
    write_and_restore(16'h0011, 32'(stable_time - 50));
    expect_write("AGE_LIMIT", 16'h0008, 32'd3100);
    expect_read("AGE_LIMIT", 16'h0008, 32'd3100);
    expect_operation("AGE_LIMIT", WRITE, 16'h0008, 32'd3600, 0, 32'd0, 32'd0);
    expect_read("AGE_LIMIT", 16'h0008, 32'd3500);
    expect_operation("AGE_LIMIT", WRITE, 16'h0008, 32'd65_636, 0, 32'd0, 32'd0);
    expect_read("AGE_LIMIT", 16'h0008, 32'd3500);
    expect_write("AGE_LIMIT", 16'h0008, 32'd3000);
    expect_read("AGE_LIMIT", 16'h0008, 32'd3000);
    check_requests("RW registers written and read back");

    // calibration windows: one completed, one ended by WINDOW_LIMIT, then one
    // aborted by an accept with busy masked, then one opened by the interval
    calibrations_expected++;
    check_window("calibration window", WINDOW_LIMIT, calibrations_expected, aborted_expected, 1'b1);

    batch.delete();
    expect_write("WINDOW_LIMIT", 16'h000C, 32'd20);
    expect_read("WINDOW_LIMIT", 16'h000C, 32'd20);
    check_requests("WINDOW_LIMIT for a short window");
    calibrations_expected++;
    check_window("window ended by WINDOW_LIMIT", 20, calibrations_expected, aborted_expected, 1'b0);
    batch.delete();
    expect_write("WINDOW_LIMIT", 16'h000C, 32'(WINDOW_LIMIT));
    expect_read("WINDOW_LIMIT", 16'h000C, 32'(WINDOW_LIMIT));
    expect_write("BUSY_MASK", 16'h0005, 32'h40);
    expect_read("BUSY_MASK", 16'h0005, 32'h40);
    expect_read("ACCEPTS", 16'h0020, 32'd0, 32'd0);
    check_requests("busy masked for the window");
    value = batch[batch.size() - 1].value;

    // The window opens at the latest QUIET_TIME crossings after the request, and
    // no window ends within its first two probe rounds of 632 ns (specification,
    // Window duration), so an accept 1 us after that falls inside it. Busy is
    // masked, so the trigger may send it.
    rises = busy_rises;
    batch.delete();
    expect_write("CONTROL", 16'h0003, 32'h0000_0004);
    check_requests("aborted window: request");
    #(crossings_us(QUIET_TIME) * 1.0e6 + 1.0e6);
    single_accept = 1'b1;
    wait_for_status(5, 1'b0, crossings_us(QUIET_TIME + WINDOW_LIMIT) + 10.0, seen);
    if (!seen) fail("aborted window: STATUS bit 5 still set");
    if (busy_rises != rises) fail($sformatf("aborted window: busy rose %0d times with the window masked", busy_rises - rises));
    aborted_expected++;
    read_taps("aborted window: links after it", taps);
    rises = busy_rises;
    batch.delete();
    expect_read("CALIBRATIONS", 16'h0025, 32'(calibrations_expected));
    expect_read("ABORTED_WINDOWS", 16'h0026, 32'(aborted_expected));
    expect_read("ACCEPTS", 16'h0020, value + 32'd1);
    expect_write("BUSY_MASK", 16'h0005, 32'd0);
    expect_read("BUSY_MASK", 16'h0005, 32'd0);
    expect_write("CALIBRATION_INTERVAL", 16'h000B, 32'd400);
    expect_read("CALIBRATION_INTERVAL", 16'h000B, 32'd400);
    check_requests("aborted window: counts");

    // the interval counts from the end of the last window
    wait_for_status(5, 1'b1, crossings_us(400) + 5.0, seen);
    if (!seen) fail("CALIBRATION_INTERVAL 400: no window within 400 crossings of the last");
    batch.delete();
    expect_write("CALIBRATION_INTERVAL", 16'h000B, 32'd40_080_000);
    expect_read("CALIBRATION_INTERVAL", 16'h000B, 32'd40_080_000);
    check_requests("CALIBRATION_INTERVAL restored");
    wait_for_status(5, 1'b0, crossings_us(QUIET_TIME + WINDOW_LIMIT) + 10.0, seen);
    if (!seen) fail("window of the interval: STATUS bit 5 still set");
    check_window_time("window of the interval", rises, taps);
    calibrations_expected++;

    // A retry with the last sequence number gets the stored reply and executes
    // nothing, so its read still shows the value before its write. An older
    // number is dropped without a reply.
    batch.delete();
    expect_read("QUIET_TIME", 16'h000A, 32'd80);
    expect_write("QUIET_TIME", 16'h000A, 32'd90);
    check_batch("request before its retry", sequence_number);
    send_batch(sequence_number, 100.0, seen);
    if (!seen) fail("retry: no stored reply");
    else check_operations("retry");
    batch.delete();
    expect_write("QUIET_TIME", 16'h000A, 32'd70);
    send_batch(sequence_number - 16'd1, 20.0, seen);
    if (seen) fail("older sequence number: a reply came");
    batch.delete();
    expect_read("QUIET_TIME", 16'h000A, 32'd90);
    expect_write("QUIET_TIME", 16'h000A, 32'd80);
    expect_read("QUIET_TIME", 16'h000A, 32'd80);
    check_requests("after the retry");

    // Counters and fill maxima are cleared by a write. The accept of the
    // aborted window, event 0 of the scenario, was the only one since the
    // event-counter reset, so the counters it advanced cannot read 0 before.
    batch.delete();
    for (logic [15:0] a = 16'h0020; a <= 16'h0023; a++) begin
      expect_read("counter", a, 32'd0, 32'd0);
      expect_write("counter", a, 32'h5A5A_5A5A);
      expect_read("counter after its clear", a, 32'd0);
    end
    foreach (processors[i])
      for (int r = 0; r <= 2; r++) begin
        expect_read($sformatf("processor %0d register %0d", processors[i], r), processor_address(processors[i], r),
                    32'd0, 32'd0);
        expect_write($sformatf("processor %0d register %0d", processors[i], r), processor_address(processors[i], r), 32'd1);
        expect_read($sformatf("processor %0d register %0d after its clear", processors[i], r),
                    processor_address(processors[i], r), 32'd0);
      end
    check_requests("counters cleared");
    if (batch[0].value == '0 || batch[3].value == '0 || batch[12].value == '0)
      fail($sformatf("before the clear: ACCEPTS %0d, EVENTS %0d, PROCESSOR_EVENTS[0] %0d after an event",
                     batch[0].value, batch[3].value, batch[12].value));

    batch.delete();
    foreach (links[i])
      for (int r = 1; r <= 8; r++) begin
        expect_read($sformatf("link %0d register %0d", links[i], r), link_address(links[i], r), 32'd0, 32'd0);
        expect_write($sformatf("link %0d register %0d", links[i], r), link_address(links[i], r), 32'hFFFF_FFFF);
        expect_read($sformatf("link %0d register %0d after its clear", links[i], r), link_address(links[i], r), 32'd0);
      end
    check_requests("link counters cleared");
    foreach (links[i])
      if (batch[24 * i].value == '0) fail($sformatf("before the clear: LINK_FRAGMENTS[%0d] 0 after an event", links[i]));
    for (int p = 0; p < PROCESSORS; p++) processor_events_at_clear[p] = received_count(p);
    accepts_at_clear = accepts;

    // defaults again for the traffic and later scenarios, every receiver aligned
    batch.delete();
    expect_defaults();
    expect_read("CALIBRATIONS", 16'h0025, 32'(calibrations_expected));
    expect_read("ABORTED_WINDOWS", 16'h0026, 32'(aborted_expected));
    expect_read("CONTROL", 16'h0003, 32'd0);
    index = batch.size();
    for (int k = 0; k < LINKS; k++) expect_read($sformatf("LINK_STATUS[%0d]", k), link_address(k, 0), 32'h1, 32'hFF00_00FF);
    check_requests("defaults restored");
    for (int k = 0; k < LINKS; k++)
      if (batch[index + k].value[15:8] < 8'd16 || batch[index + k].value[15:8] > 8'd111)
        fail($sformatf("LINK_STATUS[%0d] %08h after the windows: tap outside the guards", k, batch[index + k].value));
    wait_for_busy_low(100.0, "the register checks");
  endtask

  // windows requested with the trigger quiet, before the traffic
  task automatic check_calibration(int count);
    for (int i = 1; i <= count; i++) begin
      calibrations_expected++;
      check_window($sformatf("calibration window %0d", i), WINDOW_LIMIT, calibrations_expected, aborted_expected, 1'b1);
    end
  endtask

  // Counters after the traffic. The scenario has no faults and its queue delay
  // is well below the skew timeout, so no link is empty, late or in error.
  task automatic check_counters();
    int links [2];
    int processors [2];
    int index;
    int counted;

    counted = accepts - accepts_at_clear;
    links = '{0, LINKS - 1};
    processors = '{0, PROCESSORS - 1};
    batch.delete();
    expect_read("ACCEPTS", 16'h0020, 32'(counted));
    expect_read("EVENTS", 16'h0021, 32'(counted));
    expect_read("SKEW_TIMEOUTS", 16'h0022, 32'd0);
    expect_read("DELIVERY_TIMEOUTS", 16'h0023, 32'd0);
    expect_read("CALIBRATIONS", 16'h0025, 32'(calibrations_expected));
    expect_read("ABORTED_WINDOWS", 16'h0026, 32'(aborted_expected));
    expect_read("LATENCY_MAX", 16'h0027, 32'd0, 32'd0);
    foreach (links[i]) begin
      expect_read($sformatf("LINK_FRAGMENTS[%0d]", links[i]), link_address(links[i], 1), 32'(counted));
      for (int r = 2; r <= 7; r++)
        expect_read($sformatf("link %0d register %0d", links[i], r), link_address(links[i], r), 32'd0);
    end
    foreach (processors[i]) begin
      expect_read($sformatf("PROCESSOR_EVENTS[%0d]", processors[i]), processor_address(processors[i], 0),
                  32'(received_count(processors[i]) - processor_events_at_clear[processors[i]]));
      expect_read($sformatf("PROCESSOR_ECC[%0d]", processors[i]), processor_address(processors[i], 2), 32'd0);
    end
    index = batch.size();
    foreach (links[i]) expect_read($sformatf("LINK_FILL[%0d]", links[i]), link_address(links[i], 8), 32'd0, 32'hFF00_FFFF);
    foreach (processors[i])
      expect_read($sformatf("PROCESSOR_FILL[%0d]", processors[i]), processor_address(processors[i], 1), 32'd0, 32'hFF00_FFFF);
    check_requests("counters after the traffic");

    if (batch[6].status == 0 && batch[6].value == '0) fail("LATENCY_MAX reads 0 after events were issued");

    // every fragment waits in its FIFO for the slowest link, so the maximum of
    // each checked FIFO and of each buffer that sent an event is at least 1
    foreach (links[i])
      if (batch[index + i].status == 0 && batch[index + i].value[23:16] == 8'd0)
        fail($sformatf("LINK_FILL[%0d] %08h: no maximum after %0d fragments", links[i], batch[index + i].value, counted));
    foreach (processors[i])
      if (batch[index + 2 + i].status == 0 && batch[index + 2 + i].value[23:16] == 8'd0 &&
          received_count(processors[i]) > processor_events_at_clear[processors[i]])
        fail($sformatf("PROCESSOR_FILL[%0d] %08h: no maximum after its events", processors[i], batch[index + 2 + i].value));
  endtask

  // Monitoring counters, their copies and the window lengths (interface
  // manual, Monitoring counters and Requests that meet). The checks run with
  // the trigger quiet before the traffic of a scenario with counter_checks set,
  // and around its traffic.
  localparam logic [15:0] COUNTER_SNAPSHOT   = 16'h0013;
  localparam logic [15:0] BUSY_CROSSINGS     = 16'h0028;
  localparam logic [15:0] RESYNCHRONIZATIONS = 16'h0029;
  localparam logic [15:0] WINDOW_LAST        = 16'h002A;
  localparam logic [15:0] WINDOW_LONGEST     = 16'h002B;
  localparam logic [15:0] COPY               = 16'h2000;

  // A count taken from busy at the pin may differ by a crossing at each end of
  // a busy period, from the monitor domain's synchronizer, plus one for the
  // crossing in which the count starts.
  localparam int BUSY_EDGE_CROSSINGS = 3;

  // The buffer fill is judged from outside: an event enters at its last
  // fragment plus the latency at the pins, and leaves as its last symbol is sent.
  localparam real FILL_ENTRY_PS       = 250_000.0;
  localparam int  FILL_EDGE_CROSSINGS = 40;

  localparam real CLOCK_LOSS_US = 5.0;

  typedef logic [15:0] address_list_t [$];
  typedef logic [31:0] value_list_t [$];

  int          lost_links [2] = '{4, 15};
  logic [31:0] snapshot_number = '0;
  int          second_client_sequence = 1;
  logic [31:0] resynchronizations_before = '0;

  // every counter that has a copy, in address order
  function automatic address_list_t copied_counters();
    address_list_t list;
    for (logic [15:0] a = 16'h0020; a <= 16'h0026; a++) list.push_back(a);
    list.push_back(BUSY_CROSSINGS);
    list.push_back(RESYNCHRONIZATIONS);
    for (int k = 0; k < LINKS; k++) begin
      for (int r = 1; r <= 7; r++) list.push_back(link_address(k, r));
      list.push_back(link_address(k, 9));
      list.push_back(link_address(k, 10));
    end
    for (int p = 0; p < PROCESSORS; p++) begin
      list.push_back(processor_address(p, 0));
      list.push_back(processor_address(p, 2));
      list.push_back(processor_address(p, 3));
    end
    return list;
  endfunction

  function automatic real pin_crossings(real since_ps);
    return (busy_high_ps() - since_ps) / CROSSING_PS;
  endfunction

  function automatic void expect_near(string what, logic [31:0] value, real expected, real tolerance);
    if (real'(value) < expected - tolerance || real'(value) > expected + tolerance)
      fail($sformatf("%s reads %0d, expected %.1f within %.1f", what, value, expected, tolerance));
  endfunction

  // reads of many registers, 64 to a request
  task automatic read_registers(string what, address_list_t addresses, output value_list_t values);
    values.delete();
    for (int first = 0; first < addresses.size(); first += 64) begin
      batch.delete();
      for (int i = first; i < addresses.size() && i < first + 64; i++)
        expect_read($sformatf("register %04h", addresses[i]), addresses[i], 32'd0, 32'd0);
      check_requests(what);
      foreach (batch[i]) values.push_back(batch[i].value);
    end
  endtask

  // A snapshot, then the copies read 60 to a request, each request between two
  // reads of the snapshot number, which must give the number of this snapshot.
  task automatic take_snapshot(string what, address_list_t addresses, output value_list_t copies);
    copies.delete();
    snapshot_number++;
    for (int first = 0; first < addresses.size(); first += 60) begin
      batch.delete();
      if (first == 0) expect_write("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, 32'h0000_00A5);
      expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, snapshot_number);
      for (int i = first; i < addresses.size() && i < first + 60; i++)
        expect_read($sformatf("copy %04h", COPY + addresses[i]), COPY + addresses[i], 32'd0, 32'd0);
      expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, snapshot_number);
      check_requests(what);
      for (int i = (first == 0) ? 2 : 1; i < batch.size() - 1; i++) copies.push_back(batch[i].value);
    end
  endtask

  // Every accept comes with an event-counter reset, so every event goes to
  // processor 0. With stop_on_busy the trigger sends nothing while busy is high.
  task automatic flood_processor_zero(int count, real spacing_us, bit stop_on_busy, output int accepted [$]);
    int      previous_count;
    realtime start;
    accepted.delete();
    last_fragment_ps.delete();
    previous_count = received_count(0);
    for (int i = 0; i < count; i++) begin
      if (stop_on_busy) wait (busy === 1'b0);
      @(negedge crossing_clock);
      send_event_reset = 1'b1;
      single_accept = 1'b1;
      @(posedge crossing_clock);
      #1000;
      accepted.push_back(crossing_number);
      #(spacing_us * 1.0e6);
    end
    start = $realtime;
    while (received_count(0) < previous_count + count && $realtime - start < real'(count + 1) * 13.0e6) #1_000_000;
    if (received_count(0) < previous_count + count)
      fail($sformatf("processor 0 sent %0d of %0d events", received_count(0) - previous_count, count));
    #1_000_000;
  endtask

  // crossings with at least watermark events held by processor 0, from the
  // last fragment of each crossing and the end of each event at the pins
  task automatic held_crossings(int accepted [$], int first_event, int watermark, output real held_count,
                                output int edges);
    real enter [$];
    real leave [$];
    real times [$];
    real held;
    int  level;
    foreach (accepted[i]) begin
      real start_ps;
      real end_ps;
      bit  crc_good;
      bit  crc_complemented;
      bit  complete;
      logic [31:0] words [$];
      if (!last_fragment_ps.exists(accepted[i]) || first_event + i >= received_count(0)) continue;
      received_event(0, first_event + i, words, start_ps, end_ps, crc_good, crc_complemented, complete);
      enter.push_back(last_fragment_ps[accepted[i]] + FILL_ENTRY_PS);
      leave.push_back(end_ps);
    end
    times = {enter, leave};
    times.sort();
    held = 0.0;
    edges = 0;
    level = 0;
    foreach (times[t]) begin
      int next;
      next = 0;
      foreach (enter[i]) if (enter[i] <= times[t] && leave[i] > times[t]) next++;
      if ((next >= watermark) != (level >= watermark)) edges++;
      if (next >= watermark && t + 1 < times.size()) held += times[t + 1] - times[t];
      level = next;
    end
    held_count = held / CROSSING_PS;
  endtask

  task automatic wait_for_link_status(int k, int position, bit level, real limit_us, output logic [31:0] value);
    int      status;
    realtime start;
    start = $realtime;
    do begin
      value = '0;
      register_access(READ, link_address(k, 0), value, status);
    end while ((status != 0 || value[position] != level) && $realtime - start < limit_us * 1.0e6);
    if (status != 0 || value[position] != level)
      fail($sformatf("LINK_STATUS[%0d] %08h (reply status %0d): bit %0d not %0d within %.0f us", k, value, status,
                     position, level, limit_us));
  endtask

  // the loss and reacquisition counts of every link
  function automatic void expect_link_counts(int losses, int reacquired);
    for (int k = 0; k < LINKS; k++) begin
      bit lost;
      lost = (k == lost_links[0] || k == lost_links[1]);
      expect_read($sformatf("LINK_LOSSES[%0d]", k), link_address(k, 9), lost ? 32'(losses) : 32'd0);
      expect_read($sformatf("LINK_REACQUIRED[%0d]", k), link_address(k, 10), lost ? 32'(reacquired) : 32'd0);
    end
  endfunction

  task automatic check_monitoring_counters();
    address_list_t chosen;
    value_list_t   values;
    value_list_t   first_copies;
    logic [31:0]   value;
    logic [31:0]   window_longest;
    logic [31:0]   busy_crossings;
    logic [31:0]   counted;
    int            rises;
    int            edges;
    int            flood [$];
    int            first_event;
    bit            seen;
    real           since;
    real           first_window;
    real           second_window;
    real           held;
    config_t       reduced;

    $display("counter checks at %.1f us", $realtime / 1.0e6);

    // the new counters cleared, the others read
    batch.delete();
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, 32'd0, 32'd0);
    expect_read("RESYNCHRONIZATIONS", RESYNCHRONIZATIONS, 32'd0, 32'd0);
    expect_read("WINDOW_LAST", WINDOW_LAST, 32'd0, 32'hFFFF_0000);
    expect_read("WINDOW_LONGEST", WINDOW_LONGEST, 32'd0, 32'hFFFF_0000);
    expect_read("CLOCK_LOSSES", 16'h0024, 32'(clock_losses_expected));
    expect_write("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'hFFFF_FFFF);
    for (int p = 0; p < PROCESSORS; p++) expect_write($sformatf("PROCESSOR_BUSY[%0d]", p), processor_address(p, 3), 32'(p));
    check_requests("monitoring counters cleared");
    snapshot_number = batch[0].value;
    resynchronizations_before = batch[1].value;
    if (batch[2].value > batch[3].value)
      fail($sformatf("WINDOW_LAST %0d above WINDOW_LONGEST %0d", batch[2].value, batch[3].value));
    window_longest = batch[3].value;

    batch.delete();
    for (int k = 0; k < LINKS; k++) begin
      expect_write($sformatf("LINK_LOSSES[%0d]", k), link_address(k, 9), 32'h8000_0000);
      expect_write($sformatf("LINK_REACQUIRED[%0d]", k), link_address(k, 10), 32'h0000_0001);
    end
    check_requests("link counters cleared");
    since = busy_high_ps();

    // before the first snapshot every copy reads zero
    if (snapshot_number == 0) begin
      batch.delete();
      expect_read("copy of ACCEPTS", COPY + 16'h0020, 32'd0);
      expect_read("copy of LINK_FRAGMENTS[0]", COPY + link_address(0, 1), 32'd0);
      expect_read("copy of PROCESSOR_EVENTS[15]", COPY + processor_address(PROCESSORS - 1, 0), 32'd0);
      check_requests("copies before the first snapshot");
    end

    // A window that completes, then one ended by WINDOW_LIMIT. Busy is high
    // only for the windows, and STATUS bit 5 includes the quiet time.
    batch.delete();
    expect_write("CONTROL", 16'h0003, 32'h0000_0004);
    check_requests("first window: request");
    wait_for_busy_low(crossings_us(QUIET_TIME + WINDOW_LIMIT) + 10.0, "the first window");
    first_window = pin_crossings(since);
    batch.delete();
    expect_read("STATUS", 16'h0002, 32'd0, 32'h0000_0020);
    expect_read("WINDOW_LAST", WINDOW_LAST, 32'd0, 32'd0);
    expect_read("WINDOW_LONGEST", WINDOW_LONGEST, 32'd0, 32'd0);
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    expect_write("WINDOW_LIMIT", 16'h000C, 32'd20);
    expect_write("CONTROL", 16'h0003, 32'h0000_0004);
    check_requests("first window: lengths");
    $display("first window: WINDOW_LAST %0d, WINDOW_LONGEST %0d, BUSY_CROSSINGS %0d, busy at the pin for %.1f crossings",
             batch[1].value, batch[2].value, batch[3].value, first_window);
    expect_near("WINDOW_LAST after the first window", batch[1].value, first_window, BUSY_EDGE_CROSSINGS);
    if (batch[2].value != (window_longest > batch[1].value ? window_longest : batch[1].value))
      fail($sformatf("WINDOW_LONGEST %0d after a window of %0d, longest before %0d", batch[2].value, batch[1].value,
                     window_longest));
    expect_near("BUSY_CROSSINGS after the first window", batch[3].value, first_window, BUSY_EDGE_CROSSINGS);
    window_longest = batch[2].value;

    wait_for_busy_low(crossings_us(QUIET_TIME + 20) + 10.0, "the second window");
    second_window = pin_crossings(since) - first_window;
    batch.delete();
    expect_read("STATUS", 16'h0002, 32'd0, 32'h0000_0020);
    expect_write("WINDOW_LIMIT", 16'h000C, 32'(WINDOW_LIMIT));
    expect_read("WINDOW_LAST", WINDOW_LAST, 32'd0, 32'd0);
    expect_read("WINDOW_LONGEST", WINDOW_LONGEST, window_longest);
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    expect_read("CALIBRATIONS", 16'h0025, 32'(calibrations_expected + 2));
    check_requests("second window: lengths");
    calibrations_expected += 2;
    $display("second window: WINDOW_LAST %0d, BUSY_CROSSINGS %0d, busy at the pin for %.1f crossings",
             batch[2].value, batch[4].value, second_window);
    if (batch[2].value < 20 || batch[2].value > QUIET_TIME + 20 + BUSY_EDGE_CROSSINGS)
      fail($sformatf("WINDOW_LAST %0d after a window limited to 20 crossings, quiet time %0d", batch[2].value,
                     QUIET_TIME));
    expect_near("WINDOW_LAST after the second window", batch[2].value, second_window, BUSY_EDGE_CROSSINGS);
    expect_near("BUSY_CROSSINGS after two windows", batch[4].value, first_window + second_window,
                2 * BUSY_EDGE_CROSSINGS);

    // One link of each side loses its alignment and acquires again. Commas
    // return as soon as the loss is seen, so that the new sweep finds the eye.
    rises = busy_rises;
    silenced_links[lost_links[0]] = 1'b1;
    silenced_links[lost_links[1]] = 1'b1;
    foreach (lost_links[i]) wait_for_link_status(lost_links[i], 1, 1'b1, 100.0, value);
    muted_links = silenced_links;
    silenced_links = '0;
    reduced = settings;
    reduced.link_enable &= ~muted_links;
    model.configure(reduced);
    $display("links %0d and %0d lost at %.1f us", lost_links[0], lost_links[1], $realtime / 1.0e6);
    batch.delete();
    expect_read("STATUS", 16'h0002, 32'h0000_0050, 32'h0000_0050);
    expect_link_counts(1, 0);
    expect_write("BUSY_MASK", 16'h0005, 32'h0000_0010);
    check_requests("links lost");
    if (busy_rises != rises + 1) fail($sformatf("busy rose %0d times for the lost links, expected once", busy_rises - rises));
    wait_for_busy_low(10.0, "the lost links were masked");

    // Processor 0 alone fills its buffer past a watermark of 3 while the links
    // acquire, with busy from the links masked.
    batch.delete();
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    expect_write("BUFFER_WATERMARK", 16'h000F, 32'd3);
    expect_write("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0);
    check_requests("buffer watermark 3");
    expect_near("BUSY_CROSSINGS after the link loss", batch[0].value, pin_crossings(since), 3 * BUSY_EDGE_CROSSINGS);
    since = busy_high_ps();
    rises = busy_rises;
    first_event = received_count(0);
    flood_processor_zero(4, 2.0, 1'b1, flood);
    held_crossings(flood, first_event, 3, held, edges);
    batch.delete();
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    for (int p = 0; p < PROCESSORS; p++)
      expect_read($sformatf("PROCESSOR_BUSY[%0d]", p), processor_address(p, 3), 32'd0, p == 0 ? 32'd0 : 32'hFFFF_FFFF);
    expect_write("PROCESSOR_BUSY[0]", processor_address(0, 3), 32'd0);
    expect_write("BUSY_MASK", 16'h0005, 32'h0000_0012);
    check_requests("buffer held with busy");
    $display("buffer held with busy: BUSY_CROSSINGS %0d, PROCESSOR_BUSY[0] %0d, busy at the pin for %.1f crossings in %0d periods, %.1f crossings from the pins",
             batch[0].value, batch[1].value, pin_crossings(since), busy_rises - rises, held);
    if (busy_rises == rises) fail("buffer held: busy never rose");
    expect_near("BUSY_CROSSINGS with the buffer held", batch[0].value, pin_crossings(since),
                (busy_rises - rises) * BUSY_EDGE_CROSSINGS);
    expect_near("PROCESSOR_BUSY[0] with busy from the buffer", batch[1].value, real'(batch[0].value),
                (busy_rises - rises) * 2);
    busy_crossings = batch[0].value;

    rises = busy_rises;
    first_event = received_count(0);
    flood_processor_zero(4, 2.0, 1'b0, flood);
    held_crossings(flood, first_event, 3, held, edges);
    if (busy_rises != rises) fail($sformatf("buffer source masked: busy rose %0d times", busy_rises - rises));
    since = busy_high_ps();
    batch.delete();
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, busy_crossings);
    for (int p = 0; p < PROCESSORS; p++)
      expect_read($sformatf("PROCESSOR_BUSY[%0d]", p), processor_address(p, 3), 32'd0, p == 0 ? 32'd0 : 32'hFFFF_FFFF);
    expect_write("BUFFER_WATERMARK", 16'h000F, LINKS == 22 ? 32'd8 : 32'd9);
    expect_write("BUSY_MASK", 16'h0005, 32'd0);
    check_requests("buffer held with its busy masked");
    $display("buffer held, busy masked: PROCESSOR_BUSY[0] %0d, %.1f crossings from the pins with %0d edges",
             batch[1].value, held, edges);
    expect_near("PROCESSOR_BUSY[0] with its busy masked", batch[1].value, held, edges * FILL_EDGE_CROSSINGS);

    // Busy is high again while the links acquire, so BUSY_CROSSINGS moves, and
    // its copy must lie between the live reads around the snapshot.
    snapshot_number++;
    batch.delete();
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    expect_write("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, 32'd0);
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, snapshot_number);
    expect_read("copy of BUSY_CROSSINGS", COPY + BUSY_CROSSINGS, 32'd0, 32'd0);
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, snapshot_number);
    seen = busy === 1'b1;
    check_requests("snapshot of a moving counter");
    $display("snapshot while the links acquire: BUSY_CROSSINGS %0d, copy %0d, then %0d",
             batch[0].value, batch[3].value, batch[4].value);
    if (batch[3].value < batch[0].value || batch[3].value > batch[4].value)
      fail($sformatf("copy of BUSY_CROSSINGS %0d outside the live reads %0d and %0d", batch[3].value, batch[0].value,
                     batch[4].value));
    if (seen && busy === 1'b1 && !(batch[0].value < batch[3].value && batch[3].value < batch[4].value))
      fail("BUSY_CROSSINGS did not move across the snapshot with busy high");

    // Two clients. A clear leaves the copies alone; a snapshot from the second
    // client replaces them, and the first client's number shows it.
    chosen = '{16'h0020, processor_address(0, 0), processor_address(0, 3), link_address(lost_links[0], 6)};
    take_snapshot("first client's snapshot", chosen, first_copies);
    read_registers("first client's counters", chosen, values);
    foreach (chosen[i])
      if (first_copies[i] != values[i] || values[i] == 0)
        fail($sformatf("copy of %04h %0d, counter %0d, expected equal and above 0", chosen[i], first_copies[i], values[i]));
    batch.delete();
    foreach (chosen[i]) begin
      expect_write($sformatf("counter %04h", chosen[i]), chosen[i], 32'd0);
      expect_read($sformatf("counter %04h after its clear", chosen[i]), chosen[i], 32'd0);
      expect_read($sformatf("copy %04h after the clear", COPY + chosen[i]), COPY + chosen[i], first_copies[i]);
    end
    check_requests("counters cleared after the snapshot");
    two_client_snapshots(chosen, first_copies);

    // refused writes to read-only registers, and addresses with no copy
    check_refusal("WINDOW_LAST", WRITE, WINDOW_LAST, 32'h0000_1234);
    check_refusal("WINDOW_LONGEST", WRITE, WINDOW_LONGEST, 32'h0000_4321);
    check_refusal("copy of ACCEPTS", WRITE, COPY + 16'h0020, 32'h0000_0001);
    check_refusal("copy of RESYNCHRONIZATIONS", WRITE, COPY + RESYNCHRONIZATIONS, 32'h0000_0002);
    check_refusal("copy of LINK_FRAGMENTS[0]", WRITE, COPY + link_address(0, 1), 32'h0000_0003);
    check_refusal($sformatf("copy of LINK_REACQUIRED[%0d]", LINKS - 1), WRITE, COPY + link_address(LINKS - 1, 10),
                  32'h0000_0004);
    check_refusal("copy of PROCESSOR_EVENTS[0]", WRITE, COPY + processor_address(0, 0), 32'h0000_0005);
    check_refusal("copy of PROCESSOR_BUSY[15]", WRITE, COPY + processor_address(PROCESSORS - 1, 3), 32'h0000_0006);
    check_refusal("copy of ID", READ, COPY, 32'h0000_0007, 1'b0);
    check_refusal("copy of COUNTER_SNAPSHOT", READ, COPY + COUNTER_SNAPSHOT, 32'h0000_0008, 1'b0);
    check_refusal("copy of LATENCY_MAX", READ, COPY + 16'h0027, 32'h0000_0009, 1'b0);
    check_refusal("copy of WINDOW_LAST", READ, COPY + WINDOW_LAST, 32'h0000_000A, 1'b0);
    check_refusal("copy of WINDOW_LONGEST", READ, COPY + WINDOW_LONGEST, 32'h0000_000B, 1'b0);
    check_refusal("copy of LINK_STATUS[0]", READ, COPY + link_address(0, 0), 32'h0000_000C, 1'b0);
    check_refusal("copy of LINK_FILL[0]", READ, COPY + link_address(0, 8), 32'h0000_000D, 1'b0);
    check_refusal($sformatf("copy of LINK_FRAGMENTS[%0d]", LINKS), READ, COPY + link_address(LINKS, 1), 32'h0000_000E,
                  1'b0);
    check_refusal("copy of PROCESSOR_FILL[0]", READ, COPY + processor_address(0, 1), 32'h0000_000F, 1'b0);
    check_refusal("copy address 0x2FFF", READ, 16'h2FFF, 32'h0000_0010, 1'b0);

    // reacquired, counted once each
    wait_for_busy_low(1000.0, "the lost links returned");
    batch.delete();
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    foreach (lost_links[i]) expect_read($sformatf("LINK_STATUS[%0d]", lost_links[i]), link_address(lost_links[i], 0), 32'h1, 32'h1);
    expect_link_counts(1, 1);
    check_requests("links acquired again");
    counted = batch[0].value - busy_crossings;
    $display("links acquired again by %.1f us: BUSY_CROSSINGS %0d more, busy at the pin for %.1f crossings",
             $realtime / 1.0e6, counted, pin_crossings(since));
    expect_near("BUSY_CROSSINGS while the links acquired", counted, pin_crossings(since), BUSY_EDGE_CROSSINGS);
    muted_links = '0;
    model.configure(settings);

    counter_clock_loss();
  endtask

  // The second client's snapshot and the first client's reads of the number
  // and its copies are sent back to back in that order. Slots are served in
  // arrival order, so the first client must see the second client's number and
  // copies, which are zero because that snapshot came after the clear.
  task automatic two_client_snapshots(address_list_t chosen, value_list_t first_copies);
    operation_t first [$];
    operation_t second [$];
    logic [15:0] sequence_number;
    bit          first_replied;
    bit          second_replied;
    realtime     start;

    batch.delete();
    expect_write("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, 32'd1);
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, snapshot_number + 1);
    foreach (chosen[i]) expect_read($sformatf("copy %04h", COPY + chosen[i]), COPY + chosen[i], 32'd0);
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, snapshot_number + 1);
    second = batch;
    batch.delete();
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, 32'd0, 32'd0);
    foreach (chosen[i]) expect_read($sformatf("copy %04h", COPY + chosen[i]), COPY + chosen[i], 32'd0, 32'd0);
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, 32'd0, 32'd0);
    first = batch;

    wait (!host_in_use);
    host_in_use = 1'b1;
    replies.delete();
    foreach (second[i]) second[i].status = -1;
    foreach (first[i]) first[i].status = -1;
    sequence_number = sequence_next;
    sequence_next++;
    operations = second;
    register_request(16'(second_client_sequence), SECOND_CLIENT);
    operations = first;
    register_request(sequence_number, HOST);
    start = $realtime;
    first_replied = 1'b0;
    second_replied = 1'b0;
    while (!(first_replied && second_replied) && $realtime - start < 100.0e6) begin
      #1_000_000;
      foreach (replies[r]) begin
        if (!second_replied && take_reply(replies[r], 16'(second_client_sequence), SECOND_CLIENT, second))
          second_replied = 1'b1;
        if (!first_replied && take_reply(replies[r], sequence_number, HOST, first)) first_replied = 1'b1;
      end
    end
    host_in_use = 1'b0;
    second_client_sequence++;
    if (!first_replied || !second_replied) begin
      fail($sformatf("two clients: replies %0d and %0d within 100 us", first_replied, second_replied));
      return;
    end
    snapshot_number++;
    batch = second;
    check_operations("second client's snapshot");

    batch = first;
    if (first[0].status != 0 || first[first.size() - 1].status != 0 || first[0].value != first[first.size() - 1].value) begin
      fail($sformatf("first client: snapshot numbers %0d and %0d (statuses %0d, %0d), expected two equal reads",
                     first[0].value, first[first.size() - 1].value, first[0].status, first[first.size() - 1].status));
    end else if (first[0].value == snapshot_number) begin
      foreach (chosen[i]) batch[i + 1].expected_value = 32'd0;
      foreach (chosen[i]) batch[i + 1].compared = '1;
      check_operations("first client after the second client's snapshot");
      $display("two clients: the first client reads snapshot %0d, one more than its own, and the second client's copies",
               first[0].value);
    end else begin
      fail($sformatf("first client reads snapshot %0d, expected %0d from the second client, which arrived first",
                     first[0].value, snapshot_number));
    end
  endtask

  // A loss of the crossing clock with the trigger quiet. The core domain leaves
  // reset between the last access refused with status 2 and the first one
  // answered, and BUSY_CROSSINGS counts from there until busy falls, which
  // reaches the pin up to three monitor cycles later. While the links acquire,
  // every counter is read with its copy.
  localparam int BUSY_SYNCHRONIZER_CROSSINGS = 5;

  task automatic counter_clock_loss();
    address_list_t counters;
    address_list_t kept;
    value_list_t   copies;
    value_list_t   values;
    value_list_t   kept_values;
    logic [31:0]   value;
    logic [31:0]   busy_crossings;
    int            status;
    realtime       start;
    real           sent_ps;
    real           refused_ps;
    real           answered_ps;
    real           least;
    real           most;

    kept = '{COUNTER_SNAPSHOT, COPY + 16'h0021, COPY + link_address(lost_links[0], 9),
             COPY + processor_address(0, 3), link_address(lost_links[1], 10), 16'h0025};
    batch.delete();
    expect_read("CLOCK_LOSSES", 16'h0024, 32'(clock_losses_expected));
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    expect_read("RESYNCHRONIZATIONS", RESYNCHRONIZATIONS, resynchronizations_before);
    foreach (kept[i]) expect_read($sformatf("register %04h", kept[i]), kept[i], 32'd0, 32'd0);
    check_requests("before the clock loss");
    busy_crossings = batch[1].value;
    for (int i = 3; i < batch.size(); i++) kept_values.push_back(batch[i].value);

    @(negedge crossing_clock) board_clock_running = 1'b0;
    reset_start.push_back($realtime);
    clock_losses_expected++;
    model.core_reset(crossings($realtime), 1'b1);
    numbered = 1'b0;
    #(CLOCK_LOSS_US * 1.0e6);
    @(negedge crossing_clock) board_clock_running = 1'b1;
    unnumbered_index = 0;

    start = $realtime;
    refused_ps = start;
    do begin
      sent_ps = $realtime;
      value = '0;
      register_access(READ, 16'h0006, value, status);
      if (status == 2) refused_ps = sent_ps;
    end while (status != 0 && $realtime - start < 200.0e6);
    answered_ps = $realtime;
    if (status != 0) fail($sformatf("core domain not out of reset 200 us after the clock returned (reply status %0d)", status));

    // copies, the snapshot number and the counters keep their values through the core reset
    batch.delete();
    foreach (kept[i]) expect_read($sformatf("register %04h after the core reset", kept[i]), kept[i], kept_values[i]);
    check_requests("after the core reset");

    // Only BUSY_CROSSINGS moves while the links acquire, so every other copy
    // equals its counter.
    counters = copied_counters();
    take_snapshot("snapshot of every counter", counters, copies);
    read_registers("every counter after the snapshot", counters, values);
    foreach (counters[i])
      if (counters[i] == BUSY_CROSSINGS ? copies[i] > values[i] : copies[i] != values[i])
        fail($sformatf("copy of %04h %0d, counter %0d read after it with the trigger quiet", counters[i], copies[i],
                       values[i]));

    wait_for_busy_low(1000.0, "the clock returned");
    model.links_resume(crossings($realtime));
    reset_end.push_back($realtime);
    $display("clock loss: core domain out of reset between %.2f and %.2f us, busy low at %.2f us",
             refused_ps / 1.0e6, answered_ps / 1.0e6, busy_fall_time / 1.0e6);

    batch.delete();
    expect_read("CLOCK_LOSSES", 16'h0024, 32'(clock_losses_expected));
    expect_read("BUSY_CROSSINGS", BUSY_CROSSINGS, 32'd0, 32'd0);
    expect_read("RESYNCHRONIZATIONS", RESYNCHRONIZATIONS, resynchronizations_before);
    check_requests("after the clock loss");
    least = (busy_fall_time - answered_ps) / CROSSING_PS - BUSY_SYNCHRONIZER_CROSSINGS - BUSY_EDGE_CROSSINGS;
    most = (busy_fall_time - refused_ps) / CROSSING_PS + BUSY_EDGE_CROSSINGS;
    value = batch[1].value - busy_crossings;
    $display("clock loss: BUSY_CROSSINGS %0d more, expected %.1f to %.1f", value, least, most);
    if (real'(value) < least || real'(value) > most)
      fail($sformatf("BUSY_CROSSINGS %0d more after the clock loss, expected %.1f to %.1f", value, least, most));
  endtask

  // With traffic running, each copy lies between the live reads around the
  // snapshot. Random accepts at 1 MHz can leave the few microseconds between
  // the first and the last read of ACCEPTS without an accept, so one more is
  // sent every microsecond while the request is in flight and busy is low.
  bit snapshot_pacing = 1'b0;

  task automatic counter_snapshot_in_traffic();
    address_list_t chosen;
    int            count;

    chosen = '{16'h0020, 16'h0021, link_address(0, 1), link_address(LINKS - 1, 1), processor_address(1, 0),
               processor_address(2, 0)};
    count = chosen.size();
    snapshot_number++;
    batch.delete();
    foreach (chosen[i]) expect_read($sformatf("counter %04h", chosen[i]), chosen[i], 32'd0, 32'd0);
    expect_write("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, 32'd2);
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, snapshot_number);
    foreach (chosen[i]) expect_read($sformatf("copy %04h", COPY + chosen[i]), COPY + chosen[i], 32'd0, 32'd0);
    foreach (chosen[i]) expect_read($sformatf("counter %04h", chosen[i]), chosen[i], 32'd0, 32'd0);
    expect_read("COUNTER_SNAPSHOT", COUNTER_SNAPSHOT, snapshot_number);
    snapshot_pacing = 1'b1;
    fork
      while (snapshot_pacing) begin
        @(negedge crossing_clock);
        if (snapshot_pacing && accepts_on && busy === 1'b0) single_accept = 1'b1;
        #1_000_000;
      end
    join_none
    check_requests("snapshot in traffic");
    snapshot_pacing = 1'b0;
    foreach (chosen[i]) begin
      logic [31:0] earlier;
      logic [31:0] copy;
      logic [31:0] after;
      earlier = batch[i].value;
      copy = batch[count + 2 + i].value;
      after = batch[2 * count + 2 + i].value;
      $display("snapshot in traffic: %04h %0d, copy %0d, then %0d", chosen[i], earlier, copy, after);
      if (copy < earlier || copy > after)
        fail($sformatf("copy of %04h %0d outside the live reads %0d and %0d", chosen[i], copy, earlier, after));
    end
    if (batch[0].value == batch[2 * count + 2].value) fail("ACCEPTS did not move across the snapshot in traffic");
  endtask

  // after the traffic: the resynchronization against the event headers, and
  // every copy of the traffic's counters equal to its counter
  task automatic counters_after_traffic();
    address_list_t chosen;
    value_list_t   copies;
    value_list_t   values;
    int            last_count;
    real           last_start;

    last_count = -1;
    last_start = -1.0;
    for (int p = 0; p < PROCESSORS; p++)
      if (received_count(p) > 0) begin
        real start_ps;
        real end_ps;
        bit  crc_good;
        bit  crc_complemented;
        bit  complete;
        logic [31:0] words [$];
        received_event(p, received_count(p) - 1, words, start_ps, end_ps, crc_good, crc_complemented, complete);
        if (start_ps > last_start && words.size() > 1) begin
          last_start = start_ps;
          last_count = words[1][23:16];
        end
      end
    batch.delete();
    expect_read("RESYNCHRONIZATIONS", RESYNCHRONIZATIONS, resynchronizations_before + 32'd1);
    expect_link_counts(1, 1);
    check_requests("after the traffic");
    if (batch[0].status == 0 && batch[0].value[7:0] != 8'(last_count))
      fail($sformatf("RESYNCHRONIZATIONS %0d, while the last event's header counts %0d", batch[0].value, last_count));
    $display("RESYNCHRONIZATIONS %0d, header of the last event %0d", batch[0].value, last_count);

    chosen = '{16'h0020, 16'h0021, 16'h0024, RESYNCHRONIZATIONS, link_address(0, 1), link_address(lost_links[0], 1),
               link_address(LINKS - 1, 1), processor_address(1, 0), processor_address(2, 0), processor_address(3, 0)};
    take_snapshot("snapshot after the traffic", chosen, copies);
    read_registers("counters after the traffic", chosen, values);
    foreach (chosen[i])
      if (copies[i] != values[i])
        fail($sformatf("copy of %04h %0d, counter %0d after the traffic", chosen[i], copies[i], values[i]));

    batch.delete();
    expect_write("RESYNCHRONIZATIONS", RESYNCHRONIZATIONS, 32'hFFFF_FFFF);
    expect_read("RESYNCHRONIZATIONS after its clear", RESYNCHRONIZATIONS, 32'd0);
    expect_read("copy of RESYNCHRONIZATIONS", COPY + RESYNCHRONIZATIONS, resynchronizations_before + 32'd1);
    check_requests("RESYNCHRONIZATIONS cleared");
  endtask

  // faults spread over the run
  task automatic schedule_faults(fault_e kind, int count);
    for (int i = 0; i < count; i++) begin
      fault_t f;
      f.kind = kind;
      f.link = $urandom_range(LINKS - 1);
      faults.push_back(f);
    end
  endtask

  task automatic wait_for_busy_low(real limit_us, string phase);
    real start;
    start = $realtime;
    while (!(busy === 1'b0) && $realtime - start < limit_us * 1.0e6) #100000;
    if (busy !== 1'b0) fail($sformatf("busy still %b %.0f us after %s", busy, limit_us, phase));
  endtask

  // comparison of every received event with the model
  int  matched = 0;
  int  mismatched = 0;
  int  missing = 0;
  int  unexpected = 0;
  int  skipped_optional = 0;
  int  discarded = 0;
  real reset_start [$];
  real reset_end [$];

  function automatic bit in_reset_window(real time_ps);
    foreach (reset_start[i])
      if (time_ps > reset_start[i] - 13.0e6 && (i >= reset_end.size() || time_ps < reset_end[i])) return 1'b1;
    return 1'b0;
  endfunction
  int  flagged [3];
  int  latency_events = 0;
  real latency_max_ns = 0.0;
  bit  phase_seen [3][8];

  // arrival phase of the last fragment against the core, word and output symbol periods
  function automatic int phase_eighth(real arrival_ps, int i);
    real periods [3];
    real phase;
    periods = '{CROSSING_PS / 2.0, CROSSING_PS / 3.0, SYMBOL_PS};
    phase = arrival_ps - periods[i] * $floor(arrival_ps / periods[i]);
    return int'($floor(phase / periods[i] * 8.0)) % 8;
  endfunction

  function automatic void note_phase(real arrival_ps);
    for (int i = 0; i < 3; i++) phase_seen[i][phase_eighth(arrival_ps, i)] = 1'b1;
  endfunction

  // events right behind lost fragments, by event number, with the link that lost them
  int  watched [int];
  int  watched_measured = 0;
  real watched_max_ns = 0.0;
  bit  watched_phase [3][8];

  // end of the late link's fragment of each watched event, which must be the last
  real watched_arrival [int];

  // worst pin latency of each row of the latency table
  int  row_events [LATENCY_ROWS];
  real row_max_ns [LATENCY_ROWS];

  // In a lost-fragment run every event but the watched one completes alone,
  // and the watched one completes behind the lost_in_a_row events that its
  // arrival closes. The rows are worst-phase figures and the pins are timed to
  // the picosecond, so nothing is added to them.
  function automatic void check_row(int p, expected_event e, real latency);
    int ahead;
    ahead = watched.exists(e.event_number) ? scenario.lost_in_a_row : 0;
    row_events[ahead]++;
    if (latency > row_max_ns[ahead]) row_max_ns[ahead] = latency;
    if (latency > LATENCY_ROW_NS[ahead])
      fail($sformatf("processor %0d %s: latency %.1f ns, %.1f ns over the row of %0d events ahead (%.1f ns)", p,
                     e.describe(), latency, latency - LATENCY_ROW_NS[ahead], ahead, LATENCY_ROW_NS[ahead]));
    if (ahead > 0 && (!watched_arrival.exists(e.event_number) ||
                      watched_arrival[e.event_number] < e.last_arrival * CROSSING_PS - 1.0))
      fail($sformatf("processor %0d %s: the fragment of link %0d was not the last to arrive, so no event was completed behind the lost ones",
                     p, e.describe(), watched[e.event_number]));
  endfunction

  function automatic int watched_phases(int i);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) count += watched_phase[i][b];
    return count;
  endfunction

  function automatic int phases_covered(int i);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) count += phase_seen[i][b];
    return count;
  endfunction

  int  consumed [PROCESSORS];
  real previous_end [PROCESSORS];
  bit  dump_events = 1'b0;

  initial dump_events = $test$plusargs("dump_events");

  initial
    for (int p = 0; p < PROCESSORS; p++) begin
      consumed[p] = 0;
      previous_end[p] = -1.0e12;
    end

  task automatic compare_all(real end_ps);
    for (int p = 0; p < PROCESSORS; p++) begin
      for (int i = consumed[p]; i < received_count(p); i++) begin
        expected_event e;
        string         difference;
        real           start_ps;
        real           end_ps_event;
        bit            crc_good;
        bit            crc_complemented;
        bit            complete;
        logic [31:0]   words [$];
        received_event(p, i, words, start_ps, end_ps_event, crc_good, crc_complemented, complete);
        consumed[p] = i + 1;
        if (dump_events)
          $display("received: processor %0d at %.3f us, %0d words, complete %b, CRC good %b complemented %b, H0 %08h H1 %08h H2 %08h",
                   p, start_ps / 1.0e6, words.size(), complete, crc_good, crc_complemented,
                   words.size() > 0 ? words[0] : 32'h0, words.size() > 1 ? words[1] : 32'h0,
                   words.size() > 2 ? words[2] : 32'h0);
        // an event cut by a core reset is sent with its CRC complemented, for the processor to
        // discard; one cut by a word-domain reset ends short or with any CRC
        if ((complete && crc_complemented && in_reset_window(start_ps)) ||
            ((!complete || !crc_good) && in_cut_window(p, start_ps))) begin
          discarded++;
          previous_end[p] = end_ps_event;
          continue;
        end
        if (!complete || !crc_good) begin
          fail($sformatf("processor %0d event at %.3f us: %s", p, start_ps / 1.0e6,
                         !complete ? "cut short" : crc_complemented ? "CRC complemented" : "CRC error"));
          mismatched++;
          continue;
        end
        forever begin
          e = model.next_expected(p);
          if (e == null) break;
          adjust_expected(e);
          if (dump_events)
            $display("expected: %s, issued %.3f us, ends %.3f us", e.describe(), e.issue_time * CROSSING_PS / 1.0e6,
                     e.end_time * CROSSING_PS / 1.0e6);
          take_errored_links(e, words);
          difference = e.compare(words);
          if (difference == "" || !e.optional) break;
          // an event that a reset left optional may be dropped, but one that is sent
          // with a good CRC must be whole
          if (words.size() > 0 && words[0][31:20] == 12'(e.crossing) &&
              (!e.event_number_known || words[0][19:0] == 20'(e.event_number))) begin
            difference = {"sent with a good CRC across a reset, but ", difference};
            break;
          end
          skipped_optional++;
        end
        if (e == null) begin
          fail($sformatf("processor %0d: unexpected event crossing %0d number %0d", p, words[0][31:20], words[0][19:0]));
          unexpected++;
          continue;
        end
        if (difference != "") begin
          fail($sformatf("processor %0d %s: %s", p, e.describe(), difference));
          mismatched++;
        end else begin
          matched++;
          matched_start.push_back(start_ps);
          matched_header.push_back(words[1]);
          for (int h = 0; h < 3; h++) flagged[h] += $countones(words[2 + h]);
          if (e.whole && e.last_arrival * CROSSING_PS > previous_end[p] + 2.0 * CROSSING_PS / 1.2) begin
            real latency;
            latency = (start_ps - e.last_arrival * CROSSING_PS) / 1000.0;
            latency_events++;
            note_phase(e.last_arrival * CROSSING_PS);
            if (latency > latency_max_ns) latency_max_ns = latency;
            if (latency > BUDGET_NS)
              fail($sformatf("processor %0d %s: latency %.1f ns over %.1f", p, e.describe(), latency, BUDGET_NS));
            if (scenario.lost_runs > 0) check_row(p, e, latency);
            if (watched.exists(e.event_number)) begin
              int eighth [3];
              for (int h = 0; h < 3; h++) begin
                eighth[h] = phase_eighth(e.last_arrival * CROSSING_PS, h);
                watched_phase[h][eighth[h]] = 1'b1;
              end
              watched_measured++;
              if (latency > watched_max_ns) watched_max_ns = latency;
              $display("behind lost fragments of link %0d: %s, latency %.1f ns, arrival in eighth %0d of the core, %0d of the word and %0d of the output symbol period",
                       watched[e.event_number], e.describe(), latency, eighth[0], eighth[1], eighth[2]);
            end
          end
        end
        previous_end[p] = end_ps_event;
      end
      forever begin
        expected_event e;
        e = model.next_expected(p);
        if (e == null) break;
        adjust_expected(e);
        if (e.optional) continue;
        if (e.end_time * CROSSING_PS > end_ps) begin
          fail($sformatf("processor %0d: still in flight at the end of the run, %s", p, e.describe()));
          continue;
        end
        missing++;
        fail($sformatf("processor %0d: missing %s", p, e.describe()));
      end
    end
  endtask

  // access to the decoders by index
  function automatic int received_count(int p);
    int count;
    count = 0;
    case (p)
      0: count = decoders[0].decoder.received.size();
      1: count = decoders[1].decoder.received.size();
      2: count = decoders[2].decoder.received.size();
      3: count = decoders[3].decoder.received.size();
      4: count = decoders[4].decoder.received.size();
      5: count = decoders[5].decoder.received.size();
      6: count = decoders[6].decoder.received.size();
      7: count = decoders[7].decoder.received.size();
      8: count = decoders[8].decoder.received.size();
      9: count = decoders[9].decoder.received.size();
      10: count = decoders[10].decoder.received.size();
      11: count = decoders[11].decoder.received.size();
      12: count = decoders[12].decoder.received.size();
      13: count = decoders[13].decoder.received.size();
      14: count = decoders[14].decoder.received.size();
      default: count = decoders[15].decoder.received.size();
    endcase
    return count;
  endfunction

  `define TAKE_RECEIVED(index) \
    index: begin \
      words = decoders[index].decoder.received[i].words; \
      start_ps = decoders[index].decoder.received[i].start_ps; \
      end_ps = decoders[index].decoder.received[i].end_ps; \
      crc_good = decoders[index].decoder.received[i].crc_good; \
      crc_complemented = decoders[index].decoder.received[i].crc_complemented; \
      complete = decoders[index].decoder.received[i].complete; \
    end

  task automatic received_event(int p, int i, ref logic [31:0] words [$], output real start_ps, output real end_ps,
                                output bit crc_good, output bit crc_complemented, output bit complete);
    case (p)
      `TAKE_RECEIVED(0) `TAKE_RECEIVED(1) `TAKE_RECEIVED(2) `TAKE_RECEIVED(3)
      `TAKE_RECEIVED(4) `TAKE_RECEIVED(5) `TAKE_RECEIVED(6) `TAKE_RECEIVED(7)
      `TAKE_RECEIVED(8) `TAKE_RECEIVED(9) `TAKE_RECEIVED(10) `TAKE_RECEIVED(11)
      `TAKE_RECEIVED(12) `TAKE_RECEIVED(13) `TAKE_RECEIVED(14)
      default: begin
        words = decoders[15].decoder.received[i].words;
        start_ps = decoders[15].decoder.received[i].start_ps;
        end_ps = decoders[15].decoder.received[i].end_ps;
        crc_good = decoders[15].decoder.received[i].crc_good;
        crc_complemented = decoders[15].decoder.received[i].crc_complemented;
        complete = decoders[15].decoder.received[i].complete;
      end
    endcase
  endtask

  // Output link load, the line time in frames over the traffic window. A frame
  // runs from the first bit of its K27.7 to the last bit of its CRC, and the
  // commas between frames are fill, so the expected figure counts the event's
  // own 25 + 28 LINKS symbols in a turn of 16 us at the sustained 1 MHz.
  localparam real LOAD_EXPECTED = (25.0 + 28.0 * LINKS) * SYMBOL_PS / 16.0e6;
  localparam real ACCEPT_PROBABILITY = CROSSING_PS / 1.0e6;

  // The window opens 100 us after the first accept, once the links, the
  // accept queue and the processor links carry the traffic at its steady
  // delay, so that the frames that leave after the window balance those that
  // were missing at its start.
  localparam real LOAD_SETTLE_PS = 100.0e6;

  real traffic_from_ps = 0.0;
  real traffic_to_ps = 0.0;

  task automatic measure_load(real from_ps, real to_ps);
    real         loads [PROCESSORS];
    real         window_ps;
    real         accepts_expected;
    real         mean;
    real         lowest;
    real         highest;
    real         tolerance;
    int          frames;
    int          silent;
    string       listing;
    logic [31:0] words [$];
    real         start_ps;
    real         end_ps;
    bit          crc_good;
    bit          crc_complemented;
    bit          complete;

    window_ps = to_ps - from_ps;
    if (window_ps <= 0.0) begin
      fail("output link load: not measured, the window is empty");
      return;
    end

    // busy line time of each link
    frames = 0;
    silent = 0;
    mean = 0.0;
    lowest = 1.0;
    highest = 0.0;
    listing = "";
    for (int p = 0; p < PROCESSORS; p++) begin
      real busy_ps;
      int  seen;
      busy_ps = 0.0;
      seen = 0;
      for (int i = 0; i < received_count(p); i++) begin
        real overlap_ps;
        received_event(p, i, words, start_ps, end_ps, crc_good, crc_complemented, complete);
        overlap_ps = (end_ps < to_ps ? end_ps : to_ps) - (start_ps > from_ps ? start_ps : from_ps);
        if (overlap_ps <= 0.0) continue;
        busy_ps += overlap_ps;
        seen++;
      end
      if (seen == 0) silent++;
      frames += seen;
      loads[p] = busy_ps / window_ps;
      mean += loads[p] / PROCESSORS;
      if (loads[p] < lowest) lowest = loads[p];
      if (loads[p] > highest) highest = loads[p];
      listing = {listing, $sformatf(" %.1f", 100.0 * loads[p])};
    end

    // Accepts are drawn on each crossing alone, so their count in the window
    // is binomial. Events go to the processors in turn, so the mean load
    // varies with that count, and three standard deviations of it are allowed.
    accepts_expected = window_ps * ACCEPT_PROBABILITY / CROSSING_PS;
    tolerance = 3.0 * LOAD_EXPECTED * $sqrt((1.0 - ACCEPT_PROBABILITY) / accepts_expected);

    $display("scenario %s: output link load by processor, %%:%s", scenario.name, listing);
    $display("scenario %s: output link load: mean %.2f%%, min %.2f%%, max %.2f%%, expected %.2f +/- %.2f%%, %0d frames in %.1f us",
             scenario.name, 100.0 * mean, 100.0 * lowest, 100.0 * highest, 100.0 * LOAD_EXPECTED, 100.0 * tolerance,
             frames, window_ps / 1.0e6);
    if (silent > 0) begin
      fail($sformatf("output link load: not measured, %0d processor links sent no frame in the window", silent));
      return;
    end
    if (mean > LOAD_EXPECTED + tolerance || mean < LOAD_EXPECTED - tolerance)
      fail($sformatf("output link load: mean %.2f%% differs from the expected %.2f%% by more than %.2f%%", 100.0 * mean,
                     100.0 * LOAD_EXPECTED, 100.0 * tolerance));
  endtask

  // Expected events that a reset or a link loss leaves open, in testbench time.
  // Fragments of the window's links may be lost, so those links are either way
  // in events issued meanwhile. Events of its processors may be dropped, or cut
  // on the wire.
  typedef enum {LOSE_FRAGMENTS, DROP_EVENTS, CUT_EVENTS} window_e;

  typedef struct {
    window_e               kind;
    logic [MAX_LINKS-1:0]  links;
    logic [PROCESSORS-1:0] processors;
    real                   from_ps;
    real                   to_ps;
  } window_t;

  window_t windows [$];
  int      errored_taken = 0;

  function automatic int open_window(window_e kind, logic [MAX_LINKS-1:0] links, logic [PROCESSORS-1:0] processors,
                                     real from_ps);
    window_t w;
    w.kind = kind;
    w.links = links;
    w.processors = processors;
    w.from_ps = from_ps;
    w.to_ps = 1.0e18;
    windows.push_back(w);
    return windows.size() - 1;
  endfunction

  function automatic void close_window(int index, real to_ps);
    windows[index].to_ps = to_ps;
  endfunction

  function automatic void adjust_expected(expected_event e);
    real issued_ps;
    real ended_ps;
    issued_ps = e.issue_time * CROSSING_PS;
    ended_ps = e.end_time * CROSSING_PS;
    foreach (windows[i]) begin
      if (windows[i].kind == LOSE_FRAGMENTS && issued_ps >= windows[i].from_ps && issued_ps <= windows[i].to_ps)
        for (int k = 0; k < e.links; k++)
          if (windows[i].links[k]) begin
            e.outcome[k] = LINK_EITHER;
            e.whole = 1'b0;
          end
      if (windows[i].kind == DROP_EVENTS && windows[i].processors[e.processor] && ended_ps > windows[i].from_ps &&
          issued_ps <= windows[i].to_ps)
        e.optional = 1'b1;
    end
  endfunction

  // A link whose fragments may be lost may also deliver one with its error flag
  // set, say after a burst has left its decoder's running disparity wrong. The
  // board's flag and data are taken for such a link.
  function automatic void take_errored_links(expected_event e, logic [31:0] words [$]);
    real issued_ps;
    issued_ps = e.issue_time * CROSSING_PS;
    if (words.size() != HEADER_WORDS + DATA_WORDS * e.links) return;
    foreach (windows[i])
      if (windows[i].kind == LOSE_FRAGMENTS && issued_ps >= windows[i].from_ps && issued_ps <= windows[i].to_ps)
        for (int k = 0; k < e.links; k++)
          if (windows[i].links[k] && words[4][k] && !words[2][k]) begin
            e.error[k] = 1'b1;
            e.mismatch[k] = words[3][k];
            for (int w = 0; w < DATA_WORDS; w++) e.data[k][w] = words[HEADER_WORDS + DATA_WORDS * k + w];
            errored_taken++;
          end
  endfunction

  // an event that a reset cuts started less than one event length before it
  function automatic bit in_cut_window(int p, real start_ps);
    real event_ps;
    event_ps = real'(event_symbols(LINKS)) * SYMBOL_PS;
    foreach (windows[i])
      if (windows[i].kind == CUT_EVENTS && windows[i].processors[p] && start_ps > windows[i].from_ps - event_ps &&
          start_ps < windows[i].to_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [MAX_LINKS-1:0] side_links(bit right);
    logic [MAX_LINKS-1:0] links;
    bit                   side;
    links = '0;
    for (int k = 0; k < LINKS; k++) begin
      side = link_side(k);
      links[k] = side == right;
    end
    return links;
  endfunction

  function automatic logic [PROCESSORS-1:0] side_processors(bit right);
    logic [PROCESSORS-1:0] processors;
    bit                    side;
    for (int p = 0; p < PROCESSORS; p++) begin
      side = processor_side(p);
      processors[p] = side == right;
    end
    return processors;
  endfunction

  function automatic int first_link(logic [MAX_LINKS-1:0] links);
    for (int k = 0; k < LINKS; k++) if (links[k]) return k;
    return 0;
  endfunction

  // H1 of every matched event, to follow the two counts across a reset
  real         matched_start [$];
  logic [31:0] matched_header [$];

  typedef struct {
    string what;
    real   reset_ps;
    real   resumed_ps;
    int    event_resets;
    int    resyncs;
    bit    from_zero;
  } count_mark_t;

  count_mark_t count_marks [$];

  function automatic void mark_counts(string what, real reset_ps, real resumed_ps, int event_resets, int resyncs,
                                      bit from_zero);
    count_mark_t mark;
    mark.what = what;
    mark.reset_ps = reset_ps;
    mark.resumed_ps = resumed_ps;
    mark.event_resets = event_resets;
    mark.resyncs = resyncs;
    mark.from_zero = from_zero;
    count_marks.push_back(mark);
  endfunction

  // The counts in H1 of the events that started after a reset, against those
  // of the last event before it, or against zero after a power-up reset.
  task automatic check_header_counts(string what, real reset_ps, real resumed_ps, real until_ps, int event_resets,
                                     int resyncs, bit from_zero);
    int previous;
    int after;
    logic [7:0] expected_resets;
    logic [7:0] expected_resyncs;
    previous = -1;
    after = 0;
    foreach (matched_start[i]) if (matched_start[i] < reset_ps) previous = i;
    if (previous < 0 && !from_zero) begin
      fail($sformatf("%s: no event matched before the reset to compare H1 with", what));
      return;
    end
    expected_resets = from_zero ? 8'(event_resets) : 8'(matched_header[previous][31:24] + event_resets);
    expected_resyncs = from_zero ? 8'(resyncs) : 8'(matched_header[previous][23:16] + resyncs);
    foreach (matched_start[i]) begin
      if (matched_start[i] < resumed_ps || matched_start[i] > until_ps) continue;
      after++;
      if (matched_header[i][31:16] != {expected_resets, expected_resyncs}) begin
        fail($sformatf("%s: event at %.3f us has H1 %08h, expected event-counter-reset count %0d and resynchronization count %0d",
                       what, matched_start[i] / 1.0e6, matched_header[i], expected_resets, expected_resyncs));
        return;
      end
    end
    if (after == 0) fail($sformatf("%s: no event matched after the return", what));
    else $display("%s: %0d events after the return carry event-counter-reset count %0d and resynchronization count %0d",
                  what, after, expected_resets, expected_resyncs);
  endtask

  // A request that expects a status on one operation and one of two outcomes on
  // another is checked here rather than through check_operations.
  function automatic bit operation_is(int index, int status, logic [31:0] value);
    return batch[index].status == status && batch[index].value == value;
  endfunction

  function automatic bit replied_to(logic [15:0] sequence_number);
    foreach (replied_sequences[i]) if (replied_sequences[i] == sequence_number) return 1'b1;
    return 1'b0;
  endfunction

  task automatic poll_status(logic [15:0] address, int position, bit level, real limit_us, output bit seen,
                             output logic [31:0] value);
    int      status;
    realtime start;
    start = $realtime;
    do begin
      value = '0;
      register_access(READ, address, value, status);
      seen = status == 0 && value[position] == level;
    end while (!seen && $realtime - start < limit_us * 1.0e6);
  endtask

  // first core cycle after a release of the core domain: the trigger pins as sampled there
  realtime core_release = 0.0;
  realtime core_reset_rise = 0.0;
  logic    first_cycle_crossing_reset;
  logic    first_cycle_event_reset;

  always @(posedge access.reset_core) core_reset_rise = $realtime;

  always @(negedge access.reset_core) begin
    core_release = $realtime;
    @(negedge access.clock_core);
    first_cycle_crossing_reset = crossing_reset;
    first_cycle_event_reset = event_reset;
  end

  realtime receive_release = 0.0;

  always @(negedge access.reset_receive) receive_release = $realtime;

  int clock_losses_expected = 0;

  // Start-up sequence of the clock plan, sampled in the middle of every monitor
  // cycle. Faults are kept, and a scenario with start_up_check fails on them.
  typedef enum int {STEP_PLL_RESET, STEP_WAIT, STEP_DIVIDER, STEP_STOP, STEP_RUNNING} start_step_e;

  start_step_e start_step = STEP_PLL_RESET;
  int          step_cycles = 0;
  int          lock_cycles = 0;
  int          running_cycles = 0;
  int          good_fall_cycles = -1;
  int          words_released_cycles = -1;
  int          stop_released_cycles = 0;
  bit          good_last = 1'b0;
  bit          left_last = 1'b0;
  bit          right_last = 1'b0;
  bit          core_last = 1'b0;
  bit          left_seen = 1'b0;
  bit          right_seen = 1'b0;
  bit          pll_released = 1'b0;
  bit          pll_again = 1'b0;
  bit          pair_fault = 1'b0;
  int          sequences_started = 0;
  int          sequences_done = 0;
  realtime     sequence_times [5];
  realtime     sequence_done_ps = 0.0;
  string       start_up_faults [$];
  int          start_up_fault_count = 0;
  int          start_up_reported = 0;

  function automatic void start_up_fault(string what);
    start_up_fault_count++;
    if (start_up_faults.size() < 20) start_up_faults.push_back($sformatf("%.3f us: %s", $realtime / 1.0e6, what));
  endfunction

  // the least stable time that the clock monitor can be using
  function automatic int stable_least();
    return $test$plusargs("default_stable_time") ? DEFAULT_CLOCK_STABLE_TIME : 250;
  endfunction

  function automatic string step_name(start_step_e step);
    case (step)
      STEP_PLL_RESET: return "PLL reset";
      STEP_WAIT:      return "step 1 (edge_stop and divider_reset high)";
      STEP_DIVIDER:   return "step 2 (divider_reset released)";
      STEP_STOP:      return "step 3 (edge_stop released)";
      default:        return "step 4 (word domains released)";
    endcase
  endfunction

  always @(negedge osc_25mhz) begin
    logic        pll, stop, divider, left, right, core, good;
    start_step_e step;

    if (access.available) begin
      pll = access.crossing_pll_reset;
      stop = access.edge_stop;
      divider = access.divider_reset;
      left = access.reset_word_left;
      right = access.reset_word_right;
      core = access.reset_core;
      good = access.clock_good;
      lock_cycles = access.crossing_locked === 1'b1 ? lock_cycles + 1 : 0;
      running_cycles = board_clock_running ? running_cycles + 1 : 0;

      // PLL reset from configuration to the end of the power-up count, then never again
      if (!pll_released && pll !== 1'b1 && access.reset_monitor === 1'b1)
        start_up_fault("crossing_pll_reset low during the power-up count");
      if (pll_released && pll !== 1'b0 && !pll_again) begin
        start_up_fault("crossing_pll_reset asserted again");
        pll_again = 1'b1;
      end
      if (pll === 1'b0) pll_released = 1'b1;

      if (pll === 1'b1) step = STEP_PLL_RESET;
      else if (stop === 1'b1 && divider === 1'b1) step = STEP_WAIT;
      else if (stop === 1'b1 && divider === 1'b0) step = STEP_DIVIDER;
      else if (stop === 1'b0 && divider === 1'b0 && (left === 1'b1 || right === 1'b1) &&
               start_step inside {STEP_DIVIDER, STEP_STOP}) step = STEP_STOP;
      else if (stop === 1'b0 && divider === 1'b0) step = STEP_RUNNING;
      else begin
        if (!pair_fault) start_up_fault($sformatf("edge_stop %b with divider_reset %b", stop, divider));
        pair_fault = 1'b1;
        step = start_step;
      end

      // No domain leaves reset before step 4. Releases are checked, not levels,
      // because a synchronizer whose clock has not yet run holds no level in
      // simulation.
      if (step inside {STEP_PLL_RESET, STEP_WAIT, STEP_DIVIDER} &&
          ((left_last && left === 1'b0) || (right_last && right === 1'b0) || (core_last && core === 1'b0))) begin
        start_up_fault($sformatf("a reset released in %s: word resets %b%b, core reset %b", step_name(step), left, right,
                                 core));
      end
      if (step == STEP_STOP && core_last && core === 1'b0) start_up_fault("core reset released before the word resets");

      if (step != start_step) begin
        case (step)
          STEP_WAIT: begin
            if (start_step == STEP_PLL_RESET && access.reset_monitor === 1'b1)
              start_up_fault("crossing_pll_reset released during the power-up count");
            if (start_step inside {STEP_STOP, STEP_RUNNING} && !(left === 1'b1 && right === 1'b1))
              start_up_fault($sformatf("edge_stop and divider_reset asserted with the word resets at %b%b", left, right));
            sequences_started++;
            pair_fault = 1'b0;
            sequence_times = '{$realtime, 0.0, 0.0, 0.0, 0.0};
          end
          STEP_DIVIDER: begin
            if (start_step != STEP_WAIT)
              start_up_fault($sformatf("edge_stop asserted without divider_reset, from %s", step_name(start_step)));
            else if (step_cycles < 2)
              start_up_fault($sformatf("divider_reset released after %0d monitor cycles of step 1", step_cycles));
            if (start_step == STEP_WAIT && !good_last)
              start_up_fault("divider_reset released while the clock was not good");
            if (start_step == STEP_WAIT && (lock_cycles < stable_least() || running_cycles < stable_least()))
              start_up_fault($sformatf("divider_reset released %0d monitor cycles after lock and %0d after the clock started, below the stable time of %0d",
                                       lock_cycles, running_cycles, stable_least()));
            sequence_times[1] = $realtime;
          end
          STEP_STOP, STEP_RUNNING: begin
            if (start_step == STEP_DIVIDER) begin
              if (step_cycles < 2)
                start_up_fault($sformatf("edge_stop released after %0d monitor cycles of step 2", step_cycles));
              sequence_times[2] = $realtime;
              stop_released_cycles = 0;
              left_seen = 1'b0;
              right_seen = 1'b0;
            end else if (start_step != STEP_STOP) begin
              start_up_fault($sformatf("from %s straight to %s", step_name(start_step), step_name(step)));
            end
          end
          default: ;
        endcase
        step_cycles = 0;
      end

      // word resets at least two cycles after edge_stop, each side on its own clock
      if (step inside {STEP_STOP, STEP_RUNNING} && start_step inside {STEP_DIVIDER, STEP_STOP}) begin
        if (left === 1'b0 && !left_seen && stop_released_cycles < 2)
          start_up_fault($sformatf("left word reset released %0d monitor cycles after edge_stop", stop_released_cycles));
        if (right === 1'b0 && !right_seen && stop_released_cycles < 2)
          start_up_fault($sformatf("right word reset released %0d monitor cycles after edge_stop", stop_released_cycles));
        left_seen |= left === 1'b0;
        right_seen |= right === 1'b0;
        if (step == STEP_RUNNING) begin
          sequence_times[3] = $realtime;
          words_released_cycles = 0;
        end
      end

      // the core domain follows by its 16 monitor cycles
      if (words_released_cycles >= 0 && step == STEP_RUNNING && core === 1'b0) begin
        if (words_released_cycles < 15)
          start_up_fault($sformatf("core reset released %0d monitor cycles after the word resets", words_released_cycles));
        sequence_times[4] = $realtime;
        sequences_done++;
        sequence_done_ps = $realtime;
        words_released_cycles = -1;
        $display("start-up sequence %0d: step 1 at %.3f us, divider_reset released at %.3f us, edge_stop at %.3f us, word resets at %.3f us, core reset at %.3f us",
                 sequences_started, sequence_times[0] / 1.0e6, sequence_times[1] / 1.0e6, sequence_times[2] / 1.0e6,
                 sequence_times[3] / 1.0e6, sequence_times[4] / 1.0e6);
      end else if (words_released_cycles >= 0 && step == STEP_RUNNING) begin
        words_released_cycles++;
      end else begin
        words_released_cycles = -1;
      end

      // a fall of clock_good starts again from step 1 at once
      if (good_last === 1'b1 && good === 1'b0) good_fall_cycles = 0;
      if (good_fall_cycles >= 0 && step == STEP_WAIT && left === 1'b1 && right === 1'b1) good_fall_cycles = -1;
      else if (good_fall_cycles >= 2) begin
        start_up_fault($sformatf("clock_good fell, and two monitor cycles later edge_stop %b, divider_reset %b, word resets %b%b",
                                 stop, divider, left, right));
        good_fall_cycles = -1;
      end else if (good_fall_cycles >= 0) begin
        good_fall_cycles++;
      end

      good_last = good === 1'b1;
      left_last = left === 1'b1;
      right_last = right === 1'b1;
      core_last = core === 1'b1;
      start_step = step;
      step_cycles++;
      stop_released_cycles++;
    end
  end

  // STATUS read every status_poll_us while the crossing clock is stopped. Bit 0
  // must clear in a read sent within 20.5 us of the stop and stay clear, and
  // bit 1 must stay set while the lock is held.
  localparam real PRESENCE_LIMIT_US = 20.5;

  task automatic presence_polls(real stopped_ps);
    logic [31:0] value;
    int          status;
    real         next_ps;
    real         sent_ps;
    real         cleared_ps;
    real         end_ps;

    cleared_ps = -1.0;
    end_ps = stopped_ps + scenario.clock_stop_for_us * 1.0e6;
    next_ps = stopped_ps + scenario.status_poll_us * 1.0e6;
    while (next_ps < end_ps) begin
      if ($realtime < next_ps) #(next_ps - $realtime);
      sent_ps = $realtime;
      value = '0;
      register_access(READ, 16'h0002, value, status);
      $display("clock stopped for %.1f us: STATUS %08h (reply status %0d)", (sent_ps - stopped_ps) / 1.0e6, value, status);
      if (status != 0) begin
        fail($sformatf("STATUS read %.1f us into the stop: reply status %0d", (sent_ps - stopped_ps) / 1.0e6, status));
      end else begin
        if (value[0] && cleared_ps >= 0.0)
          fail($sformatf("STATUS bit 0 set again %.1f us into the stop", (sent_ps - stopped_ps) / 1.0e6));
        if (!value[0] && cleared_ps < 0.0) cleared_ps = sent_ps;
        if (scenario.lock_held && !value[1])
          fail($sformatf("STATUS bit 1 clear %.1f us into the stop, with the PLL lock held", (sent_ps - stopped_ps) / 1.0e6));
      end
      next_ps += scenario.status_poll_us * 1.0e6;
    end

    if (cleared_ps < 0.0 || cleared_ps - stopped_ps > PRESENCE_LIMIT_US * 1.0e6)
      fail($sformatf("STATUS bit 0 still set in every read sent within %.1f us of the stop", PRESENCE_LIMIT_US));
    else
      $display("crossing clock absent in STATUS from the read sent %.1f us after the stop", (cleared_ps - stopped_ps) / 1.0e6);
    if ($realtime < end_ps) #(end_ps - $realtime);
  endtask

  task automatic presence_after_return();
    logic [31:0] value;
    int          status;

    value = '0;
    register_access(READ, 16'h0002, value, status);
    $display("busy low after the clock returned: STATUS %08h (reply status %0d)", value, status);
    if (status != 0 || !value[0] || !value[1])
      fail($sformatf("busy low after the clock returned, but STATUS %08h (reply status %0d), bits 0 and 1 expected set",
                     value, status));
  endtask

  // fails the scenario on every start-up fault not yet reported
  function automatic void start_up_report();
    for (int i = start_up_reported; i < start_up_faults.size(); i++) fail($sformatf("start-up: %s", start_up_faults[i]));
    if (start_up_fault_count > start_up_faults.size() && start_up_reported < start_up_fault_count)
      fail($sformatf("start-up: %0d more faults", start_up_fault_count - start_up_faults.size()));
    start_up_reported = start_up_fault_count;
    if (sequences_done == 0) fail("start-up: no sequence completed since power-up");
    $display("scenario %s: start-up sequences since power-up: %0d started, %0d completed, %0d faults",
             scenario.name, sequences_started, sequences_done, start_up_fault_count);
  endfunction

  // busy low after a reset, as the trigger takes it up
  // Busy low after a reset, as the trigger takes it up. The resume is armed
  // before the release, so that the first accept after busy falls reaches the
  // model. A late fall fails the scenario but still resumes the model, so that
  // later events are compared.
  task automatic wait_for_resume(real limit_us, string phase);
    realtime start;
    wait_for_busy_low(limit_us, phase);
    start = $realtime;
    while (busy !== 1'b0 && $realtime - start < 1.0e9) #100_000;
    if (busy === 1'b0) wait (!resume_armed);
    resume_armed = 1'b0;
  endtask

  // A core reset held through CONTROL bit 0 in mid-traffic. The host checks
  // what the core domain refuses while it is held, and releases it with a write
  // that a core-domain read follows in the same request. The crossing-counter
  // reset, and the event-counter reset unless one was sent during the reset,
  // are high in the first core cycle after the release.
  task automatic reset_core_domain(int repeat_index);
    logic [31:0] value;
    int          status;
    bit          replied;
    real         held_ps;
    real         resumed_ps;
    int          calibrations_before;
    logic [15:0] sequence_number;

    batch.delete();
    expect_read("CALIBRATIONS", 16'h0025, 32'd0, 32'd0);
    expect_read("SKEW_TIMEOUT", 16'h0006, 32'd160);
    check_requests("before the core reset");
    calibrations_before = batch[0].value;

    value = 32'h1;
    register_access(WRITE, 16'h0003, value, status);
    expect_reply("CONTROL bit 0 set", status, value, 32'h1);
    held_ps = $realtime;
    core_in_reset = 1'b1;
    board_resetting = 1'b1;
    numbered = 1'b0;
    reset_start.push_back(held_ps);
    model.core_reset(crossings(held_ps), 1'b0);
    $display("core domain held in reset at %.3f us (reset asserted at %.3f us)", held_ps / 1.0e6,
             core_reset_rise / 1.0e6);
    if (busy !== 1'b1) fail($sformatf("busy %b with the core domain held in reset", busy));

    // refused while held: a core-domain write and read; the receivers stay aligned
    batch.delete();
    expect_read("STATUS", 16'h0002, 32'h0000_0010, 32'h0000_0054);
    expect_read("CONTROL", 16'h0003, 32'h1);
    expect_refusal("SKEW_TIMEOUT", WRITE, 16'h0006, 32'd170, 2);
    check_requests("core domain held in reset");
    batch.delete();
    expect_refusal($sformatf("LINK_STATUS[%0d]", LINKS - 1), READ, link_address(LINKS - 1, 0), 32'h0000_1234, 2);
    check_requests("core-domain read while held in reset");

    if (scenario.event_reset_in_reset) begin
      @(posedge crossing_clock) send_event_reset = 1'b1;
      @(posedge crossing_clock);
      $display("event-counter reset sent with the core domain held in reset");
    end

    while ($realtime - held_ps < scenario.reset_for_us * 1.0e6) #100_000;

    // release; the read behind the write may still see the reset
    resume_armed = 1'b1;
    core_release_seen = 1'b0;
    straddle_event_reset = !scenario.event_reset_in_reset;
    straddle_armed = 1'b1;
    unnumbered_index = 0;
    batch.delete();
    expect_write("CONTROL", 16'h0003, 32'h0);
    expect_operation("SKEW_TIMEOUT", READ, 16'h0006, 32'h0000_5678, 0, 32'd160, '1);
    sequence_number = sequence_next;
    sequence_next++;
    send_batch(sequence_number, 100.0, replied);
    if (!replied) fail("release: no reply");
    else if (batch[0].status != 0) fail($sformatf("release: CONTROL write status %0d", batch[0].status));
    else if (!operation_is(1, 0, 32'd160) && !operation_is(1, 2, 32'h0000_5678))
      fail($sformatf("release: SKEW_TIMEOUT behind the write has status %0d value %08h, expected 0 and 160, or 2 and its value as sent",
                     batch[1].status, batch[1].value));
    else $display("release: SKEW_TIMEOUT behind the write has status %0d", batch[1].status);

    // no calibration window opens unless one is requested
    batch.delete();
    expect_read("STATUS", 16'h0002, 32'h0, 32'h0000_0020);
    check_requests("calibration window after the release");

    wait_for_resume(20.0, "the core domain was released");
    resumed_ps = resumed_at;
    mark_counts($sformatf("core reset %0d", repeat_index + 1), held_ps, resumed_ps,
                scenario.event_reset_in_reset ? 0 : 1, scenario.event_reset_in_reset ? 1 : 0, 1'b0);
    reset_end.push_back(resumed_ps);
    board_resetting = 1'b0;
    if (straddle_armed) fail("no crossing-counter reset could be placed at the release");
    straddle_armed = 1'b0;
    $display("core domain released at %.3f us, crossing-counter reset launched at %.3f us, busy low at %.3f us",
             core_release / 1.0e6, straddle_launch / 1.0e6, resumed_ps / 1.0e6);
    if (first_cycle_crossing_reset !== 1'b1 || (!scenario.event_reset_in_reset && first_cycle_event_reset !== 1'b1))
      fail($sformatf("trigger pins in the first core cycle after the release: crossing_reset %b event_reset %b",
                     first_cycle_crossing_reset, first_cycle_event_reset));

    // kept through the reset: the settings, the alignment of every receiver and the counters
    batch.delete();
    expect_read("SKEW_TIMEOUT", 16'h0006, 32'd160);
    expect_read("CONTROL", 16'h0003, 32'd0);
    expect_read("STATUS", 16'h0002, scenario.event_reset_in_reset ? 32'h0000_0007 : 32'h0000_000F,
                scenario.event_reset_in_reset ? 32'h0000_0077 : 32'h0000_007F);
    expect_read("CALIBRATIONS", 16'h0025, 32'(calibrations_before));
    for (int k = 0; k < LINKS; k++) expect_read($sformatf("LINK_STATUS[%0d]", k), link_address(k, 0), 32'h1, 32'h3);
    check_requests("after the core reset");
  endtask

  // One side's word domains held at the reset controller's synchronizer input,
  // since CONTROL bit 1 holds both sides. The side's links are lost and acquire
  // again, its transmitters drop their events, and the other side carries on.
  task automatic reset_word_side(bit right);
    logic [MAX_LINKS-1:0]  links;
    logic [MAX_LINKS-1:0]  others;
    logic [PROCESSORS-1:0] processors;
    int                    lose;
    int                    drop;
    int                    cut;
    real                   held_ps;
    real                   released_ps;
    int                    here;
    int                    there;

    links = side_links(right);
    processors = side_processors(right);
    here = first_link(links);
    others = side_links(!right);
    there = first_link(others);
    held_ps = $realtime;
    lose = open_window(LOSE_FRAGMENTS, links, '0, held_ps - 2.0e6);
    drop = open_window(DROP_EVENTS, '0, processors, held_ps);
    cut = open_window(CUT_EVENTS, '0, processors, held_ps);
    access.hold_word(right, 1'b1);
    $display("%s word domain held in reset at %.3f us", right ? "right" : "left", held_ps / 1.0e6);

    batch.delete();
    expect_read("STATUS", 16'h0002, 32'h0000_0050, 32'h0000_0050);
    expect_read($sformatf("LINK_STATUS[%0d]", here), link_address(here, 0), 32'h0, 32'h1);
    expect_read($sformatf("LINK_STATUS[%0d]", there), link_address(there, 0), 32'h1, 32'h3);
    check_requests("word domain held in reset");
    if (busy !== 1'b1) fail($sformatf("busy %b with a word domain held in reset", busy));

    while ($realtime - held_ps < scenario.reset_for_us * 1.0e6) #100_000;
    access.hold_word(right, 1'b0);
    released_ps = $realtime;
    close_window(drop, released_ps + 1.0e6);
    close_window(cut, released_ps + 1.0e6);

    wait_for_busy_low(1000.0, "the word domain was released");
    close_window(lose, $realtime + 0.5e6);
    $display("word domain released at %.3f us, busy low at %.3f us", released_ps / 1.0e6, $realtime / 1.0e6);

    batch.delete();
    expect_read("STATUS", 16'h0002, 32'h0000_000F, 32'h0000_005F);
    for (int k = 0; k < LINKS; k++) expect_read($sformatf("LINK_STATUS[%0d]", k), link_address(k, 0), 32'h1, 32'h3);
    check_requests("after the word-domain reset");
  endtask

  // The Ethernet domain, or the RGMII receive domain alone, held at its
  // synchronizer input. A request cut by the reset and one sent inside it get no
  // reply. The retry of a request executed before the reset straddles the
  // release: its preamble starts in reset and its start-of-frame delimiter
  // follows the release. A cleared client table runs it again; the receive
  // reset alone leaves the table, so the stored reply comes back.
  task automatic reset_ethernet_domain(bit receive_only);
    logic [15:0] before_reset;
    logic [15:0] cut_request;
    logic [15:0] inside_request;
    operation_t  id_read;
    bit          replied;
    bit          seen;
    int          rises;
    int          calibrations_before;
    real         held_ps;
    logic [31:0] value;
    int          status;
    operation_t  saved [$];

    // The reset clears CONTROL and with it the level that bit 2 toggles. One
    // requested window first, if needed, leaves that level set, so that a
    // reset that the register file took for a request would show.
    if (!request_level) begin
      value = 32'h4;
      register_access(WRITE, 16'h0003, value, status);
      expect_reply("CONTROL bit 2", status, value, 32'h4);
      calibrations_expected++;
      poll_status(16'h0002, 5, 1'b0, 60.0, seen, value);
      if (!seen) fail("requested window before the reset: STATUS bit 5 still set");
      wait_for_busy_low(20.0, "the requested window");
    end
    batch.delete();
    expect_read("CALIBRATIONS", 16'h0025, 32'd0, 32'd0);
    check_requests("before the reset");
    calibrations_before = batch[0].value;

    batch.delete();
    expect_read("QUIET_TIME", 16'h000A, 32'd80);
    expect_write("QUIET_TIME", 16'h000A, 32'd90);
    check_batch("request before the reset", before_reset);
    saved = batch;
    rises = busy_rises;

    id_read.name = "ID";
    id_read.opcode = READ;
    id_read.address = 16'h0000;
    id_read.value = '0;
    wait (!host_in_use);
    host_in_use = 1'b1;
    operations.delete();
    operations.push_back(id_read);
    cut_request = sequence_next;
    sequence_next++;
    fork
      register_request(cut_request);
      begin
        #300_000;
        if (receive_only) access.hold_receive(1'b1);
        else access.hold_ethernet(1'b1);
      end
    join
    held_ps = $realtime;
    if (!receive_only) request_level = 1'b0;
    $display("%s held in reset from %.3f us", receive_only ? "RGMII receive domain" : "Ethernet domain", held_ps / 1.0e6);
    inside_request = sequence_next;
    sequence_next++;
    register_request(inside_request);
    host_in_use = 1'b0;

    while ($realtime - held_ps < scenario.reset_for_us * 1.0e6) #100_000;
    batch = saved;
    batch[0].expected_value = receive_only ? 32'd80 : 32'd90;
    fork
      send_batch(before_reset, 100.0, replied);
      begin
        @(posedge rgmii_rx_ctl);
        #8_000;
        if (receive_only) access.hold_receive(1'b0);
        else access.hold_ethernet(1'b0);
      end
    join
    $display("frame start %.3f us, receive domain released %.3f us, start-of-frame delimiter %.3f us",
             frame_start / 1.0e6, receive_release / 1.0e6, (frame_start + 56.0e3) / 1.0e6);
    if (!(receive_release > frame_start && receive_release < frame_start + 56.0e3))
      fail("the retry did not straddle the release of the receive domain");
    if (!replied) fail("retry after the reset: no reply");
    else check_operations(receive_only ? "retry answered from the client table" : "retry run again after the table was cleared");

    #20_000_000;
    $display("frames from the board with a wrong FCS so far: %0d", bad_frames);
    if (replied_to(cut_request)) fail($sformatf("request %0d cut by the reset was answered", cut_request));
    if (replied_to(inside_request)) fail($sformatf("request %0d sent during the reset was answered", inside_request));
    if (busy_rises != rises) fail($sformatf("busy rose %0d times across the reset", busy_rises - rises));

    batch.delete();
    expect_read("CLOCK_STABLE_TIME", 16'h0011, 32'(stable_time));
    expect_read("CONTROL", 16'h0003, 32'd0);
    expect_read("STATUS", 16'h0002, 32'h0000_000F, 32'h0000_007F);
    expect_read("CALIBRATIONS", 16'h0025, 32'(calibrations_before));
    expect_write("QUIET_TIME", 16'h000A, 32'd80);
    check_requests("after the reset");
  endtask

  // The power-up count run again. Every domain follows it, so the host writes
  // the stable time again in the first frame after the Ethernet domain is
  // released, the settings and counters return to their defaults, and the
  // first consistent crossing re-seeds the event counter with both H1 counts
  // started again from zero.
  task automatic reset_monitor_domain();
    logic [31:0] value;
    int          status;
    bit          replied;
    int          cut;
    real         held_ps;
    real         reply_ps;
    real         earliest_ps;
    real         latest_ps;
    logic [15:0] sequence_number;

    batch.delete();
    expect_write("QUIET_TIME", 16'h000A, 32'd90);
    check_requests("setting before the power-up reset");

    held_ps = $realtime;
    core_in_reset = 1'b1;
    board_resetting = 1'b1;
    numbered = 1'b0;
    request_level = 1'b0;
    reset_start.push_back(held_ps);
    cut = open_window(CUT_EVENTS, '0, '1, held_ps);
    model.core_reset(crossings(held_ps), 1'b1);
    $display("power-up reset from %.3f us", held_ps / 1.0e6);

    // the counts of H1 start again, so the events received so far are compared
    // with the model that expected them, and a new model takes over
    #1_000_000;
    compare_all($realtime);
    model = new(LINKS, settings);
    model.core_reset(crossings($realtime), 1'b1);
    access.power_up_count();
    if (busy !== 1'b1) fail($sformatf("busy %b during the power-up reset", busy));

    fork
      begin
        @(negedge access.reset_monitor);
        repeat (2) @(posedge osc_25mhz);
        #24_000;
        batch.delete();
        expect_read("CLOCK_STABLE_TIME", 16'h0011, 32'(DEFAULT_CLOCK_STABLE_TIME));
        expect_write("CLOCK_STABLE_TIME", 16'h0011, 32'd250);
        expect_refusal("SKEW_TIMEOUT", READ, 16'h0006, 32'h0000_9ABC, 2);
        sequence_number = sequence_next;
        sequence_next++;
        send_batch(sequence_number, 100.0, replied);
        reply_ps = $realtime;
      end
    join
    $display("frame start %.3f us, receive domain released %.3f us, start-of-frame delimiter %.3f us",
             frame_start / 1.0e6, receive_release / 1.0e6, (frame_start + 56.0e3) / 1.0e6);
    if (!(receive_release > frame_start && receive_release < frame_start + 56.0e3))
      fail("the first request did not straddle the release of the receive domain");
    if (!replied) fail("first request after the power-up reset: no reply");
    else check_operations("first request after the power-up reset");

    // release of the core domain, counted from the start of the power-up count
    earliest_ps = held_ps + real'(64 + 256 + 250 + 6 + 16) * MONITOR_PS;
    latest_ps = held_ps + real'(64 + 2 * 256 + 250 + 6 + 16) * MONITOR_PS;
    if (reply_ps + 2.0e6 + 22.0 * MONITOR_PS > latest_ps) latest_ps = reply_ps + 2.0e6 + 22.0 * MONITOR_PS;
    latest_ps += 5.0e6;
    do begin
      value = '0;
      register_access(READ, 16'h0006, value, status);
    end while (status == 2 && $realtime < latest_ps);
    if (status != 0 || $realtime > latest_ps || $realtime < earliest_ps)
      fail($sformatf("core domain out of reset at %.1f us (reply status %0d), bounds %.1f to %.1f us",
                     $realtime / 1.0e6, status, earliest_ps / 1.0e6, latest_ps / 1.0e6));
    else $display("core domain out of reset at %.1f us, bounds %.1f to %.1f us", $realtime / 1.0e6,
                  earliest_ps / 1.0e6, latest_ps / 1.0e6);

    // The counters sit in a memory that configuration clears, not the reset, so
    // a power-up reset forced without a configuration leaves them as they were.
    batch.delete();
    expect_read("SKEW_TIMEOUT", 16'h0006, 32'd160);
    expect_read("QUIET_TIME", 16'h000A, 32'd80);
    expect_read("CONTROL", 16'h0003, 32'd0);
    expect_read("LATENCY_MAX", 16'h0027, 32'd0);
    expect_read("STATUS", 16'h0002, 32'h0000_0013, 32'h0000_001B);
    check_requests("defaults after the power-up reset");

    unnumbered_index = 0;
    core_in_reset = 1'b0;
    resume_armed = 1'b1;
    wait_for_resume(1000.0, "the power-up reset");
    mark_counts("power-up reset", held_ps, resumed_at, 0, 1, 1'b1);
    reset_end.push_back(resumed_at);
    close_window(cut, resumed_at);
    $display("busy low again at %.1f us", resumed_at / 1.0e6);
  endtask

  task automatic domain_reset();
    case (scenario.reset_domain)
      "core":
        for (int i = 0; i < scenario.reset_repeats; i++) begin
          if (i > 0) begin
            // one requested window between the resets toggles the request level
            bit seen;
            logic [31:0] value;
            int status;
            value = 32'h4;
            register_access(WRITE, 16'h0003, value, status);
            expect_reply("CONTROL bit 2", status, value, 32'h4);
            calibrations_expected++;
            poll_status(16'h0002, 5, 1'b0, 60.0, seen, value);
            if (!seen) fail("requested window between the resets: STATUS bit 5 still set");
            wait_for_busy_low(20.0, "the requested window");
            #(scenario.reset_at_us * 1.0e6);
          end
          reset_core_domain(i);
        end
      "word_left":  reset_word_side(1'b0);
      "word_right": reset_word_side(1'b1);
      "ethernet":   reset_ethernet_domain(1'b0);
      "receive":    reset_ethernet_domain(1'b1);
      default:      reset_monitor_domain();
    endcase
  endtask

  // Link faults on the scenario's links, which stay enabled. Each loss must
  // raise busy, STATUS bit 6 and the link's LINK_STATUS bits, and the links
  // must acquire again and bring busy down with no host action beyond reads.
  task automatic link_fault_run();
    logic [31:0] value;
    bit          seen;
    bit          lost_seen;
    int          lose;
    int          rises;
    real         start_ps;
    int          other [2];

    for (int i = 0; i < 2; i++) begin
      logic [MAX_LINKS-1:0] healthy;
      healthy = side_links(i[0]) & ~scenario.fault_links;
      other[i] = first_link(healthy);
    end
    rises = busy_rises;
    start_ps = $realtime;
    lose = open_window(LOSE_FRAGMENTS, scenario.fault_links, '0, start_ps - 2.0e6);
    case (scenario.link_fault)
      "hold":  held_links |= scenario.fault_links;
      "slip":  slip_requests |= scenario.fault_links;
      default: burst_requests |= scenario.fault_links;
    endcase
    $display("link fault %s on links %h at %.3f us", scenario.link_fault, scenario.fault_links, start_ps / 1.0e6);

    poll_status(16'h0002, 6, 1'b1, 100.0, seen, value);
    if (!seen) fail($sformatf("STATUS bit 6 not set within 100 us of the fault: %08h", value));
    else $display("STATUS %08h at %.3f us", value, $realtime / 1.0e6);
    for (int k = 0; k < LINKS; k++) begin
      if (!scenario.fault_links[k]) continue;
      poll_status(link_address(k, 0), 0, 1'b0, 100.0, seen, value);
      lost_seen = seen && value[1];
      if (!seen) fail($sformatf("LINK_STATUS[%0d] still aligned 100 us after the fault: %08h", k, value));
      else $display("LINK_STATUS[%0d] %08h at %.3f us", k, value, $realtime / 1.0e6);
      if (seen && !lost_seen) fail($sformatf("LINK_STATUS[%0d] %08h: not aligned, but bit 1 (lost) clear", k, value));
    end
    if (busy_rises == rises && busy !== 1'b1) fail("busy did not rise on the link loss");
    batch.delete();
    foreach (other[i])
      expect_read($sformatf("LINK_STATUS[%0d]", other[i]), link_address(other[i], 0), 32'h1, 32'h3);
    check_requests("links without a fault");

    if (scenario.link_fault == "hold") begin
      while ($realtime - start_ps < scenario.link_fault_for_us * 1.0e6) #100_000;
      held_links &= ~scenario.fault_links;
      $display("links released at %.3f us", $realtime / 1.0e6);
    end

    wait_for_busy_low(1000.0, "the link fault");
    close_window(lose, $realtime + 0.5e6);
    $display("busy low again at %.3f us", $realtime / 1.0e6);
    batch.delete();
    expect_read("STATUS", 16'h0002, 32'h0000_000F, 32'h0000_005F);
    for (int k = 0; k < LINKS; k++)
      if (scenario.fault_links[k]) expect_read($sformatf("LINK_STATUS[%0d]", k), link_address(k, 0), 32'h1, 32'h3);
    check_requests("after the links returned");
  endtask

  // Configuration record as the runs write it: kind 1 valid, 2 blank, 3 CRC
  // wrong. A run powers up with the sector that its first scenario names, and
  // blank when it names none, as the board was before it had a flash model.
  int sector_kind = 2;

  function automatic void record_bytes(ref logic [7:0] bytes [$]);
    logic [31:0] crc;
    bytes = '{8'h44, 8'h4D, 8'h43, 8'h46,
              RECORD_MAC[47:40], RECORD_MAC[39:32], RECORD_MAC[31:24], RECORD_MAC[23:16], RECORD_MAC[15:8], RECORD_MAC[7:0],
              8'h00, 8'h00, RECORD_IP[31:24], RECORD_IP[23:16], RECORD_IP[15:8], RECORD_IP[7:0]};
    crc = testbench_code_pkg::crc32(bytes);
    for (int i = 0; i < 4; i++) bytes.push_back(8'(crc >> (8 * i)));
  endfunction

  // the flash at power-up: the sector, and old contents in the update and golden regions
  function automatic void load_flash(int kind);
    logic [7:0] bytes [$];
    record_bytes(bytes);
    if (kind == 3) bytes[16] = ~bytes[16];
    if (kind != 2) foreach (bytes[i]) flash.write_byte(32'h3F_0000 + i, bytes[i]);
    for (int i = 0; i < 256; i++) begin
      flash.write_byte(i, 8'(i * 7 + 3));
      flash.write_byte(32'h40_0000 + i, 8'(i ^ 8'hA5));
    end
    flash.write_byte(32'h00_8000, 8'h12);
    flash.write_byte(32'h40_8000, 8'h34);
  endfunction

  // ARP request from the host for an address, and the board's answer if one comes within 20 us
  task automatic arp_request(logic [31:0] target, output bit replied, output logic [47:0] sender_mac,
                             output logic [31:0] sender_ip);
    logic [7:0] frame [$];
    realtime    start;
    wait (!host_in_use);
    host_in_use = 1'b1;
    frame = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF,
              HOST_MAC[47:40], HOST_MAC[39:32], HOST_MAC[31:24], HOST_MAC[23:16], HOST_MAC[15:8], HOST_MAC[7:0],
              8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'd6, 8'd4, 8'h00, 8'h01,
              HOST_MAC[47:40], HOST_MAC[39:32], HOST_MAC[31:24], HOST_MAC[23:16], HOST_MAC[15:8], HOST_MAC[7:0],
              HOST_IP[31:24], HOST_IP[23:16], HOST_IP[15:8], HOST_IP[7:0],
              8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, target[31:24], target[23:16], target[15:8], target[7:0]};
    while (frame.size() < 60) frame.push_back(8'h00);
    replies.delete();
    send_frame(frame);
    start = $realtime;
    replied = 1'b0;
    while (!replied && $realtime - start < 20.0e6) begin
      #1_000_000;
      foreach (replies[r])
        if (!replied && replies[r].size() >= 42 && replies[r][12] == 8'h08 && replies[r][13] == 8'h06 &&
            replies[r][20] == 8'h00 && replies[r][21] == 8'h02) begin
          replied = 1'b1;
          sender_mac = {replies[r][22], replies[r][23], replies[r][24], replies[r][25], replies[r][26], replies[r][27]};
          sender_ip = {replies[r][28], replies[r][29], replies[r][30], replies[r][31]};
          if ({replies[r][0], replies[r][1], replies[r][2], replies[r][3], replies[r][4], replies[r][5]} != HOST_MAC ||
              {replies[r][32], replies[r][33], replies[r][34], replies[r][35], replies[r][36], replies[r][37]} != HOST_MAC ||
              {replies[r][38], replies[r][39], replies[r][40], replies[r][41]} != HOST_IP)
            fail($sformatf("ARP reply for %08h not addressed to the host", target));
        end
    end
    host_in_use = 1'b0;
  endtask

  // The addresses in use follow the sector read at power-up: the record's when
  // it is valid, the defaults when it is blank or its CRC is wrong. The board
  // answers on the addresses in use and on no other.
  task automatic check_sector();
    logic [47:0] used_mac;
    logic [31:0] used_ip;
    logic [47:0] other_mac;
    logic [31:0] other_ip;
    logic [47:0] sender_mac;
    logic [31:0] sender_ip;
    logic [7:0]  bytes [$];
    bit          replied;

    used_mac = sector_kind == 1 ? RECORD_MAC : DEFAULT_MAC;
    used_ip = sector_kind == 1 ? RECORD_IP : DEFAULT_IP;
    other_mac = sector_kind == 1 ? DEFAULT_MAC : RECORD_MAC;
    other_ip = sector_kind == 1 ? DEFAULT_IP : RECORD_IP;
    $display("configuration sector %0d at %.1f us: addresses in use %012h %08h", sector_kind, $realtime / 1.0e6,
             used_mac, used_ip);

    batch.delete();
    expect_read("CONFIG_STATUS", 16'h1008, 32'(sector_kind));
    expect_read("MAC_HIGH", 16'h1009, {16'd0, used_mac[47:32]});
    expect_read("MAC_LOW", 16'h100A, used_mac[31:0]);
    expect_read("IP_ADDRESS", 16'h100B, used_ip);
    check_requests("addresses in use");
    if (reply_mac != used_mac || reply_ip != used_ip)
      fail($sformatf("reply sent from %012h %08h, expected %012h %08h", reply_mac, reply_ip, used_mac, used_ip));

    // the start-up read leaves the sector's first 20 bytes in the page buffer
    record_bytes(bytes);
    if (sector_kind == 3) bytes[16] = ~bytes[16];
    if (sector_kind == 2) foreach (bytes[i]) bytes[i] = 8'hFF;
    batch.delete();
    for (int i = 0; i < 5; i++)
      expect_read($sformatf("FLASH_BUFFER[%0d]", i), 16'h1100 + 16'(i),
                  {bytes[4 * i], bytes[4 * i + 1], bytes[4 * i + 2], bytes[4 * i + 3]});
    expect_read("FLASH_STATUS", 16'h1000, 32'd0, 32'h0000_00F1);
    check_requests("sector bytes in the page buffer");

    arp_request(used_ip, replied, sender_mac, sender_ip);
    if (!replied) fail($sformatf("no ARP reply for the address in use %08h", used_ip));
    else if (sender_mac != used_mac || sender_ip != used_ip)
      fail($sformatf("ARP reply for %08h gives %012h %08h, expected %012h %08h", used_ip, sender_mac, sender_ip,
                     used_mac, used_ip));
    arp_request(other_ip, replied, sender_mac, sender_ip);
    if (replied) fail($sformatf("ARP reply for %08h, which is not in use", other_ip));

    // requests to the other addresses are not executed, so their write does not show
    board_mac = other_mac;
    board_ip = other_ip;
    batch.delete();
    expect_write("SKEW_TIMEOUT", 16'h0006, 32'd161);
    send_batch(sequence_next, 20.0, replied);
    if (replied) fail("a request to the addresses not in use was answered");
    board_mac = used_mac;
    send_batch(sequence_next, 20.0, replied);
    if (replied) fail("a request to the MAC address in use and another IPv4 address was answered");
    board_ip = used_ip;
    batch.delete();
    expect_read("SKEW_TIMEOUT", 16'h0006, 32'd160);
    check_requests("after the requests to other addresses");
  endtask

  // flash window
  localparam logic [23:0] FLASH_IDENTIFICATION = 24'h20BA18;
  localparam logic [31:0] UNLOCK_KEY = 32'h554E_4C4B;

  typedef struct {
    string       name;
    logic [23:0] address;
    int          length;
    int          code;
    bit          unlock;
    int          result;
  } flash_step_t;

  function automatic flash_step_t step(string name, logic [23:0] address, int length, int code, bit unlock, int result);
    flash_step_t s;
    s.name = name;
    s.address = address;
    s.length = length;
    s.code = code;
    s.unlock = unlock;
    s.result = result;
    return s;
  endfunction

  // One operation in one request, then FLASH_STATUS polled until busy is clear.
  // A refused command must send nothing to the flash.
  task automatic flash_operation(flash_step_t s, real limit_us);
    int commands;
    bit refused;

    refused = s.result == 2 || s.result == 3;
    commands = flash.commands;
    batch.delete();
    expect_write("FLASH_ADDRESS", 16'h1002, 32'(s.address));
    if (s.length >= 0) expect_write("FLASH_LENGTH", 16'h1003, 32'(s.length));
    if (s.unlock) expect_operation("FLASH_UNLOCK", WRITE, 16'h1004, UNLOCK_KEY, 0, 32'd0, 32'd0);
    if (refused) expect_refusal("FLASH_COMMAND", WRITE, 16'h1001, 32'(s.code), 1);
    else expect_write("FLASH_COMMAND", 16'h1001, 32'(s.code));
    check_requests(s.name);
    flash_wait(s.name, limit_us, s.result);
    if (refused && flash.commands != commands)
      fail($sformatf("%s: %0d commands reached the flash, expected none", s.name, flash.commands - commands));
  endtask

  task automatic flash_wait(string what, real limit_us, int result);
    logic [31:0] value;
    int          status;
    realtime     start;

    start = $realtime;
    do begin
      value = '0;
      register_access(READ, 16'h1000, value, status);
    end while (status == 0 && value[0] && $realtime - start < limit_us * 1.0e6);
    if (status != 0 || value[0] || value[7:4] != 4'(result))
      fail($sformatf("%s: FLASH_STATUS %08h (reply status %0d), expected busy clear and result %0d after %.0f us",
                     what, value, status, result, ($realtime - start) / 1.0e6));
  endtask

  // bytes to the page buffer in one request, and compared from it in another
  task automatic buffer_write(string what, logic [7:0] bytes [$]);
    batch.delete();
    for (int i = 0; i < (bytes.size() + 3) / 4; i++) begin
      logic [31:0] word;
      word = '1;
      for (int j = 0; j < 4; j++) if (4 * i + j < bytes.size()) word[31 - 8 * j -: 8] = bytes[4 * i + j];
      expect_write($sformatf("FLASH_BUFFER[%0d]", i), 16'h1100 + 16'(i), word);
    end
    check_requests(what);
  endtask

  task automatic buffer_compare(string what, logic [7:0] bytes [$]);
    batch.delete();
    for (int i = 0; i < (bytes.size() + 3) / 4; i++) begin
      logic [31:0] word;
      logic [31:0] compared;
      word = '0;
      compared = '0;
      for (int j = 0; j < 4; j++)
        if (4 * i + j < bytes.size()) begin
          word[31 - 8 * j -: 8] = bytes[4 * i + j];
          compared[31 - 8 * j -: 8] = 8'hFF;
        end
      expect_read($sformatf("FLASH_BUFFER[%0d]", i), 16'h1100 + 16'(i), word, compared);
    end
    check_requests(what);
  endtask

  function automatic void flash_compare(string what, logic [23:0] address, logic [7:0] bytes [$]);
    int wrong;
    wrong = 0;
    foreach (bytes[i]) if (flash.read_byte(32'(address) + i) != bytes[i]) wrong++;
    if (wrong > 0) fail($sformatf("%s: %0d of %0d bytes in the flash differ from %06h on", what, wrong, bytes.size(), address));
  endfunction

  function automatic void pattern(ref logic [7:0] bytes [$], input int count, input int seed);
    bytes.delete();
    for (int i = 0; i < count; i++) bytes.push_back(8'((i * 37 + seed * 11) ^ (i >> 3)));
  endfunction

  function automatic void blank(ref logic [7:0] bytes [$], input int count);
    bytes.delete();
    for (int i = 0; i < count; i++) bytes.push_back(8'hFF);
  endfunction

  // registers of the window, refusals, identification and a read
  task automatic check_flash_registers();
    logic [7:0]  bytes [$];
    logic [7:0]  record [$];
    flash_step_t steps [$];
    int          commands;
    logic [15:0] unlisted [6];

    unlisted = '{16'h1006, 16'h1007, 16'h100C, 16'h10FF, 16'h1140, 16'h1FFF};
    commands = flash.commands;
    batch.delete();
    expect_read("FLASH_STATUS", 16'h1000, 32'd0);
    expect_read("FLASH_COMMAND", 16'h1001, 32'd0);
    expect_read("FLASH_ADDRESS", 16'h1002, 32'd0);
    expect_read("FLASH_LENGTH", 16'h1003, 32'd256);
    expect_read("FLASH_UNLOCK", 16'h1004, 32'd0);
    expect_read("FLASH_ID", 16'h1005, 32'd0);
    expect_write("FLASH_ADDRESS", 16'h1002, 32'h00AB_CDEF);
    expect_read("FLASH_ADDRESS", 16'h1002, 32'h00AB_CDEF);
    expect_write("FLASH_ADDRESS", 16'h1002, 32'hFF12_3456);
    expect_read("FLASH_ADDRESS", 16'h1002, 32'h0012_3456);
    expect_write("FLASH_LENGTH", 16'h1003, 32'd20);
    expect_read("FLASH_LENGTH", 16'h1003, 32'd20);
    expect_write("FLASH_LENGTH", 16'h1003, 32'd256);
    expect_read("FLASH_LENGTH", 16'h1003, 32'd256);
    expect_write("FLASH_UNLOCK", 16'h1004, 32'h1234_5678);
    expect_read("FLASH_UNLOCK", 16'h1004, 32'd0);
    expect_read("FLASH_COMMAND", 16'h1001, 32'd0);
    check_requests("flash window defaults and writes");

    // read-only registers and addresses of the window that are no register
    check_refusal("FLASH_STATUS", WRITE, 16'h1000, 32'h0000_0010);
    check_refusal("FLASH_ID", WRITE, 16'h1005, 32'h0012_3456);
    check_refusal("CONFIG_STATUS", WRITE, 16'h1008, 32'd1);
    check_refusal("MAC_HIGH", WRITE, 16'h1009, 32'h0000_0A12);
    check_refusal("MAC_LOW", WRITE, 16'h100A, 32'h3456_789A);
    check_refusal("IP_ADDRESS", WRITE, 16'h100B, 32'hC0A8_0A63);
    foreach (unlisted[i]) check_refusal("unlisted window address", READ, unlisted[i], 32'h0000_1000 + 32'(i));
    if (flash.commands != commands) fail("register accesses sent commands to the flash");

    // refused with result 3, nothing sent
    steps = '{step("operation 0", 24'h000000, 256, 0, 1'b0, 3),
              step("operation 7", 24'h000000, 256, 7, 1'b0, 3),
              step("read of length 0", 24'h000000, 0, 2, 1'b0, 3),
              step("read of length 257", 24'h000000, 257, 2, 1'b0, 3),
              step("program of length 0", 24'h000000, 0, 3, 1'b0, 3),
              step("program of length 257", 24'h000000, 257, 3, 1'b0, 3),
              step("program past its page end", 24'h000080, 129, 3, 1'b0, 3),
              step("identification", 24'h000000, 256, 1, 1'b0, 1),
              step("status", 24'h000000, 256, 6, 1'b0, 1)};
    foreach (steps[i]) flash_operation(steps[i], 50.0);

    batch.delete();
    expect_read("FLASH_ID", 16'h1005, 32'(FLASH_IDENTIFICATION));
    expect_read("FLASH_COMMAND", 16'h1001, 32'd6);
    expect_read("FLASH_STATUS", 16'h1000, 32'h0000_0010);
    check_requests("identification and status");

    // A read of 20 bytes leaves the rest of the buffer as it was. A buffer read
    // while the engine is busy is refused, and a status read is not.
    pattern(bytes, 32, 1);
    buffer_write("buffer before the read", bytes);
    batch.delete();
    expect_write("FLASH_ADDRESS", 16'h1002, 32'h003F_0000);
    expect_write("FLASH_LENGTH", 16'h1003, 32'd20);
    expect_write("FLASH_COMMAND", 16'h1001, 32'd2);
    expect_read("FLASH_STATUS", 16'h1000, 32'h0000_0001, 32'h0000_00F1);
    expect_refusal("FLASH_BUFFER while busy", READ, 16'h1100, 32'h0BAD_0BAD, 1);
    check_requests("read of the configuration sector");
    flash_wait("read of the configuration sector", 50.0, 1);
    record_bytes(record);
    if (sector_kind == 3) record[16] = ~record[16];
    if (sector_kind == 2) blank(record, 20);
    for (int i = 20; i < 32; i++) record.push_back(bytes[i]);
    buffer_compare("configuration sector read", record);
  endtask

  // unlocked and locked program and erase above the protected base
  task automatic check_flash_protection();
    logic [7:0]  bytes [$];
    logic [7:0]  record [$];
    flash_step_t steps [$];
    int          commands;

    steps = '{step("program in the configuration sector", 24'h3F0000, 20, 3, 1'b0, 2),
              step("subsector erase of the configuration sector", 24'h3F0000, -1, 5, 1'b0, 2),
              step("sector erase at the protected base", 24'h3F0000, -1, 4, 1'b0, 2),
              step("sector erase at 0x3FFFFF", 24'h3FFFFF, -1, 4, 1'b0, 2),
              step("program in the golden image", 24'h400000, 16, 3, 1'b0, 2),
              step("sector erase of the golden image", 24'h400000, -1, 4, 1'b0, 2),
              step("subsector erase of the boot sector", 24'hFFF000, -1, 5, 1'b0, 2)};
    foreach (steps[i]) flash_operation(steps[i], 50.0);

    // an access between the unlock and the command disarms it
    commands = flash.commands;
    batch.delete();
    expect_write("FLASH_ADDRESS", 16'h1002, 32'h0040_0000);
    expect_operation("FLASH_UNLOCK", WRITE, 16'h1004, UNLOCK_KEY, 0, 32'd0, 32'd0);
    expect_read("FLASH_UNLOCK", 16'h1004, 32'd0);
    expect_refusal("FLASH_COMMAND", WRITE, 16'h1001, 32'd4, 1);
    check_requests("unlock followed by a read");
    batch.delete();
    expect_read("FLASH_STATUS", 16'h1000, 32'h0000_0020, 32'h0000_00F1);
    expect_read("FLASH_COMMAND", 16'h1001, 32'd2);
    check_requests("after the disarmed unlock");
    if (flash.commands != commands) fail("the disarmed unlock let a command reach the flash");

    flash_compare("golden image after the refusals", 24'h400000, '{8'hA5, 8'hA4, 8'hA7, 8'hA6});
    flash_compare("configuration sector after the refusals", 24'h3F0000, '{8'h44, 8'h4D, 8'h43, 8'h46});

    // the same with the unlock: golden image erased, programmed and read back
    flash_operation(step("sector erase of the golden image, unlocked", 24'h400000, -1, 4, 1'b1, 1), 200.0);
    flash_operation(step("read of the erased golden image", 24'h400000, 16, 2, 1'b0, 1), 50.0);
    blank(bytes, 16);
    buffer_compare("erased golden image", bytes);
    flash_compare("erased golden image, second page", 24'h408000, '{8'hFF});
    pattern(bytes, 16, 2);
    buffer_write("data for the golden image", bytes);
    flash_operation(step("program in the golden image, unlocked", 24'h400000, 16, 3, 1'b1, 1), 100.0);
    flash_operation(step("read of the golden image", 24'h400000, 16, 2, 1'b0, 1), 50.0);
    buffer_compare("golden image read back", bytes);
    flash_compare("golden image programmed", 24'h400000, bytes);

    // configuration sector erased and its record written back
    flash_operation(step("subsector erase of the configuration sector, unlocked", 24'h3F0000, -1, 5, 1'b1, 1), 200.0);
    flash_operation(step("read of the erased configuration sector", 24'h3F0000, 20, 2, 1'b0, 1), 50.0);
    blank(bytes, 20);
    buffer_compare("erased configuration sector", bytes);
    record_bytes(record);
    buffer_write("record for the configuration sector", record);
    flash_operation(step("program in the configuration sector, unlocked", 24'h3F0000, 20, 3, 1'b1, 1), 100.0);
    flash_operation(step("read of the configuration sector", 24'h3F0000, 20, 2, 1'b0, 1), 50.0);
    buffer_compare("configuration sector read back", record);
    flash_compare("configuration sector programmed", 24'h3F0000, record);

    // a new record takes effect only at the next power-up
    batch.delete();
    expect_read("CONFIG_STATUS", 16'h1008, 32'(sector_kind));
    expect_read("IP_ADDRESS", 16'h100B, sector_kind == 1 ? RECORD_IP : DEFAULT_IP);
    check_requests("addresses after the sector was written");
  endtask

  // update of one page, read back, then the reload
  realtime reload_written = 0.0;
  realtime reload_replied = 0.0;
  realtime programn_fall = 0.0;

  always @(negedge programn_n) programn_fall = $realtime;

  task automatic check_flash_update();
    logic [7:0] bytes [$];
    logic [7:0] other [$];

    flash_operation(step("sector erase of the update region", 24'h000000, -1, 4, 1'b0, 1), 200.0);
    flash_compare("erased update region", 24'h000000, '{8'hFF, 8'hFF, 8'hFF, 8'hFF});
    flash_compare("erased update region at 0x8000", 24'h008000, '{8'hFF});
    pattern(bytes, 256, 3);
    buffer_write("update page to the buffer", bytes);
    flash_operation(step("page program of the update", 24'h000000, 256, 3, 1'b0, 1), 300.0);
    pattern(other, 256, 4);
    buffer_write("buffer overwritten before the read-back", other);
    flash_operation(step("read-back of the update", 24'h000000, 256, 2, 1'b0, 1), 300.0);
    buffer_compare("update read back", bytes);
    flash_compare("update in the flash", 24'h000000, bytes);

    // 65,536 Ethernet cycles from the write, which lies between the request and its reply
    if (programn_n !== 1'b1) fail($sformatf("programn_n %b before the reload", programn_n));
    programn_fall = 0.0;
    batch.delete();
    expect_write("CONTROL", 16'h0003, 32'h0000_0008);
    reload_written = $realtime;
    check_requests("reload");
    reload_replied = $realtime;
    if (programn_n !== 1'b1) fail("programn_n low before the reply to the reload");
  endtask

  task automatic check_reload();
    realtime     earliest;
    realtime     latest;
    logic [31:0] value;
    int          status;
    earliest = reload_written + 65_536.0 * 8000.0;
    latest = reload_replied + 65_536.0 * 8000.0 + 1.0e6;
    while (programn_n === 1'b1 && $realtime < latest) #100_000;
    $display("reload: programn_n low %.2f us after the request, %.2f us after its reply",
             (programn_fall - reload_written) / 1.0e6, (programn_fall - reload_replied) / 1.0e6);
    if (programn_n !== 1'b0) fail($sformatf("programn_n %b %.1f us after the reload", programn_n, (latest - reload_replied) / 1.0e6));
    else if (programn_fall < earliest || programn_fall > latest)
      fail($sformatf("programn_n fell %.2f us after the reload request, expected %.2f to %.2f",
                     (programn_fall - reload_written) / 1.0e6, (earliest - reload_written) / 1.0e6,
                     (latest - reload_written) / 1.0e6));

    // The bit is cleared for the later scenarios, and the pin stays low until the
    // device reloads. The protection checks build their requests meanwhile, so
    // these accesses go one at a time.
    value = '0;
    register_access(WRITE, 16'h0003, value, status);
    if (status != 0) fail($sformatf("CONTROL cleared after the reload: reply status %0d", status));
    value = '1;
    register_access(READ, 16'h0003, value, status);
    if (status != 0 || value != '0) fail($sformatf("CONTROL after the reload %08h (reply status %0d), expected 0", value, status));
    #2_000_000;
    if (programn_n !== 1'b0) fail("programn_n released by clearing CONTROL bit 3");
    if (flash.violations != 0) fail($sformatf("%0d timing violations at the flash pins", flash.violations));
  endtask

  task automatic check_flash();
    check_flash_registers();
    check_flash_update();
    fork
      check_reload();
      check_flash_protection();
    join
  endtask

  // PHY management with the PHY held in its power-up reset
  task automatic phy_frame(string what, logic [31:0] access, int frames_before, output logic [31:0] data);
    logic [31:0] value;
    int          status;
    realtime     start;

    batch.delete();
    expect_write("PHY_ACCESS", 16'h0030, access);
    expect_read("PHY_DATA", 16'h0031, 32'h8000_0000, 32'h8000_0000);
    expect_refusal("PHY_ACCESS while pending", WRITE, 16'h0030, access ^ 32'h0000_FFFF, 1);
    check_requests(what);
    start = $realtime;
    do begin
      value = '0;
      register_access(READ, 16'h0031, value, status);
    end while (status == 0 && value[31] && $realtime - start < 60.0e6);
    if (status != 0 || value[31]) fail($sformatf("%s: PHY_DATA %08h after %.1f us", what, value, ($realtime - start) / 1.0e6));
    data = value;
    batch.delete();
    expect_read("PHY_ACCESS", 16'h0030, access & 32'h07FF_FFFF);
    check_requests($sformatf("%s: PHY_ACCESS", what));
    if (phy.frames.size() != frames_before + 1)
      fail($sformatf("%s: %0d frames on the pins, expected 1", what, phy.frames.size() - frames_before));
    else if (phy.frames[frames_before].write != access[26] || phy.frames[frames_before].phy != access[25:21] ||
             phy.frames[frames_before].register != access[20:16] ||
             (access[26] && phy.frames[frames_before].data != access[15:0]))
      fail($sformatf("%s: frame write %b PHY %0d register %0d data %04h on the pins", what,
                     phy.frames[frames_before].write, phy.frames[frames_before].phy,
                     phy.frames[frames_before].register, phy.frames[frames_before].data));
    // start bit to the last data bit, 31 periods of mdc
    else if (phy.frames[frames_before].finish - phy.frames[frames_before].start < 31.0 * 400_000.0 - 1000.0 ||
             phy.frames[frames_before].finish - phy.frames[frames_before].start > 31.0 * 400_000.0 + 1000.0)
      fail($sformatf("%s: %.3f us from the start bit to the last data bit, expected 12.4", what,
                     (phy.frames[frames_before].finish - phy.frames[frames_before].start) / 1.0e6));
  endtask

  task automatic check_phy();
    logic [31:0] data;
    int          frames;

    if (phy_reset_n !== 1'b0 || $realtime > 9.9e9)
      fail($sformatf("phy_reset_n %b at %.1f us, expected low through the 10 ms after power-up", phy_reset_n,
                     $realtime / 1.0e6));
    batch.delete();
    expect_read("PHY_ACCESS", 16'h0030, 32'd0);
    expect_read("PHY_DATA", 16'h0031, 32'd0);
    expect_read("PHY_CONTROL", 16'h0032, 32'd0);
    expect_read("PHY_LINK", 16'h0033, 32'd0);
    expect_write("PHY_CONTROL", 16'h0032, 32'h0000_1503);
    expect_read("PHY_CONTROL", 16'h0032, 32'h0000_1503);
    expect_write("PHY_CONTROL", 16'h0032, 32'h0000_0100);
    expect_read("PHY_CONTROL", 16'h0032, 32'h0000_0100);
    check_requests("PHY management registers");
    check_refusal("PHY_DATA", WRITE, 16'h0031, 32'd0);
    check_refusal("PHY_LINK", WRITE, 16'h0033, 32'd0);
    for (int a = 16'h0034; a <= 16'h003F; a++)
      check_refusal("unlisted PHY management address", a == 16'h0034 ? WRITE : READ, 16'(a), 32'h0000_2000 + 32'(a));

    frames = phy.frames.size();
    phy_frame("write frame", {5'd0, 1'b1, PHY_ADDRESS, 5'd4, 16'h0DE1}, frames, data);
    phy_frame("read frame", {5'd0, 1'b0, PHY_ADDRESS, 5'd2, 16'h0000}, frames + 1, data);
    if (data[15:0] != 16'hFFFF) fail($sformatf("read of a PHY in reset: PHY_DATA %08h, expected 0xFFFF", data));
    if (phy_reset_n !== 1'b0) fail("phy_reset_n rose before 10 ms");

    batch.delete();
    expect_write("PHY_CONTROL", 16'h0032, 32'd0);
    expect_read("PHY_LINK", 16'h0033, 32'd0);
    check_requests("PHY_CONTROL restored");
    if (phy.violations != 0) fail($sformatf("%0d violations at the MDIO pins", phy.violations));
  endtask

  // PHY reset pin and link poll, which need the 10 ms reset pulse of power-up to have ended
  realtime phy_reset_rise = 0.0;

  always @(posedge phy_reset_n) phy_reset_rise = $realtime;

  task automatic check_phy_pin();
    logic [31:0] data;
    int          frames;
    realtime     released;
    realtime     start;
    logic [31:0] value;
    int          status;

    while (phy_reset_n !== 1'b1 && $realtime < 10.5e9) #1_000_000;
    $display("phy_reset_n high from %.1f us", phy_reset_rise / 1.0e6);
    if (phy_reset_n !== 1'b1 || phy_reset_rise < 10.0e9 || phy_reset_rise > 10.02e9)
      fail($sformatf("phy_reset_n %b, rose at %.1f us, expected 10,000 to 10,020 us after power-up", phy_reset_n,
                     phy_reset_rise / 1.0e6));

    // frames answered by the PHY
    frames = phy.frames.size();
    phy_frame("read of register 2", {5'd0, 1'b0, PHY_ADDRESS, 5'd2, 16'h0000}, frames, data);
    if (data[15:0] != phy.registers[2]) fail($sformatf("register 2: PHY_DATA %08h, expected %04h", data, phy.registers[2]));
    phy_frame("write of register 4", {5'd0, 1'b1, PHY_ADDRESS, 5'd4, 16'h0DE1}, frames + 1, data);
    phy_frame("read of register 4", {5'd0, 1'b0, PHY_ADDRESS, 5'd4, 16'h0000}, frames + 2, data);
    if (data[15:0] != 16'h0DE1) fail($sformatf("register 4 after its write: PHY_DATA %08h, expected 0DE1", data));
    phy_frame("read at an absent address", {5'd0, 1'b0, PHY_ADDRESS + 5'd1, 5'd2, 16'h0000}, frames + 3, data);
    if (data[15:0] != 16'hFFFF) fail($sformatf("absent PHY: PHY_DATA %08h, expected FFFF", data));

    // the pin under PHY_CONTROL bit 0; the PHY returns to its defaults
    batch.delete();
    expect_write("PHY_CONTROL", 16'h0032, {19'd0, PHY_ADDRESS, 8'h01});
    check_requests("PHY held in reset");
    #1_000_000;
    if (phy_reset_n !== 1'b0) fail("phy_reset_n not low 1 us after PHY_CONTROL bit 0 was set");
    phy_frame("read of a PHY in reset", {5'd0, 1'b0, PHY_ADDRESS, 5'd4, 16'h0000}, frames + 4, data);
    if (data[15:0] != 16'hFFFF) fail($sformatf("PHY in reset: PHY_DATA %08h, expected FFFF", data));
    batch.delete();
    expect_write("PHY_CONTROL", 16'h0032, {19'd0, PHY_ADDRESS, 8'h00});
    check_requests("PHY released");
    released = $realtime;
    #1_000_000;
    if (phy_reset_n !== 1'b1) fail("phy_reset_n not high 1 us after PHY_CONTROL bit 0 was cleared");
    phy_frame("read of register 4 after the reset", {5'd0, 1'b0, PHY_ADDRESS, 5'd4, 16'h0000}, frames + 5, data);
    if (data[15:0] != 16'h01E1) fail($sformatf("register 4 after the reset: PHY_DATA %08h, expected 01E1", data));

    // a link failure, then the first poll 10 ms after the pin rose, which reads it
    phy_link_up = 1'b0;
    #1_000_000;
    phy_link_up = 1'b1;
    frames = phy.frames.size();
    start = $realtime;
    do begin
      #20_000_000;
      value = '0;
      register_access(READ, 16'h0033, value, status);
    end while (status == 0 && !value[16] && $realtime - released < 10.2e9);
    $display("link poll: PHY_LINK %08h at %.1f us, pin released at %.1f us", value, $realtime / 1.0e6, released / 1.0e6);
    if (status != 0 || value[31:16] != 16'h0101 || value[15:0] != (phy.registers[1] & 16'hFFFB))
      fail($sformatf("PHY_LINK %08h (reply status %0d) after the first poll, expected 0101%04h", value, status,
                     phy.registers[1] & 16'hFFFB));
    if (phy.frames.size() != frames + 1) fail($sformatf("%0d frames for the first poll, expected 1", phy.frames.size() - frames));
    else if (phy.frames[frames].write || phy.frames[frames].phy != PHY_ADDRESS || phy.frames[frames].register != 5'd1)
      fail("the poll frame is not a read of register 1 at the poll address");
    else if (phy.frames[frames].start < released + 10.0e9 || phy.frames[frames].start > released + 10.0e9 + 40.0e6)
      fail($sformatf("poll frame %.1f us after the pin rose, expected 10,000 to 10,040", (phy.frames[frames].start - released) / 1.0e6));

    // the poll's read cleared the latch, and the poll can be stopped
    phy_frame("read of register 1 after the poll", {5'd0, 1'b0, PHY_ADDRESS, 5'd1, 16'h0000}, frames + 1, data);
    if (!data[2]) fail($sformatf("register 1 after the poll: PHY_DATA %08h, expected link status set", data));
    batch.delete();
    expect_write("PHY_CONTROL", 16'h0032, {19'd0, PHY_ADDRESS, 8'h02});
    expect_read("PHY_CONTROL", 16'h0032, {19'd0, PHY_ADDRESS, 8'h02});
    expect_write("PHY_CONTROL", 16'h0032, 32'd0);
    expect_read("PHY_LINK", 16'h0033, {16'h0101, phy.registers[1] & 16'hFFFB});
    check_requests("poll stopped and PHY_CONTROL restored");
    if (phy.violations != 0) fail($sformatf("%0d violations at the MDIO pins", phy.violations));
  endtask

  // The flash and PHY checks run in a process of their own, which both kinds
  // of scenario start, so that Verilator makes one copy of them.
  bit port_checks_pending = 1'b0;

  always begin
    wait (port_checks_pending);
    if (scenario.sector_checks) check_sector();
    if (scenario.flash_checks) check_flash();
    if (scenario.phy_checks) check_phy();
    if (scenario.phy_pin_checks) check_phy_pin();
    port_checks_pending = 1'b0;
  end

  task automatic port_checks();
    port_checks_pending = 1'b1;
    wait (!port_checks_pending);
  endtask

  // one accept sent by the scenario itself, and the event number it takes
  task automatic fire_accept(output int number);
    @(negedge crossing_clock);
    number = event_number;
    single_accept = 1'b1;
    @(posedge crossing_clock);
    #1;
  endtask

  // Each run loses lost_in_a_row fragments on one link and sends that link's
  // fragment of the next crossing late_ns late, so that it arrives last and
  // decides the lost crossings as it comes in. The link moves on by seven a
  // run, and with it the arrival phase, because every sender has its own.
  task automatic lost_fragment_runs();
    logic [31:0] timeouts [2];
    bit          counted;

    // a timeout would close the lost crossings before the late fragment arrives
    if (register_port) read_timeouts("before", timeouts, counted);

    for (int i = 0; i < scenario.lost_runs; i++) begin
      int link;
      int number;
      link = (7 * i) % LINKS;
      for (int j = 0; j < scenario.lost_in_a_row; j++) faults.push_back('{FAULT_LOSE, link});
      faults.push_back('{FAULT_LATE, link});
      for (int j = 0; j <= scenario.lost_in_a_row + 2; j++) begin
        fire_accept(number);
        if (j == scenario.lost_in_a_row) watched[number] = link;
        repeat (31 + i % 4) @(posedge crossing_clock);
      end
      #5_000_000;
    end

    if (register_port) begin
      logic [31:0] after [2];
      bit          counted_after;
      read_timeouts("after", after, counted_after);
      if (counted && counted_after) begin
        if (after[0] != timeouts[0])
          fail($sformatf("SKEW_TIMEOUTS rose from %0d to %0d in the lost-fragment runs, so a timer closed lost crossings",
                         timeouts[0], after[0]));
        if (after[1] != timeouts[1])
          fail($sformatf("DELIVERY_TIMEOUTS rose from %0d to %0d in the lost-fragment runs, so a timer closed lost crossings",
                         timeouts[1], after[1]));
      end
    end
  endtask

  task automatic read_timeouts(string when, output logic [31:0] counts [2], output bit counted);
    logic [31:0] value;
    int          status;
    counted = 1'b1;
    for (int t = 0; t < 2; t++) begin
      value = '0;
      register_access(READ, 16'h0022 + 16'(t), value, status);
      counts[t] = value;
      if (status != 0) begin
        fail($sformatf("timeout count %0d %s the lost fragments: reply status %0d", t, when, status));
        counted = 1'b0;
      end
    end
  endtask

  // SKEW_TIMEOUTS counts links, so one skew timeout that flags two links adds two
  task automatic skew_pair_check();
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          status;
    int          number;
    int          pair [2];

    pair[0] = last_link(1'b0);
    pair[1] = last_link(1'b1);
    count_before = '0;
    register_access(READ, 16'h0022, count_before, status);
    if (status != 0) fail($sformatf("SKEW_TIMEOUTS before the timeout: reply status %0d", status));
    fire_accept(number);
    #2_000_000;

    foreach (pair[i]) faults.push_back('{FAULT_LATE, pair[i]});
    fire_accept(number);
    $display("event %0d: fragments of links %0d and %0d sent %.0f ns late", number, pair[0], pair[1], scenario.late_ns);
    #(scenario.late_ns * 1000.0 + 4_000_000);

    fire_accept(number);
    #2_000_000;
    fire_accept(number);
    #10_000_000;
    count_after = '0;
    register_access(READ, 16'h0022, count_after, status);
    $display("SKEW_TIMEOUTS %0d before and %0d after one timeout of two links", count_before, count_after);
    if (status != 0) fail($sformatf("SKEW_TIMEOUTS after the timeout: reply status %0d", status));
    else if (count_after - count_before != 2)
      fail($sformatf("SKEW_TIMEOUTS rose by %0d for two links flagged empty by one skew timeout, expected 2",
                     count_after - count_before));
  endtask

  // A run of K27.7 with no comma. Each K27.7 cuts the fragment that the one
  // before it started, so the run drops one fragment less than its length. The
  // last one starts a fragment that takes 36 commas as its symbols and is
  // written with its error flag, and is then discarded as a stale head.
  task automatic start_run_check();
    int          link;
    int          number;
    int          status;
    logic [31:0] count_before;
    logic [31:0] count_after;

    link = scenario.start_run_link;
    if (link >= LINKS) begin
      fail($sformatf("start_run_link %0d, but the design has %0d links", link, LINKS));
      return;
    end
    count_before = '0;
    register_access(READ, link_address(link, 7), count_before, status);
    if (status != 0) fail($sformatf("LINK_DROPPED[%0d] before the run: reply status %0d", link, status));
    fire_accept(number);
    #3_000_000;

    start_runs[link] = scenario.start_run_symbols;
    $display("%0d K27.7 in a row on link %0d from %.3f us", scenario.start_run_symbols, link, $realtime / 1.0e6);
    while (start_runs[link] > 0) #100_000;
    #2_000_000;

    fire_accept(number);
    #3_000_000;
    fire_accept(number);
    #10_000_000;
    count_after = '0;
    register_access(READ, link_address(link, 7), count_after, status);
    $display("LINK_DROPPED[%0d] %0d before and %0d after the run", link, count_before, count_after);
    if (status != 0) fail($sformatf("LINK_DROPPED[%0d] after the run: reply status %0d", link, status));
    else if (count_after - count_before != scenario.start_run_symbols - 1)
      fail($sformatf("LINK_DROPPED[%0d] rose by %0d for a run of %0d K27.7, expected %0d", link, count_after - count_before,
                     scenario.start_run_symbols, scenario.start_run_symbols - 1));
  endtask

  // Fill maxima restart before the densest pattern, so that the peak below is its own
  task automatic clear_processor_fill();
    batch.delete();
    for (int p = 0; p < PROCESSORS; p++) expect_write($sformatf("PROCESSOR_FILL[%0d]", p), processor_address(p, 1), 32'd0);
    check_requests("processor fill maxima restarted");
  endtask

  // Every event must be whole, and busy must have risen and fallen. With the
  // links saturated a port gains events only when an event takes longer on its
  // processor link than sixteen fragments on a link. Where that gain brings a
  // buffer to its watermark within the run, the run must show it, or the case
  // was not reached.
  task automatic densest_check(int rises);
    int  peak;
    int  watermark;
    real symbol_us;
    real arrival_us;
    real drain_us;
    real reach_us;

    batch.delete();
    expect_read("BUFFER_WATERMARK", 16'h000F, 32'd0, 32'd0);
    for (int p = 0; p < PROCESSORS; p++)
      expect_read($sformatf("PROCESSOR_FILL[%0d]", p), processor_address(p, 1), 32'd0, 32'd0);
    check_requests("buffer fill after the densest pattern");
    watermark = int'(batch[0].value);
    peak = 0;
    for (int p = 0; p < PROCESSORS; p++)
      if (int'(batch[1 + p].value[23:16]) > peak) peak = int'(batch[1 + p].value[23:16]);
    $display("scenario %s: buffer fill peaked at %0d events, watermark %0d, capacity %0d; busy rose %0d times",
             scenario.name, peak, watermark, buffer_capacity(LINKS), busy_rises - rises);
    symbol_us = SYMBOL_PS / 1.0e6;
    arrival_us = PROCESSORS * FRAGMENT_SYMBOLS * symbol_us;
    drain_us = (event_symbols(LINKS) + MIN_IDLE_SYMBOLS) * symbol_us;
    reach_us = drain_us > arrival_us ? watermark / (1.0 / arrival_us - 1.0 / drain_us) : 1.0e9;
    $display("scenario %s: an event every %.2f us a port against %.2f us on its link, watermark reached after %.0f us",
             scenario.name, arrival_us, drain_us, reach_us);
    if (reach_us < scenario.duration_us && peak < watermark)
      fail($sformatf("no buffer reached BUFFER_WATERMARK %0d (peak %0d)", watermark, peak));
    if (flagged[0] != 0) fail($sformatf("%0d links flagged empty in matched events, expected every event whole", flagged[0]));
    if (busy_rises == rises) fail("busy never rose under the densest pattern");
    wait_for_busy_low(100.0, "the densest pattern");
  endtask

  // Calibration window with a jump, a neighbour acquiring and every edge of
  // the side four taps from its first probe. The jumping receiver is walked
  // to within 8 taps of a guard in 4-tap steps, one window each, and then
  // moved 8 taps, which is 4 more than its last window allows for. Every other
  // receiver of the side moves 4 taps at once.
  localparam real TAP_PS = 25.0;

  task automatic window_stress_check();
    int          taps [LINKS];
    int          taps_after [LINKS];
    int          jumper;
    int          neighbour;
    int          direction;
    int          sign;
    int          best;
    int          moved;
    int          steps;
    bit          right;
    bit          seen;
    logic [31:0] value;
    int          limit;
    int          quiet;
    int          window_last;
    int          window_longest;
    int          start_moves;
    int          start_tap;
    int          jump_tap;

    // jumping receiver: nearest a guard but at least 12 taps inside, or
    // nearest the scenario's start tap
    right = 1'b1;
    read_taps("window stress: links before it", taps);
    jumper = -1;
    best = 1000;
    for (int k = 0; k < LINKS; k++) begin
      int distance;
      if (link_side(k) != right) continue;
      distance = taps[k] - 16 < 111 - taps[k] ? taps[k] - 16 : 111 - taps[k];
      if (scenario.window_start_tap > 0)
        distance = taps[k] > scenario.window_start_tap ? taps[k] - scenario.window_start_tap
                                                      : scenario.window_start_tap - taps[k];
      else if (distance < 12)
        continue;
      if (distance < best) begin
        best = distance;
        jumper = k;
      end
    end
    if (jumper < 0) begin
      fail("window stress: no receiver of the right side sits 12 taps or more inside a guard");
      return;
    end
    neighbour = jumper == last_link(right) ? first_link(side_links(right)) : last_link(right);
    direction = taps[jumper] - 16 < 111 - taps[jumper] ? -1 : 1;
    if (scenario.window_jump_tap > 0) direction = scenario.window_jump_tap > 63 ? 1 : -1;
    $display("window stress: link %0d at tap %0d jumps, link %0d acquires", jumper, taps[jumper], neighbour);

    // Later data lowers the centre tap, and the first move shows the sign. The
    // start tap is reached in moves of at most 3 taps, which each window takes
    // within its count.
    sign = 1;
    start_moves = 0;
    if (scenario.window_start_tap > 0) begin
      while (taps[jumper] != scenario.window_start_tap && start_moves < 12) begin
        int shift;
        shift = scenario.window_start_tap - taps[jumper];
        if (shift > 3) shift = 3;
        if (shift < -3) shift = -3;
        phase_steps[jumper] -= sign * shift * TAP_PS;
        calibrations_expected++;
        check_window($sformatf("window stress start %0d", start_moves + 1), WINDOW_LIMIT, calibrations_expected,
                     aborted_expected, 1'b0);
        read_taps($sformatf("window stress start %0d: links after it", start_moves + 1), taps_after);
        moved = taps_after[jumper] - taps[jumper];
        $display("window stress start %0d: link %0d from tap %0d to %0d", start_moves + 1, jumper, taps[jumper],
                 taps_after[jumper]);
        if (moved * shift < 0) sign = -sign;
        taps = taps_after;
        start_moves++;
      end
      if (taps[jumper] != scenario.window_start_tap)
        fail($sformatf("window stress: link %0d at tap %0d after %0d windows, not at its start tap %0d", jumper,
                       taps[jumper], start_moves, scenario.window_start_tap));
    end
    start_tap = taps[jumper];

    // The walk goes in 4-tap steps. With a jump tap set, the last step ends there.
    steps = 0;
    while ((scenario.window_jump_tap > 0 ? taps[jumper] * direction < scenario.window_jump_tap * direction :
            direction < 0 ? taps[jumper] > 23 : taps[jumper] < 104) && steps < 16) begin
      int step;
      step = 4;
      if (scenario.window_jump_tap > 0 && (scenario.window_jump_tap - taps[jumper]) * direction < 4)
        step = (scenario.window_jump_tap - taps[jumper]) * direction;
      phase_steps[jumper] -= direction * sign * step * TAP_PS;
      calibrations_expected++;
      check_window($sformatf("window stress step %0d", steps + 1), WINDOW_LIMIT, calibrations_expected,
                   aborted_expected, 1'b0);
      read_taps($sformatf("window stress step %0d: links after it", steps + 1), taps_after);
      moved = taps_after[jumper] - taps[jumper];
      $display("window stress step %0d: link %0d from tap %0d to %0d", steps + 1, jumper, taps[jumper], taps_after[jumper]);
      if (steps == 0 && start_moves == 0 && moved * direction < 0) sign = -sign;
      taps = taps_after;
      steps++;
    end
    jump_tap = taps[jumper];

    // neighbour lost, so that it acquires through the window
    held_links[neighbour] = 1'b1;
    poll_status(link_address(neighbour, 0), 1, 1'b1, 200.0, seen, value);
    if (!seen) fail($sformatf("window stress: LINK_STATUS[%0d] %08h, not lost 200 us after it was held low", neighbour,
                              value));

    batch.delete();
    expect_read("WINDOW_LIMIT", 16'h000C, 32'd0, 32'd0);
    expect_read("QUIET_TIME", 16'h000A, 32'd0, 32'd0);
    expect_read("ABORTED_WINDOWS", 16'h0026, 32'(aborted_expected));
    check_requests("window stress: settings");
    limit = int'(batch[0].value);
    quiet = int'(batch[1].value);
    if (scenario.window_limit > 0) begin
      batch.delete();
      expect_write("WINDOW_LIMIT", 16'h000C, 32'(scenario.window_limit));
      check_requests("window stress: limit written");
    end

    for (int k = 0; k < LINKS; k++)
      if (link_side(k) == right && k != neighbour)
        phase_steps[k] -= direction * sign * (k == jumper ? 8 : 4) * TAP_PS;
    batch.delete();
    expect_write("CONTROL", 16'h0003, 32'h0000_0004);
    check_requests("window stress: request");
    wait_for_status(5, 1'b0, crossings_us(quiet + limit) + 10.0, seen);
    if (!seen) fail("window stress: STATUS bit 5 still set after the quiet time and WINDOW_LIMIT");
    calibrations_expected++;
    batch.delete();
    expect_read("WINDOW_LAST", 16'h002A, 32'd0, 32'd0);
    expect_read("WINDOW_LONGEST", 16'h002B, 32'd0, 32'd0);
    expect_read("CALIBRATIONS", 16'h0025, 32'(calibrations_expected));
    expect_read("ABORTED_WINDOWS", 16'h0026, 32'(aborted_expected));
    if (scenario.window_limit > 0) expect_write("WINDOW_LIMIT", 16'h000C, 32'(limit));
    check_requests("window stress: lengths");
    window_last = int'(batch[0].value);
    window_longest = int'(batch[1].value);
    $display("window stress: WINDOW_LAST %0d, WINDOW_LONGEST %0d crossings, against QUIET_TIME %0d and WINDOW_LIMIT %0d",
             window_last, window_longest, quiet, scenario.window_limit > 0 ? scenario.window_limit : limit);
    if (window_last >= quiet + (scenario.window_limit > 0 ? scenario.window_limit : limit))
      fail($sformatf("window stress: WINDOW_LAST %0d, so the window ran into its limit", window_last));
    if (window_longest < window_last)
      fail($sformatf("window stress: WINDOW_LONGEST %0d below WINDOW_LAST %0d", window_longest, window_last));

    // the neighbour acquires, then the jump must show in the tap
    held_links[neighbour] = 1'b0;
    wait_for_busy_low(1000.0, "the neighbour acquired");
    read_taps("window stress: links after the window", taps_after);
    $display("window stress: link %0d from tap %0d to %0d", jumper, taps[jumper], taps_after[jumper]);
    if (taps_after[jumper] - taps[jumper] <= 60 && taps[jumper] - taps_after[jumper] <= 60)
      fail($sformatf("window stress: link %0d moved from tap %0d to %0d, no jump", jumper, taps[jumper], taps_after[jumper]));

    // the case that the scenario asks for
    $display("window stress: link %0d started at tap %0d, took %0d steps and jumped from tap %0d to %0d", jumper,
             start_tap, steps, jump_tap, taps_after[jumper]);
    if (scenario.window_start_tap > 0 && start_tap != scenario.window_start_tap)
      fail($sformatf("window stress: walk started at tap %0d, not at %0d", start_tap, scenario.window_start_tap));
    if (scenario.window_jump_tap > 0 && jump_tap != scenario.window_jump_tap)
      fail($sformatf("window stress: jump from tap %0d, not from %0d", jump_tap, scenario.window_jump_tap));
    if (scenario.window_start_tap > 0 && scenario.window_jump_tap > 0 &&
        steps != ((scenario.window_jump_tap - scenario.window_start_tap) * direction + 3) / 4)
      fail($sformatf("window stress: %0d steps from tap %0d to %0d, expected %0d of 4 taps", steps, start_tap, jump_tap,
                     ((scenario.window_jump_tap - scenario.window_start_tap) * direction + 3) / 4));
  endtask

  // one scenario after the board is up
  task automatic run_scenario(string path, output bit passed);
    int    assertions_before;
    int    bad;
    int    failures_before;
    int    rises_at_start;
    real   run_end;
    real   drain_ps;
    string verdict;

    failures_before = failures;
    failures_shown_from = failures;
    bad = read_scenario(path);
    if (bad != 0) begin
      fail($sformatf("%s: %0d unreadable lines", path, bad));
      passed = 1'b0;
      $display("RESULT %s FAIL", path);
      return;
    end
    if ((scenario.reset_domain != "" || scenario.link_fault != "" || scenario.lock_held || scenario.status_poll_us > 0.0 ||
         scenario.start_up_check) && !(register_port && access.available)) begin
      fail("resets, link faults, a held lock and the start-up checks need the design and its register port");
      passed = 1'b0;
      $display("RESULT %s FAIL", scenario.name);
      return;
    end
    if (scenario.link_fault != "" && scenario.fault_links == '0) begin
      fail("a link fault without a fault_link");
      passed = 1'b0;
      $display("RESULT %s FAIL", scenario.name);
      return;
    end
    assertions_before = access.assertion_failures();
    lost_accepts = 0;
    ignored_event_resets = 0;
    errored_taken = 0;
    count_marks.delete();
    $display("scenario %s (%s) at %.1f us", scenario.name, path, $realtime / 1.0e6);
    $fflush;
    if (scenario.configuration_sector != 0 && scenario.configuration_sector != sector_kind)
      fail($sformatf("configuration sector %0d, but the board was powered up with %0d", scenario.configuration_sector,
                     sector_kind));

    // a scenario without traffic runs its register checks alone, from the first reply on
    if (!scenario.traffic) begin
      if (!register_port) fail("no traffic and no register port, so nothing to check");
      else port_checks();
      if (scenario.load_check) fail("output link load: not measured, the scenario has no traffic");
      passed = (failures == failures_before) && power_up_failures == 0;
      verdict = passed ? "PASS" : "FAIL";
      $display("RESULT %s %s", scenario.name, verdict);
      $fflush;
      return;
    end

    void'($urandom(scenario.seed));
    threshold = scenario.rate_khz * 1.0e3 / (1.0e12 / CROSSING_PS) * 1.0e6;
    accepts = 0;
    matched = 0;
    mismatched = 0;
    missing = 0;
    unexpected = 0;
    skipped_optional = 0;
    discarded = 0;
    flagged = '{0, 0, 0};
    latency_events = 0;
    latency_max_ns = 0.0;
    foreach (phase_seen[i, b]) phase_seen[i][b] = 1'b0;
    foreach (watched_phase[i, b]) watched_phase[i][b] = 1'b0;
    watched.delete();
    watched_arrival.delete();
    row_events = '{default: 0};
    row_max_ns = '{default: 0.0};
    watched_measured = 0;
    watched_max_ns = 0.0;
    burst_times.delete();
    wait_for_busy_low(100.0, "the previous scenario");
    if (scenario.silent_links != '0) quieten_links();

    // every scenario starts from an event-counter reset, which realigns the upstream counters
    @(posedge crossing_clock) send_event_reset = 1'b1;
    @(posedge crossing_clock);
    @(posedge crossing_clock);
    if (scenario.register_checks && register_port) check_registers();
    if (scenario.refused_reads && register_port) check_refused_reads(1'b1);
    if (scenario.spy_checks && register_port) check_spy_registers();
    if (scenario.calibration_windows > 0 && register_port) check_calibration(scenario.calibration_windows);
    if (scenario.window_stress && register_port) window_stress_check();
    if (scenario.burst_accepts > 0 && register_port) clear_processor_fill();
    rises_at_start = busy_rises;
    if (scenario.counter_checks && register_port) check_monitoring_counters();
    if (scenario.spy_capture && register_port) check_spy_map();
    accepts_on = 1'b1;
    traffic_from_ps = $realtime;
    schedule_faults(FAULT_CRC, scenario.crc_errors);
    schedule_faults(FAULT_START, scenario.dropped_starts);
    schedule_faults(FAULT_SKIP, scenario.skipped_accepts);
    schedule_faults(FAULT_EXTRA, scenario.extra_accepts);
    schedule_faults(FAULT_FLIP, scenario.flipped_bits);
    schedule_faults(FAULT_STALL, scenario.stalls);

    fork
      if (scenario.event_reset_us > 0.0) begin
        #(scenario.event_reset_us * 1.0e6);
        @(posedge crossing_clock) event_reset_armed = 1'b1;
      end
      if (scenario.lost_crossing_us > 0.0) begin
        #(scenario.lost_crossing_us * 1.0e6);
        @(negedge crossing_clock);
        for (int k = 0; k < LINKS; k++) faults.push_back('{FAULT_START, k});
      end
      if (scenario.clock_stop_us > 0.0) begin
        int  cut;
        int  started_before;
        real stopped_ps;
        real back_ps;
        #(scenario.clock_stop_us * 1.0e6);

        // With its lock held the image runs on until the monitor misses the
        // clock, so the trigger goes quiet first and no event is in flight at the stop.
        if (scenario.lock_held) begin
          accepts_on = 1'b0;
          #30_000_000;
          access.hold_lock(1'b1);
        end
        started_before = sequences_started;
        @(negedge crossing_clock) board_clock_running = 1'b0;
        stopped_ps = $realtime;
        reset_start.push_back(stopped_ps);
        clock_losses_expected++;
        cut = open_window(CUT_EVENTS, '0, '1, stopped_ps);
        model.core_reset(crossings(stopped_ps), 1'b1);
        board_resetting = 1'b1;
        numbered = 1'b0;
        $display("crossing clock stopped at %.3f us", stopped_ps / 1.0e6);
        if (scenario.status_poll_us > 0.0) presence_polls(stopped_ps);
        else #(scenario.clock_stop_for_us * 1.0e6);
        @(negedge crossing_clock) board_clock_running = 1'b1;
        back_ps = $realtime;
        unnumbered_index = 0;
        resume_armed = 1'b1;
        $display("crossing clock back at %.3f us", $realtime / 1.0e6);
        #1_000_000;
        wait_for_resume(scenario.startup_limit_us, "the clock returned");
        reset_end.push_back(resumed_at);
        close_window(cut, resumed_at);
        mark_counts("clock loss", stopped_ps, resumed_at, 0, 1, 1'b0);
        $display("busy low again at %.1f us", resumed_at / 1.0e6);
        if (scenario.lock_held) begin
          // the model locks again 128 reference cycles (3.2 us) after the return
          if ($realtime < back_ps + 10.0e6) #(back_ps + 10.0e6 - $realtime);
          access.hold_lock(1'b0);
          accepts_on = 1'b1;
        end
        if (scenario.status_poll_us > 0.0) presence_after_return();
        if (scenario.start_up_check && sequences_started == started_before)
          fail("start-up: no sequence started after the clock stopped");
        else if (scenario.start_up_check && sequence_done_ps < back_ps)
          fail("start-up: no sequence completed after the clock returned");
        #(scenario.traffic_after_us * 1.0e6);
      end
      if (scenario.reset_domain != "") begin
        #(scenario.reset_at_us * 1.0e6);
        domain_reset();
        #(scenario.traffic_after_us * 1.0e6);
      end
      if (scenario.link_fault != "") begin
        #(scenario.link_fault_at_us * 1.0e6);
        link_fault_run();
        #(scenario.traffic_after_us * 1.0e6);
      end
      if (scenario.counter_checks && register_port) begin
        #(scenario.duration_us * 0.3e6);
        counter_snapshot_in_traffic();
      end
      if (scenario.spy_capture && register_port) check_spy_capture();
      if (scenario.lost_runs > 0) lost_fragment_runs();
      if (scenario.skew_pair && register_port) skew_pair_check();
      if (scenario.start_run_symbols > 0 && register_port) start_run_check();
      if (scenario.spy_replay && register_port) check_spy_replay();
      if (register_port) port_checks();
      #(scenario.duration_us * 1.0e6);
    join

    // drain: delivery timeout, then a full buffer and the accept queue's share
    // of events for one processor, so that no event of the run is still in
    // flight when the next scenario starts
    accepts_on = 1'b0;
    traffic_to_ps = $realtime;
    faults.delete();
    drain_ps = (real'(settings.delivery_timeout) + 100.0) * CROSSING_PS
               + real'(buffer_capacity(LINKS) + ACCEPT_QUEUE_DEPTH / PROCESSORS + 1)
                 * real'(event_symbols(LINKS) + MIN_IDLE_SYMBOLS) * SYMBOL_PS;
    fork
      #(drain_ps);
      if (scenario.counter_checks && register_port) begin
        #35_000_000;
        counters_after_traffic();
      end
    join
    run_end = $realtime;
    model.finish();
    compare_all(run_end - 1.0e6);
    if (scenario.silent_links != '0) restore_links();
    if (scenario.register_checks && register_port) check_counters();
    if (scenario.burst_accepts > 0 && register_port) densest_check(rises_at_start);

    $display("scenario %s: %0d accepts, %0d events matched, %0d mismatched, %0d missing, %0d unexpected, %0d optional skipped, %0d cut by a reset",
             scenario.name, accepts, matched, mismatched, missing, unexpected, skipped_optional, discarded);
    $display("scenario %s: links flagged in matched events: %0d empty, %0d mismatch, %0d error",
             scenario.name, flagged[0], flagged[1], flagged[2]);
    $display("scenario %s: latency at the pins %.1f ns maximum over %0d events (budget %.1f ns)",
             scenario.name, latency_max_ns, latency_events, BUDGET_NS);
    $display("scenario %s: arrival phase eighths covered: core %0d, word %0d, output symbol %0d",
             scenario.name, phases_covered(0), phases_covered(1), phases_covered(2));
    if (watched.size() > 0) begin
      $display("scenario %s: %0d of %0d events behind lost fragments measured, latency at the pins %.1f ns maximum",
               scenario.name, watched_measured, watched.size(), watched_max_ns);
      $display("scenario %s: their arrival phase eighths: core %0d, word %0d, output symbol %0d",
               scenario.name, watched_phases(0), watched_phases(1), watched_phases(2));
      if (watched_measured != watched.size())
        fail($sformatf("%0d events behind lost fragments were not measured", watched.size() - watched_measured));
    end
    if (scenario.lost_runs > 0)
      for (int r = 0; r < LATENCY_ROWS; r++)
        if (row_events[r] > 0)
          $display("scenario %s: latency row of %0d events ahead (%.1f ns): %0d events, %.1f ns at most",
                   scenario.name, r, LATENCY_ROW_NS[r], row_events[r], row_max_ns[r]);
    if (lost_accepts > 0 || ignored_event_resets > 0 || errored_taken > 0)
      $display("scenario %s: %0d accepts lost in a reset, %0d event-counter resets sent into a core reset, %0d errored fragments taken from a faulty link",
               scenario.name, lost_accepts, ignored_event_resets, errored_taken);
    foreach (count_marks[i])
      check_header_counts($sformatf("%s, %s", scenario.name, count_marks[i].what), count_marks[i].reset_ps,
                          count_marks[i].resumed_ps, i + 1 < count_marks.size() ? count_marks[i + 1].reset_ps : 1.0e18,
                          count_marks[i].event_resets, count_marks[i].resyncs, count_marks[i].from_zero);
    if (access.assertion_failures() != assertions_before)
      fail($sformatf("%0d port assertions failed (ASSERTION lines above)", access.assertion_failures() - assertions_before));
    if (scenario.load_check) measure_load(traffic_from_ps + LOAD_SETTLE_PS, traffic_to_ps);
    if (matched == 0) fail("no event was received");
    if (latency_events == 0) fail("no event qualified for the latency measurement");
    if (scenario.start_up_check) start_up_report();
    if (power_up_failures > 0) $display("scenario %s: fails with the %0d failures of power-up", scenario.name, power_up_failures);
    passed = (failures == failures_before) && power_up_failures == 0;
    $display("scenario %s: ended at %.1f us", scenario.name, $realtime / 1.0e6);
    verdict = passed ? "PASS" : "FAIL";
    $display("RESULT %s %s", scenario.name, verdict);
    $fflush;
  endtask

  // power-up once, then every scenario of +scenarios=a,b,c in turn
  bit quiet_run;

  initial begin
    string list;
    string paths [$];
    int    passed_count;
    int    failed_count;
    int    from;

    link_count = LINKS;
    if (!$value$plusargs("scenarios=%s", list)) $fatal(1, "no +scenarios=file,file");
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > from) paths.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    // the first scenario gives the configuration sector of the power-up
    quiet_run = 1'b0;
    if (paths.size() > 0 && read_scenario(paths[0]) == 0) begin
      if (scenario.configuration_sector != 0) sector_kind = scenario.configuration_sector;
      quiet_run = !scenario.traffic;
    end
    load_flash(sector_kind);
    board_mac = sector_kind == 1 ? RECORD_MAC : DEFAULT_MAC;
    board_ip = sector_kind == 1 ? RECORD_IP : DEFAULT_IP;

    default_scenario();
    scenario.name = "power-up";
    settings = default_config(LINKS);
    model = new(LINKS, settings);

    // power-up; numbering starts with the first crossing-counter reset
    #20_000_000;
    x_checking = 1'b1;
    register_port = !$test$plusargs("no_register_port");
    if (register_port) set_stable_time();
    else core_released = 1'b1;
    if (core_released && !quiet_run) begin
      wait (orbit_aligned);
      wait_for_busy_low(scenario.startup_limit_us, "power-up");
      model.links_resume(crossings($realtime));
      $display("busy low at %.1f us", $realtime / 1.0e6);
    end
    if (access.assertion_failures() > 0)
      fail($sformatf("%0d port assertions failed at power-up", access.assertion_failures()));
    power_up_failures = failures;
    $fflush;

    passed_count = 0;
    failed_count = 0;
    if (core_released && (busy === 1'b0 || quiet_run)) begin
      foreach (paths[i]) begin
        bit passed;
        run_scenario(paths[i], passed);
        if (passed) passed_count++;
        else failed_count++;
      end
    end else begin
      failed_count = paths.size();
      foreach (paths[i]) $display("RESULT %s FAIL", paths[i]);
    end
    $display("%0d passed, %0d failed", passed_count, failed_count);
    $finish;
  end

endmodule
