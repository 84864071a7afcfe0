module rgmii_transmit (
  input  logic       clock,
  input  logic       reset,

  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_last,
  output logic       busy,

  output logic       tx_clock,
  output logic [3:0] txd,
  output logic       tx_ctl
);

  localparam int MIN_BYTES = 60;
  localparam int GAP_BYTES = 12;

  // frame bytes wait here while the preamble goes out
  logic [7:0][9:0] delay;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) delay <= '0;
    else       delay <= {delay[6:0], {byte_valid, byte_last, byte_data}};
  end

  // busy is registered beside the state, high while the state is not IDLE,
  // because the engine that reads it may be placed far away
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, CHECK, GAP} state_t;

  state_t      state;
  logic [10:0] count;
  logic [31:0] crc;
  logic [7:0]  out_data;
  logic        out_enable;
  logic        minimum;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state      <= IDLE;
      count      <= '0;
      crc        <= '1;
      out_data   <= '0;
      out_enable <= 1'b0;
      busy       <= 1'b0;
      minimum    <= 1'b0;
    end else begin
      // set from the byte before the 60th on, so that no compare of the
      // count stands before the state
      if ((state == DATA || state == PAD) && count == 11'(MIN_BYTES - 2)) minimum <= 1'b1;

      case (state)
        IDLE: begin
          out_enable <= 1'b0;
          if (byte_valid) begin
            state      <= PREAMBLE;
            busy       <= 1'b1;
            count      <= 11'd1;
            out_enable <= 1'b1;
            out_data   <= 8'h55;
          end
        end

        PREAMBLE: begin
          count    <= count + 1'b1;
          out_data <= count[2:0] == 3'd7 ? 8'hD5 : 8'h55;
          if (count[2:0] == 3'd7) begin
            state   <= DATA;
            count   <= '0;
            crc     <= '1;
            minimum <= 1'b0;
          end
        end

        DATA: begin
          out_data <= delay[7][7:0];
          crc      <= dmx_pkg::crc32_byte(crc, delay[7][7:0]);
          count    <= count + 1'b1;
          if (delay[7][8] && !minimum) begin
            state <= PAD;
          end else if (delay[7][8]) begin
            state <= CHECK;
            count <= '0;
          end
        end

        PAD: begin
          out_data <= 8'h00;
          crc      <= dmx_pkg::crc32_byte(crc, 8'h00);
          count    <= count + 1'b1;
          if (minimum) begin
            state <= CHECK;
            count <= '0;
          end
        end

        CHECK: begin
          out_data <= ~crc[7:0];
          crc      <= crc >> 8;
          count    <= count + 1'b1;
          if (count[1:0] == 2'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          out_enable <= 1'b0;
          count      <= count + 1'b1;
          if (count[3:0] == 4'(GAP_BYTES)) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

  // ddr output, low nibble on the rising edge
  // The clock leaves edge-aligned from the data's own clock and is then delayed
  // in its output cell. Every pin passes a delay cell, the data at tap 0, so
  // that the cells' fixed delay cancels and only the taps separate clock and
  // data.
  localparam int CLOCK_TAPS = 72;

  logic [3:0] txd_early;
  logic       tx_ctl_early, tx_clock_early;

  for (genvar i = 0; i < 4; i++) begin : data_pins
    ODDRX1F pad_ddr (
      .SCLK (clock), .RST (1'b0), .D0 (out_data[i]), .D1 (out_data[i + 4]), .Q (txd_early[i])
    );
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) pad_delay (.A (txd_early[i]), .Z (txd[i]));
  end

  ODDRX1F control_ddr (
    .SCLK (clock), .RST (1'b0), .D0 (out_enable), .D1 (out_enable), .Q (tx_ctl_early)
  );
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) control_delay (.A (tx_ctl_early), .Z (tx_ctl));

  ODDRX1F clock_ddr (
    .SCLK (clock), .RST (1'b0), .D0 (1'b1), .D1 (1'b0), .Q (tx_clock_early)
  );
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_TAPS)) clock_delay (.A (tx_clock_early), .Z (tx_clock));

endmodule
