// ============================================================================
// mfe_ecc_encode.sv
// Check byte of one granule
// ============================================================================

module mfe_ecc_encode
  import mfe_bank_pkg::*;
(
  input  logic [31:0] data,
  input  logic [11:0] address,
  output logic [7:0]  check
);

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ ({8{data[i]}} & DATA_COLUMN[i]);
    end
    for (int i = 0; i < 12; i++) begin
      check = check ^ ({8{address[i]}} & ADDRESS_COLUMN[i]);
    end
  end

endmodule
