module load_bridge_seq (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_early,

  input  logic             request,
  input  logic [2:0]       request_target,
  input  logic [13:0]      request_address,
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             ack,
  output logic             response_error,
  output logic [31:0]      response_rdata,

  output logic [3:0]       ld_req,
  output logic             ld_write,
  output logic [13:0]      ld_addr,
  output logic [31:0]      ld_wdata,
  input  logic [3:0]       ld_done,
  input  logic [3:0]       ld_error,
  input  logic [3:0][31:0] ld_rdata,

  output logic             host_request,
  output logic             host_table,
  output logic             host_write,
  output logic [7:0]       host_entry,
  output logic             host_lane,
  output logic [31:0]      host_wdata,
  input  logic             host_done,
  input  logic             host_error,
  input  logic [31:0]      host_rdata,

  input  logic [31:0]      time_count,
  input  logic [3:0]       sts_running,
  input  logic [3:0]       sts_busy
);

  localparam logic [2:0] TARGET_SWAP = 3'd4;
  localparam logic [2:0] TARGET_TABLE = 3'd5;
  localparam logic [2:0] TARGET_TIME = 3'd6;
  localparam logic [2:0] TARGET_STATUS = 3'd7;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DISPATCH,
    STATE_WAIT,
    STATE_ACK
  } state_t;

  state_t           state_q;
  logic             request_sync;
  logic             abort_q;
  logic [2:0]       target_q;
  logic [13:0]      address_q;
  logic             write_q;
  logic [31:0]      wdata_q;
  logic [3:0]       ld_req_q;
  logic             host_request_q;
  logic [3:0]       done_q;
  logic [3:0]       error_q;
  logic [3:0][31:0] rdata_q;
  logic [7:0]       status_q;
  logic             ack_q;
  logic             response_error_q;
  logic [31:0]      response_rdata_q;
  logic             channel_target;
  logic             finished;
  logic             finished_error;
  logic [31:0]      finished_rdata;
  logic             withdrawn;
  logic             answered;

  // The request synchronizer takes no sample reset, so that an answer held
  // across that reset is cleared only when the hclk side drops the request.
  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // channel response and status pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= '0;
      error_q <= '0;
      status_q <= '0;
    end else begin
      done_q <= ld_done;
      error_q <= ld_error;
      status_q <= {sts_busy, sts_running};
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= ld_rdata;
  end

  // the payload crosses without synchronizers, held by the hclk side and
  // taken only after the request has passed its synchronizer
  always_ff @(posedge clk) begin
    if (reset) begin
      target_q <= '0;
      write_q <= 1'b0;
    end else if (state_q == STATE_IDLE && request_sync) begin
      target_q <= request_target;
      write_q <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE && request_sync) begin
      address_q <= request_address;
      wdata_q <= request_wdata;
    end
  end

  assign channel_target = ~target_q[2];

  // completion of the access in progress
  always_comb begin
    finished = 1'b0;
    finished_error = 1'b0;
    finished_rdata = '0;
    if (state_q == STATE_DISPATCH) begin
      if (target_q == TARGET_TIME) begin
        finished = 1'b1;
        finished_error = write_q;
        finished_rdata = time_count;
      end else if (target_q == TARGET_STATUS) begin
        finished = 1'b1;
        finished_error = write_q;
        finished_rdata = {24'd0, status_q};
      end
    end else if (state_q == STATE_WAIT) begin
      if (channel_target) begin
        finished = done_q[target_q[1:0]];
        finished_error = error_q[target_q[1:0]];
        finished_rdata = rdata_q[target_q[1:0]];
      end else begin
        finished = host_done;
        finished_error = host_error;
        finished_rdata = host_rdata;
      end
    end
  end

  // a request that fell while its access ran gets no ack
  assign withdrawn = abort_q | ~request_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
      abort_q <= 1'b0;
      ld_req_q <= '0;
      host_request_q <= 1'b0;
    end else begin
      ld_req_q <= '0;
      host_request_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          abort_q <= 1'b0;
          if (request_sync && !ack_q) begin
            state_q <= STATE_DISPATCH;
          end
        end
        STATE_DISPATCH: begin
          abort_q <= ~request_sync;
          if (channel_target) begin
            ld_req_q[target_q[1:0]] <= 1'b1;
            state_q <= STATE_WAIT;
          end else if (target_q == TARGET_SWAP || target_q == TARGET_TABLE) begin
            host_request_q <= 1'b1;
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          abort_q <= withdrawn;
        end
        STATE_ACK: begin
          if (!request_sync) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
      if (finished) begin
        if (withdrawn) begin
          state_q <= STATE_IDLE;
        end else begin
          state_q <= STATE_ACK;
        end
      end
    end
  end

  // Answers stop at the second register of the rst_n pipeline, 12 clk_smp
  // edges ahead of the sample reset, so that a kept answer reaches the AHB
  // master in time. That register is clocked within the crossing bound of
  // this clock. An answer and its fields then hold, through a sample reset
  // too, until the hclk side drops the request.
  assign answered = finished & ~withdrawn & ~reset_early & ~reset;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack_q <= 1'b0;
    end else if (answered) begin
      ack_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (answered) begin
      response_error_q <= finished_error;
      response_rdata_q <= finished_rdata;
    end
  end

  assign ack = ack_q;
  assign response_error = response_error_q;
  assign response_rdata = response_rdata_q;

  assign ld_req = ld_req_q;
  assign ld_write = write_q;
  assign ld_addr = address_q;
  assign ld_wdata = wdata_q;

  assign host_request = host_request_q;
  assign host_table = target_q == TARGET_TABLE;
  assign host_write = write_q;
  assign host_entry = address_q[8:1];
  assign host_lane = address_q[0];
  assign host_wdata = wdata_q;

endmodule
