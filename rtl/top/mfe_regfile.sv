// ============================================================================
// mfe_regfile.sv
// Configuration, status and safety registers
// ============================================================================

module mfe_regfile (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            access_valid,
  input  logic            access_write,
  input  logic [9:0]      access_word,
  input  logic [31:0]     access_wdata,
  output logic [31:0]     access_rdata,
  output logic            access_error,

  input  logic [1:0]      channel_busy,

  output logic [7:0]      hash_flash,
  output logic [7:0]      hash_ram,
  output logic [3:0]      inject_arm,
  output logic            inject_addr,
  output logic            inject_decoder,
  output logic            inject_decode,
  output logic [31:0]     inject_data,
  output logic [7:0]      inject_check,

  output logic [3:0]      bist_request,
  input  logic [3:0]      bist_running,
  input  logic [3:0]      bist_passed,
  input  logic [3:0]      bist_done,
  input  logic [3:0]      bist_fail,
  input  logic [3:0][2:0] bist_fail_macro,
  input  logic [3:0][8:0] bist_fail_addr,

  input  logic            supply_good,
  input  logic            off_request,
  input  logic            off_ack,
  input  logic            isolate,
  input  logic            bank_reset,
  input  logic            loss,
  input  logic            on_ended,
  input  logic            window_open,
  output logic            clear_loss,

  input  logic [3:0]      evt_valid,
  input  logic [3:0][1:0] evt_kind,
  input  logic [3:0][8:0] evt_row,
  input  logic [3:0]      evt_macro,
  input  logic [3:0]      evt_half,
  input  logic [3:0][7:0] evt_syndrome,
  input  logic [3:0]      bank_mismatch,
  input  logic            decode_mismatch,

  output logic [3:0]      saf_bank_mismatch,
  output logic            saf_ecc_corrected,
  output logic            saf_ecc_uncorrectable
);

  // ==========================================================================
  // Register map (word offsets)
  // ==========================================================================

  localparam logic [9:0] WordId         = 10'h000;
  localparam logic [9:0] WordHashFlash  = 10'h001;
  localparam logic [9:0] WordHashRam    = 10'h002;
  localparam logic [9:0] WordInjCtrl    = 10'h003;
  localparam logic [9:0] WordInjData    = 10'h004;
  localparam logic [9:0] WordInjCheck   = 10'h005;
  localparam logic [9:0] WordSafety     = 10'h006;
  localparam logic [9:0] WordEccLog0    = 10'h008;
  localparam logic [9:0] WordEccLog1    = 10'h009;
  localparam logic [9:0] WordEccLog2    = 10'h00A;
  localparam logic [9:0] WordEccLog3    = 10'h00B;
  localparam logic [9:0] WordEccCount   = 10'h00C;
  localparam logic [9:0] WordBistCtrl   = 10'h010;
  localparam logic [9:0] WordBistStatus = 10'h011;
  localparam logic [9:0] WordBistFail0  = 10'h012;
  localparam logic [9:0] WordBistFail1  = 10'h013;
  localparam logic [9:0] WordBistFail2  = 10'h014;
  localparam logic [9:0] WordBistFail3  = 10'h015;
  localparam logic [9:0] WordPwrStatus  = 10'h018;
  localparam logic [9:0] WordPwrCtrl    = 10'h019;

  localparam logic [31:0] IdValue = 32'h4B57_0100;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic write;
  logic listed;
  logic refused;
  logic hash_flash_refused;
  logic hash_ram_refused;
  logic bist_refused;
  logic pwr_refused;
  logic [3:0] bank_blocked;

  assign write = access_valid & access_write;

  always_comb begin
    case (access_word)
      WordId, WordHashFlash, WordHashRam, WordInjCtrl, WordInjData, WordInjCheck,
      WordSafety, WordEccLog0, WordEccLog1, WordEccLog2, WordEccLog3, WordEccCount,
      WordBistCtrl, WordBistStatus, WordBistFail0, WordBistFail1, WordBistFail2,
      WordBistFail3, WordPwrStatus, WordPwrCtrl: listed = 1'b1;
      default:                                   listed = 1'b0;
    endcase
  end

  // Writes that change shared state are checked when they reach this domain
  assign bank_blocked[0] = channel_busy[0] | bist_running[0] | isolate;
  assign bank_blocked[1] = channel_busy[0] | bist_running[1] | isolate;
  assign bank_blocked[2] = channel_busy[1] | bist_running[2];
  assign bank_blocked[3] = channel_busy[1] | bist_running[3];

  assign hash_flash_refused = (access_word == WordHashFlash) & channel_busy[0];
  assign hash_ram_refused   = (access_word == WordHashRam) & channel_busy[1];
  assign bist_refused       = (access_word == WordBistCtrl) & (|(access_wdata[3:0] & bank_blocked));
  assign pwr_refused        = (access_word == WordPwrCtrl) & access_wdata[0]
                            & ~(loss & on_ended & bist_passed[0] & bist_passed[1]);

  assign refused      = access_write & (hash_flash_refused | hash_ram_refused | bist_refused | pwr_refused);
  assign access_error = ~listed | refused;

  // Writes that are never refused decode their offset alone, which keeps
  // the channel status off the paths into the counters, logs and flags.
  logic hash_flash_load;
  logic hash_ram_load;
  logic bist_accepted;

  assign hash_flash_load = write & (access_word == WordHashFlash) & ~hash_flash_refused;
  assign hash_ram_load   = write & (access_word == WordHashRam) & ~hash_ram_refused;
  assign bist_accepted   = write & (access_word == WordBistCtrl) & ~bist_refused;

  assign bist_request = bist_accepted ? access_wdata[3:0] : 4'b0000;
  assign clear_loss   = write & (access_word == WordPwrCtrl) & access_wdata[0] & ~pwr_refused;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [6:0]  inject_ctrl_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_flash    <= '0;
      hash_ram      <= '0;
      inject_ctrl_q <= '0;
      inject_data   <= '0;
      inject_check  <= '0;
    end else begin
      if (hash_flash_load) begin
        hash_flash <= access_wdata[13:6];
      end
      if (hash_ram_load) begin
        hash_ram <= access_wdata[13:6];
      end
      if (write) begin
        case (access_word)
          WordInjCtrl:  inject_ctrl_q <= access_wdata[6:0];
          WordInjData:  inject_data   <= access_wdata;
          WordInjCheck: inject_check  <= access_wdata[7:0];
          default:      ;
        endcase
      end
    end
  end

  assign inject_arm     = inject_ctrl_q[3:0];
  assign inject_addr    = inject_ctrl_q[4];
  assign inject_decoder = inject_ctrl_q[5];
  assign inject_decode  = inject_ctrl_q[6];

  // ==========================================================================
  // Error events
  // ==========================================================================

  logic [3:0]  corrected;
  logic [3:0]  uncorrectable;
  logic [2:0]  corrected_count;
  logic [2:0]  uncorrectable_count;

  assign corrected     = evt_valid & {evt_kind[3] == 2'b01, evt_kind[2] == 2'b01,
                                      evt_kind[1] == 2'b01, evt_kind[0] == 2'b01};
  assign uncorrectable = evt_valid & {evt_kind[3][1], evt_kind[2][1], evt_kind[1][1], evt_kind[0][1]};

  assign corrected_count     = 3'(corrected[0]) + 3'(corrected[1]) + 3'(corrected[2]) + 3'(corrected[3]);
  assign uncorrectable_count = 3'(uncorrectable[0]) + 3'(uncorrectable[1])
                             + 3'(uncorrectable[2]) + 3'(uncorrectable[3]);

  // The events of one cycle add at most four, so they reach only the low
  // three bits and a carry. The upper bits choose between the count and its
  // increment, which is ready from the register alone, to keep the events'
  // run from the east column short.
  function automatic logic [15:0] count_up(input logic [15:0] total, input logic [2:0] count);
    logic [3:0]  low;
    logic [12:0] high;
    low  = {1'b0, total[2:0]} + {1'b0, count};
    high = total[15:3] + 13'd1;
    if (low[3] && (&total[15:3])) begin
      return 16'hFFFF;
    end
    return {low[3] ? high : total[15:3], low[2:0]};
  endfunction

  logic [3:0][31:0] ecc_log_q;
  logic [3:0]       log_clear;
  logic [3:0]       log_held;
  logic [3:0]       log_load;
  logic [15:0]      corrected_total_q;
  logic [15:0]      uncorrectable_total_q;
  logic             count_clear;

  assign count_clear = write & (access_word == WordEccCount);

  // An uncorrectable or address-error entry (kind bit 1 set) stays until it
  // is cleared. An event in the clear's cycle is still logged.
  for (genvar b = 0; b < 4; b++) begin : g_log
    assign log_clear[b] = write & (access_word == WordEccLog0 + 10'(b));
    assign log_held[b]  = ecc_log_q[b][30];
    assign log_load[b]  = evt_valid[b] & (~log_held[b] | log_clear[b]);
  end

  // A clear loads the new events' count, so that no event is lost. It
  // selects last, which keeps the APB decode off the carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_log_q             <= '0;
      corrected_total_q     <= '0;
      uncorrectable_total_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (log_load[b]) begin
          ecc_log_q[b] <= {1'b1, evt_kind[b], evt_macro[b], evt_half[b], 2'b00, evt_row[b], 8'h00, evt_syndrome[b]};
        end else if (log_clear[b]) begin
          ecc_log_q[b] <= '0;
        end
      end
      if (count_clear) begin
        corrected_total_q     <= 16'(corrected_count);
        uncorrectable_total_q <= 16'(uncorrectable_count);
      end else begin
        corrected_total_q     <= count_up(corrected_total_q, corrected_count);
        uncorrectable_total_q <= count_up(uncorrectable_total_q, uncorrectable_count);
      end
    end
  end

  // ==========================================================================
  // Safety flags and outputs
  // ==========================================================================

  logic [6:0] safety_q;
  logic [6:0] safety_set;
  logic [6:0] safety_clear;

  assign safety_set   = {|uncorrectable, |corrected, decode_mismatch, bank_mismatch};
  assign safety_clear = (write && access_word == WordSafety) ? access_wdata[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      safety_q              <= '0;
      saf_bank_mismatch     <= '0;
      saf_ecc_corrected     <= 1'b0;
      saf_ecc_uncorrectable <= 1'b0;
    end else begin
      safety_q              <= (safety_q & ~safety_clear) | safety_set;
      saf_bank_mismatch     <= bank_mismatch;
      saf_ecc_corrected     <= |corrected;
      saf_ecc_uncorrectable <= |uncorrectable;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic flash_window;

  assign flash_window = window_open & ~bist_running[0] & ~bist_running[1];

  always_comb begin
    case (access_word)
      WordId:         access_rdata = IdValue;
      WordHashFlash:  access_rdata = {18'd0, hash_flash, 6'd0};
      WordHashRam:    access_rdata = {18'd0, hash_ram, 6'd0};
      WordInjCtrl:    access_rdata = {25'd0, inject_ctrl_q};
      WordInjData:    access_rdata = inject_data;
      WordInjCheck:   access_rdata = {24'd0, inject_check};
      WordSafety:     access_rdata = {25'd0, safety_q};
      WordEccLog0:    access_rdata = ecc_log_q[0];
      WordEccLog1:    access_rdata = ecc_log_q[1];
      WordEccLog2:    access_rdata = ecc_log_q[2];
      WordEccLog3:    access_rdata = ecc_log_q[3];
      WordEccCount:   access_rdata = {uncorrectable_total_q, corrected_total_q};
      WordBistStatus: access_rdata = {4'd0, bist_passed, 4'd0, bist_fail, 4'd0, bist_done, 4'd0, bist_running};
      WordBistFail0:  access_rdata = {bist_fail[0], 16'd0, bist_fail_macro[0], 3'd0, bist_fail_addr[0]};
      WordBistFail1:  access_rdata = {bist_fail[1], 16'd0, bist_fail_macro[1], 3'd0, bist_fail_addr[1]};
      WordBistFail2:  access_rdata = {bist_fail[2], 16'd0, bist_fail_macro[2], 3'd0, bist_fail_addr[2]};
      WordBistFail3:  access_rdata = {bist_fail[3], 16'd0, bist_fail_macro[3], 3'd0, bist_fail_addr[3]};
      WordPwrStatus:  access_rdata = {25'd0, flash_window, loss, bank_reset, isolate, off_ack, off_request, supply_good};
      default:        access_rdata = 32'd0;
    endcase
  end

endmodule
