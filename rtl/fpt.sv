module fpt (
  input  logic             clk,
  input  logic             reset,
  input  logic             start_taken,

  input  logic [3:0]       fpt_req,
  input  logic [3:0][7:0]  fpt_index,
  output logic [3:0]       fpt_valid,
  output logic [3:0][63:0] fpt_data,

  input  logic             host_request,
  input  logic             host_table,
  input  logic             host_write,
  input  logic [7:0]       host_entry,
  input  logic             host_lane,
  input  logic [31:0]      host_wdata,
  output logic             host_done,
  output logic             host_error,
  output logic [31:0]      host_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_MERGE,
    HOST_WRITE
  } host_state_t;

  logic             armed_q;
  logic             active_q;
  logic [1:0]       slot_q;
  logic [3:0]       request_q;
  logic [3:0][7:0]  index_q;
  logic [3:0]       pending_q;
  logic [3:0]       serve;
  logic             read_valid_q;
  logic [1:0]       read_owner_q;
  logic             read_bank_q;
  logic             capture_valid_q;
  logic [1:0]       capture_owner_q;
  logic [63:0]      capture_data_q;
  logic [3:0][63:0] data_q;
  logic [3:0][4:0]  delay_q;
  logic [3:0]       valid_q;

  host_state_t      host_state_q;
  logic [63:0]      merged_q;
  logic             host_done_q;
  logic             host_error_q;
  logic [31:0]      host_rdata_q;

  logic             channel_enable;
  logic [7:0]       channel_address;
  logic             host_enable;
  logic             host_bank_write;
  logic [63:0]      host_word;
  logic [63:0]      bank_read [2];
  logic [63:0]      shadow_read;
  logic             bank_enable [2];
  logic             bank_write [2];
  logic [7:0]       bank_address [2];

  // swap register
  always_ff @(posedge clk) begin
    if (reset) begin
      armed_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      if (start_taken && armed_q) begin
        active_q <= ~active_q;
        armed_q <= 1'b0;
      end
      if (host_state_q == HOST_IDLE && host_request && !host_table && host_write) begin
        armed_q <= host_wdata[0];
      end
    end
  end

  // request pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= '0;
    end else begin
      request_q <= fpt_req;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (fpt_req[c]) begin
        index_q[c] <= fpt_index[c];
      end
    end
  end

  // slot rotation, channel c in slot c
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      serve[c] = (request_q[c] | pending_q[c]) & (slot_q == c[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= '0;
    end else begin
      pending_q <= (request_q | pending_q) & ~serve;
    end
  end

  assign channel_enable = |serve;
  assign channel_address = index_q[slot_q];

  // banks: channels read the active one, the host port owns the shadow
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (active_q == b[0]) begin
        bank_enable[b] = channel_enable;
        bank_write[b] = 1'b0;
        bank_address[b] = channel_address;
      end else begin
        bank_enable[b] = host_enable;
        bank_write[b] = host_bank_write;
        bank_address[b] = host_entry;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (host_word),
      .read_data  (bank_read[b])
    );
  end

  // reply path: macro, capture register, channel output register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      read_valid_q <= channel_enable;
      capture_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_owner_q <= slot_q;
    read_bank_q <= active_q;
    capture_owner_q <= read_owner_q;
    if (read_valid_q) begin
      capture_data_q <= bank_read[read_bank_q];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (capture_valid_q && capture_owner_q == c[1:0]) begin
        data_q[c] <= capture_data_q;
      end
    end
  end

  // valid seven cycles after the request at the partition pins
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_q <= '0;
      valid_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        delay_q[c] <= {delay_q[c][3:0], request_q[c]};
        valid_q[c] <= delay_q[c][4];
      end
    end
  end

  assign fpt_valid = valid_q;
  assign fpt_data = data_q;

  // host port: swap register and lane access to the shadow bank
  assign shadow_read = bank_read[~active_q];
  assign host_enable = (host_state_q == HOST_IDLE && host_request && host_table && !armed_q) || host_state_q == HOST_WRITE;
  assign host_bank_write = host_state_q == HOST_WRITE;
  assign host_word = merged_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_state_q <= HOST_IDLE;
      host_done_q <= 1'b0;
      host_error_q <= 1'b0;
      host_rdata_q <= '0;
    end else begin
      host_done_q <= 1'b0;
      case (host_state_q)
        HOST_IDLE: begin
          if (host_request) begin
            if (!host_table) begin
              host_done_q <= 1'b1;
              host_error_q <= 1'b0;
              host_rdata_q <= {30'd0, active_q, armed_q};
            end else if (armed_q) begin
              host_done_q <= 1'b1;
              host_error_q <= 1'b1;
              host_rdata_q <= '0;
            end else begin
              host_state_q <= HOST_MERGE;
            end
          end
        end
        HOST_MERGE: begin
          host_error_q <= 1'b0;
          host_rdata_q <= host_lane ? shadow_read[63:32] : shadow_read[31:0];
          if (host_write) begin
            host_state_q <= HOST_WRITE;
          end else begin
            host_done_q <= 1'b1;
            host_state_q <= HOST_IDLE;
          end
        end
        HOST_WRITE: begin
          host_done_q <= 1'b1;
          host_state_q <= HOST_IDLE;
        end
        default: begin
          host_state_q <= HOST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (host_state_q == HOST_MERGE) begin
      merged_q <= host_lane ? {host_wdata, shadow_read[31:0]} : {shadow_read[63:32], host_wdata};
    end
  end

  assign host_done = host_done_q;
  assign host_error = host_error_q;
  assign host_rdata = host_rdata_q;

endmodule
