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

  localparam int  CYCLE_LIMIT   = 150000;
  localparam int  STALL_LIMIT   = 3000;

  localparam int RESPONSE_READY = 0;
  localparam int RESPONSE_RANDOM = 1;
  localparam int RESPONSE_HOLD = 2;

  real   period_ns;
  string test_name;
  int    seed;
  bit    trace;
  string only_case;
  int    only_bank;

  mfe_ref_model model;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", only_case)) only_case = "";
    if (!$value$plusargs("bank=%d", only_bank)) only_bank = -1;
  end

  initial begin
    clk = 1'b0;
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock runs free at 25 ns, or locked at three core periods for a
  // run that sets apb_locked before its first edge. A locked clock rises 3/16
  // of a core period after every third core edge, so that no edge of one
  // clock meets an edge of the other and their phase holds over the run.
  real apb_period_ns = 25.0;
  bit  apb_locked = 0;

  initial begin
    apb_pclk = 1'b0;
    #3;
    forever begin
      if (apb_locked) begin
        @(posedge clk);
        #(period_ns * 3.0 / 16.0);
        apb_pclk = 1'b1;
        @(negedge clk);
        @(negedge clk);
        #(period_ns * 3.0 / 16.0);
        apb_pclk = 1'b0;
        @(posedge clk);
      end else begin
        #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
      end
    end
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
  int event_pulse_cycles[$];
  int corrected_pulse_cycles[$];
  int uncorrectable_pulse_cycles[$];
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
    if (saf_ecc_corrected === 1'b1) corrected_pulse_cycles.push_back(cycle);
    if (saf_ecc_uncorrectable === 1'b1) uncorrectable_pulse_cycles.push_back(cycle);
    if (saf_ecc_corrected === 1'b1 || saf_ecc_uncorrectable === 1'b1) event_pulse_cycles.push_back(cycle);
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

  bit      apb_busy;
  int      apb_setup_cycle;
  realtime apb_done_time;

  // Cycle of the first rising clk edge after the access phase's first
  // apb_pclk edge; a write takes effect a fixed number of edges later
  int apb_access_edge;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_busy = 0;
  end

  // The master takes apb_pready this long before the rising edge, so that it
  // sees the value that the edge samples even where rst_n falls late in the
  // cycle and clears it.
  localparam real APB_SAMPLE_EARLY_NS = 0.05;

  // The core domain is in reset from the fall of rst_n to the second rising
  // clk edge after its release, where the synchronizer lets go.
  int core_release_edges;
  bit core_in_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_release_edges = 0;
    end else if (core_release_edges < 2) begin
      core_release_edges++;
    end
    core_in_reset = !rst_n || core_release_edges < 2;
  end

  // No transfer may complete while the logic behind the port is in reset
  always @(negedge apb_pclk) begin
    #(apb_period_ns / 4.0);
    if (reset_seen && !rst_n && apb_pready !== 1'b0) fail("apb_pready high during rst_n");
    if (apb_psel && apb_penable && !apb_presetn && apb_pready === 1'b1) begin
      fail("apb_pready high during apb_presetn");
    end
  end

  always @(negedge apb_pclk) begin
    #(apb_period_ns / 2.0 - APB_SAMPLE_EARLY_NS);
    if (reset_seen && core_in_reset && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b at an apb_pclk edge while the core domain is in reset (rst_n %b)",
                     apb_pready, rst_n));
    end
  end

  // One simulator widens a string literal in a conditional to the width of
  // the longer arm, so names are chosen by if.
  function automatic string direction_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Error and read data that the register map gives for every transfer.
  // Refused writes and the registers that traffic changes are left to the
  // caller.
  task automatic check_apb_response(bit write, logic [11:0] address, logic [31:0] value, bit error);
    logic [31:0] expected_value;
    if (!model.register_listed(address)) begin
      if (!error) begin
        fail($sformatf("APB %s of unlisted offset 0x%03h completed without pslverr (prdata 0x%08h)",
                       direction_name(write), address, value));
      end
      return;
    end
    if (error && !(write && model.register_refusable(address))) begin
      fail($sformatf("APB %s of 0x%03h completed with pslverr", direction_name(write), address));
    end
    if (!write && model.register_settled(address, expected_value) && value !== expected_value) begin
      fail($sformatf("APB read of 0x%03h gave 0x%08h, expected 0x%08h", address, value, expected_value));
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output bit error, output bit abandoned,
                            input bit at_once = 0, input bit judge = 1);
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
    fork
      begin
        @(posedge apb_pclk);
        @(posedge clk);
        apb_access_edge = cycle;
      end
    join_none
    waited = 0;
    forever begin
      #(apb_period_ns / 2.0 - APB_SAMPLE_EARLY_NS);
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
        apb_done_time = $realtime;
        if (judge) check_apb_response(write, address, read_value, error);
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

  // rst_n low for a quarter of a cycle between two edges. The synchronizer
  // still holds the core domain in reset for two edges, and the beat that the
  // driver presents is dropped with the rest.
  task automatic pulse_core_reset();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    model.core_reset();
    stimulus.delete();
    active = 0;
    presenting = 0;
    beat_accepted = 0;
    for (int b = 0; b < 4; b++) bist_active[b] = 0;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    ready_deadline = 0;
    await_on_sequence = pwr_sw_good && !pwr_sw_off_req;
    if (!await_on_sequence) ready_deadline = cycle + 4;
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

  // A run holds BIST_STATUS running and the window closed for exactly this
  // many cycles: 5,120 for March C- and 8 for the start and the end
  localparam int BIST_CYCLES    = 5128;
  localparam int BIST_POLL_FROM = 4900;

  int bist_write_setup;
  int bist_write_end;
  int bist_write_edge;

  // Start BIST, see it run, time each bank's run on its own, and check that it
  // passed. The start write takes effect between its setup phase and its end,
  // and a poll samples the status between its setup phase and its end. From
  // the start's setup to the end of the first poll that shows the bank idle is
  // thus never shorter than the run, and from the start's end to the setup of
  // the last poll that shows it running is never longer. Banks named in
  // failing must fail instead, and must not have passed since the last on
  // sequence.
  task automatic run_bist(logic [3:0] banks, int limit = 12000, logic [3:0] failing = 4'b0000);
    logic [31:0] status;
    int running_setup [4];
    int longest;
    int shortest;
    logic [3:0] ended;
    announce(WINDOW_FLASH, 400);
    announce(WINDOW_RAM, 400);
    apb_write(REG_BIST_CTRL, {28'h0, banks});
    bist_write_setup = apb_setup_cycle;
    bist_write_end = cycle;
    bist_write_edge = apb_access_edge;
    // The start is refused while the channel holds a request, and requests
    // during the run get DECERR, so the contents after the run are set here
    for (int b = 0; b < 4; b++) begin
      if (banks[b]) begin
        bist_active[b] = 1;
        if (failing[b]) begin
          model.forget_bank(b);
        end else begin
          model.bist_passed(b);
        end
      end
    end

    // Done stays set from an earlier run only until the start reaches the bank
    wait_cycles(50);
    apb_read(REG_BIST_STATUS, status);
    if ((status[3:0] & banks) != banks || (status[11:8] & banks) != 0) begin
      fail($sformatf("BIST_STATUS 0x%08h %0d cycles after the start of banks %b: not all running, or done",
                     status, cycle - bist_write_end, banks));
    end
    for (int b = 0; b < 4; b++) running_setup[b] = apb_setup_cycle;

    wait_cycles(BIST_POLL_FROM - (cycle - bist_write_end));
    ended = 4'b0000;
    do begin
      apb_read(REG_BIST_STATUS, status);
      for (int b = 0; b < 4; b++) begin
        if (banks[b] && !ended[b] && status[b]) running_setup[b] = apb_setup_cycle;
        if (banks[b] && !ended[b] && !status[b]) begin
          ended[b] = 1'b1;
          longest = cycle - bist_write_setup;
          shortest = running_setup[b] - bist_write_end;
          $display("BIST of u_bank%0d ended after %0d to %0d cycles", b, shortest, longest);
          if (longest < BIST_CYCLES || shortest > BIST_CYCLES) begin
            fail($sformatf("BIST of u_bank%0d ran %0d to %0d cycles, which excludes the %0d of a run",
                           b, shortest, longest, BIST_CYCLES));
          end
          if (!status[8 + b]) fail($sformatf("BIST of u_bank%0d ended without done: 0x%08h", b, status));
        end
      end
      if (cycle - bist_write_end > limit) begin
        fail($sformatf("BIST not done after %0d cycles: 0x%08h", limit, status));
      end
    end while ((ended & banks) != banks);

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

    // Write bursts to u_bank2 keep its dispatch register loaded when the
    // pulse comes
    start_case("core_short_pulse");
    for (int i = 0; i < 40; i++) send_write(bank_address(WINDOW_RAM, 0, 4 * (i % 16)), 3);
    wait_accepted(60);
    pulse_core_reset();
    start = cycle;
    measure_on_sequence(start);
    read_back(RAM_BASE, 64);
    read_back(FLASH_BASE, 64);

    // Corrected events in data macro 1 of u_bank0 before rst_n, and in data
    // macro 0 in the first access to the bank after the on sequence
    start_case("bank_event_after_reset");
    send_write(FLASH_BASE + 32'h08, 0, 8'hFF);
    send_write(FLASH_BASE + 32'h40, 0, 8'hFF);
    wait_idle();
    apb_write(REG_INJ_DATA, 32'h0000_0200);
    apb_write(REG_INJ_CTRL, 32'h01);
    send_write(FLASH_BASE + 32'h08, 0, 8'h0F);
    send_write(FLASH_BASE + 32'h40, 0, 8'hF0);
    wait_idle();
    apb_write(REG_INJ_CTRL, 32'h0);
    apb_write(REG_INJ_DATA, 32'h0);
    send_read(FLASH_BASE + 32'h08);
    wait_idle();
    apb_check(REG_ECC_LOG0);
    assert_core_reset();
    wait_cycles(3);
    release_core_reset();
    start = cycle;
    measure_on_sequence(start);
    send_read(FLASH_BASE + 32'h40);
    wait_idle();
    apb_check(REG_ECC_LOG0);
    apb_check(REG_ECC_COUNT);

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
        #(apb_period_ns / 8.0);
        apb_presetn = 1'b0;
        repeat (3) @(negedge apb_pclk);
        #(apb_period_ns / 8.0);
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
      #(apb_period_ns / 8.0);
      apb_presetn = 1'b0;
      repeat (3) @(negedge apb_pclk);
      #(apb_period_ns / 8.0);
      apb_presetn = 1'b1;
      repeat (delay) @(negedge apb_pclk);
      apb_access(1, REG_INJ_DATA, data_value, unused, error, abandoned, 1);
      if (abandoned || error) fail($sformatf("first APB write after apb_presetn: pslverr %0d", error));
      model.register_write(REG_INJ_DATA, data_value);
      apb_check(REG_INJ_DATA);
    end
    apb_write(REG_INJ_DATA, 32'h0000_0000);

    // A master in reset may drive the bus at once, so the data of an
    // abandoned write leave the bus with the fall of apb_presetn while the
    // core side may still take the write. INJ_DATA must then hold its old
    // value or the value written, and the value written where the write
    // completed.
    start_case("apb_abandoned_write");
    for (int eighths = 0; eighths < 96; eighths++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] unused;
      bit exact;
      bit write_abandoned;
      old_value = model.register_value(REG_INJ_DATA, exact);
      new_value = 32'h5A3C_0000 | 32'(eighths << 8) | 32'($urandom_range(255));
      @(negedge apb_pclk);
      fork
        apb_access(1, REG_INJ_DATA, new_value, unused, error, write_abandoned, 1);
        begin
          #((eighths % 48) * apb_period_ns / 8.0 + apb_period_ns / 16.0);
          apb_presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = 1'($urandom);
          apb_paddr = 12'($urandom);
          apb_pwdata = ~new_value;
          repeat (2) @(negedge apb_pclk);
          #(apb_period_ns / 8.0);
          apb_presetn = 1'b1;
        end
      join
      repeat (2) @(negedge apb_pclk);
      apb_access(0, REG_INJ_DATA, 32'h0, value, error, abandoned, 0, 0);
      if (abandoned || error || (value !== new_value && (value !== old_value || !write_abandoned))) begin
        string ending;
        ending = "completed before apb_presetn";
        if (write_abandoned) ending = "apb_presetn abandoned";
        fail($sformatf("INJ_DATA reads 0x%08h after a write of 0x%08h over 0x%08h that %s", value,
                       new_value, old_value, ending));
      end
      model.register_write(REG_INJ_DATA, value);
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

  // A held entry stays until software clears it, so each case that expects a
  // new entry starts from empty logs
  task automatic clear_logs();
    for (int b = 0; b < 4; b++) apb_write(REG_ECC_LOG0 + 12'(4 * b), 32'h0);
  endtask

  task automatic test_safety();
    logic [31:0] address;
    logic [31:0] column_reads [$];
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
    clear_logs();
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
    clear_logs();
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
    clear_logs();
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

    // Corrected events in rows 0x1FF, 0x155 and 0x0AA of every bank, in both
    // data macros and halves, so that every bit of the logged row is seen set
    // and clear
    start_case("high_rows");
    clear_logs();
    for (int i = 0; i < 12; i++) begin
      logic [8:0] rows [3];
      logic [8:0] row;
      int bank;
      rows = '{9'h1FF, 9'h155, 9'h0AA};
      row = rows[i / 4];
      bank = i % 4;
      address = window_base(bank / 2)
                + {18'h0, row[8:1], 1'(bank % 2), row[0], 1'((i + i / 4) % 2), 1'((i / 2 + i / 4) % 2), 2'b00};
      send_write(address & ~32'h7, 0, 8'hFF);
      wait_idle();
      apb_write(REG_INJ_DATA, 32'h1 << (2 * i + 1));
      apb_write(REG_INJ_CTRL, 32'h1 << bank);
      send_write(address, 0, address[2] ? 8'hF0 : 8'h0F);
      wait_idle();
      apb_write(REG_INJ_CTRL, 32'h0);
      send_read(address & ~32'h7);
      wait_idle();
      expect_pulses();
      check_log(address, KIND_CORRECTED, stored_column(2 * i + 1));
    end
    apb_write(REG_INJ_DATA, 32'h0);

    // After BIST every granule holds data 0 and check byte 0, so the syndrome
    // of a read is the exclusive OR of the columns of its own address bits.
    // With one address bit set, u_bank2 shows each column alone. u_bank3 needs
    // bit 5 as well under the reset hash. The lower granule is logged, except
    // in the beat at 0x0, whose lower granule is clean.
    start_case("address_columns");
    run_bist(4'b1100);
    apb_check(REG_ECC_LOG0 + 12'h8);
    apb_check(REG_ECC_LOG0 + 12'hC);
    clear_logs();
    column_reads.delete();
    for (int bank = 2; bank < 4; bank++) begin
      for (int bit_index = 2; bit_index < 14; bit_index++) begin
        logic [13:0] channel_address;
        if (bank == 2 && bit_index == 5) continue;
        if (bank == 3 && bit_index == 2) continue;
        channel_address = (14'h1 << bit_index) | ((bank == 3) ? 14'h20 : 14'h0);
        address = RAM_BASE + {18'h0, channel_address};
        column_reads.push_back(address);
        send_read(address);
        wait_idle();
        expect_pulses();
        check_log(address, ($countones(channel_address[13:2]) == 1) ? KIND_ADDRESS : KIND_UNCORRECTABLE,
                  check_byte(32'h0, channel_address));
        apb_write(REG_ECC_LOG0 + 12'(4 * bank), 32'h0);
      end
    end
    if (status_counts[UNCORRECTABLE] != column_reads.size()) begin
      fail($sformatf("%0d of %0d reads after BIST returned UNCORRECTABLE", status_counts[UNCORRECTABLE],
                     column_reads.size()));
    end
    apb_check(REG_ECC_COUNT);
    apb_check(REG_SAFETY);
    apb_write(REG_ECC_COUNT, 32'h0);
    apb_write(REG_SAFETY, 32'h7F);

    // Software writes the RAM window again after BIST
    initialize(RAM_BASE, 64);
    foreach (column_reads[i]) send_write(column_reads[i] & ~32'h7, 0);
    wait_idle();
    foreach (column_reads[i]) send_read(column_reads[i]);
    wait_idle();
    expect_pulses();
  endtask

  // BIST of u_bank2 alone closes the whole RAM window. A read a cycle to
  // u_bank3 times the closure at the request port. The reads can start only
  // once the start write has ended, because the write is refused while the
  // channel holds a request, but they run on past the reopening, so only the
  // end of the closure is seen to the cycle.
  task automatic time_ram_closure(int first_slot);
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
        announce(WINDOW_RAM, BIST_CYCLES + 400);
        closure_watch = 1;
        while (closure_reopen < 0 && cycle - bist_write_end < BIST_CYCLES + 200) begin
          if (stimulus.size() < 2) begin
            send_read(bank_address(WINDOW_RAM, 1, first_slot + slot % 16));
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

    // Reads accepted in cycles E to E + 5,127 get DECERR, where E is the
    // cycle in which the start took effect, somewhere within its write.
    begin
      int longest;
      int shortest;
      longest = closure_reopen - bist_write_setup;
      shortest = closure_last + 1 - bist_write_end;
      $display("RAM window closed for %0d to %0d cycles by the BIST of u_bank2, reopened at the read of cycle %0d after %0d with DECERR",
               shortest, longest, closure_reopen, closure_last);
      if (longest < BIST_CYCLES || shortest > BIST_CYCLES) begin
        fail($sformatf("RAM window closed for %0d to %0d cycles, which excludes the %0d of a BIST run",
                       shortest, longest, BIST_CYCLES));
      end
    end
  endtask

  // ==========================================================================
  // edges
  // ==========================================================================

  // Requests of every length and direction start at the given double word and
  // are held at the response port while both hash registers are written. A
  // channel is busy exactly when a beat of the held request lies in its window.
  task automatic hash_writes_beside(logic [31:0] first_beat);
    for (int write = 0; write < 2; write++) begin
      for (int length = 0; length < 4; length++) begin
        mfe_request request;
        logic [31:0] address;
        address = first_beat | 32'($urandom_range(7));
        request = new(address, write, length);
        response_mode = RESPONSE_HOLD;
        send(request);
        wait_accepted(request.beats());

        for (int w = 0; w < 2; w++) begin
          logic [11:0] register;
          string register_name;
          logic [31:0] unused;
          bit busy;
          bit error;
          bit abandoned;
          busy = 0;
          for (int k = 0; k <= length; k++) begin
            if (window_of({first_beat[31:3], 3'b000} + 32'(8 * k)) == w) busy = 1;
          end
          register = REG_HASH_RAM;
          register_name = "HASH_RAM";
          if (w == WINDOW_FLASH) begin
            register = REG_HASH_FLASH;
            register_name = "HASH_FLASH";
          end
          apb_access(1, register, 32'h0, unused, error, abandoned);
          if (abandoned || error != busy) begin
            fail($sformatf("%s write with a %0d-beat %s at 0x%08h held: pslverr %0d, expected %0d",
                           register_name, length + 1, direction_name(write), address, error, busy));
          end
          if (!error) model.register_write(register, 32'h0);
        end

        response_mode = RESPONSE_READY;
        wait_idle();
      end
    end
  endtask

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

    // Requests just below a window, and controls around it
    start_case("below_window");
    for (int w = 0; w < 2; w++) begin
      for (int offset = 32'h20; offset > 0; offset -= 8) hash_writes_beside(window_base(w) - 32'(offset));
      hash_writes_beside(window_base(w) - 32'h40);
      hash_writes_beside(window_base(w) + 32'h3FF8);
      hash_writes_beside(window_base(w) + 32'h4000);
    end
    hash_writes_beside(32'h3000_0000);

    // BIST_CTRL naming u_bank2 beside a held read just below the RAM window
    response_mode = RESPONSE_HOLD;
    send_read(RAM_BASE - 32'h8, 0);
    wait_accepted(1);
    fork
      run_bist(4'b0100);
      begin
        while (!bist_active[2]) @(negedge clk);
        response_mode = RESPONSE_READY;
      end
    join
    wait_idle();

    start_case("bist_window");
    time_ram_closure(0);

    // A second run of u_bank2 must clear the done bit of the first
    start_case("bist_repeat");
    run_bist(4'b1100);
    initialize(RAM_BASE, 16);
    read_back(RAM_BASE, 16);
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
  // log
  // ==========================================================================

  // Error settings of the planted granules
  localparam int ERROR_C1 = 0;
  localparam int ERROR_C2 = 1;
  localparam int ERROR_U1 = 2;
  localparam int ERROR_U2 = 3;
  localparam int ERROR_A  = 4;

  localparam logic [31:0] ERROR_DATA  [5] = '{32'h0000_0008, 32'h0, 32'h0000_0201, 32'h0010_0000, 32'h0};
  localparam logic [7:0]  ERROR_CHECK [5] = '{8'h00, 8'h20, 8'h00, 8'h02, 8'h00};

  // Orders of two events: the first in beat 0 of block p, the second in beat 1
  localparam int    ORDER_FIRST  [9] = '{ERROR_C1, ERROR_C1, ERROR_C1, ERROR_U1, ERROR_A, ERROR_U1, ERROR_A, ERROR_U1, ERROR_A};
  localparam int    ORDER_SECOND [9] = '{ERROR_C2, ERROR_U1, ERROR_A, ERROR_C1, ERROR_C1, ERROR_U2, ERROR_A, ERROR_A, ERROR_U2};

  // Blocks of each bank beyond the orders
  localparam int BLOCK_SWEEP = 9;
  localparam int BLOCK_HELD  = 10;
  localparam int BLOCK_SAME  = 11;
  localparam int LOG_BLOCKS  = 24;

  // Edges from the write's access edge (apb_access_edge) to the edge at which
  // it takes effect, timed by the BIST closure
  int clear_shift;
  int event_latency;

  // The clear's transfer starts this many apb_pclk cycles after the timing
  // starts, so that the read can be accepted ahead of it
  localparam int CLEAR_DELAY = 4;

  function automatic string order_name(int order);
    case (order)
      0:       return "c_then_c";
      1:       return "c_then_u";
      2:       return "c_then_a";
      3:       return "u_then_c";
      4:       return "a_then_c";
      5:       return "u_then_u";
      6:       return "a_then_a";
      7:       return "u_then_a";
      default: return "a_then_u";
    endcase
  endfunction

  function automatic logic [31:0] log_address(int bank, int block, int beat);
    return bank_address(bank / 2, bank % 2, 4 * block + beat);
  endfunction

  function automatic bit case_selected(string name);
    return only_case == "" || only_case == name;
  endfunction

  function automatic bit bank_selected(int bank);
    return only_bank < 0 || only_bank == bank;
  endfunction

  // Kind of the granule planted at a bank's block and beat, or -1
  function automatic int planted_error(int bank, int block, int beat);
    if (block < 9 && beat == 0) return ORDER_FIRST[block];
    if (block < 9 && beat == 1) return ORDER_SECOND[block];
    if (block == BLOCK_SWEEP && beat == 0) return ERROR_U1;
    if (block == BLOCK_SWEEP && beat == 1) return ERROR_C2;
    if (block == BLOCK_HELD && beat == 0) return ERROR_U2;
    if (block == BLOCK_HELD && beat == 1) return ERROR_C1;
    if (block == BLOCK_SAME && beat == 3 - bank) begin
      case (bank)
        0:       return ERROR_C1;
        1:       return ERROR_U1;
        2:       return ERROR_A;
        default: return ERROR_U2;
      endcase
    end
    return -1;
  endfunction

  // Clean blocks, then one bad granule in each planted beat, the lower half
  // in even beats and the upper in odd ones
  task automatic plant_errors(logic [3:0] banks);
    for (int b = 0; b < 4; b++) begin
      if (!banks[b]) continue;
      for (int block = 0; block < LOG_BLOCKS; block++) send_write(log_address(b, block, 0), 3);
    end
    wait_idle();
    for (int kind = 0; kind < 5; kind++) begin
      apb_write(REG_INJ_DATA, ERROR_DATA[kind]);
      apb_write(REG_INJ_CHECK, {24'h0, ERROR_CHECK[kind]});
      apb_write(REG_INJ_CTRL, {25'h0, (kind == ERROR_A) ? INJ_ADDR : 7'h00} | {28'h0, banks});
      for (int b = 0; b < 4; b++) begin
        if (!banks[b]) continue;
        for (int block = 0; block < LOG_BLOCKS; block++) begin
          for (int beat = 0; beat < 4; beat++) begin
            if (planted_error(b, block, beat) == kind) begin
              send_write(log_address(b, block, beat), 0, (beat % 2 == 1) ? 8'hF0 : 8'h0F);
            end
          end
        end
      end
      wait_idle();
    end
    apb_write(REG_INJ_CTRL, 32'h0);
    apb_write(REG_INJ_DATA, 32'h0);
    apb_write(REG_INJ_CHECK, 32'h0);
  endtask

  task automatic clear_log(int bank);
    apb_write(REG_ECC_LOG0 + 12'(4 * bank), 32'h0);
  endtask

  // One read beat with its event, and the event's log value
  task automatic raise_event(int bank, int block, int beat, output logic [31:0] value);
    model.event_values[bank].delete();
    send_read(log_address(bank, block, beat));
    wait_idle();
    expect_pulses();
    if (model.event_values[bank].size() != 1) fail($sformatf("no single event at u_bank%0d block %0d beat %0d", bank, block, beat));
    value = model.event_values[bank][0];
  endtask

  // The model must follow the rule as the test states it before the register
  // is compared with it
  task automatic expect_log(int bank, logic [31:0] value);
    if (model.log_value[bank] !== value) begin
      fail($sformatf("model holds 0x%08h in ECC_LOG%0d, the rule gives 0x%08h", model.log_value[bank], bank, value));
    end
    apb_check(REG_ECC_LOG0 + 12'(4 * bank));
  endtask

  task automatic expect_counts();
    expect_pulses();
    apb_check(REG_ECC_COUNT);
    apb_check(REG_SAFETY);
  endtask

  // Two orders of one bank: events far apart, with the log read between
  task automatic order_case(int bank, int order);
    logic [31:0] first;
    logic [31:0] second;
    clear_log(bank);
    raise_event(bank, order, 0, first);
    expect_log(bank, first);
    raise_event(bank, order, 1, second);
    expect_log(bank, first[30] ? first : second);
    expect_counts();
  endtask

  // The same two granules read as one burst, so the events are one cycle apart
  task automatic consecutive_case(int bank, int order);
    logic [31:0] first;
    logic [31:0] second;
    clear_log(bank);
    model.event_values[bank].delete();
    event_pulse_cycles.delete();
    send_read(log_address(bank, order, 0), 1);
    wait_idle();
    expect_pulses();
    if (event_pulse_cycles.size() != 2 || event_pulse_cycles[1] != event_pulse_cycles[0] + 1) begin
      fail($sformatf("%s: %0d event pulses, not two in consecutive cycles", order_name(order),
                     event_pulse_cycles.size()));
    end
    first = model.event_values[bank][0];
    second = model.event_values[bank][1];
    expect_log(bank, first[30] ? first : second);
    expect_counts();
  endtask

  // A read is placed a chosen number of cycles after the start of a clear's
  // transfer. Where each falls is told afterwards: the event's edge from its
  // pulse, and the clear's edge from its access edge and clear_shift.
  task automatic timed_clear(int bank, logic [31:0] address, int length, int lead,
                             output int event_edge, output int clear_edge);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    int start;
    while (apb_busy) @(negedge apb_pclk);
    @(negedge apb_pclk);
    start = cycle;
    event_pulse_cycles.delete();
    fork
      begin
        repeat (CLEAR_DELAY) @(negedge apb_pclk);
        apb_access(1, REG_ECC_LOG0 + 12'(4 * bank), 32'h0, unused, error, abandoned, 1);
      end
      begin
        forever begin
          @(negedge clk);
          #(period_ns * 3.0 / 8.0);
          if (cycle >= start + lead - 1) break;
        end
        send_read(address, length);
      end
    join
    wait_idle();
    wait_cycles(6);
    if (error || abandoned) fail($sformatf("clear of ECC_LOG%0d: pslverr %0d abandoned %0d", bank, error, abandoned));
    if (event_pulse_cycles.size() == 0) fail("no event pulse from the timed read");
    event_edge = event_pulse_cycles[0] - 1;
    clear_edge = apb_access_edge + clear_shift;
  endtask

  // Edges from the start of timed_clear's transfer to its clear, seen from a
  // clear with no event
  task automatic clear_offset(int bank, output int offset);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    int start;
    while (apb_busy) @(negedge apb_pclk);
    @(negedge apb_pclk);
    start = cycle;
    repeat (CLEAR_DELAY) @(negedge apb_pclk);
    apb_access(1, REG_ECC_LOG0 + 12'(4 * bank), 32'h0, unused, error, abandoned, 1);
    if (error || abandoned) fail($sformatf("clear of ECC_LOG%0d: pslverr %0d abandoned %0d", bank, error, abandoned));
    model.register_write(REG_ECC_LOG0 + 12'(4 * bank), 32'h0);
    offset = apb_access_edge + clear_shift - start;
  endtask

  // Held U, then a U and a C in consecutive cycles around the clear:
  // d = -1 puts the C in the clear's cycle, d = 0 the U
  task automatic clear_cycle_case(int bank);
    int hits [int];
    int offset;
    logic [31:0] held;
    for (int d = -3; d <= 2; d++) hits[d] = 0;
    clear_offset(bank, offset);
    for (int trial = 0; trial < 12; trial++) begin
      int target;
      int event_edge;
      int clear_edge;
      int d;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] expected;
      if (trial >= 6 && hits[-1] > 0 && hits[0] > 0) break;
      target = (trial < 6) ? trial - 3 : -(trial % 2);
      clear_log(bank);
      raise_event(bank, BLOCK_HELD, 0, held);
      expect_log(bank, held);
      model.event_values[bank].delete();
      timed_clear(bank, log_address(bank, BLOCK_SWEEP, 0), 1, offset - event_latency + target,
                  event_edge, clear_edge);
      if (event_pulse_cycles.size() != 2 || event_pulse_cycles[1] != event_pulse_cycles[0] + 1) begin
        fail($sformatf("%0d event pulses, not two in consecutive cycles", event_pulse_cycles.size()));
      end
      first = model.event_values[bank][0];
      second = model.event_values[bank][1];
      d = event_edge - clear_edge;
      $display("u_bank%0d: events in edges %0d and %0d, clear in edge %0d", bank, event_edge,
               event_edge + 1, clear_edge);
      model.register_write(REG_ECC_LOG0 + 12'(4 * bank), 32'h0);
      if (d == -1) model.log_event(bank, second);
      if (d >= 0) begin
        model.log_event(bank, first);
        model.log_event(bank, second);
      end
      expected = (d <= -2) ? 32'h0 : (d == -1) ? second : first;
      expect_log(bank, expected);
      expect_counts();
      if (hits.exists(d)) hits[d]++;
    end
    if (hits[-1] == 0 || hits[0] == 0) begin
      fail($sformatf("the clear met the C in %0d trials and the U in %0d, both are needed", hits[-1], hits[0]));
    end
  endtask

  // A held U in the cycle before the clear is cleared, and the next event
  // is logged; d = -1 is that case
  task automatic clear_after_held_case(int bank);
    int hits [int];
    int offset;
    for (int d = -3; d <= 2; d++) hits[d] = 0;
    clear_offset(bank, offset);
    for (int trial = 0; trial < 12; trial++) begin
      int target;
      int event_edge;
      int clear_edge;
      int d;
      logic [31:0] held;
      logic [31:0] later;
      if (trial >= 6 && hits[-1] > 0 && hits[0] > 0) break;
      target = (trial < 6) ? trial - 3 : -(trial % 2);
      clear_log(bank);
      model.event_values[bank].delete();
      timed_clear(bank, log_address(bank, BLOCK_HELD, 0), 0, offset - event_latency + target,
                  event_edge, clear_edge);
      held = model.event_values[bank][0];
      d = event_edge - clear_edge;
      $display("u_bank%0d: event in edge %0d, clear in edge %0d", bank, event_edge, clear_edge);
      model.register_write(REG_ECC_LOG0 + 12'(4 * bank), 32'h0);
      if (d >= 0) model.log_event(bank, held);
      expect_log(bank, (d >= 0) ? held : 32'h0);
      raise_event(bank, BLOCK_HELD, 1, later);
      expect_log(bank, (d >= 0) ? held : later);
      expect_counts();
      if (hits.exists(d)) hits[d]++;
    end
    if (hits[-1] == 0 || hits[0] == 0) begin
      fail($sformatf("the clear fell in the cycle after the held event in %0d trials and in its cycle in %0d, both are needed",
                     hits[-1], hits[0]));
    end
  endtask

  // The handler reads a log with bit 30 clear, and a U arrives after the
  // read. With clear_anyway it clears the log all the same, which the rule
  // forbids, and the U is left only in ECC_COUNT and SAFETY.
  task automatic read_window_case(int bank, bit corrected_first, bit clear_anyway);
    logic [31:0] entry;
    logic [31:0] seen;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] uncorrectable;
    int block;
    clear_log(bank);
    entry = 32'h0;
    if (corrected_first) raise_event(bank, 0, 0, entry);

    // Handler reads SAFETY, ECC_COUNT and the log, then clears SAFETY
    apb_check(REG_SAFETY);
    apb_read(REG_ECC_COUNT, count_before);
    apb_read(REG_ECC_LOG0 + 12'(4 * bank), seen);
    if (seen !== entry) fail($sformatf("ECC_LOG%0d reads 0x%08h before the U, expected 0x%08h", bank, seen, entry));
    if (seen[30]) fail($sformatf("ECC_LOG%0d read with bit 30 set, no window to test", bank));
    apb_write(REG_SAFETY, 32'h7F);

    // U after the read, in another row than the C
    block = corrected_first ? BLOCK_HELD : 3;
    raise_event(bank, block, 0, uncorrectable);
    if (uncorrectable[30:29] != 2'b10) fail($sformatf("event 0x%08h is not uncorrectable", uncorrectable));
    if (corrected_first && uncorrectable[24:16] == entry[24:16]) fail("the U and the C share a row");
    if (clear_anyway) clear_log(bank);

    // ECC_COUNT grew, so the handler reads the log again
    apb_read(REG_ECC_COUNT, count_after);
    if (count_after !== count_before + 32'h0001_0000) begin
      fail($sformatf("ECC_COUNT went from 0x%08h to 0x%08h over one U", count_before, count_after));
    end
    apb_expect(REG_SAFETY, 32'h40, 32'h40);
    expect_log(bank, clear_anyway ? 32'h0 : uncorrectable);
    expect_counts();
  endtask

  task automatic test_log();
    logic [31:0] value;
    logic [31:0] held [4];
    bit timing_needed;
    bring_up();
    for (int w = 0; w < 2; w++) initialize(window_base(w), 2 * LOG_BLOCKS);
    plant_errors(4'b1111);
    expect_pulses();

    // Events far apart, with the log read after each
    for (int order = 0; order < 9; order++) begin
      if (!case_selected(order_name(order))) continue;
      for (int b = 0; b < 4; b++) begin
        if (!bank_selected(b)) continue;
        start_case($sformatf("%s_bank%0d", order_name(order), b));
        order_case(b, order);
      end
    end

    // Every order again with its two events in consecutive cycles
    if (case_selected("consecutive")) begin
      for (int b = 0; b < 4; b++) begin
        if (!bank_selected(b)) continue;
        start_case($sformatf("consecutive_bank%0d", b));
        for (int order = 0; order < 9; order++) consecutive_case(b, order);
      end
    end

    // Clears with no event: of an empty, a corrected and a held log
    if (case_selected("clear_alone")) begin
      for (int b = 0; b < 4; b++) begin
        if (!bank_selected(b)) continue;
        start_case($sformatf("clear_alone_bank%0d", b));
        clear_log(b);
        expect_log(b, 32'h0);
        raise_event(b, 0, 0, value);
        clear_log(b);
        expect_log(b, 32'h0);
        raise_event(b, 3, 0, value);
        expect_log(b, value);
        clear_log(b);
        expect_log(b, 32'h0);
        raise_event(b, 0, 1, value);
        expect_log(b, value);
        expect_counts();
      end
    end

    // Writes to the other logs, ECC_COUNT and SAFETY leave a held entry
    if (case_selected("other_writes")) begin
      for (int b = 0; b < 4; b++) begin
        if (!bank_selected(b)) continue;
        start_case($sformatf("other_writes_bank%0d", b));
        for (int other = 0; other < 4; other++) clear_log(other);
        raise_event(b, 3, 0, held[b]);
        raise_event((b + 1) % 4, 0, 0, value);
        expect_log((b + 1) % 4, value);
        for (int other = 0; other < 4; other++) if (other != b) clear_log(other);
        apb_write(REG_ECC_COUNT, 32'hFFFF_FFFF);
        apb_write(REG_SAFETY, 32'h7F);
        for (int other = 0; other < 4; other++) expect_log(other, (other == b) ? held[b] : 32'h0);
        expect_counts();
      end
    end

    // A U after the handler read a corrected or empty log: kept when the
    // handler follows the rule, lost when it clears anyway
    if (case_selected("read_then_u")) begin
      for (int b = 0; b < 4; b++) begin
        if (!bank_selected(b)) continue;
        start_case($sformatf("read_then_u_bank%0d", b));
        read_window_case(b, 1, 0);
        read_window_case(b, 0, 0);
      end
    end

    if (case_selected("read_then_clear")) begin
      for (int b = 0; b < 4; b++) begin
        if (!bank_selected(b)) continue;
        start_case($sformatf("read_then_clear_bank%0d", b));
        read_window_case(b, 1, 1);
        read_window_case(b, 0, 1);
      end
    end

    // BIST of u_bank2 with a read a cycle to u_bank3, whose reopening gives
    // the edge at which the BIST_CTRL write took effect. Every log holds an
    // entry across the run.
    timing_needed = case_selected("clear_cycle") || case_selected("clear_after_held");
    if (case_selected("bist") || timing_needed) begin
      start_case("bist");
      for (int b = 0; b < 4; b++) clear_log(b);
      raise_event(0, 3, 0, held[0]);
      raise_event(1, 0, 0, held[1]);
      raise_event(2, 4, 0, held[2]);
      raise_event(3, 3, 0, held[3]);
      apb_check(REG_ECC_COUNT);
      time_ram_closure(4 * (BLOCK_SAME + 1));
      if (closure_reopen != closure_last + 1) fail("end of the RAM window's closure not seen to the cycle");
      clear_shift = closure_reopen - BIST_CYCLES - bist_write_edge;
      $display("BIST_CTRL write took effect %0d edges after its access edge", clear_shift);
      for (int b = 0; b < 4; b++) expect_log(b, held[b]);
      expect_counts();

      // The run left no code words in u_bank2, which gets its granules again
      plant_errors(4'b0100);
      if (case_selected("bist")) begin
        raise_event(2, 0, 0, value);
        expect_log(2, held[2]);
        raise_event(2, 3, 0, value);
        expect_log(2, held[2]);
        expect_counts();
      end
    end

    // Edges from a read's acceptance to its event
    if (timing_needed) begin
      clear_log(0);
      event_pulse_cycles.delete();
      send_read(log_address(0, 0, 0));
      wait_idle();
      wait_cycles(6);
      event_latency = event_pulse_cycles[0] - 1 - first_beat_cycles[first_beat_cycles.size() - 1];
      $display("events %0d edges after the read's acceptance", event_latency);
      expect_pulses();
    end

    if (case_selected("clear_cycle")) begin
      for (int b = 0; b < 4; b++) begin
        if (!bank_selected(b)) continue;
        start_case($sformatf("clear_cycle_bank%0d", b));
        clear_cycle_case(b);
      end
    end

    if (case_selected("clear_after_held")) begin
      for (int b = 0; b < 4; b++) begin
        if (!bank_selected(b)) continue;
        start_case($sformatf("clear_after_held_bank%0d", b));
        clear_after_held_case(b);
      end
    end

    // Four-beat reads to the four banks in consecutive cycles put the bad
    // beats, the fourth of u_bank0 to the first of u_bank3, in one cycle
    if (case_selected("same_cycle")) begin
      start_case("same_cycle");
      for (int b = 0; b < 4; b++) clear_log(b);
      raise_event(0, BLOCK_HELD, 0, held[0]);
      raise_event(1, BLOCK_HELD, 1, held[1]);
      raise_event(3, 6, 0, held[3]);
      for (int b = 0; b < 4; b++) model.event_values[b].delete();
      event_pulse_cycles.delete();
      corrected_pulse_cycles.delete();
      uncorrectable_pulse_cycles.delete();
      first_beat_cycles.delete();
      for (int b = 0; b < 4; b++) send_read(log_address(b, BLOCK_SAME, 0), 3);
      wait_idle();
      wait_cycles(6);
      if (first_beat_cycles.size() != 4 || first_beat_cycles[3] != first_beat_cycles[0] + 3) begin
        fail("the four reads were not accepted in consecutive cycles");
      end
      if (event_pulse_cycles.size() != 1 || corrected_pulse_cycles.size() != 1
          || uncorrectable_pulse_cycles.size() != 1) begin
        fail($sformatf("events of the four banks pulsed in %0d cycles (corrected %0d, uncorrectable %0d), expected one",
                       event_pulse_cycles.size(), corrected_pulse_cycles.size(),
                       uncorrectable_pulse_cycles.size()));
      end

      // Pulses of one cycle appear as one
      corrected_pulses = model.total_corrected;
      uncorrectable_pulses = model.total_uncorrectable;
      expect_log(0, held[0]);
      expect_log(1, model.event_values[1][0]);
      expect_log(2, model.event_values[2][0]);
      expect_log(3, held[3]);
      expect_counts();
    end

    // VDD_SW lost with no flash traffic, then switched off and on: the
    // flash-cache banks' logs keep their entries
    if (case_selected("supply")) begin
      int start;
      start_case("supply");
      for (int b = 0; b < 4; b++) clear_log(b);
      raise_event(0, BLOCK_HELD, 0, held[0]);
      raise_event(1, 6, 0, held[1]);
      raise_event(2, 0, 0, held[2]);
      raise_event(3, 3, 0, held[3]);
      lose_supply();
      wait_cycles(12);
      for (int b = 0; b < 4; b++) expect_log(b, held[b]);
      send_read(log_address(0, 0, 0));
      send_read(log_address(1, 3, 0));
      wait_idle();
      for (int b = 0; b < 4; b++) expect_log(b, held[b]);
      expect_counts();
      restore_supply();
      clear_loss();
      for (int b = 0; b < 4; b++) expect_log(b, held[b]);
      plant_errors(4'b0011);
      raise_event(0, 0, 0, value);
      expect_log(0, held[0]);
      raise_event(1, 3, 0, value);
      expect_log(1, held[1]);
      expect_counts();

      pwr_sw_off_req = 1'b1;
      wait_for_ack(1'b1, 2000);
      announce(WINDOW_FLASH);
      pwr_sw_good = 1'b0;
      model.forget_bank(0);
      model.forget_bank(1);
      wait_cycles(20);
      for (int b = 0; b < 4; b++) expect_log(b, held[b]);
      raise_supply_good(start);
      measure_on_sequence(start, 1);
      for (int b = 0; b < 4; b++) expect_log(b, held[b]);
      expect_counts();
    end

    // rst_n empties every log, held or not
    if (case_selected("reset")) begin
      int start;
      start_case("reset");
      for (int b = 0; b < 4; b++) clear_log(b);
      raise_event(2, 3, 0, value);
      raise_event(3, 0, 0, value);
      assert_core_reset();
      wait_cycles(3);
      release_core_reset();
      start = cycle;
      measure_on_sequence(start);
      for (int b = 0; b < 4; b++) expect_log(b, 32'h0);
      apb_check(REG_ECC_COUNT);
      apb_check(REG_SAFETY);
      raise_event(2, 0, 0, value);
      expect_log(2, value);
    end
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
  // apb_core_reset
  // ==========================================================================

  // rst_n falls a whole number of eighths of an APB period after the setup
  // phase of a transfer began, while a read of the unlisted offset 0x01C
  // follows it back to back. The grid is moved by a thirty-second of a period
  // so that no fall meets a clock edge, and it runs from the setup phase of
  // the first transfer past the end of the second. Both transfers must wait
  // for the core domain and then complete as the register map gives. A write
  // met by the reset may have taken effect before it, so INJ_DATA must then
  // hold either the value written or its reset value.
  localparam int RESET_EIGHTHS = 104;

  int met_first;
  int met_second;
  int writes_kept;

  task automatic transfer_across_reset(bit write, int hold_cycles, int eighths);
    logic [31:0] data_value;
    logic [31:0] value;
    bit error;
    bit abandoned;
    realtime fall_time;
    realtime first_done;
    realtime second_done;
    data_value = 32'hA5C3_0000 | 32'(hold_cycles << 8) | 32'(eighths);
    if (trace) $display("%0d rst_n to fall %0d/8 and 1/32 APB periods after the setup phase", cycle, eighths);

    @(negedge apb_pclk);
    fork
      begin
        apb_access(write, write ? REG_INJ_DATA : REG_ID, data_value, value, error, abandoned, 1);
        first_done = apb_done_time;
        apb_access(0, 12'h01C, 32'h0, value, error, abandoned, 1);
        second_done = apb_done_time;
      end
      begin
        #(eighths * apb_period_ns / 8.0 + apb_period_ns / 32.0);
        fall_time = $realtime;
        rst_n = 1'b0;
        model.core_reset();
        await_on_sequence = 0;
        ready_deadline = 0;
        repeat (hold_cycles) @(posedge clk);
        #(period_ns * 3.0 / 8.0);
        rst_n = 1'b1;
        await_on_sequence = pwr_sw_good && !pwr_sw_off_req;
        if (!await_on_sequence) ready_deadline = cycle + 4;
      end
    join
    if (first_done > fall_time) met_first++;
    else if (second_done > fall_time) met_second++;

    // A write completed before the fall is cleared by the reset
    if (write) begin
      apb_access(0, REG_INJ_DATA, 32'h0, value, error, abandoned, 0, 0);
      if (first_done < fall_time && value !== 32'h0) begin
        fail($sformatf("INJ_DATA reads 0x%08h after rst_n, which followed the write of 0x%08h", value,
                       data_value));
      end
      if (value !== data_value && value !== 32'h0) begin
        fail($sformatf("INJ_DATA reads 0x%08h after a write of 0x%08h met by rst_n, expected either or zero",
                       value, data_value));
      end
      if (value === data_value) writes_kept++;
      model.register_write(REG_INJ_DATA, value);
    end
    wait_for_ack(1'b0, 400);
    wait_cycles(6);
  endtask

  task automatic test_apb_core_reset();
    apb_locked = 1;
    apb_period_ns = 3.0 * period_ns;
    bring_up();

    for (int write = 0; write < 2; write++) begin
      for (int hold = 0; hold < 2; hold++) begin
        string name;
        int hold_cycles;
        hold_cycles = hold ? 2 : 8;
        name = $sformatf("%s_reset_%0d", direction_name(write), hold_cycles);
        if (!case_selected(name)) continue;
        start_case(name);
        met_first = 0;
        met_second = 0;
        writes_kept = 0;
        for (int eighths = 0; eighths <= RESET_EIGHTHS; eighths++) begin
          transfer_across_reset(write, hold_cycles, eighths);
        end
        $display("rst_n met the first transfer in %0d and the second in %0d of %0d trials", met_first,
                 met_second, RESET_EIGHTHS + 1);
        if (write) $display("INJ_DATA held the value written after %0d of the writes met", writes_kept);
        if (met_first == 0 || met_second == 0) fail("rst_n did not meet both transfers");
      end
    end

    start_case("traffic_after");
    initialize(FLASH_BASE, 4);
    initialize(RAM_BASE, 4);
    read_back(FLASH_BASE, 4);
    read_back(RAM_BASE, 4);
    apb_check(REG_INJ_DATA);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #2;
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":       test_workload();
      "stream":         test_stream();
      "resets":         test_resets();
      "power":          test_power();
      "safety":         test_safety();
      "edges":          test_edges();
      "random":         test_random();
      "log":            test_log();
      "apb_core_reset": test_apb_core_reset();
      "bist_fault":     test_bist_fault();
      default:          fail($sformatf("unknown test %s", test_name));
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
