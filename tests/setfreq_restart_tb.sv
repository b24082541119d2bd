`timescale 1ns/1ps

module setfreq_restart_tb #(
  parameter int NUM_GEN = 4
);

  import awg_model_pkg::*;

  localparam bit [13:0] WORD_CTRL = 14'h0000;
  localparam bit [13:0] WORD_STOP = 14'h0001;
  localparam int PLAY_WORDS = 12;
  localparam int SHOWN = 6;

  logic         clk_smp = 1'b0;
  logic         clk_seq;
  logic         clk_dac;
  logic         rst_sync = 1'b1;
  logic [127:0] dac_word;
  logic         ld_req = 1'b0;
  logic         ld_write = 1'b0;
  logic [13:0]  ld_addr = '0;
  logic [31:0]  ld_wdata = '0;
  logic         ld_done;
  logic         ld_error;
  logic [31:0]  ld_rdata;
  logic [31:0]  fb_state = '0;
  logic         fb_valid = 1'b0;
  logic         fpt_req;
  logic [7:0]   fpt_index;
  logic         fpt_valid = 1'b0;
  logic [63:0]  fpt_data = '0;
  logic         start = 1'b0;
  logic         sts_running;
  logic         sts_busy;
  logic [7:0]   scan_out;

  always #0.333333 clk_smp = ~clk_smp;

  // divided clocks looped back as the top does
  awg_channel #(
    .NUM_GEN (NUM_GEN)
  ) dut (
    .clk_smp     (clk_smp),
    .clk_seq_o   (clk_seq),
    .clk_dac_o   (clk_dac),
    .clk_seq_i   (clk_seq),
    .clk_dac_i   (clk_dac),
    .rst_sync    (rst_sync),
    .dac_word    (dac_word),
    .ld_req      (ld_req),
    .ld_write    (ld_write),
    .ld_addr     (ld_addr),
    .ld_wdata    (ld_wdata),
    .ld_done     (ld_done),
    .ld_error    (ld_error),
    .ld_rdata    (ld_rdata),
    .fb_state    (fb_state),
    .fb_valid    (fb_valid),
    .fpt_req     (fpt_req),
    .fpt_index   (fpt_index),
    .fpt_valid   (fpt_valid),
    .fpt_data    (fpt_data),
    .start       (start),
    .sts_running (sts_running),
    .sts_busy    (sts_busy),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int bench_errors = 0;

  task automatic bench_error(string text);
    bench_errors++;
    $display("BENCH ERROR %s", text);
  endtask

  // cycle count; a process woken by an edge still reads the cycle that the edge ends
  longint cycle = 0;

  always @(posedge clk_seq) begin
    cycle <= cycle + 1;
  end

  // returns at the edge that ends cycle n - 1, so that what is driven next is at the pins in cycle n
  task automatic at_cycle(longint n);
    while (cycle < n - 1) begin
      @(posedge clk_seq);
    end
    if (cycle != n - 1) begin
      bench_error($sformatf("cycle %0d already passed", n));
    end
  endtask

  // frequency and phase table
  function automatic bit [63:0] table_entry(int entry);
    case (entry)
      2: return {32'h2000_0000, 32'h0C49_BA5E};
      22: return {32'hB123_4000, 32'h0531_8FC5};
      default: return {32'h0101_0101 * 32'(entry) ^ 32'h8000_0000, 32'h0011_0011 * 32'(entry + 1)};
    endcase
  endfunction

  bit checking = 1'b0;
  longint request_cycle [$];
  int request_index [$];
  int reply_due [longint];

  always @(posedge clk_seq) begin
    if (fpt_req === 1'b1) begin
      request_cycle.push_back(cycle);
      request_index.push_back(int'(fpt_index));
      reply_due[cycle + 7] = int'(fpt_index);
    end else if (fpt_req !== 1'b0 && checking) begin
      bench_error($sformatf("fpt_req is %b in cycle %0d", fpt_req, cycle));
    end
    if (reply_due.exists(cycle + 1)) begin
      fpt_valid <= 1'b1;
      fpt_data <= table_entry(reply_due[cycle + 1]);
    end else begin
      fpt_valid <= 1'b0;
      fpt_data <= 64'h5A5A_0F0F_A5A5_F0F0;
    end
  end

  // DAC words and the phase of clk_dac in the middle of each cycle
  logic [127:0] dac_seen [longint];
  bit even_seen [longint];

  always @(negedge clk_seq) begin
    dac_seen[cycle] = dac_word;
    even_seen[cycle] = clk_dac;
  end

  // load port
  task automatic load_access(bit write, bit [13:0] address, bit [31:0] data, output bit [31:0] rdata);
    int waited;
    @(posedge clk_seq);
    ld_req <= 1'b1;
    ld_write <= write;
    ld_addr <= address;
    ld_wdata <= data;
    @(posedge clk_seq);
    ld_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_seq);
      waited++;
    end while (ld_done !== 1'b1 && waited < 64);
    rdata = ld_rdata;
    if (ld_done !== 1'b1) begin
      bench_error($sformatf("no answer to the load request at word 0x%04h", address));
    end else if (ld_error !== 1'b0) begin
      bench_error($sformatf("load request at word 0x%04h refused", address));
    end
  endtask

  task automatic stop_answer();
    int waited;
    waited = 0;
    do begin
      @(posedge clk_seq);
      waited++;
    end while (ld_done !== 1'b1 && waited < 64);
    if (ld_done !== 1'b1 || ld_error !== 1'b0) begin
      bench_error("the STOP write got no OKAY answer");
    end
  endtask

  task automatic load_write(bit [13:0] address, bit [31:0] data);
    bit [31:0] unused;
    load_access(1'b1, address, data, unused);
  endtask

  task automatic load_command(int entry, bit [63:0] command);
    load_write(14'h0400 + 14'(2 * entry), command[31:0]);
    load_write(14'h0401 + 14'(2 * entry), command[63:32]);
  endtask

  function automatic bit [127:0] wave_word(int bank, int word);
    bit [127:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      int n;
      int in_phase;
      int quadrature;
      n = 4 * word + lane;
      in_phase = ((n * 389 + bank * 1201) % 3001) - 1500;
      quadrature = ((n * 613 + bank * 577 + 800) % 2501) - 1250;
      if (in_phase == 0) begin
        in_phase = 7;
      end
      value[32 * lane +: 32] = {16'(quadrature), 16'(in_phase)};
    end
    return value;
  endfunction

  task automatic load_wave(int bank);
    for (int word = 0; word < PLAY_WORDS; word++) begin
      bit [127:0] value;
      value = wave_word(bank, word);
      for (int lane = 0; lane < 4; lane++) begin
        load_write(14'h1000 + 14'(16'h0400 * bank) + 14'(4 * word + lane), value[32 * lane +: 32]);
      end
    end
  endtask

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_seq);
      waited++;
    end while ((sts_running !== 1'b0 || sts_busy !== 1'b0) && waited < 400);
    if (sts_running !== 1'b0 || sts_busy !== 1'b0) begin
      bench_error($sformatf("channel not idle %s", what));
    end
  endtask

  // expected stream and DAC words by the formula of the specification
  bit [15:0] amplitude [2] = '{16'h7000, 16'h6000};
  longint play_stream [2];
  bit [31:0] want_frequency [2];
  bit [31:0] want_phase [2];

  function automatic bit [63:0] stream(longint u, bit [31:0] frequency [2], bit [31:0] phase [2]);
    bit [63:0] samples;
    for (int k = 0; k < 4; k++) begin
      longint sum;
      sum = 0;
      for (int g = 0; g < 2; g++) begin
        longint j;
        j = u - play_stream[g];
        if (j >= 0 && j < PLAY_WORDS) begin
          bit [127:0] word;
          word = wave_word(g, int'(j));
          sum += generator_sample(word[32 * k +: 32], 4 * int'(j) + k, frequency[g], phase[g], amplitude[g]);
        end
      end
      samples[16 * k +: 16] = 16'(sat16(sum));
    end
    return samples;
  endfunction

  function automatic bit [127:0] dac_expected(longint even, bit [31:0] frequency [2], bit [31:0] phase [2]);
    return {stream(even - 1, frequency, phase), stream(even - 2, frequency, phase)};
  endfunction

  longint t;
  int delay = 0;
  longint restart;
  int mismatches = 0;
  int checked = 0;
  int nonzero = 0;
  int like_unset = 0;

  initial begin
    bit [31:0] unset_frequency [2];
    bit [31:0] unset_phase [2];
    bit [63:0] entry_word;
    longint first;
    longint last;

    void'($value$plusargs("restart_delay=%d", delay));

    // sample reset
    repeat (80) @(posedge clk_smp);
    rst_sync <= 1'b0;
    repeat (40) @(posedge clk_seq);
    checking = 1'b1;

    // the program of the report, feedback bit 0 low
    load_command(0, cmd_branch(1'b0, 1'b1, 0, 4));
    load_command(1, cmd_setfreq(0, 2));
    load_command(2, cmd_wait(30));
    load_command(3, cmd_halt());
    load_command(4, cmd_setfreq(1, 22));
    load_command(5, cmd_wait(30));
    load_command(6, cmd_halt());
    load_write(WORD_CTRL, 32'd1);

    // start at the partition pins in t - 7, so entry 0 issues in t - 1 and entry 1 in t
    @(posedge clk_seq);
    t = cycle + 10;
    at_cycle(t - 7);
    start <= 1'b1;
    @(posedge clk_seq);
    start <= 1'b0;

    // STOP in t, start and feedback bit 0 high in t + 1 + delay
    at_cycle(t);
    ld_req <= 1'b1;
    ld_write <= 1'b1;
    ld_addr <= WORD_STOP;
    ld_wdata <= 32'd1;
    fork
      stop_answer();
    join_none
    @(posedge clk_seq);
    ld_req <= 1'b0;
    at_cycle(t + 1 + delay);
    start <= 1'b1;
    fb_valid <= 1'b1;
    fb_state <= 32'd1;
    @(posedge clk_seq);
    start <= 1'b0;
    fb_valid <= 1'b0;
    fb_state <= 32'd0;
    wait fork;

    // entry 4 holds until t + 19, the WAIT until t + 50, and the HALT issues in t + 51 (plus the delay)
    at_cycle(t + 56 + delay);
    wait_idle("after the restart");
    $display("case: t = cycle %0d, restart delay %0d, NUM_GEN %0d", t, delay, dut.NUM_GEN);
    foreach (request_cycle[r]) begin
      $display("table request %0d: index %0d at the pins in t + %0d, answered in t + %0d", r, request_index[r],
               request_cycle[r] - t, request_cycle[r] + 7 - t);
    end
    if (request_index.size() != 2 || request_index[0] != 2 || request_index[1] != 22) begin
      bench_error($sformatf("expected table requests for entries 2 and 22, saw %p", request_index));
    end

    // follow-up program
    load_wave(0);
    load_wave(1);
    load_command(0, cmd_setamp(0, int'(amplitude[0])));
    load_command(1, cmd_setamp(1, int'(amplitude[1])));
    load_command(2, cmd_play(0, 0, PLAY_WORDS));
    load_command(3, cmd_play(1, 0, PLAY_WORDS));
    load_command(4, cmd_halt());

    // start at the pins in restart; the PLAYs issue in restart + 8 and + 9, and stream 10 cycles later
    @(posedge clk_seq);
    restart = cycle + 2;
    at_cycle(restart);
    start <= 1'b1;
    @(posedge clk_seq);
    start <= 1'b0;
    play_stream[0] = restart + 18;
    play_stream[1] = restart + 19;
    first = restart + 2;
    last = restart + 19 + PLAY_WORDS + 12;
    at_cycle(last + 2);
    wait_idle("after the follow-up program");

    // generator 0 from entry 2, generator 1 from entry 22
    entry_word = table_entry(2);
    {want_phase[0], want_frequency[0]} = entry_word;
    entry_word = table_entry(22);
    {want_phase[1], want_frequency[1]} = entry_word;
    unset_frequency = '{32'd0, want_frequency[1]};
    unset_phase = '{32'd0, want_phase[1]};

    for (longint c = first; c <= last; c++) begin
      longint even;
      bit [127:0] expected;
      if (!dac_seen.exists(c) || !even_seen.exists(c)) begin
        bench_error($sformatf("no DAC word recorded in cycle %0d", c));
        continue;
      end
      if (even_seen[c] == even_seen[c - 1]) begin
        bench_error($sformatf("clk_dac does not alternate at cycle %0d", c));
      end
      even = even_seen[c] ? c : c - 1;
      expected = dac_expected(even, want_frequency, want_phase);
      checked++;
      if (dac_seen[c] != 0) begin
        nonzero++;
      end
      if (dac_seen[c] !== expected) begin
        mismatches++;
        if (dac_seen[c] === dac_expected(even, unset_frequency, unset_phase)) begin
          like_unset++;
        end
        if (mismatches <= SHOWN) begin
          $display("mismatch in t2 + %0d (stream cycles t2 + %0d, %0d): got %032h expected %032h", c - restart,
                   even - 2 - restart, even - 1 - restart, dac_seen[c], expected);
        end
      end
    end
    $display("DAC words checked: %0d in cycles %0d to %0d (t2 = %0d), %0d non-zero, %0d mismatching", checked,
             first, last, restart, nonzero, mismatches);
    if (mismatches > 0) begin
      $display("mismatching words that fit generator 0 at F = 0 and P = 0: %0d of %0d", like_unset, mismatches);
    end
    if (nonzero == 0) begin
      bench_error("every DAC word was zero");
    end

    if (bench_errors > 0) begin
      $display("SETFREQ_RESTART ERROR %0d", bench_errors);
      $error("bench errors");
    end else if (mismatches > 0) begin
      $display("SETFREQ_RESTART FAIL %0d", mismatches);
      $error("DAC words differ from the specification");
    end else begin
      $display("SETFREQ_RESTART PASS");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("SETFREQ_RESTART ERROR time-out");
    $fatal(1, "time-out");
  end

endmodule
