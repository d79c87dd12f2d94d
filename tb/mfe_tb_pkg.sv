// ============================================================================
// mfe_tb_pkg.sv
// Request items and stimulus helpers of the testbench
// ============================================================================

package mfe_tb_pkg;

  import mfe_ref_pkg::*;

  class mfe_request;
    logic [31:0] address;
    bit          write;
    logic [1:0]  length;
    logic [3:0]  tag;
    logic [7:0]  strobe [4];
    logic [63:0] data [4];
    int          gap [4];

    function new(logic [31:0] address = '0, bit write = 0, int length = 0);
      this.address = address;
      this.write = write;
      this.length = 2'(length);
      this.tag = 4'($urandom);
      for (int k = 0; k < 4; k++) begin
        strobe[k] = 8'hFF;
        data[k] = {$urandom, $urandom};
        gap[k] = 0;
      end
    endfunction

    function int beats();
      return write ? int'(length) + 1 : 1;
    endfunction
  endclass

  function automatic logic [31:0] window_base(int window);
    return (window == WINDOW_FLASH) ? FLASH_BASE : RAM_BASE;
  endfunction

  // Double word in a given bank of a channel under the reset hash
  function automatic logic [31:0] bank_address(int window, int bank_in_channel, int slot);
    int block;
    block = 2 * (slot / 4) + bank_in_channel;
    return window_base(window) + 32'(block * 32 + (slot % 4) * 8);
  endfunction

  // Word of data macro 1 in u_bank0 that the fault bench plants a bad bit in.
  // Address bits 2 and 4 are 1 and 0, so a BIST address with either inverted
  // on its way to the macro moves the reported failure.
  localparam logic [8:0] FAULT_WORD = 9'h0A5;

  // Mostly full, half and single-byte strobes
  function automatic logic [7:0] random_strobe();
    int pick;
    pick = $urandom_range(99);
    if (pick < 40) return 8'hFF;
    if (pick < 50) return 8'h0F;
    if (pick < 60) return 8'hF0;
    if (pick < 85) return 8'h01 << $urandom_range(7);
    if (pick < 95) return 8'($urandom);
    return 8'h00;
  endfunction

endpackage
