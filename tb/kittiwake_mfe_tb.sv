// ============================================================================
// kittiwake_mfe_tb.sv
// Self-checking top-level testbench of kittiwake_mfe
// ============================================================================

`timescale 1ns / 1ps

module kittiwake_mfe_tb;

  import mfe_ref_pkg::*;
  import mfe_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        apb_pclk;
  logic        apb_presetn;

  logic        req_valid;
  logic        req_ready;
  logic [31:0] req_addr;
  logic        req_write;
  logic [1:0]  req_len;
  logic [3:0]  req_tag;
  logic [7:0]  req_strb;
  logic [63:0] req_wdata;
  logic        req_last;

  logic        rsp_valid;
  logic        rsp_ready;
  logic [63:0] rsp_data;
  logic [3:0]  rsp_tag;
  logic [1:0]  rsp_status;
  logic        rsp_last;
  logic        rsp_write;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        saf_decode_mismatch;
  logic [3:0]  saf_bank_mismatch;
  logic        saf_ecc_corrected;
  logic        saf_ecc_uncorrectable;
  logic        saf_power_loss;
  logic        pwr_sw_off_req;
  logic        pwr_sw_good;
  logic        pwr_sw_off_ack;
  logic        scan_mode;
  logic        scan_en;
  logic [10:0] scan_in;
  logic [28:0] scan_out;

  kittiwake_mfe dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .apb_pclk              (apb_pclk),
    .apb_presetn           (apb_presetn),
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
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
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

  // ==========================================================================
  // Settings and clocks
  // ==========================================================================

  localparam real APB_PERIOD_NS = 25.0;
  localparam int  CYCLE_LIMIT   = 150000;
  localparam int  STALL_LIMIT   = 3000;

  localparam int RESPONSE_READY = 0;
  localparam int RESPONSE_RANDOM = 1;
  localparam int RESPONSE_HOLD = 2;

  real   period_ns;
  string test_name;
  int    seed;
  bit    trace;

  mfe_ref_model model;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
  end

  initial begin
    clk = 1'b0;
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  int cycle;

  string case_name = "bring_up";

  task automatic fail(string message);
    $display("CASE %s FAIL", case_name);
    $display("BENCH FAIL test %s case %s cycle %0d: %s", test_name, case_name, cycle, message);
    $fatal(1, "testbench check failed");
  endtask

  int status_counts [4];

  task automatic report_case();
    $display("  %s: responses OKAY %0d, CORRECTED %0d, UNCORRECTABLE %0d, DECERR %0d", case_name,
             status_counts[0], status_counts[1], status_counts[2], status_counts[3]);
    for (int i = 0; i < 4; i++) status_counts[i] = 0;
  endtask

  task automatic start_case(string name);
    report_case();
    $display("CASE %s PASS", case_name);
    case_name = name;
    $display("case %s at cycle %0d", name, cycle);
  endtask

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: test still running after %0d cycles", CYCLE_LIMIT));
  end

  // ==========================================================================
  // Request driver, response ready and checker
  // ==========================================================================

  mfe_request stimulus[$];
  mfe_request current;
  bit         active;
  int         request_beats;
  int         beat_index;
  int         gap_left;
  bit         presenting;
  bit         beat_accepted;
  logic [31:0] junk_address;
  logic [6:0]  junk_control;

  int response_mode;
  int response_percent;
  int stall_left;

  bit reset_seen;
  bit await_on_sequence;
  int ready_deadline;
  int last_progress;

  // Counters for figures and checks
  int accepted_beats;
  int response_beats;
  int read_response_beats;
  int response_cycles[$];
  bit record_responses;
  int max_outstanding;
  int corrected_pulses;
  int uncorrectable_pulses;
  int decode_mismatch_pulses;
  int bank_mismatch_pulses [4];
  bit expect_mismatch_pulses;
  int on_sequence_cycles;
  bit held_read_done;
  int last_response_cycle;
  int first_beat_cycles[$];
  int ack_rise_cycle;
  bit ack_seen;

  // Window tracking
  bit bist_active [4];
  bit window_raw [2];
  bit window_raw_last [2];
  int window_change [2];
  int window_hold_until [2];

  // RAM window closure around a BIST run, from the status of the reads sent
  bit closure_watch;
  int closure_first;
  int closure_last;
  int closure_reopen;
  int closure_served_early;
  bit closure_twice;

  task automatic drive_requests();
    if (!rst_n) begin
      active = 0;
      presenting = 0;
      beat_accepted = 0;
    end

    if (presenting && beat_accepted) begin
      presenting = 0;
      beat_index++;
      if (beat_index >= request_beats) begin
        active = 0;
      end else begin
        gap_left = current.gap[beat_index];
      end
    end
    beat_accepted = 0;

    if (!active && rst_n && stimulus.size() > 0) begin
      current = stimulus.pop_front();
      active = 1;
      request_beats = current.beats();
      beat_index = 0;
      gap_left = current.gap[0];
    end
    if (active && !presenting) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        presenting = 1;
        junk_address = $urandom;
        junk_control = 7'($urandom);
      end
    end

    // Fields that the specification ignores carry random values
    if (presenting) begin
      req_valid = 1'b1;
      req_last = (beat_index == request_beats - 1);
      if (beat_index == 0) begin
        req_addr = current.address;
        req_write = current.write;
        req_len = current.length;
        req_tag = current.tag;
      end else begin
        req_addr = junk_address;
        req_write = junk_control[0];
        req_len = junk_control[2:1];
        req_tag = junk_control[6:3];
      end
      if (current.write) begin
        req_strb = current.strobe[beat_index];
        req_wdata = current.data[beat_index];
      end else begin
        req_strb = junk_control;
        req_wdata = {junk_address, ~junk_address};
      end
    end else begin
      req_valid = 1'b0;
      req_addr = $urandom;
      req_write = 1'($urandom);
      req_len = 2'($urandom);
      req_tag = 4'($urandom);
      req_strb = 8'($urandom);
      req_wdata = {$urandom, $urandom};
      req_last = 1'($urandom);
    end
  endtask

  task automatic drive_response_ready();
    case (response_mode)
      RESPONSE_READY: rsp_ready = 1'b1;
      RESPONSE_HOLD:  rsp_ready = 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          rsp_ready = 1'b0;
        end else if ($urandom_range(199) == 0) begin
          stall_left = $urandom_range(80);
          rsp_ready = 1'b0;
        end else begin
          rsp_ready = ($urandom_range(99) < response_percent);
        end
      end
    endcase
  endtask

  // An off request closes the flash window exactly from the cycle it is
  // seen; other changes leave a few cycles in which either outcome is right.
  task automatic track_windows();
    window_raw[0] = !pwr_sw_good || (pwr_sw_off_ack !== 1'b0) || (saf_power_loss !== 1'b0)
                    || bist_active[0] || bist_active[1];
    window_raw[1] = bist_active[2] || bist_active[3];
    for (int w = 0; w < 2; w++) begin
      if (window_raw[w] != window_raw_last[w]) window_change[w] = cycle;
      window_raw_last[w] = window_raw[w];
      if (cycle - window_change[w] <= 3 || cycle <= window_hold_until[w]) begin
        model.window_now[w] = WINDOW_EITHER;
      end else begin
        model.window_now[w] = window_raw[w] ? WINDOW_CLOSED : WINDOW_OPEN;
      end
    end
    if (pwr_sw_off_req) model.window_now[WINDOW_FLASH] = WINDOW_CLOSED;
  endtask

  // A read of a granule never written gives unknown data in a four-state
  // simulation, and the error outputs that follow it may be unknown too.
  int unknown_accesses_seen;
  int unknown_read_until;

  task automatic check_outputs();
    logic [5:0] error_outputs;
    if (model.unknown_accesses != unknown_accesses_seen) begin
      unknown_accesses_seen = model.unknown_accesses;
      unknown_read_until = cycle + 40;
    end
    error_outputs = {saf_bank_mismatch, saf_ecc_corrected, saf_ecc_uncorrectable};
    if (cycle <= unknown_read_until) error_outputs = '0;
    if ($isunknown({req_ready, rsp_valid, saf_decode_mismatch, error_outputs, saf_power_loss,
                    pwr_sw_off_ack})) begin
      fail($sformatf("unknown control output: req_ready %b rsp_valid %b saf %b %b %b %b %b ack %b",
                     req_ready, rsp_valid, saf_decode_mismatch, saf_bank_mismatch,
                     saf_ecc_corrected, saf_ecc_uncorrectable, saf_power_loss, pwr_sw_off_ack));
    end
    if (rsp_valid && $isunknown({rsp_tag, rsp_last, rsp_write})) begin
      fail($sformatf("unknown response fields: tag %b last %b write %b", rsp_tag, rsp_last,
                     rsp_write));
    end
    if (await_on_sequence) begin
      if (!pwr_sw_off_ack) begin
        await_on_sequence = 0;
      end else if (req_ready) begin
        fail("req_ready high while pwr_sw_off_ack is high, before the on sequence ended");
      end
    end
    if (ready_deadline > 0 && cycle >= ready_deadline) begin
      if (!req_ready) fail("req_ready did not rise within 4 cycles of the reset release");
      ready_deadline = 0;
    end
    if (!expect_mismatch_pulses && (saf_decode_mismatch || saf_bank_mismatch != 4'h0)) begin
      fail($sformatf("mismatch output without injection: decode %b bank %b", saf_decode_mismatch,
                     saf_bank_mismatch));
    end
  endtask

  // Reads are sent only once the start write has ended, so every read must
  // find the window closed until it reopens, and it must not close again.
  function automatic void note_closure(logic [1:0] status, int accepted);
    if (status === DECERR) begin
      if (closure_reopen >= 0) closure_twice = 1;
      if (closure_first < 0) closure_first = accepted;
      closure_last = accepted;
    end else if (closure_first < 0) begin
      closure_served_early++;
    end else if (closure_reopen < 0) begin
      closure_reopen = accepted;
    end
  endfunction

  task automatic sample();
    string message;

    if (!rst_n) begin
      if (reset_seen && (req_ready !== 1'b0 || rsp_valid !== 1'b0)) begin
        fail($sformatf("req_ready %b rsp_valid %b during rst_n", req_ready, rsp_valid));
      end
      reset_seen = 1;
      last_progress = cycle;
      return;
    end
    if (!reset_seen) return;

    check_outputs();
    track_windows();

    if (pwr_sw_off_ack === 1'b1 && !ack_seen) ack_rise_cycle = cycle;
    ack_seen = (pwr_sw_off_ack === 1'b1);

    if (presenting && req_ready) begin
      if (beat_index == 0 && model.outstanding_beats() > FIRST_BEAT_LIMIT) begin
        fail($sformatf("first beat accepted with %0d response beats held, more than %0d",
                       model.outstanding_beats(), FIRST_BEAT_LIMIT));
      end
      if (trace) begin
        $display("%0d request addr %08h write %0d len %0d tag %0d strb %02h data %016h last %0d", cycle,
                 req_addr, req_write, req_len, req_tag, req_strb, req_wdata, req_last);
      end
      beat_accepted = 1;
      accepted_beats++;
      if (beat_index == 0) first_beat_cycles.push_back(cycle);
      if (first_beat_cycles.size() > 8) void'(first_beat_cycles.pop_front());
      model.accept_beat(req_addr, req_write, req_len, req_tag, req_strb, req_wdata, req_last, cycle);
      if (model.outstanding_beats() > ROB_BEATS) begin
        fail($sformatf("%0d response beats outstanding, more than %0d", model.outstanding_beats(),
                       ROB_BEATS));
      end
      if (model.outstanding_beats() > max_outstanding) max_outstanding = model.outstanding_beats();
      for (int b = 0; b < 4; b++) begin
        if (model.bank_pieces[b] > HDR_DEPTH) begin
          fail($sformatf("%0d pieces for u_bank%0d without a response, more than its %0d credits",
                         model.bank_pieces[b], b, HDR_DEPTH));
        end
      end
    end

    if (rsp_valid && rsp_ready) begin
      if (trace) begin
        $display("%0d response tag %0d status %0d last %0d write %0d data %016h", cycle, rsp_tag,
                 rsp_status, rsp_last, rsp_write, rsp_data);
      end
      if (closure_watch && model.outstanding_beats() > 0) note_closure(rsp_status, model.expected[0].accept_cycle);
      message = model.check_response(rsp_data, rsp_tag, rsp_status, rsp_last, rsp_write, cycle);
      if (message != "") fail(message);
      response_beats++;
      if (!$isunknown(rsp_status)) status_counts[rsp_status]++;
      if (!rsp_write) read_response_beats++;
      if (record_responses) response_cycles.push_back(cycle);
      last_progress = cycle;
      last_response_cycle = cycle;
    end

    if (saf_ecc_corrected) corrected_pulses++;
    if (saf_ecc_uncorrectable) uncorrectable_pulses++;
    if (saf_decode_mismatch) decode_mismatch_pulses++;
    for (int b = 0; b < 4; b++) begin
      if (saf_bank_mismatch[b]) bank_mismatch_pulses[b]++;
    end

    if (model.outstanding_beats() == 0 || response_mode == RESPONSE_HOLD) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no response beat for %0d cycles with %0d outstanding", STALL_LIMIT,
                     model.outstanding_beats()));
    end
  endtask

  initial begin
    model = new();
    cycle = 0;
    for (int i = 0; i < 4; i++) status_counts[i] = 0;
    accepted_beats = 0;
    response_beats = 0;
    read_response_beats = 0;
    max_outstanding = 0;
    corrected_pulses = 0;
    uncorrectable_pulses = 0;
    decode_mismatch_pulses = 0;
    last_progress = 0;
    beat_index = 0;
    request_beats = 0;
    gap_left = 0;
    held_read_done = 0;
    on_sequence_cycles = 0;
    last_response_cycle = 0;
    ack_rise_cycle = 0;
    ack_seen = 1;
    unknown_accesses_seen = 0;
    unknown_read_until = 0;
    presenting = 0;
    active = 0;
    beat_accepted = 0;
    response_mode = RESPONSE_READY;
    response_percent = 100;
    stall_left = 0;
    reset_seen = 0;
    await_on_sequence = 0;
    ready_deadline = 0;
    record_responses = 0;
    expect_mismatch_pulses = 0;
    for (int b = 0; b < 4; b++) begin
      bist_active[b] = 0;
      bank_mismatch_pulses[b] = 0;
    end
    closure_watch = 0;
    for (int w = 0; w < 2; w++) begin
      window_raw_last[w] = 1;
      window_change[w] = 0;
      window_hold_until[w] = 0;
    end
    req_valid = 1'b0;
    rsp_ready = 1'b0;

    // Some simulators keep a random state for each process, so each is seeded
    #2;
    void'($urandom(seed + 1));
    forever begin
      @(negedge clk);
      cycle++;
      drive_requests();
      drive_response_ready();
      #(period_ns / 4.0);
      sample();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_busy;
  int apb_setup_cycle;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_busy = 0;
  end

  // No transfer may complete while the logic behind the port is in reset
  always @(negedge apb_pclk) begin
    #(APB_PERIOD_NS / 4.0);
    if (reset_seen && !rst_n && apb_pready !== 1'b0) fail("apb_pready high during rst_n");
    if (apb_psel && apb_penable && !apb_presetn && apb_pready === 1'b1) begin
      fail("apb_pready high during apb_presetn");
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output bit error, output bit abandoned,
                            input bit at_once = 0);
    int waited;
    while (apb_busy) @(negedge apb_pclk);
    apb_busy = 1;
    abandoned = 0;
    error = 0;
    read_value = '0;
    if (!at_once) @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_setup_cycle = cycle;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : $urandom;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #(APB_PERIOD_NS / 4.0);
      if (!apb_presetn) begin
        abandoned = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          fail($sformatf("unknown APB response at 0x%03h: pslverr %b prdata %h", address,
                         apb_pslverr, apb_prdata));
        end
        read_value = apb_prdata;
        error = apb_pslverr;
        break;
      end
      @(negedge apb_pclk);
      waited++;
      if (waited > 4000) fail($sformatf("APB transfer at 0x%03h not completed", address));
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwrite = 1'($urandom);
    apb_pwdata = $urandom;
    apb_busy = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    apb_access(1, address, value, unused, error, abandoned);
    if (abandoned) fail($sformatf("APB write to 0x%03h abandoned", address));
    if (error != expect_error) begin
      fail($sformatf("APB write 0x%08h to 0x%03h: pslverr %0d, expected %0d", value, address, error,
                     expect_error));
    end
    if (!error) model.register_write(address, value);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    bit abandoned;
    apb_access(0, address, 32'h0, value, error, abandoned);
    if (abandoned) fail($sformatf("APB read of 0x%03h abandoned", address));
    if (error != expect_error) begin
      fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  // Read a register and compare it with the model
  task automatic apb_check(logic [11:0] address);
    logic [31:0] value;
    logic [31:0] expected_value;
    bit exact;
    apb_read(address, value);
    expected_value = model.register_value(address, exact);
    if (!exact) fail($sformatf("model cannot predict register 0x%03h here", address));
    if (value !== expected_value) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value,
                     expected_value));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected_value);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected_value & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address,
                     value, expected_value, mask));
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic send(mfe_request request);
    stimulus.push_back(request);
  endtask

  task automatic send_read(logic [31:0] address, int length = 0);
    mfe_request request;
    request = new(address, 0, length);
    send(request);
  endtask

  task automatic send_write(logic [31:0] address, int length = 0, logic [7:0] strobe = 8'hFF);
    mfe_request request;
    request = new(address, 1, length);
    for (int k = 0; k < 4; k++) request.strobe[k] = strobe;
    send(request);
  endtask

  // RAM traffic after a directed test, answered in order
  task automatic ram_tail();
    send_read(RAM_BASE + 32'h3C0);
    send_write(RAM_BASE + 32'h3C0, 0);
    send_read(RAM_BASE + 32'h3C0);
    wait_idle();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (stimulus.size() > 0 || active || !model.idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not drained after %0d cycles: %0d queued, %0d beats outstanding",
                       limit, stimulus.size(), model.outstanding_beats()));
      end
    end
  endtask

  task automatic wait_accepted(int count);
    int target;
    target = accepted_beats + count;
    while (accepted_beats < target) @(negedge clk);
  endtask

  task automatic wait_for_ack(bit level, int limit);
    int waited;
    waited = 0;
    while (pwr_sw_off_ack !== level) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("pwr_sw_off_ack not %0d after %0d cycles", level, limit));
    end
  endtask

  // The flash window may change at the decode of requests sent around a supply
  // event. A hold is only ever extended, so a long one outlasts short ones.
  task automatic announce(int window, int cycles = 8);
    if (cycle + cycles > window_hold_until[window]) window_hold_until[window] = cycle + cycles;
  endtask

  // Full writes of whole 32-byte blocks, so that later reads are checked
  task automatic initialize(logic [31:0] base, int blocks);
    for (int i = 0; i < blocks; i++) send_write(base + 32'(32 * i), 3);
    wait_idle();
  endtask

  task automatic read_back(logic [31:0] base, int blocks);
    for (int i = 0; i < blocks; i++) send_read(base + 32'(32 * i), 3);
    wait_idle();
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    model.core_reset();
    stimulus.delete();
    await_on_sequence = 0;
    ready_deadline = 0;
    for (int b = 0; b < 4; b++) bist_active[b] = 0;
  endtask

  // The on sequence is due when VDD_SW is good and no off request is made
  task automatic release_core_reset();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
    if (pwr_sw_good && !pwr_sw_off_req) begin
      await_on_sequence = 1;
    end else begin
      ready_deadline = cycle + 4;
    end
  endtask

  // The window opens for pieces decoded 22 cycles after the first edge at
  // which the on sequence's inputs hold. The acknowledge falls one edge
  // earlier, so a request taken at that edge is decoded into the open window.
  localparam int ON_SEQUENCE_CYCLES = 22;

  // Time from good supply to the end of the on sequence, exact where the
  // inputs were driven by raise_supply_good or withdraw_off_request
  task automatic measure_on_sequence(int start, bit exact = 0);
    wait_for_ack(1'b0, 400);
    #(period_ns / 8.0);
    on_sequence_cycles = cycle - start;
    $display("on sequence ended %0d cycles after its inputs were set", on_sequence_cycles);
    if (on_sequence_cycles < 20 || on_sequence_cycles > 40) begin
      fail($sformatf("on sequence took %0d cycles; it must hold the banks for 16 and isolation 4 more",
                     on_sequence_cycles));
    end
    if (exact && on_sequence_cycles != ON_SEQUENCE_CYCLES) begin
      fail($sformatf("pwr_sw_off_ack fell %0d edges after the first edge with the on sequence's inputs, expected %0d",
                     on_sequence_cycles - 1, ON_SEQUENCE_CYCLES - 1));
    end
    wait_cycles(6);
  endtask

  // VDD_SW good again, driven just after a falling edge so that the cycle
  // count of the on sequence is exact
  task automatic raise_supply_good(output int start);
    @(negedge clk);
    #(period_ns / 8.0);
    announce(WINDOW_FLASH);
    pwr_sw_off_req = 1'b0;
    pwr_sw_good = 1'b1;
    start = cycle;
  endtask

  task automatic bring_up();
    int start;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    pwr_sw_good = 1'b1;
    pwr_sw_off_req = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(6);
    apb_presetn = 1'b1;
    release_core_reset();
    start = cycle;
    measure_on_sequence(start);
    if (!req_ready) fail("req_ready low after the on sequence");
  endtask

  // Macro faults, planted by mfe_bist_fault_tb around this bench. The sign-off
  // runs leave them off, because their bench may not reach inside the design.
  bit fault_stuck;
  bit fault_word;

  // March C- makes ten accesses to every word, and the 512-word macros have
  // one port, so no run can end within 5,120 cycles of its start. The whole
  // run takes about 5,200, and up to 5% more is accepted.
  localparam int BIST_MIN_CYCLES = 5120;
  localparam int BIST_MAX_CYCLES = 5460;
  localparam int BIST_POLL_FROM  = 4900;

  int bist_write_setup;
  int bist_write_end;

  // Start BIST, see it run, time each bank's run on its own, and check that it
  // passed. The start write takes effect between its setup phase and its end,
  // and a poll samples the status between its setup phase and its end. From
  // the start's setup to the end of the first poll that shows done is thus
  // never shorter than the run, and from the start's end to the setup of the
  // last poll that shows it running is never longer. Banks named in failing
  // must fail instead, and must not have passed since the last on sequence.
  task automatic run_bist(logic [3:0] banks, int limit = 12000, logic [3:0] failing = 4'b0000);
    logic [31:0] status;
    int running_setup [4];
    int longest;
    int shortest;
    logic [3:0] done;
    announce(WINDOW_FLASH, 400);
    announce(WINDOW_RAM, 400);
    apb_write(REG_BIST_CTRL, {28'h0, banks});
    bist_write_setup = apb_setup_cycle;
    bist_write_end = cycle;
    for (int b = 0; b < 4; b++) begin
      if (banks[b]) begin
        bist_active[b] = 1;
        model.forget_bank(b);
      end
    end

    wait_cycles(50);
    apb_read(REG_BIST_STATUS, status);
    if ((status[3:0] & banks) != banks || (status[11:8] & banks) != 0) begin
      fail($sformatf("BIST_STATUS 0x%08h %0d cycles after the start of banks %b: not all running",
                     status, cycle - bist_write_end, banks));
    end
    for (int b = 0; b < 4; b++) running_setup[b] = apb_setup_cycle;

    wait_cycles(BIST_POLL_FROM - (cycle - bist_write_end));
    done = 4'b0000;
    do begin
      apb_read(REG_BIST_STATUS, status);
      for (int b = 0; b < 4; b++) begin
        if (banks[b] && !done[b] && !status[8 + b]) running_setup[b] = apb_setup_cycle;
        if (banks[b] && !done[b] && status[8 + b]) begin
          done[b] = 1'b1;
          longest = cycle - bist_write_setup;
          shortest = running_setup[b] - bist_write_end;
          if (longest < BIST_MIN_CYCLES) begin
            fail($sformatf("BIST of u_bank%0d ended within %0d cycles of its start, fewer than the %0d of March C-",
                           b, longest, BIST_MIN_CYCLES));
          end
          if (shortest > BIST_MAX_CYCLES) begin
            fail($sformatf("BIST of u_bank%0d still running %0d cycles after its start, more than %0d",
                           b, shortest, BIST_MAX_CYCLES));
          end
          $display("BIST of u_bank%0d ended after %0d to %0d cycles", b, shortest, longest);
        end
      end
      if (cycle - bist_write_end > limit) begin
        fail($sformatf("BIST not done after %0d cycles: 0x%08h", limit, status));
      end
    end while ((done & banks) != banks);

    announce(WINDOW_FLASH);
    announce(WINDOW_RAM);
    for (int b = 0; b < 4; b++) if (banks[b]) bist_active[b] = 0;
    if ((status[3:0] & banks) != 0 || (status[19:16] & banks) != failing
        || (status[27:24] & banks) != (banks & ~failing)) begin
      for (int b = 0; b < 4; b++) begin
        logic [31:0] first_failure;
        apb_read(REG_BIST_FAIL0 + 12'(4 * b), first_failure);
        $display("BIST_FAIL%0d 0x%08h", b, first_failure);
      end
      fail($sformatf("BIST status 0x%08h for banks %b, %b failing: running, failed or passed wrongly",
                     status, banks, failing));
    end

    // No failure is recorded, and the bits outside the fields read as zero
    for (int b = 0; b < 4; b++) begin
      if (banks[b] && !failing[b]) apb_expect(REG_BIST_FAIL0 + 12'(4 * b), 32'hFFFF_8E00, 32'h0);
    end
    wait_cycles(8);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic test_workload();
    int start_beats;
    int beats;
    bring_up();
    start_case("workload");
    initialize(FLASH_BASE, 16);
    initialize(RAM_BASE, 16);

    // Byte stores, one bank after another
    for (int i = 0; i < 1500; i++) begin
      int window;
      int bank;
      int slot;
      window = i % 2;
      bank = (i / 2) % 2;
      slot = (i / 4) % 32;
      send_write(bank_address(window, bank, slot), 0, 8'h01 << $urandom_range(7));
    end
    wait_accepted(300);
    start_beats = accepted_beats;
    wait_cycles(1000);
    beats = accepted_beats - start_beats;
    wait_idle();
    read_back(FLASH_BASE, 16);
    read_back(RAM_BASE, 16);
    $display("FIGURE rmw_beats_per_kcycle %0d", beats);
  endtask

  // ==========================================================================
  // stream
  // ==========================================================================

  task automatic test_stream();
    int latency_ram;
    int latency_flash;
    int start_beats;
    int beats;
    real rmw_cycles;
    bring_up();
    initialize(FLASH_BASE, 16);
    initialize(RAM_BASE, 16);

    start_case("idle_read");
    wait_cycles(30);
    send_read(RAM_BASE + 32'h28);
    wait_idle();
    latency_ram = model.last_latency;
    wait_cycles(30);
    send_read(FLASH_BASE + 32'h10);
    wait_idle();
    latency_flash = model.last_latency;
    $display("idle read latency: RAM %0d cycles, flash cache %0d cycles", latency_ram, latency_flash);

    start_case("read_spread");
    for (int i = 0; i < 360; i++) begin
      send_read(bank_address(i % 2, (i / 2) % 2, 4 * ((i / 4) % 8)), 3);
    end
    while (read_response_beats < 200) @(negedge clk);
    start_beats = read_response_beats;
    wait_cycles(1000);
    beats = read_response_beats - start_beats;
    wait_idle();

    start_case("word_stores");
    response_cycles.delete();
    record_responses = 1;
    for (int i = 0; i < 200; i++) send_write(RAM_BASE + 32'h40, 0, 8'h01 << (i % 4));
    wait_idle();
    record_responses = 0;
    rmw_cycles = real'(response_cycles[180] - response_cycles[60]) / 120.0;
    send_read(RAM_BASE + 32'h40);
    wait_idle();

    $display("FIGURE idle_read_latency_cycles %0d", (latency_ram > latency_flash) ? latency_ram : latency_flash);
    $display("FIGURE read_beats_per_kcycle %0d", beats);
    $display("FIGURE rmw_bank_cycles %0.2f", rmw_cycles);
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  task automatic random_traffic(int count, int ram_share = 50, bit writes_only = 0);
    for (int i = 0; i < count; i++) begin
      mfe_request request;
      int window;
      logic [31:0] address;
      window = ($urandom_range(99) < ram_share) ? WINDOW_RAM : WINDOW_FLASH;
      address = window_base(window) + ($urandom_range(32'h7FF) & ~32'h7);
      request = new(address, writes_only ? 1 : $urandom_range(1), $urandom_range(3));
      for (int k = 0; k < 4; k++) request.strobe[k] = random_strobe();
      send(request);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    bit abandoned;
    int start;

    bring_up();

    start_case("reset_values");
    apb_check(REG_ID);
    apb_check(REG_HASH_FLASH);
    apb_check(REG_HASH_RAM);
    apb_check(REG_INJ_CTRL);
    apb_check(REG_SAFETY);
    apb_check(REG_ECC_COUNT);
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h41);
    apb_read(12'h01C, value, 1);
    apb_expect(REG_BIST_CTRL, 32'hFFFF_FFFF, 32'h0);
    apb_expect(REG_PWR_CTRL, 32'hFFFF_FFFF, 32'h0);
    apb_read(12'h070, value, 1);
    apb_write(12'hFFC, 32'h1, 1);
    apb_write(REG_ID, 32'h0);
    apb_check(REG_ID);
    apb_check(REG_ID | 12'h3);
    apb_write(REG_HASH_FLASH, 32'hFFFF_FFFF);
    apb_write(REG_INJ_CHECK, 32'hFFFF_FFFF);
    apb_check(REG_HASH_FLASH);
    apb_check(REG_INJ_CHECK);
    apb_write(REG_HASH_FLASH, 32'h0);
    apb_write(REG_INJ_CHECK, 32'h0);
    apb_check(REG_HASH_FLASH);

    initialize(FLASH_BASE, 64);
    initialize(RAM_BASE, 64);

    start_case("core_mid_traffic");
    response_mode = RESPONSE_RANDOM;
    response_percent = 70;
    random_traffic(120, 50, 0);
    random_traffic(60, 50, 1);
    while (stimulus.size() > 30) @(negedge clk);
    held_read_done = 0;
    fork
      begin
        logic [31:0] id_value;
        wait_cycles(2);
        apb_read(REG_ID, id_value);
        if (id_value !== ID_VALUE) fail($sformatf("ID read across rst_n gave 0x%08h", id_value));
        held_read_done = 1;
      end
    join_none
    assert_core_reset();
    wait_cycles(5);
    response_mode = RESPONSE_READY;
    send_read(FLASH_BASE + 32'h100, 1);
    send_write(RAM_BASE + 32'h208, 0);
    start_case("core_with_supply_on");
    release_core_reset();
    start = cycle;
    measure_on_sequence(start);
    start_case("first_access");
    wait_idle();
    while (!held_read_done) @(negedge clk);
    apb_check(REG_HASH_RAM);
    apb_check(REG_ECC_COUNT);

    // Contents after the reset
    read_back(FLASH_BASE, 64);
    read_back(RAM_BASE, 64);

    // More resets at other points of the traffic
    for (int round = 0; round < 6; round++) begin
      response_mode = RESPONSE_RANDOM;
      random_traffic(60, 70, 0);
      wait_accepted(20 + $urandom_range(60));
      assert_core_reset();
      wait_cycles(1 + $urandom_range(4));
      response_mode = RESPONSE_READY;
      release_core_reset();
      start = cycle;
      measure_on_sequence(start);
      read_back(FLASH_BASE, 64);
      read_back(RAM_BASE, 64);
    end

    start_case("apb_mid_traffic");
    response_mode = RESPONSE_RANDOM;
    random_traffic(200, 50, 0);
    wait_accepted(50);
    fork
      begin
        logic [31:0] unused;
        apb_access(1, REG_INJ_DATA, 32'h1234_5678, unused, error, abandoned);
      end
      begin
        @(posedge apb_pclk);
        @(negedge apb_pclk);
        #(APB_PERIOD_NS / 8.0);
        apb_presetn = 1'b0;
        repeat (3) @(negedge apb_pclk);
        #(APB_PERIOD_NS / 8.0);
        apb_presetn = 1'b1;
      end
    join
    if (!abandoned) begin
      $display("APB write completed before apb_presetn; its effect stands");
      if (!error) model.register_write(REG_INJ_DATA, 32'h1234_5678);
    end
    start_case("apb_first_access");
    apb_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("first APB read after apb_presetn gave 0x%08h", value));
    apb_write(REG_INJ_DATA, 32'h0000_0000);
    apb_check(REG_INJ_DATA);
    wait_idle();
    response_mode = RESPONSE_READY;

    // The setup phase falls in the first, second or third cycle after the
    // release, while the bridge's own synchronizer may still hold it.
    start_case("apb_first_write");
    for (int delay = 0; delay < 3; delay++) begin
      logic [31:0] unused;
      logic [31:0] data_value;
      data_value = 32'hA5C3_0F96 ^ 32'(delay);
      @(negedge apb_pclk);
      #(APB_PERIOD_NS / 8.0);
      apb_presetn = 1'b0;
      repeat (3) @(negedge apb_pclk);
      #(APB_PERIOD_NS / 8.0);
      apb_presetn = 1'b1;
      repeat (delay) @(negedge apb_pclk);
      apb_access(1, REG_INJ_DATA, data_value, unused, error, abandoned, 1);
      if (abandoned || error) fail($sformatf("first APB write after apb_presetn: pslverr %0d", error));
      model.register_write(REG_INJ_DATA, data_value);
      apb_check(REG_INJ_DATA);
    end
    apb_write(REG_INJ_DATA, 32'h0000_0000);

    start_case("core_while_off");
    random_traffic(60, 50, 0);
    wait_accepted(10);
    pwr_sw_off_req = 1'b1;
    wait_for_ack(1'b1, 2000);
    wait_idle();
    announce(WINDOW_FLASH);
    pwr_sw_good = 1'b0;
    model.forget_bank(0);
    model.forget_bank(1);
    random_traffic(30, 50, 0);
    wait_accepted(10);
    assert_core_reset();
    wait_cycles(4);
    send_read(FLASH_BASE + 32'h40);
    send_write(RAM_BASE + 32'h48, 0);
    send_read(RAM_BASE + 32'h48);
    release_core_reset();
    wait_idle();
    if (pwr_sw_off_ack !== 1'b1) fail("pwr_sw_off_ack low after rst_n with VDD_SW off");
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h1E);

    // Off request withdrawn while VDD_SW stays off, then power returns
    pwr_sw_off_req = 1'b0;
    wait_cycles(20);
    if (pwr_sw_off_ack !== 1'b1 || saf_power_loss !== 1'b0) fail("controller left isolation without VDD_SW");
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h1C);
    send_read(FLASH_BASE + 32'h80);
    wait_idle();
    raise_supply_good(start);
    measure_on_sequence(start, 1);
    initialize(FLASH_BASE, 8);
    read_back(FLASH_BASE, 8);
    read_back(RAM_BASE, 8);
  endtask

  // ==========================================================================
  // power
  // ==========================================================================

  // Double word of u_bank0 under HASH_FLASH = 0x40, where bits 5 and 6 agree
  function automatic logic [31:0] flash_bank0_address(int slot);
    int block;
    block = 4 * (slot / 8) + 3 * ((slot / 4) % 2);
    return FLASH_BASE + 32'(block * 32 + (slot % 4) * 8);
  endfunction

  task automatic lose_supply();
    announce(WINDOW_FLASH);
    pwr_sw_good = 1'b0;
    model.supply_lost();
  endtask

  task automatic restore_supply();
    int start;
    raise_supply_good(start);
    wait_for_ack(1'b1, 10);
    measure_on_sequence(start, 1);
    if (saf_power_loss !== 1'b1) fail("loss flag cleared by the on sequence");
  endtask

  // BIST of both flash-cache banks, then the flag clear that opens the window
  task automatic clear_loss();
    run_bist(4'b0011);
    apb_expect(REG_BIST_STATUS, 32'h0F00_0000, 32'h0300_0000);
    apb_write(REG_PWR_CTRL, 32'h1);
    announce(WINDOW_FLASH);
    wait_cycles(8);
    if (saf_power_loss !== 1'b0) fail("loss flag not cleared by PWR_CTRL");
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h41);
  endtask

  // Off request taken back with VDD_SW on, so the contents stay
  task automatic withdraw_off_request();
    int start;
    @(negedge clk);
    #(period_ns / 8.0);
    announce(WINDOW_FLASH);
    pwr_sw_off_req = 1'b0;
    start = cycle;
    measure_on_sequence(start, 1);
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h41);
  endtask

  // The acknowledge must follow the last response beat of the drain
  task automatic expect_ack_after_responses();
    wait_idle();
    wait_for_ack(1'b1, 400);
    wait_cycles(1);
    if (ack_rise_cycle <= last_response_cycle) begin
      fail($sformatf("pwr_sw_off_ack rose in cycle %0d, before the last response in cycle %0d",
                     ack_rise_cycle, last_response_cycle));
    end
  endtask

  // Loads one flash bank with byte stores, so that pieces stay owed by it
  task automatic flash_backlog(int count);
    for (int i = 0; i < count; i++) send_write(bank_address(WINDOW_FLASH, 0, i % 16), 0, 8'h02);
  endtask

  task automatic test_power();
    int start;
    mfe_request request;
    bring_up();
    initialize(FLASH_BASE, 64);
    initialize(RAM_BASE, 64);

    start_case("planned_off");
    response_mode = RESPONSE_RANDOM;
    response_percent = 80;
    random_traffic(200, 50, 0);
    wait_accepted(100);
    pwr_sw_off_req = 1'b1;
    wait_for_ack(1'b1, 3000);
    wait_idle();
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h1F);
    announce(WINDOW_FLASH);
    pwr_sw_good = 1'b0;
    model.forget_bank(0);
    model.forget_bank(1);
    apb_write(REG_BIST_CTRL, 32'h1, 1);

    start_case("closed_window");
    random_traffic(80, 50, 0);
    wait_idle();
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h1E);

    start_case("planned_on");
    raise_supply_good(start);
    measure_on_sequence(start, 1);
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h41);
    fork
      run_bist(4'b0011);
      begin
        wait_cycles(300);
        random_traffic(100, 40, 0);
        wait_idle();
        apb_write(REG_BIST_CTRL, 32'h1, 1);
      end
    join
    initialize(FLASH_BASE, 64);
    read_back(FLASH_BASE, 64);

    start_case("loss_mid_traffic");
    random_traffic(150, 40, 0);
    flash_backlog(12);
    random_traffic(150, 40, 0);
    wait_accepted(170);
    announce(WINDOW_FLASH);
    pwr_sw_good = 1'b0;
    model.supply_lost();
    wait_cycles(3);
    if (saf_power_loss !== 1'b1) fail("saf_power_loss not set 3 cycles after VDD_SW was lost");
    wait_idle();
    apb_expect(REG_PWR_STATUS, 32'h7B, 32'h38);

    start_case("loss_flag");
    raise_supply_good(start);
    measure_on_sequence(start, 1);
    if (saf_power_loss !== 1'b1) fail("loss flag cleared by the on sequence");
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h21);
    random_traffic(60, 30, 0);
    wait_idle();
    apb_write(REG_PWR_CTRL, 32'h1, 1);

    start_case("loss_during_drain");
    initialize(RAM_BASE, 64);
    response_mode = RESPONSE_RANDOM;
    random_traffic(40, 50, 0);
    flash_backlog(12);
    wait_accepted(40);
    pwr_sw_off_req = 1'b1;
    wait_cycles(6);
    announce(WINDOW_FLASH);
    pwr_sw_good = 1'b0;
    model.supply_lost();
    random_traffic(60, 60, 0);
    wait_idle();
    wait_for_ack(1'b1, 200);
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h3E);

    start_case("bist_with_requests");
    raise_supply_good(start);
    measure_on_sequence(start, 1);
    fork
      run_bist(4'b1111);
      begin
        wait_cycles(300);
        random_traffic(60, 50, 0);
        wait_idle();
        apb_write(REG_PWR_CTRL, 32'h1, 1);
      end
    join
    apb_write(REG_PWR_CTRL, 32'h1);
    wait_cycles(4);
    if (saf_power_loss !== 1'b0) fail("loss flag not cleared by PWR_CTRL");
    announce(WINDOW_FLASH);
    wait_cycles(8);
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h41);
    initialize(FLASH_BASE, 64);
    initialize(RAM_BASE, 64);

    start_case("later_cycle");
    random_traffic(100, 50, 0);
    wait_accepted(40);
    pwr_sw_off_req = 1'b1;
    wait_for_ack(1'b1, 3000);
    announce(WINDOW_FLASH);
    pwr_sw_good = 1'b0;
    model.forget_bank(0);
    model.forget_bank(1);
    wait_idle();
    wait_cycles(20);

    // The supply drops again within the on sequence, while still isolated
    start_case("on_interrupted");
    announce(WINDOW_FLASH);
    pwr_sw_off_req = 1'b0;
    pwr_sw_good = 1'b1;
    wait_cycles(10);
    announce(WINDOW_FLASH);
    pwr_sw_good = 1'b0;
    random_traffic(20, 50, 0);
    wait_idle();
    wait_cycles(20);
    if (pwr_sw_off_ack !== 1'b1 || saf_power_loss !== 1'b0) begin
      fail("supply drop within the on sequence left isolation or set the loss flag");
    end
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h1C);
    raise_supply_good(start);
    measure_on_sequence(start, 1);
    apb_expect(REG_BIST_STATUS, 32'h0F00_0000, 32'h0);
    response_mode = RESPONSE_READY;
    initialize(FLASH_BASE, 64);
    read_back(FLASH_BASE, 8);
    read_back(RAM_BASE, 64);

    // Whether a withdrawn off request completes first is free; the window
    // must end open with the supply on.
    start_case("off_withdrawn");
    flash_backlog(12);
    random_traffic(40, 50, 0);
    wait_accepted(12);
    announce(WINDOW_FLASH, 400);
    pwr_sw_off_req = 1'b1;
    wait_cycles(3);
    pwr_sw_off_req = 1'b0;
    wait_idle();
    wait_cycles(100);
    wait_for_ack(1'b0, 400);
    wait_cycles(300);
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h41);
    read_back(FLASH_BASE, 64);

    // Directed tests from the ordering models' counterexamples
    apb_write(REG_HASH_FLASH, 32'h0000_0040);
    initialize(FLASH_BASE, 32);

    start_case("mt6_read_before_off");
    send_read(32'h1000_0010, 1);
    wait_accepted(1);
    pwr_sw_off_req = 1'b1;
    expect_ack_after_responses();
    ram_tail();
    withdraw_off_request();
    send_read(32'h1000_0010, 1);
    wait_idle();

    // The header queue cannot be filled from the ports, since the ROB holds
    // 16 beats, so the read waits behind a backlog in u_bank0 instead.
    start_case("mt7_read_behind_queue");
    for (int i = 1; i <= 6; i++) send_read(flash_bank0_address(4 * i), 1);
    send_read(32'h1000_0010, 1);
    wait_accepted(7);
    pwr_sw_off_req = 1'b1;
    expect_ack_after_responses();
    ram_tail();
    withdraw_off_request();

    start_case("mt10_off_between_beats");
    request = new(32'h1000_0018, 1, 1);
    request.gap[1] = 10;
    send(request);
    wait_accepted(1);
    pwr_sw_off_req = 1'b1;
    expect_ack_after_responses();
    ram_tail();
    withdraw_off_request();
    send_read(32'h1000_0018, 1);
    wait_idle();

    start_case("mt3_loss_split_write");
    request = new(32'h1000_0018, 1, 1);
    send(request);
    wait_accepted(2);
    lose_supply();
    model.require_decerr(model.request_count);
    send_read(RAM_BASE + 32'h3C8);
    wait_cycles(3);
    if (saf_power_loss !== 1'b1) fail("saf_power_loss not set 3 cycles after VDD_SW was lost");
    wait_idle();
    ram_tail();
    restore_supply();
    clear_loss();
    initialize(FLASH_BASE, 32);

    start_case("mt8_one_cycle_loss");
    send_read(32'h1000_0018);
    wait_accepted(1);
    lose_supply();
    model.require_decerr(model.request_count);
    restore_supply();
    apb_expect(REG_PWR_STATUS, 32'h7F, 32'h21);
    send_read(32'h1000_0018);
    wait_idle();
    clear_loss();
    initialize(FLASH_BASE, 32);
    send_read(32'h1000_0018);
    ram_tail();

    start_case("mt5_cut_write");
    request = new(32'h1000_0010, 1, 1);
    request.gap[1] = 8;
    send(request);
    wait_accepted(1);
    lose_supply();
    wait_idle();
    restore_supply();
    clear_loss();
    initialize(FLASH_BASE, 32);
    ram_tail();

    start_case("mt4_loss_offsets");
    for (int offset = 1; offset <= 12; offset++) begin
      send_read(32'h1000_0018);
      wait_accepted(1);
      wait_cycles(offset - 1);
      lose_supply();
      wait_cycles(4);
      wait_idle();
      restore_supply();
      clear_loss();
      for (int i = 0; i < HDR_DEPTH + 2; i++) send_write(flash_bank0_address(i), 0);
      for (int i = 0; i < HDR_DEPTH + 2; i++) send_read(flash_bank0_address(i), 0);
      wait_idle();
      ram_tail();
    end

    // As mt5_cut_write, with the second beat sent after the on sequence has
    // ended. The beat must still be dropped, so u_bank0 serves the next write.
    start_case("mt5_cut_write_late");
    request = new(32'h1000_0010, 1, 1);
    request.gap[1] = 150;
    send(request);
    wait_accepted(1);
    lose_supply();
    wait_cycles(4);
    restore_supply();
    if (!model.assembling) fail("second write beat taken before the on sequence ended");
    wait_idle();
    clear_loss();
    send_write(32'h1000_0000, 3);
    send_read(32'h1000_0000, 3);
    wait_idle(500);
    ram_tail();
  endtask

  // ==========================================================================
  // safety
  // ==========================================================================

  // Granule of one stored-bit test: bank by bit, then row, macro and half
  function automatic logic [31:0] safety_address(int index);
    int bank;
    bank = index % 4;
    return bank_address(bank / 2, bank % 2, 4 * (index / 4) + (index / 8) % 4)
           + 32'(4 * ((index / 4) % 2));
  endfunction

  // Events are serialized here, so no two banks pulse in one cycle
  task automatic expect_pulses();
    wait_cycles(6);
    if (corrected_pulses != model.total_corrected || uncorrectable_pulses != model.total_uncorrectable) begin
      fail($sformatf("saf_ecc_corrected pulsed %0d times and saf_ecc_uncorrectable %0d, expected %0d and %0d",
                     corrected_pulses, uncorrectable_pulses, model.total_corrected,
                     model.total_uncorrectable));
    end
  endtask

  task automatic check_log(logic [31:0] address, logic [1:0] kind, logic [7:0] syndrome);
    int bank;
    logic [31:0] value;
    bit exact;
    bank = 2 * window_of(address) + int'(address[5]);
    value = model.register_value(REG_ECC_LOG0 + 12'(4 * bank), exact);
    if (value[30:29] !== kind || value[7:0] !== syndrome) begin
      fail($sformatf("model logs kind %0d syndrome 0x%02h at 0x%08h, the code gives kind %0d 0x%02h",
                     value[30:29], value[7:0], address, kind, syndrome));
    end
    apb_check(REG_ECC_LOG0 + 12'(4 * bank));
  endtask

  task automatic test_safety();
    logic [31:0] address;
    int pairs [4][2];
    bring_up();
    for (int w = 0; w < 2; w++) initialize(window_base(w), 64);
    expect_pulses();

    start_case("single_flips");
    apb_write(REG_INJ_CTRL, 32'h0F);
    for (int i = 0; i < 40; i++) begin
      apb_write(REG_INJ_DATA, (i < 32) ? (32'h1 << i) : 32'h0);
      apb_write(REG_INJ_CHECK, (i < 32) ? 32'h0 : (32'h1 << (i - 32)));
      address = safety_address(i);
      send_write(address, 0, address[2] ? 8'hF0 : 8'h0F);
      wait_idle();
    end
    apb_write(REG_INJ_CTRL, 32'h0);
    apb_write(REG_INJ_DATA, 32'h0);
    apb_write(REG_INJ_CHECK, 32'h0);
    for (int i = 0; i < 40; i++) begin
      address = safety_address(i);
      send_read(address & ~32'h7);
      wait_idle();
      expect_pulses();
      check_log(address, KIND_CORRECTED, stored_column(i));
    end
    apb_check(REG_ECC_COUNT);
    apb_check(REG_SAFETY);
    apb_write(REG_ECC_COUNT, 32'h0);
    apb_check(REG_ECC_COUNT);
    for (int b = 0; b < 4; b++) apb_write(REG_ECC_LOG0 + 12'(4 * b), 32'h0);
    apb_check(REG_ECC_LOG0);

    start_case("rmw_corrected");
    address = safety_address(5);
    send_write(address & ~32'h7, 0, address[2] ? 8'h20 : 8'h02);
    wait_idle();
    expect_pulses();
    send_read(address & ~32'h7);
    wait_idle();
    expect_pulses();

    start_case("double_flips");
    pairs = '{'{0, 1}, '{5, 33}, '{32, 39}, '{17, 31}};
    apb_write(REG_INJ_CTRL, 32'h0F);
    for (int p = 0; p < 4; p++) begin
      logic [39:0] flips;
      flips = (40'h1 << pairs[p][0]) | (40'h1 << pairs[p][1]);
      apb_write(REG_INJ_DATA, flips[31:0]);
      apb_write(REG_INJ_CHECK, {24'h0, flips[39:32]});
      send_write(safety_address(p) & ~32'h7, 0, 8'hFF);
      wait_idle();
    end
    apb_write(REG_INJ_CTRL, 32'h0);
    for (int p = 0; p < 4; p++) begin
      address = safety_address(p) & ~32'h7;
      send_read(address);
      wait_idle();
      expect_pulses();
      check_log(address, KIND_UNCORRECTABLE, stored_column(pairs[p][0]) ^ stored_column(pairs[p][1]));
    end

    start_case("address_error");
    apb_write(REG_INJ_DATA, 32'h0);
    apb_write(REG_INJ_CHECK, 32'h0);
    apb_write(REG_INJ_CTRL, 32'h0F | INJ_ADDR);
    address = safety_address(30);
    send_write(address, 0, address[2] ? 8'hF0 : 8'h0F);
    wait_idle();
    apb_write(REG_INJ_CTRL, 32'h0);
    send_read(address & ~32'h7);
    wait_idle();
    expect_pulses();
    check_log(address, KIND_ADDRESS, address_column(6));

    start_case("wrong_hash");
    apb_write(REG_HASH_RAM, 32'h0000_0040);
    for (int i = 0; i < 8; i++) send_read(RAM_BASE + 32'(i * 64 + 32'h18));
    wait_idle();
    send_read(RAM_BASE + 32'h58);
    wait_idle();
    check_log(RAM_BASE + 32'h78, KIND_ADDRESS, address_column(5));
    apb_write(REG_HASH_RAM, 32'h0);
    apb_check(REG_ECC_COUNT);
    apb_check(REG_SAFETY);
    apb_write(REG_SAFETY, 32'h7F);
    apb_check(REG_SAFETY);

    start_case("decode_mismatch");
    expect_mismatch_pulses = 1;
    decode_mismatch_pulses = 0;
    model.decode_mismatch_beats = 0;
    apb_write(REG_INJ_CTRL, INJ_DECODE);
    for (int i = 0; i < 12; i++) send_read(bank_address(i % 2, (i / 2) % 2, 5 + i));
    for (int i = 0; i < 6; i++) send_write(bank_address(i % 2, (i / 2) % 2, 40 + i));
    for (int i = 0; i < 2; i++) send_write(bank_address(i, 1, 48), 3);
    wait_idle();
    wait_cycles(4);
    apb_write(REG_INJ_CTRL, 32'h0);
    wait_cycles(4);
    if (decode_mismatch_pulses != model.decode_mismatch_beats) begin
      fail($sformatf("saf_decode_mismatch high in %0d cycles for %0d decoded request beats",
                     decode_mismatch_pulses, model.decode_mismatch_beats));
    end
    apb_check(REG_SAFETY);

    start_case("decoder_mismatch");
    for (int b = 0; b < 4; b++) begin
      bank_mismatch_pulses[b] = 0;
      model.decoder_mismatch_beats[b] = 0;
    end
    apb_write(REG_INJ_CTRL, INJ_DECODER);
    for (int i = 0; i < 16; i++) send_read(bank_address(i % 2, (i / 2) % 2, 8 + i), i % 4);
    wait_idle();
    wait_cycles(4);
    apb_write(REG_INJ_CTRL, 32'h0);
    wait_cycles(4);
    expect_mismatch_pulses = 0;
    for (int b = 0; b < 4; b++) begin
      if (bank_mismatch_pulses[b] != model.decoder_mismatch_beats[b]) begin
        fail($sformatf("saf_bank_mismatch[%0d] high in %0d cycles for %0d read beats", b,
                       bank_mismatch_pulses[b], model.decoder_mismatch_beats[b]));
      end
    end
    apb_check(REG_SAFETY);
    apb_write(REG_SAFETY, 32'h7F);
    apb_check(REG_SAFETY);
    expect_pulses();
  endtask

  // ==========================================================================
  // edges
  // ==========================================================================

  // Function calls are kept out of constructor arguments, where one release
  // of the Verilator compiler was seen to drop their value.
  task automatic test_edges();
    mfe_request request;
    logic [31:0] address;
    logic [31:0] value;
    string message;
    bring_up();
    initialize(FLASH_BASE, 16);
    initialize(RAM_BASE, 16);
    initialize(RAM_BASE + 32'h3F00, 8);
    initialize(FLASH_BASE + 32'h3F00, 8);

    start_case("window_end");
    for (int w = 0; w < 2; w++) begin
      send_write(window_base(w) + 32'h110, 3);
      send_read(window_base(w) + 32'h108, 3);
      send_write(window_base(w) + 32'h3FF0, 3);
      send_read(window_base(w) + 32'h3FE8, 3);
      send_read(window_base(w) + 32'h3FF0, 1);
      send_write(window_base(w) - 32'h10, 3);
      send_read(window_base(w) - 32'h10, 3);
      send_read(window_base(w), 1);
    end

    start_case("unmapped");
    send_read(32'h0000_0000, 3);
    send_write(32'h3000_0000, 1);
    send_read(32'h1000_4000, 0);
    send_write(32'h2000_4008, 2);
    send_read(32'hFFFF_FF00, 3);
    wait_idle();

    start_case("write_gaps");
    for (int i = 0; i < 8; i++) begin
      address = (i % 4 == 3) ? 32'h3000_0100 : bank_address(i % 2, (i / 2) % 2, 4 * i);
      request = new(address, 1, 3);
      for (int k = 1; k < 4; k++) request.gap[k] = 3 + $urandom_range(9);
      request.gap[0] = $urandom_range(2);
      send(request);
      send_read(request.address, 3);
    end
    wait_idle();

    start_case("hash_busy");
    response_mode = RESPONSE_HOLD;
    send_read(RAM_BASE + 32'h20, 0);
    wait_accepted(1);
    apb_write(REG_HASH_RAM, 32'h0000_3FC0, 1);
    apb_write(REG_HASH_FLASH, 32'h0000_0040);
    apb_write(REG_BIST_CTRL, 32'h4, 1);
    apb_expect(REG_BIST_STATUS, 32'h0000_000F, 32'h0);
    apb_check(REG_HASH_RAM);
    apb_check(REG_HASH_FLASH);
    response_mode = RESPONSE_READY;
    wait_idle();
    apb_write(REG_HASH_RAM, 32'h0000_0040);
    apb_check(REG_HASH_RAM);

    // Flash traffic alone, after RAM traffic has passed through every slot
    for (int i = 0; i < 20; i++) send_read(RAM_BASE + 32'(8 * i), 0);
    wait_idle();
    response_mode = RESPONSE_HOLD;
    send_read(FLASH_BASE + 32'h20, 1);
    send_read(FLASH_BASE + 32'h48, 0);
    wait_accepted(2);
    apb_write(REG_HASH_RAM, 32'h0000_0080);
    apb_write(REG_HASH_FLASH, 32'h0000_0080, 1);
    apb_check(REG_HASH_RAM);
    apb_check(REG_HASH_FLASH);
    response_mode = RESPONSE_READY;
    wait_idle();

    // A busy channel stays busy behind a request to the other channel
    for (int w = 0; w < 2; w++) begin
      response_mode = RESPONSE_HOLD;
      send_read(window_base(w) + 32'h60, 0);
      send_read(window_base(1 - w) + 32'h68, 0);
      wait_accepted(2);
      wait_cycles(20);
      apb_write((w == WINDOW_FLASH) ? REG_HASH_FLASH : REG_HASH_RAM, 32'h0000_1000, 1);
      response_mode = RESPONSE_READY;
      wait_idle();
    end
    apb_check(REG_HASH_FLASH);
    apb_write(REG_HASH_RAM, 32'h0000_0040);

    // One filler read a round moves the two held reads through every ROB
    // slot, since each round takes five slots.
    start_case("hash_busy_slots");
    for (int round = 0; round < 16; round++) begin
      send_read(RAM_BASE + 32'h80, 0);
      wait_idle();
      for (int w = 0; w < 2; w++) begin
        response_mode = RESPONSE_HOLD;
        send_read(window_base(w) + 32'h60, 0);
        send_read(window_base(1 - w) + 32'h68, 0);
        wait_accepted(2);
        wait_cycles(12);
        apb_write((w == WINDOW_FLASH) ? REG_HASH_FLASH : REG_HASH_RAM, 32'h0000_1000, 1);
        response_mode = RESPONSE_READY;
        wait_idle();
      end
    end
    apb_check(REG_HASH_FLASH);
    apb_check(REG_HASH_RAM);

    start_case("hash_map");
    for (int mask = 0; mask < 256; mask++) begin
      message = model.check_hash_bijection(8'(mask));
      if (message != "") fail(message);
    end

    start_case("hash_change");
    initialize(RAM_BASE, 16);
    initialize(FLASH_BASE, 16);
    send_write(RAM_BASE + 32'h38, 1);
    send_read(RAM_BASE + 32'h38, 1);
    send_write(FLASH_BASE + 32'h78, 1, 8'h3C);
    send_read(FLASH_BASE + 32'h78, 1);
    read_back(RAM_BASE, 16);
    read_back(FLASH_BASE, 16);
    for (int m = 0; m < 3; m++) begin
      logic [7:0] masks [3];
      masks = '{8'h81, 8'hFF, 8'h5A};
      apb_write(REG_HASH_RAM, {18'h0, masks[m], 6'h0});
      for (int i = 0; i < 32; i++) send_write(RAM_BASE + 32'(i * 32'h1A8), 0);
      for (int i = 0; i < 32; i++) send_read(RAM_BASE + 32'(i * 32'h1A8), 0);
      wait_idle();
    end
    apb_write(REG_HASH_RAM, 32'h0);
    apb_write(REG_HASH_FLASH, 32'h0);
    initialize(RAM_BASE, 64);
    initialize(FLASH_BASE, 64);

    start_case("full_rob");
    response_mode = RESPONSE_HOLD;
    for (int i = 0; i < 8; i++) send_read(bank_address(WINDOW_RAM, 0, 4 * (i % 8)), 3);
    wait_cycles(150);
    if (model.outstanding_beats() != ROB_BEATS) begin
      fail($sformatf("%0d response beats outstanding with rsp_ready low, expected %0d",
                     model.outstanding_beats(), ROB_BEATS));
    end
    response_mode = RESPONSE_READY;
    wait_idle();

    // Single-beat requests: the count may stop short of 16, never above it
    response_mode = RESPONSE_HOLD;
    for (int i = 0; i < 24; i++) send_read(bank_address(WINDOW_RAM, 0, i % 16), 0);
    wait_cycles(150);
    $display("%0d single-beat reads outstanding with rsp_ready low", model.outstanding_beats());
    response_mode = RESPONSE_READY;
    wait_idle();
    response_mode = RESPONSE_HOLD;
    for (int i = 0; i < 24; i++) send_write(bank_address(WINDOW_FLASH, 1, i % 16), 3, 8'h0F);
    wait_cycles(300);
    $display("%0d four-beat writes outstanding with rsp_ready low", model.outstanding_beats());
    response_mode = RESPONSE_READY;
    wait_idle();
    response_mode = RESPONSE_RANDOM;
    response_percent = 20;
    random_traffic(120, 50, 0);
    wait_idle();
    response_mode = RESPONSE_READY;

    start_case("rmw_then_full");
    send_write(RAM_BASE + 32'h88, 0, 8'h04);
    send_write(RAM_BASE + 32'h88, 0, 8'h0F);
    send_write(FLASH_BASE + 32'h90, 0, 8'h40);
    send_write(FLASH_BASE + 32'h90, 0, 8'hF0);
    send_read(RAM_BASE + 32'h88);
    send_read(FLASH_BASE + 32'h90);
    wait_idle();

    start_case("rmw_forward");
    for (int bank = 0; bank < 4; bank++) begin
      address = bank_address(bank / 2, bank % 2, 20 + bank);
      for (int i = 0; i < 8; i++) send_write(address, 0, 8'h01 << (i % 4));
      send_read(address);
      for (int i = 0; i < 4; i++) send_write(address + 32'h4, 0, 8'h10 << (i % 2));
      send_read(address);
      send_write(address, 0, 8'h02);
      send_read(address);
      send_write(address, 0, 8'h20);
      send_write(address, 0, 8'h80);
      send_read(address);
    end
    wait_idle();

    start_case("rmw_uncorrectable");
    apb_write(REG_INJ_DATA, 32'h0000_0011);
    apb_write(REG_INJ_CTRL, 32'h04);
    send_write(RAM_BASE + 32'hC0, 0, 8'h0F);
    wait_idle();
    apb_write(REG_INJ_CTRL, 32'h0);
    apb_write(REG_INJ_DATA, 32'h0);
    send_write(RAM_BASE + 32'hC0, 0, 8'h01);
    send_read(RAM_BASE + 32'hC0);
    send_write(RAM_BASE + 32'hC0, 0, 8'h02);
    send_write(RAM_BASE + 32'hC0, 0, 8'h04);
    send_read(RAM_BASE + 32'hC0);
    wait_idle();

    start_case("partial_burst");
    for (int i = 0; i < 24; i++) begin
      address = window_base(i % 2) + 32'(8 * $urandom_range(60));
      request = new(address, 1, 3);
      for (int k = 0; k < 4; k++) request.strobe[k] = random_strobe();
      send(request);
      if (i % 3 == 0) send_read(request.address, 3);
    end
    wait_idle();
    read_back(FLASH_BASE, 16);
    read_back(RAM_BASE, 16);

    // Directed tests from the ordering models' counterexamples
    start_case("mt1_read_write_order");
    first_beat_cycles.delete();
    send_read(RAM_BASE + 32'h10);
    send_write(RAM_BASE + 32'h10, 0);
    send_read(RAM_BASE + 32'h10);
    wait_idle();
    if (first_beat_cycles[1] != first_beat_cycles[0] + 1) begin
      fail($sformatf("write accepted %0d cycles after the read, not in the next cycle",
                     first_beat_cycles[1] - first_beat_cycles[0]));
    end
    ram_tail();

    start_case("mt2_unmapped_write_gap");
    request = new(32'h3000_0000, 1, 1);
    request.gap[1] = 30;
    send(request);
    wait_idle();
    ram_tail();

    start_case("mt9_split_write_completions");
    for (int reads = 0; reads < 4; reads++) begin
      for (int i = 0; i < reads; i++) send_read(RAM_BASE + 32'h40 + 32'(8 * i));
      send_write(RAM_BASE + 32'h18, 1);
      send_read(RAM_BASE + 32'h18, 1);
      ram_tail();
    end

    // BIST of u_bank2 alone closes the whole RAM window. A read a cycle to
    // u_bank3 times the closure at the request port, to within a few cycles.
    start_case("bist_window");
    closure_first = -1;
    closure_last = -1;
    closure_reopen = -1;
    closure_served_early = 0;
    closure_twice = 0;
    fork
      run_bist(4'b0100);
      begin
        int slot;
        slot = 0;
        while (!bist_active[2]) @(negedge clk);
        announce(WINDOW_RAM, BIST_MAX_CYCLES + 400);
        closure_watch = 1;
        while (closure_reopen < 0 && cycle - bist_write_end < BIST_MAX_CYCLES + 200) begin
          if (stimulus.size() < 2) begin
            send_read(bank_address(WINDOW_RAM, 1, slot % 16));
            slot++;
          end
          @(negedge clk);
        end
        wait_idle();
        closure_watch = 0;
      end
    join

    // The long hold ends with the case
    window_hold_until[WINDOW_RAM] = cycle + 8;
    if (closure_served_early != 0) begin
      fail($sformatf("%0d reads accepted after the BIST start took effect were served", closure_served_early));
    end
    if (closure_first < 0 || closure_reopen < 0) fail("RAM window not closed and reopened around the BIST run");
    if (closure_twice) fail("RAM window closed again after the BIST run ended");
    begin
      int longest;
      int shortest;
      longest = closure_reopen + 1 - bist_write_setup;
      shortest = closure_last - closure_first + 1;
      $display("RAM window closed for %0d to %0d cycles by the BIST of u_bank2", shortest, longest);
      if (longest < BIST_MIN_CYCLES) begin
        fail($sformatf("RAM window reopened within %0d cycles of the BIST start, fewer than the %0d of March C-",
                       longest, BIST_MIN_CYCLES));
      end
      if (shortest > BIST_MAX_CYCLES) begin
        fail($sformatf("RAM window closed for %0d cycles, more than %0d", shortest, BIST_MAX_CYCLES));
      end
    end
  endtask

  // ==========================================================================
  // bist_fault
  // ==========================================================================

  // March C- reads every word first in its ascending r0 element, after a
  // background write only. Bit 5 of data macro 1 stuck at 1 in u_bank3 thus
  // fails at address 0, and the bad word of u_bank0 at its own address.
  task automatic test_bist_fault();
    bring_up();

    start_case("bist_fault");
    fault_stuck = 1;
    fault_word = 1;
    run_bist(4'b1001, 12000, 4'b1001);
    apb_expect(REG_BIST_FAIL0, 32'hFFFF_FFFF, {1'b1, 16'h0, 3'd3, 3'h0, FAULT_WORD});
    apb_expect(REG_BIST_FAIL0 + 12'd12, 32'hFFFF_FFFF, {1'b1, 16'h0, 3'd3, 3'h0, 9'h000});
    apb_expect(REG_BIST_FAIL0 + 12'd4, 32'hFFFF_FFFF, 32'h0);
    apb_expect(REG_BIST_FAIL0 + 12'd8, 32'hFFFF_FFFF, 32'h0);

    // A passing run clears the failure
    start_case("bist_after_fault");
    fault_stuck = 0;
    fault_word = 0;
    run_bist(4'b1001);

    start_case("traffic_after_fault");
    initialize(FLASH_BASE, 16);
    initialize(RAM_BASE, 16);
    read_back(FLASH_BASE, 16);
    read_back(RAM_BASE, 16);
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  function automatic mfe_request random_request();
    mfe_request request;
    int pick;
    logic [31:0] address;
    pick = $urandom_range(99);
    if (pick < 45) begin
      address = RAM_BASE + $urandom_range(32'h7FF);
    end else if (pick < 85) begin
      address = FLASH_BASE + $urandom_range(32'h7FF);
    end else if (pick < 90) begin
      address = window_base($urandom_range(1)) + $urandom_range(32'h3FFF);
    end else if (pick < 96) begin
      address = window_base($urandom_range(1)) + 32'h4000 - 32'($urandom_range(40));
    end else begin
      address = $urandom;
    end
    request = new(address, $urandom_range(1), $urandom_range(3));
    for (int k = 0; k < 4; k++) begin
      request.strobe[k] = random_strobe();
      request.gap[k] = ($urandom_range(9) < 8) ? 0 : $urandom_range(1, 4);
    end
    if ($urandom_range(9) < 8) request.gap[0] = 0;
    return request;
  endfunction

  task automatic test_random();
    logic [31:0] value;
    bring_up();
    start_case("random");
    for (int w = 0; w < 2; w++) initialize(window_base(w), 64);
    response_mode = RESPONSE_RANDOM;
    response_percent = 75;
    for (int chunk = 0; chunk < 30; chunk++) begin
      for (int i = 0; i < 80; i++) send(random_request());
      apb_read(REG_ID, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h during traffic", value));
      while (stimulus.size() > 20) @(negedge clk);
      if (chunk % 10 == 9) begin
        wait_idle();
        apb_write(REG_HASH_RAM, {18'h0, 8'($urandom), 6'h0});
        apb_write(REG_HASH_FLASH, {18'h0, 8'($urandom), 6'h0});
        response_percent = 40 + $urandom_range(60);

        // Some old data is read under the new masks before the refill
        for (int i = 0; i < 40; i++) send(random_request());
        wait_idle();
        for (int w = 0; w < 2; w++) initialize(window_base(w), 64);
      end

      // Flips injected into the writes of one chunk
      if (chunk % 10 == 4) begin
        logic [39:0] flips;
        wait_idle();
        flips = 40'h1 << $urandom_range(39);
        if ($urandom_range(3) == 0) flips |= 40'h1 << $urandom_range(39);
        apb_write(REG_INJ_DATA, flips[31:0]);
        apb_write(REG_INJ_CHECK, {24'h0, flips[39:32]});
        apb_write(REG_INJ_CTRL, 32'h1 << $urandom_range(3));
        for (int i = 0; i < 40; i++) send(random_request());
        wait_idle();
        apb_write(REG_INJ_CTRL, 32'h0);
      end
    end
    wait_idle();
    response_mode = RESPONSE_READY;
    apb_check(REG_HASH_RAM);
    apb_check(REG_HASH_FLASH);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #2;
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "stream":     test_stream();
      "resets":     test_resets();
      "power":      test_power();
      "safety":     test_safety();
      "edges":      test_edges();
      "random":     test_random();
      "bist_fault": test_bist_fault();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_cycles(10);
    report_case();
    $display("CASE %s PASS", case_name);
    $display("%0d request beats accepted, %0d response beats checked (%0d read beats with data compared), at most %0d outstanding, %0d cycles",
             accepted_beats, response_beats, model.compared_beats, max_outstanding, cycle);
    $display("at most %0d, %0d, %0d and %0d pieces in u_bank0 to u_bank3 without a response",
             model.max_bank_pieces[0], model.max_bank_pieces[1], model.max_bank_pieces[2],
             model.max_bank_pieces[3]);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
