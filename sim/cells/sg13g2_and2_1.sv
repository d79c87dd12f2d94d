// ============================================================================
// sg13g2_and2_1.sv
// Behavioural model of the kit AND gate
// ============================================================================

// Only for the project's own simulations of the RTL; netlists use models
// built from the kit's Liberty.

module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A & B;

endmodule
