module fb_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] fb_state,
  input  logic        fb_valid,
  output logic [31:0] state,
  output logic        valid
);

  // pin registers; the state holds the last broadcast that came with valid
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
      valid <= 1'b0;
    end else begin
      valid <= fb_valid;
      if (fb_valid) begin
        state <= fb_state;
      end
    end
  end

endmodule
