module equal_groups #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]           a,
  input  logic [WIDTH-1:0]           b,
  output logic [(WIDTH+7)/8-1:0]     equal
);

  localparam int GROUPS = (WIDTH + 7) / 8;

`ifdef SYNTHESIS
  // Mapped by hand, one LUT4 for each two bits and one for each four pairs,
  // because the LUT mapper spends about forty LUT4 on a 32-bit compare and
  // its flags. The caller ANDs the groups with its own conditions.
  localparam int PAIRS = 4 * GROUPS;

  logic [2*PAIRS-1:0] wide_a, wide_b;
  logic [PAIRS-1:0]   pair;

  always_comb begin
    wide_a = '0;
    wide_b = '0;
    wide_a[WIDTH-1:0] = a;
    wide_b[WIDTH-1:0] = b;
  end

  for (genvar p = 0; p < PAIRS; p++) begin : pair_compare
    if (2 * p < WIDTH) begin : used
      LUT4 #(.INIT(16'h9009)) same (
        .A(wide_a[2*p]), .B(wide_b[2*p]), .C(wide_a[2*p+1]), .D(wide_b[2*p+1]), .Z(pair[p])
      );
    end else begin : unused
      assign pair[p] = 1'b1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    LUT4 #(.INIT(16'h8000)) all (
      .A(pair[4*g]), .B(pair[4*g+1]), .C(pair[4*g+2]), .D(pair[4*g+3]), .Z(equal[g])
    );
  end
`else
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int TOP = 8 * g + 8 < WIDTH ? 8 * g + 7 : WIDTH - 1;
    assign equal[g] = a[TOP:8*g] == b[TOP:8*g];
  end
`endif

endmodule
