// Shift test of rob_top's scan chains: a random pattern goes in and out of every chain on tclk
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH[] and PATTERN_BITS, written by the check from the chain report
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic tclk = 0;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The functional clocks are held low so that the root muxes pass tclk alone.
  rob_top dut (
    .lclk(1'b0),
    .nclk(1'b0),
    .rclk(1'b0),
    .tclk(tclk),
    .lrst_n(1'b1),
    .nrst_n(1'b1),
    .rrst_n(1'b1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int longest;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int total;
  int shifted;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      pattern[chain] = new[PATTERN_BITS + longest + 1];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern[chain].size(); bit_index++)
        pattern[chain][bit_index] = $urandom_range(0, 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Bit k goes in before rising edge k and leaves before edge k + length,
    // inverted once by each flop, since every scan flop has only QN.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted = cycle - CHAIN_LENGTH[chain];
        if (shifted >= 0 && shifted < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][shifted] ^ CHAIN_LENGTH[chain][0])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = shifted;
            mismatches[chain]++;
          end
        end
      end
      #1.0 tclk = 1;
      #(PERIOD / 2) tclk = 0;
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, %0d bits compared, %0d mismatches, first at bit %0d", chain,
               CHAIN_LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      total += mismatches[chain];
    end
    $display("scan shift done: %0d chains, %0d cycles, %0d mismatches", CHAINS, longest + PATTERN_BITS, total);
    $finish;
  end

endmodule
