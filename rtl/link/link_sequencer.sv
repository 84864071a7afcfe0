module link_sequencer
  import link_pkg::*;
#(
  parameter int LINKS         = 11,
  parameter int SETTLE_CYCLES = 8,
  parameter int LONG_PROBE    = 200,
  parameter int SHORT_PROBE   = 44,
  parameter int BLOCK_CYCLES  = 2560
) (
  input  logic                     clock,
  input  logic                     reset,

  input  logic                     calibrate,
  input  logic                     abort,

  output link_control_t            control,
  output link_command_t            command,
  output logic [LINKS-1:0]         select,
  input  link_report_t [LINKS-1:0] report
);

  typedef enum logic [3:0] {
    ACQUIRE, ACQUIRE_CENTRE, ACQUIRE_GUARD, ACQUIRE_MOVE, ACQUIRE_VERIFY,
    TRACK, SIDE_START, WALK, FILL, WIDTH, CENTRE, GUARD, VERIFY
  } mode_t;

  // Acquisition keeps the sweep tap in tap, the current run in left (start)
  // and right (length) and the best run in distance and width. A window keeps
  // the probe tap and its distance from home, and the two halves of the eye,
  // which hold the starting distances of the two sides before they are
  // measured. The eye width, the last shift of the centre and the drift
  // expected in the next window persist, and partial marks a width that is
  // only a lower bound because one of its edges has not been seen.
  typedef struct packed {
    mode_t      mode;
    logic [5:0] shift;
    logic [5:0] drift;
    logic [6:0] tap;
    logic [6:0] distance;
    logic [6:0] left;
    logic [6:0] right;
    logic [6:0] width;
    logic       side;
    logic       outward;
    logic       first;
    logic       clipped_left;
    logic       clipped_right;
    logic       partial;
  } entry_t;

  localparam int INDEX_BITS = LINKS > 1 ? $clog2(LINKS) : 1;

  // A probe ends at the receivers a cycle after it ends here, and its last
  // report passes the receiver's report register and the one here, so the
  // pass waits three cycles.
  localparam int REPORT_DELAY = 3;

  // window requests
  logic calibrate_sync;
  logic abort_sync;

  logic [1:0] request_seen;

  synchronizer #(.WIDTH(2)) request_sync (
    .clock (clock),
    .reset (reset),
    .in    ({calibrate, abort}),
    .out   (request_seen)
  );

  // The synchronizer drifts towards the core-clock source in placement, so a
  // register of its own carries the requests to the receivers along the edge.
  always_ff @(posedge clock) begin
    if (reset) {calibrate_sync, abort_sync} <= 2'b00;
    else       {calibrate_sync, abort_sync} <= request_seen;
  end

  // error blocks of 1024 symbols
  logic [11:0] block_count;
  logic        block_end;

  always_ff @(posedge clock) begin
    if (reset) begin
      block_count <= '0;
      block_end   <= 1'b0;
    end else begin
      block_end   <= block_count == 12'(BLOCK_CYCLES - 1);
      block_count <= block_count == 12'(BLOCK_CYCLES - 1) ? 12'd0 : block_count + 12'd1;
    end
  end

  // the reports of a whole side converge here, so each is registered first
  link_report_t [LINKS-1:0] report_held;

  always_ff @(posedge clock) report_held <= report;

  // per-link state, read and written once per pass
  entry_t entries [2 ** INDEX_BITS];

  typedef enum logic [1:0] {PASS, WAIT, SETTLE, PROBE} step_t;

  step_t                 step;
  logic [INDEX_BITS-1:0] index;
  logic [7:0]            count;
  logic                  probed;
  logic                  long_round;
  logic                  need_probe;
  logic                  need_pass;
  logic                  windowing;
  logic                  settle;
  logic                  probe_start;
  logic                  probe_active;

  // Comparison with a constant in gates, so that it does not take a second
  // carry chain behind a sum.
  function automatic logic at_least(logic [6:0] value, int bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 7; i++) result = bound[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // a side starts one tap inside its expected edge, never past the excursion
  function automatic logic [6:0] start_distance(logic [7:0] value);
    if (value[7]) return 7'd0;
    return at_least(value[6:0], EXCURSION - 1) ? 7'(EXCURSION - 1) : value[6:0];
  endfunction

  // A drift is expected only when the last two shifts of the centre went the
  // same way, and then by the smaller one. A phase step or a drift that stops
  // would otherwise put the next window's first probes a whole shift off.
  function automatic logic [5:0] expected_drift(logic [5:0] last, logic [5:0] earlier);
    if (last[5] != earlier[5]) return '0;
    if ($signed(last) < $signed(earlier)) return last[5] ? earlier : last;
    return last[5] ? last : earlier;
  endfunction

  function automatic logic [6:0] other_half(logic [7:0] value);
    if (value[7]) return 7'd0;
    return at_least(value[6:0], EXCURSION + 1) ? 7'(EXCURSION) : value[6:0];
  endfunction

  // Whether other_half(value) lies beyond found. The comparison is made on the
  // value before its limit, so that the carry chain does not wait for it.
  function automatic logic beyond(logic [7:0] value, logic [6:0] found);
    return !value[7] && value[6:0] > found && !at_least(found, EXCURSION);
  endfunction

  // sums of the entry and report just read, one carry chain each
  typedef struct packed {
    logic [6:0] tap_up;
    logic [6:0] tap_down;
    logic [6:0] distance_up;
    logic [6:0] distance_down;
    logic [6:0] run_up;
    logic       run_longer;
    logic [7:0] home_less;
    logic [7:0] home_more;
    logic [6:0] half;
    logic [7:0] left_start;
    logic [7:0] right_start;
    logic [7:0] rest_left;
    logic [7:0] rest_right;
    logic [6:0] width_sum;
    logic [7:0] run_end;
    logic [5:0] offset;
    logic [6:0] centre;
    logic [6:0] best_centre;
    logic       narrow;
    logic       high;
    logic       low;
    logic       at_limit;
    logic       tap_last;
    logic       right_zero;
    logic       distance_zero;
    logic [6:0] jump_down;
    logic [6:0] jump_up;
    logic [6:0] midpoint_down;
    logic [6:0] midpoint_up;
  } sums_t;

  // field values of every action, formed from the sums a cycle ahead of the action
  typedef struct packed {
    logic [6:0] tap_up;
    logic [6:0] half;
    logic [6:0] refresh_left;
    logic [6:0] refresh_right;
    logic [6:0] sweep_left;
    logic [6:0] sweep_right;
    logic [6:0] sweep_width;
    logic [6:0] sweep_distance;
    logic       run_low;
    logic       run_high;
    logic [6:0] best_centre;
    logic [6:0] guard_tap;
    logic [6:0] side_tap;
    logic [6:0] side_distance;
    logic [6:0] distance_up;
    logic [6:0] distance_down;
    logic [6:0] out_tap;
    logic [6:0] in_tap;
    logic [6:0] fill_left;
    logic [6:0] fill_right;
    logic [6:0] measured_width;
    logic [5:0] offset;
    logic [5:0] drift;
    logic [6:0] centre;
    logic       high;
    logic [6:0] jump_tap;
    logic [6:0] jump_midpoint;
  } prepared_t;

  // what the pass does to the link in hand
  typedef enum logic [4:0] {
    HOLD, RESTART, REFRESH, SWEEP, SWEEP_END, SWEEP_HALF, SWEEP_CENTRE, SWEEP_MOVE, ALIGN,
    OPEN, SIDE, STEP_OUT, STEP_IN, RECORD, FILL_EDGES, MEASURE, RECENTRE, JUMP, FINISH
  } action_t;

  // pipeline of a pass: read, sum, prepare and choose, act, write back
  entry_t        fetched;
  link_report_t  fetched_link;
  sums_t         sums;

  entry_t        held;
  link_report_t  held_link;
  sums_t         terms;
  prepared_t     preparation;
  action_t       choice;

  entry_t        current;
  link_report_t  link;
  prepared_t     prepared;
  action_t       action;
  entry_t        next;
  link_command_t order;

  entry_t        written;
  logic          written_returning;
  logic          written_in_window;

  always_comb begin
    logic [7:0] shift_wide;
    logic [7:0] drift_wide;
    logic [7:0] difference;
    logic [7:0] width_twice;

    shift_wide = {{2{fetched.shift[5]}}, fetched.shift};
    drift_wide = {{2{fetched.drift[5]}}, fetched.drift};

    sums.tap_up        = fetched.tap + 7'd1;
    sums.tap_down      = fetched.tap - 7'd1;
    sums.distance_up   = fetched.distance + 7'd1;
    sums.distance_down = fetched.distance - 7'd1;
    sums.run_up        = &fetched.right ? fetched.right : fetched.right + 7'd1;
    sums.run_longer    = fetched.right >= fetched.width;
    sums.home_less     = {1'b0, fetched_link.home} - {1'b0, fetched.distance};
    sums.home_more     = {1'b0, fetched_link.home} + {1'b0, fetched.distance};
    sums.half          = (fetched.width - 7'd1) >> 1;

    // Each side starts where the expected drift puts its edge, so a steady
    // drift costs no extra probes. The half of the last eye is in tap by then.
    sums.left_start  = {1'b0, fetched.tap} + ~drift_wide;
    sums.right_start = {1'b0, fetched.tap} + drift_wide;

    // an edge beyond a limit is placed one eye width from the other
    sums.rest_left  = {1'b0, fetched.width} + {1'b1, ~fetched.right};
    sums.rest_right = {1'b0, fetched.width} + {1'b1, ~fetched.left};

    width_twice    = {fetched.left, 1'b1} + {fetched.right, 1'b1};
    sums.width_sum = width_twice[7:1];

    // a best run that reaches an end of the line
    sums.run_end       = {1'b0, fetched.distance} + {1'b0, fetched.width};
    sums.distance_zero = fetched.distance == 7'd0;

    difference       = {1'b0, fetched.right} - {1'b0, fetched.left};
    sums.offset      = 6'(difference[7:1]);
    sums.centre      = fetched_link.home + 7'(shift_wide);
    sums.best_centre = fetched.distance + fetched.tap;

    sums.narrow        = !at_least(fetched.width, MIN_WINDOW);
    sums.high          = at_least(fetched.tap, HIGH_GUARD + 1);
    sums.low           = !at_least(fetched.tap, LOW_GUARD);
    sums.at_limit      = at_least(fetched.distance, EXCURSION)
                         || fetched.tap == (fetched.side ? 7'(TAPS - 1) : 7'd0);
    sums.tap_last      = fetched.tap == 7'(TAPS - 1);
    sums.right_zero    = fetched.right == 7'd0;
    sums.jump_down     = fetched.tap - 7'(UI_TAPS);
    sums.jump_up       = fetched.tap + 7'(UI_TAPS);
    sums.midpoint_down = fetched.tap - 7'(HALF_UI_TAPS);
    sums.midpoint_up   = fetched.tap + 7'(HALF_UI_TAPS);
  end

  // The limits, comparisons and selections behind the sums are taken here, a
  // cycle after the sums and beside the choice, so that the action only picks
  // between registers.
  always_comb begin
    logic [6:0] other_left;
    logic [6:0] other_right;
    logic       grows;

    preparation.tap_up        = terms.tap_up;
    preparation.half          = terms.half;
    preparation.best_centre   = terms.best_centre;
    preparation.distance_up   = terms.distance_up;
    preparation.distance_down = terms.distance_down;
    preparation.offset        = terms.offset;
    preparation.centre        = terms.centre;
    preparation.high          = terms.high;
    preparation.run_low       = terms.distance_zero;
    preparation.run_high      = terms.run_end == 8'(TAPS);

    // A side whose edge has never been seen starts at the excursion limit,
    // because the half of a partial width can lie far inside it.
    preparation.refresh_left  = held.partial && held.clipped_left ? 7'(EXCURSION - 1)
                                                                  : start_distance(terms.left_start);
    preparation.refresh_right = held.partial && held.clipped_right ? 7'(EXCURSION - 1)
                                                                   : start_distance(terms.right_start);

    // sweep of the whole line, one tap per long probe
    preparation.sweep_left     = held_link.clean && terms.right_zero ? held.tap : held.left;
    preparation.sweep_right    = held_link.clean ? terms.run_up : 7'd0;
    preparation.sweep_width    = held_link.clean && terms.run_longer ? terms.run_up : held.width;
    preparation.sweep_distance = !(held_link.clean && terms.run_longer) ? held.distance
                                 : terms.right_zero ? held.tap : held.left;

    // the gearbox finds the comma again, so no slip is needed here
    preparation.guard_tap = terms.high ? terms.jump_down : terms.low ? terms.jump_up : held.tap;

    // first probe of a side, clipped at the ends of the line
    if (!held.side) begin
      preparation.side_tap      = terms.home_less[7] ? 7'd0 : terms.home_less[6:0];
      preparation.side_distance = terms.home_less[7] ? held_link.home : held.distance;
    end else begin
      preparation.side_tap      = terms.home_more[7] ? 7'(TAPS - 1) : terms.home_more[6:0];
      preparation.side_distance = terms.home_more[7] ? ~held_link.home : held.distance;
    end

    preparation.out_tap = held.side ? terms.tap_up : terms.tap_down;
    preparation.in_tap  = held.side ? terms.tap_down : terms.tap_up;

    // A placed edge never lies inside the last clean probe of its walk,
    // which the entry holds then, so that a width that was too small grows.
    other_left             = other_half(terms.rest_left);
    other_right            = other_half(terms.rest_right);
    preparation.fill_left  = held.clipped_left && !held.clipped_right && beyond(terms.rest_left, held.left)
                             ? other_left : held.left;
    preparation.fill_right = held.clipped_right && !held.clipped_left && beyond(terms.rest_right, held.right)
                             ? other_right : held.right;

    // a placed edge never narrows the eye, and two found edges make it whole
    grows = !held.clipped_left && !held.clipped_right
            || !(held.clipped_left && held.clipped_right) && terms.width_sum > held.width;
    preparation.measured_width = grows ? terms.width_sum : held.width;
    preparation.drift          = expected_drift(terms.offset, held.shift);

    preparation.jump_tap      = terms.high ? terms.jump_down : terms.jump_up;
    preparation.jump_midpoint = terms.high ? terms.midpoint_down : terms.midpoint_up;
  end

  // chosen from the registered comparisons and the report
  always_comb begin
    logic result_long;
    logic result_short;
    logic found_clean;
    logic found_outward;

    found_clean   = held_link.clean;
    result_long   = probed && long_round && held_link.steady;
    result_short  = probed && !long_round && held_link.steady;
    found_outward = held.first ? found_clean : held.outward;

    choice = HOLD;
    if (held_link.returning) begin
      choice = HOLD;
    end else if (!held_link.acquiring && !held_link.aligned) begin
      choice = RESTART;
    end else if (held_link.aligned && !held_link.in_window) begin
      choice = REFRESH;
    end else begin
      case (held.mode)
        ACQUIRE:        if (result_long) choice = action_t'(terms.tap_last ? SWEEP_END : SWEEP);
        ACQUIRE_CENTRE: choice = action_t'(terms.narrow ? RESTART : SWEEP_HALF);
        ACQUIRE_GUARD:  choice = SWEEP_CENTRE;
        ACQUIRE_MOVE:   choice = SWEEP_MOVE;
        ACQUIRE_VERIFY: if (result_long) choice = action_t'(found_clean ? ALIGN : RESTART);
        TRACK:          choice = action_t'(held.first ? OPEN : REFRESH);
        SIDE_START:     choice = SIDE;
        WALK:
          if (result_short) begin
            if (found_outward && found_clean && !terms.at_limit) choice = STEP_OUT;
            else if (found_outward || found_clean) choice = RECORD;
            else if (terms.distance_zero) choice = RESTART;
            else choice = STEP_IN;
          end
        FILL:           choice = FILL_EDGES;
        WIDTH:          choice = MEASURE;
        CENTRE:         choice = action_t'(terms.narrow ? RESTART : RECENTRE);
        GUARD:          if (!held_link.moving) choice = action_t'(terms.high || terms.low ? JUMP : FINISH);
        VERIFY:         if (result_short) choice = action_t'(found_clean ? FINISH : RESTART);
        default:        choice = RESTART;
      endcase
    end
  end

  // next entry and command for each action
  always_comb begin
    logic clean;
    logic outward;

    clean   = link.clean;
    outward = current.first ? clean : current.outward;

    next        = current;
    order.kind  = COMMAND_NONE;
    order.tap   = current.tap;
    order.width = {1'b0, current.width};
    order.jump  = 1'b0;
    order.down  = 1'b0;

    case (action)
      RESTART: begin
        order.kind = COMMAND_RESTART;
        next.mode  = ACQUIRE;
        next.tap   = '0;
        next.right = '0;
        next.width = '0;
      end

      // halves of the last eye while tracking, ready for a window after two passes
      REFRESH: begin
        next.mode    = TRACK;
        next.tap     = prepared.half;
        next.left    = prepared.refresh_left;
        next.right   = prepared.refresh_right;
        next.outward = current.mode == TRACK;
        next.first   = current.mode == TRACK && current.outward;
      end

      SWEEP, SWEEP_END: begin
        next.left     = prepared.sweep_left;
        next.right    = prepared.sweep_right;
        next.width    = prepared.sweep_width;
        next.distance = prepared.sweep_distance;
        if (action == SWEEP_END) begin
          next.mode = ACQUIRE_CENTRE;
        end else begin
          next.tap   = prepared.tap_up;
          order.kind = COMMAND_MOVE;
          order.tap  = prepared.tap_up;
        end
      end

      SWEEP_HALF: begin
        next.tap           = prepared.half;
        next.mode          = ACQUIRE_GUARD;
        next.clipped_left  = prepared.run_low;
        next.clipped_right = prepared.run_high;
        next.partial       = prepared.run_low || prepared.run_high;
      end

      SWEEP_CENTRE: begin
        next.tap  = prepared.best_centre;
        next.mode = ACQUIRE_MOVE;
      end

      SWEEP_MOVE: begin
        order.kind = COMMAND_CENTRE;
        order.tap  = prepared.guard_tap;
        next.mode  = ACQUIRE_VERIFY;
      end

      ALIGN: begin
        order.kind   = COMMAND_ALIGN;
        next.mode    = TRACK;
        next.shift   = '0;
        next.drift   = '0;
        next.first   = 1'b0;
        next.outward = 1'b0;
      end

      OPEN: begin
        next.distance      = current.left;
        next.side          = 1'b0;
        next.clipped_left  = 1'b0;
        next.clipped_right = 1'b0;
        next.mode          = SIDE_START;
      end

      SIDE: begin
        next.first    = 1'b1;
        next.mode     = WALK;
        next.tap      = prepared.side_tap;
        next.distance = prepared.side_distance;
        order.kind    = COMMAND_MOVE;
        order.tap     = prepared.side_tap;
      end

      // out from a clean tap until a probe fails, in from a failing one until clean
      STEP_OUT: begin
        next.first    = 1'b0;
        next.outward  = 1'b1;
        next.distance = prepared.distance_up;
        next.tap      = prepared.out_tap;
        order.kind    = COMMAND_MOVE;
        order.tap     = prepared.out_tap;
        if (current.side) next.right = current.distance;
        else next.left = current.distance;
      end

      STEP_IN: begin
        next.first    = 1'b0;
        next.outward  = 1'b0;
        next.distance = prepared.distance_down;
        next.tap      = prepared.in_tap;
        order.kind    = COMMAND_MOVE;
        order.tap     = prepared.in_tap;
      end

      RECORD: begin
        if (clean) begin
          if (current.side) next.right = current.distance;
          else next.left = current.distance;
          if (outward && current.side) next.clipped_right = 1'b1;
          if (outward && !current.side) next.clipped_left = 1'b1;
        end
        next.side     = 1'b1;
        next.distance = current.right;
        next.mode     = mode_t'(current.side ? FILL : SIDE_START);
      end

      FILL_EDGES: begin
        next.left  = prepared.fill_left;
        next.right = prepared.fill_right;
        next.mode  = WIDTH;
      end

      MEASURE: begin
        next.width   = prepared.measured_width;
        next.partial = current.partial && (current.clipped_left || current.clipped_right);
        next.shift   = prepared.offset;
        next.drift   = prepared.drift;
        next.mode    = CENTRE;
      end

      RECENTRE: begin
        next.tap   = prepared.centre;
        next.mode  = GUARD;
        order.kind = COMMAND_CENTRE;
        order.tap  = prepared.centre;
      end

      // a centre past a guard moves one unit interval, with a bit slip that
      // only a last probe can check; a centre between two clean edges needs none
      JUMP: begin
        next.mode   = VERIFY;
        order.kind  = COMMAND_CENTRE;
        order.jump  = 1'b1;
        order.down  = prepared.high;
        order.tap   = prepared.jump_tap;
        order.width = {1'b0, prepared.jump_midpoint};
      end

      FINISH: begin
        order.kind   = COMMAND_DONE;
        next.mode    = TRACK;
        next.first   = 1'b0;
        next.outward = 1'b0;
      end

      default: ;
    endcase
  end

  // passes over the links, each followed by a probe round when one is needed
  logic                  fetching;
  logic [INDEX_BITS-1:0] fetch_index;
  logic                  preparing;
  logic [INDEX_BITS-1:0] prepare_index;
  logic                  deciding;
  logic [INDEX_BITS-1:0] decide_index;
  logic                  writing;
  logic [INDEX_BITS-1:0] write_index;

  // The state goes back a cycle after the decision, so that the memory's write
  // port is not at the end of the decision. A link is read again only in the
  // next pass.
  always_ff @(posedge clock) begin
    if (writing) entries[write_index] <= written;
  end

  always_ff @(posedge clock) begin
    fetched       <= entries[index];
    fetched_link  <= report_held[index];
    fetch_index   <= index;

    held          <= fetched;
    held_link     <= fetched_link;
    terms         <= sums;
    prepare_index <= fetch_index;

    current       <= held;
    link          <= held_link;
    prepared      <= preparation;
    action        <= choice;
    decide_index  <= prepare_index;

    written       <= next;
    written_returning <= link.returning;
    written_in_window <= link.in_window;
    write_index   <= decide_index;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      step         <= PASS;
      index        <= '0;
      fetching     <= 1'b0;
      preparing    <= 1'b0;
      deciding     <= 1'b0;
      writing      <= 1'b0;
      count        <= '0;
      probed       <= 1'b0;
      long_round   <= 1'b0;
      need_probe   <= 1'b0;
      need_pass    <= 1'b0;
      windowing    <= 1'b0;
      settle       <= 1'b0;
      probe_start  <= 1'b0;
      probe_active <= 1'b0;
      command      <= '0;
      select       <= '0;
    end else begin
      settle      <= 1'b0;
      probe_start <= 1'b0;
      select      <= '0;

      // In every cycle of a pass one link is read, and the three before it are
      // summed, decided and written back in turn.
      fetching <= 1'b0;
      if (step == PASS) begin
        fetching <= 1'b1;
        if (index == INDEX_BITS'(LINKS - 1)) begin
          index <= '0;
          count <= 8'd8;
          step  <= WAIT;
        end else begin
          index <= index + 1'b1;
        end
      end

      preparing <= fetching;
      deciding  <= preparing;
      writing   <= deciding;

      if (deciding) begin
        command              <= order;
        select[decide_index] <= 1'b1;
      end

      // The probe and pass requests are taken from the written entry, a cycle
      // after the command. The last link's are still in place well before the
      // wait below ends.
      if (writing && !written_returning) begin
        if (written.mode == ACQUIRE || written.mode == ACQUIRE_VERIFY || written.mode == WALK
            || written.mode == VERIFY)
          need_probe <= 1'b1;
        if (written.mode == WALK || written.mode == VERIFY)
          windowing <= 1'b1;
        if (written.mode == ACQUIRE_CENTRE || written.mode == ACQUIRE_GUARD || written.mode == ACQUIRE_MOVE
            || written.mode == SIDE_START || written.mode == FILL || written.mode == WIDTH
            || written.mode == CENTRE || (written.mode == TRACK && written_in_window))
          need_pass <= 1'b1;
      end

      case (step)
        // Commands take effect and a one-tap move ends. A link with a step
        // that needs no probe gets another pass at once, and the probing links
        // wait for it unchanged. A link still moving sits out the probe.
        WAIT:
          if (count != 8'd0) begin
            count <= count - 8'd1;
          end else begin
            probed     <= need_probe && !need_pass;
            long_round <= !windowing;
            need_probe <= 1'b0;
            need_pass  <= 1'b0;
            windowing  <= 1'b0;
            count      <= 8'(SETTLE_CYCLES);
            settle     <= need_probe && !need_pass;
            step       <= step_t'(need_probe && !need_pass ? SETTLE : PASS);
          end

        SETTLE:
          if (count != 8'd0) begin
            count <= count - 8'd1;
          end else begin
            probe_start  <= 1'b1;
            probe_active <= 1'b1;
            count        <= long_round ? 8'(LONG_PROBE + REPORT_DELAY) : 8'(SHORT_PROBE + REPORT_DELAY);
            step         <= PROBE;
          end

        // the probe ends early enough for its last report to reach the pass
        PROBE: begin
          if (count == 8'(REPORT_DELAY)) probe_active <= 1'b0;
          if (count != 8'd0) count <= count - 8'd1;
          else step <= PASS;
        end

        default: ;
      endcase
    end
  end

  always_comb begin
    control.calibrate    = calibrate_sync;
    control.abort        = abort_sync;
    control.settle_start = settle;
    control.probe_start  = probe_start;
    control.probe_active = probe_active;
    control.block_end    = block_end;
  end

endmodule
