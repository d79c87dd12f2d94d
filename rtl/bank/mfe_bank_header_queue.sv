// ============================================================================
// mfe_bank_header_queue.sv
// In-order piece headers held in flops
// ============================================================================

module mfe_bank_header_queue
  import mfe_bank_pkg::*;
#(
  parameter int HDR_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dsp_valid,
  input  logic        dsp_write,
  input  logic        dsp_first,
  input  logic        dsp_last,
  input  logic [10:0] dsp_addr,
  input  logic [1:0]  dsp_beats,
  input  logic [7:0]  dsp_strb,
  input  logic [3:0]  dsp_rob,

  input  logic        bypass_done,
  input  logic        pop,
  output logic        head_valid,
  output header_t     head
);

  localparam int POINTER_WIDTH = $clog2(HDR_DEPTH);

  header_t                  entry [HDR_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [1:0]               assembly_beat;
  logic [31:0]              assembly_strobe;
  logic [1:0]               beat;
  logic [31:0]              strobe;
  logic                     push;
  header_t                  push_header;

  // Write strobe assembly
  assign beat = dsp_first ? 2'd0 : assembly_beat;

  // Each lane is selected by a constant part-select, because the model that
  // the mutant check writes from an indexed part-select is evaluated wrongly.
  always_comb begin
    strobe = dsp_first ? 32'd0 : assembly_strobe;
    for (int lane = 0; lane < 4; lane++) begin
      if (beat == 2'(lane)) strobe[8*lane +: 8] = dsp_strb;
    end
  end

  logic assembly_clock;

  mfe_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (dsp_valid),
    .test_enable (scan_en),
    .gated_clk   (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    assembly_beat   <= beat + 2'd1;
    assembly_strobe <= strobe;
  end

  // A one-beat read that issued straight from the port never enters
  assign push = dsp_valid & dsp_last & ~bypass_done;

  always_comb begin
    push_header.write   = dsp_write;
    push_header.address = dsp_addr;
    push_header.beats   = dsp_beats;
    push_header.rob     = dsp_rob;
    push_header.strobe  = strobe;
  end

  // Storage, one clock gate an entry
  for (genvar index = 0; index < HDR_DEPTH; index++) begin : g_entry
    logic entry_load;
    logic entry_clock;

    assign entry_load = push & (write_pointer == POINTER_WIDTH'(index));

    mfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    header_t entry_q;

    always_ff @(posedge entry_clock) begin
      entry_q <= push_header;
    end

    assign entry[index] = entry_q;
  end

  // Pointers are reset synchronously because they reach the macro enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(HDR_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(HDR_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  assign head_valid = count != '0;

  // Head read
  // Each entry is selected by its own compare, so that pointer values past
  // the last entry read as zero rather than x.
  always_comb begin
    head = '0;
    for (int index = 0; index < HDR_DEPTH; index++) begin
      head |= entry[index] & {$bits(header_t){read_pointer == POINTER_WIDTH'(index)}};
    end
  end

endmodule
