package bench_pkg;

  import dmx_pkg::*;

  localparam real CROSSING_PS = 24950.1;
  localparam real SYMBOL_PS   = CROSSING_PS * 10.0 / 12.0;

  // pin latency at the worst phase by the events ahead that the same arrival
  // completed, from the latency table of the specification (Latency); the row
  // of four is derived in lost_fragment_four
  localparam int  LATENCY_ROWS = 5;
  localparam real LATENCY_ROW_NS [LATENCY_ROWS] = '{253.0, 265.5, 278.0, 327.9, 377.8};

  // scenario settings, read from a plain text file
  typedef struct {
    string name;
    int    seed;
    real   duration_us;
    real   rate_khz;
    real   drift_ppm;
    real   drift_period_us;
    real   wander_ps;
    real   jitter_ps;
    real   queue_delay_ns;
    int    crc_errors;
    int    dropped_starts;
    int    skipped_accepts;
    int    extra_accepts;
    int    flipped_bits;
    int    stalls;
    real   stall_ns;
    real   clock_stop_us;
    real   clock_stop_for_us;
    bit    lock_held;
    real   status_poll_us;
    real   event_reset_us;
    real   lost_crossing_us;
    real   startup_limit_us;
    real   busy_reaction_ns;
    logic [MAX_LINKS-1:0] silent_links;
    bit    register_checks;
    bit    refused_reads;
    bit    spy_checks;
    string reset_domain;
    real   reset_at_us;
    real   reset_for_us;
    int    reset_repeats;
    bit    event_reset_in_reset;
    string link_fault;
    logic [MAX_LINKS-1:0] fault_links;
    real   link_fault_at_us;
    real   link_fault_for_us;
    real   traffic_after_us;
    int    calibration_windows;
    bit    counter_checks;
    bit    spy_capture;
    bit    spy_replay;
    int    spy_link;
    int    spy_processor;
    int    spy_depth;
    int    configuration_sector;
    bit    traffic;
    bit    sector_checks;
    bit    flash_checks;
    bit    phy_checks;
    bit    phy_pin_checks;
    int    lost_runs;
    int    lost_in_a_row;
    real   late_ns;
    bit    skew_pair;
    int    start_run_link;
    int    start_run_symbols;
    int    burst_accepts;
    real   burst_us;
    bit    window_stress;
    int    window_limit;
    int    window_start_tap;
    int    window_jump_tap;
    bit    load_check;
    bit    udp_checksum;
    bit    start_up_check;
  } scenario_t;

  scenario_t scenario;

  // links of the design, for the scenario lines that pick a link by the count
  int link_count = 20;

  // links whose senders drive a constant low, and links the host has disabled in LINK_ENABLE
  logic [MAX_LINKS-1:0] silenced_links = '0;
  logic [MAX_LINKS-1:0] disabled_links = '0;

  // links that send commas but no fragments while they acquire
  logic [MAX_LINKS-1:0] muted_links = '0;

  // link faults: line held static, one bit slipped, or a burst of invalid code groups
  logic [MAX_LINKS-1:0] held_links = '0;
  logic [MAX_LINKS-1:0] slip_requests = '0;
  logic [MAX_LINKS-1:0] burst_requests = '0;
  int                   burst_symbols = 40;

  // step added to a link's phase by a scenario, in ps
  real phase_steps [MAX_LINKS] = '{default: 0.0};

  // K27.7 symbols still to send in a row, with no comma between them
  int start_runs [MAX_LINKS] = '{default: 0};

  // configuration clock pin of the design, copied by a probe in USRMCLK
  logic flash_clock = 1'b0;

  // current crossing period, kept by the clock generator
  real crossing_period_ps = CROSSING_PS;

  // fragments as they complete at the pins
  typedef struct {
    int          link;
    real         completed_ps;
    int          crossing;
    int          event_number;
    logic [31:0] data [DATA_WORDS];
    bit          error;
  } sent_fragment_t;

  sent_fragment_t sent [$];

  // faults waiting to be picked up by a link: kind, link
  typedef enum {FAULT_CRC, FAULT_START, FAULT_SKIP, FAULT_EXTRA, FAULT_FLIP, FAULT_STALL, FAULT_LOSE,
                FAULT_LATE} fault_e;

  typedef struct {
    fault_e kind;
    int     link;
  } fault_t;

  fault_t faults [$];

  function automatic bit take_fault(fault_e kind, int link);
    foreach (faults[i])
      if (faults[i].kind == kind && faults[i].link == link) begin
        faults.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void default_scenario();
    scenario.name = "unnamed";
    scenario.seed = 1;
    scenario.duration_us = 100.0;
    scenario.rate_khz = 1000.0;
    scenario.drift_ppm = 20.0;
    scenario.drift_period_us = 400.0;
    scenario.wander_ps = 200.0;
    scenario.jitter_ps = 30.0;
    scenario.queue_delay_ns = 2000.0;
    scenario.crc_errors = 0;
    scenario.dropped_starts = 0;
    scenario.skipped_accepts = 0;
    scenario.extra_accepts = 0;
    scenario.flipped_bits = 0;
    scenario.stalls = 0;
    scenario.stall_ns = 5000.0;
    scenario.clock_stop_us = 0.0;
    scenario.clock_stop_for_us = 0.0;
    scenario.lock_held = 1'b0;
    scenario.status_poll_us = 0.0;
    scenario.event_reset_us = 0.0;
    scenario.lost_crossing_us = 0.0;
    scenario.startup_limit_us = 12000.0;
    scenario.busy_reaction_ns = 500.0;
    scenario.silent_links = '0;
    scenario.register_checks = 1'b0;
    scenario.refused_reads = 1'b0;
    scenario.spy_checks = 1'b0;
    scenario.reset_domain = "";
    scenario.reset_at_us = 20.0;
    scenario.reset_for_us = 10.0;
    scenario.reset_repeats = 1;
    scenario.event_reset_in_reset = 1'b0;
    scenario.link_fault = "";
    scenario.fault_links = '0;
    scenario.link_fault_at_us = 20.0;
    scenario.link_fault_for_us = 60.0;
    scenario.traffic_after_us = 30.0;
    scenario.calibration_windows = 0;
    scenario.counter_checks = 1'b0;
    scenario.spy_capture = 1'b0;
    scenario.spy_replay = 1'b0;
    scenario.spy_link = 7;
    scenario.spy_processor = 5;
    scenario.spy_depth = 8;
    scenario.configuration_sector = 0;
    scenario.traffic = 1'b1;
    scenario.sector_checks = 1'b0;
    scenario.flash_checks = 1'b0;
    scenario.phy_checks = 1'b0;
    scenario.phy_pin_checks = 1'b0;
    scenario.lost_runs = 0;
    scenario.lost_in_a_row = 1;
    scenario.late_ns = 1000.0;
    scenario.skew_pair = 1'b0;
    scenario.start_run_link = 0;
    scenario.start_run_symbols = 0;
    scenario.burst_accepts = 0;
    scenario.burst_us = 2.0;
    scenario.window_stress = 1'b0;
    scenario.window_limit = 0;
    scenario.window_start_tap = 0;
    scenario.window_jump_tap = 0;
    scenario.load_check = 1'b0;
    scenario.udp_checksum = 1'b0;
    scenario.start_up_check = 1'b0;
  endfunction

  // highest-numbered link of one side of the die
  function automatic int last_link(bit right);
    for (int k = link_count - 1; k >= 0; k--) begin
      bit side;
      side = link_side(k);
      if (side == right) return k;
    end
    return 0;
  endfunction

  function automatic bit known_domain(string domain);
    return domain inside {"core", "word_left", "word_right", "ethernet", "receive", "monitor"};
  endfunction

  // returns the number of lines it could not use
  function automatic int read_scenario(string path);
    int    file;
    int    bad;
    string line;
    string key;
    real   value;
    string text;
    default_scenario();
    bad = 0;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if (line.substr(0, 4) == "name ") begin
        void'($sscanf(line, "name %s", text));
        scenario.name = text;
        continue;
      end
      if (line.substr(0, 5) == "reset ") begin
        void'($sscanf(line, "reset %s", text));
        if (known_domain(text)) scenario.reset_domain = text;
        else bad++;
        continue;
      end
      if (line.substr(0, 10) == "link_fault ") begin
        void'($sscanf(line, "link_fault %s", text));
        if (text inside {"hold", "slip", "burst"}) scenario.link_fault = text;
        else bad++;
        continue;
      end
      if (line.substr(0, 15) == "last_fault_link ") begin
        void'($sscanf(line, "last_fault_link %s", text));
        if (text inside {"left", "right"}) scenario.fault_links[last_link(text == "right")] = 1'b1;
        else bad++;
        continue;
      end
      if ($sscanf(line, "%s %f", key, value) != 2) begin
        bad++;
        continue;
      end
      case (key)
        "seed":              scenario.seed = int'(value);
        "duration_us":       scenario.duration_us = value;
        "rate_khz":          scenario.rate_khz = value;
        "drift_ppm":         scenario.drift_ppm = value;
        "drift_period_us":   scenario.drift_period_us = value;
        "wander_ps":         scenario.wander_ps = value;
        "jitter_ps":         scenario.jitter_ps = value;
        "queue_delay_ns":    scenario.queue_delay_ns = value;
        "crc_errors":        scenario.crc_errors = int'(value);
        "dropped_starts":    scenario.dropped_starts = int'(value);
        "skipped_accepts":   scenario.skipped_accepts = int'(value);
        "extra_accepts":     scenario.extra_accepts = int'(value);
        "flipped_bits":      scenario.flipped_bits = int'(value);
        "stalls":            scenario.stalls = int'(value);
        "stall_ns":          scenario.stall_ns = value;
        "clock_stop_us":     scenario.clock_stop_us = value;
        "clock_stop_for_us": scenario.clock_stop_for_us = value;
        "lock_held":         scenario.lock_held = value != 0.0;
        "status_poll_us":    scenario.status_poll_us = value;
        "event_reset_us":    scenario.event_reset_us = value;
        "lost_crossing_us":  scenario.lost_crossing_us = value;
        "startup_limit_us":  scenario.startup_limit_us = value;
        "busy_reaction_ns":  scenario.busy_reaction_ns = value;
        "silent_link":
          if (value >= 0.0 && value < MAX_LINKS && value == $floor(value)) scenario.silent_links[int'(value)] = 1'b1;
          else bad++;
        "fault_link":
          if (value >= 0.0 && value < MAX_LINKS && value == $floor(value)) scenario.fault_links[int'(value)] = 1'b1;
          else bad++;
        "reset_at_us":          scenario.reset_at_us = value;
        "reset_for_us":         scenario.reset_for_us = value;
        "reset_repeats":        scenario.reset_repeats = int'(value);
        "event_reset_in_reset": scenario.event_reset_in_reset = value != 0.0;
        "link_fault_at_us":     scenario.link_fault_at_us = value;
        "link_fault_for_us":    scenario.link_fault_for_us = value;
        "traffic_after_us":     scenario.traffic_after_us = value;
        "register_checks":   scenario.register_checks = value != 0.0;
        "refused_reads":     scenario.refused_reads = value != 0.0;
        "spy_checks":        scenario.spy_checks = value != 0.0;
        "calibration_windows": scenario.calibration_windows = int'(value);
        "counter_checks":    scenario.counter_checks = value != 0.0;
        "spy_capture":       scenario.spy_capture = value != 0.0;
        "spy_replay":        scenario.spy_replay = value != 0.0;
        "spy_link":
          if (value >= 0.0 && value < MAX_LINKS && value == $floor(value)) scenario.spy_link = int'(value);
          else bad++;
        "spy_processor":
          if (value >= 0.0 && value < PROCESSORS && value == $floor(value)) scenario.spy_processor = int'(value);
          else bad++;
        "spy_depth":
          if (value >= 1.0 && value <= 53.0 && value == $floor(value)) scenario.spy_depth = int'(value);
          else bad++;
        "configuration_sector":
          if (value >= 1.0 && value <= 3.0 && value == $floor(value)) scenario.configuration_sector = int'(value);
          else bad++;
        "traffic":           scenario.traffic = value != 0.0;
        "sector_checks":     scenario.sector_checks = value != 0.0;
        "flash_checks":      scenario.flash_checks = value != 0.0;
        "phy_checks":        scenario.phy_checks = value != 0.0;
        "phy_pin_checks":    scenario.phy_pin_checks = value != 0.0;
        "lost_runs":         scenario.lost_runs = int'(value);
        "lost_in_a_row":
          if (value >= 1.0 && value <= real'(LATENCY_ROWS - 1) && value == $floor(value)) scenario.lost_in_a_row = int'(value);
          else bad++;
        "late_ns":           scenario.late_ns = value;
        "skew_pair":         scenario.skew_pair = value != 0.0;
        "start_run_link":
          if (value >= 0.0 && value < MAX_LINKS && value == $floor(value)) scenario.start_run_link = int'(value);
          else bad++;
        "start_run_symbols": scenario.start_run_symbols = int'(value);
        "burst_accepts":     scenario.burst_accepts = int'(value);
        "burst_us":          scenario.burst_us = value;
        "window_stress":     scenario.window_stress = value != 0.0;
        "window_limit":      scenario.window_limit = int'(value);
        "window_start_tap":
          if (value >= 1.0 && value <= 127.0 && value == $floor(value)) scenario.window_start_tap = int'(value);
          else bad++;
        "window_jump_tap":
          if (value >= 1.0 && value <= 127.0 && value == $floor(value)) scenario.window_jump_tap = int'(value);
          else bad++;
        "load_check":        scenario.load_check = value != 0.0;
        "udp_checksum":      scenario.udp_checksum = value != 0.0;
        "start_up_check":    scenario.start_up_check = value != 0.0;
        default: bad++;
      endcase
    end
    $fclose(file);
    return bad;
  endfunction

endpackage
