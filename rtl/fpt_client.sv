module fpt_client #(
  parameter int NUM_GEN = awg_pkg::NUM_GEN
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               request,
  input  logic [1:0]         request_gen,
  input  logic [7:0]         request_entry,
  output logic               fpt_req,
  output logic [7:0]         fpt_index,
  input  logic               fpt_valid,
  input  logic [63:0]        fpt_data,
  output logic [NUM_GEN-1:0] freq_write,
  output logic [31:0]        freq_value,
  output logic [31:0]        phase_value
);

  // The reply reaches the pins seven cycles after the request, so the owner of each request travels along with it.
  // A restart after a STOP can issue the next SETFREQ before the last reply is written.
  localparam int OWNER_STAGES = 8;

  logic [OWNER_STAGES-1:0]      owner_valid_q;
  logic [OWNER_STAGES-1:0][1:0] owner_q;
  logic        reply_valid_q;
  logic        reply_owned_q;
  logic [1:0]  reply_owner_q;
  logic [63:0] reply_data_q;

  // request registers at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      fpt_req   <= 1'b0;
      fpt_index <= '0;
    end else begin
      fpt_req <= request;
      if (request) begin
        fpt_index <= request_entry;
      end
    end
  end

  // owner of each request in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      owner_valid_q <= '0;
      owner_q       <= '0;
    end else begin
      owner_valid_q <= {owner_valid_q[OWNER_STAGES-2:0], request};
      owner_q       <= {owner_q[OWNER_STAGES-2:0], request_gen};
    end
  end

  // reply pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid_q <= 1'b0;
      reply_owned_q <= 1'b0;
      reply_owner_q <= '0;
      reply_data_q  <= '0;
    end else begin
      reply_valid_q <= fpt_valid;
      reply_owned_q <= owner_valid_q[OWNER_STAGES-1];
      reply_owner_q <= owner_q[OWNER_STAGES-1];
      if (fpt_valid) begin
        reply_data_q <= fpt_data;
      end
    end
  end

  for (genvar g = 0; g < NUM_GEN; g++) begin : g_write
    assign freq_write[g] = reply_valid_q && reply_owned_q && (reply_owner_q == 2'(g));
  end

  assign freq_value  = reply_data_q[31:0];
  assign phase_value = reply_data_q[63:32];

endmodule
