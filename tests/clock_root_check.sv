`timescale 1ns/1ps

module clock_root_check #(
  parameter string NAME = "",
  parameter int REPORT_LIMIT = 4
) (
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic clk_func,
  input  logic select_func,
  input  logic clk_test,
  input  logic select_test,
  input  logic clk_out,
  output int   errors,
  output int   samples
);

  int scan_edges = 0;
  int out_edges = 0;
  int func_edges = 0;
  bit func_unknown = 1'b0;

  initial begin
    errors = 0;
    samples = 0;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("clock root %s: %s", NAME, message);
    end
  endtask

  always @(posedge scan_clk) scan_edges++;
  always @(posedge clk_out) out_edges++;
  always @(posedge clk_func) func_edges++;
  always @(clk_func) func_unknown |= $isunknown(clk_func);

  // The netlist runs without delays, so every root has settled 1 ns after a scan_clk edge. Counting rising
  // edges as well catches a functional pulse that comes and goes between two samples.
  always @(scan_clk) begin
    #1;
    if (scan_mode === 1'b1) begin
      samples++;
      if (select_test !== 1'b1 || select_func !== 1'b0) begin
        fail($sformatf("select at %b (inverted %b) with scan_mode 1, not at its scan value", select_test, select_func));
      end
      if (clk_out !== scan_clk) begin
        fail($sformatf("output %b while scan_clk is %b (test input %b, functional input %b)", clk_out, scan_clk,
          clk_test, clk_func));
      end
      if (out_edges != scan_edges) begin
        fail($sformatf("%0d rising output edges against %0d of scan_clk", out_edges, scan_edges));
      end
    end
  end

  final begin
    string functional;
    if (func_unknown || (func_edges == 0 && $isunknown(clk_func))) begin
      functional = "unknown";
    end else if (func_edges > 0) begin
      functional = $sformatf("rose %0d times", func_edges);
    end else begin
      functional = $sformatf("held at %b", clk_func);
    end
    $display("clock root %-32s %0d samples, %0d scan_clk edges, %0d at the output, functional input %s, %0d faults",
      NAME, samples, scan_edges, out_edges, functional, errors);
  end

endmodule
