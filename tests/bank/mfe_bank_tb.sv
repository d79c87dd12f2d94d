// ============================================================================
// mfe_bank_tb.sv
// Directed unit bench of the bank partition
// ============================================================================

`timescale 1ns / 1ps

module mfe_bank_tb;

  localparam logic [1:0] OKAY          = 2'b00;
  localparam logic [1:0] CORRECTED     = 2'b01;
  localparam logic [1:0] UNCORRECTABLE = 2'b10;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------

  real  period_ns;
  logic clk;
  logic rst_n;

  logic        dsp_valid;
  logic        dsp_write;
  logic        dsp_first;
  logic        dsp_last;
  logic [10:0] dsp_addr;
  logic [1:0]  dsp_beats;
  logic [7:0]  dsp_strb;
  logic [63:0] dsp_data;
  logic [3:0]  dsp_rob;
  logic        crd_return;
  logic        cfg_inject_arm;
  logic [39:0] cfg_inject_mask;
  logic        cfg_inject_addr;
  logic        cfg_inject_decoder;
  logic        bist_enable;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [2:0]  bist_fail_macro;
  logic [8:0]  bist_fail_addr;
  logic        ret_valid;
  logic [3:0]  ret_rob;
  logic        ret_write;
  logic [1:0]  ret_status;
  logic [63:0] ret_data;
  logic        evt_valid;
  logic [1:0]  evt_kind;
  logic [8:0]  evt_row;
  logic        evt_macro;
  logic        evt_half;
  logic [7:0]  evt_syndrome;
  logic        saf_decoder_mismatch;
  logic [5:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  mfe_bank dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .dsp_valid            (dsp_valid),
    .dsp_write            (dsp_write),
    .dsp_first            (dsp_first),
    .dsp_last             (dsp_last),
    .dsp_addr             (dsp_addr),
    .dsp_beats            (dsp_beats),
    .dsp_strb             (dsp_strb),
    .dsp_data             (dsp_data),
    .dsp_rob              (dsp_rob),
    .crd_return           (crd_return),
    .cfg_inject_arm       (cfg_inject_arm),
    .cfg_inject_mask      (cfg_inject_mask),
    .cfg_inject_addr      (cfg_inject_addr),
    .cfg_inject_decoder   (cfg_inject_decoder),
    .bist_enable          (bist_enable),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_fail_macro      (bist_fail_macro),
    .bist_fail_addr       (bist_fail_addr),
    .ret_valid            (ret_valid),
    .ret_rob              (ret_rob),
    .ret_write            (ret_write),
    .ret_status           (ret_status),
    .ret_data             (ret_data),
    .evt_valid            (evt_valid),
    .evt_kind             (evt_kind),
    .evt_row              (evt_row),
    .evt_macro            (evt_macro),
    .evt_half             (evt_half),
    .evt_syndrome         (evt_syndrome),
    .saf_decoder_mismatch (saf_decoder_mismatch),
    .scan_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (6'd0),
    .scan_out             (scan_out)
  );

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  typedef struct {
    logic [3:0]  rob;
    logic        write;
    logic [1:0]  status;
    logic [63:0] data;
    int          cycle;
  } return_t;

  typedef struct {
    logic [1:0] kind;
    logic [8:0] row;
    logic       macro;
    logic       half;
    logic [7:0] syndrome;
  } event_t;

  return_t returns [$];
  event_t  events [$];
  int      cycle;
  int      errors;
  int      credits;
  int      pieces;
  int      mismatches;
  int      last_return_cycle;
  int      unknown_outputs;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && ret_valid) begin
      returns.push_back('{ret_rob, ret_write, ret_status, ret_data, cycle});
    end
    if (rst_n && evt_valid) begin
      events.push_back('{evt_kind, evt_row, evt_macro, evt_half, evt_syndrome});
    end
    if (rst_n && crd_return) begin
      credits++;
    end
    if (rst_n && saf_decoder_mismatch) begin
      mismatches++;
    end

    // Four-state runs only: no output may be unknown once reset has acted
    if (rst_n && $isunknown({crd_return, bist_busy, bist_done, bist_fail, bist_fail_macro, bist_fail_addr, ret_valid, ret_rob, ret_write, ret_status, ret_data, evt_valid, evt_kind, evt_row, evt_macro, evt_half, evt_syndrome, saf_decoder_mismatch, scan_out})) begin
      unknown_outputs++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  logic [63:0] model [logic [10:0]];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [63:0] merge(logic [63:0] old_data, logic [63:0] new_data, logic [7:0] strobe);
    logic [63:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? new_data[8*lane +: 8] : old_data[8*lane +: 8];
    end
    return result;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // One dispatch beat, presented for exactly one clock
  task automatic beat(logic write, logic first, logic last, logic [10:0] address, logic [1:0] beats, logic [7:0] strobe, logic [63:0] data, logic [3:0] rob);
    dsp_valid = 1'b1;
    dsp_write = write;
    dsp_first = first;
    dsp_last  = last;
    dsp_addr  = address;
    dsp_beats = beats;
    dsp_strb  = strobe;
    dsp_data  = data;
    dsp_rob   = rob;
    @(negedge clk);
    dsp_valid = 1'b0;
  endtask

  task automatic read_piece(logic [10:0] address, logic [1:0] beats, logic [3:0] rob);
    pieces++;
    beat(1'b0, 1'b1, 1'b1, address, beats, 8'h00, 64'd0, rob);
  endtask

  // Every beat of a write piece updates the model unless told otherwise
  task automatic write_piece(logic [10:0] address, logic [1:0] beats, logic [63:0] data [4], logic [7:0] strobe [4], logic [3:0] rob, logic update);
    pieces++;
    for (int k = 0; k <= int'(beats); k++) begin
      beat(1'b1, k == 0, k == int'(beats), address, beats, strobe[k], data[k], rob);
      if (update) begin
        model[address + 11'(k)] = merge(model[address + 11'(k)], data[k], strobe[k]);
      end
    end
  endtask

  task automatic write_one(logic [10:0] address, logic [7:0] strobe, logic [63:0] data, logic [3:0] rob, logic update);
    logic [63:0] data_beats [4];
    logic [7:0]  strobe_beats [4];
    data_beats   = '{data, 64'd0, 64'd0, 64'd0};
    strobe_beats = '{strobe, 8'd0, 8'd0, 8'd0};
    write_piece(address, 2'd0, data_beats, strobe_beats, rob, update);
  endtask

  task automatic expect_return(string name, logic [3:0] rob, logic write, logic [1:0] status, logic check_data, logic [63:0] data);
    int waited;
    return_t got;
    waited = 0;
    while (returns.size() == 0 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (returns.size() == 0) begin
      fail($sformatf("%s: no return for slot %0d", name, rob));
      return;
    end
    got = returns.pop_front();
    last_return_cycle = got.cycle;
    if (got.rob !== rob || got.write !== write || got.status !== status) begin
      fail($sformatf("%s: return slot %0d write %0b status %0b, expected slot %0d write %0b status %0b", name, got.rob, got.write, got.status, rob, write, status));
    end
    if (check_data && got.data !== data) begin
      fail($sformatf("%s: data %h, expected %h", name, got.data, data));
    end
  endtask

  task automatic expect_event(string name, logic [1:0] kind, logic [10:0] address, logic half, logic [7:0] syndrome);
    event_t got;
    if (events.size() == 0) begin
      fail($sformatf("%s: no error event", name));
      return;
    end
    got = events.pop_front();
    if (got.kind !== kind || got.row !== {address[10:3], address[1]} || got.macro !== address[0] || got.half !== half || got.syndrome !== syndrome) begin
      fail($sformatf("%s: event kind %b row %h macro %b half %b syndrome %h", name, got.kind, got.row, got.macro, got.half, got.syndrome));
    end
  endtask

  task automatic expect_no_event(string name);
    if (events.size() != 0) begin
      fail($sformatf("%s: %0d unexpected error events", name, events.size()));
      events.delete();
    end
  endtask

  task automatic settle();
    idle(16);
  endtask

  function automatic logic outputs_idle();
    return {crd_return, bist_busy, bist_done, bist_fail, bist_fail_macro, bist_fail_addr, ret_valid, ret_rob, ret_write, ret_status, ret_data, evt_valid, evt_kind, evt_row, evt_macro, evt_half, evt_syndrome, saf_decoder_mismatch, scan_out} === '0;
  endfunction

  task automatic inject(logic arm, logic [39:0] mask, logic address);
    cfg_inject_arm  = arm;
    cfg_inject_mask = mask;
    cfg_inject_addr = address;
    idle(2);
  endtask

  // Word numbers of the bank. Bit 5 of every address is 0, as the reset hash
  // gives for bank 0, since two addresses that differ only in bit 5 share a row.
  localparam int BASE      = 16;
  localparam int BYTES     = 40;
  localparam int OVERWRITE = 48;
  localparam int FORWARD   = 61;
  localparam int STREAM    = 66;
  localparam int SINGLE    = 80;
  localparam int CHECKBIT  = 81;
  localparam int DOUBLE    = 98;
  localparam int WRONGROW  = 115;
  localparam int HIGH      = 1023;

  function automatic logic [10:0] at(int word);
    return 11'(((word / 4) * 8) + (word % 4));
  endfunction

  // Six March C- elements over 512 addresses, four of them read and write
  // (5,120 cycles), with one cycle for the start register and three to drain
  localparam int BIST_CYCLES = 5124;

  // Cycles from the start to the first read of the r1,w0 element
  localparam int BIST_SECOND_ELEMENT_END = 1536;

  localparam int spare_words [5] = '{BYTES, BYTES + 1, FORWARD, FORWARD + 1, STREAM};

  logic [63:0] block_data [4];
  logic [7:0]  block_strobe [4];
  int          start_cycle;
  int          latency;

  initial begin
    errors             = 0;
    credits            = 0;
    pieces             = 0;
    mismatches         = 0;
    unknown_outputs    = 0;
    cycle              = 0;
    rst_n              = 1'b0;
    dsp_valid          = 1'b0;
    dsp_write          = 1'b0;
    dsp_first          = 1'b0;
    dsp_last           = 1'b0;
    dsp_addr           = '0;
    dsp_beats          = '0;
    dsp_strb           = '0;
    dsp_data           = '0;
    dsp_rob            = '0;
    cfg_inject_arm     = 1'b0;
    cfg_inject_mask    = '0;
    cfg_inject_addr    = 1'b0;
    cfg_inject_decoder = 1'b0;
    bist_enable        = 1'b0;
    bist_start         = 1'b0;
    idle(6);
    rst_n = 1'b1;
    idle(4);

    // Initial contents of every word used below
    foreach (block_strobe[k]) begin
      block_strobe[k] = 8'hFF;
    end
    for (int word = 0; word < 16; word += 4) begin
      for (int k = 0; k < 4; k++) begin
        block_data[k] = {32'hC0DE_0000 | 32'(word + k), 32'h1234_0000 | 32'(word + k)};
      end
      write_piece(at(BASE + word), 2'd3, block_data, block_strobe, 4'(word), 1'b1);
    end
    for (int word = 0; word < 8; word++) begin
      write_one(at(OVERWRITE + word), 8'hFF, {32'h5A5A_0000 | 32'(word), 32'hA5A5_0000 | 32'(word)}, 4'd8, 1'b1);
    end
    foreach (spare_words[index]) begin
      write_one(at(spare_words[index]), 8'hFF, {32'h0F0F_0000 | 32'(index), 32'hF0F0_0000 | 32'(index)}, 4'd9, 1'b1);
    end
    settle();
    for (int word = 0; word < 16; word += 4) begin
      expect_return("initial block", 4'(word), 1'b1, OKAY, 1'b0, 64'd0);
    end
    for (int word = 0; word < 8; word++) begin
      expect_return("initial word", 4'd8, 1'b1, OKAY, 1'b0, 64'd0);
    end
    foreach (spare_words[index]) begin
      expect_return("initial word", 4'd9, 1'b1, OKAY, 1'b0, 64'd0);
    end

    // Read after write, and the latency of a read to an idle bank
    start_cycle = cycle;
    read_piece(at(BASE), 2'd0, 4'd1);
    while (returns.size() == 0 && cycle < start_cycle + 20) begin
      @(negedge clk);
    end
    latency = returns.size() != 0 ? returns[0].cycle - start_cycle - 1 : -1;
    $display("FIGURE bank_read_edges %0d", latency);
    if (latency != 4) begin
      fail($sformatf("idle read takes %0d edges from the bank input register, expected 4", latency));
    end
    expect_return("idle read", 4'd1, 1'b0, OKAY, 1'b1, model[at(BASE)]);
    read_piece(at(BASE), 2'd3, 4'd14);
    for (int k = 0; k < 4; k++) begin
      expect_return("burst read", 4'(14 + k), 1'b0, OKAY, 1'b1, model[at(BASE + k)]);
    end
    expect_no_event("clean reads");

    // Byte stores by read-modify-write
    write_one(at(BYTES), 8'h01, 64'h0000_0000_0000_00AA, 4'd3, 1'b1);
    write_one(at(BYTES), 8'h30, 64'h0000_BBCC_0000_0000, 4'd4, 1'b1);
    write_one(at(BYTES + 1), 8'h3C, 64'h0011_2233_4455_6677, 4'd5, 1'b1);
    settle();
    expect_return("byte store", 4'd3, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("byte store", 4'd4, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("byte store", 4'd5, 1'b1, OKAY, 1'b0, 64'd0);
    read_piece(at(BYTES), 2'd1, 4'd6);
    expect_return("read of byte stores", 4'd6, 1'b0, OKAY, 1'b1, model[at(BYTES)]);
    expect_return("read of byte stores", 4'd7, 1'b0, OKAY, 1'b1, model[at(BYTES + 1)]);

    // A RMW and then a full write of the same granule in the next slot
    write_one(at(OVERWRITE), 8'h06, 64'h0000_0000_00EE_DD00, 4'd9, 1'b1);
    write_one(at(OVERWRITE), 8'h0F, 64'h0000_0000_F00D_CAFE, 4'd10, 1'b1);
    write_one(at(OVERWRITE + 1), 8'h60, 64'h0099_8800_0000_0000, 4'd11, 1'b1);
    write_one(at(OVERWRITE + 1), 8'hFF, 64'h0123_4567_89AB_CDEF, 4'd12, 1'b1);
    settle();
    expect_return("rmw then full write", 4'd9, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("rmw then full write", 4'd10, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("rmw then full write", 4'd11, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("rmw then full write", 4'd12, 1'b1, OKAY, 1'b0, 64'd0);
    read_piece(at(OVERWRITE), 2'd1, 4'd13);
    expect_return("full write stands", 4'd13, 1'b0, OKAY, 1'b1, model[at(OVERWRITE)]);
    expect_return("full write stands", 4'd14, 1'b0, OKAY, 1'b1, model[at(OVERWRITE + 1)]);

    // A read and a byte store in the slot after a RMW take its merged granule
    write_one(at(FORWARD), 8'h02, 64'h0000_0000_0000_7700, 4'd0, 1'b1);
    read_piece(at(FORWARD), 2'd0, 4'd1);
    write_one(at(FORWARD + 1), 8'h80, 64'h6600_0000_0000_0000, 4'd2, 1'b1);
    write_one(at(FORWARD + 1), 8'h40, 64'h0055_0000_0000_0000, 4'd3, 1'b1);
    settle();
    expect_return("forward", 4'd0, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("forward read", 4'd1, 1'b0, OKAY, 1'b1, model[at(FORWARD)]);
    expect_return("forward", 4'd2, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("forward", 4'd3, 1'b1, OKAY, 1'b0, 64'd0);
    read_piece(at(FORWARD + 1), 2'd0, 4'd4);
    expect_return("chained byte stores", 4'd4, 1'b0, OKAY, 1'b1, model[at(FORWARD + 1)]);

    // A stream of byte stores to one word costs two slots each
    for (int lane = 0; lane < 8; lane++) begin
      write_one(at(STREAM), 8'(1 << lane), {8{8'(8'h10 + lane)}}, 4'(lane), 1'b1);
    end
    for (int lane = 0; lane < 8; lane++) begin
      expect_return("byte stream", 4'(lane), 1'b1, OKAY, 1'b0, 64'd0);
      if (lane == 0) begin
        start_cycle = last_return_cycle;
      end
      if (lane == 6) begin
        latency = last_return_cycle - start_cycle;
      end
    end

    // They issue in pairs, at t and t+1, so count whole pairs
    $display("FIGURE bank_rmw_cycles %0d", latency / 6);
    if (latency != 12) begin
      fail($sformatf("six byte stores to one word take %0d cycles", latency));
    end
    read_piece(at(STREAM), 2'd0, 4'd8);
    expect_return("byte stream read", 4'd8, 1'b0, OKAY, 1'b1, model[at(STREAM)]);
    expect_no_event("clean writes");

    // Injection acts when a write is encoded, so each write completes before
    // the setting changes

    // Single-bit injection in data and in check bits is corrected
    inject(1'b1, 40'h00_0000_0020, 1'b0);
    write_one(at(SINGLE), 8'hFF, 64'h1111_2222_3333_4444, 4'd0, 1'b1);
    settle();
    inject(1'b1, 40'h01_0000_0000, 1'b0);
    write_one(at(CHECKBIT), 8'hFF, 64'h5555_6666_7777_8888, 4'd1, 1'b1);
    settle();
    inject(1'b0, 40'd0, 1'b0);
    settle();
    expect_return("single injection", 4'd0, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("single injection", 4'd1, 1'b1, OKAY, 1'b0, 64'd0);
    read_piece(at(SINGLE), 2'd1, 4'd2);
    expect_return("single data bit", 4'd2, 1'b0, CORRECTED, 1'b1, model[at(SINGLE)]);
    expect_return("single check bit", 4'd3, 1'b0, CORRECTED, 1'b1, model[at(CHECKBIT)]);
    settle();
    expect_event("single data bit", 2'b01, at(SINGLE), 1'b0, 8'h15);
    expect_event("single check bit", 2'b01, at(CHECKBIT), 1'b0, 8'h01);

    // A byte store over a corrected granule writes it back clean
    write_one(at(SINGLE), 8'h11, 64'h0000_00AB_0000_00CD, 4'd4, 1'b1);
    settle();
    expect_return("store over corrected", 4'd4, 1'b1, CORRECTED, 1'b0, 64'd0);
    expect_event("store over corrected", 2'b01, at(SINGLE), 1'b0, 8'h15);
    read_piece(at(SINGLE), 2'd0, 4'd5);
    expect_return("written back", 4'd5, 1'b0, OKAY, 1'b1, model[at(SINGLE)]);

    // Two-bit injection: RMW, read and byte store in the next slot all fail
    write_one(at(DOUBLE), 8'hFF, 64'hCAFE_F00D_DEAD_BEEF, 4'd5, 1'b0);
    settle();
    inject(1'b1, 40'h00_0000_0003, 1'b0);
    write_one(at(DOUBLE), 8'h0F, 64'hCAFE_F00D_DEAD_BEEF, 4'd6, 1'b0);
    settle();
    inject(1'b0, 40'd0, 1'b0);
    settle();
    expect_return("double injection", 4'd5, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("double injection", 4'd6, 1'b1, OKAY, 1'b0, 64'd0);
    expect_no_event("double injection write");
    write_one(at(DOUBLE), 8'h01, 64'h0000_0000_0000_0011, 4'd7, 1'b0);
    read_piece(at(DOUBLE), 2'd0, 4'd8);
    write_one(at(DOUBLE), 8'h01, 64'h0000_0000_0000_0022, 4'd9, 1'b0);
    write_one(at(DOUBLE), 8'h02, 64'h0000_0000_0000_3300, 4'd10, 1'b0);
    settle();
    expect_return("rmw over uncorrectable", 4'd7, 1'b1, UNCORRECTABLE, 1'b0, 64'd0);
    expect_return("read after it", 4'd8, 1'b0, UNCORRECTABLE, 1'b0, 64'd0);
    expect_return("rmw over uncorrectable", 4'd9, 1'b1, UNCORRECTABLE, 1'b0, 64'd0);
    expect_return("byte store after it", 4'd10, 1'b1, UNCORRECTABLE, 1'b0, 64'd0);
    for (int k = 0; k < 4; k++) begin
      expect_event("double", 2'b10, at(DOUBLE), 1'b0, 8'h0C);
    end
    read_piece(at(DOUBLE), 2'd0, 4'd11);
    expect_return("granule left unwritten", 4'd11, 1'b0, UNCORRECTABLE, 1'b1, 64'hCAFE_F00D_DEAD_BEEC);
    settle();
    expect_event("double", 2'b10, at(DOUBLE), 1'b0, 8'h0C);

    // Address injection gives an address error
    inject(1'b1, 40'd0, 1'b1);
    write_one(at(WRONGROW), 8'hFF, 64'h0000_0ACE_0BAD_0ADD, 4'd12, 1'b1);
    settle();
    inject(1'b0, 40'd0, 1'b0);
    settle();
    expect_return("address injection", 4'd12, 1'b1, OKAY, 1'b0, 64'd0);
    read_piece(at(WRONGROW), 2'd0, 4'd13);
    expect_return("address error", 4'd13, 1'b0, UNCORRECTABLE, 1'b0, 64'd0);
    settle();
    expect_event("address error", 2'b11, at(WRONGROW), 1'b0, 8'h85);
    expect_no_event("injection");

    // Decoder injection flags every read beat, data stays correct
    if (mismatches != 0) begin
      fail($sformatf("%0d decoder mismatches without injection", mismatches));
    end
    cfg_inject_decoder = 1'b1;
    idle(2);
    read_piece(at(BASE), 2'd1, 4'd15);
    expect_return("decoder injection", 4'd15, 1'b0, OKAY, 1'b1, model[at(BASE)]);
    expect_return("decoder injection", 4'd0, 1'b0, OKAY, 1'b1, model[at(BASE + 1)]);
    cfg_inject_decoder = 1'b0;
    settle();
    if (mismatches != 2) begin
      fail($sformatf("%0d decoder mismatches for two read beats", mismatches));
    end

    // Credits
    if (credits != pieces) begin
      fail($sformatf("%0d credits returned for %0d pieces", credits, pieces));
    end
    if (returns.size() != 0) begin
      fail($sformatf("%0d unexpected returns", returns.size()));
    end

    // Corrected error in the upper granule of the last row of data macro 1,
    // which sets every event field that lower rows leave at 0
    write_one(at(HIGH), 8'hFF, 64'h7777_8888_9999_AAAA, 4'd1, 1'b1);
    settle();
    inject(1'b1, 40'h00_0000_0020, 1'b0);
    write_one(at(HIGH), 8'h10, 64'h0000_00EE_0000_0000, 4'd2, 1'b1);
    settle();
    inject(1'b0, 40'd0, 1'b0);
    settle();
    expect_return("high row", 4'd1, 1'b1, OKAY, 1'b0, 64'd0);
    expect_return("high row store", 4'd2, 1'b1, OKAY, 1'b0, 64'd0);
    read_piece(at(HIGH), 2'd0, 4'd3);
    expect_return("high row read", 4'd3, 1'b0, CORRECTED, 1'b1, model[at(HIGH)]);
    settle();
    expect_event("high row", 2'b01, at(HIGH), 1'b1, 8'h15);
    if (evt_row !== 9'h1FF || evt_macro !== 1'b1 || evt_half !== 1'b1) begin
      fail($sformatf("event fields row %h macro %b half %b not held after the event", evt_row, evt_macro, evt_half));
    end

    // Reset in mid-traffic drops the burst in flight and keeps the memory
    read_piece(at(BASE), 2'd3, 4'd4);
    idle(2);
    rst_n = 1'b0;
    idle(3);
    if (!outputs_idle()) begin
      fail("outputs not at their reset values during reset");
    end
    returns.delete();
    events.delete();
    credits = 0;
    pieces  = 0;

    // Read in the first cycle after reset ends
    rst_n = 1'b1;
    if (!outputs_idle()) begin
      fail("outputs not at their reset values after reset");
    end
    read_piece(at(BASE + 3), 2'd0, 4'd5);
    expect_return("first access after reset", 4'd5, 1'b0, OKAY, 1'b1, model[at(BASE + 3)]);
    read_piece(at(HIGH), 2'd0, 4'd6);
    expect_return("high row after reset", 4'd6, 1'b0, CORRECTED, 1'b1, model[at(HIGH)]);
    settle();
    expect_event("high row after reset", 2'b01, at(HIGH), 1'b1, 8'h15);
    expect_no_event("after reset");
    if (credits != pieces) begin
      fail($sformatf("%0d credits returned for %0d pieces after reset", credits, pieces));
    end

    // Run cut short by bist_enable where r0,w1 hands over to r1,w0
    // The reads still in flight then meet macros that are back on their
    // functional ports, and the engine may record a failure. Whatever it
    // records, the next start must clear it.
    bist_enable = 1'b1;
    idle(2);
    bist_start = 1'b1;
    idle(1);
    bist_start = 1'b0;
    idle(BIST_SECOND_ELEMENT_END);
    bist_enable = 1'b0;
    idle(8);
    $display("BIST cut after %0d cycles: busy %0b done %0b fail %0b macro %0d address %0d",
             BIST_SECOND_ELEMENT_END, bist_busy, bist_done, bist_fail, bist_fail_macro, bist_fail_addr);
    if (bist_busy || bist_done) begin
      fail($sformatf("BIST cut short: busy %0b done %0b", bist_busy, bist_done));
    end

    // March C- on the clean models, twice, so that the second start clears done
    bist_enable = 1'b1;
    idle(2);
    for (int run = 0; run < 2; run++) begin
      bist_start = 1'b1;
      idle(1);
      bist_start  = 1'b0;
      start_cycle = cycle;
      idle(1);
      if (!bist_busy || bist_done) begin
        fail($sformatf("BIST run %0d: busy %0b done %0b after start", run, bist_busy, bist_done));
      end
      while (!bist_done && cycle < start_cycle + 8000) begin
        @(negedge clk);
      end
      $display("FIGURE bank_bist_cycles %0d", cycle - start_cycle);
      if (cycle - start_cycle != BIST_CYCLES) begin
        fail($sformatf("BIST run %0d took %0d cycles, expected %0d", run, cycle - start_cycle, BIST_CYCLES));
      end
      if (!bist_done || bist_busy || bist_fail || bist_fail_macro != 3'd0 || bist_fail_addr != 9'd0) begin
        fail($sformatf("BIST run %0d: done %0b busy %0b fail %0b macro %0d address %0d", run, bist_done, bist_busy, bist_fail, bist_fail_macro, bist_fail_addr));
      end
      idle(4);
    end
    bist_enable = 1'b0;
    idle(4);

    if (unknown_outputs != 0) begin
      fail($sformatf("outputs unknown in %0d cycles", unknown_outputs));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 20000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
