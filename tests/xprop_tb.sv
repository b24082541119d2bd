`timescale 1ns/1fs

module xprop_tb;

  localparam int SEQ_CYCLES = 256;
  localparam int HCLK_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [127:0] dac_word [4];
  logic [3:0]   dac_clk;
  logic         fb_clk;
  logic         tile_ready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [39:0]  scan_out;

  gittern_tile dut (
    .clk_smp      (clk_smp),
    .dac0_word    (dac_word[0]),
    .dac1_word    (dac_word[1]),
    .dac2_word    (dac_word[2]),
    .dac3_word    (dac_word[3]),
    .dac0_clk     (dac_clk[0]),
    .dac1_clk     (dac_clk[1]),
    .dac2_clk     (dac_clk[2]),
    .dac3_clk     (dac_clk[3]),
    .fb_state     (32'd0),
    .fb_valid     (1'b0),
    .start_strobe (1'b0),
    .fb_clk       (fb_clk),
    .tile_ready   (tile_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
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
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .rst_n        (rst_n),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out)
  );

  always #0.333333 clk_smp = ~clk_smp;
  always #2.5 hclk = ~hclk;

  int errors = 0;
  int smp_checks = 0;
  int hclk_checks = 0;
  int word_checks = 0;
  int edge_count = -1;
  int hclk_count = -1;

  task automatic unknown(string name, string when);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("%s is unknown after reset, %s", name, when);
    end
  endtask

  // clk_smp edges from E0, the first that samples rst_n high
  always @(posedge clk_smp) begin
    if (rst_n) begin
      edge_count = edge_count + 1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn) begin
      hclk_count = hclk_count + 1;
    end
  end

  // The dividers stay unknown in four-state simulation until the align pulse of the first release, so the
  // forwarded clocks are checked from E9, where the specification has them aligned, and the rest from cycle 0.
  always @(negedge clk_smp) begin
    if (edge_count >= 9) begin
      smp_checks++;
      if ($isunknown(fb_clk)) begin
        unknown("fb_clk", $sformatf("after E%0d", edge_count));
      end
      for (int channel = 0; channel < 4; channel++) begin
        if ($isunknown(dac_clk[channel])) begin
          unknown($sformatf("dac%0d_clk", channel), $sformatf("after E%0d", edge_count));
        end
      end
    end
    if (edge_count >= 13) begin
      if ($isunknown(tile_ready)) begin
        unknown("tile_ready", $sformatf("after E%0d", edge_count));
      end else if (tile_ready) begin
        word_checks++;
        for (int channel = 0; channel < 4; channel++) begin
          if ($isunknown(dac_word[channel])) begin
            unknown($sformatf("dac%0d_word", channel), $sformatf("after E%0d", edge_count));
          end
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_count >= 0) begin
      hclk_checks++;
      if ($isunknown(hreadyout)) begin
        unknown("hreadyout", $sformatf("hclk cycle %0d", hclk_count));
      end
      if ($isunknown(hresp)) begin
        unknown("hresp", $sformatf("hclk cycle %0d", hclk_count));
      end
    end
  end

  // both resets at their minimum length, from power-up
  initial begin
    fork
      begin
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (64) @(posedge clk_smp);
        @(negedge clk_smp);
        rst_n = 1'b1;
      end
    join

    wait (edge_count >= 13 + 2 * SEQ_CYCLES && hclk_count >= HCLK_CYCLES);
    @(negedge clk_smp);
    if (word_checks == 0) begin
      $error("tile_ready never rose, so no DAC word was checked");
    end
    if (errors != 0) begin
      $error("XPROP FAIL: %0d unknown control outputs after reset", errors);
    end else if (word_checks != 0) begin
      $display("XPROP PASS: %0d clk_smp and %0d hclk cycles checked, DAC words in %0d of them", smp_checks, hclk_checks, word_checks);
    end
    $finish;
  end

  initial begin
    #2000;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
