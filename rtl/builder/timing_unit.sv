module timing_unit
  import dmx_pkg::*;
#(
  parameter int LINKS = 20
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          reset_power,
  input  config_t                       settings,
  input  logic [6:0]                    busy_mask,
  input  logic                          calibration_request,

  input  logic                          accept_pin,
  input  logic                          crossing_reset_pin,
  input  logic                          event_reset_pin,

  output logic                          accept_valid,
  output accept_t                       accept,
  output logic [7:0]                    accept_reset_count,
  output logic                          accept_seen,
  output logic [CROSSING_BITS-1:0]      crossing,
  output logic [15:0]                   crossing_time,
  output logic                          phase,
  output logic                          crossing_aligned,

  output logic                          counter_seeded,
  output logic [7:0]                    event_reset_count,
  output logic [7:0]                    resync_count,
  input  logic                          seed,
  input  logic [EVENT_BITS-1:0]         seed_value,

  input  logic [LINKS-1:0][7:0]         fifo_fill,
  input  logic [PROCESSORS-1:0][3:0]    buffer_fill,
  input  logic [6:0]                    queue_level,
  input  logic                          clock_fault,
  input  logic [LINKS-1:0]              link_aligned,
  output logic [LINKS-1:0]              link_up,
  output logic [6:0]                    busy_sources,
  output logic                          busy,

  output logic                          calibrate,
  output logic                          abort,
  input  logic [LINKS-1:0]              calibration_done,
  output logic                          calibration_window,
  output logic                          calibration_completed,
  output logic                          calibration_aborted,

  output logic                          busy_crossing,
  output logic [PROCESSORS-1:0]         buffer_held,
  output logic                          resynchronized,
  output logic [15:0]                   window_last,
  output logic [15:0]                   window_longest
);

  // pins
  // The trigger launches these on the crossing clock, whose rising edges the
  // PLL aligns with rising core edges. They are therefore taken on the falling
  // core edge, a quarter crossing from any launch edge, by an IDDRX1F in each
  // pad's own I/O cell, whose Q1 presents that sample on the next rising edge.
  logic accept_sample, crossing_reset_sample, event_reset_sample;
  logic crossing_reset_previous;

  IDDRX1F accept_cell (
    .D (accept_pin), .SCLK (clock), .RST (1'b0), .Q0 (), .Q1 (accept_sample)
  );

  // The two counter resets are held low in reset, so a pulse sent then is
  // neither counted nor acted on. The phase stays at 0 in reset, and the H1
  // count would otherwise step in every cycle of the pulse. Both are held
  // alike, so that pulses launched together and still high at the first
  // falling edge after the release are taken in the same crossing: a
  // crossing-counter reset seen on the releasing edge alone would number the
  // crossing while its event-counter reset was dropped.
  IDDRX1F crossing_reset_cell (
    .D (crossing_reset_pin), .SCLK (clock), .RST (reset), .Q0 (), .Q1 (crossing_reset_sample)
  );

  IDDRX1F event_reset_cell (
    .D (event_reset_pin), .SCLK (clock), .RST (reset), .Q0 (), .Q1 (event_reset_sample)
  );

  always_ff @(posedge clock or posedge reset) begin
    if (reset) crossing_reset_previous <= 1'b0;
    else       crossing_reset_previous <= crossing_reset_sample;
  end

  // crossing phase
  // The first core cycle that sees a crossing-counter reset is phase 0 of the
  // crossing that carries it, and every later crossing follows two cycles apart.
  logic                     first;
  logic [CROSSING_BITS-1:0] crossing_next;
  logic                     aligned_next;

  assign first         = (crossing_reset_sample && !crossing_reset_previous) || (phase == 1'b0);
  assign crossing_next = crossing_reset_sample                      ? settings.crossing_offset
                       : crossing == CROSSING_BITS'(ORBIT - 1)       ? '0
                       :                                               crossing + 1'b1;
  assign aligned_next  = crossing_aligned || crossing_reset_sample;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      phase            <= 1'b0;
      crossing         <= '0;
      crossing_time    <= '0;
      crossing_aligned <= 1'b0;
    end else begin
      phase <= first;
      if (first) begin
        crossing         <= crossing_next;
        crossing_time    <= crossing_time + 1'b1;
        crossing_aligned <= aligned_next;
      end
    end
  end

  // event counter
  logic                  take_accept;
  logic [EVENT_BITS-1:0] counter, unnumbered;
  logic                  unnumbered_now;

  assign take_accept    = first && accept_sample && aligned_next;
  assign unnumbered_now = take_accept && !event_reset_sample && !counter_seeded;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      counter        <= '0;
      unnumbered     <= '0;
      counter_seeded <= 1'b0;
      accept_valid   <= 1'b0;
      accept_seen    <= 1'b0;
      accept         <= '0;
    end else begin
      accept_valid <= take_accept;
      accept_seen  <= first && accept_sample;

      if (take_accept) begin
        accept.crossing <= crossing_next;
        accept.arrival  <= crossing_time + 1'b1;
        if (event_reset_sample) begin
          accept.numbered     <= 1'b1;
          accept.event_number <= '0;
        end else if (counter_seeded) begin
          accept.numbered     <= 1'b1;
          accept.event_number <= counter;
        end else begin
          accept.numbered     <= 1'b0;
          accept.event_number <= unnumbered;
        end
      end

      if (first && event_reset_sample) begin
        counter_seeded <= 1'b1;
        counter        <= EVENT_BITS'(take_accept);
      end else if (seed && !counter_seeded) begin
        counter_seeded <= 1'b1;
        counter        <= seed_value + unnumbered + EVENT_BITS'(unnumbered_now);
      end else if (take_accept && counter_seeded) begin
        counter <= counter + 1'b1;
      end

      if (unnumbered_now) unnumbered <= unnumbered + 1'b1;
    end
  end

  // counts kept across core resets
  logic resync_now;

  assign resync_now = seed && !counter_seeded && !(first && event_reset_sample);

  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power) begin
      event_reset_count  <= '0;
      resync_count       <= '0;
      accept_reset_count <= '0;
      resynchronized     <= 1'b0;
    end else begin
      if (first && event_reset_sample)
        event_reset_count <= event_reset_count + 1'b1;
      if (resync_now)
        resync_count <= resync_count + 1'b1;
      if (take_accept)
        accept_reset_count <= event_reset_count + 8'(event_reset_sample);
      resynchronized <= resync_now;
    end
  end

  // link status
  logic [LINKS-1:0] aligned_seen, done_seen;
  logic             fault_seen;

  synchronizer #(.WIDTH(LINKS)) aligned_sync (
    .clock(clock), .reset(reset), .in(link_aligned), .out(aligned_seen)
  );
  synchronizer #(.WIDTH(LINKS)) done_sync (
    .clock(clock), .reset(reset), .in(calibration_done), .out(done_seen)
  );
  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) fault_sync (
    .clock(clock), .reset(reset), .in(clock_fault), .out(fault_seen)
  );

  always_ff @(posedge clock or posedge reset) begin
    if (reset) link_up <= '0;
    else       link_up <= aligned_seen & settings.link_enable[LINKS-1:0];
  end

  // busy sources
  logic                 fifo_high, buffer_high, queue_high, link_lost;
  logic [MAX_LINKS-1:0] link_enable;
  logic [LINKS-1:0]      fifo_over;
  logic [PROCESSORS-1:0] buffer_over;

  assign link_enable = settings.link_enable;

  // Each fill is compared beside its own FIFO or port, and only the flags cross
  // the die to the OR, which costs busy one core cycle.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      fifo_over   <= '0;
      buffer_over <= '0;
    end else begin
      for (int k = 0; k < LINKS; k++)
        fifo_over[k] <= link_enable[k] && fifo_fill[k] >= settings.fifo_watermark;
      for (int p = 0; p < PROCESSORS; p++)
        buffer_over[p] <= buffer_fill[p] >= settings.buffer_watermark;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      fifo_high    <= 1'b0;
      buffer_high  <= 1'b0;
      queue_high   <= 1'b0;
      link_lost    <= 1'b0;
      busy_sources <= '1;
      busy         <= 1'b1;
    end else begin
      fifo_high    <= |fifo_over;
      buffer_high  <= |buffer_over;
      queue_high   <= queue_level >= settings.queue_watermark;
      link_lost    <= |(settings.link_enable[LINKS-1:0] & ~aligned_seen);
      busy_sources <= {calibration_window, !crossing_aligned, link_lost, fault_seen,
                       queue_high, buffer_high, fifo_high};
      busy         <= |(busy_sources & ~busy_mask);
    end
  end

  // crossings with busy raised, and with each buffer at its watermark
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy_crossing <= 1'b0;
      buffer_held   <= '0;
    end else begin
      busy_crossing <= first && busy;
      for (int p = 0; p < PROCESSORS; p++)
        buffer_held[p] <= first && buffer_fill[p] >= settings.buffer_watermark;
    end
  end

  // calibration windows
  typedef enum logic [2:0] {IDLE, DRAIN, WORK, RETURN} window_state_t;

  window_state_t state;
  logic [31:0]   interval_count;
  logic [15:0]   quiet_count;
  logic [15:0]   window_count;
  logic [15:0]   window_crossings;
  logic          all_done, none_done;

  assign all_done  = &(done_seen | ~link_up);
  assign none_done = !(|(done_seen & link_up));

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state                 <= IDLE;
      interval_count        <= '0;
      quiet_count           <= '0;
      window_count          <= '0;
      window_crossings      <= '0;
      calibrate             <= 1'b0;
      abort                 <= 1'b0;
      calibration_window    <= 1'b0;
      calibration_completed <= 1'b0;
      calibration_aborted   <= 1'b0;
    end else begin
      calibration_completed <= 1'b0;
      calibration_aborted   <= 1'b0;

      if (!calibration_window)
        window_crossings <= '0;
      else if (first && window_crossings != '1)
        window_crossings <= window_crossings + 1'b1;

      case (state)
        IDLE: begin
          if (first) interval_count <= interval_count + 1'b1;
          if (calibration_request
              || (settings.calibration_interval != '0 && interval_count >= settings.calibration_interval)) begin
            state              <= DRAIN;
            calibration_window <= 1'b1;
            quiet_count        <= '0;
          end
        end

        // busy is up; wait for the queue to empty and the trigger to fall quiet
        DRAIN: begin
          if (first && accept_sample)
            quiet_count <= '0;
          else if (first && quiet_count != '1)
            quiet_count <= quiet_count + 1'b1;
          if (queue_level == '0 && quiet_count >= settings.quiet_time && none_done) begin
            state        <= WORK;
            calibrate    <= 1'b1;
            window_count <= '0;
          end
        end

        WORK: begin
          if (first) window_count <= window_count + 1'b1;
          if (first && accept_sample) begin
            state               <= RETURN;
            abort               <= 1'b1;
            calibration_aborted <= 1'b1;
          end else if (all_done || window_count >= settings.window_limit) begin
            state                 <= IDLE;
            calibrate             <= 1'b0;
            calibration_window    <= 1'b0;
            calibration_completed <= 1'b1;
            interval_count        <= '0;
          end
        end

        // receivers return to their centres and report done
        RETURN: begin
          if (first) window_count <= window_count + 1'b1;
          if (all_done || window_count >= settings.window_limit) begin
            state              <= IDLE;
            calibrate          <= 1'b0;
            abort              <= 1'b0;
            calibration_window <= 1'b0;
            interval_count     <= '0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // lengths of completed windows, kept across core resets
  always_ff @(posedge clock or posedge reset_power) begin
    if (reset_power) begin
      window_last    <= '0;
      window_longest <= '0;
    end else if (calibration_completed) begin
      window_last <= window_crossings;
      if (window_crossings > window_longest) window_longest <= window_crossings;
    end
  end

endmodule
