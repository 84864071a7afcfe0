module link_multiplexer #(
  parameter int LINKS = 20,
  parameter int WIDTH = 72
) (
  input  logic [LINKS-1:0][WIDTH-1:0] data,
  input  logic [4:0]                  select,
  output logic [WIDTH-1:0]            selected
);

`ifdef SYNTHESIS
  // Mapped by hand as four-input groups of two LUT4 and a PFUMX, pairs of groups
  // in an L6MUX21, and two LUT4 for the rest. The generic LUT mapper builds each
  // bit from about 18 LUT4 instead of 12.
  localparam int GROUPS = (LINKS + 3) / 4;
  localparam int PAIRS  = (GROUPS + 1) / 2;
  localparam logic [15:0] MUX2 = 16'hCACA;

  if (PAIRS > 3) begin : too_many_links
    $error("link_multiplexer: at most 24 links");
  end

  logic [4*GROUPS-1:0][WIDTH-1:0] padded;

  always_comb begin
    padded = '0;
    padded[LINKS-1:0] = data;
  end

  for (genvar b = 0; b < WIDTH; b++) begin : bit_slice
    logic [GROUPS-1:0]   group_out, group_low, group_high;
    logic [2:0]          pair_out;
    logic                first_two;

    // A last group of one or two links needs no PFUMX, since select[1] is
    // zero for both.
    for (genvar g = 0; g < GROUPS; g++) begin : group
      if (LINKS - 4*g == 1) begin : one
        assign group_out[g] = padded[4*g][b];
      end else if (LINKS - 4*g == 2) begin : two
        LUT4 #(.INIT(MUX2)) low (
          .A(padded[4*g][b]), .B(padded[4*g+1][b]), .C(select[0]), .D(1'b0), .Z(group_out[g])
        );
      end else begin : four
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
    end

    // nextpnr packs an L6MUX21 only from two PFUMX outputs, so a pair whose second
    // group has one or two links (group 5 at 22 links) takes a LUT4 instead.
    for (genvar q = 0; q < 3; q++) begin : pair
      if (2*q + 1 < GROUPS && LINKS - 4*(2*q + 1) > 2) begin : both
        L6MUX21 wide (
          .D0(group_out[2*q]), .D1(group_out[2*q+1]), .SD(select[2]), .Z(pair_out[q])
        );
      end else if (2*q + 1 < GROUPS) begin : short
        LUT4 #(.INIT(MUX2)) narrow (
          .A(group_out[2*q]), .B(group_out[2*q+1]), .C(select[2]), .D(1'b0), .Z(pair_out[q])
        );
      end else if (2*q < GROUPS) begin : single
        assign pair_out[q] = group_out[2*q];
      end else begin : none
        assign pair_out[q] = 1'b0;
      end
    end

    if (PAIRS == 1) begin : one_pair
      assign selected[b] = pair_out[0];
    end else begin : more_pairs
      LUT4 #(.INIT(MUX2)) lower (
        .A(pair_out[0]), .B(pair_out[1]), .C(select[3]), .D(1'b0), .Z(first_two)
      );
      if (PAIRS == 2) begin : two_pairs
        assign selected[b] = first_two;
      end else begin : three_pairs
        LUT4 #(.INIT(MUX2)) upper (
          .A(first_two), .B(pair_out[2]), .C(select[4]), .D(1'b0), .Z(selected[b])
        );
      end
    end
  end
`else
  assign selected = (select < 5'(LINKS)) ? data[select] : '0;
`endif

endmodule
