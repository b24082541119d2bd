module timebase (
  input  logic        clk,
  input  logic        reset,
  input  logic        tile_ready,
  input  logic        start_strobe,
  output logic [3:0]  start,
  output logic        start_taken,
  output logic [31:0] time_count
);

  logic        strobe_q;
  logic        ready_q;
  logic [3:0]  start_q;
  logic [31:0] time_q;

  // pin register; ready_q is tile_ready as the neighbour saw it with the strobe
  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      strobe_q <= start_strobe;
      ready_q <= tile_ready;
    end
  end

  assign start_taken = strobe_q & ready_q;

  // broadcast, one register a partition
  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= '0;
    end else begin
      start_q <= {4{start_taken}};
    end
  end

  assign start = start_q;

  // time count from cycle 0
  always_ff @(posedge clk) begin
    if (reset) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 32'd1;
    end
  end

  assign time_count = time_q;

endmodule
