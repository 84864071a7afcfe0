`timescale 1ns/1ps

module tb_control;
  import dmx_pkg::*;
  import register_pkg::*;

  localparam int          LINKS     = 20;
  localparam logic [47:0] BOARD_MAC = 48'h02_44_4D_55_58_00;
  localparam logic [31:0] BOARD_IP  = 32'hC0_A8_0A_02;

  // shortened phy reset, poll interval and flash time limit
  localparam int PHY_RESET_CYCLES = 2_500;
  localparam int POLL_INTERVAL    = 12_500;
  localparam int POLL_LIMIT       = 1 << 19;

  // addresses the board answers on, changed by the configuration sector
  logic [47:0] board_mac = BOARD_MAC;
  logic [31:0] board_ip  = BOARD_IP;

  typedef logic [7:0] bytes_t [$];

  typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } client_t;

  typedef struct {
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] value;
  } operation_t;

  // clocks; the phy runs 100 ppm fast
  logic clock_ethernet = 0, rgmii_rx_clock = 0, clock_core = 0, clock_monitor = 0;
  logic core_clock_on = 1;

  always #4 clock_ethernet = !clock_ethernet;
  initial begin #1.3; forever #3.9996 rgmii_rx_clock = !rgmii_rx_clock; end
  always #6.2375 clock_core = core_clock_on ? !clock_core : 1'b0;
  always #20 clock_monitor = !clock_monitor;

  // resets
  logic reset_ethernet = 1, reset_core_in = 1, reset_power_core = 1, reset_monitor = 1;
  logic reset_core;
  logic control_reset_core, control_reset_word;

  reset_synchronizer core_reset (
    .clock(clock_core), .reset_in(reset_core_in || control_reset_core), .reset_out(reset_core)
  );

  // device
  logic [3:0]    rgmii_rxd = '0, rgmii_txd;
  logic          rgmii_rx_ctl = 0, rgmii_tx_ctl, rgmii_tx_clock;
  logic          mdc, phy_reset_n, flash_cs_n, flash_mosi, flash_miso;
  wire           mdio, programn_n;
  status_flags_t status_flags = 8'b0000_0011;
  core_status_t  core_status, status_fields = '0;
  logic [COUNTERS-1:0] pulse_lines = '0;
  config_t       settings;
  logic [6:0]    busy_mask;
  logic          calibration_request;
  logic [23:0]   clock_stable_time;
  logic          spy_access, spy_write, spy_done = 0, spy_known = 0;
  logic [11:0]   spy_address;
  logic [31:0]   spy_data, spy_read_data = '0;

  control_port #(
    .LINKS(LINKS), .MAC_ADDRESS(BOARD_MAC), .IP_ADDRESS(BOARD_IP), .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
    .POLL_INTERVAL(POLL_INTERVAL), .POLL_LIMIT(POLL_LIMIT)
  ) dut (
    .clock_ethernet      (clock_ethernet),
    .reset_ethernet      (reset_ethernet),
    .rgmii_rx_clock      (rgmii_rx_clock),
    .rgmii_rxd           (rgmii_rxd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .rgmii_tx_clock      (rgmii_tx_clock),
    .rgmii_txd           (rgmii_txd),
    .rgmii_tx_ctl        (rgmii_tx_ctl),
    .mdc                 (mdc),
    .mdio                (mdio),
    .phy_reset_n         (phy_reset_n),
    .flash_cs_n          (flash_cs_n),
    .flash_mosi          (flash_mosi),
    .flash_miso          (flash_miso),
    .programn_n          (programn_n),
    .status_flags        (status_flags),
    .control_reset_core  (control_reset_core),
    .control_reset_word  (control_reset_word),
    .clock_monitor       (clock_monitor),
    .reset_monitor       (reset_monitor),
    .clock_stable_time   (clock_stable_time),
    .clock_core          (clock_core),
    .reset_core          (reset_core),
    .reset_power_core    (reset_power_core),
    .core_status         (core_status),
    .settings            (settings),
    .busy_mask           (busy_mask),
    .calibration_request (calibration_request),
    .spy_access          (spy_access),
    .spy_write           (spy_write),
    .spy_address         (spy_address),
    .spy_data            (spy_data),
    .spy_done            (spy_done),
    .spy_read_data       (spy_read_data),
    .spy_known           (spy_known)
  );

  // flash and phy; the erase times are shortened from the 45 ms and 150 ms of the model
  wire flash_clock = dut.master.flash.clock_pin.flash_clock;

  spi_flash_model #(.SUBSECTOR_ERASE_NS(1_000_000), .SECTOR_ERASE_NS(2_500_000)) flash_model (
    .sck(flash_clock), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  // board pull-ups
  pullup (mdio);
  pullup (programn_n);

  mdio_phy_model phy_model (.mdc(mdc), .reset_n(phy_reset_n), .mdio(mdio));

  int errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // Spy unit stand-in. A read of SPY_EVENT pops a word that is the number of
  // pops before it; every other spy address is unknown. The answer comes 2 to
  // 9 core cycles after the access.
  int pops = 0;
  int spy_accesses = 0;
  int spy_wait = -1;
  int calibration_requests = 0;

  // a pop after a core reset has ended belongs to no live access
  bit watch_replay = 0;
  int replays = 0;

  always @(posedge clock_core) begin
    spy_done <= 1'b0;
    if (spy_access) begin
      spy_accesses  <= spy_accesses + 1;
      spy_wait      <= 1 + spy_accesses % 8;
      spy_known     <= !spy_write && spy_address == 12'h000;
      spy_read_data <= 32'hA5000000 + 32'(pops);
      if (!spy_write && spy_address == 12'h000) pops <= pops + 1;
      if (!spy_write && spy_address == 12'h000 && watch_replay) replays <= replays + 1;
    end else if (spy_wait == 0) begin
      spy_done <= 1'b1;
      spy_wait <= -1;
    end else if (spy_wait > 0) begin
      spy_wait <= spy_wait - 1;
    end
    if (calibration_request) calibration_requests <= calibration_requests + 1;
  end

  always_comb begin
    core_status = status_fields;
    {core_status.processor_pulse, core_status.link_pulse, core_status.pulse} = pulse_lines;
  end

  // frame building
  function automatic logic [31:0] crc_of(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) crc = crc32_byte(crc, data[i]);
    return crc;
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t data, int first, int count);
    logic [31:0] total = 0;
    for (int i = 0; i < count; i += 2)
      total += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    while (total[31:16] != 0) total = total[15:0] + total[31:16];
    return total[15:0];
  endfunction

  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) data.push_back(value[8 * i +: 8]);
  endfunction

  function automatic logic [31:0] get(bytes_t data, int first, int count);
    logic [31:0] value = 0;
    for (int i = 0; i < count; i++) value = {value[23:0], data[first + i]};
    return value;
  endfunction

  function automatic bytes_t ipv4_frame(client_t client, logic [7:0] protocol, bytes_t payload,
                                        logic [31:0] destination = '0);
    bytes_t frame;
    logic [15:0] checksum;
    if (destination == '0) destination = board_ip;
    put(frame, board_mac, 6);
    put(frame, client.mac, 6);
    put(frame, 16'h0800, 2);
    put(frame, 16'h4500, 2);
    put(frame, 20 + payload.size(), 2);
    put(frame, 32'h1234_0000, 4);
    put(frame, {8'd64, protocol}, 2);
    put(frame, 16'h0000, 2);
    put(frame, client.ip, 4);
    put(frame, destination, 4);
    checksum = ~ones_sum(frame, 14, 20);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    foreach (payload[i]) frame.push_back(payload[i]);
    return frame;
  endfunction

  // what a request carries in its udp checksum field
  typedef enum {CHECKSUM_NONE, CHECKSUM_GOOD, CHECKSUM_WRONG} checksum_e;

  // over the pseudo-header, the udp header with a zero checksum and the data,
  // and sent as 0xFFFF when it comes out zero
  function automatic logic [15:0] udp_checksum(bytes_t frame);
    bytes_t covered;
    logic [15:0] length;
    logic [15:0] checksum;
    length = get(frame, 38, 2);
    for (int i = 26; i < 34; i++) covered.push_back(frame[i]);
    put(covered, 16'd17, 2);
    put(covered, length, 2);
    for (int i = 0; i < length; i++) covered.push_back(i == 6 || i == 7 ? 8'h00 : frame[34 + i]);
    checksum = ~ones_sum(covered, 0, covered.size());
    return checksum == 16'h0000 ? 16'hFFFF : checksum;
  endfunction

  function automatic bytes_t request_frame(client_t client, logic [15:0] sequence_number,
                                           logic [7:0] flags, operation_t operations [$],
                                           checksum_e checksum = CHECKSUM_NONE);
    bytes_t payload;
    bytes_t frame;
    logic [15:0] value;
    put(payload, client.port, 2);
    put(payload, UDP_PORT, 2);
    put(payload, 16 + 8 * operations.size(), 2);
    put(payload, 16'h0000, 2);
    put(payload, MAGIC, 2);
    put(payload, VERSION, 1);
    put(payload, flags, 1);
    put(payload, sequence_number, 2);
    put(payload, operations.size(), 2);
    foreach (operations[i]) begin
      put(payload, operations[i].opcode, 1);
      put(payload, 8'h00, 1);
      put(payload, operations[i].address, 2);
      put(payload, operations[i].value, 4);
    end
    frame = ipv4_frame(client, 8'd17, payload);
    if (checksum == CHECKSUM_NONE) return frame;

    value = udp_checksum(frame);
    if (checksum == CHECKSUM_WRONG) value = value == 16'h1234 ? 16'h4321 : 16'h1234;
    frame[40] = value[15:8];
    frame[41] = value[7:0];
    return frame;
  endfunction

  // phy receive side of the device: low nibble before the rising edge
  semaphore line = new(1);

  task automatic phy_send(bytes_t frame, bit bad_fcs = 0);
    bytes_t wire_bytes;
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = ~crc_of(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    repeat (7) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8 * i +: 8]);
    line.get(1);
    foreach (wire_bytes[i]) begin
      @(negedge rgmii_rx_clock); #2;
      rgmii_rxd = wire_bytes[i][3:0];
      rgmii_rx_ctl = 1;
      @(posedge rgmii_rx_clock); #2;
      rgmii_rxd = wire_bytes[i][7:4];
    end
    @(negedge rgmii_rx_clock); #2;
    rgmii_rxd = '0;
    rgmii_rx_ctl = 0;
    repeat (12) @(posedge rgmii_rx_clock);
    line.put(1);
  endtask

  // phy transmit side: frames with good preamble and fcs, fcs removed
  bytes_t replies [$];
  int     bad_replies = 0;
  bit     cut_expected = 0;
  bytes_t collecting;
  logic [3:0] low_nibble;
  logic       low_control;

  always @(posedge rgmii_tx_clock) begin
    low_nibble  <= rgmii_txd;
    low_control <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_tx_clock) begin
    if (low_control) begin
      collecting.push_back({rgmii_txd, low_nibble});
    end else if (collecting.size() != 0) begin
      bytes_t frame;
      bit good;
      frame.delete();
      good = collecting.size() >= 72;
      for (int i = 0; i < 8 && good; i++) good = collecting[i] == (i == 7 ? 8'hD5 : 8'h55);
      for (int i = 8; i < collecting.size(); i++) frame.push_back(collecting[i]);
      if (good) good = crc_of(frame) == 32'hDEBB_20E3;
      if (good) begin
        repeat (4) void'(frame.pop_back());
        replies.push_back(frame);
      end else if (cut_expected) begin
        cut_expected = 0;
        $display("cut frame of %0d bytes", collecting.size());
      end else begin
        bad_replies++;
        $display("FAIL %0t: malformed frame of %0d bytes from the device", $time, collecting.size());
        if (bad_replies == 1) foreach (collecting[i]) $write("%h%s", collecting[i], i % 16 == 15 ? "\n" : " ");
      end
      collecting.delete();
    end
  end

  task automatic wait_reply(output bytes_t frame, output bit received, input int limit_ns = 60000);
    received = 0;
    for (int t = 0; t < limit_ns; t += 20) begin
      if (replies.size() != 0) begin
        frame = replies.pop_front();
        received = 1;
        return;
      end
      #20;
    end
  endtask

  task automatic expect_silence(string what, int limit_ns = 30000);
    #(limit_ns);
    check(replies.size() == 0, $sformatf("%s: unexpected reply", what));
    replies.delete();
  endtask

  // one request and its reply
  typedef struct {
    bit           received;
    logic [7:0]   flags;
    logic [15:0]  sequence_number;
    logic [1:0]   status [$];
    logic [31:0]  value [$];
    bytes_t       raw;
  } reply_t;

  task automatic transact(client_t client, logic [15:0] sequence_number, logic [7:0] flags,
                          operation_t operations [$], output reply_t reply, input string what,
                          input checksum_e checksum = CHECKSUM_NONE);
    bytes_t frame;
    bit received;
    reply.status.delete();
    reply.value.delete();
    phy_send(request_frame(client, sequence_number, flags, operations, checksum));
    wait_reply(frame, received);
    reply.received = received;
    check(received, $sformatf("%s: no reply", what));
    if (!received) return;
    reply.raw = frame;
    check(get(frame, 0, 4) == client.mac[47:16] && get(frame, 4, 2) == client.mac[15:0],
          $sformatf("%s: reply to the wrong mac", what));
    check(get(frame, 12, 2) == 16'h0800 && frame[23] == 8'd17, $sformatf("%s: not udp", what));
    check(ones_sum(frame, 14, 20) == 16'hFFFF, $sformatf("%s: ip header checksum", what));
    check(get(frame, 26, 4) == board_ip && get(frame, 30, 4) == client.ip,
          $sformatf("%s: ip addresses", what));
    check(get(frame, 16, 2) == 20 + 16 + 8 * operations.size(), $sformatf("%s: ip length", what));
    check(get(frame, 34, 2) == UDP_PORT && get(frame, 36, 2) == client.port,
          $sformatf("%s: udp ports", what));
    check(get(frame, 38, 2) == 16 + 8 * operations.size(), $sformatf("%s: udp length", what));
    check(get(frame, 42, 2) == MAGIC && frame[44] == VERSION, $sformatf("%s: magic", what));
    reply.flags = frame[45];
    reply.sequence_number = get(frame, 46, 2);
    check(reply.flags == (flags | 8'h80), $sformatf("%s: flags %h", what, reply.flags));
    check(reply.sequence_number == sequence_number, $sformatf("%s: sequence %0d", what, reply.sequence_number));
    check(get(frame, 48, 2) == operations.size(), $sformatf("%s: operation count", what));
    for (int i = 0; i < operations.size() && frame.size() >= 58 + 8 * i; i++) begin
      check(frame[50 + 8 * i] == operations[i].opcode, $sformatf("%s: opcode %0d", what, i));
      check(get(frame, 52 + 8 * i, 2) == operations[i].address, $sformatf("%s: address %0d", what, i));
      reply.status.push_back(frame[51 + 8 * i][1:0]);
      reply.value.push_back(get(frame, 54 + 8 * i, 4));
    end
  endtask

  function automatic operation_t read_of(logic [15:0] address);
    return '{OPCODE_READ, address, 32'h0};
  endfunction

  function automatic operation_t write_of(logic [15:0] address, logic [31:0] value);
    return '{OPCODE_WRITE, address, value};
  endfunction

  task automatic expect_read(client_t client, inout logic [15:0] sequence_number, input logic [15:0] address,
                             input logic [31:0] expected, input string what);
    reply_t reply;
    sequence_number++;
    transact(client, sequence_number, 8'h00, '{read_of(address)}, reply, what);
    if (reply.received) begin
      check(reply.status[0] == STATUS_DONE, $sformatf("%s: status %0d", what, reply.status[0]));
      check(reply.value[0] == expected, $sformatf("%s: read %h, expected %h", what, reply.value[0], expected));
    end
  endtask

  function automatic int link_counter(int link, int counter);
    return LINK_COUNTER_BASE + LINK_COUNTERS * link + counter;
  endfunction

  function automatic int processor_counter(int processor, int counter);
    return PROCESSOR_COUNTER_BASE + PROCESSOR_COUNTERS * processor + counter;
  endfunction

  // word of the counter memory: rows of link counters, processor counters and
  // the global counters, a column per link, processor or global counter
  function automatic int memory_word(int row, int column);
    return 32 * row + column;
  endfunction

  function automatic int pulse_line(int row, int column);
    if (row < LINK_COUNTERS) return link_counter(column, row);
    if (row < LINK_COUNTERS + PROCESSOR_COUNTERS) return processor_counter(column, row - LINK_COUNTERS);
    return column;
  endfunction

  // Pulses counted by each counter since its last clear, and their number at
  // the last snapshot edge. The snapshot and a clear take the count before
  // the pulses registered at their own edge.
  int unsigned pulse_total [COUNTERS];
  int unsigned pulse_copy [COUNTERS];

  initial foreach (pulse_total[i]) pulse_total[i] = 0;

  always @(posedge clock_core) begin
    if (dut.registers.take_snapshot) pulse_copy = pulse_total;
    if (dut.registers.visit_clear[0])
      pulse_total[pulse_line(dut.registers.visit_row[0], dut.registers.visit_column[0])] = 0;
    foreach (pulse_total[i]) if (pulse_lines[i]) pulse_total[i]++;
  end

  task automatic pulse(int index, int count, int spacing);
    repeat (count) begin
      @(posedge clock_core); #1 pulse_lines[index] = 1;
      @(posedge clock_core); #1 pulse_lines[index] = 0;
      repeat (spacing - 2) @(posedge clock_core);
    end
  endtask

  client_t alpha = '{48'h02_00_00_00_00_0A, 32'hC0_A8_0A_0A, 16'd40000};
  client_t beta  = '{48'h02_00_00_00_00_0B, 32'hC0_A8_0A_0B, 16'd40001};
  client_t gamma = '{48'h02_00_00_00_00_0C, 32'hC0_A8_0A_0C, 16'd40002};
  client_t delta = '{48'h02_00_00_00_00_0D, 32'hC0_A8_0A_0D, 16'd40003};
  client_t omega = '{48'h02_00_00_00_00_0E, 32'hC0_A8_0A_0E, 16'd40004};

  `include "control_tests.svh"
  `include "flash_tests.svh"

  initial begin
    #100;
    reset_monitor = 0;
    reset_power_core = 0;
    reset_core_in = 0;
    #200;
    reset_ethernet = 0;
    #2000;

    test_arp();
    test_echo();
    test_registers();
    test_counters();
    test_snapshot();
    test_interleaved_clients();
    test_lost_reply();
    test_delayed_duplicate();
    test_replay_cases();
    test_table_full();
    test_ethernet_reset();
    test_core_reset_access();
    test_core_reset_sweep();
    test_far_side_arming();
    test_access_after_reset();
    test_control();
    test_udp_checksum();
    test_flash();
    test_flash_reset();
    test_mdio();
    test_update();
    test_configuration();

    check(bad_replies == 0, "malformed frames from the device");
    check(flash_model.errors == 0 && phy_model.errors == 0, "flash or phy timing");
    if (errors == 0) $display("PASS tb_control");
    else $fatal(1, "tb_control: %0d errors", errors);
    $finish;
  end

  initial begin
    #80ms;
    $fatal(1, "tb_control: time limit");
  end

endmodule
