// ============================================================================
// top_smoke_tb.sv
// Smoke testbench for the top's own logic
// ============================================================================

`timescale 1ns / 1ps

module top_smoke_tb;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  localparam real ClockPeriod = 8.695;
  localparam real ApbPeriod   = 25.0;

  localparam logic [1:0] Okay   = 2'b00;
  localparam logic [1:0] Decerr = 2'b11;

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;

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
    .scan_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               (11'd0),
    .scan_out              (scan_out)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class expect_t;
    logic [63:0] data;
    logic [3:0]  tag;
    logic [1:0]  status;
    logic        last;
    logic        write;
    logic        unknown;
    int          not_before;
  endclass

  expect_t     expected[$];
  logic [7:0]  memory [logic [31:0]];
  int          errors = 0;
  int          cycle = 0;
  int          taken = 0;
  int          last_taken_cycle = 0;
  logic        flash_on = 1'b0;
  logic        flash_loss = 1'b0;

  int accepted_cycle;
  int outstanding = 0;
  int accepted_beats = 0;
  logic expect_first = 1'b1;

  // Response slots held at the port: a read of n beats holds n, a write one
  always @(posedge clk) begin
    int change;
    cycle  <= cycle + 1;
    change = 0;
    if (req_valid && req_ready) begin
      accepted_cycle <= cycle;
      accepted_beats <= accepted_beats + 1;
      if (expect_first) begin
        change = req_write ? 1 : int'(req_len) + 1;
      end
      expect_first <= req_last;
    end
    if (rsp_valid && rsp_ready) begin
      change = change - 1;
    end
    outstanding <= outstanding + change;
    if (outstanding + change > 16) begin
      $display("ERROR cycle %0d: %0d response slots held", cycle, outstanding + change);
      errors++;
    end
  end

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("build/top_rtl/smoke/smoke.vcd");
      $dumpvars(0, top_smoke_tb);
    end
  end

  function automatic logic mapped_open(input logic [31:0] address);
    if (address[31:14] == 18'h08000) begin
      return 1'b1;
    end
    if (address[31:14] == 18'h04000) begin
      return flash_on & ~flash_loss;
    end
    return 1'b0;
  endfunction

  // A granule never written whole holds no code word, so its reads are not
  // predicted
  function automatic logic granule_known(input logic [31:0] address);
    for (int k = 0; k < 4; k++) begin
      if (!memory.exists({address[31:2], 2'(k)})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void forget_window(input logic [17:0] region);
    logic [31:0] address;
    if (memory.first(address)) begin
      do begin
        if (address[31:14] == region) begin
          memory.delete(address);
        end
      end while (memory.next(address));
    end
  endfunction

  function automatic logic [63:0] read_double(input logic [31:0] address);
    logic [63:0] value;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] byte_address;
      byte_address = {address[31:3], 3'(k)};
      value[8*k +: 8] = memory.exists(byte_address) ? memory[byte_address] : 8'h00;
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      expect_t entry;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: response with nothing expected", cycle);
        errors++;
      end else begin
        entry = expected.pop_front();
        if ((!entry.unknown && (rsp_data !== entry.data || rsp_status !== entry.status))
            || rsp_tag !== entry.tag || rsp_last !== entry.last || rsp_write !== entry.write) begin
          $display("ERROR cycle %0d: got data %h tag %h status %b last %b write %b, expected %h %h %b %b %b",
                   cycle, rsp_data, rsp_tag, rsp_status, rsp_last, rsp_write,
                   entry.data, entry.tag, entry.status, entry.last, entry.write);
          errors++;
        end
        if (cycle < entry.not_before) begin
          $display("ERROR cycle %0d: write response before its last beat", cycle);
          errors++;
        end
      end
      taken++;
      last_taken_cycle = cycle;
    end
  end

  // ==========================================================================
  // Channel occupancy
  // ==========================================================================

  // A request holds its channel from the acceptance of its first beat to the
  // taking of its last response beat, and responses return in request order.
  int         channel_requests [2] = '{0, 0};
  logic [1:0] channel_held_before = 2'b00;
  int         held_beats [$];
  int         held_channel [$];

  function automatic int channel_of(input logic [31:0] address, input logic [1:0] length);
    for (int k = 0; k <= int'(length); k++) begin
      logic [31:0] beat_address;
      beat_address = {address[31:3], 3'b000} + 32'(8 * k);
      if (beat_address[31:14] == 18'h04000) begin
        return 0;
      end
      if (beat_address[31:14] == 18'h08000) begin
        return 1;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready && held_beats.size() != 0) begin
      held_beats[0] = held_beats[0] - 1;
      if (held_beats[0] == 0) begin
        if (held_channel[0] >= 0) begin
          channel_requests[held_channel[0]] = channel_requests[held_channel[0]] - 1;
        end
        void'(held_beats.pop_front());
        void'(held_channel.pop_front());
      end
    end
    if (req_valid && req_ready && expect_first) begin
      int channel;
      channel = channel_of(req_addr, req_len);
      held_beats.push_back(req_write ? 1 : int'(req_len) + 1);
      held_channel.push_back(channel);
      if (channel >= 0) begin
        channel_requests[channel] = channel_requests[channel] + 1;
      end
    end
  end

  // HASH_RAM writes as they reach the core domain
  int   hash_arrivals = 0;
  logic hash_held;
  logic hash_held_before;
  logic hash_crossing;

  // The register file must see a channel busy in every cycle in which a
  // request holds it. Its status may fall one cycle late, never later.
  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_regs.access_valid && dut.u_regs.access_write && dut.u_regs.access_word == 10'h002) begin
        hash_arrivals++;
        hash_held        = channel_requests[1] != 0;
        hash_held_before = channel_held_before[1];
        hash_crossing    = dut.u_rob.alloc_valid_q & dut.u_rob.alloc_ram_q;
      end
      for (int c = 0; c < 2; c++) begin
        if (channel_requests[c] != 0 && dut.u_regs.channel_busy[c] !== 1'b1) begin
          $display("ERROR cycle %0d: channel %0d shown empty with %0d requests in it",
                   cycle, c, channel_requests[c]);
          errors++;
        end
        if (dut.u_regs.channel_busy[c] === 1'b1 && channel_requests[c] == 0 && !channel_held_before[c]) begin
          $display("ERROR cycle %0d: channel %0d shown busy over a cycle after it emptied", cycle, c);
          errors++;
        end
        channel_held_before[c] = channel_requests[c] != 0;
      end
    end
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // Inputs change shortly after an edge, and handshakes are read from flops
  // that sample them on the edge, to avoid races with the design.
  logic handshake = 1'b0;
  logic apb_done = 1'b0;
  logic [31:0] apb_sampled_data;
  logic        apb_sampled_error;

  always @(posedge clk) begin
    handshake <= req_valid & req_ready;
  end

  always @(posedge apb_pclk) begin
    apb_done          <= apb_psel & apb_penable & apb_pready;
    apb_sampled_data  <= apb_prdata;
    apb_sampled_error <= apb_pslverr;
  end

  task automatic send_beat(input logic [31:0] address, input logic write, input logic [1:0] length,
                           input logic [3:0] tag, input logic [7:0] strobes, input logic [63:0] data,
                           input logic last);
    req_valid = 1'b1;
    req_addr  = address;
    req_write = write;
    req_len   = length;
    req_tag   = tag;
    req_strb  = strobes;
    req_wdata = data;
    req_last  = last;
    do begin
      tick();
    end while (!handshake);
    req_valid = 1'b0;
  endtask

  task automatic read(input logic [31:0] address, input logic [1:0] length, input logic [3:0] tag);
    for (int k = 0; k <= int'(length); k++) begin
      expect_t entry;
      logic [31:0] beat_address;
      entry = new();
      beat_address = {address[31:3], 3'b000} + 32'(8 * k);
      entry.tag        = tag;
      entry.last       = k == int'(length);
      entry.write      = 1'b0;
      entry.not_before = 0;
      entry.unknown    = 1'b0;
      if (mapped_open(beat_address)) begin
        entry.data    = read_double(beat_address);
        entry.status  = Okay;
        entry.unknown = ~granule_known(beat_address) | ~granule_known(beat_address + 32'd4);
      end else begin
        entry.data   = '0;
        entry.status = Decerr;
      end
      expected.push_back(entry);
    end
    send_beat(address, 1'b0, length, tag, 8'h00, 64'd0, 1'b1);
  endtask

  task automatic write(input logic [31:0] address, input logic [1:0] length, input logic [3:0] tag,
                       input logic [7:0] strobes, input logic [63:0] seed, input int gap);
    expect_t entry;
    logic    any_error;
    any_error = 1'b0;
    entry = new();
    entry.data       = '0;
    entry.tag        = tag;
    entry.last       = 1'b1;
    entry.write      = 1'b1;
    entry.status     = Okay;
    entry.unknown    = 1'b0;
    entry.not_before = 0;
    expected.push_back(entry);
    for (int k = 0; k <= int'(length); k++) begin
      logic [31:0] beat_address;
      logic [63:0] data;
      beat_address = {address[31:3], 3'b000} + 32'(8 * k);
      data = seed + 64'(k) * 64'h0101_0101_0101_0101;
      if (mapped_open(beat_address)) begin
        for (int g = 0; g < 2; g++) begin
          logic [31:0] granule;
          logic [3:0]  granule_strobes;
          granule         = beat_address + 32'(4 * g);
          granule_strobes = strobes[4*g +: 4];
          if (granule_strobes != 4'h0 && granule_strobes != 4'hF && !granule_known(granule)) begin
            entry.unknown = 1'b1;
          end else begin
            for (int b = 0; b < 4; b++) begin
              if (granule_strobes[b]) begin
                memory[granule + 32'(b)] = data[8*(4*g+b) +: 8];
              end
            end
          end
        end
      end else begin
        any_error = 1'b1;
      end
      send_beat(address, 1'b1, length, tag, strobes, data, k == int'(length));
      repeat (gap) tick();
    end
    entry.status     = any_error ? Decerr : Okay;
    entry.not_before = accepted_cycle + 1;
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while (expected.size() != 0 && cycle - start < limit) begin
      tick();
    end
    if (expected.size() != 0) begin
      $display("ERROR cycle %0d: %0d responses missing", cycle, expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // ==========================================================================
  // APB driver
  // ==========================================================================

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge apb_pclk);
    #0.1;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #0.1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      #0.1;
    end while (!apb_done);
    read_data   = apb_sampled_data;
    error       = apb_sampled_error;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_check(input logic write, input logic [11:0] address, input logic [31:0] data,
                           input logic [31:0] mask, input logic [31:0] expect_data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    apb(write, address, data, read_data, error);
    if (error !== expect_error || (!write && ((read_data & mask) !== expect_data))) begin
      $display("ERROR APB %s %h: data %h error %b, expected %h error %b",
               write ? "write" : "read", address, read_data, error, expect_data, expect_error);
      errors++;
    end
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int limit);
    logic [31:0] read_data;
    logic        error;
    int          tries;
    tries = 0;
    do begin
      apb(1'b0, address, 32'd0, read_data, error);
      tries++;
    end while ((read_data & mask) != value && tries < limit);
    if ((read_data & mask) != value) begin
      $display("ERROR register %h reads %h, waited for %h under %h", address, read_data, value, mask);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int ready_cycle;
    int start_cycle;

    // Watchdog
    fork
      begin
        #2ms;
        $display("ERROR watchdog expired");
        $display("SMOKE FAIL");
        $finish;
      end
    join_none

    // Reset with VDD_SW off: req_ready rises within 4 cycles
    repeat (5) tick();
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    start_cycle = cycle;
    while (!req_ready && cycle - start_cycle < 20) begin
      tick();
    end
    ready_cycle = cycle - start_cycle;
    $display("INFO req_ready after %0d cycles", ready_cycle);
    if (ready_cycle > 4) begin
      $display("ERROR req_ready took %0d cycles", ready_cycle);
      errors++;
    end

    // Registers
    apb_check(1'b0, 12'h000, 32'd0, 32'hFFFF_FFFF, 32'h4B57_0100, 1'b0);
    apb_check(1'b0, 12'h01C, 32'd0, 32'hFFFF_FFFF, 32'h0000_0000, 1'b1);
    apb_check(1'b1, 12'h000, 32'd0, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    apb_check(1'b1, 12'h008, 32'h0000_0140, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    apb_check(1'b0, 12'h008, 32'd0, 32'hFFFF_FFFF, 32'h0000_0140, 1'b0);
    apb_check(1'b0, 12'h060, 32'd0, 32'h0000_007F, 32'h0000_001C, 1'b0);

    // RAM write and read back, through both RAM banks
    write(32'h2000_0040, 2'd0, 4'h1, 8'hFF, 64'h1122_3344_5566_7788, 0);
    write(32'h2000_0060, 2'd0, 4'h2, 8'hFF, 64'h99AA_BBCC_DDEE_FF00, 0);
    read(32'h2000_0040, 2'd0, 4'h3);
    read(32'h2000_0060, 2'd0, 4'h4);
    drain(100);

    // Idle read latency, port to port
    repeat (5) tick();
    read(32'h2000_0040, 2'd0, 4'h5);
    start_cycle = accepted_cycle;
    drain(100);
    $display("FIGURE idle_read_latency_cycles %0d", last_taken_cycle - start_cycle);
    if (last_taken_cycle - start_cycle != 9) begin
      $display("ERROR idle read latency %0d", last_taken_cycle - start_cycle);
      errors++;
    end

    // Partial strobes, split burst, unmapped and flash-while-off errors, in order
    write(32'h2000_0048, 2'd3, 4'h6, 8'h0F, 64'h0A0B_0C0D_0E0F_1011, 0);
    read(32'h2000_0050, 2'd3, 4'h7);
    read(32'h3000_0000, 2'd1, 4'h8);
    read(32'h1000_0000, 2'd0, 4'h9);
    read(32'h2000_3FF0, 2'd3, 4'hA);
    write(32'h0000_0100, 2'd3, 4'hB, 8'hFF, 64'h5555_0000_0000_0000, 3);
    read(32'h2000_0048, 2'd3, 4'hC);
    drain(200);

    // Back to back stream across the RAM banks
    for (int k = 0; k < 40; k++) begin
      write(32'h2000_1000 + 32'(k * 8), 2'd0, 4'(k), 8'hFF, 64'(k) * 64'h0001_0002_0003_0004, 0);
    end
    for (int k = 0; k < 40; k++) begin
      read(32'h2000_1000 + 32'(k * 8), 2'd0, 4'(k));
    end
    drain(400);

    // Sustained single-beat writes and reads over both RAM banks
    start_cycle = cycle;
    for (int k = 0; k < 64; k++) begin
      write(32'h2000_2000 + 32'(k * 32), 2'd0, 4'(k), 8'h0F, 64'(k) * 64'h0100_0300_0500_0700, 0);
    end
    for (int k = 0; k < 64; k++) begin
      read(32'h2000_2000 + 32'(k * 32), 2'd0, 4'(k));
    end
    $display("FIGURE stream_cycles_per_128_beats %0d", cycle - start_cycle);
    drain(400);

    // Decode injection: the second copy disagrees on every decoded beat
    apb_check(1'b1, 12'h00C, 32'h0000_0040, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    decode_injected = 1'b1;
    mismatch_cycles = 0;
    write(32'h2000_0300, 2'd1, 4'h1, 8'hFF, 64'hDEC0_DE00_0000_0001, 2);
    read(32'h2000_0300, 2'd1, 4'h2);
    read(32'h3000_0000, 2'd0, 4'h3);
    drain(100);
    repeat (3) tick();
    if (mismatch_cycles != 4) begin
      $display("ERROR %0d mismatch cycles for 4 decoded beats", mismatch_cycles);
      errors++;
    end
    apb_check(1'b1, 12'h00C, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    apb_check(1'b0, 12'h018, 32'h0000_0000, 32'h0000_0010, 32'h0000_0010, 1'b0);
    apb_check(1'b1, 12'h018, 32'h0000_0010, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    decode_injected = 1'b0;

    // Hash mask write refused while the channel is busy
    tick();
    rsp_ready = 1'b0;
    read(32'h2000_0040, 2'd0, 4'hD);
    apb_check(1'b1, 12'h008, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 1'b1);
    tick();
    rsp_ready = 1'b1;
    drain(100);
    apb_check(1'b0, 12'h008, 32'd0, 32'hFFFF_FFFF, 32'h0000_0140, 1'b0);

    // Hash writes swept across the passage of one read. Some reach the core
    // domain while the read crosses from the decode into the merge, and those
    // must be refused. The mask written is the one in force. Each round
    // starts one core cycle later against the APB clock, to vary the phase.
    begin
      int crossings;
      int refusals;
      crossings = 0;
      refusals  = 0;
      for (int trial = 0; trial < 72; trial++) begin
        int          offset;
        int          arrivals;
        logic [31:0] unused;
        logic        error;
        offset   = trial % 24;
        arrivals = hash_arrivals;
        repeat (trial / 24) tick();
        fork
          begin
            repeat (offset) tick();
            read(32'h2000_0040, 2'd0, 4'(offset));
          end
          apb(1'b1, 12'h008, 32'h0000_0140, unused, error);
        join
        if (hash_arrivals != arrivals + 1) begin
          $display("ERROR hash write at offset %0d seen %0d times in the core domain", offset,
                   hash_arrivals - arrivals);
          errors++;
        end else begin
          if (hash_held && error !== 1'b1) begin
            $display("ERROR hash write at offset %0d accepted with a read in its channel%s", offset,
                     hash_crossing ? ", crossing into the merge" : "");
            errors++;
          end
          if (!hash_held && !hash_held_before && error !== 1'b0) begin
            $display("ERROR hash write at offset %0d refused with its channel empty", offset);
            errors++;
          end
          crossings += int'(hash_crossing);
          refusals  += int'(error === 1'b1);
        end
        drain(100);
      end
      $display("INFO hash sweep: %0d of 72 writes refused, %0d during a crossing", refusals, crossings);
      if (crossings == 0) begin
        $display("ERROR no hash write reached the core domain during a crossing");
        errors++;
      end
    end
    apb_check(1'b0, 12'h008, 32'd0, 32'hFFFF_FFFF, 32'h0000_0140, 1'b0);

    // Power on: the flash-cache window opens after the on sequence
    pwr_sw_good = 1'b1;
    wait_register(12'h060, 32'h0000_007F, 32'h0000_0041, 20);
    flash_on = 1'b1;
    write(32'h1000_0100, 2'd1, 4'h1, 8'hFF, 64'hF00D_0000_0000_0001, 0);
    read(32'h1000_0100, 2'd1, 4'h2);
    read(32'h1000_3FF0, 2'd3, 4'h3);
    drain(100);

    // Byte stores spread over the four banks, one beat a cycle in steady state
    begin
      int first_cycle;
      int first_beats;
      for (int k = 0; k < 160; k++) begin
        logic [31:0] address;
        address = {k[0] ? 4'h2 : 4'h1, 14'd0, 5'(k >> 3), 9'd0} | 32'(k[1] ? 32'h20 : 32'h0) | 32'((k >> 2) & 1) * 32'h8;
        if (k == 40) begin
          first_cycle = cycle;
          first_beats = accepted_beats;
        end
        write(address, 2'd0, 4'(k), 8'h01, 64'(k), 0);
      end
      $display("FIGURE store_beats_per_kcycle %0d", (accepted_beats - first_beats) * 1000 / (cycle - first_cycle));
      if (cycle - first_cycle > accepted_beats - first_beats + 1) begin
        $display("ERROR byte stores took %0d cycles for %0d beats", cycle - first_cycle, accepted_beats - first_beats);
        errors++;
      end
      drain(200);
    end

    // BIST on a RAM bank, which then holds no code words
    apb_check(1'b1, 12'h040, 32'h0000_0004, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    apb_check(1'b0, 12'h044, 32'd0, 32'h0000_000F, 32'h0000_0004, 1'b0);
    wait_register(12'h044, 32'h0000_000F, 32'h0000_0000, 2000);
    apb_check(1'b0, 12'h044, 32'd0, 32'h0F0F_0F0F, 32'h0400_0400, 1'b0);
    forget_window(18'h08000);

    // Supply loss with a flash-cache read outstanding
    tick();
    rsp_ready = 1'b0;
    flash_loss = 1'b1;
    read(32'h1000_0100, 2'd0, 4'h4);
    pwr_sw_good = 1'b0;
    read(32'h2000_0040, 2'd0, 4'h5);
    repeat (10) tick();
    tick();
    rsp_ready = 1'b1;
    drain(100);
    if (!saf_power_loss) begin
      $display("ERROR saf_power_loss not set after loss");
      errors++;
    end
    read(32'h1000_0100, 2'd0, 4'h6);
    drain(100);

    // The loss flag is cleared only after the on sequence and BIST of both banks
    apb_check(1'b1, 12'h064, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0000, 1'b1);
    pwr_sw_good = 1'b1;
    wait_register(12'h060, 32'h0000_001C, 32'h0000_0000, 20);
    apb_check(1'b1, 12'h064, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0000, 1'b1);
    apb_check(1'b1, 12'h040, 32'h0000_0003, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    wait_register(12'h044, 32'h0000_000F, 32'h0000_0000, 2000);
    forget_window(18'h04000);
    apb_check(1'b1, 12'h064, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    flash_loss = 1'b0;
    write(32'h1000_0200, 2'd3, 4'h7, 8'hFF, 64'h0123_4567_89AB_CDEF, 0);
    read(32'h1000_0200, 2'd3, 4'h8);
    drain(100);

    // Planned power off with traffic: a read accepted before the request rose
    // completes, one accepted after it gets DECERR
    read(32'h1000_0200, 2'd1, 4'h8);
    pwr_sw_off_req = 1'b1;
    flash_on = 1'b0;
    read(32'h1000_0200, 2'd0, 4'h9);
    read(32'h2000_0040, 2'd0, 4'hA);
    drain(100);
    wait_register(12'h060, 32'h0000_007F, 32'h0000_001F, 20);
    read(32'h1000_0100, 2'd0, 4'hB);
    read(32'h2000_0040, 2'd0, 4'hC);
    drain(100);

    if (saf_decode_mismatch !== 1'b0) begin
      $display("ERROR decode mismatch raised");
      errors++;
    end
    repeat (10) tick();
    $display("INFO %0d response beats checked", taken);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // The top's own control outputs are known from the first edge after reset.
  // The ECC outputs are left out, because this bench reads granules that were
  // never written, whose data the macro models give as unknown.
  always @(posedge clk) begin
    if (rst_n && $isunknown({req_ready, rsp_valid, saf_decode_mismatch, saf_power_loss, pwr_sw_off_ack})) begin
      $display("ERROR cycle %0d: control output unknown", cycle);
      errors++;
    end
    if (rsp_valid === 1'b1 && $isunknown({rsp_tag, rsp_status, rsp_last, rsp_write})) begin
      $display("ERROR cycle %0d: response fields unknown", cycle);
      errors++;
    end
  end

  // Every copy of the isolation and bank reset flops holds the power
  // controller's value. They are sampled on the falling edge, away from the
  // edge at which all change.
  always @(negedge clk) begin
    logic [3:0] copies;
    copies = {dut.u_clamp0_west.isolate_q, dut.u_clamp0_east.isolate_q,
              dut.u_clamp1_west.isolate_q, dut.u_clamp1_east.isolate_q};
    if (rst_n && copies !== {4{dut.u_power.isolate_q}}) begin
      $display("ERROR cycle %0d: isolation copies %b, controller %b", cycle, copies, dut.u_power.isolate_q);
      errors++;
    end
    if (rst_n && dut.bank_reset_q !== {2{dut.u_power.bank_reset_q}}) begin
      $display("ERROR cycle %0d: bank reset copies %b, controller %b", cycle, dut.bank_reset_q,
               dut.u_power.bank_reset_q);
      errors++;
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_presetn && $isunknown(apb_pready)) begin
      $display("ERROR APB pready unknown");
      errors++;
    end
  end

  logic decode_injected = 1'b0;
  int   mismatch_cycles = 0;

  always @(posedge clk) begin
    if (saf_decode_mismatch) begin
      mismatch_cycles++;
      if (!decode_injected) begin
        $display("ERROR cycle %0d: decode copies disagree", cycle);
        errors++;
      end
    end
  end

endmodule
