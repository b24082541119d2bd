module rotate_scale (
  input  logic               clk,
  input  logic signed [15:0] i_value,
  input  logic signed [15:0] q_value,
  input  logic [9:0]         index,
  input  logic signed [15:0] amplitude,
  input  logic               keep,
  output logic signed [15:0] sample
);

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  logic [14:0]        rom_sine;
  logic [14:0]        rom_cosine;
  logic               i_negate;
  logic               q_negate;
  logic signed [16:0] i_wide;
  logic signed [16:0] q_wide;

  logic [14:0]        cosine_1;
  logic [14:0]        sine_1;
  logic signed [16:0] i_operand_1;
  logic signed [16:0] q_operand_1;
  logic signed [15:0] amplitude_1;

  logic signed [22:0] ic_part_2 [3];
  logic signed [22:0] qs_part_2 [3];
  logic signed [15:0] amplitude_2;

  logic signed [31:0] ic_sum;
  logic signed [31:0] qs_sum;
  logic signed [31:0] ic_3;
  logic signed [31:0] qs_3;
  logic signed [15:0] amplitude_3;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] rotate_sum;
  logic signed [31:0] scale_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] rotated_4;
  logic signed [15:0] amplitude_4;

  logic signed [15:0] real_5;
  logic signed [15:0] amplitude_5;

  logic signed [21:0] ra_part_6 [3];

  logic signed [16:0] scaled_7;

  // stage 1: quarter-wave lookup; the quadrant signs move onto I and Q
  sine_rom u_rom (
    .offset (index[7:0]),
    .sine   (rom_sine),
    .cosine (rom_cosine)
  );

  assign i_negate = index[9] ^ index[8];
  assign q_negate = !index[9];
  assign i_wide   = 17'(i_value);
  assign q_wide   = 17'(q_value);

  always_ff @(posedge clk) begin
    cosine_1    <= index[8] ? rom_sine : rom_cosine;
    sine_1      <= index[8] ? rom_cosine : rom_sine;
    i_operand_1 <= i_negate ? -i_wide : i_wide;
    q_operand_1 <= q_negate ? -q_wide : q_wide;
    amplitude_1 <= amplitude;
  end

  // stage 2: rotation products in five-bit slices of the table value
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      ic_part_2[s] <= i_operand_1 * $signed({1'b0, cosine_1[5 * s +: 5]});
      qs_part_2[s] <= q_operand_1 * $signed({1'b0, sine_1[5 * s +: 5]});
    end
    amplitude_2 <= amplitude_1;
  end

  // stage 3: I*C and -Q*S
  always_comb begin
    ic_sum = 32'(ic_part_2[0]) + (32'(ic_part_2[1]) <<< 5) + (32'(ic_part_2[2]) <<< 10);
    qs_sum = 32'(qs_part_2[0]) + (32'(qs_part_2[1]) <<< 5) + (32'(qs_part_2[2]) <<< 10);
  end

  always_ff @(posedge clk) begin
    ic_3        <= ic_sum;
    qs_3        <= qs_sum;
    amplitude_3 <= amplitude_2;
  end

  // stage 4: real part, shifted by 15
  assign rotate_sum = ic_3 + qs_3;

  always_ff @(posedge clk) begin
    rotated_4   <= rotate_sum[31:15];
    amplitude_4 <= amplitude_3;
  end

  // stage 5: saturate the real part
  always_ff @(posedge clk) begin
    real_5      <= saturate(rotated_4);
    amplitude_5 <= amplitude_4;
  end

  // stage 6: scale products in five-bit slices of the amplitude, the top slice signed
  always_ff @(posedge clk) begin
    ra_part_6[0] <= real_5 * $signed({1'b0, amplitude_5[4:0]});
    ra_part_6[1] <= real_5 * $signed({1'b0, amplitude_5[9:5]});
    ra_part_6[2] <= real_5 * $signed(amplitude_5[15:10]);
  end

  // stage 7: r*A, shifted by 15
  assign scale_sum = 32'(ra_part_6[0]) + (32'(ra_part_6[1]) <<< 5) + (32'(ra_part_6[2]) <<< 10);

  always_ff @(posedge clk) begin
    scaled_7 <= scale_sum[31:15];
  end

  // stage 8: saturate; zero where no word plays
  always_ff @(posedge clk) begin
    sample <= keep ? saturate(scaled_7) : 16'sd0;
  end

endmodule
