`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_setup::*;

  localparam real PERIOD_NS = 10.0;
  localparam int FLUSH = 16;
  localparam int TAIL = 33;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int PATTERN_MAX = FLUSH + longest() + TAIL;
  localparam int CYCLES = longest() + PATTERN_MAX;

  logic sample_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) sample_clk = ~sample_clk;
  always #(PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  scan_shift_dut dut (
    .sample_clk(sample_clk),
    .fabric_clk(fabric_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern: a 0011 flush, then a random word longer than the chain
  bit pattern [CHAINS][PATTERN_MAX];
  int pattern_length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];

  initial begin
    int seed;
    int passed;
    int failed;
    bit expected;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_length[chain] = FLUSH + LENGTH[chain] + TAIL;
      for (int bit_index = 0; bit_index < pattern_length[chain]; bit_index++) begin
        pattern[chain][bit_index] = bit_index < FLUSH ? bit_index[1] : 1'($urandom());
      end
      first_error[chain] = -1;
    end

    // Inputs change on the falling edge and the output is sampled just before, so the bit
    // driven in cycle c is expected at the output in cycle c + LENGTH.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge sample_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + pattern_length[chain]) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if ((unknowns[chain] != 0 || mismatches[chain] != 0) && first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
        scan_in[chain] <= cycle < pattern_length[chain] ? pattern[chain][cycle] : 1'b0;
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == pattern_length[chain] && mismatches[chain] == 0 && unknowns[chain] == 0) begin
        passed++;
        $display("chain %0d: %0d flops, %0s, %0d bits out as shifted in", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "true", checked[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong, %0d unknown, first at cycle %0d",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true", checked[chain], mismatches[chain],
                 unknowns[chain], first_error[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
