  // flash window, configuration sector and phy management

  localparam logic [23:0] FLASH_IDENTIFICATION = 24'hEF_4018;
  localparam logic [31:0] LINK_STATUS_VALUE    = 32'h796D;

  function automatic logic [7:0] pattern_byte(int seed, int index);
    return 8'(seed * 37 + index * 11 + (index >> 3));
  endfunction

  // Requests and flash commands are carried out by one process, because a
  // task with delays is copied into each place that calls it, and the copies
  // of transact made the Verilator compile ten times slower.
  typedef struct {
    bit            command;
    operation_t    operations [$];
    string         what;
    logic [2:0]    operation;
    logic [23:0]   address;
    logic [8:0]    length;
    flash_result_t expected;
    bit            unlock;
  } job_t;

  mailbox #(job_t)   jobs    = new();
  mailbox #(reply_t) results = new();

  initial forever begin
    job_t   job;
    reply_t reply;
    jobs.get(job);
    if (job.command) run_command(job);
    else begin
      alpha_sequence++;
      transact(alpha, alpha_sequence, 8'h00, job.operations, reply, job.what);
    end
    results.put(reply);
  end

  task automatic request(operation_t operations [$], output reply_t reply, input string what);
    job_t job;
    job.command    = 0;
    job.operations = operations;
    job.what       = what;
    jobs.put(job);
    results.get(reply);
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    reply_t reply;
    request('{read_of(address)}, reply, what);
    if (reply.received) begin
      check(reply.status[0] == STATUS_DONE, $sformatf("%s: status %0d", what, reply.status[0]));
      check(reply.value[0] == expected, $sformatf("%s: read %h, expected %h", what, reply.value[0], expected));
    end
  endtask

  function automatic void expect_status(reply_t reply, int index, logic [1:0] expected, string what);
    if (reply.received && reply.status.size() > index)
      check(reply.status[index] == expected, $sformatf("%s: status %0d, expected %0d", what,
                                                       reply.status[index], expected));
  endfunction

  // polls FLASH_STATUS until busy is clear
  task automatic flash_wait(output logic [31:0] value, input string what, input int limit_us = 10000);
    reply_t reply;
    realtime start = $realtime;
    value = '1;
    while (value[0] && $realtime - start < limit_us * 1000.0) begin
      request('{read_of(ADDRESS_FLASH_STATUS)}, reply, what);
      if (reply.received && reply.status[0] == STATUS_DONE) value = reply.value[0];
      if (value[0]) #2us;
    end
    check(!value[0], $sformatf("%s: still busy after %0d us", what, limit_us));
  endtask

  // address, length, an optional unlock and the command in one request, then the result
  task automatic flash_run(logic [2:0] operation, logic [23:0] address, logic [8:0] length,
                           flash_result_t expected, string what, bit unlock = 0);
    job_t   job;
    reply_t reply;
    job.command   = 1;
    job.operation = operation;
    job.address   = address;
    job.length    = length;
    job.expected  = expected;
    job.what      = what;
    job.unlock    = unlock;
    jobs.put(job);
    results.get(reply);
  endtask

  task automatic run_command(job_t job);
    reply_t      reply;
    operation_t  operations [$];
    logic [31:0] value = '1;
    bit          refused;
    int          transactions = flash_model.transactions;
    realtime     start;

    operations = '{write_of(ADDRESS_FLASH_ADDRESS, 32'(job.address)), write_of(ADDRESS_FLASH_LENGTH, 32'(job.length))};
    if (job.unlock) operations.push_back(write_of(ADDRESS_FLASH_UNLOCK, FLASH_UNLOCK_KEY));
    operations.push_back(write_of(ADDRESS_FLASH_COMMAND, 32'(job.operation)));
    refused = job.expected == RESULT_PROTECTED || job.expected == RESULT_INVALID;
    alpha_sequence++;
    transact(alpha, alpha_sequence, 8'h00, operations, reply, job.what);
    expect_status(reply, operations.size() - 1, refused ? STATUS_NO_REGISTER : STATUS_DONE, job.what);

    start = $realtime;
    while (value[0] && $realtime - start < 10_000_000.0) begin
      alpha_sequence++;
      transact(alpha, alpha_sequence, 8'h00, '{read_of(ADDRESS_FLASH_STATUS)}, reply, job.what);
      if (reply.received && reply.status[0] == STATUS_DONE) value = reply.value[0];
      if (value[0]) #2us;
    end
    check(!value[0], $sformatf("%s: still busy after 10 ms", job.what));
    check(value[7:4] == 4'(job.expected), $sformatf("%s: result %0d, expected %0d", job.what, value[7:4],
                                                    job.expected));
    if (refused) check(flash_model.transactions == transactions, $sformatf("%s: refused but sent", job.what));
  endtask

  // a variable, so that the loops over the buffer are not unrolled
  int page_words = 64;

  task automatic buffer_fill(int seed);
    reply_t     reply;
    operation_t operations [$];
    for (int word = 0; word < page_words; word++)
      operations.push_back(write_of(ADDRESS_FLASH_BUFFER + 16'(word),
                                    {pattern_byte(seed, 4 * word), pattern_byte(seed, 4 * word + 1),
                                     pattern_byte(seed, 4 * word + 2), pattern_byte(seed, 4 * word + 3)}));
    request(operations, reply, "buffer fill");
    if (reply.received) check(reply.status.sum() with (int'(item)) == 0, "buffer fill: status");
  endtask

  // the flash holds bytes first to first + count - 1 of the pattern from address on
  function automatic void check_flash(int address, int seed, int first, int count, string what);
    int wrong = 0;
    for (int i = 0; i < count; i++)
      if (flash_model.peek(address + i) != pattern_byte(seed, first + i)) wrong++;
    check(wrong == 0, $sformatf("%s: %0d of %0d bytes differ in the flash", what, wrong, count));
  endfunction

  function automatic void check_erased(int address, int count, string what);
    int wrong = 0;
    for (int i = 0; i < count; i++)
      if (flash_model.peek(address + i) != 8'hFF) wrong++;
    check(wrong == 0, $sformatf("%s: %0d of %0d bytes not erased", what, wrong, count));
  endfunction

  // buffer bytes 0 to count - 1 against the flash from address on
  task automatic check_buffer(int address, int count, string what);
    reply_t     reply;
    operation_t operations [$];
    int         wrong = 0;
    for (int word = 0; word < (count + 3) / 4; word++)
      operations.push_back(read_of(ADDRESS_FLASH_BUFFER + 16'(word)));
    request(operations, reply, what);
    if (!reply.received) return;
    for (int i = 0; i < count; i++)
      if (reply.value[i / 4][8 * (3 - i % 4) +: 8] != flash_model.peek(address + i)) wrong++;
    check(wrong == 0, $sformatf("%s: %0d of %0d buffer bytes differ", what, wrong, count));
  endtask

  task automatic test_flash();
    reply_t      reply;
    logic [31:0] value;
    realtime     start;
    logic [15:0] busy_targets [4] = '{ADDRESS_FLASH_ADDRESS, ADDRESS_FLASH_LENGTH, ADDRESS_FLASH_UNLOCK,
                                      ADDRESS_FLASH_BUFFER};

    // blank sector at power-up
    request('{read_of(ADDRESS_CONFIG_STATUS), read_of(ADDRESS_MAC_HIGH), read_of(ADDRESS_MAC_LOW),
              read_of(ADDRESS_IP_ADDRESS), read_of(ADDRESS_FLASH_STATUS), read_of(ADDRESS_FLASH_LENGTH)},
            reply, "blank configuration sector");
    if (reply.received) begin
      check(reply.value[0] == CONFIG_NO_RECORD, $sformatf("blank sector: state %0d", reply.value[0]));
      check({reply.value[1][15:0], reply.value[2]} == BOARD_MAC && reply.value[3] == BOARD_IP,
            "blank sector: addresses not the defaults");
      check(reply.value[4] == 32'h0, $sformatf("flash status %h after power-up", reply.value[4]));
      check(reply.value[5] == 32'd256, "flash length default");
    end
    check(flash_model.sector_reads == 1, $sformatf("%0d reads of the sector at power-up", flash_model.sector_reads));

    // identification and status
    flash_run(FLASH_IDENTIFY, 24'h0, 9'd256, RESULT_DONE, "identification");
    read_expect(ADDRESS_FLASH_ID, 32'(FLASH_IDENTIFICATION), "identification");
    flash_run(FLASH_READ_STATUS, 24'h0, 9'd256, RESULT_DONE, "status");
    read_expect(ADDRESS_FLASH_COMMAND, 32'(FLASH_READ_STATUS), "command read back");

    // read
    for (int i = 0; i < 16; i++) flash_model.poke(32'h12_3456 + i, pattern_byte(9, i));
    flash_run(FLASH_READ, 24'h12_3456, 9'd16, RESULT_DONE, "read");
    check_buffer(32'h12_3456, 16, "read");

    // whole and partial page programs above the base
    buffer_fill(1);
    start = $realtime;
    flash_run(FLASH_PROGRAM, 24'h00_0100, 9'd256, RESULT_DONE, "page program");
    check($realtime - start > 700_000.0, $sformatf("page program done after %.0f ns", $realtime - start));
    $display("page program of 256 bytes: done seen after %.1f us", ($realtime - start) / 1000.0);
    check_flash(32'h00_0100, 1, 0, 256, "page program");
    flash_run(FLASH_READ, 24'h00_0100, 9'd256, RESULT_DONE, "read back");
    check_buffer(32'h00_0100, 256, "read back");
    buffer_fill(2);
    flash_run(FLASH_PROGRAM, 24'h00_1210, 9'd8, RESULT_DONE, "partial page");
    check_flash(32'h00_1210, 2, 0, 8, "partial page");
    check_erased(32'h00_1218, 8, "partial page");

    // refusals
    flash_run(FLASH_PROGRAM, 24'h00_02F8, 9'd16, RESULT_INVALID, "program past the page end");
    flash_run(FLASH_READ, 24'h00_0000, 9'd0, RESULT_INVALID, "read of length 0");
    flash_run(FLASH_PROGRAM, 24'h00_0000, 9'd257, RESULT_INVALID, "program of length 257");
    flash_run(3'd0, 24'h00_0000, 9'd4, RESULT_INVALID, "operation 0");
    flash_run(3'd7, 24'h00_0000, 9'd4, RESULT_INVALID, "operation 7");
    flash_run(FLASH_PROGRAM, 24'h40_0100, 9'd4, RESULT_PROTECTED, "program in the golden image");
    flash_run(FLASH_ERASE_SUBSECTOR, 24'h3F_0000, 9'd4, RESULT_PROTECTED, "erase of the configuration sector");
    flash_run(FLASH_ERASE_SECTOR, 24'h3F_FFFF, 9'd4, RESULT_PROTECTED, "erase at the top of the configuration sector");
    read_expect(ADDRESS_FLASH_COMMAND, 32'(FLASH_PROGRAM), "command after refusals");

    // unlock: disarmed by a read, used up by another command, then used
    request('{write_of(ADDRESS_FLASH_ADDRESS, 32'h40_0020), write_of(ADDRESS_FLASH_LENGTH, 32'd4),
              write_of(ADDRESS_FLASH_UNLOCK, FLASH_UNLOCK_KEY), read_of(ADDRESS_FLASH_STATUS),
              write_of(ADDRESS_FLASH_COMMAND, FLASH_PROGRAM)}, reply, "unlock, read, program");
    expect_status(reply, 4, STATUS_NO_REGISTER, "unlock disarmed by a read");
    flash_wait(value, "unlock disarmed by a read");
    check(value[7:4] == RESULT_PROTECTED, "unlock disarmed by a read: result");
    request('{write_of(ADDRESS_FLASH_UNLOCK, FLASH_UNLOCK_KEY), write_of(ADDRESS_FLASH_COMMAND, FLASH_IDENTIFY)},
            reply, "unlock used by an identification");
    flash_wait(value, "unlock used by an identification");
    request('{write_of(ADDRESS_FLASH_COMMAND, FLASH_PROGRAM)}, reply, "program after the identification");
    expect_status(reply, 0, STATUS_NO_REGISTER, "program after the identification");
    request('{write_of(ADDRESS_FLASH_UNLOCK, 32'h1234), write_of(ADDRESS_FLASH_COMMAND, FLASH_PROGRAM)},
            reply, "wrong key");
    expect_status(reply, 1, STATUS_NO_REGISTER, "wrong key");
    buffer_fill(3);
    flash_run(FLASH_PROGRAM, 24'h40_0020, 9'd4, RESULT_DONE, "program in the golden image, unlocked", 1);
    check_flash(32'h40_0020, 3, 0, 4, "program in the golden image, unlocked");
    read_expect(ADDRESS_FLASH_UNLOCK, 32'h0, "unlock reads 0");

    // a subsector erase, and the window while it runs
    request('{write_of(ADDRESS_FLASH_ADDRESS, 32'h00_1000), write_of(ADDRESS_FLASH_COMMAND, FLASH_ERASE_SUBSECTOR)},
            reply, "subsector erase");
    start = $realtime;
    wait (flash_model.write_in_progress);
    request('{read_of(ADDRESS_FLASH_STATUS), read_of(ADDRESS_FLASH_ADDRESS), read_of(ADDRESS_FLASH_ID)},
            reply, "status during an erase");
    if (reply.received) begin
      check(reply.value[0][0] && reply.value[0][7:4] == RESULT_NONE,
            $sformatf("status during an erase %h", reply.value[0]));
      check(reply.value[1] == 32'h00_1000 && reply.value[2] == 32'(FLASH_IDENTIFICATION), "reads during an erase");
    end
    request('{write_of(ADDRESS_FLASH_COMMAND, FLASH_IDENTIFY)}, reply, "command during an erase");
    expect_status(reply, 0, STATUS_NO_REGISTER, "command during an erase");
    request('{read_of(ADDRESS_FLASH_BUFFER + 16'd3)}, reply, "buffer read during an erase");
    expect_status(reply, 0, STATUS_NO_REGISTER, "buffer read during an erase");
    if (reply.received) check(reply.value[0] == 32'h0, "buffer read during an erase: value not as sent");
    foreach (busy_targets[i]) begin
      request('{write_of(busy_targets[i], 32'h5)}, reply, $sformatf("write of %h during an erase", busy_targets[i]));
      expect_status(reply, 0, STATUS_NO_REGISTER, $sformatf("write of %h during an erase", busy_targets[i]));
    end
    flash_wait(value, "subsector erase");
    check(value[7:4] == RESULT_DONE, $sformatf("subsector erase: result %0d", value[7:4]));
    check($realtime - start > 1_000_000.0, "subsector erase: done too early");
    check_erased(32'h00_1000, 4096, "subsector erase");
    check_flash(32'h00_0100, 1, 0, 256, "outside the erased subsector");
    read_expect(ADDRESS_FLASH_ADDRESS, 32'h00_1000, "address kept through the erase");

    // sector erase
    start = $realtime;
    flash_run(FLASH_ERASE_SECTOR, 24'h00_8000, 9'd256, RESULT_DONE, "sector erase");
    check($realtime - start > 2_500_000.0, "sector erase: done too early");
    check_erased(32'h00_0000, 65536, "sector erase");

    // a flash that does not set its write enable latch, and one that stays busy
    flash_model.ignore_write_enable = 1;
    flash_run(FLASH_PROGRAM, 24'h00_0000, 9'd16, RESULT_NOT_ENABLED, "write enable not set");
    flash_model.ignore_write_enable = 0;
    check_erased(32'h00_0000, 16, "write enable not set");
    flash_model.stuck_busy = 1;
    start = $realtime;
    flash_run(FLASH_PROGRAM, 24'h00_0000, 9'd16, RESULT_TIME_LIMIT, "time limit");
    check($realtime - start > POLL_LIMIT * 8.0, "time limit: ended early");
    $display("time limit: result 5 seen after %.1f us", ($realtime - start) / 1000.0);
    flash_model.stuck_busy = 0;
    wait (!flash_model.write_in_progress);
    $display("flash model: %0d commands, %0d programs, %0d erases", flash_model.transactions,
             flash_model.programs, flash_model.erases);
  endtask

  // ethernet resets in the data bytes and in the poll of a program
  task automatic test_flash_reset();
    reply_t      reply;
    logic [31:0] value;
    int          reads = flash_model.sector_reads;
    int          programs, first;

    buffer_fill(4);
    programs = flash_model.programs;
    first = flash_model.data_bytes;
    request('{write_of(ADDRESS_FLASH_ADDRESS, 32'h02_0000), write_of(ADDRESS_FLASH_LENGTH, 32'd256),
              write_of(ADDRESS_FLASH_COMMAND, FLASH_PROGRAM)}, reply, "program cut by a reset");
    wait (flash_model.data_bytes == first + 100);
    #100;
    @(posedge clock_ethernet); #1 reset_ethernet = 1;
    // the two registers to the pin have no reset and follow in two edges
    repeat (2) @(posedge clock_ethernet);
    #1;
    check(flash_cs_n === 1'b1, "reset in the data bytes: select still low");
    #500;
    @(posedge clock_ethernet); #1 reset_ethernet = 0;
    #1000;
    check(flash_model.programs == programs, "reset in the data bytes: the page was programmed");
    check_erased(32'h02_0000, 256, "reset in the data bytes");
    request('{read_of(ADDRESS_FLASH_STATUS), read_of(ADDRESS_FLASH_ADDRESS), read_of(ADDRESS_FLASH_LENGTH),
              read_of(ADDRESS_CONFIG_STATUS)}, reply, "after a reset in the data bytes");
    if (reply.received) begin
      check(reply.value[0] == 32'h0 && reply.value[1] == 32'h0 && reply.value[2] == 32'd256,
            "after a reset in the data bytes: registers not at their defaults");
      check(reply.value[3] == CONFIG_NO_RECORD, "after a reset in the data bytes: sector state");
    end
    check(flash_model.sector_reads == reads, "the sector was read again after an ethernet reset");

    // a reset in the poll: the flash finishes, and a program meanwhile is not written
    request('{write_of(ADDRESS_FLASH_ADDRESS, 32'h02_0000), write_of(ADDRESS_FLASH_LENGTH, 32'd256),
              write_of(ADDRESS_FLASH_COMMAND, FLASH_PROGRAM)}, reply, "program with a reset in its poll");
    wait (flash_model.write_in_progress);
    #20us;
    @(posedge clock_ethernet); #1 reset_ethernet = 1;
    #500;
    @(posedge clock_ethernet); #1 reset_ethernet = 0;
    #1000;
    flash_run(FLASH_PROGRAM, 24'h02_0100, 9'd16, RESULT_NOT_ENABLED, "program while the flash finishes");
    wait (!flash_model.write_in_progress);
    check_flash(32'h02_0000, 4, 0, 256, "program with a reset in its poll");
  endtask

  // clause 22 frames against the phy model at address 1
  task automatic phy_frame(logic write, logic [4:0] phy, logic [4:0] register_address, logic [15:0] data,
                           output logic [15:0] result, input string what);
    reply_t reply;
    result = 'x;
    request('{write_of(ADDRESS_PHY_ACCESS, {5'd0, write, phy, register_address, data}), read_of(ADDRESS_PHY_DATA)},
            reply, what);
    expect_status(reply, 0, STATUS_DONE, what);
    if (reply.received) check(reply.value[1][31], $sformatf("%s: frame not pending", what));
    for (int tries = 0; tries < 20; tries++) begin
      #5us;
      request('{read_of(ADDRESS_PHY_DATA)}, reply, what);
      if (reply.received && !reply.value[0][31]) begin
        result = reply.value[0][15:0];
        return;
      end
    end
    check(0, $sformatf("%s: frame did not end", what));
  endtask

  task automatic test_mdio();
    reply_t      reply;
    logic [15:0] data;
    int          polls;

    // the poll starts at address 0, where nothing answers, and the host moves it to the phy
    wait (phy_reset_n);
    #((POLL_INTERVAL * 8 + 30_000) * 1ns);
    request('{read_of(ADDRESS_PHY_LINK), read_of(ADDRESS_PHY_CONTROL), write_of(ADDRESS_PHY_CONTROL, 32'h0100)},
            reply, "link poll at address 0");
    if (reply.received) begin
      check(reply.value[0][16] && reply.value[0][15:0] == 16'hFFFF && reply.value[0][31:24] != 0,
            $sformatf("link poll at address 0: PHY_LINK %h", reply.value[0]));
      check(reply.value[1] == 32'h0, "PHY_CONTROL default");
    end
    #((POLL_INTERVAL * 8 + 30_000) * 1ns);
    request('{read_of(ADDRESS_PHY_LINK)}, reply, "link poll");
    if (reply.received)
      check(reply.value[0][16] && reply.value[0][15:0] == LINK_STATUS_VALUE,
            $sformatf("link poll: PHY_LINK %h", reply.value[0]));

    phy_frame(0, 5'd1, 5'd2, 16'h0, data, "read of register 2");
    check(data == 16'h0022, $sformatf("read of register 2: %h", data));
    phy_frame(1, 5'd1, 5'd0, 16'h2100, data, "write of register 0");
    check(phy_model.registers[0] == 16'h2100, "write of register 0 not seen by the phy");
    phy_frame(0, 5'd1, 5'd0, 16'h0, data, "read of register 0");
    check(data == 16'h2100, $sformatf("read of register 0: %h", data));
    phy_frame(0, 5'd7, 5'd2, 16'h0, data, "read at an absent address");
    check(data == 16'hFFFF, $sformatf("read at an absent address: %h", data));

    // a second frame while the first is pending
    request('{write_of(ADDRESS_PHY_ACCESS, 32'h0022_0000), write_of(ADDRESS_PHY_ACCESS, 32'h0023_0000),
              read_of(ADDRESS_PHY_ACCESS)}, reply, "second frame");
    expect_status(reply, 1, STATUS_NO_REGISTER, "second frame");
    #30us;

    // a host frame that meets a poll frame
    wait (dut.master.management.running && dut.master.management.polling);
    polls = phy_model.status_reads;
    phy_frame(0, 5'd1, 5'd3, 16'h0, data, "read during a poll");
    check(data == 16'h1622, $sformatf("read during a poll: %h", data));
    check(phy_model.status_reads > polls, "read during a poll: the poll did not end");

    // the poll stopped, then the phy held in reset
    request('{write_of(ADDRESS_PHY_CONTROL, 32'h0102), read_of(ADDRESS_PHY_LINK)}, reply, "poll stopped");
    #30us;
    polls = phy_model.status_reads;
    #((POLL_INTERVAL * 8 * 2) * 1ns);
    check(phy_model.status_reads == polls, "poll stopped: polls went on");
    request('{write_of(ADDRESS_PHY_CONTROL, 32'h0101)}, reply, "phy reset");
    #100;
    check(phy_reset_n === 1'b0, "phy reset: pin not low");
    phy_frame(0, 5'd1, 5'd2, 16'h0, data, "read with the phy in reset");
    check(data == 16'hFFFF, $sformatf("read with the phy in reset: %h", data));
    request('{write_of(ADDRESS_PHY_CONTROL, 32'h0100)}, reply, "phy released");
    #100;
    check(phy_reset_n === 1'b1, "phy released: pin not high");
    polls = phy_model.status_reads;
    #((POLL_INTERVAL * 8 + 30_000) * 1ns);
    check(phy_model.status_reads == polls + 1, "poll after the release");
    $display("phy model: %0d frames, %0d reads of register 1", phy_model.frames, phy_model.status_reads);
  endtask

  // an update of two pages, read back, and the reload
  task automatic test_update();
    reply_t  reply;
    realtime replied, fall = 0.0;

    flash_run(FLASH_ERASE_SECTOR, 24'h00_0000, 9'd256, RESULT_DONE, "update: erase");
    for (int page = 0; page < 2; page++) begin
      buffer_fill(10 + page);
      flash_run(FLASH_PROGRAM, 24'h00_0000 + 24'(256 * page), 9'd256, RESULT_DONE, "update: program");
      flash_run(FLASH_READ, 24'h00_0000 + 24'(256 * page), 9'd256, RESULT_DONE, "update: read back");
      check_buffer(32'h00_0000 + 256 * page, 256, "update: read back");
      check_flash(32'h00_0000 + 256 * page, 10 + page, 0, 256, "update");
    end

    fork
      begin
        @(negedge programn_n);
        fall = $realtime;
      end
    join_none
    request('{write_of(ADDRESS_CONTROL, 32'h8)}, reply, "reload");
    replied = $realtime;
    check(fall == 0.0, "reload: programn fell before the reply");
    #600us;
    check(programn_n === 1'b0 && fall > 0.0, "reload: programn not pulled low");
    check(fall - replied < 524_288.0 && fall - replied > 450_000.0,
          $sformatf("reload: programn fell %.0f ns after the reply", fall - replied));
    $display("reload: programn fell %.1f us after the reply to the write", (fall - replied) / 1000.0);

    // held low once fallen
    request('{write_of(ADDRESS_CONTROL, 32'h0)}, reply, "reload: bit 3 written with 0 after the fall");
    #10us;
    check(programn_n === 1'b0, "reload: programn released by a write of 0 after it fell");
    @(posedge clock_ethernet); #1 reset_ethernet = 1;
    #300;
    reset_ethernet = 0;
    #10us;
    check(programn_n === 1'b0, "reload: programn released by an Ethernet reset after it fell");
  endtask

  // a record for the configuration sector, with its crc least significant byte first
  function automatic void write_record(logic [47:0] mac, logic [31:0] ip, bit bad_crc);
    bytes_t      record;
    logic [31:0] crc;
    put(record, CONFIG_MAGIC, 4);
    put(record, mac, 6);
    put(record, 16'h0000, 2);
    put(record, ip, 4);
    crc = ~crc_of(record);
    if (bad_crc) crc ^= 32'h0001_0000;
    for (int i = 0; i < 4; i++) record.push_back(crc[8 * i +: 8]);
    foreach (record[i]) flash_model.poke(32'h3F_0000 + i, record[i]);
  endfunction

  task automatic power_up(int ethernet_reset_after_ns = 0);
    reset_monitor = 1;
    reset_ethernet = 1;
    #300;
    reset_monitor = 0;
    #300;
    reset_ethernet = 0;
    if (ethernet_reset_after_ns > 0) begin
      #(ethernet_reset_after_ns * 1ns);
      reset_ethernet = 1;
      #300;
      reset_ethernet = 0;
    end
    #40us;
    replies.delete();
  endtask

  task automatic expect_addresses(config_state_t state, logic [47:0] mac, logic [31:0] ip, string what);
    reply_t reply;
    request('{read_of(ADDRESS_CONFIG_STATUS), read_of(ADDRESS_MAC_HIGH), read_of(ADDRESS_MAC_LOW),
              read_of(ADDRESS_IP_ADDRESS)}, reply, what);
    if (reply.received) begin
      check(reply.value[0] == 32'(state), $sformatf("%s: state %0d", what, reply.value[0]));
      check({reply.value[1][15:0], reply.value[2]} == mac && reply.value[1][31:16] == 0 && reply.value[3] == ip,
            $sformatf("%s: addresses %h %h %h", what, reply.value[1], reply.value[2], reply.value[3]));
    end
  endtask

  task automatic test_configuration();
    reply_t      reply;
    logic [47:0] mac = 48'h02_44_4D_00_00_2A;
    logic [31:0] ip  = 32'hC0_A8_0A_2A;
    int          reads;
    bytes_t      frame;

    write_record(mac, ip, 1);
    power_up();
    expect_addresses(CONFIG_BAD_CRC, BOARD_MAC, BOARD_IP, "bad crc");

    write_record(mac, ip, 0);
    reads = flash_model.sector_reads;
    power_up(5000);
    check(flash_model.sector_reads == reads + 2, "a reset during the read did not restart it");
    board_mac = mac;
    board_ip  = ip;
    expect_addresses(CONFIG_USED, mac, ip, "good record");
    test_arp();

    // the default address is no longer answered
    board_ip = BOARD_IP;
    frame    = request_frame(alpha, alpha_sequence + 1, 8'h00, '{read_of(ADDRESS_ID)});
    board_ip = ip;
    phy_send(frame);
    expect_silence("request to the default address");

    reads = flash_model.sector_reads;
    @(posedge clock_ethernet); #1 reset_ethernet = 1;
    #300;
    reset_ethernet = 0;
    #20us;
    check(flash_model.sector_reads == reads, "the sector was read again after an ethernet reset");
    expect_addresses(CONFIG_USED, mac, ip, "after an ethernet reset");
    $display("configuration sector: blank, bad crc, good and a read restarted by a reset checked");
  endtask
