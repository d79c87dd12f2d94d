// ============================================================================
// mfe_req_skid.sv
// Request skid buffer and response slot reservation
// ============================================================================

module mfe_req_skid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        off_request,
  input  logic        rsp_valid,
  input  logic        rsp_ready,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_addr,
  input  logic        req_write,
  input  logic [1:0]  req_len,
  input  logic [3:0]  req_tag,
  input  logic [7:0]  req_strb,
  input  logic [63:0] req_wdata,
  input  logic        req_last,

  output logic        head_valid,
  output logic [28:0] head_addr,
  output logic        head_write,
  output logic [1:0]  head_len,
  output logic [3:0]  head_tag,
  output logic [7:0]  head_strb,
  output logic [63:0] head_wdata,
  output logic        head_closed,
  input  logic        head_pop,

  input  logic        alloc_valid,
  input  logic        alloc_flash,
  input  logic        alloc_ram,

  output logic [1:0]  channel_busy,
  output logic        flash_owed
);

  // ==========================================================================
  // Beat layout
  // ==========================================================================

  localparam int AddrLsb    = 0;
  localparam int WriteBit   = 29;
  localparam int LenLsb     = 30;
  localparam int TagLsb     = 32;
  localparam int StrbLsb    = 36;
  localparam int DataLsb    = 44;
  localparam int FlashBit   = 108;
  localparam int RamBit     = 109;
  localparam int ClosedBit  = 110;
  localparam int BeatWidth  = 111;

  // A request can reserve four response slots, so acceptance of a first beat
  // stops at 12 reserved slots of the 16.
  localparam int SlotLimit  = 12;

  // ==========================================================================
  // Incoming beat
  // ==========================================================================

  logic                 expect_first_q;
  logic                 accept;
  logic                 split;
  logic                 next_region;
  logic                 touch_flash;
  logic                 touch_ram;
  logic [BeatWidth-1:0] incoming;

  assign accept = req_valid & req_ready;

  // A second piece leaves the 16 KB region only when bits 13:5 are all ones
  assign split       = ({1'b0, req_addr[4:3]} + {1'b0, req_len}) > 3'd3;
  assign next_region = split & (&req_addr[13:5]);
  assign touch_flash = (req_addr[31:14] == 18'h04000) | (next_region & (req_addr[31:14] == 18'h03FFF));
  assign touch_ram   = (req_addr[31:14] == 18'h08000) | (next_region & (req_addr[31:14] == 18'h07FFF));

  // The off request is sampled with each beat, so that the window is judged
  // as it stood at acceptance even when the decode is held up.
  assign incoming = {off_request,
                     touch_ram & expect_first_q,
                     touch_flash & expect_first_q,
                     req_wdata,
                     req_strb,
                     req_tag,
                     req_len,
                     req_write,
                     req_addr[31:3]};

  // ==========================================================================
  // Head and spare registers
  // ==========================================================================

  logic                 head_valid_q;
  logic                 spare_valid_q;
  logic [BeatWidth-1:0] head_q;
  logic [BeatWidth-1:0] spare_q;
  logic                 head_free;
  logic                 head_valid_next;
  logic                 spare_valid_next;

  assign head_free = ~head_valid_q | head_pop;

  always_comb begin
    head_valid_next  = head_valid_q;
    spare_valid_next = spare_valid_q;
    if (head_free) begin
      head_valid_next  = spare_valid_q | accept;
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      head_q        <= '0;
      spare_q       <= '0;
    end else begin
      head_valid_q  <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      if (head_free && spare_valid_q) begin
        head_q <= spare_q;
      end else if (head_free && accept) begin
        head_q <= incoming;
      end
      if (!head_free && accept) begin
        spare_q <= incoming;
      end
    end
  end

  assign head_valid  = head_valid_q;
  assign head_addr   = head_q[AddrLsb +: 29];
  assign head_write  = head_q[WriteBit];
  assign head_len    = head_q[LenLsb +: 2];
  assign head_tag    = head_q[TagLsb +: 4];
  assign head_strb   = head_q[StrbLsb +: 8];
  assign head_wdata  = head_q[DataLsb +: 64];
  assign head_closed = head_q[ClosedBit];

  // ==========================================================================
  // Response slot reservation
  // ==========================================================================

  // A slot is held from the acceptance of its request to the taking of its
  // response beat. rsp_ready arrives late from the east edge, so both next
  // states are prepared and rsp_ready only selects between them.
  logic [4:0] reserved_q;
  logic [4:0] reserved_kept;
  logic [4:0] reserved_freed;
  logic [2:0] reserve;
  logic       expect_first_next;
  logic       ready_base;
  logic       ready_kept;
  logic       ready_freed;

  always_comb begin
    reserve = 3'd0;
    if (accept && expect_first_q) begin
      reserve = req_write ? 3'd1 : {1'b0, req_len} + 3'd1;
    end
  end

  assign reserved_kept     = reserved_q + {2'b00, reserve};
  assign reserved_freed    = reserved_kept - {4'b0000, rsp_valid};
  assign expect_first_next = accept ? req_last : expect_first_q;

  // Later beats of a write burst hold no slot of their own
  assign ready_base  = enable & ~spare_valid_next;
  assign ready_kept  = ready_base & (~expect_first_next | (reserved_kept <= 5'(SlotLimit)));
  assign ready_freed = ready_base & (~expect_first_next | (reserved_freed <= 5'(SlotLimit)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q     <= '0;
      expect_first_q <= 1'b1;
      req_ready      <= 1'b0;
    end else begin
      reserved_q     <= rsp_ready ? reserved_freed : reserved_kept;
      expect_first_q <= expect_first_next;
      req_ready      <= rsp_ready ? ready_freed : ready_kept;
    end
  end

  // ==========================================================================
  // Channel status
  // ==========================================================================

  // The merge registers its own status, which shows a request two cycles
  // after the decode allocates its slots. The request side therefore keeps
  // the request busy for the cycle between, so that a hash write or a BIST
  // start can never find its channel empty while a request crosses over.
  logic [1:0] alloc_channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_channel_q <= '0;
    end else begin
      alloc_channel_q <= {alloc_valid & alloc_ram, alloc_valid & alloc_flash};
    end
  end

  assign channel_busy[0] = (head_valid_q & head_q[FlashBit]) | (spare_valid_q & spare_q[FlashBit]) | alloc_channel_q[0];
  assign channel_busy[1] = (head_valid_q & head_q[RamBit]) | (spare_valid_q & spare_q[RamBit]) | alloc_channel_q[1];

  assign flash_owed = (head_valid_q & head_q[FlashBit] & ~head_q[ClosedBit])
                    | (spare_valid_q & spare_q[FlashBit] & ~spare_q[ClosedBit]);

endmodule
