// ============================================================================
// isolation_tb.sv
// Switched supply off under isolation with RAM traffic
// ============================================================================

`timescale 1ns / 1ps

module isolation_tb;

  localparam string BenchName  = "ISOLATION";
  localparam int    CycleLimit = 20000;

  `include "top_harness.svh"
  `include "netlist_state.svh"

  localparam int LoadCycles   = 1000;
  localparam int OffRequests  = 240;
  localparam int RamBeats     = 32;

  // ==========================================================================
  // Unknown monitor
  // ==========================================================================

  logic [145:0] block_outputs;
  assign block_outputs = {req_ready, rsp_valid, rsp_data, rsp_tag, rsp_status, rsp_last, rsp_write,
                          apb_prdata, apb_pready, apb_pslverr, saf_decode_mismatch, saf_bank_mismatch,
                          saf_ecc_corrected, saf_ecc_uncorrectable, saf_power_loss, pwr_sw_off_ack,
                          scan_out};

  bit monitor = 1'b0;
  int monitored_cycles = 0;
  int unknown_reports = 0;

  function automatic void report_unknown_flops(input string when);
    int count = 0;
    for (int index = 0; index < AonFlops; index++) begin
      if ($isunknown(aon_state[index])) begin
        if (count < 10) $display("ERROR %s: always-on flop %s unknown", when, aon_names[index]);
        count++;
      end
    end
    $display("ERROR %s: %0d always-on flops unknown", when, count);
    errors++;
  endfunction

  always @(negedge clk) begin
    if (monitor) begin
      monitored_cycles++;
      if ($isunknown(aon_state) && unknown_reports < 3) begin
        report_unknown_flops($sformatf("cycle %0d", cycle));
        unknown_reports++;
      end
      if ($isunknown(block_outputs) && unknown_reports < 3) begin
        $display("ERROR cycle %0d: block output unknown:%s rsp_data %h apb_prdata %h scan_out %h",
                 cycle, unknown_controls(), rsp_data, apb_prdata, scan_out);
        errors++;
        unknown_reports++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] status;
    int ram_index;
    int ram_written;
    int flash_decerr;
    int ram_okay;
    bit traffic;

    // Flops without a functional reset start known through a scan load of
    // zeros, so the monitor sees only what enters from the switched banks.
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    scan_mode   = 1'b1;
    scan_en     = 1'b1;
    wait_cycles(LoadCycles);
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    pwr_sw_good = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    check_responses = 1'b1;
    wait_cycles(2);
    if ($isunknown(aon_state)) report_unknown_flops("after the scan load and reset");

    // On sequence
    wait_cycles(40);
    if (pwr_sw_off_ack !== 1'b0 || req_ready !== 1'b1) begin
      $display("ERROR on sequence did not end: pwr_sw_off_ack %b req_ready %b", pwr_sw_off_ack, req_ready);
      errors++;
    end

    // Both channels in use while powered
    for (int index = 0; index < RamBeats; index++) begin
      send(bank_address(RamBase, 0, index), 1'b1, pattern(index), Okay);
    end
    for (int index = 0; index < 8; index++) begin
      send(bank_address(FlashBase, index % 2, index), 1'b1, pattern(100 + index), Okay);
    end
    for (int index = 0; index < 8; index++) begin
      send(bank_address(FlashBase, index % 2, index), 1'b0, '0, Okay);
      send(bank_address(RamBase, 0, index), 1'b0, '0, Okay);
    end
    ram_written = RamBeats;

    // Planned off sequence with RAM reads in flight
    pwr_sw_off_req = 1'b1;
    for (int index = 8; index < 12; index++) begin
      send(bank_address(RamBase, 0, index), 1'b0, '0, Okay);
    end
    wait_responses(200);
    for (int waited = 0; pwr_sw_off_ack !== 1'b1 && waited < 200; waited++) wait_cycles(1);
    if (pwr_sw_off_ack !== 1'b1) begin
      $display("ERROR pwr_sw_off_ack not raised after the off request");
      errors++;
    end

    // VDD_SW is cut
    pwr_sw_good = 1'b0;
    switched_outputs(1'b1);
    switched_state_unknown();
    switched_memory_unknown();
    monitor = 1'b1;
    $display("NOTE VDD_SW off in cycle %0d: every output, %0d cells and %0d macros of u_bank0 and u_bank1 unknown",
             cycle, SwitchedCells, SwitchedMacros);

    apb_read(RegPwrStatus, status);
    if (status[6:0] !== 7'b001_1110) begin
      $display("ERROR PWR_STATUS 0x%08h while off, expected requested, acknowledged, isolated and in reset", status);
      errors++;
    end

    // RAM traffic to u_bank2 alone, flash requests in between, and register
    // reads that pass the clamped BIST and error event outputs
    ram_index = 0;
    flash_decerr = 0;
    traffic = 1'b1;
    fork
      while (traffic) begin
        logic [31:0] value;
        apb_read(RegEccLog0, value);
        apb_read(RegBistStatus, value);
        apb_read(RegBistFail0, value);
      end
    join_none
    for (int request = 0; request < OffRequests; request++) begin
      case (request % 6)
        0, 3: begin
          send(bank_address(RamBase, 0, ram_written), 1'b1, pattern(1000 + request), Okay);
          ram_written++;
        end
        1, 4: begin
          send(bank_address(RamBase, 0, ram_index), 1'b0, '0, Okay);
          ram_index = (ram_index + 7) % ram_written;
        end
        2: begin
          send(bank_address(FlashBase, request % 2, request), 1'b0, '0, Decerr);
          flash_decerr++;
        end
        default: begin
          send(bank_address(FlashBase, request % 2, request), 1'b1, pattern(request), Decerr);
          flash_decerr++;
        end
      endcase
    end
    traffic = 1'b0;
    wait_responses(400);
    wait_cycles(20);
    monitor = 1'b0;

    ram_okay = OffRequests - flash_decerr;
    $display("NOTE while off: %0d cycles monitored, %0d always-on flops, %0d RAM beats OKAY, %0d flash beats DECERR, %0d responses in all",
             monitored_cycles, AonFlops, ram_okay, flash_decerr, responses);
    finish_bench();
  end

endmodule
