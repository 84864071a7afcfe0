// Synthesis leaves one generic tristate cell, on the open-drain programn_n,
// which the ECP5 library does not model.
module \$_TBUF_ (
  input  logic A,
  input  logic E,
  output logic Y
);

  assign Y = E ? A : 1'bz;

endmodule

// The library's TRELLIS_IO compares T with z, which Verilator refuses on a pad
// that the testbench drives as well, so the netlist's pad cells are renamed to
// this model when the netlist is written.
module netlist_pad #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else begin : driven_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
