// read data appears two read clocks after the address: memory register, then output register
module buffer_memory #(
  parameter int WIDTH = 72,
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    write_clock,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_clock,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

`ifdef SYNTHESIS
  // Yosys leaves the output register in the fabric, so the blocks are placed
  // by hand with REGMODE_B "OUTREG". A read with CEB low holds the last word,
  // which the output register keeps presenting.
  localparam bit WIDE = WIDTH == 36 && ADDRESS_BITS == 9;
  localparam int BLOCKS = WIDE ? 0 : WIDTH / 18;

  if (!WIDE && (ADDRESS_BITS != 10 || WIDTH % 18 != 0)) begin : unsupported
    $error("buffer_memory: the DP16KD forms are 1K x 18 per block and one block of 512 x 36");
  end

  // 512 x 36: port A writes all 36 bits through both data inputs, and port B
  // reads them through both outputs. The low half leaves on DOA, which nextpnr
  // times with port A's register setting, so both ports take OUTREG.
  if (WIDE) begin : wide
    logic [13:0] address_a, address_b;

    assign address_a = {write_address, 5'b01111};
    assign address_b = {read_address, 5'b00000};

    DP16KD #(
      .DATA_WIDTH_A (36),
      .DATA_WIDTH_B (36),
      .REGMODE_A    ("OUTREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("AUTO")
    ) memory (
      .CLKA (write_clock), .CEA (write_enable), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
      .ADA9 (address_a[9]), .ADA8 (address_a[8]), .ADA7 (address_a[7]), .ADA6 (address_a[6]),
      .ADA5 (address_a[5]), .ADA4 (address_a[4]), .ADA3 (address_a[3]), .ADA2 (address_a[2]),
      .ADA1 (address_a[1]), .ADA0 (address_a[0]),
      .DIA17 (write_data[17]), .DIA16 (write_data[16]), .DIA15 (write_data[15]), .DIA14 (write_data[14]),
      .DIA13 (write_data[13]), .DIA12 (write_data[12]), .DIA11 (write_data[11]), .DIA10 (write_data[10]),
      .DIA9 (write_data[9]), .DIA8 (write_data[8]), .DIA7 (write_data[7]), .DIA6 (write_data[6]),
      .DIA5 (write_data[5]), .DIA4 (write_data[4]), .DIA3 (write_data[3]), .DIA2 (write_data[2]),
      .DIA1 (write_data[1]), .DIA0 (write_data[0]),
      .DOA17 (read_data[17]), .DOA16 (read_data[16]), .DOA15 (read_data[15]), .DOA14 (read_data[14]),
      .DOA13 (read_data[13]), .DOA12 (read_data[12]), .DOA11 (read_data[11]), .DOA10 (read_data[10]),
      .DOA9 (read_data[9]), .DOA8 (read_data[8]), .DOA7 (read_data[7]), .DOA6 (read_data[6]),
      .DOA5 (read_data[5]), .DOA4 (read_data[4]), .DOA3 (read_data[3]), .DOA2 (read_data[2]),
      .DOA1 (read_data[1]), .DOA0 (read_data[0]),

      .CLKB (read_clock), .CEB (read_enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
      .ADB9 (address_b[9]), .ADB8 (address_b[8]), .ADB7 (address_b[7]), .ADB6 (address_b[6]),
      .ADB5 (address_b[5]), .ADB4 (address_b[4]), .ADB3 (address_b[3]), .ADB2 (address_b[2]),
      .ADB1 (address_b[1]), .ADB0 (address_b[0]),
      .DIB17 (write_data[35]), .DIB16 (write_data[34]), .DIB15 (write_data[33]), .DIB14 (write_data[32]),
      .DIB13 (write_data[31]), .DIB12 (write_data[30]), .DIB11 (write_data[29]), .DIB10 (write_data[28]),
      .DIB9 (write_data[27]), .DIB8 (write_data[26]), .DIB7 (write_data[25]), .DIB6 (write_data[24]),
      .DIB5 (write_data[23]), .DIB4 (write_data[22]), .DIB3 (write_data[21]), .DIB2 (write_data[20]),
      .DIB1 (write_data[19]), .DIB0 (write_data[18]),
      .DOB17 (read_data[35]), .DOB16 (read_data[34]), .DOB15 (read_data[33]), .DOB14 (read_data[32]),
      .DOB13 (read_data[31]), .DOB12 (read_data[30]), .DOB11 (read_data[29]), .DOB10 (read_data[28]),
      .DOB9 (read_data[27]), .DOB8 (read_data[26]), .DOB7 (read_data[25]), .DOB6 (read_data[24]),
      .DOB5 (read_data[23]), .DOB4 (read_data[22]), .DOB3 (read_data[21]), .DOB2 (read_data[20]),
      .DOB1 (read_data[19]), .DOB0 (read_data[18])
    );
  end

  for (genvar block = 0; block < BLOCKS; block++) begin : ram
    logic [17:0] data_in, data_out;
    logic [13:0] address_a, address_b;

    assign data_in   = write_data[18 * block +: 18];
    assign address_a = {write_address, 2'b00, 2'b11};
    assign address_b = {read_address, 4'b0000};
    assign read_data[18 * block +: 18] = data_out;

    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("AUTO")
    ) memory (
      .CLKA (write_clock), .CEA (1'b1), .OCEA (1'b1), .WEA (write_enable), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
      .ADA9 (address_a[9]), .ADA8 (address_a[8]), .ADA7 (address_a[7]), .ADA6 (address_a[6]),
      .ADA5 (address_a[5]), .ADA4 (address_a[4]), .ADA3 (address_a[3]), .ADA2 (address_a[2]),
      .ADA1 (address_a[1]), .ADA0 (address_a[0]),
      .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
      .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
      .DIA9 (data_in[9]), .DIA8 (data_in[8]), .DIA7 (data_in[7]), .DIA6 (data_in[6]),
      .DIA5 (data_in[5]), .DIA4 (data_in[4]), .DIA3 (data_in[3]), .DIA2 (data_in[2]),
      .DIA1 (data_in[1]), .DIA0 (data_in[0]),
      .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (),
      .DOA9 (), .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (),
      .DOA1 (), .DOA0 (),

      .CLKB (read_clock), .CEB (read_enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
      .ADB9 (address_b[9]), .ADB8 (address_b[8]), .ADB7 (address_b[7]), .ADB6 (address_b[6]),
      .ADB5 (address_b[5]), .ADB4 (address_b[4]), .ADB3 (address_b[3]), .ADB2 (address_b[2]),
      .ADB1 (address_b[1]), .ADB0 (address_b[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
      .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB17 (data_out[17]), .DOB16 (data_out[16]), .DOB15 (data_out[15]), .DOB14 (data_out[14]),
      .DOB13 (data_out[13]), .DOB12 (data_out[12]), .DOB11 (data_out[11]), .DOB10 (data_out[10]),
      .DOB9 (data_out[9]), .DOB8 (data_out[8]), .DOB7 (data_out[7]), .DOB6 (data_out[6]),
      .DOB5 (data_out[5]), .DOB4 (data_out[4]), .DOB3 (data_out[3]), .DOB2 (data_out[2]),
      .DOB1 (data_out[1]), .DOB0 (data_out[0])
    );
  end
`else
  logic [WIDTH-1:0] memory [1 << ADDRESS_BITS];
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge write_clock) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    if (read_enable) read_word <= memory[read_address];
    read_data <= read_word;
  end
`endif

endmodule
