module load_bridge (
  input  logic             hclk,
  input  logic             hclk_reset,
  input  logic             clk_seq,
  input  logic             rst_seq,
  input  logic             rst_early,
  input  logic             tile_ready,

  output logic             sample_refused,
  output logic             sample_ready,
  input  logic             transfer_request,
  input  logic [2:0]       transfer_target,
  input  logic [13:0]      transfer_address,
  input  logic             transfer_write,
  input  logic [31:0]      transfer_wdata,
  output logic             transfer_done,
  output logic             transfer_error,
  output logic [31:0]      transfer_rdata,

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

  logic        request;
  logic [2:0]  request_target;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack;
  logic        response_error;
  logic [31:0] response_rdata;

  load_bridge_hclk u_hclk_side (
    .clk              (hclk),
    .reset            (hclk_reset),
    .tile_ready       (tile_ready),
    .sample_refused   (sample_refused),
    .sample_ready     (sample_ready),
    .transfer_request (transfer_request),
    .transfer_target  (transfer_target),
    .transfer_address (transfer_address),
    .transfer_write   (transfer_write),
    .transfer_wdata   (transfer_wdata),
    .transfer_done    (transfer_done),
    .transfer_error   (transfer_error),
    .transfer_rdata   (transfer_rdata),
    .request          (request),
    .request_target   (request_target),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .ack              (ack),
    .response_error   (response_error),
    .response_rdata   (response_rdata)
  );

  load_bridge_seq u_seq_side (
    .clk             (clk_seq),
    .reset           (rst_seq),
    .reset_early     (rst_early),
    .request         (request),
    .request_target  (request_target),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .ack             (ack),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .ld_req          (ld_req),
    .ld_write        (ld_write),
    .ld_addr         (ld_addr),
    .ld_wdata        (ld_wdata),
    .ld_done         (ld_done),
    .ld_error        (ld_error),
    .ld_rdata        (ld_rdata),
    .host_request    (host_request),
    .host_table      (host_table),
    .host_write      (host_write),
    .host_entry      (host_entry),
    .host_lane       (host_lane),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_rdata      (host_rdata),
    .time_count      (time_count),
    .sts_running     (sts_running),
    .sts_busy        (sts_busy)
  );

endmodule
