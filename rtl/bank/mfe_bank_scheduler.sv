// ============================================================================
// mfe_bank_scheduler.sv
// Issue of reads, full writes and read-modify-writes
// ============================================================================

module mfe_bank_scheduler
  import mfe_bank_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_select,

  input  logic        dsp_valid,
  input  logic        dsp_write,
  input  logic [10:0] dsp_addr,
  input  logic [1:0]  dsp_beats,
  input  logic [3:0]  dsp_rob,

  input  logic        head_valid,
  input  header_t     head,
  output logic        head_pop,
  output logic        bypass_done,

  input  logic [7:0]  buffer_write_pointer,
  output logic        buffer_read,
  output logic [7:0]  buffer_read_address,

  output access_t     issue,
  output logic [1:0]  issue_data_enable,
  output logic        issue_check_enable,
  output logic        issue_write_enable,
  output logic        issue_read_enable,
  output access_t     macro_stage,
  output access_t     capture_stage,
  output logic        crd_return
);

  logic        from_head;
  logic        candidate_write;
  logic [10:0] candidate_base;
  logic [1:0]  candidate_beats;
  logic [3:0]  candidate_rob;
  logic [1:0]  candidate_beat;
  logic [7:0]  candidate_strobe;
  logic [10:0] candidate_address;
  logic        candidate_last;
  logic [1:0]  granule_any;
  logic [1:0]  granule_full;
  logic [1:0]  granule_partial;
  logic        candidate_rmw;
  logic        candidate_full_write;
  logic [1:0]  candidate_reads;
  logic        forced;
  logic        head_ready;
  logic        bypass_ready;
  logic        issue_ready;
  logic        same_location;
  logic [1:0]  forward;
  logic [1:0]  kill;
  logic [1:0]  beat_index;
  logic [7:0]  buffer_read_pointer;
  logic [7:0]  pointer_next;
  logic        buffer_data_valid;
  logic        consume;
  logic        rereading;
  logic        prefetch;
  access_t     issue_next;

  // Candidate beat: queue head, or a read straight from the port
  assign from_head        = head_valid;
  assign candidate_write  = from_head & head.write;
  assign candidate_base   = from_head ? head.address : dsp_addr;
  assign candidate_beats  = from_head ? head.beats : dsp_beats;
  assign candidate_rob    = from_head ? head.rob : dsp_rob;
  assign candidate_beat   = from_head ? beat_index : 2'd0;
  assign candidate_strobe = head.strobe[8*beat_index +: 8];
  assign candidate_last   = candidate_beat == candidate_beats;

  // Beats of a piece stay inside its 32-byte block
  assign candidate_address = {candidate_base[10:2], candidate_base[1:0] + candidate_beat};

  // Granule classes
  for (genvar half = 0; half < 2; half++) begin : g_class
    assign granule_any[half]  = |candidate_strobe[4*half +: 4];
    assign granule_full[half] = &candidate_strobe[4*half +: 4];
  end

  assign granule_partial      = granule_any & ~granule_full;
  assign candidate_rmw        = candidate_write & (|granule_partial);
  assign candidate_full_write = candidate_write & ~(|granule_partial);
  assign candidate_reads      = candidate_write ? granule_partial : 2'b11;

  // Slot rules; the head's terms stay clear of the dispatch port
  assign forced       = macro_stage.valid & macro_stage.rmw;
  assign head_ready   = head_valid & ~forced & ~bist_select & (~head.write | buffer_data_valid);
  assign bypass_ready = ~head_valid & dsp_valid & ~dsp_write & ~forced & ~bist_select;
  assign issue_ready  = head_ready | bypass_ready;

  // Same-granule hazards against a RMW read in the issue register
  assign same_location = issue.valid & issue.rmw & (issue.address[10:3] == candidate_address[10:3]) & (issue.address[1:0] == candidate_address[1:0]);
  assign forward       = (same_location & issue_ready) ? (issue.granule_write & candidate_reads) : 2'b00;
  assign kill          = (same_location & issue_ready & candidate_full_write) ? (issue.granule_write & granule_any) : 2'b00;

  // Next slot
  always_comb begin
    issue_next = '0;
    if (forced) begin
      issue_next.valid         = 1'b1;
      issue_next.rmw_write     = 1'b1;
      issue_next.address       = macro_stage.address;
      issue_next.granule_write = macro_stage.granule_write & ~macro_stage.kill;
    end else if (issue_ready) begin
      issue_next.valid          = 1'b1;
      issue_next.read           = ~candidate_full_write;
      issue_next.rmw            = candidate_rmw;
      issue_next.full_write     = candidate_full_write;
      issue_next.address        = candidate_address;
      issue_next.granule_write  = candidate_write ? granule_any : 2'b00;
      issue_next.partial        = candidate_rmw ? granule_partial : 2'b00;
      issue_next.used           = candidate_reads;
      issue_next.strobe         = candidate_strobe;
      issue_next.forward        = forward;
      issue_next.buffer_address = buffer_read_pointer;
      issue_next.returns        = ~candidate_write | candidate_last;
      issue_next.piece_write    = candidate_write;
      issue_next.first          = candidate_beat == 2'd0;
      issue_next.rob            = candidate_write ? candidate_rob : candidate_rob + 4'(candidate_beat);
    end
  end

  // Issue register; its enable flops drive the macro pins and reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue              <= '0;
      issue_data_enable  <= 2'b00;
      issue_check_enable <= 1'b0;
      issue_write_enable <= 1'b0;
      issue_read_enable  <= 1'b0;
      macro_stage        <= '0;
      capture_stage      <= '0;
    end else begin
      issue                <= issue_next;
      issue_data_enable[0] <= issue_next.valid & ~issue_next.address[0];
      issue_data_enable[1] <= issue_next.valid & issue_next.address[0];
      issue_check_enable   <= issue_next.valid;
      issue_write_enable   <= issue_next.full_write | issue_next.rmw_write;
      issue_read_enable    <= issue_next.read;
      macro_stage          <= issue;
      macro_stage.kill     <= kill;
      capture_stage        <= macro_stage;
    end
  end

  // Beat of the head piece
  assign head_pop    = head_ready & (beat_index == head.beats);
  assign bypass_done = bypass_ready & (dsp_beats == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
    end else if (issue_ready) begin
      beat_index <= candidate_last ? 2'd0 : candidate_beat + 2'd1;
    end
  end

  // Write buffer read port
  // The buffer is read ahead at the next unissued beat. While a RMW read sits
  // in the issue register its beat is read again instead, so that the new data
  // arrives in the cycle of the merge; that cycle never issues a write beat.
  assign consume             = head_ready & head.write;
  assign pointer_next        = buffer_read_pointer + 8'(consume);
  assign rereading           = issue.valid & issue.rmw;
  assign prefetch            = ~rereading & ~bist_select & (pointer_next != buffer_write_pointer);
  assign buffer_read         = rereading | prefetch;
  assign buffer_read_address = rereading ? issue.buffer_address : pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read_pointer <= 8'd0;
      buffer_data_valid   <= 1'b0;
    end else begin
      buffer_read_pointer <= pointer_next;
      buffer_data_valid   <= prefetch;
    end
  end

  // Credit return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crd_return <= 1'b0;
    end else begin
      crd_return <= head_pop | bypass_done;
    end
  end

endmodule
