// ============================================================================
// scan_shift_check.sv
// Shifts streams through scan chains and checks outputs
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int Inputs  = 6,
  parameter int Outputs = 6
) (
  input  logic               clk,
  input  logic               start,
  output logic [Inputs-1:0]  scan_in,
  input  logic [Outputs-1:0] scan_out,
  output logic               done,
  output int                 failures
);

  // Expected chains from +chains=IN:OUT:LENGTH,...
  int expected_input  [Outputs];
  int expected_length [Outputs];
  int longest;

  logic [Inputs-1:0]  in_history  [$];
  logic [Outputs-1:0] out_history [$];

  initial begin
    string chains;
    string item;
    int in_index;
    int out_index;
    int length;
    int position;

    scan_in  = '0;
    done     = 1'b0;
    failures = 0;
    longest  = 0;
    for (int o = 0; o < Outputs; o++) expected_input[o] = -1;

    if (!$value$plusargs("chains=%s", chains)) begin
      $display("ERROR no +chains given");
      failures = 1;
      done = 1'b1;
    end else begin
      chains = {chains, ","};
      position = 0;
      for (int c = 0; c < chains.len(); c++) begin
        if (chains[c] != ",") continue;
        item = chains.substr(position, c - 1);
        position = c + 1;
        if ($sscanf(item, "%d:%d:%d", in_index, out_index, length) != 3
            || in_index < 0 || in_index >= Inputs || out_index < 0 || out_index >= Outputs
            || length < 1) begin
          $display("ERROR unreadable chain %s", item);
          failures++;
          continue;
        end
        expected_input[out_index]  = in_index;
        expected_length[out_index] = length;
        if (length > longest) longest = length;
      end
      for (int o = 0; o < Outputs; o++) begin
        if (expected_input[o] < 0) begin
          $display("ERROR scan_out[%0d] has no expected chain", o);
          failures++;
        end
      end
    end
  end

  // Every input carries its own pseudo-random stream after a short
  // alternating start, so a crossed chain shows which input it follows.
  // Twice the longest chain is shifted so that every flop passes a full
  // load of bits.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state [Inputs];
    int shifts;

    wait (start === 1'b1);
    if (!done) begin
      for (int i = 0; i < Inputs; i++) state[i] = 32'h9E37_79B9 * (i + 1);
      shifts = 2 * longest + 64;

      // Stream in at the falling edge, sample the state of each rising edge
      for (int t = 0; t < shifts; t++) begin
        @(negedge clk);
        out_history.push_back(scan_out);
        for (int i = 0; i < Inputs; i++) begin
          state[i] = next_state(state[i]);
          scan_in[i] = t < 8 ? t[0] : state[i][31];
        end
        in_history.push_back(scan_in);
      end
      check_outputs(shifts);
      done = 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A bit driven in cycle t appears at the output in cycle t + length.
  function automatic int follows(int o, int i, int length, int shifts, output int first_bad);
    int bad = 0;
    first_bad = -1;
    for (int t = length; t < shifts; t++) begin
      if (out_history[t][o] !== in_history[t - length][i]) begin
        if (first_bad < 0) first_bad = t;
        bad++;
      end
    end
    return bad;
  endfunction

  task automatic check_outputs(int shifts);
    int first_bad;
    int bad;
    int found;
    for (int o = 0; o < Outputs; o++) begin
      bad = follows(o, expected_input[o], expected_length[o], shifts, first_bad);
      if (bad == 0) begin
        $display("NOTE chain scan_in[%0d] -> scan_out[%0d]: %0d flops, %0d bits checked",
                 expected_input[o], o, expected_length[o], shifts - expected_length[o]);
        continue;
      end
      failures++;
      $display("ERROR scan_out[%0d]: %0d of %0d bits differ from scan_in[%0d] after %0d shifts, first at shift %0d (saw %b)",
               o, bad, shifts - expected_length[o], expected_input[o], expected_length[o],
               first_bad, out_history[first_bad][o]);

      // Look for the stream that the output does follow
      found = 0;
      for (int i = 0; i < Inputs && !found; i++) begin
        for (int length = 1; length < shifts - 32 && !found; length++) begin
          if (follows(o, i, length, shifts, first_bad) == 0) begin
            $display("ERROR scan_out[%0d] follows scan_in[%0d] after %0d shifts instead", o, i, length);
            found = 1;
          end
        end
      end
      if (!found) $display("ERROR scan_out[%0d] follows no scan input", o);
    end
  endtask

endmodule
