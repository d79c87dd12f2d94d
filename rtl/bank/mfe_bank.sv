// ============================================================================
// mfe_bank.sv
// Bank partition of the memory front end
// ============================================================================

module mfe_bank
  import mfe_bank_pkg::*;
#(
  parameter int HDR_DEPTH = HEADER_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dsp_valid,
  input  logic        dsp_write,
  input  logic        dsp_first,
  input  logic        dsp_last,
  input  logic [10:0] dsp_addr,
  input  logic [1:0]  dsp_beats,
  input  logic [7:0]  dsp_strb,
  input  logic [63:0] dsp_data,
  input  logic [3:0]  dsp_rob,
  output logic        crd_return,

  input  logic        cfg_inject_arm,
  input  logic [39:0] cfg_inject_mask,
  input  logic        cfg_inject_addr,
  input  logic        cfg_inject_decoder,

  input  logic        bist_enable,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [2:0]  bist_fail_macro,
  output logic [8:0]  bist_fail_addr,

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
  output logic        saf_decoder_mismatch,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Chains are stitched in layout
  assign scan_out = 6'd0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic        inject_arm;
  logic [39:0] inject_mask;
  logic        inject_addr;
  logic        inject_decoder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_arm     <= 1'b0;
      inject_mask    <= 40'd0;
      inject_addr    <= 1'b0;
      inject_decoder <= 1'b0;
    end else begin
      inject_arm     <= cfg_inject_arm;
      inject_mask    <= cfg_inject_mask;
      inject_addr    <= cfg_inject_addr;
      inject_decoder <= cfg_inject_decoder;
    end
  end

  // --------------------------------------------------------------------------
  // Write buffer input
  // --------------------------------------------------------------------------

  logic        buffer_write;
  logic [63:0] buffer_wdata;
  logic [7:0]  buffer_write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= dsp_valid & dsp_write;
    end
  end

  always_ff @(posedge clk) begin
    buffer_wdata <= dsp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= 8'd0;
    end else if (buffer_write) begin
      buffer_write_pointer <= buffer_write_pointer + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Header queue and scheduler
  // --------------------------------------------------------------------------

  logic        bist_select;
  logic        head_valid;
  header_t     head;
  logic        head_pop;
  logic        bypass_done;
  logic        buffer_read;
  logic [7:0]  buffer_read_address;
  access_t     issue;
  logic [1:0]  issue_data_enable;
  logic        issue_check_enable;
  logic        issue_write_enable;
  logic        issue_read_enable;
  access_t     macro_stage;
  access_t     capture_stage;

  mfe_bank_header_queue #(
    .HDR_DEPTH (HDR_DEPTH)
  ) u_header_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .dsp_valid   (dsp_valid),
    .dsp_write   (dsp_write),
    .dsp_first   (dsp_first),
    .dsp_last    (dsp_last),
    .dsp_addr    (dsp_addr),
    .dsp_beats   (dsp_beats),
    .dsp_strb    (dsp_strb),
    .dsp_rob     (dsp_rob),
    .bypass_done (bypass_done),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head        (head)
  );

  mfe_bank_scheduler u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bist_select          (bist_select),
    .dsp_valid            (dsp_valid),
    .dsp_write            (dsp_write),
    .dsp_addr             (dsp_addr),
    .dsp_beats            (dsp_beats),
    .dsp_rob              (dsp_rob),
    .head_valid           (head_valid),
    .head                 (head),
    .head_pop             (head_pop),
    .bypass_done          (bypass_done),
    .buffer_write_pointer (buffer_write_pointer),
    .buffer_read          (buffer_read),
    .buffer_read_address  (buffer_read_address),
    .issue                (issue),
    .issue_data_enable    (issue_data_enable),
    .issue_check_enable   (issue_check_enable),
    .issue_write_enable   (issue_write_enable),
    .issue_read_enable    (issue_read_enable),
    .macro_stage          (macro_stage),
    .capture_stage        (capture_stage),
    .crd_return           (crd_return)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic [63:0] data0_rdata;
  logic [63:0] data1_rdata;
  logic [31:0] check_rdata;
  logic [63:0] buffer_rdata;
  logic [63:0] data_wdata;
  logic [63:0] data_bmask;
  logic [31:0] check_wdata;
  logic [31:0] check_bmask;
  logic [63:0] data0_capture;
  logic [63:0] data1_capture;
  logic [31:0] check_capture;
  logic [63:0] buffer_capture;
  logic        bist_capture_memory;
  logic        bist_capture_buffer;

  mfe_bank_datapath u_datapath (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .issue                (issue),
    .macro_stage          (macro_stage),
    .capture_stage        (capture_stage),
    .buffer_read          (buffer_read),
    .bist_capture_memory  (bist_capture_memory),
    .bist_capture_buffer  (bist_capture_buffer),
    .data0_rdata          (data0_rdata),
    .data1_rdata          (data1_rdata),
    .check_rdata          (check_rdata),
    .buffer_rdata         (buffer_rdata),
    .inject_arm           (inject_arm),
    .inject_mask          (inject_mask),
    .inject_addr          (inject_addr),
    .inject_decoder       (inject_decoder),
    .data_wdata           (data_wdata),
    .data_bmask           (data_bmask),
    .check_wdata          (check_wdata),
    .check_bmask          (check_bmask),
    .data0_capture        (data0_capture),
    .data1_capture        (data1_capture),
    .check_capture        (check_capture),
    .buffer_capture       (buffer_capture),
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
    .saf_decoder_mismatch (saf_decoder_mismatch)
  );

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------

  logic       bist_memory_enable;
  logic       bist_memory_write;
  logic       bist_memory_read;
  logic       bist_buffer_write;
  logic       bist_buffer_read;
  logic [8:0] bist_address;
  logic       bist_pattern;

  mfe_bank_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_enable     (bist_enable),
    .bist_start      (bist_start),
    .bist_select     (bist_select),
    .memory_enable   (bist_memory_enable),
    .memory_write    (bist_memory_write),
    .memory_read     (bist_memory_read),
    .buffer_write    (bist_buffer_write),
    .buffer_read     (bist_buffer_read),
    .address         (bist_address),
    .pattern         (bist_pattern),
    .capture_memory  (bist_capture_memory),
    .capture_buffer  (bist_capture_buffer),
    .data0_capture   (data0_capture),
    .data1_capture   (data1_capture),
    .check_capture   (check_capture),
    .buffer_capture  (buffer_capture),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr)
  );

  // --------------------------------------------------------------------------
  // Macros, west to east
  // --------------------------------------------------------------------------

  logic [8:0] row;

  assign row = {issue.address[10:3], issue.address[1]};

  for (genvar half = 0; half < 2; half++) begin : g_buffer
    mfe_sram_2p256x32 u_buffer (
      .clk            (clk),
      .a_enable       (buffer_write),
      .a_write        (buffer_write),
      .a_read         (1'b0),
      .a_address      (buffer_write_pointer),
      .a_wdata        (buffer_wdata[32*half +: 32]),
      .a_bmask        ({32{1'b1}}),
      .a_rdata        (),
      .b_enable       (buffer_read),
      .b_write        (1'b0),
      .b_read         (buffer_read),
      .b_address      (buffer_read_address),
      .b_wdata        (32'd0),
      .b_bmask        (32'd0),
      .b_rdata        (buffer_rdata[32*half +: 32]),
      .bist_select    (bist_select),
      .a_bist_enable  (bist_buffer_write),
      .a_bist_write   (bist_buffer_write),
      .a_bist_read    (1'b0),
      .a_bist_address (bist_address[7:0]),
      .a_bist_wdata   ({32{bist_pattern}}),
      .a_bist_bmask   ({32{1'b1}}),
      .b_bist_enable  (bist_buffer_read),
      .b_bist_write   (1'b0),
      .b_bist_read    (bist_buffer_read),
      .b_bist_address (bist_address[7:0]),
      .b_bist_wdata   (32'd0),
      .b_bist_bmask   (32'd0)
    );
  end

  mfe_sram_1p512x64 u_data0 (
    .clk          (clk),
    .enable       (issue_data_enable[0]),
    .write        (issue_write_enable),
    .read         (issue_read_enable),
    .address      (row),
    .wdata        (data_wdata),
    .bmask        (data_bmask),
    .rdata        (data0_rdata),
    .bist_select  (bist_select),
    .bist_enable  (bist_memory_enable),
    .bist_write   (bist_memory_write),
    .bist_read    (bist_memory_read),
    .bist_address (bist_address),
    .bist_wdata   ({64{bist_pattern}}),
    .bist_bmask   ({64{1'b1}})
  );

  mfe_sram_1p512x32 u_check (
    .clk          (clk),
    .enable       (issue_check_enable),
    .write        (issue_write_enable),
    .read         (issue_read_enable),
    .address      (row),
    .wdata        (check_wdata),
    .bmask        (check_bmask),
    .rdata        (check_rdata),
    .bist_select  (bist_select),
    .bist_enable  (bist_memory_enable),
    .bist_write   (bist_memory_write),
    .bist_read    (bist_memory_read),
    .bist_address (bist_address),
    .bist_wdata   ({32{bist_pattern}}),
    .bist_bmask   ({32{1'b1}})
  );

  mfe_sram_1p512x64 u_data1 (
    .clk          (clk),
    .enable       (issue_data_enable[1]),
    .write        (issue_write_enable),
    .read         (issue_read_enable),
    .address      (row),
    .wdata        (data_wdata),
    .bmask        (data_bmask),
    .rdata        (data1_rdata),
    .bist_select  (bist_select),
    .bist_enable  (bist_memory_enable),
    .bist_write   (bist_memory_write),
    .bist_read    (bist_memory_read),
    .bist_address (bist_address),
    .bist_wdata   ({64{bist_pattern}}),
    .bist_bmask   ({64{1'b1}})
  );

endmodule
