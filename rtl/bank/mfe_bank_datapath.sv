// ============================================================================
// mfe_bank_datapath.sv
// Read capture, ECC, merge and return registers
// ============================================================================

module mfe_bank_datapath
  import mfe_bank_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  access_t     issue,
  input  access_t     macro_stage,
  input  access_t     capture_stage,
  input  logic        buffer_read,
  input  logic        bist_capture_memory,
  input  logic        bist_capture_buffer,

  input  logic [63:0] data0_rdata,
  input  logic [63:0] data1_rdata,
  input  logic [31:0] check_rdata,
  input  logic [63:0] buffer_rdata,

  input  logic        inject_arm,
  input  logic [39:0] inject_mask,
  input  logic        inject_addr,
  input  logic        inject_decoder,

  output logic [63:0] data_wdata,
  output logic [63:0] data_bmask,
  output logic [31:0] check_wdata,
  output logic [31:0] check_bmask,

  output logic [63:0] data0_capture,
  output logic [63:0] data1_capture,
  output logic [31:0] check_capture,
  output logic [63:0] buffer_capture,

  output logic        ret_valid,
  output logic [3:0]  ret_rob,
  output logic        ret_write,
  output logic [1:0]  ret_status,
  output logic [63:0] ret_data,
  output logic        evt_valid,
  output logic [1:0]  evt_kind,
  output logic [8:0]  evt_row,
  output logic        evt_macro,
  output logic        evt_half,
  output logic [7:0]  evt_syndrome,
  output logic        saf_decoder_mismatch
);

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic buffer_read_done;
  logic data0_load;
  logic data1_load;
  logic check_load;
  logic buffer_load;
  logic data0_clk;
  logic data1_clk;
  logic check_clk;
  logic buffer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read_done <= 1'b0;
    end else begin
      buffer_read_done <= buffer_read;
    end
  end

  assign data0_load  = (macro_stage.valid & macro_stage.read & ~macro_stage.address[0]) | bist_capture_memory;
  assign data1_load  = (macro_stage.valid & macro_stage.read & macro_stage.address[0]) | bist_capture_memory;
  assign check_load  = (macro_stage.valid & macro_stage.read) | bist_capture_memory;
  assign buffer_load = buffer_read_done | bist_capture_buffer;

  mfe_clock_gate u_data0_gate (
    .clk         (clk),
    .enable      (data0_load),
    .test_enable (scan_en),
    .gated_clk   (data0_clk)
  );

  mfe_clock_gate u_data1_gate (
    .clk         (clk),
    .enable      (data1_load),
    .test_enable (scan_en),
    .gated_clk   (data1_clk)
  );

  mfe_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  mfe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Capture flops sit at the macro pins with nothing in front of them
  always_ff @(posedge data0_clk) begin
    data0_capture <= data0_rdata;
  end

  always_ff @(posedge data1_clk) begin
    data1_capture <= data1_rdata;
  end

  always_ff @(posedge check_clk) begin
    check_capture <= check_rdata;
  end

  always_ff @(posedge buffer_clk) begin
    buffer_capture <= buffer_rdata;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [63:0] raw_data;
  logic [15:0] raw_check;
  logic [63:0] stored_data;
  logic [15:0] stored_check;
  logic [1:0]  take_forward;
  logic [63:0] forward_data;
  logic [15:0] forward_check;
  logic [15:0] syndrome_a;
  logic [15:0] syndrome_b;
  logic [3:0]  kind_a;
  logic [3:0]  kind_b;
  logic [63:0] corrected_a;
  logic [63:0] corrected_b;

  assign raw_data  = capture_stage.address[0] ? data1_capture : data0_capture;
  assign raw_check = capture_stage.address[0] ? check_capture[31:16] : check_capture[15:0];

  // An uncorrectable granule is forwarded as the old code word that is
  // written back, so the access behind it fails exactly as its own read would
  assign take_forward = capture_stage.forward;

  for (genvar half = 0; half < 2; half++) begin : g_forward
    assign stored_data[32*half +: 32] = take_forward[half] ? forward_data[32*half +: 32] : raw_data[32*half +: 32];
    assign stored_check[8*half +: 8]  = take_forward[half] ? forward_check[8*half +: 8] : raw_check[8*half +: 8];
  end

  // Both copies are kept apart in synthesis. Copy B also differs by its
  // injection input, so no gate of one can stand in for the other.
  (* keep_hierarchy = "yes", dont_touch = "true" *)
  mfe_ecc_decoder u_decoder_a (
    .data      (stored_data),
    .check     (stored_check),
    .address   (capture_stage.address),
    .flip      (1'b0),
    .syndrome  (syndrome_a),
    .kind      (kind_a),
    .corrected (corrected_a)
  );

  (* keep_hierarchy = "yes", dont_touch = "true" *)
  mfe_ecc_decoder u_decoder_b (
    .data      (stored_data),
    .check     (stored_check),
    .address   (capture_stage.address),
    .flip      (inject_decoder),
    .syndrome  (syndrome_b),
    .kind      (kind_b),
    .corrected (corrected_b)
  );

  // Granule outcome
  logic [1:0] granule_kind [2];
  logic [1:0] granule_status [2];
  logic [1:0] beat_status;
  logic [1:0] uncorrectable_partial;
  logic [1:0] copies_differ;
  logic       event_half;
  logic [1:0] event_kind;

  for (genvar half = 0; half < 2; half++) begin : g_outcome
    assign granule_kind[half]          = capture_stage.used[half] ? kind_a[2*half +: 2] : KIND_NONE;
    assign granule_status[half]        = granule_kind[half][1] ? STATUS_UNCORRECTABLE : {1'b0, granule_kind[half][0]};
    assign uncorrectable_partial[half] = capture_stage.rmw & capture_stage.partial[half] & kind_a[2*half + 1];
    assign copies_differ[half]         = capture_stage.used[half] & ((syndrome_a[8*half +: 8] != syndrome_b[8*half +: 8]) | (kind_a[2*half +: 2] != kind_b[2*half +: 2]) | (corrected_a[32*half +: 32] != corrected_b[32*half +: 32]));
  end

  assign beat_status = (granule_status[1] > granule_status[0]) ? granule_status[1] : granule_status[0];

  // The more severe granule is reported, the lower half on a tie
  assign event_half = granule_kind[1] > granule_kind[0];
  assign event_kind = event_half ? granule_kind[1] : granule_kind[0];

  // --------------------------------------------------------------------------
  // Merge, encode and injection
  // --------------------------------------------------------------------------

  logic [63:0] merged;
  logic [63:0] write_data;
  logic [31:0] inject_data;
  logic [7:0]  inject_check;
  logic [11:0] address_flip;
  logic [15:0] write_check;
  logic [63:0] stored_write_data;
  logic [15:0] stored_write_check;
  logic [1:0]  written;
  logic [1:0]  keep_old;

  for (genvar lane = 0; lane < 8; lane++) begin : g_merge
    assign merged[8*lane +: 8] = capture_stage.strobe[lane] ? buffer_capture[8*lane +: 8] : corrected_a[8*lane +: 8];
  end

  assign write_data   = issue.rmw_write ? merged : buffer_capture;
  assign inject_data  = inject_arm ? inject_mask[31:0] : 32'd0;
  assign inject_check = inject_arm ? inject_mask[39:32] : 8'd0;

  // Address bit 6 is bit 4 of the covered address bits 13:2
  assign address_flip = {7'd0, inject_arm & inject_addr, 4'd0};

  for (genvar half = 0; half < 2; half++) begin : g_encode
    mfe_ecc_encode u_encode (
      .data    (write_data[32*half +: 32]),
      .address ({issue.address, half[0]} ^ address_flip),
      .check   (write_check[8*half +: 8])
    );

    // An uncorrectable old granule gets its own code word back, unchanged.
    // The bit mask then comes from the issue register alone, because a mask
    // that waited for the decode would miss the macro's setup.
    assign keep_old[half]                   = issue.rmw_write & uncorrectable_partial[half];
    assign stored_write_data[32*half +: 32] = keep_old[half] ? stored_data[32*half +: 32] : write_data[32*half +: 32] ^ inject_data;
    assign stored_write_check[8*half +: 8]  = keep_old[half] ? stored_check[8*half +: 8] : write_check[8*half +: 8] ^ inject_check;
  end

  assign written     = issue.granule_write;
  assign data_wdata  = stored_write_data;
  assign data_bmask  = {{32{written[1]}}, {32{written[0]}}};
  assign check_wdata = {stored_write_check, stored_write_check};
  assign check_bmask = issue.address[0] ? {{8{written[1]}}, {8{written[0]}}, 16'd0} : {16'd0, {8{written[1]}}, {8{written[0]}}};

  // Code word of a RMW, for a same-granule read in the next slot
  always_ff @(posedge clk) begin
    if (capture_stage.valid & capture_stage.rmw) begin
      forward_data  <= stored_write_data;
      forward_check <= stored_write_check;
    end
  end

  // --------------------------------------------------------------------------
  // Decode register
  // --------------------------------------------------------------------------

  logic        decode_beat;
  logic        decode_returns;
  logic        decode_piece_write;
  logic        decode_first;
  logic        decode_read_beat;
  logic [3:0]  decode_rob;
  logic [1:0]  decode_status;
  logic [63:0] decode_data;
  logic        decode_event;
  logic [1:0]  decode_kind;
  logic        decode_half;
  logic [7:0]  decode_syndrome;
  logic [10:0] decode_address;
  logic        decode_mismatch;
  logic        capture_read;

  // Qualifies every use of captured data, so that an unread macro stays unseen
  assign capture_read = capture_stage.valid & capture_stage.read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_beat        <= 1'b0;
      decode_returns     <= 1'b0;
      decode_piece_write <= 1'b0;
      decode_first       <= 1'b0;
      decode_read_beat   <= 1'b0;
      decode_rob         <= 4'd0;
      decode_status      <= STATUS_OKAY;
      decode_event       <= 1'b0;
      decode_kind        <= KIND_NONE;
      decode_half        <= 1'b0;
      decode_address     <= 11'd0;
      decode_mismatch    <= 1'b0;
    end else begin
      decode_beat        <= capture_stage.valid & ~capture_stage.rmw_write;
      decode_returns     <= capture_stage.valid & capture_stage.returns;
      decode_piece_write <= capture_stage.piece_write;
      decode_first       <= capture_stage.first;
      decode_read_beat   <= capture_read & ~capture_stage.piece_write;
      decode_rob         <= capture_stage.rob;
      decode_status      <= capture_read ? beat_status : STATUS_OKAY;
      decode_event       <= capture_read & (event_kind != KIND_NONE);
      decode_kind        <= event_kind;
      decode_half        <= event_half;
      decode_address     <= capture_stage.address;
      decode_mismatch    <= capture_read & (|copies_differ);
    end
  end

  always_ff @(posedge clk) begin
    decode_data     <= corrected_a;
    decode_syndrome <= event_half ? syndrome_a[15:8] : syndrome_a[7:0];
  end

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------

  logic [1:0] piece_status;
  logic [1:0] status_before;
  logic [1:0] status_merged;

  assign status_before = decode_first ? STATUS_OKAY : piece_status;
  assign status_merged = (decode_status > status_before) ? decode_status : status_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_status <= STATUS_OKAY;
    end else if (decode_beat & decode_piece_write) begin
      piece_status <= status_merged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid            <= 1'b0;
      ret_rob              <= 4'd0;
      ret_write            <= 1'b0;
      ret_status           <= STATUS_OKAY;
      ret_data             <= 64'd0;
      evt_valid            <= 1'b0;
      saf_decoder_mismatch <= 1'b0;
    end else begin
      ret_valid            <= decode_returns;
      ret_rob              <= decode_rob;
      ret_write            <= decode_returns & decode_piece_write;
      ret_status           <= decode_piece_write ? status_merged : decode_status;
      ret_data             <= decode_read_beat ? decode_data : 64'd0;
      evt_valid            <= decode_event;
      saf_decoder_mismatch <= decode_mismatch;
    end
  end

  // Event fields load only with an event, so they never carry an unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_kind     <= KIND_NONE;
      evt_row      <= 9'd0;
      evt_macro    <= 1'b0;
      evt_half     <= 1'b0;
      evt_syndrome <= 8'd0;
    end else if (decode_event) begin
      evt_kind     <= decode_kind;
      evt_row      <= {decode_address[10:3], decode_address[1]};
      evt_macro    <= decode_address[0];
      evt_half     <= decode_half;
      evt_syndrome <= decode_syndrome;
    end
  end

endmodule
