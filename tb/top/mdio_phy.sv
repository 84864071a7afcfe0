`timescale 1ps/1ps

// Gigabit PHY as seen on its management pins: IEEE 802.3 clause 22 frames at
// PHY address ADDRESS. Every frame on the pins is also logged, whether the PHY
// answers or not, so that the testbench can check the frames of the master.
module mdio_phy #(
  parameter logic [4:0] ADDRESS         = 5'd1,
  parameter real        OUTPUT_DELAY_NS = 295.0
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic reset_n,
  input  logic link_up
);

  // registers 0 to 3 and 4, the rest read zero and take writes
  logic [15:0] registers [32];

  function automatic void defaults();
    foreach (registers[i]) registers[i] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h7949;
    registers[2] = 16'h0022;
    registers[3] = 16'h1622;
    registers[4] = 16'h01E1;
  endfunction

  // Register 1 bit 2 is held low from a link failure until register 1 is read,
  // and a reset counts as a failure.
  bit link_latched = 1'b0;

  initial defaults();

  always @(negedge reset_n) begin
    defaults();
    link_latched = 1'b0;
  end

  always @(negedge link_up) link_latched = 1'b0;

  // frames seen on the pins
  typedef struct {
    bit          write;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [15:0] data;
    int          preamble;
    bit          answered;
    realtime     start;
    realtime     finish;
  } frame_t;

  frame_t frames [$];
  int     violations = 0;
  int     reads_answered = 0;

  function automatic void violation(string what);
    violations++;
    if (violations <= 10) $display("PHY model at %.3f us: %s", $realtime / 1.0e6, what);
  endfunction

  // read data driven by the PHY
  logic drive = 1'b0;
  logic level = 1'b1;

  assign mdio = drive ? level : 1'bz;

  // mdc timing and master setup and hold
  realtime mdc_rise = -1.0e9;
  realtime mdc_fall = -1.0e9;
  realtime mdio_change = -1.0e9;
  bit      master_drives = 1'b1;

  always @(mdio) begin
    mdio_change = $realtime;
    if (master_drives && mdc && $realtime - mdc_rise < 10_000.0) violation("mdio changed within 10 ns after mdc rose");
  end

  always @(negedge mdc) begin
    if ($realtime - mdc_rise < 160_000.0) violation("mdc high for less than 160 ns");
    mdc_fall = $realtime;
  end

  // frame decoding on the rising edge
  int          ones = 0;
  int          position = -1;
  frame_t      frame;
  logic [13:0] header;

  always @(posedge mdc) begin
    logic bit_value;
    bit_value = mdio;
    if ($realtime - mdc_fall < 160_000.0) violation("mdc low for less than 160 ns");
    if ($realtime - mdc_rise < 400_000.0) violation("mdc period below 400 ns");
    if (master_drives && $realtime - mdio_change < 10_000.0) violation("mdio changed less than 10 ns before mdc rose");
    mdc_rise = $realtime;

    if (position < 0) begin
      // preamble, then start 01
      if (bit_value === 1'b1) begin
        ones++;
      end else if (bit_value === 1'b0 && ones > 0) begin
        if (ones < 32) violation($sformatf("preamble of %0d bits", ones));
        frame = '{default: '0};
        frame.preamble = ones;
        frame.start = $realtime;
        position = 1;
        header = '0;
        ones = 0;
      end else begin
        ones = 0;
      end
    end else begin
      position++;
      // position 1 was the start's 0; 2 its 1, 3-4 opcode, 5-9 PHY, 10-14 register, 15-16 turnaround, 17-32 data
      if (position <= 14) begin
        header = {header[12:0], bit_value};
        if (position == 2 && bit_value !== 1'b1) begin
          violation("start bits not 01");
          position = -1;
        end
        if (position == 4 && header[1:0] != 2'b10 && header[1:0] != 2'b01) begin
          violation($sformatf("opcode %b", header[1:0]));
          position = -1;
        end
        if (position == 14) begin
          frame.write = header[11:10] == 2'b01;
          frame.phy = header[9:5];
          frame.register = header[4:0];
          if (!frame.write) begin
            master_drives = 1'b0;
            frame.answered = reset_n === 1'b1 && frame.phy == ADDRESS;
            if (frame.answered) begin
              logic [15:0] value;
              value = registers[frame.register];
              if (frame.register == 5'd1) begin
                value[2] = link_latched;
                link_latched = link_up;
              end
              frame.data = value;
              answer(value);
            end
          end
        end
      end else if (position == 16 && frame.write && bit_value !== 1'b0) begin
        violation("write turnaround not 10");
      end else if (position >= 17) begin
        frame.data = {frame.data[14:0], bit_value};
        if (position == 32) begin
          frame.finish = $realtime;
          if (frame.write && reset_n === 1'b1 && frame.phy == ADDRESS && frame.register > 5'd3)
            registers[frame.register] = frame.data;
          if (!frame.write && frame.answered) reads_answered++;
          frames.push_back(frame);
          position = -1;
          ones = 0;
          master_drives = 1'b1;
        end
      end
    end
  end

  // the second turnaround bit and 16 data bits, each after the rising edge before its sample
  task automatic answer(logic [15:0] value);
    logic [16:0] line;
    line = {1'b0, value};
    fork
      begin
        @(posedge mdc);
        for (int i = 16; i >= 0; i--) begin
          #(OUTPUT_DELAY_NS * 1000.0);
          drive = 1'b1;
          level = line[i];
          @(posedge mdc);
        end
        #(OUTPUT_DELAY_NS * 1000.0);
        drive = 1'b0;
      end
    join_none
  endtask

endmodule
