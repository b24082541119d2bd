module clock_divider (
  input  logic clk,
  input  logic align,
  output logic clk_seq,
  output logic clk_dac
);

  logic seq_q;
  logic dac_q;

  // runs freely through reset; align loads the start count
  always_ff @(posedge clk) begin
    if (align) begin
      seq_q <= 1'b0;
      dac_q <= 1'b0;
    end else begin
      seq_q <= ~seq_q;
      if (!seq_q) begin
        dac_q <= ~dac_q;
      end
    end
  end

  assign clk_seq = seq_q;
  assign clk_dac = dac_q;

endmodule
