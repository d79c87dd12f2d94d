// ============================================================================
// bist_tb.sv
// BIST of the switched banks after VDD_SW returns
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

  localparam string BenchName  = "BIST";
  localparam int    CycleLimit = 60000;

  `include "top_harness.svh"
  `include "netlist_state.svh"

  localparam int OffCycles   = 50;
  localparam int BistTimeout = 30000;
  localparam int PollCycles  = 200;

  initial begin
    logic [31:0] status;
    logic [31:0] failure;
    int started;
    int waited;

    // Power up from the unknown state and run the planned off sequence
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    pwr_sw_good = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    check_responses = 1'b1;
    wait_cycles(40);
    pwr_sw_off_req = 1'b1;
    for (waited = 0; pwr_sw_off_ack !== 1'b1 && waited < 200; waited++) wait_cycles(1);
    if (pwr_sw_off_ack !== 1'b1) begin
      $display("ERROR pwr_sw_off_ack not raised after the off request");
      errors++;
    end

    // VDD_SW off: state, macro contents and outputs of both banks unknown
    pwr_sw_good = 1'b0;
    switched_state_unknown();
    switched_memory_unknown();
    switched_outputs(1'b1);
    $display("NOTE VDD_SW off in cycle %0d: %0d cells and %0d macros of u_bank0 and u_bank1 unknown",
             cycle, SwitchedCells, SwitchedMacros);
    wait_cycles(OffCycles);

    // VDD_SW back: the banks drive their outputs again, still in reset
    switched_outputs(1'b0);
    pwr_sw_good = 1'b1;
    wait_cycles(2);
    pwr_sw_off_req = 1'b0;
    waited = 0;
    do begin
      apb_read(RegPwrStatus, status);
      waited++;
    end while (status[3] !== 1'b0 && waited < 40);
    if (status[6:3] !== 4'b1000 || pwr_sw_off_ack !== 1'b0) begin
      $display("ERROR on sequence did not end: PWR_STATUS 0x%08h, pwr_sw_off_ack %b", status, pwr_sw_off_ack);
      errors++;
    end
    $display("NOTE on sequence ended by cycle %0d", cycle);

    // BIST of both switched banks
    apb_write(RegBistCtrl, 32'h0000_0003);
    started = cycle;
    do begin
      wait_cycles(PollCycles);
      apb_read(RegBistStatus, status);
    end while (status[9:8] !== 2'b11 && cycle - started < BistTimeout);
    $display("NOTE BIST_STATUS 0x%08h after %0d cycles", status, cycle - started);
    if (status[9:8] !== 2'b11) begin
      $display("ERROR BIST of u_bank0 and u_bank1 not done after %0d cycles", BistTimeout);
      errors++;
    end
    if (status[1:0] !== 2'b00 || status[17:16] !== 2'b00 || status[25:24] !== 2'b11) begin
      $display("ERROR BIST_STATUS 0x%08h: u_bank0 and u_bank1 did not both pass", status);
      errors++;
    end
    apb_read(RegBistFail0, failure);
    if (failure[31] !== 1'b0) begin
      $display("ERROR BIST_FAIL0 0x%08h: macro %0d address %0d", failure, failure[14:12], failure[8:0]);
      errors++;
    end
    apb_read(RegBistFail1, failure);
    if (failure[31] !== 1'b0) begin
      $display("ERROR BIST_FAIL1 0x%08h: macro %0d address %0d", failure, failure[14:12], failure[8:0]);
      errors++;
    end

    // The flash window serves full lines again
    for (int index = 0; index < 8; index++) begin
      send(bank_address(FlashBase, index % 2, index), 1'b1, pattern(index), Okay);
    end
    for (int index = 0; index < 8; index++) begin
      send(bank_address(FlashBase, index % 2, index), 1'b0, '0, Okay);
    end
    wait_responses(200);

    finish_bench();
  end

endmodule
