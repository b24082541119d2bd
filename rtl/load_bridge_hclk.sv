module load_bridge_hclk (
  input  logic        clk,
  input  logic        reset,
  input  logic        tile_ready,
  output logic        sample_refused,
  output logic        sample_ready,

  input  logic        transfer_request,
  input  logic [2:0]  transfer_target,
  input  logic [13:0] transfer_address,
  input  logic        transfer_write,
  input  logic [31:0] transfer_wdata,
  output logic        transfer_done,
  output logic        transfer_error,
  output logic [31:0] transfer_rdata,

  output logic        request,
  output logic [2:0]  request_target,
  output logic [13:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic [2:0]  settle_q;
  logic        request_q;
  logic [2:0]  target_q;
  logic [13:0] address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        ready_sync;
  logic        send;
  logic        refuse;
  logic        answer;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (clk),
    .reset (reset),
    .d     (tile_ready),
    .q     (ready_sync)
  );

  // after an AHB reset both synchronizers show their reset value for two
  // cycles, so nothing is sent or refused until they carry the real levels
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[1:0], 1'b1};
    end
  end

  // handshake: raise with the payload, drop on ack, next one after ack low
  assign sample_refused = settle_q[2] & ~ready_sync;
  assign sample_ready = settle_q[2] & ready_sync;

  assign send = transfer_request & ~request_q & settle_q[2] & ~ack_sync & ready_sync;
  // An answer can leave its synchronizer in the cycle in which the low ready
  // leaves its own, but never later. It was raised before the sample reset, so
  // it is taken rather than refused.
  assign refuse = transfer_request & sample_refused & ~answer;
  assign answer = request_q & ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else if (send) begin
      request_q <= 1'b1;
    end else if (answer || refuse) begin
      request_q <= 1'b0;
    end
  end

  // the payload has no reset because an AHB reset may drop the request while
  // the sample side is still taking the payload in
  always_ff @(posedge clk) begin
    if (send) begin
      target_q <= transfer_target;
      address_q <= transfer_address;
      write_q <= transfer_write;
      wdata_q <= transfer_wdata;
    end
  end

  assign request = request_q;
  assign request_target = target_q;
  assign request_address = address_q;
  assign request_write = write_q;
  assign request_wdata = wdata_q;

  assign transfer_done = answer | refuse;
  assign transfer_error = refuse | response_error;
  assign transfer_rdata = response_rdata;

endmodule
