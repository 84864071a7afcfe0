module half_multiplexer #(
  parameter int LINKS = 10,
  parameter int WIDTH = 9,
  // the last LUT4 ORs in merge rather than taking clear
  parameter bit MERGE = 1'b0
) (
  input  logic [LINKS-1:0][WIDTH-1:0] data,
  input  logic [3:0]                  select,
  input  logic                        clear,
  input  logic [WIDTH-1:0]            merge,
  output logic [WIDTH-1:0]            selected
);

  // Select 11 gives zero, which the merging half uses in place of a clear.
  if (LINKS < 9 || LINKS > 11) begin : unsupported
    $error("half_multiplexer: 9 to 11 links");
  end

`ifdef SYNTHESIS
  // The same groups as link_multiplexer, with the clear or the merge in the
  // spare input of the last LUT4, where it saves a LUT4 a bit behind it.
  localparam logic [15:0] MUX2  = 16'hCACA;
  localparam logic [15:0] CLEAR = 16'h00CA;
  localparam logic [15:0] OR2   = 16'hFFCA;

  logic [11:0][WIDTH-1:0] padded;

  always_comb begin
    padded = '0;
    padded[LINKS-1:0] = data;
  end

  for (genvar b = 0; b < WIDTH; b++) begin : bit_slice
    logic [2:0] group_out;
    logic [1:0] group_low, group_high;
    logic       pair_out;

    for (genvar g = 0; g < 2; g++) begin : group
      LUT4 #(.INIT(MUX2)) low (
        .A(padded[4*g][b]), .B(padded[4*g+1][b]), .C(select[0]), .D(1'b0), .Z(group_low[g])
      );
      LUT4 #(.INIT(MUX2)) high (
        .A(padded[4*g+2][b]), .B(padded[4*g+3][b]), .C(select[0]), .D(1'b0), .Z(group_high[g])
      );
      PFUMX wide (
        .ALUT(group_high[g]), .BLUT(group_low[g]), .C0(select[1]), .Z(group_out[g])
      );
    end

    L6MUX21 pair (.D0(group_out[0]), .D1(group_out[1]), .SD(select[2]), .Z(pair_out));

    // last group, zero for select 11
    if (LINKS == 9) begin : one
      LUT4 #(.INIT(16'h0202)) last (
        .A(padded[8][b]), .B(select[0]), .C(select[1]), .D(1'b0), .Z(group_out[2])
      );
    end else if (LINKS == 10) begin : two
      LUT4 #(.INIT(CLEAR)) last (
        .A(padded[8][b]), .B(padded[9][b]), .C(select[0]), .D(select[1]), .Z(group_out[2])
      );
    end else begin : three
      logic low, high;
      LUT4 #(.INIT(MUX2)) last_low (
        .A(padded[8][b]), .B(padded[9][b]), .C(select[0]), .D(1'b0), .Z(low)
      );
      LUT4 #(.INIT(MUX2)) last_high (
        .A(padded[10][b]), .B(padded[11][b]), .C(select[0]), .D(1'b0), .Z(high)
      );
      PFUMX wide (.ALUT(high), .BLUT(low), .C0(select[1]), .Z(group_out[2]));
    end

    LUT4 #(.INIT(MERGE ? OR2 : CLEAR)) last (
      .A(pair_out), .B(group_out[2]), .C(select[3]), .D(MERGE ? merge[b] : clear), .Z(selected[b])
    );
  end
`else
  always_comb begin
    selected = (select < 4'(LINKS)) ? data[select] : '0;
    if (MERGE) selected |= merge;
    else if (clear) selected = '0;
  end
`endif

endmodule
