module driffield_mux
  import dmx_pkg::*;
#(
  parameter int LINKS = 22,
  // reset value of CLOCK_STABLE_TIME, shortened only by simulations
  parameter int CLOCK_STABLE_TIME = DEFAULT_CLOCK_STABLE_TIME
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

  logic clock_edge_left, clock_edge_right, clock_word_left, clock_word_right;
  logic clock_core, clock_ethernet, clock_monitor;
  logic crossing_locked, ethernet_locked;
  logic clock_reference;
  logic crossing_pll_reset, edge_stop, divider_reset;
  logic reset_monitor, reset_core, reset_word_left, reset_word_right, reset_ethernet;
  logic reset_power_core;
  logic clock_good, clock_lost, core_held;
  logic busy_core;

  config_t settings;
  logic [6:0] busy_mask;
  logic control_reset_core, control_reset_word, calibration_request;
  logic [23:0] clock_stable_time;

  // clocks
  clocks clock_generation (
    .crossing_clock     (crossing_clock),
    .osc_25mhz          (osc_25mhz),
    .crossing_pll_reset (crossing_pll_reset),
    .ethernet_pll_reset (1'b0),
    .edge_stop          (edge_stop),
    .divider_reset      (divider_reset),
    .clock_reference    (clock_reference),
    .clock_edge_left    (clock_edge_left),
    .clock_edge_right   (clock_edge_right),
    .clock_word_left    (clock_word_left),
    .clock_word_right   (clock_word_right),
    .clock_core         (clock_core),
    .crossing_locked    (crossing_locked),
    .clock_ethernet     (clock_ethernet),
    .clock_ethernet_90  (),
    .ethernet_locked    (ethernet_locked),
    .clock_monitor      (clock_monitor)
  );

  // crossing clock monitor and domain resets
  logic clock_present;

  clock_monitor monitor (
    .clock           (clock_monitor),
    .reset           (reset_monitor),
    .clock_reference (clock_reference),
    .pll_locked      (crossing_locked),
    .stable_time     (clock_stable_time),
    .clock_present   (clock_present),
    .locked          (),
    .clock_good      (clock_good),
    .clock_lost      (clock_lost)
  );

  reset_control resets (
    .clock_monitor      (clock_monitor),
    .clock_core         (clock_core),
    .clock_word_left    (clock_word_left),
    .clock_word_right   (clock_word_right),
    .clock_ethernet     (clock_ethernet),
    .clock_good         (clock_good),
    .ethernet_locked    (ethernet_locked),
    .control_reset_core (control_reset_core),
    .control_reset_word (control_reset_word),
    .busy_core          (busy_core),
    .reset_monitor      (reset_monitor),
    .crossing_pll_reset (crossing_pll_reset),
    .edge_stop          (edge_stop),
    .divider_reset      (divider_reset),
    .reset_core         (reset_core),
    .reset_word_left    (reset_word_left),
    .reset_word_right   (reset_word_right),
    .reset_ethernet     (reset_ethernet),
    .core_held          (core_held),
    .busy               (busy)
  );

  reset_synchronizer power_core (
    .clock (clock_core), .reset_in (reset_monitor), .reset_out (reset_power_core)
  );

  // link receivers
  logic [LINKS-1:0]        word_valid, fragment_end, fragment_good, crc_error, code_error;
  logic [LINKS-1:0][2:0]   word_index;
  logic [LINKS-1:0][31:0]  word_data;
  logic [LINKS-1:0]        link_aligned, link_lost, calibration_done;
  logic [LINKS-1:0][7:0]   link_tap, link_window;
  logic [LINKS-1:0]        status_lost;
  logic [LINKS-1:0][7:0]   status_tap, status_window;
  logic                    calibrate, abort;

  // one phase sequencer per side serves the receivers of that side in turn
  link_pkg::link_control_t                               link_control [2];
  link_pkg::link_command_t                               link_command [2];
  logic [1:0][link_pkg::SIDE_LINKS-1:0]                  link_select;
  link_pkg::link_report_t [1:0][link_pkg::SIDE_LINKS-1:0] link_report;

  for (genvar side = 0; side < 2; side++) begin : sequencing
    localparam bit RIGHT = side;
    localparam int COUNT = link_pkg::side_count(side, LINKS);

    if (COUNT < link_pkg::SIDE_LINKS) begin : unused
      assign link_select[side][link_pkg::SIDE_LINKS-1:COUNT] = '0;
      assign link_report[side][link_pkg::SIDE_LINKS-1:COUNT] = '0;
    end

    logic reset_local;

    reset_synchronizer word_reset (
      .clock (RIGHT ? clock_word_right : clock_word_left),
      .reset_in (RIGHT ? reset_word_right : reset_word_left), .reset_out (reset_local)
    );

    link_sequencer #(.LINKS(COUNT)) sequencer (
      .clock     (RIGHT ? clock_word_right : clock_word_left),
      .reset     (reset_local),
      .calibrate (calibrate),
      .abort     (abort),
      .control   (link_control[side]),
      .command   (link_command[side]),
      .select    (link_select[side][COUNT-1:0]),
      .report    (link_report[side][COUNT-1:0])
    );
  end

  for (genvar k = 0; k < LINKS; k++) begin : link
    localparam bit RIGHT    = link_side(k);
    localparam int POSITION = link_pkg::side_position(k);

    // Each receiver and sequencer takes the side's word reset through a
    // synchronizer of its own. The side's reset then feeds a few registers per
    // unit instead of every register of twenty receivers across the die.
    logic reset_local;

    reset_synchronizer word_reset (
      .clock (RIGHT ? clock_word_right : clock_word_left),
      .reset_in (RIGHT ? reset_word_right : reset_word_left), .reset_out (reset_local)
    );

    link_receiver receiver (
      .clock_edge       (RIGHT ? clock_edge_right : clock_edge_left),
      .clock_word       (RIGHT ? clock_word_right : clock_word_left),
      .reset_word       (reset_local),
      .pad              (link_in[k]),
      .control          (link_control[RIGHT]),
      .command          (link_command[RIGHT]),
      .select           (link_select[RIGHT][POSITION]),
      .report           (link_report[RIGHT][POSITION]),
      .calibration_done (calibration_done[k]),
      .aligned          (link_aligned[k]),
      .lost             (link_lost[k]),
      .tap              (link_tap[k]),
      .window           (link_window[k]),
      .word_valid       (word_valid[k]),
      .word_index       (word_index[k]),
      .word_data        (word_data[k]),
      .fragment_end     (fragment_end[k]),
      .fragment_good    (fragment_good[k]),
      .crc_error        (crc_error[k]),
      .code_error       (code_error[k])
    );

    // The register file reads the status from copies, so that the receiver's
    // own tap and window registers are not drawn towards it across the die.
    logic clock_word;
    assign clock_word = RIGHT ? clock_word_right : clock_word_left;

    (* keep *)
    always_ff @(posedge clock_word) begin
      status_lost[k]   <= link_lost[k];
      status_tap[k]    <= link_tap[k];
      status_window[k] <= link_window[k];
    end
  end

  // main path
  logic crossing_aligned, counter_seeded, calibration_window, event_sent, slip_seen;
  register_pkg::core_status_t concentrator_status, core_status;

  // spy bus from the register file
  logic        spy_access, spy_write, spy_done, spy_known;
  logic [11:0] spy_address;
  logic [31:0] spy_data, spy_read_data;

  concentrator #(.LINKS(LINKS)) core (
    .clock_core          (clock_core),
    .reset_core          (reset_core),
    .reset_power         (reset_power_core),
    .clock_word_left     (clock_word_left),
    .clock_word_right    (clock_word_right),
    .reset_word_left     (reset_word_left),
    .reset_word_right    (reset_word_right),
    .clock_edge_left     (clock_edge_left),
    .clock_edge_right    (clock_edge_right),
    .settings            (settings),
    .busy_mask           (busy_mask),
    .calibration_request (calibration_request),
    .word_valid          (word_valid),
    .word_index          (word_index),
    .word_data           (word_data),
    .fragment_end        (fragment_end),
    .fragment_good       (fragment_good),
    .crc_error           (crc_error),
    .code_error          (code_error),
    .link_aligned        (link_aligned),
    .calibration_done    (calibration_done),
    .calibrate           (calibrate),
    .abort               (abort),
    .accept              (accept),
    .crossing_reset      (crossing_reset),
    .event_reset         (event_reset),
    .clock_fault         (clock_lost || core_held),
    .busy                (busy_core),
    .processor_out       (processor_out),
    .crossing_aligned    (crossing_aligned),
    .counter_seeded      (counter_seeded),
    .calibration_window  (calibration_window),
    .event_sent          (event_sent),
    .slip_seen           (slip_seen),
    .core_status         (concentrator_status),
    .spy_access          (spy_access),
    .spy_write           (spy_write),
    .spy_address         (spy_address),
    .spy_data            (spy_data),
    .spy_done            (spy_done),
    .spy_read_data       (spy_read_data),
    .spy_known           (spy_known)
  );

  // register port
  // reserved pairs, read as levels
  logic [MAX_LINKS-1:0] reserved_level;

  if (LINKS < MAX_LINKS) begin : reserved
    synchronizer #(.WIDTH(MAX_LINKS - LINKS)) level_sync (
      .clock (clock_core), .reset (reset_core),
      .in (link_in[MAX_LINKS-1:LINKS]), .out (reserved_level[MAX_LINKS-1:LINKS])
    );
  end
  assign reserved_level[LINKS-1:0] = '0;

  // link status for the registers; tap and window change slowly, and a read
  // during a change may see a mixed value. Only the power-up reset clears it,
  // so that a core reset makes no false edge for the loss counters.
  logic [LINKS-1:0]      aligned_core, lost_core;
  logic [LINKS-1:0][7:0] tap_core, window_core;
  logic                  clock_lost_seen;

  synchronizer #(.WIDTH(LINKS * 18)) status_sync (
    .clock (clock_core), .reset (reset_power_core),
    .in ({link_aligned, status_lost, status_tap, status_window}),
    .out ({aligned_core, lost_core, tap_core, window_core})
  );

  // losses and reacquisitions. The receiver sets aligned and clears lost on one
  // word edge, and lost reaches the synchronizer a word cycle later, so the
  // rise of aligned is never seen after the fall of lost.
  logic [LINKS-1:0] aligned_last, lost_last, link_losses, link_regains;

  always_ff @(posedge clock_core or posedge reset_power_core) begin
    if (reset_power_core) begin
      aligned_last <= '0;
      lost_last    <= '0;
      link_losses  <= '0;
      link_regains <= '0;
    end else begin
      aligned_last <= aligned_core;
      lost_last    <= lost_core;
      link_losses  <= lost_core & ~lost_last;
      link_regains <= aligned_core & ~aligned_last & lost_last;
    end
  end

  logic [MAX_LINKS-1:0][register_pkg::LINK_COUNTERS-1:0] link_transitions;

  for (genvar k = 0; k < MAX_LINKS; k++) begin : transitions
    if (k < LINKS) begin : used
      assign link_transitions[k] = register_pkg::LINK_COUNTERS'({link_regains[k], link_losses[k]})
                                   << register_pkg::LINK_LOSSES;
    end else begin : spare
      assign link_transitions[k] = '0;
    end
  end

  // clock losses are counted when the core domain runs again
  logic clock_lost_last, clock_lost_edge;

  always_ff @(posedge clock_monitor or posedge reset_monitor) begin
    if (reset_monitor) clock_lost_last <= 1'b0;
    else               clock_lost_last <= clock_lost;
  end

  assign clock_lost_edge = clock_lost && !clock_lost_last;

  pulse_synchronizer loss_sync (
    .source_clock (clock_monitor), .pulse (clock_lost_edge),
    .destination_clock (clock_core), .destination_reset_power (reset_power_core), .seen (clock_lost_seen)
  );

  always_comb begin
    core_status = concentrator_status;
    core_status.pulse[register_pkg::COUNT_CLOCK_LOSSES] = clock_lost_seen;
    core_status.link_pulse   = concentrator_status.link_pulse | link_transitions;
    core_status.link_aligned = MAX_LINKS'(aligned_core);
    core_status.link_lost    = MAX_LINKS'(lost_core);
    core_status.reserved     = reserved_level;
    core_status.link_tap     = (8*MAX_LINKS)'(tap_core);
    core_status.link_window  = (8*MAX_LINKS)'(window_core);
  end

  // enabled links down, in the ethernet domain
  logic [LINKS-1:0] aligned_ethernet, enabled_ethernet;
  logic             link_down;

  synchronizer #(.WIDTH(2 * LINKS)) link_flag_sync (
    .clock (clock_ethernet), .reset (reset_ethernet),
    .in ({link_aligned, settings.link_enable[LINKS-1:0]}), .out ({aligned_ethernet, enabled_ethernet})
  );

  always_ff @(posedge clock_ethernet or posedge reset_ethernet) begin
    if (reset_ethernet) link_down <= 1'b0;
    else                link_down <= |(enabled_ethernet & ~aligned_ethernet);
  end

  register_pkg::status_flags_t status_flags;

  always_comb begin
    status_flags.slip_seen          = slip_seen;
    status_flags.link_down          = link_down;
    status_flags.calibration_window = calibration_window;
    status_flags.busy               = busy;
    status_flags.counter_seeded     = counter_seeded;
    status_flags.crossing_aligned   = crossing_aligned;
    status_flags.pll_locked         = crossing_locked;
    status_flags.clock_present      = clock_present;
  end

  control_port #(.LINKS(LINKS), .CLOCK_STABLE_TIME(CLOCK_STABLE_TIME)) control (
    .clock_ethernet    (clock_ethernet),
    .reset_ethernet    (reset_ethernet),
    .rgmii_rx_clock    (rgmii_rx_clock),
    .rgmii_rxd         (rgmii_rxd),
    .rgmii_rx_ctl      (rgmii_rx_ctl),
    .rgmii_tx_clock    (rgmii_tx_clock),
    .rgmii_txd         (rgmii_txd),
    .rgmii_tx_ctl      (rgmii_tx_ctl),
    .mdc               (mdc),
    .mdio              (mdio),
    .phy_reset_n       (phy_reset_n),
    .flash_cs_n        (flash_cs_n),
    .flash_mosi        (flash_mosi),
    .flash_miso        (flash_miso),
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

  // status leds
  logic [21:0] sent_stretch;

  always_ff @(posedge clock_core or posedge reset_core) begin
    if (reset_core)                sent_stretch <= '0;
    else if (event_sent)           sent_stretch <= '1;
    else if (sent_stretch != '0)   sent_stretch <= sent_stretch - 1'b1;
  end

  assign led[0] = crossing_locked;
  assign led[1] = &aligned_core;
  assign led[2] = busy;
  assign led[3] = sent_stretch != '0;

endmodule
