// ============================================================================
// reset_tb.sv
// Four-state reset testbench of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  localparam string BenchName  = "RESET";
  localparam int    CycleLimit = 1000;

  `include "top_harness.svh"

  localparam int ResetCycles = 8;
  localparam int IdleCycles  = 64;

  string phase = "start";
  int    unknown_cycles = 0;
  int    unknown_at_start = 0;

  // The asynchronous reset needs one edge of each clock to reach the flops
  // behind the synchronizers, so checks start two cycles into the reset.
  always @(negedge clk) begin
    string names;
    if (phase == "start" && unknown_controls() != "") unknown_at_start++;
    if (phase != "start") begin
      names = unknown_controls();
      if (names != "") begin
        if (unknown_cycles < 10) $display("ERROR cycle %0d (%s): unknown%s", cycle, phase, names);
        unknown_cycles++;
      end
      if (phase == "reset" && (req_ready !== 1'b0 || rsp_valid !== 1'b0 || apb_pready !== 1'b0)) begin
        $display("ERROR cycle %0d: req_ready %b rsp_valid %b apb_pready %b during reset",
                 cycle, req_ready, rsp_valid, apb_pready);
        errors++;
      end
    end
  end

  // The clocks run for a few cycles from the unknown state before the resets
  // are asserted.
  initial begin
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    pwr_sw_good = 1'b1;
    wait_cycles(4);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_cycles(2);
    phase = "reset";
    wait_cycles(ResetCycles - 2);
    apb_presetn = 1'b1;
    rst_n = 1'b1;
    phase = "idle";
    wait_cycles(IdleCycles);

    // The on sequence ends within the idle cycles, so the port is open
    if (req_ready !== 1'b1 || pwr_sw_off_ack !== 1'b0) begin
      $display("ERROR after %0d idle cycles req_ready %b pwr_sw_off_ack %b", IdleCycles, req_ready, pwr_sw_off_ack);
      errors++;
    end
    errors += unknown_cycles;
    $display("NOTE control outputs unknown in %0d of the cycles before reset", unknown_at_start);
    $display("NOTE %0d cycles of reset and %0d idle cycles, control outputs unknown in %0d of them",
             ResetCycles, IdleCycles, unknown_cycles);
    finish_bench();
  end

endmodule
