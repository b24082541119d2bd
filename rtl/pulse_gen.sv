module pulse_gen (
  input  logic         clk_seq,
  input  logic         clk_smp,
  input  logic         rst_seq,
  input  logic         rst_smp,
  input  logic         scan_en,
  input  logic         play_issue,
  input  logic [1:0]   play_bank,
  input  logic [7:0]   play_first,
  input  logic [7:0]   play_last,
  input  logic         amp_write,
  input  logic [15:0]  amp_value,
  input  logic         freq_write,
  input  logic [31:0]  freq_value,
  input  logic [31:0]  phase_value,
  input  logic         stop,
  output logic         play_ready,
  output logic         busy,
  output logic [3:0]   bank_enable,
  output logic [7:0]   bank_address,
  input  logic [127:0] bank_data [4],
  output logic [15:0]  sample [2]
);

  import awg_pkg::*;

  logic         param_clk;
  logic         queue_clk;
  logic         sample_clk;

  logic [15:0]  amplitude_q;
  logic [31:0]  frequency_q;
  logic [31:0]  phase_q;

  logic         request_valid;
  logic [1:0]   request_bank;
  logic [7:0]   request_first;
  logic [7:0]   request_last;
  logic         active_valid;
  logic         pending_valid;
  play_t        request_play;
  play_t        active_play;
  play_t        pending_play;

  logic         current_valid;
  logic         current_last;
  logic         active_last;
  logic         first_valid;
  logic         second_valid;
  play_t        current_play;
  play_t        advanced_play;
  play_t        first_play;
  logic         active_valid_next;
  logic         pending_valid_next;
  play_t        active_next;
  play_t        pending_next;

  logic         slot_valid;
  logic [1:0]   slot_bank;
  logic [7:0]   slot_address;
  logic [31:0]  slot_phase;
  logic [31:0]  slot_frequency;
  logic [15:0]  slot_amplitude;

  logic         read_valid;
  logic [1:0]   read_bank;
  logic [7:0]   read_address;
  logic [9:0]   read_index [4];
  logic [15:0]  read_amplitude;

  logic         data_valid;
  logic [1:0]   data_bank;
  logic [9:0]   data_index [4];
  logic [15:0]  data_amplitude;

  logic         word_valid;
  logic [127:0] word;
  logic [9:0]   word_index [4];
  logic [15:0]  word_amplitude;

  logic         second_half;
  logic [8:0]   sample_valid;
  logic [63:0]  pair;
  logic [9:0]   pair_index [2];
  logic [15:0]  pair_amplitude;

  // clock gates
  clock_gate u_param_gate (
    .clk         (clk_seq),
    .enable      (rst_seq || amp_write || freq_write),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  clock_gate u_queue_gate (
    .clk         (clk_seq),
    .enable      (rst_seq || busy || data_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk_smp),
    .enable      (rst_smp || word_valid || (|sample_valid)),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // parameters
  always_ff @(posedge param_clk) begin
    if (rst_seq) begin
      amplitude_q <= '0;
      frequency_q <= '0;
      phase_q     <= '0;
    end else begin
      if (amp_write) begin
        amplitude_q <= amp_value;
      end
      if (freq_write) begin
        frequency_q <= freq_value;
        phase_q     <= phase_value;
      end
    end
  end

  // play request, one cycle after issue
  always_ff @(posedge clk_seq) begin
    if (rst_seq) begin
      request_valid <= 1'b0;
      request_bank  <= '0;
      request_first <= '0;
      request_last  <= '0;
    end else begin
      request_valid <= play_issue;
      if (play_issue) begin
        request_bank  <= play_bank;
        request_first <= play_first;
        request_last  <= play_last;
      end
    end
  end

  // the parameters are taken as they stand in the request cycle
  always_comb begin
    request_play.bank      = request_bank;
    request_play.address   = request_first;
    request_play.count     = request_last;
    request_play.phase     = phase_q;
    request_play.frequency = frequency_q;
    request_play.amplitude = amplitude_q;
  end

  // queue: the active play, or the request when idle, owns this slot
  always_comb begin
    current_valid = active_valid || request_valid;
    current_play  = active_valid ? active_play : request_play;
    current_last  = (current_play.count == 8'd0);

    advanced_play         = current_play;
    advanced_play.address = current_play.address + 8'd1;
    advanced_play.count   = current_play.count - 8'd1;
    advanced_play.phase   = current_play.phase + {current_play.frequency[29:0], 2'b00};

    first_valid  = active_valid && (pending_valid || request_valid);
    first_play   = pending_valid ? pending_play : request_play;
    second_valid = active_valid && pending_valid && request_valid;

    if (!current_valid) begin
      active_valid_next  = 1'b0;
      pending_valid_next = 1'b0;
      active_next        = first_play;
      pending_next       = request_play;
    end else if (!current_last) begin
      active_valid_next  = 1'b1;
      pending_valid_next = first_valid;
      active_next        = advanced_play;
      pending_next       = first_play;
    end else begin
      active_valid_next  = first_valid;
      pending_valid_next = second_valid;
      active_next        = first_play;
      pending_next       = request_play;
    end
  end

  // a new play waits while an earlier one would start after the next slot
  assign active_last = active_valid && (active_play.count == 8'd0);
  assign play_ready  = !(pending_valid && !active_last)
                    && !(request_valid && active_valid && !(active_last && !pending_valid));

  always_ff @(posedge clk_seq) begin
    if (rst_seq || stop) begin
      active_valid  <= 1'b0;
      pending_valid <= 1'b0;
      slot_valid    <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      active_valid  <= active_valid_next;
      pending_valid <= pending_valid_next;
      slot_valid    <= current_valid;
      read_valid    <= slot_valid;
    end
  end

  always_ff @(posedge queue_clk) begin
    active_play    <= active_next;
    pending_play   <= pending_next;
    slot_bank      <= current_play.bank;
    slot_address   <= current_play.address;
    slot_phase     <= current_play.phase;
    slot_frequency <= current_play.frequency;
    slot_amplitude <= current_play.amplitude;
  end

  assign busy = request_valid || active_valid || slot_valid || read_valid;

  // lane phases and bank read
  nco u_nco (
    .clk       (queue_clk),
    .phase     (slot_phase),
    .frequency (slot_frequency),
    .index     (read_index)
  );

  always_ff @(posedge queue_clk) begin
    if (rst_seq) begin
      read_bank    <= '0;
      read_address <= '0;
    end else begin
      read_bank    <= slot_bank;
      read_address <= slot_address;
    end
    read_amplitude <= slot_amplitude;
  end

  for (genvar b = 0; b < 4; b++) begin : g_enable
    assign bank_enable[b] = read_valid && (read_bank == 2'(b));
  end

  assign bank_address = read_address;

  // bank output register, the launch side of the crossing
  always_ff @(posedge clk_seq) begin
    if (rst_seq) begin
      data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
      word_valid <= data_valid;
    end
  end

  always_ff @(posedge queue_clk) begin
    data_bank      <= read_bank;
    data_index     <= read_index;
    data_amplitude <= read_amplitude;
    word           <= bank_data[data_bank];
    word_index     <= data_index;
    word_amplitude <= data_amplitude;
  end

  // sample phase: low in the first clk_smp cycle of every clk_seq cycle
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      second_half  <= 1'b0;
      sample_valid <= '0;
    end else begin
      second_half  <= !second_half;
      sample_valid <= {sample_valid[7:0], word_valid};
    end
  end

  // capture lanes 0 and 1 mid-cycle, lanes 2 and 3 at the end
  always_ff @(posedge sample_clk) begin
    pair           <= second_half ? word[127:64] : word[63:0];
    pair_index[0]  <= second_half ? word_index[2] : word_index[0];
    pair_index[1]  <= second_half ? word_index[3] : word_index[1];
    pair_amplitude <= word_amplitude;
  end

  for (genvar k = 0; k < 2; k++) begin : g_lane
    rotate_scale u_lane (
      .clk       (sample_clk),
      .i_value   (pair[32 * k +: 16]),
      .q_value   (pair[32 * k + 16 +: 16]),
      .index     (pair_index[k]),
      .amplitude (pair_amplitude),
      .keep      (sample_valid[7]),
      .sample    (sample[k])
    );
  end

endmodule
