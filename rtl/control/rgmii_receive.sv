module rgmii_receive (
  input  logic       rx_clock,
  input  logic [3:0] rxd,
  input  logic       rx_ctl,

  input  logic       clock,
  input  logic       reset,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       frame_first,
  output logic       frame_end,
  output logic       frame_error
);

  logic reset_rx;

  reset_synchronizer rx_reset_sync (
    .clock(rx_clock), .reset_in(reset), .reset_out(reset_rx)
  );

  // ddr capture, rising edge first
  logic [4:0] pins, rising, falling;

  assign pins = {rx_ctl, rxd};

  for (genvar i = 0; i < 5; i++) begin : capture
    IDDRX1F pad_ddr (
      .D    (pins[i]),
      .SCLK (rx_clock),
      .RST  (1'b0),
      .Q0   (rising[i]),
      .Q1   (falling[i])
    );
  end

  logic [7:0] rx_byte;
  logic       rx_valid, rx_error;

  always_ff @(posedge rx_clock) begin
    rx_byte  <= {falling[3:0], rising[3:0]};
    rx_valid <= rising[4];
    rx_error <= rising[4] ^ falling[4];
  end

  // preamble and start of frame
  typedef enum logic [1:0] {HUNT, FRAME, DISCARD} rx_state_t;

  rx_state_t  rx_state;
  logic       push, push_first, error_seen;
  logic [9:0] push_word;

  always_ff @(posedge rx_clock or posedge reset_rx) begin
    if (reset_rx) begin
      rx_state   <= HUNT;
      push       <= 1'b0;
      push_word  <= '0;
      push_first <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      push <= 1'b0;

      case (rx_state)
        HUNT:
          if (rx_valid) begin
            if (rx_byte == 8'hD5) begin
              rx_state   <= FRAME;
              push_first <= 1'b1;
              error_seen <= rx_error;
            end else if (rx_byte != 8'h55 || rx_error) begin
              rx_state <= DISCARD;
            end
          end

        FRAME:
          if (rx_valid) begin
            push       <= 1'b1;
            push_word  <= {1'b0, push_first, rx_byte};
            push_first <= 1'b0;
            if (rx_error) error_seen <= 1'b1;
          end else begin
            push      <= 1'b1;
            push_word <= {1'b1, error_seen, 8'd0};
            rx_state  <= HUNT;
          end

        DISCARD:
          if (!rx_valid) rx_state <= HUNT;

        default: rx_state <= HUNT;
      endcase
    end
  end

  // to the ethernet clock through 16 words. the reader takes a word every
  // cycle and the two clocks differ by at most 200 ppm, so the writer never
  // checks for room and the pointers need no binary form.
  logic [9:0] crossing_memory [16];
  logic [3:0] write_gray, read_gray, write_gray_seen;
  logic       fifo_empty;
  logic [9:0] fifo_word;

  function automatic logic [3:0] gray_next(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  always_ff @(posedge rx_clock) begin
    if (push) crossing_memory[write_gray] <= push_word;
  end

  always_ff @(posedge rx_clock or posedge reset_rx) begin
    if (reset_rx)  write_gray <= '0;
    else if (push) write_gray <= gray_next(write_gray);
  end

  // read side held while either side is in reset, as reset_rx follows the
  // ethernet reset
  logic read_reset;

  reset_synchronizer rx_hold (
    .clock(clock), .reset_in(reset_rx), .reset_out(read_reset)
  );

  synchronizer #(.WIDTH(4)) write_sync (
    .clock(clock), .reset(read_reset), .in(write_gray), .out(write_gray_seen)
  );

  assign fifo_empty = write_gray_seen == read_gray;
  assign fifo_word  = crossing_memory[read_gray];

  always_ff @(posedge clock or posedge read_reset) begin
    if (read_reset)       read_gray <= '0;
    else if (!fifo_empty) read_gray <= gray_next(read_gray);
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      frame_first <= 1'b0;
      frame_end   <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      byte_valid  <= !fifo_empty && !fifo_word[9];
      frame_end   <= !fifo_empty && fifo_word[9];
      byte_data   <= fifo_word[7:0];
      frame_first <= !fifo_word[9] && fifo_word[8];
      frame_error <= fifo_word[9] && fifo_word[8];
    end
  end

endmodule
