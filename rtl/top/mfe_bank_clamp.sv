// ============================================================================
// mfe_bank_clamp.sv
// Isolation clamps on the outputs of one switched bank
// ============================================================================

module mfe_bank_clamp #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    mfe_iso_and u_clamp (
      .data_in  (data_in[i]),
      .enable   (enable),
      .data_out (data_out[i])
    );
  end

endmodule
