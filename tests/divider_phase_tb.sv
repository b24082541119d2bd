`timescale 1ns/1ps

module divider_phase_tb;

  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_running = 1'b0;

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
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (40'd0),
    .scan_out     (scan_out)
  );

  // the nine divided clocks, by port names that a hierarchical netlist keeps
  logic [4:0] seq_clocks;
  logic [3:0] dac_clocks;

  assign seq_clocks[0] = fb_clk;
  assign seq_clocks[1] = dut.u_channel_0.clk_seq_o;
  assign seq_clocks[2] = dut.u_channel_1.clk_seq_o;
  assign seq_clocks[3] = dut.u_channel_2.clk_seq_o;
  assign seq_clocks[4] = dut.u_channel_3.clk_seq_o;
  assign dac_clocks = dac_clk;

  always #0.333333 clk_smp = ~clk_smp;
  always #2.5 hclk = ~hclk;
  always #5 if (scan_running) scan_clk = ~scan_clk;

  int errors = 0;
  int edges_since_release = -1;
  int toggles_in_reset = 0;
  logic rst_n_seen = 1'b0;
  logic [4:0] seq_before;

  // count clk_smp edges from E0, the first edge that samples rst_n high
  always @(posedge clk_smp) begin
    if (!scan_mode) begin
      if (!rst_n) begin
        edges_since_release <= -1;
      end else if (edges_since_release < 0) begin
        edges_since_release <= 0;
      end else begin
        edges_since_release <= edges_since_release + 1;
      end
    end
  end

  // after each edge Ek with k at least 9, every clk_seq is high for odd
  // k - 9 + 1 and every clk_dac rises at E9, E13, ...
  always @(posedge clk_smp) begin
    seq_before = seq_clocks;
    #0.1;
    if (!scan_mode && rst_n && edges_since_release >= 9) begin
      int k;
      logic expect_seq;
      logic expect_dac;
      k = edges_since_release - 9;
      expect_seq = (k % 2) == 0;
      expect_dac = (k % 4) < 2;
      for (int i = 0; i < 5; i++) begin
        if (seq_clocks[i] !== expect_seq) begin
          $error("clk_seq %0d is %b after E%0d, expected %b", i, seq_clocks[i], edges_since_release, expect_seq);
          errors++;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (dac_clocks[i] !== expect_dac) begin
          $error("clk_dac %0d is %b after E%0d, expected %b", i, dac_clocks[i], edges_since_release, expect_dac);
          errors++;
        end
      end
    end
    if (!scan_mode && !rst_n && seq_clocks[4:0] != seq_before[4:0]) begin
      toggles_in_reset++;
    end
  end

  task automatic sample_reset(int cycles);
    @(negedge clk_smp);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk_smp);
    rst_n = 1'b1;
  endtask

  task automatic check_window(string name);
    int errors_at_start;
    errors_at_start = errors;
    repeat (400) @(posedge clk_smp);
    if (errors == errors_at_start) begin
      $display("divider phase %s: nine dividers in phase over 400 clk_smp cycles", name);
    end
  endtask

  initial begin
    repeat (3) @(posedge hclk);
    hresetn = 1'b1;

    // release from power-up, at the minimum reset length
    repeat (5) @(negedge clk_smp);
    sample_reset(64);
    check_window("first release");
    if (toggles_in_reset == 0) begin
      $error("no divided clock toggled during reset");
      errors++;
    end

    // a second release at another phase of the free-running dividers
    @(negedge clk_smp);
    sample_reset(67);
    check_window("second release");

    // scan shift leaves the dividers in any state; a sample reset realigns them
    @(negedge clk_smp);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_running = 1'b1;
    repeat (37) @(posedge scan_clk);
    scan_running = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    #3;
    scan_mode = 1'b0;
    sample_reset(64);
    check_window("after scan shift");

    if (errors == 0) begin
      $display("DIVIDER PHASE PASS");
    end else begin
      $display("DIVIDER PHASE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("DIVIDER PHASE FAIL: watchdog");
    $finish;
  end

endmodule
