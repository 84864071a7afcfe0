module event_builder
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                     clock,
  input  logic                     reset,
  input  config_t                  settings,

  input  logic                     accept_valid,
  input  accept_t                  accept,
  input  logic [7:0]               accept_reset_count,
  input  logic [7:0]               resync_count,
  input  logic                     counter_seeded,
  input  logic [15:0]              crossing_time,

  input  descriptor_t [LINKS-1:0]  head,
  input  logic [LINKS-1:0]         head_valid,
  input  summary_t [LINKS-1:0][1:0] behind,
  input  logic [LINKS-1:0][1:0]     behind_valid,
  input  logic [LINKS-1:0]         link_up,
  output logic [LINKS-1:0]         pop,
  output logic [LINKS-1:0]         pop_read,

  input  logic [PROCESSORS-1:0]    port_ready,
  output logic                     announce,
  output logic [PROCESSOR_BITS-1:0] announced_processor,
  output event_header_t            announced_header,
  output logic                     issue,
  output event_t                   issued,
  output logic                     issued_skew_timed_out,
  output logic                     issued_delivery_timed_out,
  output logic                     issued_slipped,

  output logic                     seed,
  output logic [EVENT_BITS-1:0]    seed_value,
  output logic [6:0]               queue_level,

  output logic                     accept_lost,
  output logic [LINKS-1:0]         discarded,
  output logic [LINKS-1:0]         mismatched,
  output logic [LINKS-1:0]         emptied,
  output logic [LINKS-1:0]         skew_timed_out,
  output logic                     delivery_timed_out,
  output logic [LINKS-1:0]         slipped,
  output logic [LINKS-1:0]         slip_seen,
  output logic [7:0]               issue_latency
);

  typedef struct packed {
    logic [7:0] reset_count;
    accept_t    accept;
  } entry_t;

  // what every link is compared against, copied once per side
  typedef struct packed {
    logic                     valid;
    logic                     idle;
    logic                     known;
    logic                     wraps;
    logic [CROSSING_BITS-1:0] crossing;
    logic [CROSSING_BITS-1:0] newest;
    logic [EVENT_BITS-1:0]    event_number;
  } context_t;

  // the two accepts behind the expected one
  typedef struct packed {
    logic [1:0]                    valid;
    logic [1:0][CROSSING_BITS-1:0] crossing;
    logic [1:0][EVENT_BITS-1:0]    event_number;
  } following_t;

  localparam int QUEUE_BITS = $clog2(ACCEPT_QUEUE_DEPTH);

  function automatic logic [LINKS-1:0] side_links(bit right);
    logic [LINKS-1:0] links;
    for (int k = 0; k < LINKS; k++) links[k] = link_side(k) == right;
    return links;
  endfunction

  localparam logic [LINKS-1:0] LEFT  = side_links(1'b0);
  localparam logic [LINKS-1:0] RIGHT = side_links(1'b1);

  logic decision;
  logic seed_candidate;
  logic seed_now;

  logic                  base_valid;
  logic [EVENT_BITS-1:0] base;
  logic [EVENT_BITS-1:0] reference_event;
  logic                  reference_found;
  logic [EVENT_BITS-1:0] lowest_event;

  // accept queue
  // The memory feeds a prefetched stage of two registers (queue_output and
  // queue_second), so that the decision, the arming and the loads of the
  // expected register start at registers and the read pointer drives only the
  // memory address. An entry is read in the cycle after its write at the
  // earliest, so synthesis adds no bypass behind the memory output.
  (* no_rw_check *) entry_t queue_memory [ACCEPT_QUEUE_DEPTH];
  entry_t                 fetched_entry, queue_output, queue_second;
  logic [QUEUE_BITS-1:0]  write_pointer, read_pointer;
  logic [QUEUE_BITS:0]    queued_count, unread_count;
  logic                   fetched, output_valid, second_valid, fetch, shift;
  logic [1:0]             remaining;
  logic                   queue_full, queued, available, second_available, load, number_now;
  logic                   issue_now, fast_first, fast_second;

  entry_t                   expected;
  logic                     expected_valid;
  logic [CROSSING_BITS-1:0] newest_crossing;

  assign queue_level = 7'(queued_count) + 7'(expected_valid);
  assign queue_full  = queued_count[QUEUE_BITS] || (&queued_count[QUEUE_BITS-1:0] && expected_valid);
  assign queued      = accept_valid && !queue_full;

  // The next accept is loaded in the cycle of the decision, so that its copy
  // reaches both sides while the popped links settle. Both flags stay low in
  // the cycle after a load, which the decisions right behind another rely on.
  assign issue_now  = decision || fast_first || fast_second;
  assign load       = available && (!expected_valid || issue_now);
  assign number_now = !load && expected_valid && !expected.accept.numbered && base_valid;

  // prefetch
  // A read is started only while the memory output has somewhere to go in
  // the next cycle without counting on a load, which keeps the decision off
  // the memory's enable.
  assign fetch     = unread_count != '0 && !(fetched && second_valid);
  assign remaining = 2'(output_valid) + 2'(second_valid) - 2'(load);
  assign shift     = fetched && remaining != 2'd2;

  always_ff @(posedge clock) begin
    if (queued)
      queue_memory[write_pointer] <= {accept_reset_count, accept};
    if (fetch)
      fetched_entry <= queue_memory[read_pointer];
    if (load || !output_valid)
      queue_output <= second_valid ? queue_second : fetched_entry;
    if (load || !second_valid)
      queue_second <= fetched_entry;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_pointer    <= '0;
      read_pointer     <= '0;
      queued_count     <= '0;
      unread_count     <= '0;
      fetched          <= 1'b0;
      output_valid     <= 1'b0;
      second_valid     <= 1'b0;
      available        <= 1'b0;
      second_available <= 1'b0;
      expected_valid   <= 1'b0;
      newest_crossing  <= '0;
      accept_lost      <= 1'b0;
    end else begin
      if (queued) begin
        write_pointer   <= write_pointer + 1'b1;
        newest_crossing <= accept.crossing;
      end
      if (fetch) read_pointer <= read_pointer + 1'b1;
      accept_lost  <= accept_valid && queue_full;
      queued_count <= queued_count + (QUEUE_BITS + 1)'(queued) - (QUEUE_BITS + 1)'(load);
      unread_count <= unread_count + (QUEUE_BITS + 1)'(queued) - (QUEUE_BITS + 1)'(fetch);

      fetched          <= fetch || (fetched && !shift);
      output_valid     <= remaining != 2'd0 || shift;
      second_valid     <= remaining == 2'd2 || (shift && remaining == 2'd1);
      available        <= (remaining != 2'd0 || shift) && !load;
      second_available <= (remaining == 2'd2 || (shift && remaining == 2'd1)) && !load;

      // the accept behind two decided in consecutive cycles is passed over
      if (load) begin
        expected_valid <= !fast_second;
      end else if (decision || fast_first) begin
        expected_valid <= 1'b0;
      end
    end
  end

  // an unnumbered accept is numbered from the seed the cycle after it is loaded
  always_ff @(posedge clock) begin
    if (load) begin
      expected <= queue_output;
    end else if (number_now) begin
      expected.accept.numbered     <= 1'b1;
      expected.accept.event_number <= base + expected.accept.event_number;
    end
  end

  // comparison context
  // Each side compares against its own copy, placed among its links, because
  // one register driving all twenty comparisons spanned the die. The copy is
  // a cycle behind the expected accept and the reference. An accept being
  // queued is taken into the copy at once, so that a head which follows its
  // accept by a cycle is still judged against it.
  context_t current;

  assign current.valid        = expected_valid;
  assign current.idle         = !expected_valid && queued_count == '0 && !accept_valid;
  assign current.known        = expected.accept.numbered || reference_found;
  assign current.wraps        = queued ? accept.crossing < expected.accept.crossing
                                       : newest_crossing < expected.accept.crossing;
  assign current.crossing     = expected.accept.crossing;
  assign current.newest       = queued ? accept.crossing : newest_crossing;
  assign current.event_number = expected.accept.numbered ? expected.accept.event_number : reference_event;

  // The following copies take the output flags, which unlike available stay
  // up in the cycle after a load. In that cycle the two registers already hold
  // the accepts behind the new expected one, so the copies keep step with the
  // side contexts.
  following_t following;

  assign following.valid        = {second_valid && queue_second.accept.numbered,
                                   output_valid && queue_output.accept.numbered};
  assign following.crossing     = {queue_second.accept.crossing, queue_output.accept.crossing};
  assign following.event_number = {queue_second.accept.event_number, queue_output.accept.event_number};

  (* keep *) context_t   context_left, context_right;
  (* keep *) following_t following_left, following_right;

  (* keep *)
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      context_left    <= '0;
      context_right   <= '0;
      following_left  <= '0;
      following_right <= '0;
    end else begin
      context_left    <= current;
      context_right   <= current;
      following_left  <= following;
      following_right <= following;
    end
  end

  // per-link comparison, against the FIFO head itself
  logic [LINKS-1:0] up;
  logic [LINKS-1:0] next_ready, next_empty, next_discard, next_done, next_mismatch, next_error;
  logic [LINKS-1:0] next_first_head, next_first_past, next_first_behind, next_second_head, next_second_behind;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) up <= '0;
    else       up <= link_up & settings.link_enable[LINKS-1:0];
  end

  // The exact match, the window and the rejection of a present head are kept
  // as nets of their own, because the mapper otherwise built the discard flag
  // from the ready and done logic, up to ten LUT4 deep.
  logic [LINKS-1:0] crossing_same, number_same;
  (* keep *) logic [LINKS-1:0] exact_same, in_window, rejected;

  for (genvar k = 0; k < LINKS; k++) begin : expected_match
    logic [CROSSING_BITS-1:0] crossing;
    logic [EVENT_BITS-1:0]    number;
    logic [1:0]               crossing_equal;
    logic [2:0]               number_equal;

    assign crossing = link_side(k) ? context_right.crossing : context_left.crossing;
    assign number   = link_side(k) ? context_right.event_number : context_left.event_number;

    equal_groups #(.WIDTH(CROSSING_BITS)) crossing_compare (
      .a(head[k].crossing), .b(crossing), .equal(crossing_equal)
    );
    equal_groups #(.WIDTH(EVENT_BITS)) number_compare (
      .a(head[k].event_number), .b(number), .equal(number_equal)
    );

    assign crossing_same[k] = &crossing_equal;
    assign number_same[k]   = &number_equal;
    assign exact_same[k]    = &crossing_equal && &number_equal
                              && (link_side(k) ? context_right.known : context_left.known);
  end

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      context_t expect_here;
      logic     same_crossing, same_event, error, present;
      expect_here   = link_side(k) ? context_right : context_left;
      same_crossing = crossing_same[k];
      same_event    = expect_here.known && number_same[k];
      in_window[k]  = expect_here.wraps ? (head[k].crossing >= expect_here.crossing
                                           || head[k].crossing <= expect_here.newest)
                                        : (head[k].crossing >= expect_here.crossing
                                           && head[k].crossing <= expect_here.newest);
      error         = head[k].crc_error || head[k].code_error;
      present       = head_valid[k] && up[k] && expect_here.valid;

      next_ready[k]    = present && ((same_crossing && !error) || exact_same[k]);
      next_empty[k]    = present && !same_crossing && in_window[k] && !error;
      rejected[k]      = !in_window[k] || (error && !exact_same[k]);
      next_discard[k]  = head_valid[k] && (!up[k] || expect_here.idle || (expect_here.valid && rejected[k]));
      next_done[k]     = !up[k] || next_ready[k] || next_empty[k];
      next_mismatch[k] = !same_event && !error;
      next_error[k]    = error;
    end
  end

  // comparison with the two accepts behind the expected one
  // Only clean heads with the accept's own number count here, and a head is
  // empty for the first of them only if it belongs to the second, so every
  // event decided this way is one that the table above would complete.
  // A generate loop, because Icarus takes no part-select of a variably indexed head
  for (genvar k = 0; k < LINKS; k++) begin : following_match
    following_t behind_expected;
    summary_t   first;
    logic       clean, past;
    logic [3:0] head_first, behind_first, behind_second;
    logic [1:0] head_crossing;
    logic [2:0] head_number;

    assign behind_expected = link_side(k) ? following_right : following_left;
    assign first           = head[k][$bits(descriptor_t)-1:SLOT_BITS];

    // compares
    equal_groups #(.WIDTH(CROSSING_BITS + EVENT_BITS)) head_first_compare (
      .a({first.crossing, first.event_number}),
      .b({behind_expected.crossing[0], behind_expected.event_number[0]}), .equal(head_first)
    );
    equal_groups #(.WIDTH(CROSSING_BITS)) head_crossing_compare (
      .a(first.crossing), .b(behind_expected.crossing[1]), .equal(head_crossing)
    );
    equal_groups #(.WIDTH(EVENT_BITS)) head_number_compare (
      .a(first.event_number), .b(behind_expected.event_number[1]), .equal(head_number)
    );
    equal_groups #(.WIDTH(CROSSING_BITS + EVENT_BITS)) behind_first_compare (
      .a({behind[k][0].crossing, behind[k][0].event_number}),
      .b({behind_expected.crossing[0], behind_expected.event_number[0]}), .equal(behind_first)
    );
    equal_groups #(.WIDTH(CROSSING_BITS + EVENT_BITS)) behind_second_compare (
      .a({behind[k][1].crossing, behind[k][1].event_number}),
      .b({behind_expected.crossing[1], behind_expected.event_number[1]}), .equal(behind_second)
    );

    always_comb begin
      clean = !first.crc_error && !first.code_error;
      past  = head_valid[k] && up[k] && behind_expected.valid[1] && clean && &head_crossing;

      next_first_head[k]    = head_valid[k] && up[k] && behind_expected.valid[0] && clean && &head_first;
      next_first_past[k]    = past;
      next_first_behind[k]  = behind_valid[k][0] && up[k] && behind_expected.valid[0]
                              && !behind[k][0].crc_error && !behind[k][0].code_error && &behind_first;
      next_second_head[k]   = past && &head_number;
      next_second_behind[k] = behind_valid[k][1] && up[k] && behind_expected.valid[1]
                              && !behind[k][1].crc_error && !behind[k][1].code_error && &behind_second;
    end
  end

  logic [LINKS-1:0]                       class_ready, class_empty, class_discard, class_done;
  logic [LINKS-1:0]                       class_mismatch, class_error, class_up;
  logic [LINKS-1:0]                       class_first_head, class_first_past, class_first_behind;
  logic [LINKS-1:0]                       class_second_head, class_second_behind;
  logic [LINKS-1:0][SLOT_BITS-1:0]        class_slot;
  logic [LINKS-1:0][EVENT_BITS-1:0]       class_event;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      class_ready   <= '0;
      class_empty   <= '0;
      class_discard <= '0;
      class_done    <= '0;
      class_up      <= '0;
      class_first_head    <= '0;
      class_first_past    <= '0;
      class_first_behind  <= '0;
      class_second_head   <= '0;
      class_second_behind <= '0;
    end else begin
      class_ready   <= next_ready;
      class_empty   <= next_empty;
      class_discard <= next_discard;
      class_done    <= next_done;
      class_up      <= up;
      class_first_head    <= next_first_head;
      class_first_past    <= next_first_past;
      class_first_behind  <= next_first_behind;
      class_second_head   <= next_second_head;
      class_second_behind <= next_second_behind;
    end
  end

  always_ff @(posedge clock) begin
    class_mismatch <= next_mismatch;
    class_error    <= next_error;
    for (int k = 0; k < LINKS; k++) begin
      class_slot[k]  <= head[k].slot;
      class_event[k] <= head[k].event_number;
    end
  end

  // settling after a pop
  // A popped link's comparison is ignored for the two cycles after its pop:
  // the pop register and the FIFO head each take one before the comparison
  // sees the new head. A change of the expected accept holds every link for
  // three cycles, while it passes the side copies, the comparison and the
  // side reduction.
  logic [LINKS-1:0] hold;
  logic [LINKS-1:0] pop_now;
  logic             change;
  logic             global_hold;
  logic [1:0]       global_settle;

  assign change = load || issue_now || number_now;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      hold          <= '0;
      global_hold   <= 1'b1;
      global_settle <= 2'd3;
    end else begin
      hold          <= pop_now | pop;
      global_hold   <= change || global_settle > 2'd1;
      global_settle <= change ? 2'd3 : global_settle - 2'(global_settle != 2'd0);
    end
  end

  // side reduction
  // Each side reduces its own links into registers before the decision, so
  // no path runs from a link's comparison across the die into the decision.
  logic [LINKS-1:0] ready_now, empty_now, discard, done_now, clean_now, match_now;

  assign ready_now = class_ready & ~hold;
  assign empty_now = class_empty & ~hold;
  assign discard   = class_discard & ~hold;
  assign done_now  = class_done & ~hold;
  assign clean_now = ready_now & ~class_error;

  logic [LINKS-1:0]                 ready, waiting, mismatch, error;
  logic [LINKS-1:0][SLOT_BITS-1:0]  slot;
  logic [1:0]                       side_done, side_ready, side_clean, side_matched, side_up;
  logic [1:0][LINKS-1:0]            side_first, side_below, side_clean_links;
  logic [1:0]                       side_steady;

  assign match_now = ~class_up | (clean_now & ~mismatch);

  // Links ready for the first and second accept behind the expected one, if
  // the expected one is issued with the links now ready. A link that the
  // expected event pops offers the descriptor behind its head, and one that
  // both pop offers the one behind that.
  logic [LINKS-1:0] first_now, first_fits, second_fits, first_links, second_links;
  logic [1:0]       side_first_fits, side_second_fits;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      logic both, neither;
      first_now[k]   = !hold[k] && (ready_now[k] ? class_first_behind[k] : class_first_head[k]);
      first_fits[k]  = !class_up[k] || (!hold[k] && (ready_now[k] ? class_first_behind[k]
                                                                   : class_first_head[k] || class_first_past[k]));
      both           = ready_now[k] && first_now[k];
      neither        = !ready_now[k] && !first_now[k];
      second_fits[k] = !class_up[k] || (!hold[k] && ((both && class_second_behind[k])
                                                     || (neither && class_second_head[k])));
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      first_links      <= '0;
      second_links     <= '0;
      side_first_fits  <= '0;
      side_second_fits <= '0;
    end else begin
      first_links  <= first_now & class_up;
      second_links <= second_fits & class_up;
      for (int s = 0; s < 2; s++) begin
        logic [LINKS-1:0] links;
        links = (s == 1) ? RIGHT : LEFT;
        side_first_fits[s]  <= &(first_fits | ~links);
        side_second_fits[s] <= &(second_fits | ~links);
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      ready        <= '0;
      waiting      <= '0;
      side_done    <= '0;
      side_ready   <= '0;
      side_clean   <= '0;
      side_matched <= '0;
      side_up      <= '0;
    end else begin
      ready   <= ready_now;
      waiting <= class_up & ~ready_now & ~empty_now;
      for (int s = 0; s < 2; s++) begin
        logic [LINKS-1:0] links;
        links = (s == 1) ? RIGHT : LEFT;
        side_done[s]    <= &(done_now | ~links);
        side_ready[s]   <= |(ready_now & links);
        side_clean[s]   <= |(clean_now & links);
        side_matched[s] <= &(match_now | ~links);
        side_up[s]      <= |(class_up & links);
      end
    end
  end

  assign side_clean_links[0] = clean_now & LEFT;
  assign side_clean_links[1] = clean_now & RIGHT;

  // An unnumbered accept's links are compared with the lowest clean link's
  // number straight from the side registers, two cycles sooner than through
  // the reference register and the side copies.
  logic [LINKS-1:0] reference_same;

  for (genvar k = 0; k < LINKS; k++) begin : reference_match
    logic [2:0] number_equal;

    equal_groups #(.WIDTH(EVENT_BITS)) number_compare (
      .a(class_event[k]), .b(lowest_event), .equal(number_equal)
    );

    assign reference_same[k] = &number_equal;
  end

  always_ff @(posedge clock) begin
    mismatch <= expected.accept.numbered ? class_mismatch : ~reference_same & ~class_error;
    error    <= class_error;
    slot     <= class_slot;
    for (int s = 0; s < 2; s++) begin
      side_first[s] <= side_clean_links[s] & (~side_clean_links[s] + 1'b1);
      side_below[s] <= side_clean_links[s] ^ (side_clean_links[s] - 1'b1);
    end
  end

  // The number compare follows the lowest clean links by two cycles and the
  // reduction by three, so an unnumbered accept is decided only when neither
  // side's lowest clean link has moved in the last three cycles. The flag is
  // registered per side to keep the links' comparisons away from the
  // decision. side_below holds every link up to the last lowest one (all if
  // there was none), which spares the test a second carry chain.
  logic steady_before;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      side_steady   <= '0;
      steady_before <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++)
        side_steady[s] <= expected.accept.numbered || (side_clean_links[s] & side_below[s]) == side_first[s];
      steady_before <= &side_steady;
    end
  end

  // lowest clean link of each side, for the reference number
  // The event numbers are taken a cycle after the link is chosen, as a
  // priority multiplexer in one step took twice the logic. A pop in
  // between gives a wrong number for a cycle, which the steady flags cover.
  // The choice between the sides is registered beside them, from the same
  // one-hot links, so that it does not lie in front of the number compare.
  logic [1:0]                 side_found;
  logic [1:0][EVENT_BITS-1:0] side_event;
  logic                       left_lower;

  function automatic logic left_first(logic [LINKS-1:0] left, logic [LINKS-1:0] right);
    logic right_seen, found;
    right_seen = 1'b0;
    found      = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      found      |= left[k] && !right_seen;
      right_seen |= right[k];
    end
    return found;
  endfunction

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      side_found <= '0;
      left_lower <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) side_found[s] <= |side_first[s];
      left_lower <= left_first(side_first[0], side_first[1]);
    end
  end

  function automatic logic [EVENT_BITS-1:0] lowest_event_of(logic [LINKS-1:0] first);
    logic [EVENT_BITS-1:0] number;
    number = '0;
    for (int k = 0; k < LINKS; k++) number |= first[k] ? class_event[k] : '0;
    return number;
  endfunction

  always_ff @(posedge clock) begin
    side_event[0] <= lowest_event_of(side_first[0]);
    side_event[1] <= lowest_event_of(side_first[1]);
  end

  logic all_done, all_clean, any_ready, any_clean, any_up;

  assign all_done  = &side_done;
  assign all_clean = &side_matched;
  assign any_ready = |side_ready;
  assign any_clean = |side_clean;
  assign any_up    = |side_up;

  // timeouts
  logic        matched;
  logic [15:0] matched_since, expected_since;
  logic        skew_expired, delivery_expired, age_expired, closing;

  assign closing = skew_expired || delivery_expired || age_expired;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      matched          <= 1'b0;
      matched_since    <= '0;
      expected_since   <= '0;
      skew_expired     <= 1'b0;
      delivery_expired <= 1'b0;
      age_expired      <= 1'b0;
    end else if (load || issue_now) begin
      matched          <= 1'b0;
      expected_since   <= crossing_time;
      skew_expired     <= 1'b0;
      delivery_expired <= 1'b0;
      age_expired      <= 1'b0;
    end else begin
      if (!matched && any_ready && !global_hold) begin
        matched       <= 1'b1;
        matched_since <= crossing_time;
      end
      skew_expired     <= expected_valid && matched
                          && 16'(crossing_time - matched_since) >= settings.skew_timeout;
      delivery_expired <= expected_valid && !matched
                          && 16'(crossing_time - expected_since) >= settings.delivery_timeout;
      age_expired      <= expected_valid
                          && 16'(crossing_time - expected.accept.arrival) >= 16'(settings.age_limit);
    end
  end

  // port and reference
  logic [EVENT_BITS-1:0] event_number;
  logic                  selected_ready;
  logic                  reference_ok;

  assign event_number = expected.accept.numbered ? expected.accept.event_number
                      : reference_found          ? reference_event
                      :                            expected.accept.event_number;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) selected_ready <= 1'b0;
    else       selected_ready <= port_ready[event_number[PROCESSOR_BITS-1:0]];
  end

  // An unnumbered accept takes its number from the lowest link with a clean
  // match, the lower of the two sides' lowest links. A decision on it waits
  // until no change of the reference is pending and the lowest links are
  // steady. The number register itself is written on every change, as its
  // value counts only while reference_found is set, which keeps the decision
  // off its enable. reference_found follows side_found, so the reference
  // is dropped when no clean link is left, as when the only one goes down,
  // and the accept then keeps its own index. It falls a cycle after
  // side_found, a cycle in which steady_before still holds the decision.
  logic                  reference_change;
  logic                  reference_ok_next;

  assign lowest_event     = left_lower ? side_event[0] : side_event[1];
  assign reference_change = |side_found && !global_hold && (!reference_found || lowest_event != reference_event);

  assign reference_ok_next = expected.accept.numbered
                             || ((reference_found || !any_clean) && !reference_change
                                 && &side_steady && steady_before);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reference_event <= '0;
      reference_found <= 1'b0;
      reference_ok    <= 1'b0;
    end else begin
      reference_ok <= reference_ok_next && !load && !issue_now;
      if (reference_change) reference_event <= lowest_event;
      reference_found <= |side_found && !load && !issue_now && !global_hold;
    end
  end

  // decision
  assign decision = expected_valid && !global_hold && selected_ready && reference_ok && &side_steady
                    && (all_done || closing);
  assign seed_candidate = !expected.accept.numbered && !counter_seeded && !base_valid
                          && all_clean && any_up;
  assign seed_now       = decision && seed_candidate;

  // events right behind the expected one
  // A decision arms the next accept, and that one the accept behind it, when
  // every up link fits, the accepts are numbered for other crossbar lanes,
  // and the crossbar takes the expected event at once. Each is then decided
  // in the following cycle if its port is ready. Lane-mates are kept off this
  // path because the port of the second sees the first's claim two cycles
  // late. The headers go to the ports at once and the crossbar reads the
  // events four cycles apart.
  logic                   fast_allowed, first_armed, second_armed, second_chained;
  logic                   first_port_ready, second_port_ready;
  logic [LINKS-1:0]       first_taken, second_taken;
  logic [MAX_LINKS*SLOT_BITS-1:0] first_slots, second_slots;
  entry_t                 second_entry;
  logic                   crossbar_quiet;

  // The queue memory's outputs come late in the cycle, so the terms read from
  // them are kept apart and meet the rest in the last LUT4 of each arming
  // register. With the expected accept numbered, its number is event_number.
  (* keep *) logic fast_base, second_base;
  logic            first_queued, second_queued;

  assign fast_base     = decision && all_done && expected.accept.numbered && any_up && crossbar_quiet
                         && &side_first_fits && available;
  assign second_base   = fast_base && &side_second_fits && second_available;
  assign first_queued  = queue_output.accept.numbered
                         && queue_output.accept.event_number[PROCESSOR_BITS-2:0]
                            != expected.accept.event_number[PROCESSOR_BITS-2:0];
  assign second_queued = queue_second.accept.numbered
                         && queue_second.accept.event_number[PROCESSOR_BITS-2:0]
                            != expected.accept.event_number[PROCESSOR_BITS-2:0]
                         && queue_second.accept.event_number[PROCESSOR_BITS-2:0]
                            != queue_output.accept.event_number[PROCESSOR_BITS-2:0];
  assign fast_allowed  = fast_base && first_queued;

  assign fast_first  = first_armed && first_port_ready;
  assign fast_second = second_chained && second_port_ready && available && !expected_valid;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      first_armed       <= 1'b0;
      second_armed      <= 1'b0;
      second_chained    <= 1'b0;
      first_port_ready  <= 1'b0;
      second_port_ready <= 1'b0;
    end else begin
      first_armed       <= fast_allowed;
      second_armed      <= second_base && first_queued && second_queued;
      second_chained    <= second_armed && fast_first;
      first_port_ready  <= port_ready[queue_output.accept.event_number[PROCESSOR_BITS-1:0]];
      second_port_ready <= port_ready[second_entry.accept.event_number[PROCESSOR_BITS-1:0]];
    end
  end

  // A head discarded before the event behind takes it leaves that link
  // empty there, because the discard has already popped it.
  always_ff @(posedge clock) begin
    if (decision) begin
      second_entry <= queue_second;
      first_taken  <= first_links & ~discard;
      second_taken <= second_links & ~discard;
      for (int k = 0; k < LINKS; k++) begin
        first_slots[SLOT_BITS*k +: SLOT_BITS]  <= slot[k] + SLOT_BITS'(ready[k]);
        second_slots[SLOT_BITS*k +: SLOT_BITS] <= slot[k] + SLOT_BITS'(ready[k]) + SLOT_BITS'(first_links[k]);
      end
    end else if (fast_first) begin
      second_taken <= second_taken & ~discard;
    end
  end

  // pops
  // The decision counts ready links from a cycle before the discards, so a
  // link that goes down just then can be both. Its head is read for the event
  // and not counted as discarded.
  logic [LINKS-1:0] taken;

  assign taken   = (decision ? ready : '0) | (fast_first ? first_taken : '0) | (fast_second ? second_taken : '0);
  assign pop_now = taken | discard;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pop      <= '0;
      pop_read <= '0;
      announce <= 1'b0;
    end else begin
      pop      <= pop_now;
      pop_read <= taken;
      announce <= issue_now;
    end
  end

  // decided event
  event_t                         decided;
  logic [MAX_LINKS*SLOT_BITS-1:0] slots;
  logic                           limit_close, skew_close;
  logic [LINKS-1:0]               waiting_at_issue;

  always_comb begin
    slots = '0;
    for (int k = 0; k < LINKS; k++) slots[SLOT_BITS*k +: SLOT_BITS] = slot[k];
  end

  always_ff @(posedge clock) begin
    decided <= '0;
    if (fast_second) begin
      decided.processor                   <= second_entry.accept.event_number[PROCESSOR_BITS-1:0];
      decided.header.crossing             <= second_entry.accept.crossing;
      decided.header.event_number         <= second_entry.accept.event_number;
      decided.header.event_reset_count    <= second_entry.reset_count;
      decided.header.resync_count         <= resync_count;
      decided.header.empty_mask[LINKS-1:0] <= ~second_taken;
      decided.slot                        <= second_slots;
    end else if (fast_first) begin
      decided.processor                   <= expected.accept.event_number[PROCESSOR_BITS-1:0];
      decided.header.crossing             <= expected.accept.crossing;
      decided.header.event_number         <= expected.accept.event_number;
      decided.header.event_reset_count    <= expected.reset_count;
      decided.header.resync_count         <= resync_count;
      decided.header.empty_mask[LINKS-1:0] <= ~first_taken;
      decided.slot                        <= first_slots;
    end else begin
      decided.processor                      <= event_number[PROCESSOR_BITS-1:0];
      decided.header.crossing                <= expected.accept.crossing;
      decided.header.event_number            <= event_number;
      decided.header.event_reset_count       <= expected.reset_count;
      decided.header.resync_count            <= resync_count + 8'(seed_candidate);
      decided.header.empty_mask[LINKS-1:0]    <= ~ready;
      decided.header.mismatch_mask[LINKS-1:0] <= ready & mismatch;
      decided.header.error_mask[LINKS-1:0]    <= ready & error;
      decided.slot                           <= slots;
    end
    waiting_at_issue <= waiting;
    limit_close      <= !all_done && decision;
    skew_close       <= skew_expired;
  end

  assign announced_processor = decided.processor;
  assign announced_header    = decided.header;

  // crossbar issue
  // The crossbar reads each link for one event in any four cycles, so an
  // event decided right behind another waits here for its turn. The
  // transmitter reads link 0 of an event at least 23 core cycles after its
  // header reaches the port, and the crossbar has written it 15 cycles after
  // the issue, so the wait must stay below 8 cycles. Arming only behind an
  // event that the crossbar takes at once holds it to 3 and 6 cycles.
  event_t [1:0] held_event;
  logic   [1:0][2:0] held_flags;
  logic   [2:0] decided_flags;
  logic   [1:0] held_count;
  logic   [2:0] since_crossbar;
  logic         crossbar_free, push, take;

  // A decision with since_crossbar at 3 still finds the crossbar free, as its
  // event reaches it with the announce a cycle later.
  assign crossbar_free  = since_crossbar == 3'd4;
  assign crossbar_quiet = since_crossbar >= 3'd3 && held_count == '0;
  assign issue          = crossbar_free && (held_count != '0 || announce);
  assign issued         = held_count != '0 ? held_event[0] : decided;
  assign {issued_slipped, issued_delivery_timed_out, issued_skew_timed_out}
                        = held_count != '0 ? held_flags[0] : decided_flags;
  assign push           = announce && !(issue && held_count == '0);
  assign take           = issue && held_count != '0;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      held_count     <= '0;
      since_crossbar <= 3'd4;
    end else begin
      held_count     <= held_count + 2'(push) - 2'(take);
      since_crossbar <= issue ? 3'd1 : since_crossbar + 3'(since_crossbar != 3'd4);
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      held_event[0] <= held_count == 2'd2 ? held_event[1] : decided;
      held_flags[0] <= held_count == 2'd2 ? held_flags[1] : decided_flags;
    end else if (push && held_count == '0) begin
      held_event[0] <= decided;
      held_flags[0] <= decided_flags;
    end
    if (push && held_count != '0) begin
      held_event[1] <= decided;
      held_flags[1] <= decided_flags;
    end
  end

  // seeding
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      base_valid <= 1'b0;
      base       <= '0;
      seed       <= 1'b0;
      seed_value <= '0;
    end else begin
      seed <= seed_now;
      if (seed_now) begin
        base_valid <= 1'b1;
        base       <= reference_event - expected.accept.event_number;
        seed_value <= reference_event - expected.accept.event_number;
      end
    end
  end

  // counters and slips
  // These are taken from the decided event a cycle after the decision,
  // which keeps them off the decision's fan-out.
  logic [LINKS-1:0]      issued_ready, issued_mismatch;
  logic [LINKS-1:0][3:0] mismatch_run;
  logic [7:0]            latency;

  assign issued_ready    = ~decided.header.empty_mask[LINKS-1:0];
  assign issued_mismatch = decided.header.mismatch_mask[LINKS-1:0];

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      discarded          <= '0;
      mismatched         <= '0;
      emptied            <= '0;
      skew_timed_out     <= '0;
      delivery_timed_out <= 1'b0;
      slipped            <= '0;
      slip_seen          <= '0;
      mismatch_run       <= '0;
      latency            <= '0;
      issue_latency      <= '0;
    end else begin
      discarded          <= discard & ~taken;
      mismatched         <= announce ? issued_mismatch : '0;
      emptied            <= announce ? ~issued_ready : '0;
      skew_timed_out     <= (announce && limit_close && skew_close) ? waiting_at_issue : '0;
      delivery_timed_out <= announce && limit_close && !skew_close;
      slipped            <= '0;

      for (int k = 0; k < LINKS; k++) begin
        if (announce && issued_mismatch[k]) begin
          mismatch_run[k] <= mismatch_run[k] + 4'(mismatch_run[k] != 4'hF);
          if (settings.slip_threshold != 4'd0 && mismatch_run[k] + 4'd1 == settings.slip_threshold) begin
            slipped[k]   <= 1'b1;
            slip_seen[k] <= 1'b1;
          end
        end else if (announce && issued_ready[k]) begin
          mismatch_run[k] <= '0;
        end
      end

      // two stages lie between a head at the FIFO output and the reduction
      if (!all_done) latency <= 8'd3;
      else           latency <= latency + 8'(latency != 8'hFF);
      // an event decided right behind another shares its last head
      if (fast_first || fast_second) issue_latency <= issue_latency + 8'd1;
      else                           issue_latency <= all_done ? latency : 8'd0;
    end
  end

  // closure flags of the decided event
  // These are the terms of the pulses above taken a cycle early, so that the
  // flags leave from registers with the event and reach the crossbar issue
  // with it. No decision falls in the cycle of an announce, so mismatch_run
  // still holds the count that the slip pulse will use. A change of
  // slip_threshold in the decision cycle reaches the pulse but not the flag.
  // Events decided right behind another are complete and carry no flag.
  logic [LINKS-1:0] slip_due;

  always_comb begin
    for (int k = 0; k < LINKS; k++)
      slip_due[k] = settings.slip_threshold != 4'd0 && mismatch_run[k] + 4'd1 == settings.slip_threshold;
  end

  always_ff @(posedge clock) begin
    decided_flags <= '0;
    if (!fast_first && !fast_second)
      decided_flags <= {|(ready & mismatch & slip_due), !all_done && !skew_expired,
                        !all_done && skew_expired && |waiting};
  end

`ifndef SYNTHESIS
  int since_issue;
  longint cycle;
  longint announced_at [$];
  logic [2:0] announced_flags;
  logic [3:0] threshold_before, threshold_decided;

  // event flags against the counter pulses, while the slip threshold holds
  always @(posedge clock) begin
    announced_flags   <= reset || !announce ? 3'd0 : decided_flags;
    threshold_before  <= settings.slip_threshold;
    threshold_decided <= threshold_before;
  end

  // reads that met a write of their own entry
  always @(posedge clock) begin
    if (!reset) begin
      assert (!(fetch && queued && read_pointer == write_pointer))
        else $error("event_builder: queue entry read in the cycle of its write");
      assert (!(available && !output_valid) && !(second_available && !second_valid))
        else $error("event_builder: queue output flagged without an entry");
    end
  end

  // an decided event reaches the crossbar within 6 cycles
  always @(posedge clock) begin
    if (reset) begin
      cycle <= 0;
      announced_at.delete();
    end else begin
      if (announce) announced_at.push_back(cycle);
      if (issue) begin
        assert (announced_at.size() != 0 && cycle - announced_at[0] <= 6)
          else $error("event_builder: crossbar issue %0d cycles after the header",
                      announced_at.size() != 0 ? cycle - announced_at[0] : -1);
        if (announced_at.size() != 0) void'(announced_at.pop_front());
      end
      assert (!(push && held_count == 2'd2))
        else $error("event_builder: a third event waits for the crossbar");
      assert (pop_read == (announce ? issued_ready : '0))
        else $error("event_builder: links %b read, %b ready in the event", pop_read,
                    announce ? issued_ready : '0);
      assert ((taken & pop & ~pop_read) == '0)
        else $error("event_builder: links %b taken for an event after their discard", taken & pop & ~pop_read);
      assert (threshold_before != threshold_decided
              || {|slipped, delivery_timed_out, |skew_timed_out} == announced_flags)
        else $error("event_builder: event flags %03b, pulses %03b", announced_flags,
                    {|slipped, delivery_timed_out, |skew_timed_out});
      cycle <= cycle + 1;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      since_issue <= 4;
    end else begin
      if (issue) begin
        assert (since_issue >= 4)
          else $error("event_builder: issues %0d cycles apart", since_issue);
        since_issue <= 1;
      end else if (since_issue < 4) begin
        since_issue <= since_issue + 1;
      end
    end
  end
`endif

endmodule
