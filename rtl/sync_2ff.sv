module sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  // only the first stage takes the reset, so nothing stands between the
  // stages, and the output clears at the second reset edge
  always_ff @(posedge clk) begin
    if (reset) begin
      meta_q <= 1'b0;
    end else begin
      meta_q <= d;
    end
  end

  always_ff @(posedge clk) begin
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
