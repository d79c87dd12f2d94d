// ============================================================================
// mfe_decode.sv
// Window check, bank hash, split and slot allocation
// ============================================================================

module mfe_decode (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inject_select,

  input  logic        head_valid,
  input  logic [28:0] head_addr,
  input  logic        head_write,
  input  logic [1:0]  head_len,
  input  logic        head_closed,
  output logic        head_pop,

  input  logic [7:0]  hash_flash,
  input  logic [7:0]  hash_ram,
  input  logic        flash_open,
  input  logic        ram_open,
  input  logic        flash_isolated,
  input  logic [3:0]  credit_ok,

  output logic        step,
  output logic [1:0]  step_bank,

  output logic        issue_valid,
  output logic        issue_write,
  output logic        issue_first,
  output logic        issue_last,
  output logic [10:0] issue_addr,
  output logic [1:0]  issue_beats,
  output logic [3:0]  issue_rob,

  output logic        alloc_valid,
  output logic [3:0]  alloc_rob,
  output logic [2:0]  alloc_count,
  output logic        alloc_write,
  output logic        alloc_split,
  output logic        alloc_flash,
  output logic        alloc_ram,

  output logic        error_valid,
  output logic [3:0]  error_rob,
  output logic [2:0]  error_count,
  output logic        error_write,

  output logic        seen_valid,
  output logic [3:0]  seen_rob,

  output logic        flash_owed
);

  // ==========================================================================
  // State
  // ==========================================================================

  logic        busy_q;
  logic [1:0]  beat_q;
  logic [3:0]  rob_q;
  logic [3:0]  tail_q;
  logic        write_q;
  logic [1:0]  len_q;
  logic [2:0]  first_beats_q;
  logic [10:0] piece0_addr_q;
  logic [1:0]  piece0_bank_q;
  logic        piece0_error_q;
  logic        piece0_flash_q;
  logic [10:0] piece1_addr_q;
  logic [1:0]  piece1_bank_q;
  logic        piece1_error_q;
  logic        piece1_flash_q;

  // ==========================================================================
  // First beat of a request
  // ==========================================================================

  logic [2:0]  beats;
  logic [2:0]  room;
  logic        split;
  logic [2:0]  first_beats;
  logic        carry;
  logic        flash0;
  logic        ram0;
  logic        flash1;
  logic        ram1;
  logic [10:0] addr0;
  logic [10:0] addr1;
  logic [7:0]  mask0;
  logic [7:0]  mask1;
  logic        hash0;
  logic        hash1;
  logic        open0;
  logic        open1;

  assign beats       = {1'b0, head_len} + 3'd1;
  assign room        = 3'd4 - {1'b0, head_addr[1:0]};
  assign split       = beats > room;
  assign first_beats = split ? room : beats;

  assign addr0 = head_addr[10:0];
  assign addr1 = {head_addr[10:2] + 9'd1, 2'b00};

  // Piece 1 leaves the 16 KB region of piece 0 only when bits 13:5 are all
  // ones. A request that does not split has no piece 1 and so no window of it.
  assign carry  = &head_addr[10:2];
  assign flash0 = head_addr[28:11] == 18'h04000;
  assign ram0   = head_addr[28:11] == 18'h08000;
  assign flash1 = split & (carry ? (head_addr[28:11] == 18'h03FFF) : flash0);
  assign ram1   = split & (carry ? (head_addr[28:11] == 18'h07FFF) : ram0);

  assign mask0 = flash0 ? hash_flash : hash_ram;
  assign mask1 = flash1 ? hash_flash : hash_ram;
  assign hash0 = addr0[2] ^ (^(addr0[10:3] & mask0));
  assign hash1 = addr1[2] ^ (^(addr1[10:3] & mask1));

  assign open0 = (flash0 & flash_open & ~head_closed) | (ram0 & ram_open);
  assign open1 = (flash1 & flash_open & ~head_closed) | (ram1 & ram_open);

  // ==========================================================================
  // Current piece
  // ==========================================================================

  logic [1:0]  beat_index;
  logic        second;
  logic [10:0] piece_addr;
  logic [1:0]  piece_bank;
  logic        piece_error;
  logic        piece_flash;
  logic [2:0]  piece_beats;
  logic [3:0]  piece_rob;
  logic        piece_first;
  logic        piece_last;
  logic        request_write;
  logic [1:0]  request_len;
  logic [2:0]  request_first_beats;
  logic [3:0]  request_rob;
  logic        drop;
  logic        cut_q;

  assign beat_index          = busy_q ? beat_q : 2'd0;
  assign request_write       = busy_q ? write_q : head_write;
  assign request_len         = busy_q ? len_q : head_len;
  assign request_first_beats = busy_q ? first_beats_q : first_beats;
  assign request_rob         = busy_q ? rob_q : tail_q;

  // Reads issue piece 1 in the cycle after piece 0, writes when beat k reaches it
  assign second = busy_q & (~write_q | ({1'b0, beat_q} >= first_beats_q));

  always_comb begin
    if (!busy_q) begin
      piece_addr  = addr0;
      piece_bank  = {ram0, hash0};
      piece_error = ~open0;
      piece_flash = 1'b0;
    end else if (second) begin
      piece_addr  = piece1_addr_q;
      piece_bank  = piece1_bank_q;
      piece_error = piece1_error_q;
      piece_flash = piece1_flash_q;
    end else begin
      piece_addr  = piece0_addr_q;
      piece_bank  = piece0_bank_q;
      piece_error = piece0_error_q;
      piece_flash = piece0_flash_q;
    end
  end

  assign piece_beats = second ? ({1'b0, request_len} + 3'd1 - request_first_beats) : request_first_beats;
  assign piece_rob   = (second & ~request_write) ? (request_rob + {1'b0, request_first_beats}) : request_rob;
  assign piece_first = ~request_write | (beat_index == 2'd0) | ({1'b0, beat_index} == request_first_beats);
  assign piece_last  = ~request_write
                     | ({1'b0, beat_index} == request_first_beats - 3'd1)
                     | (beat_index == request_len);

  // After a supply loss the remaining beats of an open flash-cache request are
  // dropped, because the loss completes its slots with DECERR in the merge.
  // The request stays cut after the isolation ends, since a late beat would
  // reach a bank that has been reset since its first beat.
  assign drop = piece_flash & (flash_isolated | cut_q);

  // ==========================================================================
  // Step
  // ==========================================================================

  logic need_credit;
  logic request_end;

  assign need_credit = ~piece_error & ~drop & piece_first;
  assign step        = head_valid & (~need_credit | credit_ok[piece_bank]);
  assign step_bank   = step ? {piece_bank[1], piece_bank[0] ^ inject_select} : 2'b00;
  assign request_end = request_write ? (beat_index == request_len) : (busy_q | ~split);
  assign head_pop    = step & (request_write | request_end);

  assign issue_valid = step & ~piece_error & ~drop;
  assign issue_write = request_write;
  assign issue_first = piece_first;
  assign issue_last  = piece_last;
  assign issue_addr  = piece_addr;
  assign issue_beats = 2'(piece_beats - 3'd1);
  assign issue_rob   = piece_rob;

  assign alloc_valid = step & ~busy_q;
  assign alloc_rob   = tail_q;
  assign alloc_count = head_write ? 3'd1 : beats;
  assign alloc_write = head_write;
  assign alloc_split = split;
  assign alloc_flash = flash0 | flash1;
  assign alloc_ram   = ram0 | ram1;

  assign error_valid = step & piece_error & piece_last;
  assign error_rob   = piece_rob;
  assign error_count = piece_beats;
  assign error_write = request_write;

  assign seen_valid = step & request_write & (beat_index == request_len);
  assign seen_rob   = request_rob;

  assign flash_owed = busy_q & (piece0_flash_q | piece1_flash_q);

  // ==========================================================================
  // State update
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_q <= 1'b0;
    end else if (!busy_q || (step && request_end)) begin
      cut_q <= 1'b0;
    end else if (flash_isolated && (piece0_flash_q || piece1_flash_q)) begin
      cut_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q         <= 1'b0;
      beat_q         <= '0;
      rob_q          <= '0;
      tail_q         <= '0;
      write_q        <= 1'b0;
      len_q          <= '0;
      first_beats_q  <= '0;
      piece0_addr_q  <= '0;
      piece0_bank_q  <= '0;
      piece0_error_q <= 1'b0;
      piece0_flash_q <= 1'b0;
      piece1_addr_q  <= '0;
      piece1_bank_q  <= '0;
      piece1_error_q <= 1'b0;
      piece1_flash_q <= 1'b0;
    end else if (step) begin
      if (!busy_q) begin
        busy_q         <= ~request_end;
        beat_q         <= 2'd1;
        rob_q          <= tail_q;
        tail_q         <= tail_q + {1'b0, alloc_count};
        write_q        <= head_write;
        len_q          <= head_len;
        first_beats_q  <= first_beats;
        piece0_addr_q  <= addr0;
        piece0_bank_q  <= {ram0, hash0};
        piece0_error_q <= ~open0;
        piece0_flash_q <= flash0 & open0;
        piece1_addr_q  <= addr1;
        piece1_bank_q  <= {ram1, hash1};
        piece1_error_q <= ~open1;
        piece1_flash_q <= flash1 & open1;
      end else begin
        busy_q <= ~request_end;
        beat_q <= beat_q + 2'd1;
      end
    end
  end

endmodule
