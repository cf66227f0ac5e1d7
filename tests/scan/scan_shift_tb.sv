// ============================================================================
// scan_shift_tb.sv: shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // The harness holds the level's instance in shift mode, the chain lengths
  // of the order file and the QN output of every listed flop in the file's
  // order.
  `include "scan_harness.svh"

  localparam int SNAPSHOTS = 16;
  localparam int CYCLES    = LONGEST + 32;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0]       seed [CHAINS];

  logic [FLOPS-1:0] flop_wrong;
  int               wrong_chains;
  int               wrong_flops;

  // ---------------------------------------------------------------- clock
  initial shift_clock = 1'b0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // ---------------------------------------------------------------- pattern
  // One xorshift generator a chain, so that every chain carries its own bits.
  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = seed[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    seed[chain] = value;
    return value[0];
  endfunction

  // ---------------------------------------------------------------- chain check
  // scan_out[c] after edge t must be the bit sent before edge t - L + 1,
  // inverted once by each of the chain's L flops. A chain that fails is
  // searched for the length and polarity that it does have.
  task automatic check_chain(int chain);
    int     flops;
    logic   invert;
    int     wrong;
    int     unknown;
    int     found;
    int     lag;
    int     polarity;
    int     step;
    logic   match;
    flops  = length[chain];
    invert = flops[0];
    wrong   = 0;
    unknown = 0;
    for (step = flops - 1; step < CYCLES; step++) begin
      if (seen[chain][step] !== (sent[chain][step - flops + 1] ^ invert)) begin
        wrong++;
      end
      if (seen[chain][step] !== 1'b0 && seen[chain][step] !== 1'b1) begin
        unknown++;
      end
    end
    if (wrong == 0) begin
      $display("CHAIN %0d PASS %0d flops, output %0s", chain, flops, invert ? "inverted" : "true");
      return;
    end
    wrong_chains++;
    found = 0;
    for (lag = 1; lag <= CYCLES - 16 && !found; lag++) begin
      for (polarity = 0; polarity < 2 && !found; polarity++) begin
        match = 1'b1;
        for (step = lag - 1; step < CYCLES; step++) begin
          if (seen[chain][step] !== (sent[chain][step - lag + 1] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = 1;
          $display("CHAIN %0d FAIL %0d flops in the order file, %0d shifted with output %0s",
                   chain, flops, lag, polarity ? "inverted" : "true");
        end
      end
    end
    if (!found) begin
      $display("CHAIN %0d FAIL %0d flops in the order file, %0d of %0d output bits wrong, %0d unknown",
               chain, flops, wrong, CYCLES - flops + 1, unknown);
    end
  endtask

  // ---------------------------------------------------------------- flop check
  // After edge t the flop at position p holds the bit sent before edge
  // t - p, inverted p + 1 times. Each of the last SNAPSHOTS edges is checked,
  // so that a flop listed at the wrong position is caught whatever its bits.
  task automatic check_flops(int step);
    int   chain;
    int   position;
    int   index;
    logic expected;
    index = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      for (position = 0; position < length[chain]; position++) begin
        expected = sent[chain][step - position] ^ ~position[0];
        if (state[index] !== expected && !flop_wrong[index]) begin
          flop_wrong[index] = 1'b1;
          wrong_flops++;
          if (wrong_flops <= 10) begin
            $display("FLOP %0d %0d holds %b after edge %0d, expected %b", chain, position, state[index], step, expected);
          end
        end
        index++;
      end
    end
  endtask

  // ---------------------------------------------------------------- shift
  initial begin
    int chain;
    int step;
    int listed;
    scan_in = '0;
    flop_wrong   = '0;
    wrong_chains = 0;
    wrong_flops  = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      seed[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end

    for (step = 0; step < CYCLES; step++) begin
      @(negedge shift_clock);
      for (chain = 0; chain < CHAINS; chain++) begin
        sent[chain][step] = next_bit(chain);
        scan_in[chain]    = sent[chain][step];
      end
      @(posedge shift_clock);
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
      end
      if (step >= CYCLES - SNAPSHOTS) begin
        check_flops(step);
      end
    end

    listed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
      listed += length[chain];
    end

    if (listed != FLOPS) begin
      $display("SCAN FAIL the harness lists %0d flops, the chains %0d", FLOPS, listed);
    end else if (wrong_chains == 0 && wrong_flops == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d shift cycles", CHAINS, FLOPS, CYCLES);
    end else begin
      $display("SCAN FAIL %0d of %0d chains, %0d of %0d flops", wrong_chains, CHAINS, wrong_flops, FLOPS);
    end
    $finish;
  end

endmodule
