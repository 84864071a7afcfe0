`timescale 1ps/1ps

// The configuration clock pin is no port of the design, so this probe is bound
// into every USRMCLK and copies the pin to the testbench.
module flash_clock_probe (
  input logic clock,
  input logic tristate
);

  always @(clock or tristate) bench_pkg::flash_clock = tristate ? 1'b0 : clock;

endmodule

// 128 Mbit SPI NOR flash in mode 0 with 3-byte addresses, 256-byte pages and
// 4 KB and 64 KB erase sectors. Program and erase times are parameters so that
// a scenario can shorten them.
module spi_flash #(
  parameter logic [23:0] IDENTIFICATION     = 24'h20BA18,
  parameter real         PAGE_PROGRAM_NS    = 700_000.0,
  parameter real         SUBSECTOR_ERASE_NS = 45_000_000.0,
  parameter real         SECTOR_ERASE_NS    = 150_000_000.0,
  parameter real         OUTPUT_DELAY_NS    = 7.0
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  localparam int SIZE = 1 << 24;

  // contents, erased bytes are absent
  logic [7:0] memory [int];

  function automatic logic [7:0] read_byte(int address);
    int wrapped;
    wrapped = address & (SIZE - 1);
    return memory.exists(wrapped) ? memory[wrapped] : 8'hFF;
  endfunction

  function automatic void write_byte(int address, logic [7:0] value);
    memory[address & (SIZE - 1)] = value;
  endfunction

  // status register
  bit  write_enable = 1'b0;
  bit  in_progress = 1'b0;
  real done_at = 0.0;

  // counts the testbench reads
  int commands = 0;
  int programs = 0;
  int erases = 0;
  int violations = 0;
  logic [7:0] last_opcode = 8'h00;

  function automatic void violation(string what);
    violations++;
    if (violations <= 10) $display("flash model at %.3f us: %s", $realtime / 1.0e6, what);
  endfunction

  function automatic logic [7:0] status_byte();
    if (in_progress && $realtime >= done_at) begin
      in_progress = 1'b0;
      write_enable = 1'b0;
    end
    return {6'd0, write_enable, in_progress};
  endfunction

  // command shifting
  int         bits = 0;
  logic [7:0] shift_in = '0;
  logic [7:0] opcode = '0;
  int         address = 0;
  logic [7:0] page_data [$];
  logic [7:0] shift_out = 8'hFF;
  bit         driving = 1'b0;
  int         next_address = 0;

  initial miso = 1'b1;

  // bus timing at the flash pins
  realtime select_rise = -1.0e9;
  realtime clock_rise = -1.0e9;
  realtime mosi_change = -1.0e9;

  always @(mosi) begin
    mosi_change = $realtime;
    if (!cs_n && $realtime - clock_rise < 5000.0) violation("MOSI changed less than 5 ns after the rising clock");
  end

  always @(negedge cs_n) begin
    if (sck) violation("select fell with the clock high");
    if ($realtime - select_rise < 50_000.0) violation("select high for less than 50 ns");
    commands++;
    bits = 0;
    opcode = '0;
    address = 0;
    page_data.delete();
    driving = 1'b0;
  end

  always @(posedge cs_n) begin
    select_rise = $realtime;
    driving = 1'b0;
    miso <= #(OUTPUT_DELAY_NS * 1000.0) 1'b1;
    if (sck) violation("select rose with the clock high");
    if (bits >= 8) finish_command();
  end

  always @(posedge sck) if (!cs_n) begin
    if ($realtime - clock_rise < 20_000.0) violation("clock period below 20 ns");
    if ($realtime - mosi_change < 2000.0) violation("MOSI changed less than 2 ns before the rising clock");
    clock_rise = $realtime;
    shift_in = {shift_in[6:0], mosi};
    bits++;
    if (bits == 8) begin
      opcode = shift_in;
      last_opcode = shift_in;
    end else if (bits > 8 && bits <= 32) begin
      address = {address[22:0], mosi};
      if (bits == 32) next_address = address;
    end else if (bits > 32 && bits % 8 == 0 && opcode == 8'h02) begin
      page_data.push_back(shift_in);
    end
  end

  // data out, launched after the falling clock
  always @(negedge sck) if (!cs_n) begin
    bit start;
    start = 1'b0;
    if (bits % 8 == 0) begin
      case (opcode)
        8'h9F: if (bits >= 8 && bits < 32) begin
          shift_out = IDENTIFICATION[8 * (3 - bits / 8) +: 8];
          start = 1'b1;
        end
        8'h05: begin
          shift_out = status_byte();
          start = 1'b1;
        end
        8'h03: if (bits >= 32) begin
          shift_out = read_byte(next_address);
          next_address++;
          start = 1'b1;
        end
        default: ;
      endcase
      if (bits < 8) start = 1'b0;
      if (opcode != 8'h05 && in_progress && status_byte()[0]) start = 1'b0;
      driving = start;
    end else if (driving) begin
      shift_out = {shift_out[6:0], 1'b1};
    end
    if (driving) miso <= #(OUTPUT_DELAY_NS * 1000.0) shift_out[7];
  end

  // program and erase take effect when the select rises on a byte boundary
  task automatic finish_command();
    bit busy;
    busy = status_byte()[0];
    if (bits % 8 != 0) return;
    if (busy) return;
    case (opcode)
      8'h06: if (bits == 8) write_enable = 1'b1;
      8'h04: if (bits == 8) write_enable = 1'b0;
      8'h02: if (write_enable && bits >= 40) begin
        int page;
        int start;
        page = address & ~255;
        start = address & 255;
        // more than a page wraps, and only the last 256 bytes are kept
        while (page_data.size() > 256) begin
          void'(page_data.pop_front());
          start = (start + 1) & 255;
        end
        foreach (page_data[i]) begin
          int target;
          target = page + ((start + i) & 255);
          write_byte(target, read_byte(target) & page_data[i]);
        end
        programs++;
        in_progress = 1'b1;
        done_at = $realtime + PAGE_PROGRAM_NS * 1000.0;
      end
      8'h20, 8'hD8: if (write_enable && bits == 32) begin
        int size;
        int base;
        size = opcode == 8'h20 ? 4096 : 65536;
        base = address & ~(size - 1);
        for (int a = base; a < base + size; a++) if (memory.exists(a)) memory.delete(a);
        erases++;
        in_progress = 1'b1;
        done_at = $realtime + (opcode == 8'h20 ? SUBSECTOR_ERASE_NS : SECTOR_ERASE_NS) * 1000.0;
      end
      default: ;
    endcase
  endtask

endmodule
