module tile_clocks (
  input  logic clk_smp,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  output logic hclk_root,
  output logic clk_seq_root,
  output logic fb_clk,
  output logic rst_early,
  output logic rst_sync,
  output logic rst_seq,
  output logic tile_ready
);

  logic       clk_smp_root;
  logic [2:0] pin_reset_q;
  logic       align;
  logic       divided_seq;
  logic       divided_dac;
  logic       ready_step_q;
  logic       ready_q;

  // clock roots
  clock_mux u_smp_mux (
    .clk_func (clk_smp),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_smp_root)
  );

  clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (hclk_root)
  );

  clock_mux u_seq_mux (
    .clk_func (divided_seq),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_seq_root)
  );

  clock_buffer u_fb_clk_buffer (
    .clk_in  (clk_seq_root),
    .clk_out (fb_clk)
  );

  // rst_n pin register and pipeline to the partitions
  always_ff @(posedge clk_smp_root) begin
    pin_reset_q[0] <= ~rst_n;
    pin_reset_q[1] <= pin_reset_q[0];
    pin_reset_q[2] <= pin_reset_q[1];
  end

  assign rst_early = pin_reset_q[1];
  assign rst_sync = pin_reset_q[2];

  // top divider and its reset stages
  /* verilator lint_off PINCONNECTEMPTY */
  reset_align u_reset_align (
    .clk_smp  (clk_smp_root),
    .clk_seq  (clk_seq_root),
    .clk_dac  (divided_dac),
    .reset_in (rst_sync),
    .align    (align),
    .rst_smp  (),
    .rst_seq  (rst_seq),
    .rst_dac  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  clock_divider u_divider (
    .clk     (clk_smp_root),
    .align   (align),
    .clk_seq (divided_seq),
    .clk_dac (divided_dac)
  );

  // ready from cycle 2
  always_ff @(posedge clk_seq_root) begin
    if (rst_seq) begin
      ready_step_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_step_q <= 1'b1;
      ready_q <= ready_step_q;
    end
  end

  assign tile_ready = ready_q;

endmodule
