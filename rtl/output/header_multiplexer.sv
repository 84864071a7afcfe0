module header_multiplexer #(
  parameter int WIDTH = 8
) (
  input  logic [15:0][WIDTH-1:0] data,
  input  logic [3:0]             select,
  input  logic                   clear,
  output logic [WIDTH-1:0]       selected
);

`ifdef SYNTHESIS
  // The groups of link_multiplexer, with the clear in the spare input of the
  // last LUT4. The generic mapper took about 14 LUT4 a bit instead of 9.
  localparam logic [15:0] MUX2  = 16'hCACA;
  localparam logic [15:0] CLEAR = 16'h00CA;

  for (genvar b = 0; b < WIDTH; b++) begin : bit_slice
    logic [3:0] group_out, group_low, group_high;
    logic [1:0] pair_out;

    for (genvar g = 0; g < 4; g++) begin : group
      LUT4 #(.INIT(MUX2)) low (
        .A(data[4*g][b]), .B(data[4*g+1][b]), .C(select[0]), .D(1'b0), .Z(group_low[g])
      );
      LUT4 #(.INIT(MUX2)) high (
        .A(data[4*g+2][b]), .B(data[4*g+3][b]), .C(select[0]), .D(1'b0), .Z(group_high[g])
      );
      PFUMX wide (
        .ALUT(group_high[g]), .BLUT(group_low[g]), .C0(select[1]), .Z(group_out[g])
      );
    end

    for (genvar q = 0; q < 2; q++) begin : pair
      L6MUX21 wide (
        .D0(group_out[2*q]), .D1(group_out[2*q+1]), .SD(select[2]), .Z(pair_out[q])
      );
    end

    LUT4 #(.INIT(CLEAR)) last (
      .A(pair_out[0]), .B(pair_out[1]), .C(select[3]), .D(clear), .Z(selected[b])
    );
  end
`else
  assign selected = clear ? '0 : data[select];
`endif

endmodule
