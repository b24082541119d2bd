`timescale 1ns/1ps

module scan_flush_channel_tb #(
  parameter int MAX_LENGTH = 1536
);

  logic       scan_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       scan_mode = 1'b1;
  logic       functional_clk = 1'b0;

  // edges on the half nanosecond, where neither scan_clk nor the root checks' samples fall
  initial begin
    #0.5;
    forever #3 functional_clk = ~functional_clk;
  end

  // A free-running clock, never in step with scan_clk, drives every functional clock pin, and the root muxes
  // must keep it off every register. Data inputs are held low and the resets inactive, so that no clock gate
  // is opened by a reset and every gated register must shift through its test enable.
  awg_channel dut (
    .clk_smp     (functional_clk),
    .clk_seq_o   (),
    .clk_dac_o   (),
    .clk_seq_i   (functional_clk),
    .clk_dac_i   (functional_clk),
    .rst_sync    (1'b0),
    .dac_word    (),
    .ld_req      (1'b0),
    .ld_write    (1'b0),
    .ld_addr     (14'd0),
    .ld_wdata    (32'd0),
    .ld_done     (),
    .ld_error    (),
    .ld_rdata    (),
    .fb_state    (32'd0),
    .fb_valid    (1'b0),
    .fpt_req     (),
    .fpt_index   (),
    .fpt_valid   (1'b0),
    .fpt_data    (64'd0),
    .start       (1'b0),
    .sts_running (),
    .sts_busy    (),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(
    .CHAINS     (8),
    .MAX_LENGTH (MAX_LENGTH)
  ) u_flush (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  clock_roots u_roots (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode)
  );

endmodule
