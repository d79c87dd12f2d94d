// ============================================================================
// mfe_ecc_decoder.sv
// SEC-DED decoder for both granules of a beat
// ============================================================================

module mfe_ecc_decoder
  import mfe_bank_pkg::*;
(
  input  logic [63:0] data,
  input  logic [15:0] check,
  input  logic [10:0] address,
  input  logic        flip,
  output logic [15:0] syndrome,
  output logic [3:0]  kind,
  output logic [63:0] corrected
);

  for (genvar half = 0; half < 2; half++) begin : g_granule
    logic [7:0]  expected;
    logic [7:0]  value;
    logic [31:0] data_hit;
    logic        check_hit;
    logic        address_hit;

    mfe_ecc_encode u_encode (
      .data    (data[32*half +: 32]),
      .address ({address, half[0]}),
      .check   (expected)
    );

    // Syndrome bit 0 is inverted by the decoder injection
    assign value = expected ^ check[8*half +: 8] ^ {7'b0, flip};

    always_comb begin
      data_hit = '0;
      for (int i = 0; i < 32; i++) begin
        data_hit[i] = value == DATA_COLUMN[i];
      end
      check_hit = 1'b0;
      for (int j = 0; j < 8; j++) begin
        check_hit = check_hit | (value == 8'(1 << j));
      end
      address_hit = 1'b0;
      for (int i = 0; i < 12; i++) begin
        address_hit = address_hit | (value == ADDRESS_COLUMN[i]);
      end
    end

    assign syndrome[8*half +: 8]   = value;
    assign corrected[32*half +: 32] = data[32*half +: 32] ^ data_hit;

    always_comb begin
      if (value == 8'h00) begin
        kind[2*half +: 2] = KIND_NONE;
      end else if (|data_hit || check_hit) begin
        kind[2*half +: 2] = KIND_CORRECTED;
      end else if (address_hit) begin
        kind[2*half +: 2] = KIND_ADDRESS;
      end else begin
        kind[2*half +: 2] = KIND_UNCORRECTABLE;
      end
    end
  end

endmodule
