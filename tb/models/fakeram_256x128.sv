`timescale 1ns / 1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // an unknown address or write enable leaves every word unknown, as in the kit model
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        for (int index = 0; index < 256; index++) begin
          memory[index] <= 'x;
        end
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
