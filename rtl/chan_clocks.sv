module chan_clocks (
  input  logic clk_smp,
  input  logic clk_seq_i,
  input  logic clk_dac_i,
  input  logic rst_sync,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_seq_o,
  output logic clk_dac_o,
  output logic smp_root,
  output logic seq_root,
  output logic dac_root,
  output logic rst_smp,
  output logic rst_seq,
  output logic rst_dac
);

  logic align;
  logic divided_seq;
  logic divided_dac;

  // clock roots
  clock_mux u_smp_mux (
    .clk_func (clk_smp),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (smp_root)
  );

  clock_mux u_seq_mux (
    .clk_func (clk_seq_i),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (seq_root)
  );

  clock_mux u_dac_mux (
    .clk_func (clk_dac_i),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (dac_root)
  );

  // dividers, looped back through the top
  clock_divider u_divider (
    .clk     (smp_root),
    .align   (align),
    .clk_seq (divided_seq),
    .clk_dac (divided_dac)
  );

  clock_buffer u_seq_out (
    .clk_in  (divided_seq),
    .clk_out (clk_seq_o)
  );

  clock_buffer u_dac_out (
    .clk_in  (divided_dac),
    .clk_out (clk_dac_o)
  );

  // reset release per domain
  reset_align u_reset (
    .clk_smp  (smp_root),
    .clk_seq  (seq_root),
    .clk_dac  (dac_root),
    .reset_in (rst_sync),
    .align    (align),
    .rst_smp  (rst_smp),
    .rst_seq  (rst_seq),
    .rst_dac  (rst_dac)
  );

endmodule
