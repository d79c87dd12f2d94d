// ============================================================================
// mfe_rob.sv
// Response merge with a 16-entry reorder buffer
// ============================================================================

module mfe_rob (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            flash_isolated,

  input  logic            alloc_valid,
  input  logic [3:0]      alloc_rob,
  input  logic [2:0]      alloc_count,
  input  logic            alloc_write,
  input  logic            alloc_split,
  input  logic [3:0]      alloc_tag,
  input  logic            alloc_flash,
  input  logic            alloc_ram,
  input  logic            error_valid,
  input  logic [3:0]      error_rob,
  input  logic [2:0]      error_count,
  input  logic            error_write,
  input  logic            seen_valid,
  input  logic [3:0]      seen_rob,

  input  logic [3:0]      ret_valid,
  input  logic [3:0][3:0] ret_rob,
  input  logic [3:0]      ret_write,
  input  logic [3:0][1:0] ret_status,
  input  logic [3:0][63:0] ret_data,

  output logic            rsp_valid,
  input  logic            rsp_ready,
  output logic [63:0]     rsp_data,
  output logic [3:0]      rsp_tag,
  output logic [1:0]      rsp_status,
  output logic            rsp_last,
  output logic            rsp_write,

  output logic [1:0]      channel_busy,
  output logic            flash_owed
);

  localparam logic [1:0] Decerr = 2'b11;

  // ==========================================================================
  // Local port register
  // ==========================================================================

  logic       alloc_valid_q;
  logic [3:0] alloc_rob_q;
  logic [2:0] alloc_count_q;
  logic       alloc_write_q;
  logic       alloc_split_q;
  logic [3:0] alloc_tag_q;
  logic       alloc_flash_q;
  logic       alloc_ram_q;
  logic       error_valid_q;
  logic [3:0] error_rob_q;
  logic [2:0] error_count_q;
  logic       error_write_q;
  logic       seen_valid_q;
  logic [3:0] seen_rob_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      alloc_rob_q   <= '0;
      alloc_count_q <= '0;
      alloc_write_q <= 1'b0;
      alloc_split_q <= 1'b0;
      alloc_tag_q   <= '0;
      alloc_flash_q <= 1'b0;
      alloc_ram_q   <= 1'b0;
      error_valid_q <= 1'b0;
      error_rob_q   <= '0;
      error_count_q <= '0;
      error_write_q <= 1'b0;
      seen_valid_q  <= 1'b0;
      seen_rob_q    <= '0;
    end else begin
      alloc_valid_q <= alloc_valid;
      alloc_rob_q   <= alloc_rob;
      alloc_count_q <= alloc_count;
      alloc_write_q <= alloc_write;
      alloc_split_q <= alloc_split;
      alloc_tag_q   <= alloc_tag;
      alloc_flash_q <= alloc_flash;
      alloc_ram_q   <= alloc_ram;
      error_valid_q <= error_valid;
      error_rob_q   <= error_rob;
      error_count_q <= error_count;
      error_write_q <= error_write;
      seen_valid_q  <= seen_valid;
      seen_rob_q    <= seen_rob;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [15:0]       write_q;
  logic [15:0]       last_q;
  logic [15:0]       seen_q;
  logic [15:0]       flash_q;
  logic [15:0]       ram_q;
  logic [15:0][3:0]  tag_q;
  logic [15:0][1:0]  status_q;
  logic [15:0][1:0]  outstanding_q;
  logic [15:0][63:0] data_q;

  logic [15:0]       write_next;
  logic [15:0]       last_next;
  logic [15:0]       seen_next;
  logic [15:0]       flash_next;
  logic [15:0]       ram_next;
  logic [15:0][3:0]  tag_next;
  logic [15:0][1:0]  status_next;
  logic [15:0][1:0]  outstanding_next;
  logic [15:0]       data_load;
  logic [15:0][63:0] data_next;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] alloc_offset;
      logic [3:0] error_offset;
      logic       alloc_hit;
      logic       error_hit;
      logic       seen_hit;
      logic [2:0] hit_count;
      logic       read_hit;
      logic [1:0] status;
      logic [1:0] remaining;
      logic [63:0] data;

      alloc_offset = 4'(i) - alloc_rob_q;
      error_offset = 4'(i) - error_rob_q;
      alloc_hit    = alloc_valid_q & ({1'b0, alloc_offset} < {2'b00, alloc_count_q});
      error_hit    = error_valid_q & (error_write_q ? (error_offset == 4'd0)
                                                    : ({1'b0, error_offset} < {2'b00, error_count_q}));
      seen_hit     = seen_valid_q & (seen_rob_q == 4'(i));

      // Allocation
      if (alloc_hit) begin
        write_next[i]       = alloc_write_q;
        last_next[i]        = alloc_write_q | ({1'b0, alloc_offset} == {2'b00, alloc_count_q} - 5'd1);
        seen_next[i]        = ~alloc_write_q;
        flash_next[i]       = alloc_flash_q;
        ram_next[i]         = alloc_ram_q;
        tag_next[i]         = alloc_tag_q;
        status              = 2'b00;
        remaining           = (alloc_write_q & alloc_split_q) ? 2'd2 : 2'd1;
      end else begin
        write_next[i]       = write_q[i];
        last_next[i]        = last_q[i];
        seen_next[i]        = seen_q[i];
        flash_next[i]       = flash_q[i];
        ram_next[i]         = ram_q[i];
        tag_next[i]         = tag_q[i];
        status              = status_q[i];
        remaining           = outstanding_q[i];
      end

      // Bank returns and local errors
      hit_count = {2'b00, error_hit};
      data      = '0;
      read_hit  = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (ret_valid[p] && (ret_rob[p] == 4'(i))) begin
          hit_count = hit_count + 3'd1;
          read_hit  = read_hit | ~ret_write[p];
          data      = data | ret_data[p];
          if (ret_status[p] > status) begin
            status = ret_status[p];
          end
        end
      end
      if (error_hit) begin
        status = Decerr;
      end

      if (write_next[i]) begin
        remaining = ({1'b0, remaining} > hit_count) ? 2'(({1'b0, remaining} - hit_count)) : 2'd0;
      end else if (hit_count != 3'd0) begin
        remaining = 2'd0;
      end

      // Slots owed by the switched banks are completed while they are isolated
      if (flash_next[i] && flash_isolated && (remaining != 2'd0)) begin
        remaining = 2'd0;
        status    = Decerr;
      end

      seen_next[i]        = seen_next[i] | seen_hit;
      status_next[i]      = status;
      outstanding_next[i] = remaining;
      data_load[i]        = read_hit;
      data_next[i]        = data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q       <= '0;
      last_q        <= '0;
      seen_q        <= '1;
      flash_q       <= '0;
      ram_q         <= '0;
      tag_q         <= '0;
      status_q      <= '0;
      outstanding_q <= '0;
    end else begin
      write_q       <= write_next;
      last_q        <= last_next;
      seen_q        <= seen_next;
      flash_q       <= flash_next;
      ram_q         <= ram_next;
      tag_q         <= tag_next;
      status_q      <= status_next;
      outstanding_q <= outstanding_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (data_load[i]) begin
          data_q[i] <= data_next[i];
        end
      end
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [4:0]  head_q;
  logic [4:0]  tail_q;
  logic [4:0]  used;
  logic [15:0] in_use;

  assign used = tail_q - head_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] offset;
      offset    = 4'(i) - head_q[3:0];
      in_use[i] = {1'b0, offset} < used;
    end
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================

  // The head entry and its readiness are selected from registers, so that
  // rsp_ready, which arrives late, drives only the head increment and the
  // output register's enable.
  logic        head_ready;
  logic        head_zero;
  logic [3:0]  head_index;
  logic        load;
  logic        advance;
  logic [1:0]  out_channel_q;

  assign head_index = head_q[3:0];
  assign head_ready = (outstanding_q[head_index] == 2'd0) & seen_q[head_index] & (head_q != tail_q);
  assign head_zero  = write_q[head_index] | (status_q[head_index] == Decerr);
  assign load       = ~rsp_valid | rsp_ready;
  assign advance    = load & head_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q        <= '0;
      tail_q        <= '0;
      rsp_valid     <= 1'b0;
      rsp_data      <= '0;
      rsp_tag       <= '0;
      rsp_status    <= '0;
      rsp_last      <= 1'b0;
      rsp_write     <= 1'b0;
      out_channel_q <= '0;
    end else begin
      if (alloc_valid_q) begin
        tail_q <= tail_q + {2'b00, alloc_count_q};
      end
      if (advance) begin
        head_q <= head_q + 5'd1;
      end
      if (load) begin
        rsp_valid <= head_ready;
      end
      if (advance) begin
        rsp_data      <= head_zero ? 64'd0 : data_q[head_index];
        rsp_tag       <= tag_q[head_index];
        rsp_status    <= status_q[head_index];
        rsp_last      <= last_q[head_index];
        rsp_write     <= write_q[head_index];
        out_channel_q <= {ram_q[head_index], flash_q[head_index]};
      end
    end
  end

  // ==========================================================================
  // Channel status
  // ==========================================================================

  // The status is registered before the long run to the register file in
  // the south band, so it lags the entries by one cycle. The request side
  // covers a request's first cycle here, and the late fall only refuses a
  // register write for one more cycle.
  logic [1:0] channel_busy_next;
  logic [1:0] channel_busy_q;

  assign channel_busy_next[0] = (alloc_valid_q & alloc_flash_q) | (|(in_use & flash_q)) | (rsp_valid & out_channel_q[0]);
  assign channel_busy_next[1] = (alloc_valid_q & alloc_ram_q) | (|(in_use & ram_q)) | (rsp_valid & out_channel_q[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_busy_q <= '0;
    end else begin
      channel_busy_q <= channel_busy_next;
    end
  end

  assign channel_busy = channel_busy_q;

  always_comb begin
    flash_owed = 1'b0;
    for (int i = 0; i < 16; i++) begin
      flash_owed = flash_owed | (flash_q[i] & (outstanding_q[i] != 2'd0));
    end
  end

endmodule
