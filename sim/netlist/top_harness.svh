// ============================================================================
// top_harness.svh
// Ports, clocks, bus tasks and response checks of the top
// ============================================================================

  localparam real ClockPeriod = 8.695;
  localparam real ApbPeriod   = 25.0;

  localparam logic [1:0] Okay   = 2'b00;
  localparam logic [1:0] Decerr = 2'b11;

  localparam logic [31:0] FlashBase = 32'h1000_0000;
  localparam logic [31:0] RamBase   = 32'h2000_0000;

  localparam logic [11:0] RegBistCtrl   = 12'h040;
  localparam logic [11:0] RegBistStatus = 12'h044;
  localparam logic [11:0] RegBistFail0  = 12'h048;
  localparam logic [11:0] RegBistFail1  = 12'h04C;
  localparam logic [11:0] RegEccLog0    = 12'h020;
  localparam logic [11:0] RegPwrStatus  = 12'h060;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n;
  logic        apb_presetn;

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [31:0] req_addr = '0;
  logic        req_write = 1'b0;
  logic [1:0]  req_len = '0;
  logic [3:0]  req_tag = '0;
  logic [7:0]  req_strb = '0;
  logic [63:0] req_wdata = '0;
  logic        req_last = 1'b0;

  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [63:0] rsp_data;
  logic [3:0]  rsp_tag;
  logic [1:0]  rsp_status;
  logic        rsp_last;
  logic        rsp_write;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        saf_decode_mismatch;
  logic [3:0]  saf_bank_mismatch;
  logic        saf_ecc_corrected;
  logic        saf_ecc_uncorrectable;
  logic        saf_power_loss;
  logic        pwr_sw_off_req = 1'b0;
  logic        pwr_sw_good = 1'b0;
  logic        pwr_sw_off_ack;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [28:0] scan_out;

  always #(ClockPeriod / 2.0) clk = ~clk;
  always #(ApbPeriod / 2.0) apb_pclk = ~apb_pclk;

  kittiwake_mfe dut (
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_addr              (req_addr),
    .req_write             (req_write),
    .req_len               (req_len),
    .req_tag               (req_tag),
    .req_strb              (req_strb),
    .req_wdata             (req_wdata),
    .req_last              (req_last),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_data              (rsp_data),
    .rsp_tag               (rsp_tag),
    .rsp_status            (rsp_status),
    .rsp_last              (rsp_last),
    .rsp_write             (rsp_write),
    .apb_pclk              (apb_pclk),
    .apb_presetn           (apb_presetn),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .saf_decode_mismatch   (saf_decode_mismatch),
    .saf_bank_mismatch     (saf_bank_mismatch),
    .saf_ecc_corrected     (saf_ecc_corrected),
    .saf_ecc_uncorrectable (saf_ecc_uncorrectable),
    .saf_power_loss        (saf_power_loss),
    .pwr_sw_off_req        (pwr_sw_off_req),
    .pwr_sw_good           (pwr_sw_good),
    .pwr_sw_off_ack        (pwr_sw_off_ack),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  // Verdict. A run stops early once it has found enough to go on, because
  // unknowns that reach the handshakes stall it for good.
  task automatic finish_bench();
    if (errors == 0) $display("%s PASS", BenchName);
    else $display("%s FAIL: %0d errors", BenchName, errors);
    $finish;
  endtask

  always @(negedge clk) begin
    if (errors >= 20) begin
      $display("ERROR stopped after %0d errors in cycle %0d", errors, cycle);
      finish_bench();
    end else if (cycle >= CycleLimit) begin
      $display("ERROR cycle limit of %0d reached", CycleLimit);
      errors++;
      finish_bench();
    end
  end

  // Control outputs, with their names for reports
  logic [13:0] control;
  assign control = {req_ready, rsp_valid, rsp_last, rsp_write, rsp_status, apb_pready, apb_pslverr,
                    saf_decode_mismatch, saf_bank_mismatch, saf_ecc_corrected, saf_ecc_uncorrectable,
                    saf_power_loss, pwr_sw_off_ack};

  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(req_ready))             names = {names, " req_ready"};
    if ($isunknown(rsp_valid))             names = {names, " rsp_valid"};
    if ($isunknown(rsp_last))              names = {names, " rsp_last"};
    if ($isunknown(rsp_write))             names = {names, " rsp_write"};
    if ($isunknown(rsp_status))            names = {names, " rsp_status"};
    if ($isunknown(apb_pready))            names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr))           names = {names, " apb_pslverr"};
    if ($isunknown(saf_decode_mismatch))   names = {names, " saf_decode_mismatch"};
    if ($isunknown(saf_bank_mismatch))     names = {names, " saf_bank_mismatch"};
    if ($isunknown(saf_ecc_corrected))     names = {names, " saf_ecc_corrected"};
    if ($isunknown(saf_ecc_uncorrectable)) names = {names, " saf_ecc_uncorrectable"};
    if ($isunknown(saf_power_loss))        names = {names, " saf_power_loss"};
    if ($isunknown(pwr_sw_off_ack))        names = {names, " pwr_sw_off_ack"};
    return names;
  endfunction

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (waited >= 200) begin
      $display("ERROR APB access to 0x%03h never completed", address);
      errors++;
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      $display("ERROR APB write of 0x%08h to 0x%03h: pslverr %b", wdata, address, error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, '0, rdata, error);
    if (error !== 1'b0 || $isunknown(rdata)) begin
      $display("ERROR APB read of 0x%03h: 0x%08h, pslverr %b", address, rdata, error);
      errors++;
    end
  endtask

  // ==========================================================================
  // Switched supply
  // ==========================================================================

  // While VDD_SW is off every output of a switched bank is unknown. The
  // force acts on the bank's output nets, ahead of the clamps.
  task automatic switched_outputs(input bit unknown);
    if (unknown) begin
      force dut.u_bank0.crd_return = 'x;
      force dut.u_bank0.bist_busy = 'x;
      force dut.u_bank0.bist_done = 'x;
      force dut.u_bank0.bist_fail = 'x;
      force dut.u_bank0.bist_fail_macro = 'x;
      force dut.u_bank0.bist_fail_addr = 'x;
      force dut.u_bank0.ret_valid = 'x;
      force dut.u_bank0.ret_rob = 'x;
      force dut.u_bank0.ret_write = 'x;
      force dut.u_bank0.ret_status = 'x;
      force dut.u_bank0.ret_data = 'x;
      force dut.u_bank0.evt_valid = 'x;
      force dut.u_bank0.evt_kind = 'x;
      force dut.u_bank0.evt_row = 'x;
      force dut.u_bank0.evt_macro = 'x;
      force dut.u_bank0.evt_half = 'x;
      force dut.u_bank0.evt_syndrome = 'x;
      force dut.u_bank0.saf_decoder_mismatch = 'x;
      force dut.u_bank0.scan_out = 'x;
      force dut.u_bank1.crd_return = 'x;
      force dut.u_bank1.bist_busy = 'x;
      force dut.u_bank1.bist_done = 'x;
      force dut.u_bank1.bist_fail = 'x;
      force dut.u_bank1.bist_fail_macro = 'x;
      force dut.u_bank1.bist_fail_addr = 'x;
      force dut.u_bank1.ret_valid = 'x;
      force dut.u_bank1.ret_rob = 'x;
      force dut.u_bank1.ret_write = 'x;
      force dut.u_bank1.ret_status = 'x;
      force dut.u_bank1.ret_data = 'x;
      force dut.u_bank1.evt_valid = 'x;
      force dut.u_bank1.evt_kind = 'x;
      force dut.u_bank1.evt_row = 'x;
      force dut.u_bank1.evt_macro = 'x;
      force dut.u_bank1.evt_half = 'x;
      force dut.u_bank1.evt_syndrome = 'x;
      force dut.u_bank1.saf_decoder_mismatch = 'x;
      force dut.u_bank1.scan_out = 'x;
    end else begin
      release dut.u_bank0.crd_return;
      release dut.u_bank0.bist_busy;
      release dut.u_bank0.bist_done;
      release dut.u_bank0.bist_fail;
      release dut.u_bank0.bist_fail_macro;
      release dut.u_bank0.bist_fail_addr;
      release dut.u_bank0.ret_valid;
      release dut.u_bank0.ret_rob;
      release dut.u_bank0.ret_write;
      release dut.u_bank0.ret_status;
      release dut.u_bank0.ret_data;
      release dut.u_bank0.evt_valid;
      release dut.u_bank0.evt_kind;
      release dut.u_bank0.evt_row;
      release dut.u_bank0.evt_macro;
      release dut.u_bank0.evt_half;
      release dut.u_bank0.evt_syndrome;
      release dut.u_bank0.saf_decoder_mismatch;
      release dut.u_bank0.scan_out;
      release dut.u_bank1.crd_return;
      release dut.u_bank1.bist_busy;
      release dut.u_bank1.bist_done;
      release dut.u_bank1.bist_fail;
      release dut.u_bank1.bist_fail_macro;
      release dut.u_bank1.bist_fail_addr;
      release dut.u_bank1.ret_valid;
      release dut.u_bank1.ret_rob;
      release dut.u_bank1.ret_write;
      release dut.u_bank1.ret_status;
      release dut.u_bank1.ret_data;
      release dut.u_bank1.evt_valid;
      release dut.u_bank1.evt_kind;
      release dut.u_bank1.evt_row;
      release dut.u_bank1.evt_macro;
      release dut.u_bank1.evt_half;
      release dut.u_bank1.evt_syndrome;
      release dut.u_bank1.saf_decoder_mismatch;
      release dut.u_bank1.scan_out;
    end
  endtask

  // ==========================================================================
  // Requests and responses
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    logic [3:0]  tag;
    logic [1:0]  status;
    logic        write;
    logic [31:0] address;
  } response_t;

  response_t   expected [$];
  logic [63:0] memory_model [logic [31:0]];
  logic [3:0]  next_tag = '0;
  int          responses = 0;

  // One beat; the port takes it at the rising edge after a falling edge at
  // which req_ready is high, because req_ready comes from a flop.
  task automatic send(input logic [31:0] address, input logic write, input logic [63:0] data,
                      input logic [1:0] status);
    response_t response;
    bit accepted;
    int waited = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_addr  = address;
    req_write = write;
    req_len   = 2'd0;
    req_tag   = next_tag;
    req_strb  = write ? 8'hFF : 8'h00;
    req_wdata = write ? data : 64'd0;
    req_last  = 1'b1;
    do begin
      accepted = req_ready === 1'b1;
      @(negedge clk);
      waited++;
    end while (!accepted && waited < 1000);
    if (!accepted) begin
      $display("ERROR request to 0x%08h never accepted", address);
      errors++;
    end
    req_valid = 1'b0;

    response.address = address;
    response.tag     = next_tag;
    response.write   = write;
    response.status  = status;
    if (status == Decerr || write) begin
      response.data = 64'd0;
    end else begin
      response.data = memory_model.exists(address) ? memory_model[address] : 'x;
    end
    if (write && status == Okay) memory_model[address] = data;
    expected.push_back(response);
    next_tag++;
  endtask

  // Benches enable the response check once the core domain is out of reset
  bit check_responses = 1'b0;

  always @(negedge clk) begin
    if (check_responses && rsp_valid !== 1'b0) begin
      if (rsp_valid !== 1'b1) begin
        $display("ERROR rsp_valid unknown in cycle %0d", cycle);
        errors++;
      end else if (expected.size() == 0) begin
        $display("ERROR response beat with no request in cycle %0d", cycle);
        errors++;
      end else begin
        response_t want;
        want = expected.pop_front();
        responses++;
        if (rsp_tag !== want.tag || rsp_status !== want.status || rsp_write !== want.write
            || rsp_last !== 1'b1 || rsp_data !== want.data) begin
          $display("ERROR response for 0x%08h: tag %h status %b write %b last %b data %h, expected tag %h status %b data %h",
                   want.address, rsp_tag, rsp_status, rsp_write, rsp_last, rsp_data,
                   want.tag, want.status, want.data);
          errors++;
        end
      end
    end
  end

  task automatic wait_responses(input int limit);
    int waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0) begin
      $display("ERROR %0d responses missing after %0d cycles", expected.size(), limit);
      errors++;
      expected.delete();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Beats of one bank of a channel with the reset hash, which is bit 5
  function automatic logic [31:0] bank_address(input logic [31:0] base, input int bank, input int index);
    return base | (index[1:0] << 3) | (bank[0] << 5) | (index[9:2] << 6);
  endfunction

  function automatic logic [63:0] pattern(input int index);
    return {32'hC0DE_0000 | index[15:0], ~(32'h5A5A_0000 | index[15:0])};
  endfunction
