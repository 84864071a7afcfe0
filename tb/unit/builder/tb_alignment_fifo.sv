`timescale 1ns/1ps

module tb_alignment_fifo;
  import dmx_pkg::*;

  logic clock_word = 0;
  logic clock_core = 0;
  always #4.158 clock_word = !clock_word;
  always #6.2375 clock_core = !clock_core;

  logic        reset_word = 1;
  logic        reset_core = 1;
  logic        word_valid = 0;
  logic [2:0]  word_index = 0;
  logic [31:0] word_data = 0;
  logic        fragment_end = 0;
  logic        fragment_good = 0;
  logic        crc_error = 0;
  logic        code_error = 0;
  logic        full, committed, dropped, dropped_seen;
  descriptor_t head;
  logic        head_valid;
  summary_t [1:0] behind;
  logic [1:0]  behind_valid;
  logic        pop = 0;
  logic        pop_read = 0;
  logic        read_enable = 0;
  logic [8:0]  read_address = 0;
  logic        read_last = 0;
  logic [71:0] read_data;
  logic [7:0]  fill;

  alignment_fifo dut (.*);

  int errors = 0;
  int dropped_count = 0;
  int committed_count = 0;

  always @(posedge clock_word) begin
    if (dropped) dropped_count++;
    if (committed) committed_count++;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  function automatic logic [31:0] data_word(int crossing, int number, int index);
    return index == 0 ? {12'(crossing), 20'(number)} : 32'(number * 8 + index) ^ 32'hA5C3_0000;
  endfunction

  // one fragment, a word every other cycle; words stops early to cut it short
  task automatic write_fragment(int crossing, int number, bit good = 1, bit crc = 0, int words = 8);
    for (int i = 0; i < words; i++) begin
      @(negedge clock_word);
      word_valid <= 1;
      word_index <= 3'(i);
      word_data  <= data_word(crossing, number, i);
      @(negedge clock_word);
      word_valid <= 0;
    end
    @(negedge clock_word);
    fragment_end  <= 1;
    fragment_good <= good;
    crc_error     <= crc;
    @(negedge clock_word);
    fragment_end  <= 0;
    fragment_good <= 0;
    crc_error     <= 0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clock_core);
  endtask

  task automatic wait_head(int limit, string what);
    for (int i = 0; i < limit && !head_valid; i++) @(negedge clock_core);
    check(head_valid, $sformatf("%s: no descriptor", what));
  endtask

  task automatic pop_head(bit for_reading);
    @(negedge clock_core);
    pop      <= 1;
    pop_read <= for_reading;
    @(negedge clock_core);
    pop      <= 0;
    pop_read <= 0;
  endtask

  // reads the four entries of a slot and checks them against the fragment
  task automatic read_slot(int slot, int crossing, int number);
    logic [71:0] entries [4];
    for (int j = 0; j < 6; j++) begin
      @(negedge clock_core);
      read_enable  <= j < 4;
      read_address <= 9'(slot * 4 + (j < 4 ? j : 0));
      read_last    <= j == 3;
      if (j >= 2) entries[j - 2] = read_data;
    end
    @(negedge clock_core);
    read_enable <= 0;
    read_last   <= 0;
    for (int j = 0; j < 4; j++) begin
      logic [71:0] expected_entry;
      secded_result_t corrected;
      expected_entry = make_entry(data_word(crossing, number, 2 * j), data_word(crossing, number, 2 * j + 1));
      corrected = secded_correct(entry_data(entries[j]), entry_check(entries[j]));
      check(entries[j] == expected_entry,
            $sformatf("slot %0d entry %0d: %h, expected %h", slot, j, entries[j], expected_entry));
      check(!corrected.corrected && !corrected.uncorrectable, $sformatf("slot %0d entry %0d: check bits", slot, j));
    end
  endtask

  task automatic expect_head(int crossing, int number, int slot, bit crc, string what);
    wait_head(40, what);
    check(head.crossing == 12'(crossing) && head.event_number == 20'(number),
          $sformatf("%s: numbers %0d/%0d", what, head.crossing, head.event_number));
    check(head.slot == 7'(slot), $sformatf("%s: slot %0d, expected %0d", what, head.slot, slot));
    check(head.crc_error == crc && !head.code_error, $sformatf("%s: flags", what));
  endtask

  initial begin
    repeat (4) @(negedge clock_core);
    reset_word <= 0;
    reset_core <= 0;
    repeat (8) @(negedge clock_core);

    // one fragment through
    write_fragment(100, 5);
    expect_head(100, 5, 0, 0, "first");
    core_cycles(2);
    check(fill == 1, $sformatf("first: fill %0d", fill));
    pop_head(1);
    core_cycles(2);
    check(!head_valid, "first: head after pop");
    check(fill == 1, "first: slot freed before it was read");
    read_slot(0, 100, 5);
    core_cycles(3);
    check(fill == 0, $sformatf("first: fill %0d after read", fill));

    // a cut fragment is dropped and its slot written again
    write_fragment(101, 6, 0, 0, 3);
    core_cycles(10);
    check(!head_valid, "cut: descriptor pushed");
    check(dropped_count == 1, "cut: not counted as dropped");
    write_fragment(102, 7);
    expect_head(102, 7, 1, 0, "after cut");
    pop_head(1);
    read_slot(1, 102, 7);

    // a CRC error is committed with its flag
    write_fragment(103, 8, 1, 1);
    expect_head(103, 8, 2, 1, "crc");
    pop_head(0);
    core_cycles(4);
    check(fill == 0, "crc: discarded slot not freed");

    // a discarded slot behind an unread issued slot stays held
    write_fragment(104, 9);
    write_fragment(105, 10);
    expect_head(104, 9, 3, 0, "issued");
    pop_head(1);
    expect_head(105, 10, 4, 0, "discarded");
    pop_head(0);
    core_cycles(6);
    check(fill == 2, $sformatf("order: fill %0d with slot 3 unread", fill));

    // fill every other slot, then one more is dropped
    for (int i = 0; i < FIFO_SLOTS - 2; i++) write_fragment(200 + i, 100 + i);
    repeat (8) @(negedge clock_word);
    check(full, "full: not full with 128 fragments held");
    check(fill == 8'(FIFO_SLOTS), $sformatf("full: fill %0d", fill));
    write_fragment(400, 400);
    repeat (2) @(negedge clock_word);
    check(dropped_count == 2, "full: fragment not dropped");

    // reading the issued slot frees it and the discarded one behind it
    read_slot(3, 104, 9);
    repeat (10) @(negedge clock_word);
    check(!full, "order: still full after the read");
    core_cycles(2);
    check(fill == 8'(FIFO_SLOTS - 2), $sformatf("order: fill %0d after the read", fill));
    for (int i = 0; i < 3; i++) begin
      expect_head(200 + i, 100 + i, 5 + i, 0, "backlog");
      pop_head(1);
      read_slot(5 + i, 200 + i, 100 + i);
    end

    // word reset alone empties the FIFO on both sides
    @(negedge clock_word);
    reset_word <= 1;
    repeat (4) @(negedge clock_word);
    core_cycles(4);
    check(!head_valid && fill == 0, "word reset: core side not emptied");
    reset_word <= 0;
    repeat (4) @(negedge clock_word);
    core_cycles(4);
    write_fragment(500, 50);
    expect_head(500, 50, 0, 0, "after word reset");
    pop_head(1);
    read_slot(0, 500, 50);

    // core reset alone, then a fragment in the first word cycle after it
    @(negedge clock_core);
    reset_core <= 1;
    core_cycles(2);
    check(full, "core reset: word side accepts fragments");
    reset_core <= 0;
    while (full) @(posedge clock_word);
    write_fragment(501, 51);
    expect_head(501, 51, 0, 0, "after core reset");

    if (errors == 0) $display("PASS tb_alignment_fifo, %0d fragments committed", committed_count);
    else $fatal(1, "tb_alignment_fifo: %0d failures", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_alignment_fifo: time-out");
  end

endmodule
