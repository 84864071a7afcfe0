// Port declaration of the ECP5 bidirectional buffer, which the tool's cell list
// for the frontend lacks. Synthesis maps it to TRELLIS_IO, and simulation takes
// the model in tb/models.
`ifdef SYNTHESIS
(* blackbox *)
module BB (input logic I, T, output logic O, inout wire B);
endmodule
`endif
