// ============================================================================
// mfe_iso_and.sv
// Isolation clamp to zero, kept through synthesis
// ============================================================================

module mfe_iso_and (
  input  logic data_in,
  input  logic enable,
  output logic data_out
);

  (* keep, dont_touch = "true" *)
  sg13g2_and2_1 u_clamp (
    .A (data_in),
    .B (enable),
    .X (data_out)
  );

endmodule
