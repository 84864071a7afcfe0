module reset_control #(
  parameter int POWER_UP   = 64,
  parameter int CORE_DELAY = 16
) (
  input  logic clock_monitor,
  input  logic clock_core,
  input  logic clock_word_left,
  input  logic clock_word_right,
  input  logic clock_ethernet,

  input  logic clock_good,
  input  logic ethernet_locked,
  input  logic control_reset_core,
  input  logic control_reset_word,
  input  logic busy_core,

  output logic reset_monitor,
  output logic crossing_pll_reset,
  output logic edge_stop,
  output logic divider_reset,
  output logic reset_core,
  output logic reset_word_left,
  output logic reset_word_right,
  output logic reset_ethernet,
  output logic core_held,
  output logic busy
);

  // held and busy from configuration, before the first monitor clock edge
  logic word_hold = 1'b1;
  logic core_hold = 1'b1;
  logic busy_out  = 1'b1;

  assign core_held = core_hold;
  assign busy      = busy_out;

  // power-up
  logic [$clog2(POWER_UP):0] power_up = '0;
  logic                      power_reset = 1'b1;

  always_ff @(posedge clock_monitor) begin
    if (power_up != ($clog2(POWER_UP) + 1)'(POWER_UP)) power_up <= power_up + 1'b1;
    power_reset <= power_up != ($clog2(POWER_UP) + 1)'(POWER_UP);
  end

  assign reset_monitor = power_reset;

  // crossing pll held from configuration to the end of the power-up count only
  logic pll_reset = 1'b1;

  always_ff @(posedge clock_monitor) if (!power_reset) pll_reset <= 1'b0;

  assign crossing_pll_reset = pll_reset;

  // requests from other domains
  logic core_request, word_request, ethernet_lock_seen, busy_seen;

  synchronizer #(.WIDTH(2), .RESET_VALUE(2'b11)) request_sync (
    .clock(clock_monitor), .reset(reset_monitor),
    .in({control_reset_core, control_reset_word}), .out({core_request, word_request})
  );
  synchronizer #(.WIDTH(1)) ethernet_sync (
    .clock(clock_monitor), .reset(reset_monitor), .in(ethernet_locked), .out(ethernet_lock_seen)
  );
  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) busy_sync (
    .clock(clock_monitor), .reset(reset_monitor), .in(busy_core), .out(busy_seen)
  );

  // gearing start
  // The dividers leave reset while the edge clocks are stopped, so each word
  // clock starts in a known phase to its edge clock. A fall of clock_good
  // returns to the first step and stops both sides at once.
  logic       stop_edges    = 1'b1;
  logic       hold_dividers = 1'b1;
  logic [1:0] start_step;
  logic       start_dwell;
  logic       started;

  assign edge_stop     = stop_edges;
  assign divider_reset = hold_dividers;

  always_ff @(posedge clock_monitor or posedge reset_monitor) begin
    if (reset_monitor) begin
      start_step    <= '0;
      start_dwell   <= 1'b0;
      started       <= 1'b0;
      hold_dividers <= 1'b1;
      stop_edges    <= 1'b1;
    end else if (!clock_good) begin
      start_step    <= '0;
      start_dwell   <= 1'b0;
      started       <= 1'b0;
      hold_dividers <= 1'b1;
      stop_edges    <= 1'b1;
    end else if (!start_dwell) begin
      start_dwell <= 1'b1;
    end else if (!started) begin
      start_step    <= start_step + 1'b1;
      start_dwell   <= 1'b0;
      started       <= start_step == 2'd2;
      hold_dividers <= 1'b0;
      stop_edges    <= start_step == 2'd0;
    end
  end

  // release order: word domains once the gearing runs, core some cycles later
  logic                        ethernet_held = 1'b1;
  logic [$clog2(CORE_DELAY):0] core_wait;

  always_ff @(posedge clock_monitor or posedge reset_monitor) begin
    if (reset_monitor) begin
      word_hold     <= 1'b1;
      core_hold     <= 1'b1;
      ethernet_held <= 1'b1;
      core_wait     <= '0;
      busy_out      <= 1'b1;
    end else begin
      word_hold     <= !clock_good || !started || word_request;
      ethernet_held <= !ethernet_lock_seen;
      if (!clock_good || !started)
        core_wait <= '0;
      else if (core_wait != ($clog2(CORE_DELAY) + 1)'(CORE_DELAY))
        core_wait <= core_wait + 1'b1;
      core_hold <= !clock_good || !started || core_request
                   || core_wait != ($clog2(CORE_DELAY) + 1)'(CORE_DELAY);
      busy_out  <= busy_seen || core_hold;
    end
  end

  // domain resets, asserted at once and released on each domain's own clock
  reset_synchronizer core_reset_sync (
    .clock(clock_core), .reset_in(core_hold), .reset_out(reset_core)
  );
  reset_synchronizer left_reset_sync (
    .clock(clock_word_left), .reset_in(word_hold), .reset_out(reset_word_left)
  );
  reset_synchronizer right_reset_sync (
    .clock(clock_word_right), .reset_in(word_hold), .reset_out(reset_word_right)
  );
  reset_synchronizer ethernet_reset_sync (
    .clock(clock_ethernet), .reset_in(ethernet_held), .reset_out(reset_ethernet)
  );

endmodule
