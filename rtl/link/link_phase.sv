module link_phase
  import link_pkg::*;
(
  input  logic          clock,
  input  logic          reset,

  input  link_control_t control,
  input  link_command_t command,
  input  logic          select,
  output link_report_t  report,

  input  logic          decoded_valid,
  input  logic          decoded_error,
  input  logic          decoded_comma,
  input  logic          misaligned,
  input  logic          framer_busy,

  output logic          loadn,
  output logic          move,
  output logic          direction,
  output logic          realign,
  output logic          slip_early,
  output logic          slip_late,
  output logic          resync,
  output logic          framer_enable,

  output logic          calibration_done,
  output logic          aligned,
  output logic          lost,
  output logic [6:0]    tap,
  output logic [7:0]    window
);

  localparam int BLOCK_ERRORS    = 16;
  localparam int MISALIGNED_LOSS = 4;

  logic [6:0] target;
  logic [6:0] home;
  logic       turning;
  logic       acquiring;
  logic       in_window;
  logic       returning;
  logic       served;
  logic       settle_home;
  logic       jumping;
  logic       jump_down;
  logic       steady;
  logic       comma_seen;
  logic       dirty;
  logic       heard;
  logic [4:0] block_errors;
  logic [2:0] misaligned_count;

  // delay line position
  logic [7:0] gap;
  logic       at_rest;
  logic [6:0] midpoint;
  logic       past_half;
  logic       retarget;

  // The width of a centring command is loaded into `window` a cycle after the
  // command, from two registers formed beside the phase logic. `window` feeds
  // the register file through copies, which the placer draws away from here,
  // and the enable formed from the command crossed 3.82 ns to it on seed 3 of
  // run 25 (8.75 ns on the word clock).
  logic       window_load;
  logic [7:0] window_width;

  assign gap = {1'b0, target} - {1'b0, tap};

  // probe and loss state
  logic participating;
  logic take;
  logic tracking;
  logic loss;
  logic withdraw;

  assign participating = acquiring || (in_window && !returning);
  assign take          = select && !returning && !withdraw;
  assign tracking      = aligned && !in_window;
  assign loss          = tracking && (block_errors >= 5'(BLOCK_ERRORS) || misaligned_count >= 3'(MISALIGNED_LOSS));
  assign withdraw      = in_window && !returning && (control.abort || !control.calibrate);
  assign retarget      = (withdraw && !(jumping && past_half))
                         || (take && (command.kind == COMMAND_MOVE || command.kind == COMMAND_CENTRE
                                      || command.kind == COMMAND_RESTART));

  // the gearbox may move to the first comma of an acquisition probe only
  assign realign = acquiring && control.probe_active && !comma_seen;

  // An acquisition probe that decoded no symbol without an error had no signal
  // on the line, and it reports no result, so that the sweep waits at its tap.
  // A link that came back in the middle of a sweep would otherwise leave a run
  // that starts where the link returned instead of at an edge of its eye.
  always_comb begin
    report.acquiring = acquiring;
    report.aligned   = aligned;
    report.in_window = in_window;
    report.returning = returning;
    report.moving    = !at_rest;
    report.steady    = steady && (heard || !acquiring);
    report.clean     = comma_seen && !dirty;
    report.home      = home;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      loadn            <= 1'b0;
      at_rest          <= 1'b0;
      move             <= 1'b0;
      direction        <= 1'b0;
      turning          <= 1'b0;
      tap              <= '0;
      target           <= '0;
      home             <= '0;
      window           <= '0;
      window_load      <= 1'b0;
      window_width     <= '0;
      midpoint         <= '0;
      past_half        <= 1'b0;
      acquiring        <= 1'b0;
      aligned          <= 1'b0;
      lost             <= 1'b0;
      in_window        <= 1'b0;
      returning        <= 1'b0;
      served           <= 1'b0;
      settle_home      <= 1'b0;
      jumping          <= 1'b0;
      jump_down        <= 1'b0;
      slip_early       <= 1'b0;
      slip_late        <= 1'b0;
      resync           <= 1'b0;
      steady           <= 1'b0;
      comma_seen       <= 1'b0;
      dirty            <= 1'b0;
      heard            <= 1'b0;
      framer_enable    <= 1'b0;
      calibration_done <= 1'b0;
      block_errors     <= '0;
      misaligned_count <= '0;
    end else begin
      loadn      <= 1'b1;
      slip_early <= 1'b0;
      slip_late  <= 1'b0;
      resync     <= 1'b0;

      // One MOVE pulse every two cycles, DIRECTION set a cycle ahead. at_rest is
      // registered for timing and cleared at once by a new target.
      at_rest <= !retarget && gap == 8'd0 && !move && !turning && loadn;

      if (move) begin
        move <= 1'b0;
        tap  <= direction ? tap - 7'd1 : tap + 7'd1;
      end else if (turning) begin
        turning <= 1'b0;
      end else if (gap != 8'd0 && loadn) begin
        if (direction != gap[7]) begin
          direction <= gap[7];
          turning   <= 1'b1;
        end else begin
          move <= 1'b1;
        end
      end

      // arrival at a new centre, with the slip of a jump
      if (jumping && tap == midpoint) past_half <= 1'b1;

      if (settle_home && at_rest) begin
        home        <= tap;
        settle_home <= 1'b0;
        jumping     <= 1'b0;
        slip_early  <= jumping && jump_down;
        slip_late   <= jumping && !jump_down;
      end

      // probe, valid only if the line stood still from the start of the settling time
      if (control.settle_start) steady <= at_rest;
      else if (!at_rest) steady <= 1'b0;

      if (control.probe_start && participating) begin
        comma_seen <= 1'b0;
        dirty      <= 1'b0;
        heard      <= 1'b0;
        resync     <= 1'b1;
      end else if (control.probe_active) begin
        if (decoded_valid && decoded_comma) comma_seen <= 1'b1;
        if (decoded_valid && !decoded_error) heard <= 1'b1;
        if ((comma_seen && decoded_valid && decoded_error) || (misaligned && !realign))
          dirty <= 1'b1;
      end

      // errors while tracking
      if (!tracking || control.block_end) block_errors <= '0;
      else if (decoded_valid && decoded_error && !block_errors[4]) block_errors <= block_errors + 5'd1;
      if (!tracking || (decoded_valid && decoded_comma)) misaligned_count <= '0;
      else if (misaligned && !misaligned_count[2]) misaligned_count <= misaligned_count + 3'd1;

      if (loss) begin
        aligned <= 1'b0;
        lost    <= 1'b1;
      end

      // window entry, and the way back after an abort
      if (control.calibrate && !control.abort && !served && tracking && !framer_busy && !loss)
        in_window <= 1'b1;

      if (withdraw) begin
        returning <= 1'b1;
        if (!(jumping && past_half)) begin
          target      <= home;
          settle_home <= 1'b0;
          jumping     <= 1'b0;
        end
      end

      if (returning && at_rest && !settle_home) begin
        returning <= 1'b0;
        in_window <= 1'b0;
        served    <= 1'b1;
      end

      window_load  <= take && command.kind == COMMAND_CENTRE && !command.jump;
      window_width <= command.width;
      if (window_load) window <= window_width;

      // sequencer commands
      if (take) begin
        case (command.kind)
          COMMAND_MOVE:
            target <= command.tap;
          // a jump carries its midpoint in place of the width
          COMMAND_CENTRE: begin
            target      <= command.tap;
            settle_home <= 1'b1;
            jumping     <= command.jump;
            jump_down   <= command.down;
            midpoint    <= command.width[6:0];
            past_half   <= 1'b0;
          end
          COMMAND_ALIGN: begin
            aligned   <= 1'b1;
            lost      <= 1'b0;
            acquiring <= 1'b0;
          end
          COMMAND_DONE: begin
            in_window <= 1'b0;
            served    <= 1'b1;
          end
          COMMAND_RESTART: begin
            loadn       <= 1'b0;
            move        <= 1'b0;
            turning     <= 1'b0;
            tap         <= '0;
            target      <= '0;
            home        <= '0;
            acquiring   <= 1'b1;
            aligned     <= 1'b0;
            lost        <= lost || aligned;
            in_window   <= 1'b0;
            settle_home <= 1'b0;
            jumping     <= 1'b0;
          end
          default: ;
        endcase
      end

      // a request is answered once, at once by a link that is not aligned
      if (control.calibrate && !aligned) served <= 1'b1;
      if (!control.calibrate) served <= 1'b0;
      calibration_done <= control.calibrate && (served || !aligned);
      framer_enable    <= aligned && !in_window && !loss && !(take && command.kind == COMMAND_RESTART);
    end
  end

endmodule
