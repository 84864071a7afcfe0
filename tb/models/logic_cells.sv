// Behavioural models of the three ECP5 logic cells that rtl/output/link_multiplexer.sv
// instantiates when it is compiled with SYNTHESIS: a LUT4 gives INIT[{D, C, B, A}],
// a PFUMX gives ALUT when C0 is high, and an L6MUX21 gives D1 when SD is high.

module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (
  input  logic A, B, C, D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule

module PFUMX (
  input  logic ALUT, BLUT, C0,
  output logic Z
);
  assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (
  input  logic D0, D1, SD,
  output logic Z
);
  assign Z = SD ? D1 : D0;
endmodule
