// ============================================================================
// mfe_bank_bist.sv
// March C- engine for the five bank macros
// ============================================================================

module mfe_bank_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_enable,
  input  logic        bist_start,

  output logic        bist_select,
  output logic        memory_enable,
  output logic        memory_write,
  output logic        memory_read,
  output logic        buffer_write,
  output logic        buffer_read,
  output logic [8:0]  address,
  output logic        pattern,
  output logic        capture_memory,
  output logic        capture_buffer,

  input  logic [63:0] data0_capture,
  input  logic [63:0] data1_capture,
  input  logic [31:0] check_capture,
  input  logic [63:0] buffer_capture,

  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [2:0]  bist_fail_macro,
  output logic [8:0]  bist_fail_addr
);

  // March C- elements
  localparam logic [2:0] ELEMENT_W0       = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0       = 3'd5;

  // Compare of the last read lands three clocks after it is issued
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic       start_request;
  logic       running;
  logic [2:0] element;
  logic       phase;
  logic [8:0] counter;
  logic [1:0] drain;
  logic       pair_element;
  logic       op_read;
  logic       op_write;
  logic       read_expect;
  logic       write_value;
  logic       descending;
  logic [8:0] op_address;
  logic       step;
  logic       element_end;

  // Requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select   <= 1'b0;
      start_request <= 1'b0;
    end else begin
      bist_select   <= bist_enable;
      start_request <= bist_start & bist_enable;
    end
  end

  // Operation of this cycle
  assign pair_element = (element != ELEMENT_W0) & (element != ELEMENT_R0);
  assign op_read      = running & ((pair_element & ~phase) | (element == ELEMENT_R0));
  assign op_write     = running & ((pair_element & phase) | (element == ELEMENT_W0));
  assign read_expect  = (element == ELEMENT_UP_R1_W0) | (element == ELEMENT_DN_R1_W0);
  assign write_value  = (element == ELEMENT_UP_R0_W1) | (element == ELEMENT_DN_R0_W1);
  assign descending   = (element == ELEMENT_DN_R0_W1) | (element == ELEMENT_DN_R1_W0);
  assign op_address   = descending ? ~counter : counter;
  assign step         = running & (~pair_element | phase);
  assign element_end  = step & (counter == 9'd511);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= ELEMENT_W0;
      phase     <= 1'b0;
      counter   <= 9'd0;
      drain     <= 2'd0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else if (start_request & bist_select & ~bist_busy) begin
      running   <= 1'b1;
      element   <= ELEMENT_W0;
      phase     <= 1'b0;
      counter   <= 9'd0;
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
    end else if (running & ~bist_select) begin
      running   <= 1'b0;
      bist_busy <= 1'b0;
    end else if (running) begin
      phase <= pair_element & ~phase;
      if (step) begin
        counter <= counter + 9'd1;
      end
      if (element_end & (element == ELEMENT_R0)) begin
        running <= 1'b0;
        drain   <= DRAIN_CYCLES;
      end else if (element_end) begin
        element <= element + 3'd1;
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
      if (drain == 2'd1) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // Macro pins; the write buffer holds only the lower 256 addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_read   <= 1'b0;
      buffer_write  <= 1'b0;
      buffer_read   <= 1'b0;
    end else begin
      memory_enable <= op_read | op_write;
      memory_write  <= op_write;
      memory_read   <= op_read;
      buffer_write  <= op_write & ~op_address[8];
      buffer_read   <= op_read & ~op_address[8];
    end
  end

  // Read pipeline up to the compare
  logic       expect_issue;
  logic       expect_capture;
  logic       expect_compare;
  logic [8:0] address_capture;
  logic [8:0] address_compare;
  logic       compare_memory;
  logic       compare_buffer;

  always_ff @(posedge clk) begin
    address         <= op_address;
    pattern         <= write_value;
    expect_issue    <= read_expect;
    expect_capture  <= expect_issue;
    expect_compare  <= expect_capture;
    address_capture <= address;
    address_compare <= address_capture;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_memory <= 1'b0;
      capture_buffer <= 1'b0;
      compare_memory <= 1'b0;
      compare_buffer <= 1'b0;
    end else begin
      capture_memory <= memory_read;
      capture_buffer <= buffer_read;
      compare_memory <= capture_memory;
      compare_buffer <= capture_buffer;
    end
  end

  // Compare and first failure
  logic [4:0] failing;
  logic [2:0] first_macro;

  assign failing[0] = compare_buffer & (buffer_capture[31:0] != {32{expect_compare}});
  assign failing[1] = compare_buffer & (buffer_capture[63:32] != {32{expect_compare}});
  assign failing[2] = compare_memory & (data0_capture != {64{expect_compare}});
  assign failing[3] = compare_memory & (data1_capture != {64{expect_compare}});
  assign failing[4] = compare_memory & (check_capture != {32{expect_compare}});

  always_comb begin
    first_macro = 3'd4;
    for (int m = 3; m >= 0; m--) begin
      if (failing[m]) begin
        first_macro = 3'(m);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail       <= 1'b0;
      bist_fail_macro <= 3'd0;
      bist_fail_addr  <= 9'd0;
    end else if (start_request & bist_select & ~bist_busy) begin
      bist_fail       <= 1'b0;
      bist_fail_macro <= 3'd0;
      bist_fail_addr  <= 9'd0;
    end else if (~bist_fail & (|failing)) begin
      bist_fail       <= 1'b1;
      bist_fail_macro <= first_macro;
      bist_fail_addr  <= address_compare;
    end
  end

endmodule
