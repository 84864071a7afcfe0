// Bad input for make multiplexer-check: a PFUMX model with its two inputs swapped,
// so the hand-mapped link multiplexer selects the wrong pair of links in every
// four-link group. The check must fail with it.

module PFUMX (
  input  logic ALUT, BLUT, C0,
  output logic Z
);
  assign Z = C0 ? BLUT : ALUT;
endmodule
