// ============================================================================
// mfe_bank_clamp.sv
// Isolation clamps with their own isolation flop
// ============================================================================

module mfe_bank_clamp #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             isolate_next,
  input  logic             scan_mode,
  output logic             isolated,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Local copy of the power controller's isolation flop. It takes the same
  // next state and reset, so it never differs from the original, and the
  // enable fans out only along this group of pins.
  logic isolate_q;

  // Kept so that the enable net keeps its name in the netlist, where the
  // power intent names it as the group's isolation signal
  (* keep *) logic enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isolate_q <= 1'b1;
    end else begin
      isolate_q <= isolate_next;
    end
  end

  // Scan mode forces the clamps open so that the switched chains shift
  assign enable   = scan_mode | ~isolate_q;
  assign isolated = isolate_q;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    mfe_iso_and u_clamp (
      .data_in  (data_in[i]),
      .enable   (enable),
      .data_out (data_out[i])
    );
  end

endmodule
