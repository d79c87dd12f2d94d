// ============================================================================
// bank_scan_tb.sv
// Scan shift testbench of the bank netlist
// ============================================================================

`timescale 1ns / 1ps

module bank_scan_tb;

  localparam real ShiftPeriod = 40.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start = 1'b0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;
  logic       done;
  int         failures;

  always #(ShiftPeriod / 2) clk = ~clk;

  mfe_bank dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .dsp_valid            (1'b0),
    .dsp_write            (1'b0),
    .dsp_first            (1'b0),
    .dsp_last             (1'b0),
    .dsp_addr             (11'd0),
    .dsp_beats            (2'd0),
    .dsp_strb             (8'd0),
    .dsp_data             (64'd0),
    .dsp_rob              (4'd0),
    .crd_return           (),
    .cfg_inject_arm       (1'b0),
    .cfg_inject_mask      (40'd0),
    .cfg_inject_addr      (1'b0),
    .cfg_inject_decoder   (1'b0),
    .bist_enable          (1'b0),
    .bist_start           (1'b0),
    .bist_busy            (),
    .bist_done            (),
    .bist_fail            (),
    .bist_fail_macro      (),
    .bist_fail_addr       (),
    .ret_valid            (),
    .ret_rob              (),
    .ret_write            (),
    .ret_status           (),
    .ret_data             (),
    .evt_valid            (),
    .evt_kind             (),
    .evt_row              (),
    .evt_macro            (),
    .evt_half             (),
    .evt_syndrome         (),
    .saf_decoder_mismatch (),
    .scan_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  scan_shift_check #(
    .Inputs  (6),
    .Outputs (6)
  ) u_check (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    wait (done === 1'b1);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", failures);
    $finish;
  end

endmodule
