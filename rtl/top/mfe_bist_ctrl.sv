// ============================================================================
// mfe_bist_ctrl.sv
// Start and collection of the bank BIST engines
// ============================================================================

module mfe_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] start,
  input  logic       isolate,
  input  logic       on_end,

  output logic [3:0] bist_enable,
  output logic [3:0] bist_start,
  input  logic [3:0] bist_busy,
  input  logic [3:0] bist_done,
  input  logic [3:0] bist_fail,

  output logic [3:0] running,
  output logic [3:0] passed
);

  logic [3:0] enable_q;
  logic [3:0] pending_q;
  logic [3:0] start_q;
  logic [3:0] seen_busy_q;
  logic [3:0] passed_q;
  logic [3:0] aborted;
  logic [3:0] finished;

  // A switched bank that is isolated loses its run with the reset that follows
  assign aborted  = {2'b00, {2{isolate}}};
  assign finished = enable_q & seen_busy_q & ~bist_busy & bist_done;

  // The macros are switched to their BIST ports one cycle ahead of the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q    <= '0;
      pending_q   <= '0;
      start_q     <= '0;
      seen_busy_q <= '0;
      passed_q    <= '0;
    end else begin
      enable_q    <= (enable_q | start) & ~finished & ~aborted;
      pending_q   <= start & ~aborted;
      start_q     <= pending_q & enable_q;
      seen_busy_q <= (seen_busy_q | (enable_q & ~pending_q & ~start_q & bist_busy)) & ~start & ~finished & ~aborted;
      if (on_end) begin
        passed_q <= '0;
      end else begin
        passed_q <= passed_q | (finished & ~bist_fail);
      end
    end
  end

  assign bist_enable = enable_q;
  assign bist_start  = start_q;
  assign running     = enable_q;
  assign passed      = passed_q;

endmodule
