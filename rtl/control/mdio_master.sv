module mdio_master #(
  parameter int POLL_INTERVAL = 1_250_000
) (
  input  logic        clock,
  input  logic        reset,

  // host frame: bit 26 write, bits 25-21 phy, 20-16 register, 15-0 data
  input  logic        start,
  input  logic [26:0] frame,
  output logic        pending,
  output logic [15:0] read_data,

  // link poll of register 1
  input  logic        poll_enable,
  input  logic [4:0]  poll_phy,
  input  logic        phy_running,
  output logic [15:0] link_value,
  output logic        link_valid,
  output logic [7:0]  polls,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int HALF_PERIOD = 25;
  localparam int LAST_CYCLE  = 2 * HALF_PERIOD - 1;

  logic mdio_seen;

  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) mdio_sync (
    .clock(clock), .reset(reset), .in(mdio_in), .out(mdio_seen)
  );

  // poll timer, running while the phy is out of reset and the poll is on
  // the end of the interval is flagged a cycle ahead, so POLL_INTERVAL must be at least 2
  logic [$clog2(POLL_INTERVAL)-1:0] timer;
  logic                             poll_due, timer_end;

  // frame
  logic [26:0] request;
  logic        running, polling, reading;
  logic [63:0] bits;
  logic [5:0]  position;
  logic [5:0]  divider;
  logic [15:0] data_in;

  // The mdc edges are flagged a cycle ahead and the bit places a cycle
  // behind, because each decode would otherwise stand before the enables of
  // the shift register and the data. The place changes only at a falling
  // edge, 50 cycles before it is next used.
  logic        rising, falling, last_bit, data_bit, released_bit;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      last_bit     <= 1'b0;
      data_bit     <= 1'b0;
      released_bit <= 1'b0;
    end else begin
      last_bit     <= position == 6'd63;
      data_bit     <= position >= 6'd48;
      released_bit <= position >= 6'd45;
    end
  end

  function automatic logic [63:0] frame_bits(logic write, logic [4:0] phy, logic [4:0] register_address,
                                             logic [15:0] data);
    return {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register_address,
            write ? 2'b10 : 2'b11, write ? data : 16'hFFFF};
  endfunction

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      timer       <= '0;
      timer_end   <= 1'b0;
      poll_due    <= 1'b0;
      request     <= '0;
      pending     <= 1'b0;
      read_data   <= '0;
      link_value  <= '0;
      link_valid  <= 1'b0;
      polls       <= '0;
      running     <= 1'b0;
      polling     <= 1'b0;
      reading     <= 1'b0;
      bits        <= '0;
      position    <= '0;
      divider     <= '0;
      data_in     <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
      rising      <= 1'b0;
      falling     <= 1'b0;
    end else begin
      if (!phy_running || !poll_enable) begin
        timer     <= '0;
        timer_end <= 1'b0;
        poll_due  <= 1'b0;
      end else if (timer_end) begin
        timer     <= '0;
        timer_end <= 1'b0;
        poll_due  <= 1'b1;
      end else begin
        timer     <= timer + 1'b1;
        timer_end <= timer == $bits(timer)'(POLL_INTERVAL - 2);
      end

      if (start && !pending) begin
        request <= frame;
        pending <= 1'b1;
      end

      // the host frame goes first, and a poll due meanwhile follows it
      if (!running && (pending || poll_due)) begin
        running     <= 1'b1;
        polling     <= !pending;
        reading     <= pending ? !request[26] : 1'b1;
        bits        <= pending ? frame_bits(request[26], request[25:21], request[20:16], request[15:0])
                               : frame_bits(1'b0, poll_phy, 5'd1, 16'h0000);
        position    <= '0;
        divider     <= '0;
        rising      <= 1'b0;
        falling     <= 1'b0;
        mdio_out    <= 1'b1;
        mdio_enable <= 1'b1;
        if (!pending) poll_due <= 1'b0;
      end

      // one bit per mdc period: out on the falling edge, in on the rising edge
      if (running) begin
        divider <= divider + 1'b1;
        rising  <= divider == 6'(HALF_PERIOD - 2);
        falling <= divider == 6'(LAST_CYCLE - 1);
        if (rising) begin
          mdc <= 1'b1;
          if (reading && data_bit) data_in <= {data_in[14:0], mdio_seen};
        end
        if (falling) begin
          mdc      <= 1'b0;
          divider  <= '0;
          position <= position + 1'b1;
          bits     <= bits << 1;
          mdio_out <= bits[62];
          if (reading && released_bit) mdio_enable <= 1'b0;
          if (last_bit) begin
            running     <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_enable <= 1'b0;
            if (polling) begin
              link_value <= data_in;
              link_valid <= 1'b1;
              polls      <= polls + 1'b1;
            end else begin
              pending <= 1'b0;
              if (reading) read_data <= data_in;
            end
          end
        end
      end
    end
  end

endmodule
