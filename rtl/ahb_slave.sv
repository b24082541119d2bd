module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        sample_refused,
  input  logic        sample_ready,
  output logic        transfer_request,
  output logic [2:0]  transfer_target,
  output logic [13:0] transfer_address,
  output logic        transfer_write,
  output logic [31:0] transfer_wdata,
  input  logic        transfer_done,
  input  logic        transfer_error,
  input  logic [31:0] transfer_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h4757, 8'h01, 4'h0, 4'(awg_pkg::NUM_GEN)};

  logic        take;
  logic [15:0] offset;
  logic        id_hit;
  logic        swap_hit;
  logic        time_hit;
  logic        status_hit;
  logic        table_hit;
  logic        channel_hit;
  logic        channel_mapped;
  logic        channel_read_only;
  logic        bridge_hit;
  logic        mapped;
  logic        read_only;
  logic        refused;
  logic [2:0]  target;

  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        error_tail_q;
  logic        id_wait_q;
  logic        request_q;
  logic [2:0]  target_q;
  logic [13:0] address_q;
  logic        write_q;

  assign take = hsel & hready & htrans[1];

  // address decode
  assign offset = haddr[15:0];
  assign id_hit = haddr == 32'h0000_0000;
  assign swap_hit = haddr == 32'h0000_0010;
  assign time_hit = haddr == 32'h0000_0014;
  assign status_hit = haddr == 32'h0000_0018;
  assign table_hit = haddr[31:11] == 21'h00_0020;
  assign channel_hit = haddr[31:18] == 14'h0004;
  assign channel_mapped = offset == 16'h0000 || offset == 16'h0004 || offset == 16'h0008 || offset[15:11] == 5'b00010 || offset[15:14] == 2'b01;
  assign channel_read_only = offset == 16'h0008;

  assign bridge_hit = swap_hit | time_hit | status_hit | table_hit | (channel_hit & channel_mapped);
  assign mapped = id_hit | bridge_hit;
  assign read_only = id_hit | time_hit | status_hit | (channel_hit & channel_read_only);
  assign refused = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && read_only) || (bridge_hit && sample_refused);

  always_comb begin
    if (channel_hit) begin
      target = {1'b0, haddr[17:16]};
    end else if (swap_hit) begin
      target = 3'd4;
    end else if (table_hit) begin
      target = 3'd5;
    end else if (time_hit) begin
      target = 3'd6;
    end else begin
      target = 3'd7;
    end
  end

  // data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= '0;
      error_tail_q <= 1'b0;
      id_wait_q <= 1'b0;
      request_q <= 1'b0;
      target_q <= '0;
      address_q <= '0;
      write_q <= 1'b0;
    end else if (!ready_q) begin
      if (error_tail_q) begin
        ready_q <= 1'b1;
        error_tail_q <= 1'b0;
      end
      if (id_wait_q) begin
        ready_q <= 1'b1;
        rdata_q <= ID_VALUE | {27'd0, sample_ready, 4'd0};
        id_wait_q <= 1'b0;
      end
      if (request_q && transfer_done) begin
        request_q <= 1'b0;
        if (transfer_error) begin
          resp_q <= 1'b1;
          error_tail_q <= 1'b1;
        end else begin
          ready_q <= 1'b1;
          rdata_q <= transfer_rdata;
        end
      end
    end else begin
      resp_q <= 1'b0;
      if (take) begin
        ready_q <= 1'b0;
        if (refused) begin
          resp_q <= 1'b1;
          error_tail_q <= 1'b1;
        end else if (id_hit) begin
          id_wait_q <= 1'b1;
        end else begin
          request_q <= 1'b1;
          target_q <= target;
          address_q <= haddr[15:2];
          write_q <= hwrite;
        end
      end
    end
  end

  assign transfer_request = request_q;
  assign transfer_target = target_q;
  assign transfer_address = address_q;
  assign transfer_write = write_q;
  assign transfer_wdata = hwdata;

  // held ready and OKAY through the first cycle of an AHB reset as well
  assign hreadyout = ready_q | ~hresetn;
  assign hresp = resp_q & hresetn;
  assign hrdata = rdata_q;

endmodule
