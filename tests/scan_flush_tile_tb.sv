`timescale 1ns/1ps

module scan_flush_tile_tb #(
  parameter int MAX_LENGTH = 1536
);

  logic        scan_clk;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic        scan_mode = 1'b1;
  logic        functional_clk = 1'b0;

  // edges on the half nanosecond, where neither scan_clk nor the root checks' samples fall
  initial begin
    #0.5;
    forever #3 functional_clk = ~functional_clk;
  end

  // A free-running clock, never in step with scan_clk, drives clk_smp and hclk, and the root muxes must keep
  // it off every register. Data inputs are held low and the resets inactive, so that no clock gate is opened
  // by a reset and every gated register must shift through its test enable.
  gittern_tile dut (
    .clk_smp      (functional_clk),
    .dac0_word    (),
    .dac1_word    (),
    .dac2_word    (),
    .dac3_word    (),
    .dac0_clk     (),
    .dac1_clk     (),
    .dac2_clk     (),
    .dac3_clk     (),
    .fb_state     (32'd0),
    .fb_valid     (1'b0),
    .start_strobe (1'b0),
    .fb_clk       (),
    .tile_ready   (),
    .hclk         (functional_clk),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (32'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hmastlock    (1'b0),
    .hready       (1'b1),
    .hwdata       (32'd0),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .rst_n        (1'b1),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush #(
    .CHAINS     (40),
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
