module fb_router (
  input  logic             clk,
  input  logic             reset,
  input  logic             tile_ready,
  input  logic [31:0]      fb_state,
  input  logic             fb_valid,
  output logic [3:0][31:0] channel_state,
  output logic [3:0]       channel_valid
);

  logic [31:0]      state_q;
  logic             valid_q;
  logic             ready_q;
  logic [3:0][31:0] channel_state_q;
  logic [3:0]       channel_valid_q;

  // pin registers
  always_ff @(posedge clk) begin
    state_q <= fb_state;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= fb_valid;
      ready_q <= tile_ready;
    end
  end

  // broadcast, one register set a partition
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      channel_state_q[c] <= state_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_valid_q <= '0;
    end else begin
      channel_valid_q <= {4{valid_q & ready_q}};
    end
  end

  assign channel_state = channel_state_q;
  assign channel_valid = channel_valid_q;

endmodule
