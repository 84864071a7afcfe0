// Bad input for make equal-check: a LUT4 model with its A and D inputs
// swapped, so every pair compare tests the wrong bits. The check must fail
// with it.

module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (
  input  logic A, B, C, D,
  output logic Z
);
  assign Z = INIT[{A, C, B, D}];
endmodule
