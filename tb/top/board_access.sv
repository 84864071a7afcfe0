`timescale 1ps/1ps

// The testbench's reach into the design for what no pin or register can do:
// a domain reset held at its synchronizer input, the power-up count restarted,
// the reset nets watched to place a transfer at a release, the start-up
// sequence watched at the clocks module, the PLL's lock flag held, and the
// count of the port assertions bound into the design. The reference board has a stub.
module board_access;

  bit available = 1'b1;

  logic clock_core, core_hold, reset_core, reset_ethernet, reset_receive, reset_monitor;
  logic reset_word_left, reset_word_right;

  assign clock_core       = top_tb.dut.clock_core;
  assign core_hold        = top_tb.dut.resets.core_hold;
  assign reset_core       = top_tb.dut.reset_core;
  assign reset_ethernet   = top_tb.dut.reset_ethernet;
  assign reset_receive    = top_tb.dut.control.receive.reset_rx;
  assign reset_monitor    = top_tb.dut.reset_monitor;
  assign reset_word_left  = top_tb.dut.reset_word_left;
  assign reset_word_right = top_tb.dut.reset_word_right;

  // start-up sequence at the clocks module
  logic crossing_pll_reset, edge_stop, divider_reset, crossing_locked, clock_good;

  assign crossing_pll_reset = top_tb.dut.clock_generation.crossing_pll_reset;
  assign edge_stop          = top_tb.dut.clock_generation.edge_stop;
  assign divider_reset      = top_tb.dut.clock_generation.divider_reset;
  assign crossing_locked    = top_tb.dut.clock_generation.crossing_locked;
  assign clock_good         = top_tb.dut.clock_good;

  // A released net keeps its forced value in this simulator until the driver
  // is next assigned, up to a monitor cycle later for these inputs. A hold
  // therefore ends by forcing the released level at once and lets go of the
  // net two monitor cycles later, unless it has been held again.
  typedef enum int {WORD_LEFT, WORD_RIGHT, ETHERNET, RECEIVE} held_net_e;

  int holds [4] = '{0, 0, 0, 0};

  task automatic driver_settled(held_net_e net, int count, output bit settled);
    repeat (2) @(posedge top_tb.osc_25mhz);
    settled = holds[net] == count;
  endtask

  task automatic hold_word(bit right, bit on);
    held_net_e net;
    int        count;
    net = right ? WORD_RIGHT : WORD_LEFT;
    holds[net]++;
    count = holds[net];
    if (right && on)  force top_tb.dut.resets.right_reset_sync.reset_in = 1'b1;
    if (right && !on) force top_tb.dut.resets.right_reset_sync.reset_in = 1'b0;
    if (!right && on)  force top_tb.dut.resets.left_reset_sync.reset_in = 1'b1;
    if (!right && !on) force top_tb.dut.resets.left_reset_sync.reset_in = 1'b0;
    if (!on)
      fork
        begin
          bit settled;
          driver_settled(net, count, settled);
          if (settled && right)  release top_tb.dut.resets.right_reset_sync.reset_in;
          if (settled && !right) release top_tb.dut.resets.left_reset_sync.reset_in;
        end
      join_none
  endtask

  task automatic hold_ethernet(bit on);
    int count;
    holds[ETHERNET]++;
    count = holds[ETHERNET];
    if (on) force top_tb.dut.resets.ethernet_reset_sync.reset_in = 1'b1;
    else begin
      force top_tb.dut.resets.ethernet_reset_sync.reset_in = 1'b0;
      fork
        begin
          bit settled;
          driver_settled(ETHERNET, count, settled);
          if (settled) release top_tb.dut.resets.ethernet_reset_sync.reset_in;
        end
      join_none
    end
  endtask

  task automatic hold_receive(bit on);
    int count;
    holds[RECEIVE]++;
    count = holds[RECEIVE];
    if (on) force top_tb.dut.control.receive.rx_reset_sync.reset_in = 1'b1;
    else begin
      force top_tb.dut.control.receive.rx_reset_sync.reset_in = 1'b0;
      fork
        begin
          bit settled;
          driver_settled(RECEIVE, count, settled);
          if (settled) release top_tb.dut.control.receive.rx_reset_sync.reset_in;
        end
      join_none
    end
  endtask

  // The power-up reset has no synchronizer: it is the register behind the
  // 64-cycle count, held here for that count as at configuration.
  task automatic power_up_count();
    force top_tb.dut.resets.power_reset = 1'b1;
    repeat (64) @(posedge top_tb.osc_25mhz);
    release top_tb.dut.resets.power_reset;
  endtask

  // The PLL model drops its lock flag when its reference stops. Forcing the
  // flag stands in for a PLL that keeps reporting lock while it runs on.
  task automatic hold_lock(bit on);
    if (on) force top_tb.dut.clock_generation.crossing_pll.locked = 1'b1;
    else release top_tb.dut.clock_generation.crossing_pll.locked;
  endtask

  function automatic int assertion_failures();
    return assertion_pkg::failures;
  endfunction

endmodule
