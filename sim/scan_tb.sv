// ============================================================================
// scan_tb.sv
// Scan shift flush through every chain
// ============================================================================
`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;
  localparam int  MARGIN    = 64;

  // Every chain takes a pattern longer than itself, so each of its flops is
  // loaded twice before the last bit is checked.
  localparam int SHIFTS = 2 * LONGEST + MARGIN;

  logic              clk       = 1'b0;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  scan_dut dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // One 31-bit LFSR per chain, each from its own seed, so a chain that
  // arrives at another chain's output cannot match by chance.
  logic [30:0] lfsr [CHAINS];
  bit          sent [CHAINS][SHIFTS];

  function automatic bit step(int chain);
    bit feedback;
    feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================
  int errors [CHAINS];
  int checked[CHAINS];
  int failed;

  initial begin
    foreach (lfsr[i])
      lfsr[i] = 31'h1234567 + 31'(i) * 31'h0BADF00D;

    for (int shift = 0; shift < SHIFTS; shift++) begin
      // outputs after shift clock edges
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= chain_length(chain)) begin
          if (scan_out[chain] !== (sent[chain][shift - chain_length(chain)] ^ chain_inverts(chain))) begin
            if (errors[chain] < 4)
              $display("%s chain %0d: scan_out %b at shift %0d, expected %b", LEVEL, chain,
                       scan_out[chain], shift, sent[chain][shift - chain_length(chain)] ^ chain_inverts(chain));
            errors[chain]++;
          end
          checked[chain]++;
        end
      end

      // next bit on every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = step(chain);
        scan_in[chain]     = sent[chain][shift];
      end
      @(posedge clk);
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %s chain %0d length %0d bits %0d errors %0d %s", LEVEL, chain, chain_length(chain),
               checked[chain], errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
      if (errors[chain] != 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %s", LEVEL);
    else
      $display("SCAN FAIL %s: %0d chains", LEVEL, failed);
    $finish;
  end

endmodule
