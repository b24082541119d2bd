module gittern_tile (
  input  logic         clk_smp,
  output logic [127:0] dac0_word,
  output logic [127:0] dac1_word,
  output logic [127:0] dac2_word,
  output logic [127:0] dac3_word,
  output logic         dac0_clk,
  output logic         dac1_clk,
  output logic         dac2_clk,
  output logic         dac3_clk,

  input  logic [31:0]  fb_state,
  input  logic         fb_valid,
  input  logic         start_strobe,
  output logic         fb_clk,
  output logic         tile_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  logic             hclk_root;
  logic             clk_seq;
  logic             rst_early;
  logic             rst_sync;
  logic             rst_seq;
  logic             sample_refused;
  logic             sample_ready;
  logic             transfer_request;
  logic [2:0]       transfer_target;
  logic [13:0]      transfer_address;
  logic             transfer_write;
  logic [31:0]      transfer_wdata;
  logic             transfer_done;
  logic             transfer_error;
  logic [31:0]      transfer_rdata;
  logic             host_request;
  logic             host_table;
  logic             host_write;
  logic [7:0]       host_entry;
  logic             host_lane;
  logic [31:0]      host_wdata;
  logic             host_done;
  logic             host_error;
  logic [31:0]      host_rdata;
  logic [31:0]      time_count;
  logic             start_taken;
  logic [3:0]       start;
  logic [3:0][31:0] channel_state;
  logic [3:0]       channel_valid;
  logic [3:0]       ld_req;
  logic             ld_write;
  logic [13:0]      ld_addr;
  logic [31:0]      ld_wdata;
  logic [3:0]       ld_done;
  logic [3:0]       ld_error;
  logic [3:0][31:0] ld_rdata;
  logic [3:0]       fpt_req;
  logic [3:0][7:0]  fpt_index;
  logic [3:0]       fpt_valid;
  logic [3:0][63:0] fpt_data;
  logic [3:0]       sts_running;
  logic [3:0]       sts_busy;
  logic [3:0]       clk_seq_loop;
  logic [3:0]       clk_dac_loop;

  // clocks and sample reset
  tile_clocks u_clocks (
    .clk_smp      (clk_smp),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_n        (rst_n),
    .hclk_root    (hclk_root),
    .clk_seq_root (clk_seq),
    .fb_clk       (fb_clk),
    .rst_early    (rst_early),
    .rst_sync     (rst_sync),
    .rst_seq      (rst_seq),
    .tile_ready   (tile_ready)
  );

  // register access
  ahb_slave u_ahb (
    .hclk             (hclk_root),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hready           (hready),
    .hwdata           (hwdata),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .sample_refused   (sample_refused),
    .sample_ready     (sample_ready),
    .transfer_request (transfer_request),
    .transfer_target  (transfer_target),
    .transfer_address (transfer_address),
    .transfer_write   (transfer_write),
    .transfer_wdata   (transfer_wdata),
    .transfer_done    (transfer_done),
    .transfer_error   (transfer_error),
    .transfer_rdata   (transfer_rdata)
  );

  load_bridge u_bridge (
    .hclk             (hclk_root),
    .hclk_reset       (~hresetn),
    .clk_seq          (clk_seq),
    .rst_seq          (rst_seq),
    .rst_early        (rst_early),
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
    .ld_req           (ld_req),
    .ld_write         (ld_write),
    .ld_addr          (ld_addr),
    .ld_wdata         (ld_wdata),
    .ld_done          (ld_done),
    .ld_error         (ld_error),
    .ld_rdata         (ld_rdata),
    .host_request     (host_request),
    .host_table       (host_table),
    .host_write       (host_write),
    .host_entry       (host_entry),
    .host_lane        (host_lane),
    .host_wdata       (host_wdata),
    .host_done        (host_done),
    .host_error       (host_error),
    .host_rdata       (host_rdata),
    .time_count       (time_count),
    .sts_running      (sts_running),
    .sts_busy         (sts_busy)
  );

  // shared table
  fpt u_fpt (
    .clk          (clk_seq),
    .reset        (rst_seq),
    .start_taken  (start_taken),
    .fpt_req      (fpt_req),
    .fpt_index    (fpt_index),
    .fpt_valid    (fpt_valid),
    .fpt_data     (fpt_data),
    .host_request (host_request),
    .host_table   (host_table),
    .host_write   (host_write),
    .host_entry   (host_entry),
    .host_lane    (host_lane),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata)
  );

  // north edge broadcasts
  fb_router u_fb_router (
    .clk           (clk_seq),
    .reset         (rst_seq),
    .tile_ready    (tile_ready),
    .fb_state      (fb_state),
    .fb_valid      (fb_valid),
    .channel_state (channel_state),
    .channel_valid (channel_valid)
  );

  timebase u_timebase (
    .clk          (clk_seq),
    .reset        (rst_seq),
    .tile_ready   (tile_ready),
    .start_strobe (start_strobe),
    .start        (start),
    .start_taken  (start_taken),
    .time_count   (time_count)
  );

  // channel 0
  awg_channel u_channel_0 (
    .clk_smp     (clk_smp),
    .clk_seq_o   (clk_seq_loop[0]),
    .clk_dac_o   (clk_dac_loop[0]),
    .clk_seq_i   (clk_seq_loop[0]),
    .clk_dac_i   (clk_dac_loop[0]),
    .rst_sync    (rst_sync),
    .dac_word    (dac0_word),
    .ld_req      (ld_req[0]),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .ld_done     (ld_done[0]),
    .ld_error    (ld_error[0]),
    .ld_rdata    (ld_rdata[0]),
    .fb_state    (channel_state[0]),
    .fb_valid    (channel_valid[0]),
    .fpt_req     (fpt_req[0]),
    .fpt_index   (fpt_index[0]),
    .fpt_valid   (fpt_valid[0]),
    .fpt_data    (fpt_data[0]),
    .start       (start[0]),
    .sts_running (sts_running[0]),
    .sts_busy    (sts_busy[0]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  clock_buffer u_dac0_clk_buffer (
    .clk_in  (clk_dac_loop[0]),
    .clk_out (dac0_clk)
  );

  // channel 1
  awg_channel u_channel_1 (
    .clk_smp     (clk_smp),
    .clk_seq_o   (clk_seq_loop[1]),
    .clk_dac_o   (clk_dac_loop[1]),
    .clk_seq_i   (clk_seq_loop[1]),
    .clk_dac_i   (clk_dac_loop[1]),
    .rst_sync    (rst_sync),
    .dac_word    (dac1_word),
    .ld_req      (ld_req[1]),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .ld_done     (ld_done[1]),
    .ld_error    (ld_error[1]),
    .ld_rdata    (ld_rdata[1]),
    .fb_state    (channel_state[1]),
    .fb_valid    (channel_valid[1]),
    .fpt_req     (fpt_req[1]),
    .fpt_index   (fpt_index[1]),
    .fpt_valid   (fpt_valid[1]),
    .fpt_data    (fpt_data[1]),
    .start       (start[1]),
    .sts_running (sts_running[1]),
    .sts_busy    (sts_busy[1]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  clock_buffer u_dac1_clk_buffer (
    .clk_in  (clk_dac_loop[1]),
    .clk_out (dac1_clk)
  );

  // channel 2
  awg_channel u_channel_2 (
    .clk_smp     (clk_smp),
    .clk_seq_o   (clk_seq_loop[2]),
    .clk_dac_o   (clk_dac_loop[2]),
    .clk_seq_i   (clk_seq_loop[2]),
    .clk_dac_i   (clk_dac_loop[2]),
    .rst_sync    (rst_sync),
    .dac_word    (dac2_word),
    .ld_req      (ld_req[2]),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .ld_done     (ld_done[2]),
    .ld_error    (ld_error[2]),
    .ld_rdata    (ld_rdata[2]),
    .fb_state    (channel_state[2]),
    .fb_valid    (channel_valid[2]),
    .fpt_req     (fpt_req[2]),
    .fpt_index   (fpt_index[2]),
    .fpt_valid   (fpt_valid[2]),
    .fpt_data    (fpt_data[2]),
    .start       (start[2]),
    .sts_running (sts_running[2]),
    .sts_busy    (sts_busy[2]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  clock_buffer u_dac2_clk_buffer (
    .clk_in  (clk_dac_loop[2]),
    .clk_out (dac2_clk)
  );

  // channel 3
  awg_channel u_channel_3 (
    .clk_smp     (clk_smp),
    .clk_seq_o   (clk_seq_loop[3]),
    .clk_dac_o   (clk_dac_loop[3]),
    .clk_seq_i   (clk_seq_loop[3]),
    .clk_dac_i   (clk_dac_loop[3]),
    .rst_sync    (rst_sync),
    .dac_word    (dac3_word),
    .ld_req      (ld_req[3]),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .ld_done     (ld_done[3]),
    .ld_error    (ld_error[3]),
    .ld_rdata    (ld_rdata[3]),
    .fb_state    (channel_state[3]),
    .fb_valid    (channel_valid[3]),
    .fpt_req     (fpt_req[3]),
    .fpt_index   (fpt_index[3]),
    .fpt_valid   (fpt_valid[3]),
    .fpt_data    (fpt_data[3]),
    .start       (start[3]),
    .sts_running (sts_running[3]),
    .sts_busy    (sts_busy[3]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  clock_buffer u_dac3_clk_buffer (
    .clk_in  (clk_dac_loop[3]),
    .clk_out (dac3_clk)
  );

  // top chains are stitched after synthesis
  assign scan_out[39:32] = '0;

endmodule
