`timescale 1ps/1ps

// The flattened netlist keeps no reset synchronizer or power-up count that a
// hold could be forced on, and the port assertions are bound to RTL modules
// that it no longer has. So this board reports every hold as not available,
// which fails a reset or link-fault scenario before it starts, and a hold that
// is called anyway stops the run.
module board_access;

  bit available = 1'b0;

  // reset nets at rest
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
    $fatal(1, "the netlist has no word-domain reset synchronizer to hold");
  endtask

  task automatic hold_ethernet(bit on);
    $fatal(1, "the netlist has no Ethernet reset synchronizer to hold");
  endtask

  task automatic hold_receive(bit on);
    $fatal(1, "the netlist has no RGMII receive reset synchronizer to hold");
  endtask

  task automatic hold_lock(bit on);
    $fatal(1, "the netlist has no PLL model lock flag to hold");
  endtask

  task automatic power_up_count();
    $fatal(1, "the netlist has no power-up count to restart");
  endtask

  // no assertion is bound, so none can fail; the log says so once
  bit assertions_noted = 1'b0;

  function automatic int assertion_failures();
    if (!assertions_noted) $display("not checked on the netlist: port assertions (bound to RTL modules only)");
    assertions_noted = 1'b1;
    return 0;
  endfunction

endmodule
