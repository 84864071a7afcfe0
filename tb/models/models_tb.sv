`timescale 1ps/1ps

module models_tb;

  int failures = 0;
  int checks = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // reference clocks
  real  crossing_half = 24950.1 / 2.0;
  bit   crossing_running = 1;
  logic crossing_clock = 1'b0;
  logic osc = 1'b0;

  // edge times are accumulated in real time, so drift below 1 ps per period is kept
  realtime crossing_next = 0.0;

  always begin
    crossing_next += crossing_half;
    #(crossing_next - $realtime);
    if (crossing_running) crossing_clock = !crossing_clock;
  end

  always #20000 osc = !osc;

  // crossing pll as set in the clocking unit
  wire pll_edge;
  wire clock_core;
  wire crossing_locked;

  EHXPLLL #(
    .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(6),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
  ) crossing_pll (
    .CLKI(crossing_clock), .CLKFB(pll_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_edge), .CLKOS(clock_core), .CLKOS2(), .CLKOS3(),
    .LOCK(crossing_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // ethernet pll, CLKOS 1.25 vco cycles after CLKOP
  wire clock_ethernet;
  wire clock_ethernet_90;
  wire ethernet_locked;

  EHXPLLL #(
    .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(5),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2)
  ) ethernet_pll (
    .CLKI(osc), .CLKFB(clock_ethernet), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clock_ethernet), .CLKOS(clock_ethernet_90), .CLKOS2(), .CLKOS3(),
    .LOCK(ethernet_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge and word clocks
  logic edge_stop = 1'b0;
  logic divider_reset = 1'b1;
  logic divider_align = 1'b0;
  wire  bridge_edge;
  wire  clock_edge;
  wire  clock_word;

  ECLKBRIDGECS bridge (.CLK0(pll_edge), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(bridge_edge));
  ECLKSYNCB edge_sync (.ECLKI(bridge_edge), .STOP(edge_stop), .ECLKO(clock_edge));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(clock_edge), .RST(divider_reset), .ALIGNWD(divider_align), .CDIVX(clock_word));

  // loopback: ODDRX2F, DELAYF, IDDRX2F
  logic [3:0] send_word = '0;
  logic       serial;
  logic       delayed;
  logic       loadn = 1'b0;
  logic       move = 1'b0;
  logic       direction = 1'b0;
  wire        cflag;
  logic       align = 1'b0;
  logic [3:0] received;

  ODDRX2F transmitter (.SCLK(clock_word), .ECLK(clock_edge), .RST(divider_reset),
                       .D3(send_word[3]), .D2(send_word[2]), .D1(send_word[1]), .D0(send_word[0]), .Q(serial));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (.A(serial), .LOADN(loadn), .MOVE(move),
                       .DIRECTION(direction), .Z(delayed), .CFLAG(cflag));
  IDDRX2F receiver (.D(delayed), .SCLK(clock_word), .ECLK(clock_edge), .RST(divider_reset), .ALIGNWD(align),
                    .Q3(received[3]), .Q2(received[2]), .Q1(received[1]), .Q0(received[0]));

  // probe delay starting at tap 100
  logic probe = 1'b0;
  logic loadn_probe = 1'b1;
  logic move_probe = 1'b0;
  wire  probe_delayed;
  wire  probe_cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(100)) probe_delay (.A(probe), .LOADN(loadn_probe), .MOVE(move_probe),
                       .DIRECTION(1'b0), .Z(probe_delayed), .CFLAG(probe_cflag));

  // pseudo-random words in time order, kept for comparison
  logic [30:0] prbs = 31'h1234_5678;
  logic [127:0] sent_bits = '0;
  logic [127:0] received_bits = '0;

  always @(posedge clock_word) begin
    logic [3:0] word;
    for (int i = 0; i < 4; i++) begin
      word[i] = prbs[30] ^ prbs[27];
      prbs = {prbs[29:0], word[i]};
    end
    send_word <= word;
    sent_bits <= {sent_bits[123:0], word[0], word[1], word[2], word[3]};
    received_bits <= {received_bits[123:0], received[0], received[1], received[2], received[3]};
  end

  // offset of the received stream against the sent one, -1 when none fits
  function automatic int stream_offset();
    for (int shift = 0; shift < 64; shift++)
      if (received_bits[63:0] == sent_bits[63 + shift -: 64]) return shift;
    return -1;
  endfunction

  task automatic word_cycles(int count);
    repeat (count) @(posedge clock_word);
  endtask

  task automatic pulse_move(bit down);
    direction = down;
    #2000 move = 1'b1;
    #4000 move = 1'b0;
    #2000;
  endtask

  int errors_at [128];

  task automatic set_tap(int tap);
    loadn = 1'b0;
    #2000 loadn = 1'b1;
    for (int i = 0; i < tap; i++) pulse_move(1'b0);
  endtask

  // count windows that fail to match at the expected offset
  task automatic count_errors(int tap, int expected, output int errors);
    int late;
    int early;
    errors = 0;
    late = 0;
    early = 0;
    word_cycles(40);
    for (int i = 0; i < 200; i++) begin
      word_cycles(1);
      if (received_bits[63:0] != sent_bits[63 + expected -: 64]) errors++;
      if (received_bits[63:0] != sent_bits[64 + expected -: 64]) late++;
      if (received_bits[63:0] != sent_bits[62 + expected -: 64]) early++;
    end
    // a tap beyond one unit interval delivers the stream one bit later
    if (late < errors) errors = late;
    if (early < errors) errors = early;
  endtask

  wire [3:0] clocks = {clock_word, clock_ethernet, clock_core, pll_edge};

  task automatic clock_rise(int which);
    case (which)
      0: @(posedge clocks[0]);
      1: @(posedge clocks[1]);
      2: @(posedge clocks[2]);
      default: @(posedge clocks[3]);
    endcase
  endtask

  task automatic measure_period(int which, int count, output real period);
    realtime first;
    clock_rise(which);
    first = $realtime;
    repeat (count) clock_rise(which);
    period = ($realtime - first) / count;
  endtask

  initial begin
    real period;
    realtime t0;
    realtime t1;
    int offset;
    int offset_after;
    int errors;
    int clean_taps;
    int dirty_taps;

    // lock and frequencies
    wait (crossing_locked);
    check($realtime < 200 * 24950.1, "crossing pll locks within 200 reference cycles");
    measure_period(0, 1000, period);
    check(period > 4158.0 && period < 4159.0, $sformatf("edge clock period %.2f ps, expected 4158.35", period));
    measure_period(1, 1000, period);
    check(period > 12474.5 && period < 12475.6, $sformatf("core clock period %.2f ps, expected 12475.05", period));
    @(posedge crossing_clock);
    t0 = $realtime;
    @(posedge clock_core);
    t1 = $realtime;
    check(t1 - t0 < 2.0 || t1 - t0 > 12473.0, $sformatf("core clock rises with the crossing clock (%.1f ps)", t1 - t0));

    wait (ethernet_locked);
    measure_period(2, 500, period);
    check(period > 7999.0 && period < 8001.0, $sformatf("ethernet clock period %.2f ps", period));
    @(posedge clock_ethernet);
    t0 = $realtime;
    @(posedge clock_ethernet_90);
    t1 = $realtime;
    check(t1 - t0 > 1998.0 && t1 - t0 < 2002.0, $sformatf("ethernet clock at 90 degrees is %.1f ps late", t1 - t0));

    // slow drift of +200 ppm is followed
    for (int step = 0; step < 100; step++) begin
      crossing_half = crossing_half * (1.0 + 2.0e-6);
      #50000;
    end
    measure_period(0, 1000, period);
    check(crossing_locked, "lock held through slow drift");
    check(period > 4158.35 * 1.0002 - 1.0 && period < 4158.35 * 1.0002 + 1.0,
          $sformatf("edge clock follows drift, %.2f ps", period));
    crossing_half = 24950.1 / 2.0;
    #2000000;

    // clock divider and word loopback at the centre of the eye
    divider_reset = 1'b0;
    loadn = 1'b1;
    set_tap(40);
    word_cycles(50);
    offset = stream_offset();
    check(offset >= 0, "loopback stream found, Q0 earliest and D0 first");
    measure_period(3, 100, period);
    check(period > 8316.0 && period < 8318.0, $sformatf("word clock period %.2f ps", period));
    count_errors(40, offset, errors);
    check(errors == 0, $sformatf("no errors at tap 40 (%0d)", errors));

    // bit slip
    @(posedge clock_word) align = 1'b1;
    @(posedge clock_word) align = 1'b0;
    word_cycles(20);
    offset_after = stream_offset();
    check(offset_after >= 0 && (offset_after - offset == 1 || offset_after - offset == -1 || offset_after - offset == 3 || offset_after - offset == -3),
          $sformatf("ALIGNWD moves the word boundary by one bit (%0d to %0d)", offset, offset_after));
    offset = offset_after;

    // tap sweep: the eye edge at 0 and one unit interval must corrupt data
    clean_taps = 0;
    dirty_taps = 0;
    for (int tap = 0; tap < 128; tap += 4) begin
      set_tap(tap);
      count_errors(tap, offset, errors);
      errors_at[tap] = errors;
    end
    for (int tap = 0; tap < 128; tap += 4) begin
      if (errors_at[tap] == 0) clean_taps++;
      else dirty_taps++;
    end
    for (int tap = 0; tap < 128; tap += 4) $write("%0d:%0d ", tap, errors_at[tap]);
    $display("");
    $display("tap sweep: %0d clean, %0d with errors (taps 0-124 in steps of 4)", clean_taps, dirty_taps);
    check(errors_at[0] > 0, "tap 0 lies on the eye edge and shows errors");
    check(errors_at[84] > 0, "tap 84 lies on the next eye edge and shows errors");
    check(errors_at[40] == 0 && errors_at[20] == 0 && errors_at[60] == 0, "eye centre taps are clean");
    check(dirty_taps >= 2 && dirty_taps <= 6, "eye edges are narrow");

    // DELAYF range, CFLAG and transport delay
    set_tap(125);
    check(!cflag, "no CFLAG below the top tap");
    pulse_move(1'b0);
    pulse_move(1'b0);
    check(delay.tap == 127 && cflag, "CFLAG at tap 127 moving up");
    pulse_move(1'b0);
    check(delay.tap == 127, "tap stays at 127");
    direction = 1'b1;
    #1000 check(!cflag, "CFLAG clear when turning down at tap 127");
    loadn = 1'b0;
    #1000 check(delay.tap == 0 && cflag, "LOADN returns to tap 0, CFLAG moving down");
    loadn = 1'b1;
    #1000 probe = 1'b1;
    t0 = $realtime;
    @(posedge probe_delayed);
    check($realtime - t0 > 2499.0 && $realtime - t0 < 2501.0, $sformatf("tap 100 delays by %.1f ps", $realtime - t0));

    // edge clock stop
    edge_stop = 1'b1;
    #40000;
    t0 = $realtime;
    fork
      begin @(posedge clock_edge); t1 = $realtime; end
      #50000 t1 = -1.0;
    join_any
    check(t1 < 0.0, "ECLKSYNCB STOP holds the edge clock");
    edge_stop = 1'b0;
    #20000;

    // loss of the reference
    crossing_running = 0;
    #200000;
    check(!crossing_locked, "lock lost when the crossing clock stops");
    crossing_running = 1;
    #(300 * 24950.1);
    check(crossing_locked, "lock regained when the crossing clock returns");

    $display("models: %0d checks, %0d failed", checks, failures);
    if (failures != 0) $fatal(1, "model self-check failed");
    $finish;
  end

  // pin cells: IDDRX1F falling-edge sample, DELAYG fixed delay, BB enable
  logic pin_clock = 1'b0, pin_reset = 1'b0, pin_data = 1'b0;
  logic pin_q0, pin_q1, delayed_72, delayed_0;
  logic pad_drive = 1'b0, pad_release = 1'b1, pad_in;
  wire  pad;

  always #5000 pin_clock = !pin_clock;

  IDDRX1F pin_sample (.D(pin_data), .SCLK(pin_clock), .RST(pin_reset), .Q0(pin_q0), .Q1(pin_q1));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(72)) clock_delay (.A(pin_data), .Z(delayed_72));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) data_delay (.A(pin_data), .Z(delayed_0));
  BB pad_buffer (.I(pad_drive), .T(pad_release), .O(pad_in), .B(pad));

  assign (weak0, weak1) pad = 1'b1;

  initial begin
    realtime start;

    // high only across one falling edge: Q1 shows it for the next rising edge, Q0 never
    @(posedge pin_clock);
    #2000 pin_data = 1'b1;
    start = $realtime;
    @(negedge pin_clock);
    #2000 pin_data = 1'b0;
    @(posedge pin_clock);
    #1;
    check(pin_q1 && !pin_q0, "IDDRX1F Q1 holds the falling-edge sample from the next rising edge");
    @(posedge pin_clock);
    #1;
    check(!pin_q1 && !pin_q0, "IDDRX1F Q1 follows the next falling edge");

    // high across one rising edge only: Q0 one rising edge later
    @(negedge pin_clock);
    #2000 pin_data = 1'b1;
    @(posedge pin_clock);
    #2000 pin_data = 1'b0;
    @(posedge pin_clock);
    #1;
    check(pin_q0 && !pin_q1, "IDDRX1F Q0 holds the rising-edge sample one edge later");

    // reset clears both samples at once
    pin_data = 1'b1;
    @(negedge pin_clock);
    @(posedge pin_clock);
    #1 pin_reset = 1'b1;
    #1 check(!pin_q0 && !pin_q1, "IDDRX1F RST clears Q0 and Q1");
    @(posedge pin_clock);
    #1 check(!pin_q1, "IDDRX1F Q1 held low in reset");
    pin_reset = 1'b0;
    pin_data = 1'b0;

    // fixed delays of 72 and 0 taps
    #3000 pin_data = 1'b1;
    start = $realtime;
    #1 check(delayed_0, "DELAYG at tap 0 adds no delay");
    @(posedge delayed_72);
    check($realtime - start > 1799.0 && $realtime - start < 1801.0,
          $sformatf("DELAYG at tap 72 delays by %.1f ps", $realtime - start));
    pin_data = 1'b0;

    // T high releases the pad, T low drives I
    #1000 check(pad === 1'b1 && pad_in, "BB with T high leaves the pad to its pull-up");
    pad_release = 1'b0;
    #1000 check(pad === 1'b0 && !pad_in, "BB with T low drives I onto the pad");
    pad_release = 1'b1;
  end

  // block RAMs in the forms of synth_ecp5 (9 and 36 bits) and buffer_memory (18 bits, OUTREG)
  logic [13:0] byte_write_address = '0, byte_read_address = '0;
  logic [13:0] word_write_address = '0, word_read_address = '0;
  logic [13:0] wide_write_address = '0, wide_read_address = '0;
  logic [35:0] ram_data = '0;
  logic        byte_write = 1'b0, word_write = 1'b0, wide_write = 1'b0, word_read = 1'b1;
  wire  [17:0] byte_a, byte_b, word_a, word_b, wide_a, wide_b;

  block_ram_probe #(.WIDTH(9), .WRITEMODE_A("READBEFOREWRITE")) byte_ram (
    .clock(osc), .address_a(byte_write_address), .address_b(byte_read_address), .data(ram_data),
    .write(byte_write), .read_enable(1'b1), .out_a(byte_a), .out_b(byte_b)
  );
  block_ram_probe #(.WIDTH(18), .REGMODE_B("OUTREG")) word_ram (
    .clock(osc), .address_a(word_write_address), .address_b(word_read_address), .data(ram_data),
    .write(word_write), .read_enable(word_read), .out_a(word_a), .out_b(word_b)
  );
  block_ram_probe #(.WIDTH(36)) wide_ram (
    .clock(osc), .address_a(wide_write_address), .address_b(wide_read_address), .data(ram_data),
    .write(wide_write), .read_enable(1'b1), .out_a(wide_a), .out_b(wide_b)
  );

  task automatic ram_edge();
    @(posedge osc);
    #1;
  endtask

  initial begin
    ram_edge();

    // 9 bits: both lanes of a word, and the old byte on port A during a write
    for (int i = 0; i < 16; i++) begin
      byte_write_address = {11'(i), 3'b000};
      ram_data = 36'(i * 37 + 5);
      byte_write = 1'b1;
      ram_edge();
    end
    byte_write_address = {11'd3, 3'b000};
    ram_data = 36'h1AA;
    ram_edge();
    check(byte_a[8:0] == 9'(3 * 37 + 5), $sformatf("DP16KD 9 bits: read before write gives %h", byte_a[8:0]));
    byte_write = 1'b0;
    for (int i = 0; i < 16; i++) begin
      byte_read_address = {11'(i), 3'b000};
      ram_edge();
      check(byte_b[8:0] == (i == 3 ? 9'h1AA : 9'(i * 37 + 5)),
            $sformatf("DP16KD 9 bits: byte %0d reads %h", i, byte_b[8:0]));
    end

    // 18 bits with OUTREG: two edges from address to data, held while CEB is low
    for (int i = 0; i < 8; i++) begin
      word_write_address = {10'(i), 4'b0011};
      ram_data = 36'(18'h2B000 + i);
      word_write = 1'b1;
      ram_edge();
    end
    word_write_address = {10'd5, 4'b0010};
    ram_data = 36'h3FFFF;
    ram_edge();
    word_write = 1'b0;
    word_read_address = {10'd2, 4'b0000};
    ram_edge();
    check(word_b != 18'h2B002, "DP16KD 18 bits OUTREG: data after one edge");
    ram_edge();
    check(word_b == 18'h2B002, $sformatf("DP16KD 18 bits OUTREG: word 2 reads %h", word_b));
    word_read = 1'b0;
    word_read_address = {10'd5, 4'b0000};
    ram_edge();
    ram_edge();
    check(word_b == 18'h2B002, "DP16KD 18 bits: CEB low holds the word");
    word_read = 1'b1;
    ram_edge();
    ram_edge();
    check(word_b == {9'h1FF, 9'(18'h2B005)}, $sformatf("DP16KD 18 bits: byte enable, word 5 reads %h", word_b));

    // 36 bits: port A writes with four byte enables, port B reads both halves
    wide_write = 1'b1;
    wide_write_address = {9'd7, 1'b0, 4'b1111};
    ram_data = 36'h1_2345_6789;
    ram_edge();
    wide_write_address = {9'd7, 1'b0, 4'b0101};
    ram_data = 36'hF_FFFF_FFFF;
    ram_edge();
    wide_write_address = {9'd7, 1'b0, 4'b0000};
    ram_data = 36'h0;
    ram_edge();
    wide_write = 1'b0;
    wide_read_address = {9'd7, 5'b00000};
    ram_edge();
    check({wide_b, wide_a} == 36'h1_27FD_67FF,
          $sformatf("DP16KD 36 bits: byte enables, word 7 reads %h", {wide_b, wide_a}));
  end

  initial begin
    #5_000_000_000;
    $fatal(1, "model self-check timed out");
  end

endmodule

// one block RAM with its pins gathered into vectors, port A writing and port B reading
module block_ram_probe #(
  parameter integer WIDTH = 18,
  parameter REGMODE_B = "NOREG",
  parameter WRITEMODE_A = "NORMAL"
) (
  input  logic        clock,
  input  logic [13:0] address_a,
  input  logic [13:0] address_b,
  input  logic [35:0] data,
  input  logic        write,
  input  logic        read_enable,
  output logic [17:0] out_a,
  output logic [17:0] out_b
);

  DP16KD #(.DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .REGMODE_B(REGMODE_B), .WRITEMODE_A(WRITEMODE_A)) ram (
    .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]), .ADA9(address_a[9]), .ADA8(address_a[8]),
    .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .DIA17(data[17]), .DIA16(data[16]), .DIA15(data[15]), .DIA14(data[14]), .DIA13(data[13]), .DIA12(data[12]),
    .DIA11(data[11]), .DIA10(data[10]), .DIA9(data[9]), .DIA8(data[8]), .DIA7(data[7]), .DIA6(data[6]),
    .DIA5(data[5]), .DIA4(data[4]), .DIA3(data[3]), .DIA2(data[2]), .DIA1(data[1]), .DIA0(data[0]),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]), .DOA12(out_a[12]),
    .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]),
    .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
    .CLKB(clock), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]), .ADB9(address_b[9]), .ADB8(address_b[8]),
    .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .DIB17(data[35]), .DIB16(data[34]), .DIB15(data[33]), .DIB14(data[32]), .DIB13(data[31]), .DIB12(data[30]),
    .DIB11(data[29]), .DIB10(data[28]), .DIB9(data[27]), .DIB8(data[26]), .DIB7(data[25]), .DIB6(data[24]),
    .DIB5(data[23]), .DIB4(data[22]), .DIB3(data[21]), .DIB2(data[20]), .DIB1(data[19]), .DIB0(data[18]),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]), .DOB12(out_b[12]),
    .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]),
    .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
  );

endmodule
