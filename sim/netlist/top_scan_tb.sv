// ============================================================================
// top_scan_tb.sv
// Scan shift testbench of the top with its banks
// ============================================================================

`timescale 1ns / 1ps

module top_scan_tb;

  localparam real ShiftPeriod   = 40.0;
  localparam int  MinimumShifts = 100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [10:0] scan_in;
  logic [28:0] scan_out;
  logic        done;
  int          failures;
  int          errors;

  always #(ShiftPeriod / 2) clk = ~clk;

  // Both clocks run at the shift period, in phase
  kittiwake_mfe dut (
    .req_valid             (1'b0),
    .req_ready             (),
    .req_addr              (32'd0),
    .req_write             (1'b0),
    .req_len               (2'd0),
    .req_tag               (4'd0),
    .req_strb              (8'd0),
    .req_wdata             (64'd0),
    .req_last              (1'b0),
    .rsp_valid             (),
    .rsp_ready             (1'b0),
    .rsp_data              (),
    .rsp_tag               (),
    .rsp_status            (),
    .rsp_last              (),
    .rsp_write             (),
    .apb_pclk              (clk),
    .apb_presetn           (rst_n),
    .apb_psel              (1'b0),
    .apb_penable           (1'b0),
    .apb_pwrite            (1'b0),
    .apb_paddr             (12'd0),
    .apb_pwdata            (32'd0),
    .apb_prdata            (),
    .apb_pready            (),
    .apb_pslverr           (),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .saf_decode_mismatch   (),
    .saf_bank_mismatch     (),
    .saf_ecc_corrected     (),
    .saf_ecc_uncorrectable (),
    .saf_power_loss        (),
    .pwr_sw_off_req        (1'b0),
    .pwr_sw_good           (1'b0),
    .pwr_sw_off_ack        (),
    .scan_mode             (1'b1),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  scan_shift_check #(
    .Inputs  (11),
    .Outputs (29)
  ) u_check (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  // ==========================================================================
  // Isolation and bank reset flops while shifting
  // ==========================================================================

  `include "watch_flops.svh"

  // The reset leaves every isolation and bank reset flop at its isolating
  // value, whatever polarity synthesis gave it. The counts show that the
  // banks' chains shifted while each flop held that value.
  logic [WatchFlops-1:0] isolating_value;
  int                    isolating_shifts [WatchFlops];

  initial begin
    for (int index = 0; index < WatchFlops; index++) isolating_shifts[index] = 0;
    wait (start === 1'b1);
    isolating_value = watch_state;
    while (done !== 1'b1) begin
      @(posedge clk);
      for (int index = 0; index < WatchFlops; index++) begin
        if (watch_state[index] === isolating_value[index]) isolating_shifts[index]++;
      end
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    wait (done === 1'b1);
    errors = failures;
    for (int index = 0; index < WatchFlops; index++) begin
      $display("NOTE %s held its isolating value %b in %0d shifts", watch_names[index], isolating_value[index],
               isolating_shifts[index]);
      if ($isunknown(isolating_value[index]) || isolating_shifts[index] < MinimumShifts) begin
        $display("ERROR %s held its isolating value in fewer than %0d shifts", watch_names[index], MinimumShifts);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
