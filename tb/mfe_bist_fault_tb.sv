// ============================================================================
// mfe_bist_fault_tb.sv
// Testbench with faults forced into bank macros
// ============================================================================

`timescale 1ns / 1ps

module mfe_bist_fault_tb;

  import mfe_tb_pkg::*;

  kittiwake_mfe_tb u_bench ();

  // Stuck bit, u_bank3 data macro 1
  always @(u_bench.fault_stuck) begin
    if (u_bench.fault_stuck) force u_bench.dut.u_bank3.u_data1.u_macro.A_DOUT[5] = 1'b1;
    else release u_bench.dut.u_bank3.u_data1.u_macro.A_DOUT[5];
  end

  // Bad word, u_bank0 data macro 1
  // The word is matched at the macro's own BIST address pins. The bit is
  // forced from the falling edge after its read to the next falling edge, so
  // that it holds steady over the edge that captures the read data.
  logic word_read;

  always @(posedge u_bench.dut.u_bank0.u_data1.u_macro.A_CLK) begin
    word_read <= u_bench.fault_word && u_bench.dut.u_bank0.u_data1.u_macro.A_BIST_EN
                 && u_bench.dut.u_bank0.u_data1.u_macro.A_BIST_MEN && u_bench.dut.u_bank0.u_data1.u_macro.A_BIST_REN
                 && !u_bench.dut.u_bank0.u_data1.u_macro.A_BIST_WEN
                 && u_bench.dut.u_bank0.u_data1.u_macro.A_BIST_ADDR == FAULT_WORD;
  end

  always @(negedge u_bench.dut.u_bank0.u_data1.u_macro.A_CLK) begin
    if (word_read) force u_bench.dut.u_bank0.u_data1.u_macro.A_DOUT[5] = 1'b1;
    else release u_bench.dut.u_bank0.u_data1.u_macro.A_DOUT[5];
  end

endmodule
