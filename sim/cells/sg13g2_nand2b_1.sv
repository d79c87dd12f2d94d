// ============================================================================
// sg13g2_nand2b_1.sv
// Behavioural model of the kit NAND gate with inverted input
// ============================================================================

// Only for the project's own simulations of the RTL; netlists use models
// built from the kit's Liberty.

module sg13g2_nand2b_1 (
  input  logic A_N,
  input  logic B,
  output logic Y
);

  assign Y = ~(~A_N & B);

endmodule
