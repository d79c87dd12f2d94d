// ============================================================================
// mfe_reset_sync.sv
// Reset synchronizer, asynchronous assert, scan bypass
// ============================================================================

module mfe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan mode the flops shift, so the reset comes from the port
  assign rst_out_n = scan_mode ? scan_rst_n : stage2;

endmodule
