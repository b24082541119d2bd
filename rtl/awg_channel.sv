module awg_channel #(
  parameter int NUM_GEN = awg_pkg::NUM_GEN
) (
  input  logic         clk_smp,
  output logic         clk_seq_o,
  output logic         clk_dac_o,
  input  logic         clk_seq_i,
  input  logic         clk_dac_i,
  input  logic         rst_sync,
  output logic [127:0] dac_word,
  input  logic         ld_req,
  input  logic         ld_write,
  input  logic [13:0]  ld_addr,
  input  logic [31:0]  ld_wdata,
  output logic         ld_done,
  output logic         ld_error,
  output logic [31:0]  ld_rdata,
  input  logic [31:0]  fb_state,
  input  logic         fb_valid,
  output logic         fpt_req,
  output logic [7:0]   fpt_index,
  input  logic         fpt_valid,
  input  logic [63:0]  fpt_data,
  input  logic         start,
  output logic         sts_running,
  output logic         sts_busy,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic               smp_root;
  logic               seq_root;
  logic               dac_root;
  logic               rst_smp;
  logic               rst_seq;
  logic               rst_dac;

  logic [31:0]        feedback_state;
  logic               feedback_valid;

  logic               ctrl_enable;
  logic               stop_now;
  logic               running;
  logic               start_taken;
  logic               busy;
  logic [7:0]         command_address;

  logic               seq_table_enable;
  logic [7:0]         seq_table_address;
  logic               load_table_select;
  logic               load_table_enable;
  logic               load_table_write;
  logic [63:0]        load_table_data;
  logic [3:0]         load_bank_select;
  logic [3:0]         load_bank_enable;
  logic               load_bank_write;
  logic [127:0]       load_bank_data;
  logic [7:0]         load_address;
  logic               table_enable;
  logic [7:0]         table_address;
  logic [63:0]        table_data;
  logic [127:0]       bank_data [4];

  logic               play_issue;
  logic [1:0]         play_gen;
  logic [1:0]         play_bank;
  logic [7:0]         play_first;
  logic [7:0]         play_last;
  logic               amp_issue;
  logic [1:0]         amp_gen;
  logic [15:0]        amp_value;
  logic               freq_issue;
  logic [1:0]         freq_gen;
  logic [7:0]         freq_entry;
  logic [NUM_GEN-1:0] freq_write;
  logic [31:0]        freq_value;
  logic [31:0]        phase_value;

  logic [NUM_GEN-1:0] play_ready;
  logic [NUM_GEN-1:0] gen_busy;
  logic [3:0]         gen_bank_enable [NUM_GEN];
  logic [7:0]         gen_bank_address [NUM_GEN];
  logic [15:0]        gen_sample [NUM_GEN][2];

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  chan_clocks u_clocks (
    .clk_smp   (clk_smp),
    .clk_seq_i (clk_seq_i),
    .clk_dac_i (clk_dac_i),
    .rst_sync  (rst_sync),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_seq_o (clk_seq_o),
    .clk_dac_o (clk_dac_o),
    .smp_root  (smp_root),
    .seq_root  (seq_root),
    .dac_root  (dac_root),
    .rst_smp   (rst_smp),
    .rst_seq   (rst_seq),
    .rst_dac   (rst_dac)
  );

  fb_capture u_feedback (
    .clk      (seq_root),
    .reset    (rst_seq),
    .fb_state (fb_state),
    .fb_valid (fb_valid),
    .state    (feedback_state),
    .valid    (feedback_valid)
  );

  mem_load u_load (
    .clk              (seq_root),
    .reset            (rst_seq),
    .ld_req           (ld_req),
    .ld_write         (ld_write),
    .ld_addr          (ld_addr),
    .ld_wdata         (ld_wdata),
    .ld_done          (ld_done),
    .ld_error         (ld_error),
    .ld_rdata         (ld_rdata),
    .running          (running),
    .busy             (busy),
    .start_taken      (start_taken),
    .command_address  (command_address),
    .ctrl_enable      (ctrl_enable),
    .stop_now         (stop_now),
    .sts_running      (sts_running),
    .sts_busy         (sts_busy),
    .table_select     (load_table_select),
    .table_enable     (load_table_enable),
    .table_write      (load_table_write),
    .table_write_data (load_table_data),
    .table_read_data  (table_data),
    .bank_select      (load_bank_select),
    .bank_enable      (load_bank_enable),
    .bank_write       (load_bank_write),
    .bank_write_data  (load_bank_data),
    .bank_read_data   (bank_data),
    .memory_address   (load_address)
  );

  seq_core #(
    .NUM_GEN (NUM_GEN)
  ) u_sequencer (
    .clk           (seq_root),
    .reset         (rst_seq),
    .start         (start),
    .ctrl_enable   (ctrl_enable),
    .stop_now      (stop_now),
    .fb_state      (feedback_state),
    .fb_valid      (feedback_valid),
    .play_ready    (play_ready),
    .table_data    (table_data),
    .table_enable  (seq_table_enable),
    .table_address (seq_table_address),
    .running       (running),
    .start_taken   (start_taken),
    .address       (command_address),
    .play_issue    (play_issue),
    .play_gen      (play_gen),
    .play_bank     (play_bank),
    .play_first    (play_first),
    .play_last     (play_last),
    .amp_issue     (amp_issue),
    .amp_gen       (amp_gen),
    .amp_value     (amp_value),
    .freq_issue    (freq_issue),
    .freq_gen      (freq_gen),
    .freq_entry    (freq_entry)
  );

  fpt_client #(
    .NUM_GEN (NUM_GEN)
  ) u_table_client (
    .clk           (seq_root),
    .reset         (rst_seq),
    .request       (freq_issue),
    .request_gen   (freq_gen),
    .request_entry (freq_entry),
    .fpt_req       (fpt_req),
    .fpt_index     (fpt_index),
    .fpt_valid     (fpt_valid),
    .fpt_data      (fpt_data),
    .freq_write    (freq_write),
    .freq_value    (freq_value),
    .phase_value   (phase_value)
  );

  // command table; the load port owns it only while the sequencer is stopped
  assign table_enable  = load_table_select ? load_table_enable : seq_table_enable;
  assign table_address = load_table_select ? load_address : seq_table_address;

  sram_256x64 u_command_table (
    .clk        (seq_root),
    .enable     (table_enable),
    .write      (load_table_write),
    .address    (table_address),
    .write_data (load_table_data),
    .read_data  (table_data)
  );

  // generators
  for (genvar g = 0; g < NUM_GEN; g++) begin : g_gen
    pulse_gen u_gen (
      .clk_seq      (seq_root),
      .clk_smp      (smp_root),
      .rst_seq      (rst_seq),
      .rst_smp      (rst_smp),
      .scan_en      (scan_en),
      .play_issue   (play_issue && (play_gen == 2'(g))),
      .play_bank    (play_bank),
      .play_first   (play_first),
      .play_last    (play_last),
      .amp_write    (amp_issue && (amp_gen == 2'(g))),
      .amp_value    (amp_value),
      .freq_write   (freq_write[g]),
      .freq_value   (freq_value),
      .phase_value  (phase_value),
      .stop         (stop_now),
      .play_ready   (play_ready[g]),
      .busy         (gen_busy[g]),
      .bank_enable  (gen_bank_enable[g]),
      .bank_address (gen_bank_address[g]),
      .bank_data    (bank_data),
      .sample       (gen_sample[g])
    );
  end

  assign busy = |gen_busy;

  // waveform banks; bank b belongs to generator b mod NUM_GEN
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int OWNER = b % NUM_GEN;

    sram_256x128 u_bank (
      .clk        (seq_root),
      .enable     (load_bank_enable[b] || gen_bank_enable[OWNER][b]),
      .write      (load_bank_write && load_bank_select[b]),
      .address    (load_bank_select[b] ? load_address : gen_bank_address[OWNER]),
      .write_data (load_bank_data),
      .read_data  (bank_data[b])
    );
  end

  sum_gearbox #(
    .NUM_GEN (NUM_GEN)
  ) u_output (
    .clk_smp  (smp_root),
    .clk_dac  (dac_root),
    .rst_smp  (rst_smp),
    .rst_dac  (rst_dac),
    .sample   (gen_sample),
    .dac_word (dac_word)
  );

endmodule
