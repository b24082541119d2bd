module reset_align (
  input  logic clk_smp,
  input  logic clk_seq,
  input  logic clk_dac,
  input  logic reset_in,
  output logic align,
  output logic rst_smp,
  output logic rst_seq,
  output logic rst_dac
);

  logic [10:0] step_q;
  logic        seq_reset_q;
  logic        dac_reset_q;

  // step chain on clk_smp, one plain register a stage
  always_ff @(posedge clk_smp) begin
    step_q[0] <= reset_in;
  end

  for (genvar i = 1; i < 11; i++) begin : g_step
    always_ff @(posedge clk_smp) begin
      step_q[i] <= step_q[i - 1];
    end
  end

  assign align = step_q[5] & ~step_q[4];
  assign rst_smp = step_q[10];

  // the divided domains take s9, which changes at a falling clk_seq edge
  // (E12), so zero-delay simulation samples it as the silicon does
  always_ff @(posedge clk_seq) begin
    seq_reset_q <= step_q[9];
  end

  always_ff @(posedge clk_dac) begin
    dac_reset_q <= step_q[9];
  end

  assign rst_seq = seq_reset_q;
  assign rst_dac = dac_reset_q;

endmodule
