`timescale 1ns/1ps

module scan_flush #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 1536
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int FILL = MAX_LENGTH;
  localparam int PATTERN = MAX_LENGTH;
  localparam int CYCLES = FILL + PATTERN + MAX_LENGTH;
  localparam int REPORT_LIMIT = 4;

  logic shifted [CHAINS][CYCLES];
  logic sampled [CHAINS][CYCLES];

  int lengths [CHAINS];
  logic polarities [CHAINS];
  logic intact [CHAINS];
  int errors = 0;

  task automatic fail(int chain, string message);
    errors++;
    $error("scan chain %0d: %s", chain, message);
  endtask

  // fill, marker, pattern and drain, the pattern seeded by the chain index
  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h3B5);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < FILL || cycle >= FILL + PATTERN) begin
          shifted[chain][cycle] = 1'b0;
        end else if (cycle == FILL) begin
          shifted[chain][cycle] = 1'b1;
        end else begin
          shifted[chain][cycle] = state[0];
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        end
      end
    end

    // Cycle k drives scan_in after the falling edge before rising edge k and samples scan_out 1 ns before
    // that rising edge, so a chain of n flops shows the bit of cycle k in cycle k + n.
    #20;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shifted[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
      end
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end
    #10;
    check();
    $finish;
  end

  // Polarity is read from the output after the fill, the length from the first cycle that differs from it,
  // and then every sample from that length on must equal the shifted bit, or its complement.
  task automatic check();
    int shortest;
    int longest;
    shortest = CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int arrival;
      int mismatches;
      logic polarity;
      lengths[chain] = -1;
      intact[chain] = 1'b0;
      polarity = sampled[chain][FILL];
      if ($isunknown(polarity)) begin
        fail(chain, $sformatf("scan_out is unknown after a fill of %0d cycles, so a flop does not shift or the chain is longer than %0d", FILL, MAX_LENGTH));
        continue;
      end
      arrival = -1;
      for (int cycle = FILL; cycle < CYCLES; cycle++) begin
        if (sampled[chain][cycle] !== polarity) begin
          arrival = cycle;
          break;
        end
      end
      if (arrival < 0) begin
        fail(chain, $sformatf("scan_out is stuck at %b, the marker never arrived", polarity));
        continue;
      end
      if ($isunknown(sampled[chain][arrival])) begin
        fail(chain, $sformatf("scan_out is unknown in cycle %0d, %0d cycles after the marker", arrival, arrival - FILL));
        continue;
      end
      lengths[chain] = arrival - FILL;
      polarities[chain] = polarity;
      if (lengths[chain] == 0) begin
        fail(chain, "scan_out follows scan_in through no flop");
        continue;
      end
      mismatches = 0;
      for (int cycle = lengths[chain]; cycle < CYCLES; cycle++) begin
        if (sampled[chain][cycle] !== (shifted[chain][cycle - lengths[chain]] ^ polarity)) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            fail(chain, $sformatf("bit %0d came out as %b, expected %b after %0d flops", cycle - lengths[chain],
              sampled[chain][cycle], shifted[chain][cycle - lengths[chain]] ^ polarity, lengths[chain]));
          end
        end
      end
      if (mismatches != 0) begin
        $display("scan chain %0d: %0d of %0d bits differ", chain, mismatches, CYCLES - lengths[chain]);
        continue;
      end
      intact[chain] = 1'b1;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    $display("chain  length  polarity");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 0) begin
        $display("%5d  %6s  %s", chain, "-", "broken");
      end else if (!intact[chain]) begin
        $display("%5d  %6d  %s", chain, lengths[chain], "corrupt");
      end else begin
        $display("%5d  %6d  %s", chain, lengths[chain], polarities[chain] ? "inverted" : "true");
      end
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains intact, %0d to %0d flops, %0d shift cycles", CHAINS, shortest, longest, CYCLES);
    end else begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains broken or corrupt", CHAINS - intact.sum() with (int'(item)), CHAINS);
    end
  endtask

endmodule
