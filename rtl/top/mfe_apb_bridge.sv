// ============================================================================
// mfe_apb_bridge.sv
// APB slave with handshake into the core domain
// ============================================================================

module mfe_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_presetn,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // ==========================================================================
  // APB side
  // ==========================================================================

  // Four-phase handshake: the request stays high until the acknowledge is
  // seen, and a new request waits for the acknowledge to fall. An APB reset
  // drops the request, which the core side answers by lowering its acknowledge
  // without a second access.
  logic        request_q;
  logic        hold_write_q;
  logic [9:0]  hold_word_q;
  logic [31:0] hold_wdata_q;
  logic        ack_apb;
  logic        start;
  logic [31:0] response_rdata_q;
  logic        response_error_q;
  logic        link_rst_n;

  assign start = apb_psel & apb_penable & ~request_q & ~ack_apb;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_q   <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (request_q && ack_apb) begin
        request_q <= 1'b0;
      end
      if (request_q && ack_apb) begin
        apb_prdata  <= response_rdata_q;
        apb_pslverr <= response_error_q;
      end
    end
  end

  // The held transfer has no reset, so that neither reset changes a field
  // while the core side may still sample it.
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      hold_write_q <= apb_pwrite;
      hold_word_q  <= apb_paddr[11:2];
      hold_wdata_q <= apb_pwdata;
    end
  end

  // Core reset in the APB domain
  // A reset of the core domain clears an acknowledge that may be crossing
  // and holds apb_pready low. The held request stays and is served once the
  // core domain has left reset.
  mfe_reset_sync u_link_rst (
    .clk        (apb_pclk),
    .rst_in_n   (rst_n & apb_rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (apb_presetn),
    .rst_out_n  (link_rst_n)
  );

  always_ff @(posedge apb_pclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= request_q & ack_apb;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic        request_core;
  logic        apb_alive;
  logic        ack_q;

  mfe_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_q),
    .data_out (request_core)
  );

  mfe_sync u_presetn_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (apb_presetn),
    .data_out (apb_alive)
  );

  assign access_valid = apb_alive & request_core & ~ack_q;
  assign access_write = hold_write_q;
  assign access_word  = hold_word_q;
  assign access_wdata = hold_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (!apb_alive) begin
      ack_q <= 1'b0;
    end else if (access_valid) begin
      ack_q <= 1'b1;
    end else if (!request_core) begin
      ack_q <= 1'b0;
    end
  end

  // The response has no reset, for the same reason as the held transfer
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_rdata_q <= access_write ? 32'd0 : access_rdata;
      response_error_q <= access_error;
    end
  end

  mfe_sync u_ack_sync (
    .clk      (apb_pclk),
    .rst_n    (link_rst_n),
    .data_in  (ack_q),
    .data_out (ack_apb)
  );

endmodule
