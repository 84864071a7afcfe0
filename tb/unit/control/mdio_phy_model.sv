`timescale 1ns/1ps

// clause 22 management interface of one PHY; registers 1 to 3 are read-only
module mdio_phy_model #(
  parameter logic [4:0] ADDRESS   = 5'd1,
  parameter int         OUTPUT_NS = 290
) (
  input  logic mdc,
  input  logic reset_n,
  inout  wire  mdio
);

  logic [15:0] registers [32];
  logic        drive = 0, value = 1;

  assign mdio = drive ? value : 1'bz;

  int frames = 0;
  int status_reads = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: phy model: %s", $time, message);
  endfunction

  initial begin
    foreach (registers[i]) registers[i] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h0022;
    registers[3] = 16'h1622;
  end

  // clock and data timing of clause 22
  realtime rise = -1000.0, fall = -1000.0, change = -1000.0;

  always @(posedge mdc) begin
    if ($realtime - fall < 160.0) fail($sformatf("mdc low for %.1f ns", $realtime - fall));
    if ($realtime - rise < 400.0) fail($sformatf("mdc period %.1f ns", $realtime - rise));
    if (!drive && $realtime - change < 10.0) fail("mdio set up less than 10 ns before mdc");
    rise = $realtime;
  end

  // an Ethernet reset cuts a frame and pulls the PHY reset low at once
  always @(negedge mdc) begin
    if (reset_n !== 1'b0 && $realtime - rise < 160.0) fail($sformatf("mdc high for %.1f ns", $realtime - rise));
    fall = $realtime;
  end

  always @(mdio) if (!drive) begin
    if ($realtime - rise < 10.0) fail("mdio held less than 10 ns after mdc");
    change = $realtime;
  end

  // frame decoder
  typedef enum {PREAMBLE, START, HEADER, TURNAROUND, DATA} phase_t;
  phase_t      phase = PREAMBLE;
  int          ones = 0, count = 0;
  logic [11:0] header;
  logic [15:0] data;
  bit          reading, answering;

  logic sample;

  always @(posedge mdc) begin
    sample = mdio;
    case (phase)
      PREAMBLE:
        if (sample === 1'b1) ones++;
        else begin
          if (ones < 32) fail($sformatf("preamble of %0d bits", ones));
          phase = START;
        end
      START:
        if (sample !== 1'b1) begin
          fail("start bits not 01");
          phase = PREAMBLE;
          ones  = 0;
        end else begin
          phase = HEADER;
          count = 0;
        end
      HEADER: begin
        header = {header[10:0], sample};
        count++;
        if (count == 12) begin
          reading   = header[11:10] == 2'b10;
          answering = reading && header[9:5] == ADDRESS && reset_n;
          if (header[11:10] != 2'b10 && header[11:10] != 2'b01) fail("operation not read or write");
          phase = TURNAROUND;
          count = 0;
          data  = registers[header[4:0]];
        end
      end
      TURNAROUND: begin
        count++;
        if (!reading && count == 2 && sample !== 1'b0) fail("write turnaround not 10");
        if (answering && count == 1) begin
          drive <= #(OUTPUT_NS) 1'b1;
          value <= #(OUTPUT_NS) 1'b0;
        end
        if (count == 2) begin
          phase = DATA;
          count = 0;
          if (answering) value <= #(OUTPUT_NS) data[15];
        end
      end
      DATA: begin
        if (!reading) data = {data[14:0], sample};
        count++;
        if (answering && count < 16) value <= #(OUTPUT_NS) data[15 - count];
        if (count == 16) begin
          if (answering) drive <= #(OUTPUT_NS) 1'b0;
          if (!reading && header[9:5] == ADDRESS && reset_n && (header[4:0] < 5'd1 || header[4:0] > 5'd3))
            registers[header[4:0]] = data;
          if (reading && header[9:5] == ADDRESS && header[4:0] == 5'd1) status_reads++;
          frames++;
          phase = PREAMBLE;
          ones  = 0;
        end
      end
    endcase
  end

  // A PHY in reset drops the frame it was decoding. An Ethernet reset pulls
  // the reset low in the middle of a frame, and the next one starts afresh.
  always @(negedge reset_n) begin
    phase = PREAMBLE;
    ones  = 0;
    drive <= 1'b0;
  end

endmodule
