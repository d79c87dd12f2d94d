// ============================================================================
// mfe_decode_compare.sv
// Cycle-by-cycle comparison of the two decode copies
// ============================================================================

module mfe_decode_compare #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] copy_a,
  input  logic [WIDTH-1:0] copy_b,
  output logic             mismatch
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= copy_a != copy_b;
    end
  end

endmodule
