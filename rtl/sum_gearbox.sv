module sum_gearbox #(
  parameter int NUM_GEN = awg_pkg::NUM_GEN
) (
  input  logic         clk_smp,
  input  logic         clk_dac,
  input  logic         rst_smp,
  input  logic         rst_dac,
  input  logic [15:0]  sample [NUM_GEN][2],
  output logic [127:0] dac_word
);

  logic signed [17:0] total [2];
  logic [31:0]        pair_sum;
  logic [1:0]         quarter;
  logic [31:0]        pair_0;
  logic [31:0]        pair_1;
  logic [31:0]        pair_2;
  logic [127:0]       staged_word;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // saturating sum of the generators
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      total[k] = '0;
      for (int g = 0; g < NUM_GEN; g++) begin
        total[k] = total[k] + 18'($signed(sample[g][k]));
      end
    end
  end

  assign pair_sum = {saturate(total[1]), saturate(total[0])};

  // clk_smp cycle within a clk_dac cycle, 0 in the one that begins with a clk_dac edge
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      quarter <= '0;
    end else begin
      quarter <= quarter + 2'd1;
    end
  end

  // the staged word is loaded one clk_smp cycle ahead of the clk_dac edge and holds
  // across it, so no source register of the crossing changes at the capturing edge
  // (a zero-delay simulation of the divided clock then agrees with the hardware)
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      pair_0      <= '0;
      pair_1      <= '0;
      pair_2      <= '0;
      staged_word <= '0;
    end else begin
      pair_0 <= pair_sum;
      pair_1 <= pair_0;
      pair_2 <= pair_1;
      if (quarter == 2'd2) begin
        staged_word <= {pair_sum, pair_0, pair_1, pair_2};
      end
    end
  end

  always_ff @(posedge clk_dac) begin
    if (rst_dac) begin
      dac_word <= '0;
    end else begin
      dac_word <= staged_word;
    end
  end

endmodule
