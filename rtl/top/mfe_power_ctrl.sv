// ============================================================================
// mfe_power_ctrl.sv
// Switched supply sequencing, isolation and loss handling
// ============================================================================

module mfe_power_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic pwr_sw_off_req,
  input  logic pwr_sw_good,
  output logic pwr_sw_off_ack,

  input  logic drain_idle,
  input  logic clear_loss,

  output logic off_request,
  output logic supply_good,
  output logic isolate,
  output logic isolate_next,
  output logic bank_reset,
  output logic bank_reset_next,
  output logic loss,
  output logic on_ended,
  output logic on_end,
  output logic flash_open,
  output logic window_open,
  output logic request_enable
);

  typedef enum logic [2:0] {
    StateOff,
    StateOnReset,
    StateOnIsolated,
    StateOn,
    StateDrain,
    StateIsolate,
    StateReset
  } state_t;

  localparam logic [3:0] ResetCycles   = 4'd15;
  localparam logic [3:0] IsolateCycles = 4'd3;

  // ==========================================================================
  // Input levels
  // ==========================================================================

  // These two sample synchronous levels and carry no reset, so that the
  // first decision after rst_n needs no extra cycle.
  logic off_request_q;
  logic supply_good_q;

  always_ff @(posedge clk) begin
    off_request_q <= pwr_sw_off_req;
    supply_good_q <= pwr_sw_good;
  end

  assign off_request = off_request_q;
  assign supply_good = supply_good_q;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  state_t     state_q;
  logic [3:0] count_q;
  logic       isolate_q;
  logic       bank_reset_q;
  logic       ack_q;
  logic       loss_q;
  logic       drain_idle_q;
  logic       started_q;
  logic       power_up;
  logic       lost;

  assign power_up = supply_good_q & ~off_request_q;
  assign lost     = ~supply_good_q & ~isolate_q;
  assign on_end   = (state_q == StateOnIsolated) & (count_q == IsolateCycles) & power_up;

  // Copies of the isolation and bank reset flops are held beside the
  // switched banks' pins. They load these same next states, so every copy
  // changes in the same cycle as its original.
  always_comb begin
    isolate_next = isolate_q;
    if (lost) begin
      isolate_next = 1'b1;
    end else if (on_end) begin
      isolate_next = 1'b0;
    end else if (state_q == StateDrain && off_request_q && drain_idle_q) begin
      isolate_next = 1'b1;
    end
  end

  always_comb begin
    bank_reset_next = bank_reset_q;
    if (lost) begin
      bank_reset_next = 1'b1;
    end else if (state_q == StateOnReset && power_up && count_q == ResetCycles) begin
      bank_reset_next = 1'b0;
    end else if (state_q == StateOnIsolated && !power_up) begin
      bank_reset_next = 1'b1;
    end else if (state_q == StateIsolate) begin
      bank_reset_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= StateOff;
      count_q      <= '0;
      isolate_q    <= 1'b1;
      bank_reset_q <= 1'b1;
      ack_q        <= 1'b1;
      drain_idle_q <= 1'b0;
    end else begin
      drain_idle_q <= drain_idle;
      isolate_q    <= isolate_next;
      bank_reset_q <= bank_reset_next;
      count_q      <= count_q + 4'd1;
      if (lost) begin
        state_q <= StateOff;
        ack_q   <= 1'b1;
      end else begin
        case (state_q)
          StateOff: begin
            if (power_up) begin
              state_q <= StateOnReset;
              count_q <= '0;
            end
          end
          StateOnReset: begin
            if (!power_up) begin
              state_q <= StateOff;
            end else if (count_q == ResetCycles) begin
              state_q <= StateOnIsolated;
              count_q <= '0;
            end
          end
          StateOnIsolated: begin
            if (!power_up) begin
              state_q <= StateOff;
            end else if (on_end) begin
              state_q <= StateOn;
              ack_q   <= 1'b0;
            end
          end
          StateOn: begin
            if (off_request_q) begin
              state_q <= StateDrain;
            end
          end
          StateDrain: begin
            if (!off_request_q) begin
              state_q <= StateOn;
            end else if (drain_idle_q) begin
              state_q <= StateIsolate;
            end
          end
          StateIsolate: begin
            state_q <= StateReset;
          end
          StateReset: begin
            state_q <= StateOff;
            ack_q   <= 1'b1;
          end
          default: begin
            state_q <= StateOff;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Loss flag and start-up
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_q    <= 1'b0;
      started_q <= 1'b0;
    end else begin
      if (lost) begin
        loss_q <= 1'b1;
      end else if (clear_loss) begin
        loss_q <= 1'b0;
      end
      if (on_end || !power_up) begin
        started_q <= 1'b1;
      end
    end
  end

  assign pwr_sw_off_ack = ack_q;
  assign isolate        = isolate_q;
  assign bank_reset     = bank_reset_q;
  assign loss           = loss_q;
  assign on_ended       = (state_q == StateOn) | (state_q == StateDrain);
  assign flash_open     = on_ended & ~loss_q;
  assign window_open    = (state_q == StateOn) & ~loss_q & ~off_request_q;
  assign request_enable = started_q | on_end | ~power_up;

endmodule
