module sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic        meta_q;
  logic        hold_q;
  logic        sync_q;
  logic        cleared_q;
  int unsigned state;
  int          steer = 0;
  longint      changes;
  longint      late_changes;

  // a seed of its own for each instance, from its path and the run's seed
  initial begin
    int unsigned seed;
    string path;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    path = $sformatf("%m");
    state = 32'h811c_9dc5;
    for (int i = 0; i < path.len(); i++) begin
      state = (state ^ int'(path[i])) * 32'h0100_0193;
    end
    state = state ^ (seed * 32'h9e37_79b9);
    if (state == 0) begin
      state = 32'h1234_5678;
    end
    changes = 0;
    late_changes = 0;
  end

  function automatic bit draw_late();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[16];
  endfunction

  // each change of d reaches q after two or three edges, drawn unless the testbench steers
  // it (steer 2 or 3, 0 to draw); one waiting for its third edge holds the next behind it,
  // so none overtakes and no pulse is lost. the reset is synchronous, so q clears at the
  // second reset edge without a draw, as in the real one
  always @(posedge clk) begin
    bit late;
    if (cleared_q) begin
      sync_q <= meta_q;
    end else if (sync_q !== hold_q) begin
      sync_q <= hold_q;
    end else if (meta_q !== hold_q) begin
      late = steer == 0 ? draw_late() : steer == 3;
      changes++;
      if (late) begin
        late_changes++;
      end
      sync_q <= late ? hold_q : meta_q;
    end else begin
      sync_q <= meta_q;
    end
    hold_q <= meta_q;
    meta_q <= reset ? 1'b0 : d;
    cleared_q <= reset === 1'b1;
  end

  assign q = sync_q;

endmodule
