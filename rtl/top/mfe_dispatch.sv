// ============================================================================
// mfe_dispatch.sv
// Bank credit counters and dispatch registers
// ============================================================================

module mfe_dispatch #(
  parameter int HDR_DEPTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             issue_valid,
  input  logic [1:0]       issue_bank,
  input  logic             issue_write,
  input  logic             issue_first,
  input  logic             issue_last,
  input  logic [10:0]      issue_addr,
  input  logic [1:0]       issue_beats,
  input  logic [7:0]       issue_strb,
  input  logic [63:0]      issue_data,
  input  logic [3:0]       issue_rob,

  input  logic [3:0]       crd_return,
  input  logic [3:0]       bank_held,
  output logic [3:0]       credit_ok,
  output logic [3:0]       credit_full,

  output logic [3:0]       dsp_valid,
  output logic [3:0]       dsp_write,
  output logic [3:0]       dsp_first,
  output logic [3:0]       dsp_last,
  output logic [3:0][10:0] dsp_addr,
  output logic [3:0][1:0]  dsp_beats,
  output logic [3:0][7:0]  dsp_strb,
  output logic [3:0][63:0] dsp_data,
  output logic [3:0][3:0]  dsp_rob
);

  localparam int CreditWidth = $clog2(HDR_DEPTH + 1);
  localparam logic [CreditWidth-1:0] CreditMax = CreditWidth'(HDR_DEPTH);

  for (genvar b = 0; b < 4; b++) begin : g_bank

    // ========================================================================
    // Credits
    // ========================================================================

    logic [CreditWidth-1:0] credit_q;
    logic                   spend;

    assign spend = issue_valid & issue_first & (issue_bank == 2'(b));

    // A bank in reset has an empty queue, so its counter is held full
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q <= CreditMax;
      end else if (bank_held[b]) begin
        credit_q <= CreditMax;
      end else if (spend && !crd_return[b]) begin
        credit_q <= credit_q - CreditWidth'(1);
      end else if (!spend && crd_return[b]) begin
        credit_q <= credit_q + CreditWidth'(1);
      end
    end

    assign credit_ok[b]   = credit_q != '0;
    assign credit_full[b] = credit_q == CreditMax;

    // ========================================================================
    // Dispatch register
    // ========================================================================

    logic        load;
    logic        valid_q;
    logic        write_q;
    logic        first_q;
    logic        last_q;
    logic [10:0] addr_q;
    logic [1:0]  beats_q;
    logic [7:0]  strb_q;
    logic [63:0] data_q;
    logic [3:0]  rob_q;

    assign load = issue_valid & (issue_bank == 2'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        write_q <= 1'b0;
        first_q <= 1'b0;
        last_q  <= 1'b0;
        addr_q  <= '0;
        beats_q <= '0;
        strb_q  <= '0;
        data_q  <= '0;
        rob_q   <= '0;
      end else begin
        valid_q <= load & ~bank_held[b];
        if (load) begin
          write_q <= issue_write;
          first_q <= issue_first;
          last_q  <= issue_last;
          addr_q  <= issue_addr;
          beats_q <= issue_beats;
          strb_q  <= issue_strb;
          data_q  <= issue_data;
          rob_q   <= issue_rob;
        end
      end
    end

    assign dsp_valid[b] = valid_q;
    assign dsp_write[b] = write_q;
    assign dsp_first[b] = first_q;
    assign dsp_last[b]  = last_q;
    assign dsp_addr[b]  = addr_q;
    assign dsp_beats[b] = beats_q;
    assign dsp_strb[b]  = strb_q;
    assign dsp_data[b]  = data_q;
    assign dsp_rob[b]   = rob_q;

  end

endmodule
