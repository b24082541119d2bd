module nco (
  input  logic        clk,
  input  logic [31:0] phase,
  input  logic [31:0] frequency,
  output logic [9:0]  index [4]
);

  logic [31:0] twice;
  logic [31:0] lane_1;
  // only the top ten bits of a lane phase address the table
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lane_2;
  logic [31:0] lane_3;
  /* verilator lint_on UNUSEDSIGNAL */

  // phases of the four lanes of one word
  assign twice  = {frequency[30:0], 1'b0};
  assign lane_1 = phase + frequency;
  assign lane_2 = phase + twice;
  assign lane_3 = lane_1 + twice;

  always_ff @(posedge clk) begin
    index[0] <= phase[31:22];
    index[1] <= lane_1[31:22];
    index[2] <= lane_2[31:22];
    index[3] <= lane_3[31:22];
  end

endmodule
