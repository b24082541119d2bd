`timescale 1ns/1ps

module scan_flush_channel_tb #(
  parameter int MAX_LENGTH = 1536
);

  logic       scan_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Functional clocks and data inputs are held low and the resets inactive, so that no clock gate is
  // opened by a reset and every gated register must shift through its test enable.
  awg_channel dut (
    .clk_smp     (1'b0),
    .clk_seq_o   (),
    .clk_dac_o   (),
    .clk_seq_i   (1'b0),
    .clk_dac_i   (1'b0),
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
    .scan_mode   (1'b1),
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

endmodule
