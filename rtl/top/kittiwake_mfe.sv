// ============================================================================
// kittiwake_mfe.sv
// Memory front end top: decode, dispatch, merge, control
// ============================================================================

module kittiwake_mfe (
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_addr,
  input  logic        req_write,
  input  logic [1:0]  req_len,
  input  logic [3:0]  req_tag,
  input  logic [7:0]  req_strb,
  input  logic [63:0] req_wdata,
  input  logic        req_last,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,
  output logic [3:0]  rsp_tag,
  output logic [1:0]  rsp_status,
  output logic        rsp_last,
  output logic        rsp_write,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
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
  output logic        saf_decode_mismatch,
  output logic [3:0]  saf_bank_mismatch,
  output logic        saf_ecc_corrected,
  output logic        saf_ecc_uncorrectable,
  output logic        saf_power_loss,
  input  logic        pwr_sw_off_req,
  input  logic        pwr_sw_good,
  output logic        pwr_sw_off_ack,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [28:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_n;
  logic       apb_rst_n;
  logic       ram_rst_n;
  logic [3:0] bank_rst_n;
  logic       bank_reset;
  logic       bank_reset_next;

  mfe_reset_sync u_rst_core (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (core_rst_n)
  );

  mfe_reset_sync u_rst_apb (
    .clk        (apb_pclk),
    .rst_in_n   (apb_presetn),
    .scan_mode  (scan_mode),
    .scan_rst_n (apb_presetn),
    .rst_out_n  (apb_rst_n)
  );

  // The RAM banks have a synchronizer of their own beside their west pins,
  // so that their reset does not wait at the end of the top's reset tree.
  // Its release may differ from the core's by one cycle, which a bank never
  // sees, because the first dispatch beat reaches it three cycles after the
  // core leaves reset.
  mfe_reset_sync u_rst_ram (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (ram_rst_n)
  );

  // Each switched bank takes its reset from its own copy of the power
  // controller's bank reset flop, placed beside its west pins. The copies
  // are set by the core reset, so they alone reset the switched banks. In
  // scan mode the banks take rst_n instead, so that these flops can shift
  // without clearing a bank.
  logic [1:0] bank_reset_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_reset_q <= 2'b11;
    end else begin
      bank_reset_q <= {2{bank_reset_next}};
    end
  end

  assign bank_rst_n[0] = scan_mode ? rst_n : ~bank_reset_q[0];
  assign bank_rst_n[1] = scan_mode ? rst_n : ~bank_reset_q[1];
  assign bank_rst_n[2] = ram_rst_n;
  assign bank_rst_n[3] = ram_rst_n;

  // ==========================================================================
  // Power control
  // ==========================================================================

  logic off_request;
  logic supply_good;
  logic isolate;
  logic isolate_next;
  logic isolated_west;
  logic isolated_east;
  logic loss;
  logic on_ended;
  logic on_end;
  logic power_flash_open;
  logic power_window_open;
  logic request_enable;
  logic drain_idle;
  logic clear_loss;

  mfe_power_ctrl u_power (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pwr_sw_off_req  (pwr_sw_off_req),
    .pwr_sw_good     (pwr_sw_good),
    .pwr_sw_off_ack  (pwr_sw_off_ack),
    .drain_idle      (drain_idle),
    .clear_loss      (clear_loss),
    .off_request     (off_request),
    .supply_good     (supply_good),
    .isolate         (isolate),
    .isolate_next    (isolate_next),
    .bank_reset      (bank_reset),
    .bank_reset_next (bank_reset_next),
    .loss            (loss),
    .on_ended        (on_ended),
    .on_end          (on_end),
    .flash_open      (power_flash_open),
    .window_open     (power_window_open),
    .request_enable  (request_enable)
  );

  assign saf_power_loss = loss;

  // The decode and the merge read the isolation copies held beside the west
  // and east pins of u_bank1 rather than this controller's own flop, which
  // sits in the south band. All copies hold the same value in every cycle.

  // ==========================================================================
  // Request skid buffer
  // ==========================================================================

  logic        head_valid;
  logic [28:0] head_addr;
  logic        head_write;
  logic [1:0]  head_len;
  logic [3:0]  head_tag;
  logic [7:0]  head_strb;
  logic [63:0] head_wdata;
  logic        head_closed;
  logic        copy_a_head_pop;
  logic        copy_a_alloc_valid;
  logic        copy_a_alloc_flash;
  logic        copy_a_alloc_ram;
  logic [1:0]  skid_channel_busy;
  logic        skid_flash_owed;

  mfe_req_skid u_skid (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enable       (request_enable),
    .off_request  (pwr_sw_off_req),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_len      (req_len),
    .req_tag      (req_tag),
    .req_strb     (req_strb),
    .req_wdata    (req_wdata),
    .req_last     (req_last),
    .head_valid   (head_valid),
    .head_addr    (head_addr),
    .head_write   (head_write),
    .head_len     (head_len),
    .head_tag     (head_tag),
    .head_strb    (head_strb),
    .head_wdata   (head_wdata),
    .head_closed  (head_closed),
    .head_pop     (copy_a_head_pop),
    .alloc_valid  (copy_a_alloc_valid),
    .alloc_flash  (copy_a_alloc_flash),
    .alloc_ram    (copy_a_alloc_ram),
    .channel_busy (skid_channel_busy),
    .flash_owed   (skid_flash_owed)
  );

  // ==========================================================================
  // Decode, built twice
  // ==========================================================================

  logic [7:0] hash_flash;
  logic [7:0] hash_ram;
  logic [3:0] credit_ok;
  logic [3:0] credit_full;
  logic [3:0] bist_running;
  logic       flash_window_open;
  logic       ram_window_open;
  logic       inject_decode;
  logic        copy_a_step;
  logic [1:0]  copy_a_step_bank;
  logic        copy_a_issue_valid;
  logic        copy_a_issue_write;
  logic        copy_a_issue_first;
  logic        copy_a_issue_last;
  logic [10:0] copy_a_issue_addr;
  logic [1:0]  copy_a_issue_beats;
  logic [3:0]  copy_a_issue_rob;
  logic [3:0]  copy_a_alloc_rob;
  logic [2:0]  copy_a_alloc_count;
  logic        copy_a_alloc_write;
  logic        copy_a_alloc_split;
  logic        copy_a_error_valid;
  logic [3:0]  copy_a_error_rob;
  logic [2:0]  copy_a_error_count;
  logic        copy_a_error_write;
  logic        copy_a_seen_valid;
  logic [3:0]  copy_a_seen_rob;
  logic        copy_a_flash_owed;
  logic        copy_b_head_pop;
  logic        copy_b_step;
  logic [1:0]  copy_b_step_bank;
  logic        copy_b_issue_valid;
  logic        copy_b_issue_write;
  logic        copy_b_issue_first;
  logic        copy_b_issue_last;
  logic [10:0] copy_b_issue_addr;
  logic [1:0]  copy_b_issue_beats;
  logic [3:0]  copy_b_issue_rob;
  logic        copy_b_alloc_valid;
  logic [3:0]  copy_b_alloc_rob;
  logic [2:0]  copy_b_alloc_count;
  logic        copy_b_alloc_write;
  logic        copy_b_alloc_split;
  logic        copy_b_alloc_flash;
  logic        copy_b_alloc_ram;
  logic        copy_b_error_valid;
  logic [3:0]  copy_b_error_rob;
  logic [2:0]  copy_b_error_count;
  logic        copy_b_error_write;
  logic        copy_b_seen_valid;
  logic [3:0]  copy_b_seen_rob;
  logic        copy_b_flash_owed;

  assign flash_window_open = power_flash_open & ~bist_running[0] & ~bist_running[1];
  assign ram_window_open   = ~bist_running[2] & ~bist_running[3];

  (* keep_hierarchy = "yes" *)
  mfe_decode u_decode_a (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .inject_select  (1'b0),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_write     (head_write),
    .head_len       (head_len),
    .head_closed    (head_closed),
    .head_pop       (copy_a_head_pop),
    .hash_flash     (hash_flash),
    .hash_ram       (hash_ram),
    .flash_open     (flash_window_open),
    .ram_open       (ram_window_open),
    .flash_isolated (isolated_west),
    .credit_ok      (credit_ok),
    .step           (copy_a_step),
    .step_bank      (copy_a_step_bank),
    .issue_valid    (copy_a_issue_valid),
    .issue_write    (copy_a_issue_write),
    .issue_first    (copy_a_issue_first),
    .issue_last     (copy_a_issue_last),
    .issue_addr     (copy_a_issue_addr),
    .issue_beats    (copy_a_issue_beats),
    .issue_rob      (copy_a_issue_rob),
    .alloc_valid    (copy_a_alloc_valid),
    .alloc_rob      (copy_a_alloc_rob),
    .alloc_count    (copy_a_alloc_count),
    .alloc_write    (copy_a_alloc_write),
    .alloc_split    (copy_a_alloc_split),
    .alloc_flash    (copy_a_alloc_flash),
    .alloc_ram      (copy_a_alloc_ram),
    .error_valid    (copy_a_error_valid),
    .error_rob      (copy_a_error_rob),
    .error_count    (copy_a_error_count),
    .error_write    (copy_a_error_write),
    .seen_valid     (copy_a_seen_valid),
    .seen_rob       (copy_a_seen_rob),
    .flash_owed     (copy_a_flash_owed)
  );

  (* keep_hierarchy = "yes" *)
  mfe_decode u_decode_b (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .inject_select  (inject_decode),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_write     (head_write),
    .head_len       (head_len),
    .head_closed    (head_closed),
    .head_pop       (copy_b_head_pop),
    .hash_flash     (hash_flash),
    .hash_ram       (hash_ram),
    .flash_open     (flash_window_open),
    .ram_open       (ram_window_open),
    .flash_isolated (isolated_west),
    .credit_ok      (credit_ok),
    .step           (copy_b_step),
    .step_bank      (copy_b_step_bank),
    .issue_valid    (copy_b_issue_valid),
    .issue_write    (copy_b_issue_write),
    .issue_first    (copy_b_issue_first),
    .issue_last     (copy_b_issue_last),
    .issue_addr     (copy_b_issue_addr),
    .issue_beats    (copy_b_issue_beats),
    .issue_rob      (copy_b_issue_rob),
    .alloc_valid    (copy_b_alloc_valid),
    .alloc_rob      (copy_b_alloc_rob),
    .alloc_count    (copy_b_alloc_count),
    .alloc_write    (copy_b_alloc_write),
    .alloc_split    (copy_b_alloc_split),
    .alloc_flash    (copy_b_alloc_flash),
    .alloc_ram      (copy_b_alloc_ram),
    .error_valid    (copy_b_error_valid),
    .error_rob      (copy_b_error_rob),
    .error_count    (copy_b_error_count),
    .error_write    (copy_b_error_write),
    .seen_valid     (copy_b_seen_valid),
    .seen_rob       (copy_b_seen_rob),
    .flash_owed     (copy_b_flash_owed)
  );

  // Every output of both copies is compared
  mfe_decode_compare #(
    .WIDTH (52)
  ) u_compare (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .copy_a   ({
                   copy_a_head_pop,
                   copy_a_step,
                   copy_a_step_bank,
                   copy_a_issue_valid,
                   copy_a_issue_write,
                   copy_a_issue_first,
                   copy_a_issue_last,
                   copy_a_issue_addr,
                   copy_a_issue_beats,
                   copy_a_issue_rob,
                   copy_a_alloc_valid,
                   copy_a_alloc_rob,
                   copy_a_alloc_count,
                   copy_a_alloc_write,
                   copy_a_alloc_split,
                   copy_a_alloc_flash,
                   copy_a_alloc_ram,
                   copy_a_error_valid,
                   copy_a_error_rob,
                   copy_a_error_count,
                   copy_a_error_write,
                   copy_a_seen_valid,
                   copy_a_seen_rob,
                   copy_a_flash_owed
               }),
    .copy_b   ({
                   copy_b_head_pop,
                   copy_b_step,
                   copy_b_step_bank,
                   copy_b_issue_valid,
                   copy_b_issue_write,
                   copy_b_issue_first,
                   copy_b_issue_last,
                   copy_b_issue_addr,
                   copy_b_issue_beats,
                   copy_b_issue_rob,
                   copy_b_alloc_valid,
                   copy_b_alloc_rob,
                   copy_b_alloc_count,
                   copy_b_alloc_write,
                   copy_b_alloc_split,
                   copy_b_alloc_flash,
                   copy_b_alloc_ram,
                   copy_b_error_valid,
                   copy_b_error_rob,
                   copy_b_error_count,
                   copy_b_error_write,
                   copy_b_seen_valid,
                   copy_b_seen_rob,
                   copy_b_flash_owed
               }),
    .mismatch (saf_decode_mismatch)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic [3:0]       dsp_valid;
  logic [3:0]       dsp_write;
  logic [3:0]       dsp_first;
  logic [3:0]       dsp_last;
  logic [3:0][10:0] dsp_addr;
  logic [3:0][1:0]  dsp_beats;
  logic [3:0][7:0]  dsp_strb;
  logic [3:0][63:0] dsp_data;
  logic [3:0][3:0]  dsp_rob;
  logic [3:0]       crd_return;

  mfe_dispatch #(
    .HDR_DEPTH (mfe_bank_pkg::HEADER_DEPTH)
  ) u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue_valid (copy_a_issue_valid),
    .issue_bank  (copy_a_step_bank),
    .issue_write (copy_a_issue_write),
    .issue_first (copy_a_issue_first),
    .issue_last  (copy_a_issue_last),
    .issue_addr  (copy_a_issue_addr),
    .issue_beats (copy_a_issue_beats),
    .issue_strb  (head_strb),
    .issue_data  (head_wdata),
    .issue_rob   (copy_a_issue_rob),
    .crd_return  (crd_return),
    .bank_held   ({2'b00, bank_reset, bank_reset}),
    .credit_ok   (credit_ok),
    .credit_full (credit_full),
    .dsp_valid   (dsp_valid),
    .dsp_write   (dsp_write),
    .dsp_first   (dsp_first),
    .dsp_last    (dsp_last),
    .dsp_addr    (dsp_addr),
    .dsp_beats   (dsp_beats),
    .dsp_strb    (dsp_strb),
    .dsp_data    (dsp_data),
    .dsp_rob     (dsp_rob)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0]       inject_arm;
  logic             inject_addr;
  logic             inject_decoder;
  logic [31:0]      inject_data;
  logic [7:0]       inject_check;
  logic [3:0]       bist_enable;
  logic [3:0]       bist_start;

  logic [3:0]       raw_crd_return;
  logic [3:0]       raw_bist_busy;
  logic [3:0]       raw_bist_done;
  logic [3:0]       raw_bist_fail;
  logic [3:0][2:0]  raw_bist_fail_macro;
  logic [3:0][8:0]  raw_bist_fail_addr;
  logic [3:0]       raw_ret_valid;
  logic [3:0][3:0]  raw_ret_rob;
  logic [3:0]       raw_ret_write;
  logic [3:0][1:0]  raw_ret_status;
  logic [3:0][63:0] raw_ret_data;
  logic [3:0]       raw_evt_valid;
  logic [3:0][1:0]  raw_evt_kind;
  logic [3:0][8:0]  raw_evt_row;
  logic [3:0]       raw_evt_macro;
  logic [3:0]       raw_evt_half;
  logic [3:0][7:0]  raw_evt_syndrome;
  logic [3:0]       raw_saf_mismatch;
  logic [3:0][5:0]  raw_scan_out;

  mfe_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[0]),
    .dsp_valid            (dsp_valid[0]),
    .dsp_write            (dsp_write[0]),
    .dsp_first            (dsp_first[0]),
    .dsp_last             (dsp_last[0]),
    .dsp_addr             (dsp_addr[0]),
    .dsp_beats            (dsp_beats[0]),
    .dsp_strb             (dsp_strb[0]),
    .dsp_data             (dsp_data[0]),
    .dsp_rob              (dsp_rob[0]),
    .crd_return           (raw_crd_return[0]),
    .cfg_inject_arm       (inject_arm[0]),
    .cfg_inject_mask      ({inject_check, inject_data}),
    .cfg_inject_addr      (inject_addr),
    .cfg_inject_decoder   (inject_decoder),
    .bist_enable          (bist_enable[0]),
    .bist_start           (bist_start[0]),
    .bist_busy            (raw_bist_busy[0]),
    .bist_done            (raw_bist_done[0]),
    .bist_fail            (raw_bist_fail[0]),
    .bist_fail_macro      (raw_bist_fail_macro[0]),
    .bist_fail_addr       (raw_bist_fail_addr[0]),
    .ret_valid            (raw_ret_valid[0]),
    .ret_rob              (raw_ret_rob[0]),
    .ret_write            (raw_ret_write[0]),
    .ret_status           (raw_ret_status[0]),
    .ret_data             (raw_ret_data[0]),
    .evt_valid            (raw_evt_valid[0]),
    .evt_kind             (raw_evt_kind[0]),
    .evt_row              (raw_evt_row[0]),
    .evt_macro            (raw_evt_macro[0]),
    .evt_half             (raw_evt_half[0]),
    .evt_syndrome         (raw_evt_syndrome[0]),
    .saf_decoder_mismatch (raw_saf_mismatch[0]),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:0]),
    .scan_out             (raw_scan_out[0])
  );

  mfe_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[1]),
    .dsp_valid            (dsp_valid[1]),
    .dsp_write            (dsp_write[1]),
    .dsp_first            (dsp_first[1]),
    .dsp_last             (dsp_last[1]),
    .dsp_addr             (dsp_addr[1]),
    .dsp_beats            (dsp_beats[1]),
    .dsp_strb             (dsp_strb[1]),
    .dsp_data             (dsp_data[1]),
    .dsp_rob              (dsp_rob[1]),
    .crd_return           (raw_crd_return[1]),
    .cfg_inject_arm       (inject_arm[1]),
    .cfg_inject_mask      ({inject_check, inject_data}),
    .cfg_inject_addr      (inject_addr),
    .cfg_inject_decoder   (inject_decoder),
    .bist_enable          (bist_enable[1]),
    .bist_start           (bist_start[1]),
    .bist_busy            (raw_bist_busy[1]),
    .bist_done            (raw_bist_done[1]),
    .bist_fail            (raw_bist_fail[1]),
    .bist_fail_macro      (raw_bist_fail_macro[1]),
    .bist_fail_addr       (raw_bist_fail_addr[1]),
    .ret_valid            (raw_ret_valid[1]),
    .ret_rob              (raw_ret_rob[1]),
    .ret_write            (raw_ret_write[1]),
    .ret_status           (raw_ret_status[1]),
    .ret_data             (raw_ret_data[1]),
    .evt_valid            (raw_evt_valid[1]),
    .evt_kind             (raw_evt_kind[1]),
    .evt_row              (raw_evt_row[1]),
    .evt_macro            (raw_evt_macro[1]),
    .evt_half             (raw_evt_half[1]),
    .evt_syndrome         (raw_evt_syndrome[1]),
    .saf_decoder_mismatch (raw_saf_mismatch[1]),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:0]),
    .scan_out             (raw_scan_out[1])
  );

  mfe_bank u_bank2 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[2]),
    .dsp_valid            (dsp_valid[2]),
    .dsp_write            (dsp_write[2]),
    .dsp_first            (dsp_first[2]),
    .dsp_last             (dsp_last[2]),
    .dsp_addr             (dsp_addr[2]),
    .dsp_beats            (dsp_beats[2]),
    .dsp_strb             (dsp_strb[2]),
    .dsp_data             (dsp_data[2]),
    .dsp_rob              (dsp_rob[2]),
    .crd_return           (raw_crd_return[2]),
    .cfg_inject_arm       (inject_arm[2]),
    .cfg_inject_mask      ({inject_check, inject_data}),
    .cfg_inject_addr      (inject_addr),
    .cfg_inject_decoder   (inject_decoder),
    .bist_enable          (bist_enable[2]),
    .bist_start           (bist_start[2]),
    .bist_busy            (raw_bist_busy[2]),
    .bist_done            (raw_bist_done[2]),
    .bist_fail            (raw_bist_fail[2]),
    .bist_fail_macro      (raw_bist_fail_macro[2]),
    .bist_fail_addr       (raw_bist_fail_addr[2]),
    .ret_valid            (raw_ret_valid[2]),
    .ret_rob              (raw_ret_rob[2]),
    .ret_write            (raw_ret_write[2]),
    .ret_status           (raw_ret_status[2]),
    .ret_data             (raw_ret_data[2]),
    .evt_valid            (raw_evt_valid[2]),
    .evt_kind             (raw_evt_kind[2]),
    .evt_row              (raw_evt_row[2]),
    .evt_macro            (raw_evt_macro[2]),
    .evt_half             (raw_evt_half[2]),
    .evt_syndrome         (raw_evt_syndrome[2]),
    .saf_decoder_mismatch (raw_saf_mismatch[2]),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:0]),
    .scan_out             (raw_scan_out[2])
  );

  mfe_bank u_bank3 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[3]),
    .dsp_valid            (dsp_valid[3]),
    .dsp_write            (dsp_write[3]),
    .dsp_first            (dsp_first[3]),
    .dsp_last             (dsp_last[3]),
    .dsp_addr             (dsp_addr[3]),
    .dsp_beats            (dsp_beats[3]),
    .dsp_strb             (dsp_strb[3]),
    .dsp_data             (dsp_data[3]),
    .dsp_rob              (dsp_rob[3]),
    .crd_return           (raw_crd_return[3]),
    .cfg_inject_arm       (inject_arm[3]),
    .cfg_inject_mask      ({inject_check, inject_data}),
    .cfg_inject_addr      (inject_addr),
    .cfg_inject_decoder   (inject_decoder),
    .bist_enable          (bist_enable[3]),
    .bist_start           (bist_start[3]),
    .bist_busy            (raw_bist_busy[3]),
    .bist_done            (raw_bist_done[3]),
    .bist_fail            (raw_bist_fail[3]),
    .bist_fail_macro      (raw_bist_fail_macro[3]),
    .bist_fail_addr       (raw_bist_fail_addr[3]),
    .ret_valid            (raw_ret_valid[3]),
    .ret_rob              (raw_ret_rob[3]),
    .ret_write            (raw_ret_write[3]),
    .ret_status           (raw_ret_status[3]),
    .ret_data             (raw_ret_data[3]),
    .evt_valid            (raw_evt_valid[3]),
    .evt_kind             (raw_evt_kind[3]),
    .evt_row              (raw_evt_row[3]),
    .evt_macro            (raw_evt_macro[3]),
    .evt_half             (raw_evt_half[3]),
    .evt_syndrome         (raw_evt_syndrome[3]),
    .saf_decoder_mismatch (raw_saf_mismatch[3]),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:0]),
    .scan_out             (raw_scan_out[3])
  );

  // ==========================================================================
  // Isolation clamps
  // ==========================================================================

  // Every output but crd_return leaves a bank on its east edge, so each
  // switched bank has one clamp group at each edge.
  localparam int EastWidth = 116;

  logic [3:0][EastWidth-1:0] east_raw;
  logic [3:0][EastWidth-1:0] east_out;
  logic [3:0]                west_raw;
  logic [3:0]                west_out;

  logic [3:0]       pin_bist_busy;
  logic [3:0]       pin_bist_done;
  logic [3:0]       pin_bist_fail;
  logic [3:0][2:0]  pin_bist_fail_macro;
  logic [3:0][8:0]  pin_bist_fail_addr;
  logic [3:0]       ret_valid;
  logic [3:0][3:0]  ret_rob;
  logic [3:0]       ret_write;
  logic [3:0][1:0]  ret_status;
  logic [3:0][63:0] ret_data;
  logic [3:0]       pin_evt_valid;
  logic [3:0][1:0]  pin_evt_kind;
  logic [3:0][8:0]  pin_evt_row;
  logic [3:0]       pin_evt_macro;
  logic [3:0]       pin_evt_half;
  logic [3:0][7:0]  pin_evt_syndrome;
  logic [3:0]       pin_mismatch;
  logic [3:0][5:0]  bank_scan_out;

  for (genvar b = 0; b < 4; b++) begin : g_bank_out
    assign west_raw[b] = raw_crd_return[b];
    assign east_raw[b] = {raw_bist_busy[b],
                          raw_bist_done[b],
                          raw_bist_fail[b],
                          raw_bist_fail_macro[b],
                          raw_bist_fail_addr[b],
                          raw_ret_valid[b],
                          raw_ret_rob[b],
                          raw_ret_write[b],
                          raw_ret_status[b],
                          raw_ret_data[b],
                          raw_evt_valid[b],
                          raw_evt_kind[b],
                          raw_evt_row[b],
                          raw_evt_macro[b],
                          raw_evt_half[b],
                          raw_evt_syndrome[b],
                          raw_saf_mismatch[b],
                          raw_scan_out[b]};

    assign crd_return[b] = west_out[b];
    assign {pin_bist_busy[b],
            pin_bist_done[b],
            pin_bist_fail[b],
            pin_bist_fail_macro[b],
            pin_bist_fail_addr[b],
            ret_valid[b],
            ret_rob[b],
            ret_write[b],
            ret_status[b],
            ret_data[b],
            pin_evt_valid[b],
            pin_evt_kind[b],
            pin_evt_row[b],
            pin_evt_macro[b],
            pin_evt_half[b],
            pin_evt_syndrome[b],
            pin_mismatch[b],
            bank_scan_out[b]} = east_out[b];
  end

  mfe_bank_clamp #(
    .WIDTH (1)
  ) u_clamp0_west (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .isolate_next (isolate_next),
    .scan_mode    (scan_mode),
    .isolated     (),
    .data_in      (west_raw[0]),
    .data_out     (west_out[0])
  );

  mfe_bank_clamp #(
    .WIDTH (EastWidth)
  ) u_clamp0_east (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .isolate_next (isolate_next),
    .scan_mode    (scan_mode),
    .isolated     (),
    .data_in      (east_raw[0]),
    .data_out     (east_out[0])
  );

  mfe_bank_clamp #(
    .WIDTH (1)
  ) u_clamp1_west (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .isolate_next (isolate_next),
    .scan_mode    (scan_mode),
    .isolated     (isolated_west),
    .data_in      (west_raw[1]),
    .data_out     (west_out[1])
  );

  mfe_bank_clamp #(
    .WIDTH (EastWidth)
  ) u_clamp1_east (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .isolate_next (isolate_next),
    .scan_mode    (scan_mode),
    .isolated     (isolated_east),
    .data_in      (east_raw[1]),
    .data_out     (east_out[1])
  );

  assign west_out[3:2] = west_raw[3:2];
  assign east_out[2]   = east_raw[2];
  assign east_out[3]   = east_raw[3];

  // ==========================================================================
  // Status stage
  // ==========================================================================

  // Events, BIST status and decoder mismatches are registered in the east
  // column beside each bank, so the run down to the register file and the
  // BIST controller in the south band starts from a flop. Event fields load
  // only with their valid bit, to keep an unread macro's unknowns out.
  logic [3:0]       status_bist_busy;
  logic [3:0]       status_bist_done;
  logic [3:0]       status_bist_fail;
  logic [3:0][2:0]  status_bist_fail_macro;
  logic [3:0][8:0]  status_bist_fail_addr;
  logic [3:0]       status_evt_valid;
  logic [3:0][1:0]  status_evt_kind;
  logic [3:0][8:0]  status_evt_row;
  logic [3:0]       status_evt_macro;
  logic [3:0]       status_evt_half;
  logic [3:0][7:0]  status_evt_syndrome;
  logic [3:0]       status_bank_mismatch;

  for (genvar b = 0; b < 4; b++) begin : g_status
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        status_bist_busy[b]       <= 1'b0;
        status_bist_done[b]       <= 1'b0;
        status_bist_fail[b]       <= 1'b0;
        status_bist_fail_macro[b] <= '0;
        status_bist_fail_addr[b]  <= '0;
        status_evt_valid[b]       <= 1'b0;
        status_evt_kind[b]        <= '0;
        status_evt_row[b]         <= '0;
        status_evt_macro[b]       <= 1'b0;
        status_evt_half[b]        <= 1'b0;
        status_evt_syndrome[b]    <= '0;
        status_bank_mismatch[b]   <= 1'b0;
      end else begin
        status_bist_busy[b]       <= pin_bist_busy[b];
        status_bist_done[b]       <= pin_bist_done[b];
        status_bist_fail[b]       <= pin_bist_fail[b];
        status_bist_fail_macro[b] <= pin_bist_fail_macro[b];
        status_bist_fail_addr[b]  <= pin_bist_fail_addr[b];
        status_evt_valid[b]       <= pin_evt_valid[b];
        status_bank_mismatch[b]   <= pin_mismatch[b];
        if (pin_evt_valid[b]) begin
          status_evt_kind[b]      <= pin_evt_kind[b];
          status_evt_row[b]       <= pin_evt_row[b];
          status_evt_macro[b]     <= pin_evt_macro[b];
          status_evt_half[b]      <= pin_evt_half[b];
          status_evt_syndrome[b]  <= pin_evt_syndrome[b];
        end
      end
    end
  end

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The top's own five chains are stitched by the flow
  assign scan_out[5:0]   = bank_scan_out[0];
  assign scan_out[11:6]  = bank_scan_out[1];
  assign scan_out[17:12] = bank_scan_out[2];
  assign scan_out[23:18] = bank_scan_out[3];
  assign scan_out[28:24] = 5'd0;

  // ==========================================================================
  // Response merge
  // ==========================================================================

  logic [1:0] rob_channel_busy;
  logic [1:0] channel_busy;
  logic       rob_flash_owed;

  mfe_rob u_rob (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .flash_isolated (isolated_east),
    .alloc_valid    (copy_a_alloc_valid),
    .alloc_rob      (copy_a_alloc_rob),
    .alloc_count    (copy_a_alloc_count),
    .alloc_write    (copy_a_alloc_write),
    .alloc_split    (copy_a_alloc_split),
    .alloc_tag      (head_tag),
    .alloc_flash    (copy_a_alloc_flash),
    .alloc_ram      (copy_a_alloc_ram),
    .error_valid    (copy_a_error_valid),
    .error_rob      (copy_a_error_rob),
    .error_count    (copy_a_error_count),
    .error_write    (copy_a_error_write),
    .seen_valid     (copy_a_seen_valid),
    .seen_rob       (copy_a_seen_rob),
    .ret_valid      (ret_valid),
    .ret_rob        (ret_rob),
    .ret_write      (ret_write),
    .ret_status     (ret_status),
    .ret_data       (ret_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_last       (rsp_last),
    .rsp_write      (rsp_write),
    .channel_busy   (rob_channel_busy),
    .flash_owed     (rob_flash_owed)
  );

  assign channel_busy = skid_channel_busy | rob_channel_busy;

  // Nothing is owed by the switched banks once every stage has let go
  assign drain_idle = ~skid_flash_owed & ~copy_a_flash_owed & credit_full[0] & credit_full[1] & ~rob_flash_owed;

  // ==========================================================================
  // APB bridge and registers
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;
  logic [3:0]  bist_request;
  logic [3:0]  bist_passed;

  mfe_apb_bridge u_apb (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_presetn  (apb_presetn),
    .scan_mode    (scan_mode),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  mfe_regfile u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_word           (access_word),
    .access_wdata          (access_wdata),
    .access_rdata          (access_rdata),
    .access_error          (access_error),
    .channel_busy          (channel_busy),
    .hash_flash            (hash_flash),
    .hash_ram              (hash_ram),
    .inject_arm            (inject_arm),
    .inject_addr           (inject_addr),
    .inject_decoder        (inject_decoder),
    .inject_decode         (inject_decode),
    .inject_data           (inject_data),
    .inject_check          (inject_check),
    .bist_request          (bist_request),
    .bist_running          (bist_running),
    .bist_passed           (bist_passed),
    .bist_done             (status_bist_done),
    .bist_fail             (status_bist_fail),
    .bist_fail_macro       (status_bist_fail_macro),
    .bist_fail_addr        (status_bist_fail_addr),
    .supply_good           (supply_good),
    .off_request           (off_request),
    .off_ack               (pwr_sw_off_ack),
    .isolate               (isolate),
    .bank_reset            (bank_reset),
    .loss                  (loss),
    .on_ended              (on_ended),
    .window_open           (power_window_open),
    .clear_loss            (clear_loss),
    .evt_valid             (status_evt_valid),
    .evt_kind              (status_evt_kind),
    .evt_row               (status_evt_row),
    .evt_macro             (status_evt_macro),
    .evt_half              (status_evt_half),
    .evt_syndrome          (status_evt_syndrome),
    .bank_mismatch         (status_bank_mismatch),
    .decode_mismatch       (saf_decode_mismatch),
    .saf_bank_mismatch     (saf_bank_mismatch),
    .saf_ecc_corrected     (saf_ecc_corrected),
    .saf_ecc_uncorrectable (saf_ecc_uncorrectable)
  );

  // ==========================================================================
  // BIST control
  // ==========================================================================

  mfe_bist_ctrl u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_request),
    .isolate     (isolate),
    .on_end      (on_end),
    .bist_enable (bist_enable),
    .bist_start  (bist_start),
    .bist_busy   (status_bist_busy),
    .bist_done   (status_bist_done),
    .bist_fail   (status_bist_fail),
    .running     (bist_running),
    .passed      (bist_passed)
  );

endmodule
