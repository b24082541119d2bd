`timescale 1ns / 1ps

module load_bridge_reset_tb;

  localparam real SMP_PERIOD = 0.666666;
  localparam real SEQ_PERIOD = 2.0 * SMP_PERIOD;
  localparam int RESET_EDGES = 64;
  localparam int OKAY_BOUND = 40;
  localparam int PHASES = 8;
  localparam int OFFSET_FIRST = -20;
  localparam int OFFSET_LAST = 40;
  localparam int OFFSETS = OFFSET_LAST - OFFSET_FIRST + 1;
  localparam int GAP_LAST = 80;
  localparam int CUT_LAST = 11;
  localparam int WAIT_LIMIT = 400;
  localparam int PRINT_LIMIT = 60;
  localparam int WORDS = 16;
  localparam int ENTRIES = 16;
  localparam int REFUSED_CHANNEL = 1;
  localparam int CALIBRATIONS = 3;
  localparam int COVER_LAST = 23;
  localparam int READY_LOW_EDGES = 16;
  localparam int HUNG_LIMIT = 20;

  localparam bit [31:0] ADDRESS_ID = 32'h0000_0000;
  localparam bit [31:0] ADDRESS_SWAP = 32'h0000_0010;
  localparam bit [31:0] ADDRESS_TABLE = 32'h0001_0000;

  typedef enum int {
    KIND_CHANNEL_WRITE,
    KIND_CHANNEL_READ,
    KIND_CHANNEL_WRITE_REFUSED,
    KIND_CHANNEL_READ_REFUSED,
    KIND_TABLE_WRITE,
    KIND_TABLE_READ,
    KIND_TABLE_WRITE_ARMED,
    KIND_TABLE_READ_ARMED,
    KIND_DOUBLE_RESET,
    KIND_AHB_RESET,
    KIND_SETUP
  } kind_t;

  localparam int SWEPT_KINDS = 8;
  localparam int KINDS = 11;

  typedef struct {
    kind_t     kind;
    bit        write;
    bit        channel;
    bit        refused;
    int        ch;
    int        index;
    int        lane;
    bit [31:0] address;
    bit [31:0] wdata;
    bit [31:0] model_rdata;
  } case_t;

  typedef struct {
    bit        write;
    bit [31:0] address;
    bit [31:0] wdata;
    longint    start_edge;
    real       phase;
    bit        started_in_reset;
    longint    seq_reset_edge;
    longint    assert_edge;
    bit        acked;
    bit        answered;
    longint    ack_edge;
    logic      ack_error;
    logic [31:0] ack_rdata;
    bit        ack_payload;
    longint    end_edge;
    real       end_time;
    bit        error;
    logic [31:0] rdata;
    bit        aborted;
    bit        hung;
    bit        sent;
    bit        ack_in_reset;
    bit        tie;
  } transfer_t;

  // ports

  logic clk_smp = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic [31:0] fb_state = '0;
  logic fb_valid = 0;
  logic start_strobe = 0;
  logic hsel = 0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire fb_clk;
  wire tile_ready;
  wire [127:0] dac0_word;
  wire [127:0] dac1_word;
  wire [127:0] dac2_word;
  wire [127:0] dac3_word;
  wire dac0_clk;
  wire dac1_clk;
  wire dac2_clk;
  wire dac3_clk;
  wire [39:0] scan_out;

  gittern_tile dut (
    .clk_smp      (clk_smp),
    .dac0_word    (dac0_word),
    .dac1_word    (dac1_word),
    .dac2_word    (dac2_word),
    .dac3_word    (dac3_word),
    .dac0_clk     (dac0_clk),
    .dac1_clk     (dac1_clk),
    .dac2_clk     (dac2_clk),
    .dac3_clk     (dac3_clk),
    .fb_state     (fb_state),
    .fb_valid     (fb_valid),
    .start_strobe (start_strobe),
    .fb_clk       (fb_clk),
    .tile_ready   (tile_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'b0011),
    .hmastlock    (1'b0),
    .hready       (hreadyout),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .rst_n        (rst_n),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out)
  );

  // run settings and random numbers

  int unsigned seed = 1;
  int unsigned random_state = 1;
  real hclk_period = 5.0;
  int cutoff_edge = 1;

  // hclk period in ns, and the last clk_smp edge after the one that samples rst_n low at which the sample side
  // may still answer
  initial begin
    void'($value$plusargs("hclk_period=%f", hclk_period));
    void'($value$plusargs("cutoff_edge=%d", cutoff_edge));
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int count);
    return int'(next_random() % count);
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_CHANNEL_WRITE: return "channel write";
      KIND_CHANNEL_READ: return "channel read";
      KIND_CHANNEL_WRITE_REFUSED: return "channel write refused";
      KIND_CHANNEL_READ_REFUSED: return "channel read refused";
      KIND_TABLE_WRITE: return "table write";
      KIND_TABLE_READ: return "table read";
      KIND_TABLE_WRITE_ARMED: return "table write armed";
      KIND_TABLE_READ_ARMED: return "table read armed";
      KIND_DOUBLE_RESET: return "double reset";
      KIND_AHB_RESET: return "AHB reset";
      default: return "setup";
    endcase
  endfunction

  // clocks

  longint smp_edges = 0;
  real hclk_stretch = 0.0;
  real seq_rise_time = 0.0;

  initial begin
    real next_time;
    next_time = 0.0;
    forever begin
      next_time += SMP_PERIOD / 2.0;
      #(next_time - $realtime);
      smp_edges++;
      clk_smp = 1;
      next_time += SMP_PERIOD / 2.0;
      #(next_time - $realtime);
      clk_smp = 0;
    end
  end

  // a stretch of one low phase moves hclk against clk_seq
  initial begin
    #1.371;
    forever begin
      hclk = 1;
      #(hclk_period / 2.0);
      hclk = 0;
      #(hclk_period / 2.0 + hclk_stretch);
      hclk_stretch = 0.0;
    end
  end

  always @(posedge fb_clk) begin
    seq_rise_time = $realtime;
  end

  // The answer cut-off and s9 are clk_smp registers captured on clk_seq, by the answer registers and by the top's
  // rst_seq register. Where clk_seq rises with clk_smp the silicon takes the value from before the edge (the paths
  // are hold-timed), but zero-delay simulation gives the new one, and s9 avoids that edge only at the release. Both
  // are therefore seen 100 ps late: the bridge's cut-off input is forced to a delayed copy, and rst_seq to a model
  // register fed by a delayed s9. The runner names the tile's cut-off net.
  logic step_seen;
  logic seq_reset_model;

  always @(dut.u_clocks.u_reset_align.step_q[9]) begin
    step_seen <= #0.1 dut.u_clocks.u_reset_align.step_q[9];
  end

  always @(posedge dut.u_clocks.clk_seq_root) begin
    seq_reset_model <= step_seen;
  end

  initial begin
    force dut.u_clocks.u_reset_align.seq_reset_q = seq_reset_model;
  end

  int cutoff_rises = 0;
`ifdef CUTOFF
  logic cutoff_seen;

  always @(dut.`CUTOFF) begin
    cutoff_seen <= #0.1 dut.`CUTOFF;
  end

  always @(posedge cutoff_seen) begin
    cutoff_rises++;
  end

  initial begin
    force dut.u_bridge.u_seq_side.reset_early = cutoff_seen;
  end
`endif

  // sample reset bookkeeping, in clk_smp edges

  longint last_assert_edge = 1;
  longint last_release_edge = 0;
  longint last_seq_fall_edge = 0;
  longint case_assert_edge = -1;
  int sample_resets = 0;
  int ahb_resets = 0;
  int cut_sent = 0;
  int cut_dropped = 0;

  transfer_t live;
  bit live_valid = 0;
  event transfer_started;

  always @(posedge dut.rst_seq) begin
    if (live_valid && live.seq_reset_edge < 0) begin
      live.seq_reset_edge = smp_edges;
    end
  end

  always @(negedge dut.rst_seq) begin
    last_seq_fall_edge = smp_edges;
  end

  always @(posedge dut.u_bridge.request) begin
    if (live_valid) begin
      live.sent = 1;
    end
  end

  // the sample side's answer as it rises, with the payload it answered
  always @(posedge dut.u_bridge.ack) begin
    longint rise_edge;
    bit requested;
    rise_edge = smp_edges;
    requested = dut.u_bridge.request === 1'b1;
    #0.01;
    if (live_valid && !live.acked && requested) begin
      live.acked = 1;
      live.ack_edge = rise_edge;
      live.ack_error = dut.u_bridge.response_error;
      live.ack_rdata = dut.u_bridge.response_rdata;
      live.ack_in_reset = last_assert_edge + cutoff_edge < rise_edge &&
                          (dut.rst_seq === 1'b1 || last_seq_fall_edge < last_assert_edge);
      live.ack_payload = dut.u_bridge.u_seq_side.address_q == live.address[15:2] &&
                         dut.u_bridge.u_seq_side.write_q == live.write &&
                         (!live.write || dut.u_bridge.u_seq_side.wdata_q == live.wdata);
    end
  end

  // an answer and the low ready out of their synchronizers on one hclk edge, seen between the edges
  int ties = 0;
  int tie_okay = 0;
  int okay_ties = 0;
  bit tie_case_running = 0;
  int tie_case_ties = 0;
  int tie_case_cut_answers = 0;
  int tie_case_reachable = 0;

  always @(negedge hclk) begin
    if (live_valid && !live.tie && dut.u_bridge.u_hclk_side.transfer_request === 1'b1 &&
        dut.u_bridge.u_hclk_side.answer === 1'b1 && dut.u_bridge.u_hclk_side.sample_refused === 1'b1) begin
      live.tie = 1;
      ties++;
    end
  end

  // failures and tallies

  int failures = 0;
  int bench_errors = 0;
  int hung_transfers = 0;
  int printed = 0;
  kind_t case_kind = KIND_SETUP;
  int case_phase = -1;
  int case_offset = 0;
  bit case_swept = 0;
  bit primary = 0;
  string case_note = "";
  int fail_matrix [SWEPT_KINDS][OFFSETS];
  int fault_count [string];
  int fail_by_kind [KINDS];
  int checked [KINDS];
  int answered_okay [KINDS];
  int answered_error [KINDS];
  int unanswered [KINDS];
  int aborted [KINDS];
  int pending_okay [KINDS];
  int ack_offset_low [KINDS];
  int ack_offset_high [KINDS];
  real latest_okay = -1.0;
  longint latest_okay_kind = 0;
  longint latest_ack = -1000;
  byte outcome_map [SWEPT_KINDS][PHASES][OFFSETS];
  int ack_calibration [SWEPT_KINDS][PHASES];
  bit offset_seen [SWEPT_KINDS][COVER_LAST + 1];

  function automatic string offset_text(transfer_t t);
    longint assert_edge;
    assert_edge = t.assert_edge >= 0 ? t.assert_edge : case_swept ? case_assert_edge : -1;
    if (assert_edge < 0) begin
      return case_swept ? $sformatf("%0d edges after the calibrated ack", case_offset) : "not asserted";
    end
    if (t.acked) begin
      return $sformatf("%0d edges after ack", assert_edge - t.ack_edge);
    end
    if (case_swept) begin
      return $sformatf("%0d edges after the calibrated ack (no ack)", case_offset);
    end
    return $sformatf("at edge %0d (no ack)", assert_edge);
  endfunction

  function automatic void fail(transfer_t t, string observed, string expected, string fault = "other");
    string where;
    failures++;
    if (t.acked && t.assert_edge >= 0) begin
      where = t.assert_edge + cutoff_edge >= t.ack_edge ? "ack by the cut-off edge" : "ack after the cut-off edge";
    end else if (t.assert_edge >= 0 || (case_swept && case_assert_edge >= 0)) begin
      where = t.acked ? "ack with no sample reset pending" : "no ack";
    end else begin
      where = "no sample reset pending";
    end
    fault_count[{kind_name(case_kind), ": ", fault, ", ", where}]++;
    fail_by_kind[case_kind]++;
    if (case_swept && case_kind < SWEPT_KINDS) begin
      fail_matrix[case_kind][case_offset - OFFSET_FIRST]++;
      outcome_map[case_kind][case_phase][case_offset - OFFSET_FIRST] = "!";
    end
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("FAIL %s%s, hclk phase %0d, rst_n %s: observed %s, expected %s (transfer at %h, edge %0d)",
               kind_name(case_kind), case_note, case_phase, offset_text(t), observed, expected, t.address,
               t.start_edge);
    end
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic string response_text(bit error, logic [31:0] rdata, bit write);
    if (error) begin
      return "ERROR";
    end
    return write ? "OKAY" : $sformatf("OKAY data %h", rdata);
  endfunction

  // the specification's rule for a transfer to a target behind the bridge
  function automatic void check_transfer(transfer_t t);
    bit expect_error;
    logic [31:0] expect_rdata;
    string expected;
    kind_t tally;
    real okay_edges;
    tally = primary ? case_kind : KIND_SETUP;
    checked[tally]++;
    if (t.aborted) begin
      aborted[tally]++;
      return;
    end
    if (t.hung) begin
      fail(t, $sformatf("no response in %0d hclk cycles", WAIT_LIMIT), "a response", "no response");
      return;
    end
    if (t.acked && t.ack_in_reset) begin
      fail(t, "an answer from the sample side after its reset asserted", "no answer after that edge",
           "answer after the reset asserted");
    end
    if (t.acked && t.answered) begin
      if (!t.ack_payload) begin
        fail(t, "an answer with another transfer's payload", "this transfer's answer", "answer to another payload");
      end
      if ($isunknown(t.ack_error) || (!t.ack_error && !t.write && $isunknown(t.ack_rdata))) begin
        fail(t, "an unknown answer from the sample side", "a known answer", "unknown answer");
      end
      expect_error = t.ack_error === 1'b1;
      expect_rdata = t.ack_rdata;
      expected = $sformatf("the sample side's answer %s", response_text(expect_error, expect_rdata, t.write));
      if (expect_error) begin
        answered_error[tally]++;
      end else begin
        answered_okay[tally]++;
      end
    end else begin
      expect_error = 1;
      expect_rdata = '0;
      expected = t.acked ? "ERROR (answered only after the cut-off edge)" : "ERROR (not answered)";
      unanswered[tally]++;
    end
    if (t.error != expect_error || (!t.error && !t.write && t.rdata !== expect_rdata)) begin
      fail(t, response_text(t.error, t.rdata, t.write), expected,
           !(t.acked && t.answered) ? "OKAY without an answer" :
           t.error ? "ERROR for an answered OKAY" :
           expect_error ? "OKAY for an answered ERROR" : "read data other than the answer's");
    end
    if (t.tie && !t.error) begin
      tie_okay++;
    end
    if (t.tie && t.acked && t.ack_error === 1'b0) begin
      okay_ties++;
      tie_case_ties += tie_case_running;
    end
    if (tie_case_running && t.acked && t.assert_edge >= 0 && t.ack_edge == t.assert_edge + cutoff_edge) begin
      tie_case_cut_answers++;
    end
    if (t.acked && t.assert_edge >= 0) begin
      if (t.ack_edge - t.assert_edge > latest_ack) begin
        latest_ack = t.ack_edge - t.assert_edge;
      end
      if (t.assert_edge - t.ack_edge < ack_offset_low[tally]) begin
        ack_offset_low[tally] = int'(t.assert_edge - t.ack_edge);
      end
      if (t.assert_edge - t.ack_edge > ack_offset_high[tally]) begin
        ack_offset_high[tally] = int'(t.assert_edge - t.ack_edge);
      end
      if (primary && case_swept && case_kind < SWEPT_KINDS && t.assert_edge - t.ack_edge >= 1 &&
          t.assert_edge - t.ack_edge <= COVER_LAST) begin
        offset_seen[case_kind][t.assert_edge - t.ack_edge] = 1;
      end
    end
    if (!t.error && t.assert_edge >= 0 && t.assert_edge <= t.end_edge) begin
      pending_okay[tally]++;
      okay_edges = (t.end_time - edge_time(t.assert_edge)) / SMP_PERIOD;
      if (okay_edges > latest_okay) begin
        latest_okay = okay_edges;
        latest_okay_kind = case_kind;
      end
      if (okay_edges > OKAY_BOUND) begin
        fail(t, $sformatf("OKAY %0.2f clk_smp edges after rst_n was sampled low", okay_edges),
             $sformatf("OKAY within %0d edges", OKAY_BOUND), "OKAY after the bound");
      end
    end
  endfunction

  function automatic real edge_time(longint number);
    return (number - 0.5) * SMP_PERIOD;
  endfunction

  // AHB-Lite master: address at a falling hclk edge, response sampled at falling edges

  bit hresetn_sampled = 0;

  always @(posedge hclk) begin
    hresetn_sampled <= hresetn;
  end

  always @(negedge hclk) begin
    if (hresetn === 1'b0 && hresetn_sampled === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      transfer_t none;
      none.address = haddr;
      none.assert_edge = -1;
      none.acked = 0;
      none.start_edge = smp_edges;
      fail(none, $sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp), "hreadyout 1 hresp 0");
    end
  end

  task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                              output transfer_t result);
    bit error_first;
    int waits;
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    live.write = write;
    live.address = address;
    live.wdata = wdata;
    live.start_edge = smp_edges;
    live.phase = $realtime - seq_rise_time;
    live.started_in_reset = last_assert_edge <= smp_edges &&
                            (dut.rst_seq === 1'b1 || last_seq_fall_edge < last_assert_edge);
    live.seq_reset_edge = -1;
    live.assert_edge = last_assert_edge > smp_edges ? last_assert_edge : -1;
    live.acked = 0;
    live.answered = 0;
    live.ack_edge = -1;
    live.ack_error = 1'b0;
    live.ack_rdata = '0;
    live.ack_payload = 0;
    live.end_edge = -1;
    live.end_time = -1.0;
    live.error = 0;
    live.rdata = '0;
    live.aborted = 0;
    live.hung = 0;
    live.sent = 0;
    live.ack_in_reset = 0;
    live.tie = 0;
    live_valid = 1;
    -> transfer_started;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    haddr = next_random();
    hwrite = next_random() % 2 == 1;
    hwdata = write ? wdata : next_random();
    error_first = 0;
    waits = 0;
    forever begin
      if (hresetn !== 1'b1) begin
        live.aborted = 1;
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_first) begin
          fail(live, "ERROR without its first cycle", "a two-cycle ERROR");
        end
        if (hresp !== 1'b1 && error_first) begin
          fail(live, "ERROR not held in its second cycle", "a two-cycle ERROR");
        end
        live.error = hresp === 1'b1;
        live.rdata = hrdata;
        break;
      end
      if (hreadyout !== 1'b0 || (hresp !== 1'b0 && hresp !== 1'b1)) begin
        fail(live, $sformatf("hreadyout %b hresp %b", hreadyout, hresp), "known response signals");
      end
      if (hresp === 1'b1) begin
        error_first = 1;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        live.hung = 1;
        hung_transfers++;
        break;
      end
      @(negedge hclk);
    end
    if (!live.aborted && !live.hung) begin
      @(posedge hclk);
      live.end_edge = smp_edges;
      live.end_time = $realtime;
      #0.5;
    end
    // answered by the cut-off edge
    live.answered = live.acked && !live.started_in_reset &&
                    (live.assert_edge < 0 || live.ack_edge <= live.assert_edge + cutoff_edge) &&
                    (live.seq_reset_edge < 0 || live.seq_reset_edge >= live.ack_edge);
    live_valid = 0;
    result = live;
    hwdata = next_random();
  endtask

  task automatic ahb_reset(int low_cycles);
    @(posedge hclk);
    #1.0;
    hresetn = 0;
    ahb_resets++;
    repeat (low_cycles) @(posedge hclk);
    #1.0;
    hresetn = 1;
    @(posedge hclk);
  endtask

  // a transfer to a target behind the bridge, checked by the rule
  task automatic bridge_transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                                 output transfer_t t);
    ahb_transfer(write, address, wdata, t);
    check_transfer(t);
    if (t.hung) begin
      ahb_reset(2);
    end
  endtask

  task automatic write_okay(bit [31:0] address, bit [31:0] data);
    transfer_t t;
    bridge_transfer(1, address, data, t);
    if (t.error || t.aborted || t.hung) begin
      fail(t, "ERROR", $sformatf("OKAY for a write of %h outside any reset", data));
    end
  endtask

  task automatic read_okay(bit [31:0] address, output logic [31:0] data);
    transfer_t t;
    bridge_transfer(0, address, 0, t);
    data = t.rdata;
    if (t.error || t.aborted || t.hung) begin
      fail(t, "ERROR", "OKAY for a read outside any reset");
    end
  endtask

  // polls ID until ready is 1
  task automatic wait_ready();
    transfer_t t;
    for (int polls = 0; polls < 200; polls++) begin
      ahb_transfer(0, ADDRESS_ID, 0, t);
      if (t.hung) begin
        fail(t, "no response to an ID read", "a response");
        ahb_reset(2);
      end else if (!t.aborted) begin
        if (t.error || t.rdata[31:5] !== {16'h4757, 8'h01, 3'd0}) begin
          fail(t, $sformatf("ID read %s %h", t.error ? "ERROR" : "OKAY", t.rdata), "OKAY with the ID value");
        end
        if (t.rdata[4] === 1'b1) begin
          return;
        end
      end
    end
    bench_error("ID never reads ready");
  endtask

  // sample reset: rst_n low so that clk_smp edge `first_edge` samples it first
  task automatic sample_reset_at(longint first_edge, int low_edges);
    if (smp_edges >= first_edge - 1) begin
      bench_error($sformatf("a sample reset at edge %0d is asked for at edge %0d", first_edge, smp_edges));
      first_edge = smp_edges + 2;
    end
    while (smp_edges < first_edge - 1) begin
      @(posedge clk_smp);
    end
    #(SMP_PERIOD * 0.25);
    rst_n = 0;
    last_assert_edge = first_edge;
    case_assert_edge = first_edge;
    sample_resets++;
    if (live_valid && live.assert_edge < 0) begin
      live.assert_edge = first_edge;
    end
    for (int n = 0; n < low_edges; n++) begin
      @(posedge clk_smp);
      if (n == READY_LOW_EDGES) begin
        #(SMP_PERIOD * 0.25);
        if (tile_ready !== 1'b0) begin
          transfer_t none;
          none.assert_edge = first_edge;
          none.acked = 0;
          none.address = '0;
          none.start_edge = smp_edges;
          fail(none, $sformatf("tile_ready %b at E%0d", tile_ready, READY_LOW_EDGES), "tile_ready low", "tile_ready");
        end
      end
    end
    #(SMP_PERIOD * 0.25);
    rst_n = 1;
    last_release_edge = smp_edges + 1;
  endtask

  int ready_fall [READY_LOW_EDGES + 1];
  longint ready_fall_edge = -1;

  always @(negedge tile_ready) begin
    ready_fall_edge = smp_edges;
    if (last_assert_edge <= smp_edges && smp_edges - last_assert_edge <= READY_LOW_EDGES) begin
      ready_fall[smp_edges - last_assert_edge]++;
    end
  end

  // hclk moved so that the next address phase edge lies at `phase` of PHASES after a clk_seq rising edge
  real phase_target [PHASES];

  task automatic align_phase(int phase);
    real natural;
    real shift;
    @(posedge hclk);
    natural = $realtime + hclk_period - seq_rise_time;
    natural = natural - SEQ_PERIOD * $floor(natural / SEQ_PERIOD);
    shift = phase_target[phase] - natural;
    if (shift < 0.0) begin
      shift += SEQ_PERIOD;
    end
    hclk_stretch = shift;
  endtask

  task automatic check_phase(transfer_t t, int phase);
    if (t.phase < phase_target[phase] - 0.005 || t.phase > phase_target[phase] + 0.005) begin
      bench_error($sformatf("address phase %0.3f ns after clk_seq, asked for %0.3f", t.phase, phase_target[phase]));
    end
  endtask

  // memory images: bank 0 of each channel, and the shadow bank of the table

  bit [127:0] bank_image [4][WORDS];
  bit [63:0] table_image [ENTRIES];

  function automatic bit [31:0] channel_base(int ch);
    return 32'h0010_0000 + 32'h0001_0000 * ch;
  endfunction

  function automatic bit [31:0] bank_address(int ch, int word, int lane);
    return channel_base(ch) + 32'h4000 + 16 * word + 4 * lane;
  endfunction

  function automatic bit [31:0] table_address(int entry, int lane);
    return ADDRESS_TABLE + 8 * entry + 4 * lane;
  endfunction

  function automatic case_t make_case(kind_t kind);
    case_t c;
    int accepted_channels [3];
    accepted_channels = '{0, 2, 3};
    c.kind = kind;
    c.write = kind == KIND_CHANNEL_WRITE || kind == KIND_CHANNEL_WRITE_REFUSED || kind == KIND_TABLE_WRITE ||
              kind == KIND_TABLE_WRITE_ARMED;
    c.channel = kind == KIND_CHANNEL_WRITE || kind == KIND_CHANNEL_READ || kind == KIND_CHANNEL_WRITE_REFUSED ||
                kind == KIND_CHANNEL_READ_REFUSED;
    c.refused = kind == KIND_CHANNEL_WRITE_REFUSED || kind == KIND_CHANNEL_READ_REFUSED ||
                kind == KIND_TABLE_WRITE_ARMED || kind == KIND_TABLE_READ_ARMED;
    c.wdata = next_random();
    if (c.channel) begin
      c.ch = c.refused ? REFUSED_CHANNEL : accepted_channels[random_below(3)];
      c.index = random_below(WORDS);
      c.lane = random_below(4);
      c.address = bank_address(c.ch, c.index, c.lane);
      c.model_rdata = bank_image[c.ch][c.index][32 * c.lane +: 32];
    end else begin
      c.ch = -1;
      c.index = random_below(ENTRIES);
      c.lane = random_below(2);
      c.address = table_address(c.index, c.lane);
      c.model_rdata = table_image[c.index][32 * c.lane +: 32];
    end
    return c;
  endfunction

  // the sample side's own answer against the memory access rule and the images
  function automatic void check_answer(case_t c, transfer_t t);
    if (!t.acked || !t.answered) begin
      return;
    end
    if (t.ack_error !== c.refused) begin
      fail(t, $sformatf("the sample side answered %s", t.ack_error === 1'b1 ? "ERROR" : "OKAY"),
           c.refused ? "ERROR from the target (refused)" : "OKAY from the target", "target's answer");
    end else if (!c.write && !c.refused && t.ack_rdata !== c.model_rdata) begin
      fail(t, $sformatf("the sample side answered data %h", t.ack_rdata), $sformatf("data %h", c.model_rdata),
           "target's answer");
    end
  endfunction

  task automatic start_refused_channel();
    logic [31:0] status;
    write_okay(channel_base(REFUSED_CHANNEL), 32'd1);
    @(posedge fb_clk);
    #(SMP_PERIOD * 0.25);
    start_strobe = 1;
    @(posedge fb_clk);
    #(SMP_PERIOD * 0.25);
    start_strobe = 0;
    for (int tries = 0; tries < 20; tries++) begin
      read_okay(channel_base(REFUSED_CHANNEL) + 8, status);
      if (status[0] === 1'b1) begin
        return;
      end
    end
    bench_error("the refused channel does not run");
  endtask

  task automatic stop_refused_channel();
    logic [31:0] status;
    write_okay(channel_base(REFUSED_CHANNEL) + 4, 32'd0);
    write_okay(channel_base(REFUSED_CHANNEL), 32'd0);
    for (int tries = 0; tries < 20; tries++) begin
      read_okay(channel_base(REFUSED_CHANNEL) + 8, status);
      if (status[1:0] === 2'b00) begin
        return;
      end
    end
    bench_error("the refused channel does not stop");
  endtask

  task automatic prepare(kind_t kind);
    if (kind == KIND_CHANNEL_WRITE_REFUSED || kind == KIND_CHANNEL_READ_REFUSED) begin
      start_refused_channel();
    end else if (kind == KIND_TABLE_WRITE_ARMED || kind == KIND_TABLE_READ_ARMED) begin
      write_okay(ADDRESS_SWAP, 32'd1);
    end
  endtask

  task automatic restore(kind_t kind);
    if (kind == KIND_CHANNEL_WRITE_REFUSED || kind == KIND_CHANNEL_READ_REFUSED) begin
      stop_refused_channel();
    end else if (kind == KIND_TABLE_WRITE_ARMED || kind == KIND_TABLE_READ_ARMED) begin
      write_okay(ADDRESS_SWAP, 32'd0);
    end
  endtask

  // the written word read back: the lane as answered, every other lane as it was
  // outcome: 0 unchanged, 1 written, 2 either
  task automatic resolve_word(case_t c, transfer_t t);
    int outcome;
    int lanes;
    logic [31:0] value;
    bit [127:0] image;
    string saved_note;
    if (!c.write) begin
      return;
    end
    if (t.acked) begin
      outcome = t.ack_error === 1'b1 ? 0 : 1;
    end else if (!t.error && !t.aborted && !t.hung) begin
      outcome = 1;
    end else if (t.aborted && t.assert_edge < 0 && !case_swept) begin
      // cut by an AHB reset alone: completed once sent, else dropped
      outcome = t.sent ? 1 : 0;
    end else begin
      outcome = 2;
    end
    lanes = c.channel ? 4 : 2;
    image = c.channel ? bank_image[c.ch][c.index] : {64'd0, table_image[c.index]};
    saved_note = case_note;
    case_note = {case_note, " (word read back)"};
    for (int lane = 0; lane < lanes; lane++) begin
      read_okay(c.channel ? bank_address(c.ch, c.index, lane) : table_address(c.index, lane), value);
      if (lane == c.lane) begin
        if ((outcome == 0 && value !== image[32 * lane +: 32]) || (outcome == 1 && value !== c.wdata) ||
            (value !== c.wdata && value !== image[32 * lane +: 32])) begin
          fail(t, $sformatf("lane %0d reads %h", lane, value),
               $sformatf("%s (written %h, before %h)", outcome == 0 ? "unchanged" : outcome == 1 ? "written" :
                         "written or unchanged", c.wdata, image[32 * lane +: 32]), "word read back");
        end
        image[32 * lane +: 32] = value;
      end else if (value !== image[32 * lane +: 32]) begin
        fail(t, $sformatf("lane %0d reads %h", lane, value),
             $sformatf("lane %0d unchanged at %h by a write to lane %0d", lane, image[32 * lane +: 32], c.lane),
             "word read back");
        image[32 * lane +: 32] = value;
      end
    end
    case_note = saved_note;
    if (c.channel) begin
      bank_image[c.ch][c.index] = image;
    end else begin
      table_image[c.index] = image[63:0];
    end
  endtask

  // one swept case: the transfer with rst_n low from `reset_edge` edges after its address phase
  task automatic run_case(case_t c, int phase, bit with_reset, longint reset_edge, output transfer_t t);
    prepare(c.kind);
    align_phase(phase);
    case_assert_edge = -1;
    primary = 1;
    fork
      bridge_transfer(c.write, c.address, c.wdata, t);
      begin
        if (with_reset) begin
          @(transfer_started);
          sample_reset_at(live.start_edge + reset_edge, RESET_EDGES);
        end
      end
    join
    primary = 0;
    check_phase(t, phase);
    if (with_reset) begin
      wait_ready();
    end else begin
      restore(c.kind);
    end
    check_answer(c, t);
    resolve_word(c, t);
  endtask

  task automatic sweep(kind_t kind);
    case_t c;
    transfer_t t;
    longint ack_edge;
    case_kind = kind;
    for (int phase = 0; phase < PHASES; phase++) begin
      case_phase = phase;
      case_swept = 0;
      ack_edge = -1;
      for (int run = 0; run < CALIBRATIONS; run++) begin
        c = make_case(kind);
        run_case(c, phase, 0, 0, t);
        if (!t.acked || !t.answered) begin
          fail(t, "no answer from the sample side", "an answer in a transfer without reset", "no answer");
        end else if (ack_edge < 0 || t.ack_edge - t.start_edge < ack_edge) begin
          ack_edge = t.ack_edge - t.start_edge;
        end
      end
      if (ack_edge < 0) begin
        ack_edge = 30;
      end
      ack_calibration[kind][phase] = int'(ack_edge);
      case_swept = 1;
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        byte mark;
        case_offset = offset;
        // rst_n before the address phase is no case of the sweep
        if (ack_edge + offset < 2) begin
          outcome_map[kind][phase][offset - OFFSET_FIRST] = ".";
          continue;
        end
        c = make_case(kind);
        run_case(c, phase, 1, ack_edge + offset, t);
        mark = t.error ? (t.acked && t.answered ? "e" : "x") : "o";
        if (outcome_map[kind][phase][offset - OFFSET_FIRST] != "!") begin
          outcome_map[kind][phase][offset - OFFSET_FIRST] = mark;
        end
      end
      case_swept = 0;
    end
  endtask

  // the answer raised at the cut-off edge, with its synchronizer steered to three hclk edges and the ready's to
  // two; where the first hclk edge after the answer comes late enough, both leave on one edge. the request's
  // latency, two or three clk_seq edges, moves the answer against hclk by a clk_seq period
  task automatic steer_synchronizers(int request, int ack, int ready);
    dut.u_bridge.u_seq_side.u_request_sync.steer = request;
    dut.u_bridge.u_hclk_side.u_ack_sync.steer = ack;
    dut.u_bridge.u_hclk_side.u_ready_sync.steer = ready;
  endtask

  task automatic tie_case(kind_t kind, int phase, int request_edges);
    case_t c;
    transfer_t t;
    longint latency;
    case_kind = kind;
    case_phase = phase;
    case_note = $sformatf(" (tie case, request in %0d edges)", request_edges);
    steer_synchronizers(request_edges, 3, 2);
    c = make_case(kind);
    run_case(c, phase, 0, 0, t);
    if (t.acked && t.answered) begin
      latency = t.ack_edge - t.start_edge;
      c = make_case(kind);
      tie_case_running = 1;
      run_case(c, phase, 1, latency - cutoff_edge, t);
      tie_case_running = 0;
      // a tie needs the low ready less than two hclk periods after the answer
      if (t.acked && t.ack_edge == t.assert_edge + cutoff_edge && ready_fall_edge > t.ack_edge &&
          (ready_fall_edge - t.ack_edge) * SMP_PERIOD < 2.0 * hclk_period) begin
        tie_case_reachable++;
      end
    end else begin
      fail(t, "no answer from the sample side", "an answer in a transfer without reset", "no answer");
    end
    steer_synchronizers(0, 0, 0);
    case_note = "";
  endtask

  // a sample reset that begins `gap` edges after another ends, with transfers all through both
  task automatic double_reset(int phase, int gap);
    case_t cases [$];
    transfer_t results [$];
    bit done;
    int writes;
    logic [31:0] value;
    case_kind = KIND_DOUBLE_RESET;
    case_phase = phase;
    case_note = $sformatf(" %0d edges after the release", gap);
    done = 0;
    writes = 0;
    align_phase(phase);
    fork
      begin
        sample_reset_at(smp_edges + 4, RESET_EDGES);
        sample_reset_at(last_release_edge + gap, RESET_EDGES);
        done = 1;
      end
      begin
        while (!done) begin
          case_t c;
          transfer_t t;
          if (cases.size() % 2 == 0 && writes < 3 * WORDS) begin
            c = make_case(KIND_CHANNEL_WRITE);
            c.ch = writes % 3 == 0 ? 0 : writes % 3 == 1 ? 2 : 3;
            c.index = writes / 3;
            c.address = bank_address(c.ch, c.index, c.lane);
            writes++;
          end else begin
            c = make_case(KIND_TABLE_READ);
          end
          primary = 1;
          bridge_transfer(c.write, c.address, c.wdata, t);
          primary = 0;
          check_answer(c, t);
          cases.push_back(c);
          results.push_back(t);
        end
      end
    join
    wait_ready();
    foreach (cases[i]) begin
      resolve_word(cases[i], results[i]);
    end
    read_okay(table_address(0, 0), value);
    if (value !== table_image[0][31:0]) begin
      transfer_t none;
      none.assert_edge = -1;
      none.acked = 0;
      none.address = table_address(0, 0);
      fail(none, $sformatf("table reads %h after the resets", value), $sformatf("%h", table_image[0][31:0]));
    end
    case_note = "";
  endtask

  // an AHB reset `cut` hclk edges after the address phase, and a transfer in the first cycle after it
  task automatic ahb_reset_case(kind_t kind, int phase, int cut);
    case_t c;
    case_t after;
    transfer_t t;
    transfer_t next;
    bit [31:0] expected;
    case_kind = KIND_AHB_RESET;
    case_phase = phase;
    case_note = $sformatf(" of a %s, %0d hclk edges after the address phase", kind_name(kind), cut);
    c = make_case(kind);
    align_phase(phase);
    primary = 1;
    fork
      begin
        ahb_transfer(c.write, c.address, c.wdata, t);
        check_transfer(t);
      end
      begin
        @(transfer_started);
        repeat (cut) @(posedge hclk);
        #1.0;
        hresetn = 0;
        ahb_resets++;
        repeat (2) @(posedge hclk);
        #1.0;
        hresetn = 1;
        @(posedge hclk);
      end
    join
    // the read waits for the cut transfer, rather than failing
    after = c;
    after.write = 0;
    after.address = c.channel ? bank_address(c.ch, c.index, c.lane) : table_address(c.index, c.lane);
    bridge_transfer(0, after.address, 0, next);
    primary = 0;
    if (t.aborted && t.sent) begin
      cut_sent++;
    end else if (t.aborted) begin
      cut_dropped++;
    end
    if (!c.write || (t.aborted && !t.sent)) begin
      expected = c.model_rdata;
    end else begin
      expected = c.wdata;
    end
    if (next.error || next.hung || next.aborted) begin
      fail(next, "ERROR", "OKAY for the first transfer after the AHB reset", "AHB reset");
    end else if (next.rdata !== expected) begin
      fail(next, $sformatf("data %h", next.rdata), $sformatf("data %h (%s)", expected,
           !c.write ? "read" : t.aborted && !t.sent ? "dropped before it was sent" : "written"), "AHB reset");
    end
    if (!t.aborted) begin
      check_answer(c, t);
    end
    resolve_word(c, t);
    case_note = "";
  endtask

  // memories and the refused channel's program

  task automatic load_images();
    case_kind = KIND_SETUP;
    for (int ch = 0; ch < 4; ch++) begin
      for (int word = 0; word < WORDS; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          bank_image[ch][word][32 * lane +: 32] = next_random();
          write_okay(bank_address(ch, word, lane), bank_image[ch][word][32 * lane +: 32]);
        end
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      table_image[entry] = {next_random(), next_random()};
      write_okay(table_address(entry, 0), table_image[entry][31:0]);
      write_okay(table_address(entry, 1), table_image[entry][63:32]);
    end
    // entry 0 waits 2^32 cycles
    write_okay(channel_base(REFUSED_CHANNEL) + 32'h1000, 32'hffff_ffff);
    write_okay(channel_base(REFUSED_CHANNEL) + 32'h1004, 32'h2000_0000);
  endtask

  // summary

  task automatic report();
    int total;
    string line;
    longint late [3];
    longint draws [3];
    total = 0;
    $display("kind                   checked  answered OKAY  answered ERROR  not answered  aborted  OKAY pending  rst_n after ack  failures");
    for (int k = 0; k < KINDS; k++) begin
      if (checked[k] == 0) begin
        continue;
      end
      total += checked[k];
      $display("%-22s %7d  %13d  %14d  %12d  %7d  %12d  %6d to %6d  %8d", kind_name(kind_t'(k)), checked[k],
               answered_okay[k], answered_error[k], unanswered[k], aborted[k], pending_okay[k],
               ack_offset_low[k] > ack_offset_high[k] ? 0 : ack_offset_low[k],
               ack_offset_low[k] > ack_offset_high[k] ? 0 : ack_offset_high[k], fail_by_kind[k]);
    end
    $display("transfers checked %0d, sample resets %0d, AHB resets %0d", total, sample_resets, ahb_resets);
    $display("transfers cut by an AHB reset: %0d after their request was sent, %0d before", cut_sent, cut_dropped);
    $display("latest OKAY of a transfer pending at a sample reset: %0.2f clk_smp edges after rst_n was sampled low (%s), bound %0d",
             latest_okay, kind_name(kind_t'(latest_okay_kind)), OKAY_BOUND);
    $display("hclk period %0.3f ns, latest answer from the sample side at E%0d, cut-off edge E%0d", hclk_period,
             latest_ack, cutoff_edge);
    $display("answer and low ready out of their synchronizers on one hclk edge: %0d transfers, %0d ended OKAY, %0d answered OKAY (%0d in the tie case, with %0d answers at the cut-off edge, %0d of them within two hclk periods of the low ready)",
             ties, tie_okay, okay_ties, tie_case_ties, tie_case_cut_answers, tie_case_reachable);
    line = "";
    for (int n = 0; n <= READY_LOW_EDGES; n++) begin
      if (ready_fall[n] > 0) begin
        line = {line, $sformatf(" E%0d:%0d", n, ready_fall[n])};
      end
    end
    $display("tile_ready fell at (edge:count):%s", line);
    if (stopped) begin
      $display("stopped after %0d transfers without a response", hung_transfers);
      return;
    end
    if (tie_case_reachable > 0 && tie_case_ties == 0) begin
      bench_error("the tie case raised answers at the cut-off edge, but none left its synchronizer with the low ready");
    end
`ifdef CUTOFF
    if (cutoff_rises != sample_resets + 1) begin
      bench_error($sformatf("the cut-off seen by the answer registers rose %0d times in %0d sample resets and power-up",
                            cutoff_rises, sample_resets));
    end
`endif
    draws[0] = dut.u_bridge.u_seq_side.u_request_sync.changes;
    late[0] = dut.u_bridge.u_seq_side.u_request_sync.late_changes;
    draws[1] = dut.u_bridge.u_hclk_side.u_ack_sync.changes;
    late[1] = dut.u_bridge.u_hclk_side.u_ack_sync.late_changes;
    draws[2] = dut.u_bridge.u_hclk_side.u_ready_sync.changes;
    late[2] = dut.u_bridge.u_hclk_side.u_ready_sync.late_changes;
    $display("synchronizer changes (late): request %0d (%0d), ack %0d (%0d), ready %0d (%0d)", draws[0], late[0],
             draws[1], late[1], draws[2], late[2]);
    for (int s = 0; s < 3; s++) begin
      if (late[s] == 0 || late[s] == draws[s]) begin
        bench_error("a synchronizer never took both latencies");
      end
    end
    $display("outcome by rst_n edge after the earliest calibrated ack (columns %0d to %0d), one row a hclk phase:",
             OFFSET_FIRST, OFFSET_LAST);
    $display("  o OKAY, e answered ERROR, x not answered ERROR, ! failed, . rst_n before the address phase");
    for (int k = 0; k < SWEPT_KINDS; k++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        line = "";
        for (int offset = 0; offset < OFFSETS; offset++) begin
          line = {line, $sformatf("%c", outcome_map[k][phase][offset])};
        end
        $display("  %-22s phase %0d (%0.3f ns, ack at edge %0d): %s", kind_name(kind_t'(k)), phase,
                 phase_target[phase], ack_calibration[k][phase], line);
      end
    end
    // every clk_smp edge from the answer to three hclk cycles after it
    for (int k = 0; k < SWEPT_KINDS; k++) begin
      for (int offset = 1; offset <= COVER_LAST; offset++) begin
        if (!offset_seen[k][offset]) begin
          bench_error($sformatf("%s: no rst_n %0d edges after ack", kind_name(kind_t'(k)), offset));
        end
      end
    end
    foreach (fault_count[fault]) begin
      $display("faults %0d: %s", fault_count[fault], fault);
    end
    for (int k = 0; k < SWEPT_KINDS; k++) begin
      if (fail_by_kind[k] == 0) begin
        continue;
      end
      line = "";
      for (int offset = 0; offset < OFFSETS; offset++) begin
        if (fail_matrix[k][offset] > 0) begin
          line = {line, $sformatf(" %0d:%0d", offset + OFFSET_FIRST, fail_matrix[k][offset])};
        end
      end
      $display("failures of %s by rst_n edge after the calibrated ack (edge:count):%s", kind_name(kind_t'(k)), line);
    end
  endtask

  // run

  bit stopped = 0;

  task automatic run_cases();
    // power-up
    fork
      begin
        repeat (2) @(posedge hclk);
        #1.0;
        hresetn = 1;
      end
      begin
        repeat (RESET_EDGES) @(posedge clk_smp);
        #(SMP_PERIOD * 0.25);
        rst_n = 1;
        last_release_edge = smp_edges + 1;
      end
    join
    wait_ready();
    load_images();

    for (int k = 0; k < SWEPT_KINDS; k++) begin
      sweep(kind_t'(k));
    end
    for (int request_edges = 2; request_edges <= 3; request_edges++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        tie_case(KIND_CHANNEL_WRITE, phase, request_edges);
        tie_case(KIND_CHANNEL_READ, phase, request_edges);
        tie_case(KIND_TABLE_WRITE, phase, request_edges);
        tie_case(KIND_TABLE_READ, phase, request_edges);
      end
    end
    for (int phase = 1; phase < PHASES; phase += 5) begin
      for (int gap = 1; gap <= GAP_LAST; gap++) begin
        double_reset(phase, gap);
      end
    end
    for (int phase = 2; phase < PHASES; phase += 3) begin
      for (int cut = 0; cut <= CUT_LAST; cut++) begin
        ahb_reset_case(KIND_CHANNEL_WRITE, phase, cut);
        ahb_reset_case(KIND_TABLE_WRITE, phase, cut);
        ahb_reset_case(KIND_CHANNEL_READ, phase, cut);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h2545_f491 + 32'h1234_5677;
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_target[phase] = (phase + 0.5) * SEQ_PERIOD / PHASES;
    end
    for (int k = 0; k < KINDS; k++) begin
      ack_offset_low[k] = 1 << 30;
      ack_offset_high[k] = -(1 << 30);
    end
    for (int k = 0; k < SWEPT_KINDS; k++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          outcome_map[k][phase][offset] = "-";
        end
      end
    end

    // a design that stops answering would run every case to its time-out
    fork
      run_cases();
      begin
        wait (hung_transfers >= HUNG_LIMIT);
        stopped = 1;
      end
    join_any
    disable fork;

    case_kind = KIND_SETUP;
    report();
    if (bench_errors > 0 && !stopped) begin
      $display("DIRECTED ERROR %0d", bench_errors);
      $fatal(1, "directed bench could not run its cases");
    end else if (failures > 0) begin
      $display("DIRECTED FAIL %0d", failures);
      $fatal(1, "directed checks failed");
    end else begin
      $display("DIRECTED PASS");
      $finish;
    end
  end

endmodule
