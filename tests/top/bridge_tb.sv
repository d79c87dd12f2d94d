// ============================================================================
// bridge_tb.sv
// Unit testbench of the APB bridge under APB resets
// ============================================================================

`timescale 1ns / 1ps

module bridge_tb;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam real ClockPeriod = 8.695;
  localparam real ApbPeriod   = 25.0;

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n;
  logic        apb_presetn = 1'b0;
  logic        apb_rst_n;
  logic        scan_mode = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  initial begin
    #1.3;
    forever #(ClockPeriod / 2.0) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #(ApbPeriod / 2.0) apb_pclk = ~apb_pclk;
  end

  // Reset synchronizers of the top: asserted at once, released after two edges
  logic [1:0] core_reset_stages = 2'b00;
  logic [1:0] apb_reset_stages = 2'b00;
  logic       core_reset_in = 1'b0;

  always @(posedge clk or negedge core_reset_in) begin
    if (!core_reset_in) core_reset_stages <= 2'b00;
    else core_reset_stages <= {core_reset_stages[0], 1'b1};
  end

  always @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) apb_reset_stages <= 2'b00;
    else apb_reset_stages <= {apb_reset_stages[0], 1'b1};
  end

  assign rst_n = core_reset_stages[1];
  assign apb_rst_n = apb_reset_stages[1];

  // Ports are joined by name, so that the bench also builds around a bridge
  // without the scan_mode input.
  mfe_apb_bridge dut (.*);

  // ==========================================================================
  // Register file stand-in
  // ==========================================================================

  // Words from 0x100 up are refused, every other word holds its last write
  logic [31:0] registers [1024];

  assign access_rdata = registers[access_word];
  assign access_error = access_word >= 10'h100;

  initial begin
    for (int i = 0; i < 1024; i++) registers[i] = 32'hC0DE_0000 | 32'(i);
  end

  // ==========================================================================
  // Transfers and accesses
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [9:0]  word;
    logic [31:0] wdata;
    bit          abandoned;
    int          accesses;
    logic [31:0] rdata;
    bit          error;
  } transfer_t;

  transfer_t transfers[$];

  int  errors = 0;
  int  cycle = 0;
  int  accesses = 0;
  int  accesses_in_reset = 0;
  int  completions = 0;
  int  abandoned_count = 0;

  task automatic report(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic string describe(bit write, logic [9:0] word, logic [31:0] wdata);
    return $sformatf("write %0d word 0x%03h wdata 0x%08h", write, word, wdata);
  endfunction

  function automatic string last_transfer();
    transfer_t transfer;
    if (transfers.size() == 0) return "none";
    transfer = transfers[transfers.size() - 1];
    return describe(transfer.write, transfer.word, transfer.wdata);
  endfunction

  function automatic bit same_fields(transfer_t transfer, bit write, logic [9:0] word, logic [31:0] wdata);
    return transfer.write === write && transfer.word === word && (!write || transfer.wdata === wdata);
  endfunction

  // An access must carry the fields of the oldest transfer that has not yet
  // had one. Abandoned transfers ahead of it may be passed over, since their
  // access is free, but no transfer gets a second access.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1 && access_valid === 1'b1) begin
      int matched;
      accesses++;
      if (!apb_presetn) accesses_in_reset++;
      matched = -1;
      foreach (transfers[i]) begin
        if (transfers[i].accesses == 0 && same_fields(transfers[i], access_write, access_word, access_wdata)) begin
          matched = i;
          break;
        end
        if (transfers[i].accesses == 0 && !transfers[i].abandoned) break;
      end
      if (matched < 0) begin
        report($sformatf("core-side access with %s, which no APB transfer waiting for one carried (last transfer %s)",
                         describe(access_write, access_word, access_wdata),
                         last_transfer()));
      end else begin
        transfers[matched].accesses++;
        transfers[matched].rdata = access_write ? 32'h0 : access_rdata;
        transfers[matched].error = access_error;
        if (access_write && !access_error) registers[access_word] <= access_wdata;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Returns with the transfer completed, or abandoned by apb_presetn
  task automatic apb_transfer(bit write, logic [9:0] word, logic [31:0] wdata);
    transfer_t transfer;
    int waited;
    transfer.write = write;
    transfer.word = word;
    transfer.wdata = wdata;
    transfer.abandoned = 0;
    transfer.accesses = 0;
    transfers.push_back(transfer);

    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {word, 2'($urandom)};
    apb_pwdata = write ? wdata : $urandom;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        transfers[transfers.size() - 1].abandoned = 1;
        abandoned_count++;
        break;
      end
      if (apb_pready === 1'b1) begin
        check_completion(apb_prdata, apb_pslverr);
        break;
      end
      waited++;
      if (waited > 100) begin
        report($sformatf("transfer %s not completed", describe(write, word, wdata)));
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // The completed transfer had exactly one access, whose response it returns
  task automatic check_completion(logic [31:0] prdata, logic pslverr);
    transfer_t transfer;
    transfer = transfers[transfers.size() - 1];
    completions++;
    if (transfer.accesses != 1) begin
      report($sformatf("transfer %s completed after %0d core-side accesses",
                       describe(transfer.write, transfer.word, transfer.wdata), transfer.accesses));
    end else if (pslverr !== transfer.error || (!transfer.write && prdata !== transfer.rdata)) begin
      report($sformatf("transfer %s completed with prdata 0x%08h pslverr %b, its access gave 0x%08h and %0d",
                       describe(transfer.write, transfer.word, transfer.wdata), prdata, pslverr,
                       transfer.rdata, transfer.error));
    end
    transfers.delete();
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  // apb_presetn is held for two APB periods, then released. A master in
  // reset may drive the bus at once, so the transfer's fields leave it.
  task automatic apb_reset_pulse();
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = ~apb_pwrite;
    apb_paddr = ~apb_paddr;
    apb_pwdata = ~apb_pwdata;
    repeat (2) @(negedge apb_pclk);
    #(ApbPeriod / 8.0);
    apb_presetn = 1'b1;
  endtask

  // A transfer, then a read that must complete normally after the reset. It
  // reads back the word of a write, and another word after a read, so that
  // no access could belong to either.
  task automatic trial(bit write, logic [9:0] word, logic [31:0] wdata, bit from_access, int sixteenths);
    fork
      apb_transfer(write, word, wdata);
      begin
        if (from_access) begin
          @(posedge access_valid);
          #(sixteenths * ClockPeriod / 16.0);
        end else begin
          @(posedge apb_penable);
          #(sixteenths * ApbPeriod / 16.0);
        end
        apb_reset_pulse();
      end
    join
    repeat (3) @(negedge apb_pclk);
    apb_transfer(0, write ? word : word + 10'h020, 32'h0);
  endtask

  initial begin
    int trials;
    trials = 0;
    repeat (4) @(posedge clk);
    core_reset_in = 1'b1;
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (3) @(negedge apb_pclk);

    apb_transfer(1, 10'h019, 32'h0000_0001);
    apb_transfer(0, 10'h019, 32'h0);
    apb_transfer(0, 10'h100, 32'h0);

    // APB reset in odd sixteenths of a core period after the core-side access
    // became valid, the cycle before its edge first, and then in sixteenths
    // of an APB period after the access phase began
    for (int round = 0; round < 4; round++) begin
      for (int offset = 1; offset < 24; offset += 2) begin
        trial(round % 2 == 0, 10'h019 + 10'(round), 32'h1 << (offset - 1), 1, offset);
        trials++;
      end
      for (int offset = 0; offset < 96; offset++) begin
        trial(round % 2 == 1, 10'h019 + 10'(offset % 8), $urandom, 0, offset);
        trials++;
      end
    end

    repeat (8) @(posedge clk);
    $display("%0d trials, %0d transfers completed, %0d abandoned, %0d core-side accesses, %0d of them with apb_presetn low at the access edge",
             trials, completions, abandoned_count, accesses, accesses_in_reset);
    if (accesses_in_reset == 0) report("no core-side access met apb_presetn");
    if (errors == 0) begin
      $display("BRIDGE PASS");
    end else begin
      $display("BRIDGE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog: bench still running");
    $display("BRIDGE FAIL");
    $finish;
  end

endmodule
