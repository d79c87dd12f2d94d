// ============================================================================
// mfe_iso_enable.sv
// Enable of one clamp group, kept through synthesis
// ============================================================================

module mfe_iso_enable (
  input  logic scan_mode,
  input  logic isolate,
  output logic enable
);

  // A kept gate keeps the enable net by name in the netlist, where the power
  // intent names it as the group's isolation signal.
  (* keep, dont_touch = "true" *)
  sg13g2_nand2b_1 u_gate (
    .A_N (scan_mode),
    .B   (isolate),
    .Y   (enable)
  );

endmodule
