`timescale 1ps/1ps

// Stands in for the design when the testbench checks itself: it decodes the
// links at the pins, runs its own copy of the reference model without
// tolerance and sends the model's events. +plant_error corrupts one word.
module driffield_mux
  import dmx_pkg::*;
  import dmx_ref_pkg::*;
  import bench_pkg::*;
  import testbench_code_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                   crossing_clock,
  input  logic [MAX_LINKS-1:0]   link_in,
  output logic [PROCESSORS-1:0]  processor_out,
  input  logic                   osc_25mhz,
  input  logic                   accept,
  input  logic                   crossing_reset,
  input  logic                   event_reset,
  output logic                   busy,
  input  logic                   rgmii_rx_clock,
  input  logic [3:0]             rgmii_rxd,
  input  logic                   rgmii_rx_ctl,
  output logic                   rgmii_tx_clock,
  output logic [3:0]             rgmii_txd,
  output logic                   rgmii_tx_ctl,
  output logic                   mdc,
  inout  wire                    mdio,
  output logic                   phy_reset_n,
  output logic                   flash_cs_n,
  output logic                   flash_mosi,
  input  logic                   flash_miso,
  output logic                   programn_n,
  output logic [3:0]             led
);

  // verilator lint_off UNUSEDSIGNAL
  wire unused = &{osc_25mhz, rgmii_rx_clock, rgmii_rxd, rgmii_rx_ctl, flash_miso, mdio};
  // verilator lint_on UNUSEDSIGNAL

  assign {rgmii_tx_clock, rgmii_txd, rgmii_tx_ctl, mdc, phy_reset_n, flash_cs_n, flash_mosi, programn_n} = '0;
  assign led = '0;

  concentrator_model model;
  config_t           settings;

  initial begin
    settings = default_config(LINKS);
    model = new(LINKS, settings);
    model.tolerance = 0.0;
    model.lag = 0.0;
    busy = 1'b1;
    #10_000_000 busy = 1'b0;
  end

  // fragments at the pins
  for (genvar k = 0; k < LINKS; k++) begin : links
    event_decoder #(.INDEX(k), .WORDS(1 + DATA_WORDS)) decoder (.line(link_in[k]));
  end

  `define TAKE_FRAGMENTS(k) \
    while (links[k].decoder.received.size() > 0) begin \
      automatic words_t data; \
      automatic logic [31:0] header; \
      header = links[k].decoder.received[0].words[0]; \
      for (int w = 0; w < DATA_WORDS; w++) data[w] = links[k].decoder.received[0].words[1 + w]; \
      model.fragment(k, links[k].decoder.received[0].end_ps / CROSSING_PS, header[31:20], header[19:0], data, \
                     !links[k].decoder.received[0].crc_good); \
      void'(links[k].decoder.received.pop_front()); \
    end

  // trigger, counted like the timing unit
  int crossing_number = 0;
  int event_number = 0;

  // LINK_ENABLE as the testbench's host sets it, since this board has no register port
  logic [MAX_LINKS-1:0] disabled_seen = '0;

  always @(posedge crossing_clock) begin
    if (disabled_links != disabled_seen) begin
      disabled_seen = disabled_links;
      settings = default_config(LINKS);
      settings.link_enable &= ~disabled_links;
      model.configure(settings);
    end
    crossing_number = crossing_reset ? 0 : (crossing_number + 1) % ORBIT;
    if (event_reset) begin
      event_number = 0;
      model.event_counter_reset($realtime / CROSSING_PS);
    end
    if (accept) begin
      model.accept($realtime / CROSSING_PS, crossing_number, event_number);
      event_number = (event_number + 1) % (1 << EVENT_BITS);
    end
    `TAKE_FRAGMENTS(0) `TAKE_FRAGMENTS(1) `TAKE_FRAGMENTS(2) `TAKE_FRAGMENTS(3) `TAKE_FRAGMENTS(4)
    `TAKE_FRAGMENTS(5) `TAKE_FRAGMENTS(6) `TAKE_FRAGMENTS(7) `TAKE_FRAGMENTS(8) `TAKE_FRAGMENTS(9)
    `TAKE_FRAGMENTS(10) `TAKE_FRAGMENTS(11) `TAKE_FRAGMENTS(12) `TAKE_FRAGMENTS(13) `TAKE_FRAGMENTS(14)
    `TAKE_FRAGMENTS(15) `TAKE_FRAGMENTS(16) `TAKE_FRAGMENTS(17) `TAKE_FRAGMENTS(18) `TAKE_FRAGMENTS(19)
    model.advance($realtime / CROSSING_PS);
  end

  // processor links, each event sent four crossings after its issue
  int sent_count = 0;
  bit plant_error = 1'b0;

  initial plant_error = $test$plusargs("plant_error");

  for (genvar p = 0; p < PROCESSORS; p++) begin : processors
    bit positive = 1'b0;

    task automatic send(logic [7:0] value, bit control);
      logic [10:0] coded;
      coded = encode(value, control, positive);
      positive = coded[10];
      for (int b = 9; b >= 0; b--) begin
        processor_out[p] = coded[b];
        #(CROSSING_PS / 12.0);
      end
    endtask

    initial begin
      expected_event e;
      logic [7:0] bytes [$];
      logic [31:0] word;
      logic [31:0] crc;
      processor_out[p] = 1'b0;
      forever begin
        e = (model == null) ? null : model.peek_expected(p);
        if (e == null || e.issue_time * CROSSING_PS + 4.0 * CROSSING_PS > $realtime) begin
          send(K28_5, 1'b1);
          continue;
        end
        void'(model.next_expected(p));
        bytes.delete();
        for (int h = 0; h < HEADER_WORDS; h++) begin
          word = e.header_word(h);
          for (int i = 3; i >= 0; i--) bytes.push_back(8'(word >> (8 * i)));
        end
        for (int k = 0; k < LINKS; k++)
          for (int w = 0; w < DATA_WORDS; w++) begin
            word = (e.outcome[k] == LINK_EMPTY) ? 32'd0 : e.data[k][w];
            if (plant_error && sent_count == 5 && k == 5 && w == 3) word ^= 32'd1;
            for (int i = 3; i >= 0; i--) bytes.push_back(8'(word >> (8 * i)));
          end
        sent_count++;
        crc = crc32(bytes);
        send(K27_7, 1'b1);
        foreach (bytes[i]) send(bytes[i], 1'b0);
        for (int i = 0; i < 4; i++) send(8'(crc >> (8 * i)), 1'b0);
        send(K28_5, 1'b1);
        send(K28_5, 1'b1);
      end
    end
  end

endmodule

// the reference board has no domain resets and no bound assertions
module board_access;

  bit available = 1'b0;

  logic clock_core = 1'b0;
  logic core_hold = 1'b0;
  logic reset_core = 1'b0;
  logic reset_ethernet = 1'b0;
  logic reset_receive = 1'b0;
  logic reset_monitor = 1'b0;
  logic reset_word_left = 1'b0;
  logic reset_word_right = 1'b0;
  logic crossing_pll_reset = 1'b0;
  logic edge_stop = 1'b0;
  logic divider_reset = 1'b0;
  logic crossing_locked = 1'b0;
  logic clock_good = 1'b0;

  task automatic hold_word(bit right, bit on);
    $fatal(1, "the reference board has no word-domain reset to hold");
  endtask

  task automatic hold_ethernet(bit on);
    $fatal(1, "the reference board has no Ethernet reset to hold");
  endtask

  task automatic hold_receive(bit on);
    $fatal(1, "the reference board has no RGMII receive reset to hold");
  endtask

  task automatic hold_lock(bit on);
    $fatal(1, "the reference board has no PLL lock flag to hold");
  endtask

  task automatic power_up_count();
    $fatal(1, "the reference board has no power-up reset");
  endtask

  function automatic int assertion_failures();
    return 0;
  endfunction

endmodule
