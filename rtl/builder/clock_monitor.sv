module clock_monitor #(
  parameter int WINDOW = 256,
  parameter int LOW    = 46,
  parameter int HIGH   = 57
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        clock_reference,
  input  logic        pll_locked,
  input  logic [23:0] stable_time,
  output logic        clock_present,
  output logic        locked,
  output logic        clock_good,
  output logic        clock_lost
);

  // The pad is divided, not a PLL output, because a PLL can keep its outputs
  // running after its reference stops. Bit 3 toggles every 8 crossing periods
  // (199.6 ns), about 51 changes in a 256-cycle window of the monitor clock.
  logic [3:0] divider = '0;

  always_ff @(posedge clock_reference) divider <= divider + 1'b1;

  logic toggle_seen, lock_seen;
  logic toggle_previous;

  synchronizer #(.WIDTH(2)) reference_to_monitor (
    .clock(clock), .reset(reset), .in({divider[3], pll_locked}), .out({toggle_seen, lock_seen})
  );

  // edges per window
  logic [$clog2(WINDOW)-1:0] window_count;
  logic [7:0]                edges;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      toggle_previous <= 1'b0;
      window_count    <= '0;
      edges           <= '0;
      clock_present   <= 1'b0;
    end else begin
      toggle_previous <= toggle_seen;
      window_count    <= window_count + 1'b1;
      if (window_count == '1) begin
        clock_present <= edges >= 8'(LOW) && edges <= 8'(HIGH);
        edges         <= 8'(toggle_seen != toggle_previous);
      end else if (toggle_seen != toggle_previous && edges != '1) begin
        edges <= edges + 1'b1;
      end
    end
  end

  // stable time
  logic [23:0] stable_count;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      locked       <= 1'b0;
      stable_count <= '0;
      clock_good   <= 1'b0;
      clock_lost   <= 1'b0;
    end else begin
      locked <= lock_seen;
      if (!clock_present || !locked) begin
        stable_count <= '0;
        clock_good   <= 1'b0;
      end else if (stable_count >= stable_time) begin
        clock_good <= 1'b1;
      end else begin
        stable_count <= stable_count + 1'b1;
      end
      clock_lost <= clock_good && (!clock_present || !locked);
    end
  end

endmodule
