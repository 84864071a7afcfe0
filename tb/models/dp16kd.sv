`timescale 1ps/1ps

// The Yosys library declares DP16KD as a black box, which Verilator leaves
// undriven, so every block RAM of a netlist would read zero. Only equal port
// widths of 9, 18 and 36 are modelled, as synth_ecp5 and buffer_memory use
// them; any other form stops the run at time zero.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter [39:0] CSDECODE_A = "0b000",
  parameter [39:0] CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter integer WID = 0,
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam [64 * 320 - 1:0] INITVAL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // 1024 words of 18 bits, each two lanes of 9
  logic [17:0] words [0:1023];

  initial begin
    for (int i = 0; i < 1024; i++) words[i] = INITVAL[i * 20 +: 18];
    if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36))
      $fatal(1, "DP16KD model: port widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    // nextpnr times the low half of the 36-bit read on port A's register, so
    // the two settings must agree there
    if (DATA_WIDTH_A == 36 && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD model: the 36-bit form with REGMODE_A %s and REGMODE_B %s", REGMODE_A, REGMODE_B);
  end

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  wire clock_a  = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b  = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
  wire async_a  = RESETMODE == "ASYNC" && RSTA;
  wire async_b  = RESETMODE == "ASYNC" && RSTB;

  // read latches and output registers; at 36 bits port B reads both halves
  logic [17:0] latch_a = '0, output_a = '0;
  logic [35:0] latch_b = '0, output_b = '0;

  // at 9 bits the lane is address bit 3, at 18 bits and above bits 1:0
  // (and 3:2 at 36) are the byte enables
  function automatic logic [17:0] lane_read(logic [17:0] word, logic lane);
    return lane ? {9'd0, word[17:9]} : {9'd0, word[8:0]};
  endfunction

  // port A
  always @(posedge clock_a or posedge async_a) begin
    if (RSTA) begin
      latch_a  <= '0;
      output_a <= '0;
    end else begin
      if (OCEA) output_a <= latch_a;
      if (CEA && select_a) begin
        case (DATA_WIDTH_A)
          36: if (WEA) begin
            if (ADA0) words[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
            if (ADA1) words[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
            if (ADA2) words[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
            if (ADA3) words[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
          end
          18: if (WEA) begin
            if (ADA0) words[address_a[13:4]][8:0]  <= data_a[8:0];
            if (ADA1) words[address_a[13:4]][17:9] <= data_a[17:9];
            if (WRITEMODE_A == "WRITETHROUGH")
              latch_a <= {ADA1 ? data_a[17:9] : words[address_a[13:4]][17:9],
                           ADA0 ? data_a[8:0] : words[address_a[13:4]][8:0]};
            else if (WRITEMODE_A == "READBEFOREWRITE")
              latch_a <= words[address_a[13:4]];
          end else begin
            latch_a <= words[address_a[13:4]];
          end
          default: if (WEA) begin
            if (address_a[3]) words[address_a[13:4]][17:9] <= data_a[8:0];
            else              words[address_a[13:4]][8:0]  <= data_a[8:0];
            if (WRITEMODE_A == "WRITETHROUGH")
              latch_a <= {9'd0, data_a[8:0]};
            else if (WRITEMODE_A == "READBEFOREWRITE")
              latch_a <= lane_read(words[address_a[13:4]], address_a[3]);
          end else begin
            latch_a <= lane_read(words[address_a[13:4]], address_a[3]);
          end
        endcase
      end
    end
  end

  // port B
  always @(posedge clock_b or posedge async_b) begin
    if (RSTB) begin
      latch_b  <= '0;
      output_b <= '0;
    end else begin
      if (OCEB) output_b <= latch_b;
      if (CEB && select_b) begin
        case (DATA_WIDTH_B)
          36: latch_b <= {words[{address_b[13:5], 1'b1}], words[{address_b[13:5], 1'b0}]};
          18: if (WEB) begin
            if (ADB0) words[address_b[13:4]][8:0]  <= data_b[8:0];
            if (ADB1) words[address_b[13:4]][17:9] <= data_b[17:9];
            if (WRITEMODE_B == "WRITETHROUGH")
              latch_b <= {ADB1 ? data_b[17:9] : words[address_b[13:4]][17:9],
                           ADB0 ? data_b[8:0] : words[address_b[13:4]][8:0]};
            else if (WRITEMODE_B == "READBEFOREWRITE")
              latch_b <= words[address_b[13:4]];
          end else begin
            latch_b <= words[address_b[13:4]];
          end
          default: if (WEB) begin
            if (address_b[3]) words[address_b[13:4]][17:9] <= data_b[8:0];
            else              words[address_b[13:4]][8:0]  <= data_b[8:0];
            if (WRITEMODE_B == "WRITETHROUGH")
              latch_b <= {9'd0, data_b[8:0]};
            else if (WRITEMODE_B == "READBEFOREWRITE")
              latch_b <= lane_read(words[address_b[13:4]], address_b[3]);
          end else begin
            latch_b <= lane_read(words[address_b[13:4]], address_b[3]);
          end
        endcase
      end
    end
  end

  wire [35:0] read_b = REGMODE_B == "OUTREG" ? output_b : latch_b;
  wire [17:0] read_a = REGMODE_A == "OUTREG" ? output_a : latch_a;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_A == 36 ? read_b[17:0] : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? read_b[35:18] : read_b[17:0];

endmodule
