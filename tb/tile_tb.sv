`timescale 1ns / 1ps

module tile_tb;
  import awg_model_pkg::*;

  // model runs this many clk_seq cycles behind the pins, and words are compared later still
  localparam int MODEL_LAG = 64;
  localparam int CHECK_LAG = 48;
  localparam int ERROR_LIMIT = 40;

  localparam bit [31:0] ADDRESS_SWAP = 32'h0000_0010;
  localparam bit [31:0] ADDRESS_TIME = 32'h0000_0014;
  localparam bit [31:0] ADDRESS_RUN_STATUS = 32'h0000_0018;
  localparam bit [31:0] ADDRESS_TABLE = 32'h0001_0000;

  // ports

  logic clk_smp = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  logic [31:0] fb_state = '0;
  logic fb_valid = 0;
  logic start_strobe = 0;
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
  logic hsel = 0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 0;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire hready;

  assign hready = hreadyout;

  gittern_tile dut (.*);

  wire [127:0] dac_words [CHANNELS];
  wire dac_clocks [CHANNELS];

  assign dac_words[0] = dac0_word;
  assign dac_words[1] = dac1_word;
  assign dac_words[2] = dac2_word;
  assign dac_words[3] = dac3_word;
  assign dac_clocks[0] = dac0_clk;
  assign dac_clocks[1] = dac1_clk;
  assign dac_clocks[2] = dac2_clk;
  assign dac_clocks[3] = dac3_clk;

  // run settings

  real period_ns = 0.66667;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int num_gen = 4;
  awg_model model;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new(4);
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      $finish;
    end
  endfunction

  // clocks

  longint smp_edges = 0;

  initial begin
    real next_time;
    #0;
    next_time = 0.0;
    forever begin
      next_time += period_ns / 2.0;
      #(next_time - $realtime);
      smp_edges++;
      clk_smp = 1;
      next_time += period_ns / 2.0;
      #(next_time - $realtime);
      clk_smp = 0;
    end
  end

  // hclk is given an odd offset so that its edges drift across clk_smp
  initial begin
    #1.371;
    forever begin
      hclk = 1;
      #2.5;
      hclk = 0;
      #2.5;
    end
  end

  // sample reset bookkeeping

  longint e0_edge = 64'sh3fff_ffff_ffff;
  longint assert_edge = 1;
  longint phase_reference = 0;
  bit phase_known = 0;
  bit epoch_live = 0;
  int epoch_count = 0;
  int ready_rises = 0;

  function automatic longint edge_relative();
    return smp_edges - e0_edge;
  endfunction

  // clk_seq cycle that the latest clk_smp edge belongs to
  function automatic longint now_cycle();
    longint relative;
    relative = edge_relative();
    if (!epoch_live || relative < 13) begin
      return -1;
    end
    return (relative - 13) / 2;
  endfunction

  // the dividers hold no value until their first alignment, so a four-state power-up is not judged
  function automatic bit in_reset_zone();
    return phase_known && epoch_count > 0 && smp_edges >= assert_edge + 16 && (!epoch_live || edge_relative() < 13);
  endfunction

  // divided clocks against the clk_smp count

  always @(negedge clk_smp) begin
    if (phase_known && smp_edges >= phase_reference + 9) begin
      longint since;
      bit expect_seq;
      bit expect_dac;
      since = smp_edges - phase_reference - 9;
      expect_seq = (since % 2) == 0;
      expect_dac = (since % 4) < 2;
      if (fb_clk !== expect_seq) begin
        fail($sformatf("fb_clk is %b after clk_smp edge E%0d, expected %b", fb_clk, smp_edges - phase_reference, expect_seq));
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (dac_clocks[ch] !== expect_dac) begin
          fail($sformatf("dac%0d_clk is %b after clk_smp edge E%0d, expected %b", ch, dac_clocks[ch],
                         smp_edges - phase_reference, expect_dac));
        end
      end
    end
    if (epoch_live && edge_relative() >= (epoch_count == 0 ? 13 : 0)) begin
      if (tile_ready !== (edge_relative() >= 17)) begin
        fail($sformatf("tile_ready is %b after edge E%0d", tile_ready, edge_relative()));
      end
    end
    else if (in_reset_zone() && tile_ready !== 1'b0) begin
      fail($sformatf("tile_ready is %b %0d clk_smp edges after rst_n was sampled low", tile_ready, smp_edges - assert_edge));
    end
  end

  always @(posedge tile_ready) begin
    ready_rises++;
  end

  // DAC word monitors

  longint observed_word_index [CHANNELS][$];
  bit [127:0] observed_word [CHANNELS][$];

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_monitor
    always @(negedge dac_clocks[ch]) begin
      if (epoch_live && edge_relative() >= 13 && $isunknown(dac_words[ch])) begin
        fail($sformatf("channel %0d DAC word %h is unknown", ch, dac_words[ch]));
      end
      if (epoch_live && edge_relative() >= 15) begin
        if ((edge_relative() - 15) % 4 == 0) begin
          observed_word_index[ch].push_back((edge_relative() - 15) / 4);
          observed_word[ch].push_back(dac_words[ch]);
        end
      end
      else if (in_reset_zone() && dac_words[ch] !== '0) begin
        fail($sformatf("channel %0d DAC word %h is not zero in sample reset", ch, dac_words[ch]));
      end
    end
  end

  // scoreboard

  longint window_first [CHANNELS];
  longint window_last [CHANNELS];
  longint window_cycles [CHANNELS];
  longint window_matches [CHANNELS];
  bit window_broken [CHANNELS];
  longint words_checked = 0;
  int mismatches_shown = 0;

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      window_first[ch] = -1;
      window_last[ch] = -1;
      window_cycles[ch] = 0;
      window_matches[ch] = 0;
      window_broken[ch] = 0;
    end
  end

  function automatic void check_word(int ch, longint m, bit [127:0] word);
    for (int half = 0; half < 2; half++) begin
      longint u;
      bit [63:0] got;
      bit [63:0] expected;
      int result;
      int matching;
      int active;
      u = 2 * m - 2 + half;
      got = word[64 * half +: 64];
      active = model.active_in_stream(ch, u);
      result = model.check_stream(ch, u, got, expected);
      matching = 0;
      for (int k = 0; k < 4; k++) begin
        if (got[16 * k +: 16] == expected[16 * k +: 16]) begin
          matching++;
        end
      end
      if (result < 0) begin
        fail($sformatf("channel %0d DAC word of cycle %0d (stream cycle %0d, bits %0d up): expected %h got %h",
                       ch, 2 * m, u, 64 * half, expected, got));
      end
      if (active == num_gen) begin
        if (window_first[ch] < 0) begin
          window_first[ch] = u;
        end
        else if (window_last[ch] != u - 1) begin
          window_broken[ch] = 1;
        end
        window_last[ch] = u;
        window_cycles[ch]++;
        window_matches[ch] += matching;
      end
    end
    words_checked++;
    if (m % 64 == 0) begin
      model.prune(ch, 2 * m - 8);
    end
  endfunction

  function automatic void check_words(longint limit);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      while (observed_word_index[ch].size() > 0 && 2 * observed_word_index[ch][0] <= limit) begin
        check_word(ch, observed_word_index[ch].pop_front(), observed_word[ch].pop_front());
      end
    end
  endfunction

  // checks that wait for the model to reach their window

  typedef enum int {
    DEFER_STATUS,
    DEFER_RUN_STATUS,
    DEFER_ACCESS
  } defer_kind_t;

  typedef struct {
    defer_kind_t kind;
    int channel;
    longint low;
    longint high;
    bit [31:0] value;
    response_t response;
    bit [31:0] address;
  } deferred_t;

  deferred_t deferred [$];

  function automatic void evaluate_deferred(bit all);
    for (int i = 0; i < deferred.size(); i++) begin
      deferred_t item;
      item = deferred[i];
      if (!all && item.high + STATUS_SLACK + 2 > model.model_time) begin
        continue;
      end
      case (item.kind)
        DEFER_STATUS: begin
          if (!model.status_possible(item.channel, item.low, item.high, item.value[1:0], int'(item.value[15:8]))) begin
            fail($sformatf("channel %0d STATUS read %h in cycles %0d to %0d, model status %b entry %0d at %0d",
                           item.channel, item.value, item.low, item.high, model.status_at(item.channel, item.low),
                           model.entry_at(item.channel, item.low), item.low));
          end
        end
        DEFER_RUN_STATUS: begin
          for (int ch = 0; ch < CHANNELS; ch++) begin
            if (!model.status_possible(ch, item.low, item.high, {item.value[4 + ch], item.value[ch]})) begin
              fail($sformatf("RUN_STATUS read %h in cycles %0d to %0d, channel %0d model status %b",
                             item.value, item.low, item.high, ch, model.status_at(ch, item.low)));
            end
          end
        end
        DEFER_ACCESS: begin
          response_t expected;
          expected = model.access_expected(item.channel, item.low, item.high);
          if (expected != RESPONSE_EITHER && expected != item.response) begin
            fail($sformatf("channel %0d memory access at %h in cycles %0d to %0d answered %s, expected %s",
                           item.channel, item.address, item.low, item.high, item.response.name(), expected.name()));
          end
        end
        default: ;
      endcase
      deferred.delete(i);
      i--;
    end
  endfunction

  // the checker also takes every word and check of the epoch before a sample reset or the end
  bit flush_pending = 0;

  initial begin : scoreboard
    forever begin
      @(posedge fb_clk or posedge flush_pending);
      if (flush_pending) begin
        if (now_cycle() >= 0) begin
          model.advance(now_cycle());
          check_words(64'sh3fff_ffff_ffff);
          evaluate_deferred(1);
        end
        for (int ch = 0; ch < CHANNELS; ch++) begin
          observed_word_index[ch].delete();
          observed_word[ch].delete();
        end
        deferred.delete();
        flush_pending = 0;
      end
      else if (now_cycle() >= 0) begin
        model.advance(now_cycle() - MODEL_LAG);
        check_words(model.model_time - CHECK_LAG);
        evaluate_deferred(0);
      end
    end
  end

  task automatic flush_epoch();
    flush_pending = 1;
    wait (flush_pending == 0);
  endtask

  // resets

  task automatic sample_reset(int low_edges);
    @(posedge clk_smp);
    #(period_ns * 0.25);
    flush_epoch();
    rst_n = 0;
    assert_edge = smp_edges + 1;
    epoch_live = 0;
    epoch_count++;
    repeat (low_edges) @(posedge clk_smp);
    #(period_ns * 0.25);
    rst_n = 1;
    e0_edge = smp_edges + 1;
    phase_reference = e0_edge;
    phase_known = 1;
    model.reset();
    epoch_live = 1;
  endtask

  task automatic ahb_reset(int low_cycles);
    @(posedge hclk);
    #1.0;
    hresetn = 0;
    repeat (low_cycles) @(posedge hclk);
    #1.0;
    hresetn = 1;
    @(posedge hclk);
  endtask

  bit hresetn_sampled = 0;

  always @(posedge hclk) begin
    hresetn_sampled <= hresetn;
  end

  // what the specification fixes of ID.ready after each hclk edge: tile_ready at three
  // edges in a row, and the first three cycles after hresetn is sampled high read 0
  typedef struct packed {
    bit settled;
    bit tile_high;
    bit tile_low;
  } ready_bound_t;

  longint hclk_edges = 0;
  int tile_high_edges = 0;
  int tile_low_edges = 0;
  bit hclk_released = 0;
  longint release_edge = 0;
  ready_bound_t ready_bound [longint];

  // set by an ID read of ready = 1, cleared when tile_ready falls or hresetn asserts
  bit ready_seen = 0;
  int ready_checks [2] = '{0, 0};

  always @(posedge hclk) begin
    ready_bound_t bound;
    hclk_edges++;
    if (tile_ready === 1'b1) begin
      tile_high_edges++;
      tile_low_edges = 0;
    end
    else begin
      tile_low_edges++;
      tile_high_edges = 0;
    end
    if (hresetn !== 1'b1) begin
      hclk_released = 0;
    end
    else if (!hclk_released) begin
      hclk_released = 1;
      release_edge = hclk_edges;
    end
    bound.settled = hclk_released && hclk_edges - release_edge >= 3;
    bound.tile_high = tile_high_edges >= 3;
    bound.tile_low = tile_low_edges >= 3;
    ready_bound[hclk_edges] = bound;
    if (ready_bound.exists(hclk_edges - 4000)) begin
      ready_bound.delete(hclk_edges - 4000);
    end
  end

  always @(negedge tile_ready or negedge hresetn) begin
    ready_seen = 0;
  end

  function automatic ready_bound_t bound_at(longint count);
    if (!ready_bound.exists(count)) begin
      return 3'b000;
    end
    return ready_bound[count];
  endfunction

  // 1 or 0 where the specification fixes ready after every edge from first to last, else 2
  function automatic int ready_expected(longint first, longint last);
    bit one;
    bit zero;
    one = 1;
    zero = 1;
    for (longint e = first; e <= last; e++) begin
      ready_bound_t bound;
      bound = bound_at(e);
      if (!(bound.settled && bound.tile_high)) begin
        one = 0;
      end
      if (bound.settled && !bound.tile_low) begin
        zero = 0;
      end
    end
    return one ? 1 : zero ? 0 : 2;
  endfunction

  // AHB-Lite master

  bit ahb_active = 0;
  int max_wait_states = 0;

  always @(negedge hclk) begin
    if (!hresetn_sampled && hresetn == 0) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      end
    end
    else if (!ahb_active && hresetn_sampled) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b on an idle bus", hreadyout, hresp));
      end
    end
  end

  // address phase edge, and the edge before the one that ends the transfer
  longint transfer_first_edge;
  longint transfer_last_edge;

  // address at the next falling hclk edge; everything is sampled at falling edges
  task automatic ahb_raw(input bit write, input bit [31:0] address, input bit [31:0] write_data, input bit [2:0] size,
                         output bit [31:0] read_data, output response_t response, output int waits);
    bit error_first;
    read_data = '0;
    waits = 0;
    error_first = 0;
    @(negedge hclk);
    if (!hresetn) begin
      response = RESPONSE_ABORTED;
      return;
    end
    transfer_first_edge = hclk_edges + 1;
    ahb_active = 1;
    hsel = 1;
    haddr = address;
    htrans = {1'b1, 1'($urandom_range(0, 1))};
    hwrite = write;
    hsize = size;
    hburst = 3'($urandom_range(0, 7));
    hprot = 4'($urandom);
    @(negedge hclk);
    hsel = $urandom_range(0, 1);
    htrans = 2'b00;
    haddr = $urandom;
    hwrite = $urandom_range(0, 1);
    hwdata = write ? write_data : $urandom;
    forever begin
      if (!hresetn) begin
        response = RESPONSE_ABORTED;
        hsel = 0;
        htrans = 2'b00;
        ahb_active = 0;
        return;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_first) begin
          fail($sformatf("ERROR to %h without its first cycle", address));
        end
        if (hresp !== 1'b1 && error_first) begin
          fail($sformatf("ERROR to %h not held in its second cycle", address));
        end
        response = hresp === 1'b1 ? RESPONSE_ERROR : RESPONSE_OKAY;
        read_data = hrdata;
        transfer_last_edge = hclk_edges;
        break;
      end
      if (hresp === 1'b1) begin
        if (error_first) begin
          fail($sformatf("ERROR to %h with hreadyout low in two cycles", address));
        end
        error_first = 1;
      end
      else if (error_first) begin
        fail($sformatf("ERROR to %h withdrawn", address));
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer to %h never completes", address));
        response = RESPONSE_ABORTED;
        break;
      end
      @(negedge hclk);
    end
    if (waits > max_wait_states) begin
      max_wait_states = waits;
    end
    @(posedge hclk);
    #0.5;
    hsel = 0;
    hwdata = $urandom;
    ahb_active = 0;
  endtask

  // transfer outcome of the last access, and whether a sample reset left its write unknown
  bit last_uncertain = 0;
  bit stop_loose = 0;
  bit resolving = 0;
  longint last_low;
  longint last_high;

  // one process runs every transfer, so that its checks are built once
  bit ahb_lock = 0;
  bit request_pending = 0;
  bit request_write;
  bit [31:0] request_address;
  bit [31:0] request_data;
  bit [2:0] request_size;
  bit [31:0] reply_data;
  response_t reply_response;

  task automatic ahb(input bit write, input bit [31:0] address, input bit [31:0] write_data, input bit [2:0] size,
                     output bit [31:0] read_data, output response_t response);
    while (ahb_lock) begin
      @(negedge ahb_lock);
    end
    ahb_lock = 1;
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_size = size;
    request_pending = 1;
    wait (request_pending == 0);
    read_data = reply_data;
    response = reply_response;
    ahb_lock = 0;
  endtask

  initial begin : ahb_server
    forever begin
      wait (request_pending == 1);
      ahb_execute(request_write, request_address, request_data, request_size, reply_data, reply_response);
      request_pending = 0;
    end
  end

  task automatic ahb_execute(input bit write, input bit [31:0] address, input bit [31:0] write_data, input bit [2:0] size,
                             output bit [31:0] read_data, output response_t response);
    target_t target;
    int ch;
    int bank;
    int index;
    int lane;
    int epoch_before;
    int rises_before;
    bit ready_before;
    longint low;
    longint high;
    int waits;
    bit structural;
    bit clean;
    bit dead;
    bit seen_before;
    ready_bound_t start_bound;
    awg_model::decode(address, target, ch, bank, index, lane);
    seen_before = ready_seen;
    epoch_before = epoch_count;
    rises_before = ready_rises;
    ready_before = tile_ready;
    low = now_cycle();
    ahb_raw(write, address, write_data, size, read_data, response, waits);
    high = now_cycle();
    last_low = low;
    last_high = high;
    last_uncertain = 0;
    if (response == RESPONSE_ABORTED) begin
      return;
    end
    structural = size != 3'd2 || address[1:0] != 2'b00 || target == TARGET_UNMAPPED ||
                 (write && awg_model::read_only(target));
    start_bound = bound_at(transfer_first_edge - 1);
    clean = epoch_before == epoch_count && (seen_before || start_bound.tile_high) && tile_ready &&
            rises_before == ready_rises && low >= 0;
    dead = (!ready_before && !tile_ready && rises_before == ready_rises) ||
           (start_bound.settled && start_bound.tile_low);
    if (structural) begin
      if (response != RESPONSE_ERROR) begin
        fail($sformatf("transfer to %h size %0d write %b answered OKAY, expected ERROR", address, size, write));
      end
      return;
    end
    if (target == TARGET_ID) begin
      if (response != RESPONSE_OKAY) begin
        fail("ID read answered ERROR");
      end
      else begin
        int ready;
        ready = ready_expected(transfer_first_edge, transfer_last_edge);
        if ({read_data[31:5], read_data[3:0]} != {16'h4757, 8'h01, 3'h0, 4'(num_gen)}) begin
          fail($sformatf("ID reads %h", read_data));
        end
        if (ready != 2) begin
          ready_checks[ready]++;
        end
        if (ready != 2 && read_data[4] != ready[0]) begin
          fail($sformatf("ID reads ready %b, expected %0d (tile_ready %b for %0d hclk edges, %0d edges since hresetn)",
                         read_data[4], ready, tile_ready, tile_ready ? tile_high_edges : tile_low_edges,
                         hclk_released ? hclk_edges - release_edge : -1));
        end
        if (read_data[4]) begin
          ready_seen = tile_ready;
        end
      end
      if (waits != 1) begin
        fail($sformatf("ID read took %0d wait states", waits));
      end
      return;
    end
    if (dead) begin
      if (response != RESPONSE_ERROR) begin
        fail($sformatf("transfer to %h answered OKAY while tile_ready was low", address));
      end
      return;
    end
    if (!clean) begin
      last_uncertain = 1;
      if (epoch_before != epoch_count && smp_edges > assert_edge + 40 && response == RESPONSE_OKAY) begin
        fail($sformatf("transfer to %h pending at a sample reset answered OKAY %0d clk_smp cycles after it",
                       address, smp_edges - assert_edge));
      end
      return;
    end
    case (target)
      TARGET_SWAP: begin
        if (response != RESPONSE_OKAY) begin
          fail("FPT_SWAP access answered ERROR");
        end
        else if (write) begin
          model.note_store(high, STORE_ARM, 0, 0, 0, 0, write_data);
        end
        else if (read_data != {30'b0, model.now_active, model.now_armed}) begin
          fail($sformatf("FPT_SWAP reads %h, expected armed %b active %b", read_data, model.now_armed, model.now_active));
        end
      end
      TARGET_TIME: begin
        if (response != RESPONSE_OKAY) begin
          fail("TIME read answered ERROR");
        end
        else if (longint'(read_data) < low || longint'(read_data) > high) begin
          fail($sformatf("TIME reads %0d in cycles %0d to %0d", read_data, low, high));
        end
      end
      TARGET_RUN_STATUS: begin
        deferred_t item;
        if (response != RESPONSE_OKAY) begin
          fail("RUN_STATUS read answered ERROR");
        end
        item.kind = DEFER_RUN_STATUS;
        item.channel = 0;
        item.low = low;
        item.high = high;
        item.value = read_data;
        item.response = response;
        item.address = address;
        deferred.push_back(item);
      end
      TARGET_TABLE: begin
        if (response != (model.now_armed ? RESPONSE_ERROR : RESPONSE_OKAY)) begin
          fail($sformatf("table access at %h answered %s with a swap armed %b", address, response.name(), model.now_armed));
        end
        if (response == RESPONSE_OKAY) begin
          if (write) begin
            model.note_store(high, STORE_TABLE, 0, int'(!model.now_active), index, lane, write_data);
          end
          else if (!resolving && read_data != model.image_table[!model.now_active][index][32 * lane +: 32]) begin
            fail($sformatf("table entry %0d lane %0d reads %h, expected %h", index, lane, read_data,
                           model.image_table[!model.now_active][index][32 * lane +: 32]));
          end
        end
      end
      TARGET_CTRL: begin
        if (response != RESPONSE_OKAY) begin
          fail($sformatf("channel %0d CTRL access answered ERROR", ch));
        end
        else if (write) begin
          model.note_store(high, STORE_ENABLE, ch, 0, 0, 0, write_data);
        end
        else if (read_data != {31'b0, model.now_enable[ch]}) begin
          fail($sformatf("channel %0d CTRL reads %h", ch, read_data));
        end
      end
      TARGET_STOP: begin
        if (response != RESPONSE_OKAY) begin
          fail($sformatf("channel %0d STOP access answered ERROR", ch));
        end
        else if (write) begin
          model.note_stop(ch, low, high, stop_loose);
        end
        else if (read_data != 0) begin
          fail($sformatf("channel %0d STOP reads %h", ch, read_data));
        end
      end
      TARGET_STATUS: begin
        deferred_t item;
        if (response != RESPONSE_OKAY) begin
          fail($sformatf("channel %0d STATUS read answered ERROR", ch));
        end
        item.kind = DEFER_STATUS;
        item.channel = ch;
        item.low = low;
        item.high = high;
        item.value = read_data;
        item.response = response;
        item.address = address;
        deferred.push_back(item);
      end
      TARGET_COMMAND, TARGET_BANK: begin
        deferred_t item;
        item.kind = DEFER_ACCESS;
        item.channel = ch;
        item.low = low;
        item.high = high;
        item.value = read_data;
        item.response = response;
        item.address = address;
        deferred.push_back(item);
        if (response == RESPONSE_OKAY) begin
          if (write) begin
            model.note_store(model.store_stamp(ch, low, high), target == TARGET_BANK ? STORE_BANK : STORE_COMMAND,
                             ch, bank, index, lane, write_data);
          end
          else begin
            bit [31:0] expected;
            expected = target == TARGET_BANK ? model.image_bank[ch][bank][index][32 * lane +: 32]
                                             : model.image_command[ch][index][32 * lane +: 32];
            if (!resolving && read_data != expected) begin
              fail($sformatf("channel %0d read at %h gives %h, expected %h", ch, address, read_data, expected));
            end
          end
        end
      end
      default: ;
    endcase
  endtask


  // back-to-back writes with each address phase in the last cycle of the previous data phase
  task automatic ahb_pipelined_writes(bit [31:0] addresses [$], bit [31:0] values [$]);
    int waits;
    while (ahb_lock) begin
      @(negedge ahb_lock);
    end
    ahb_lock = 1;
    @(negedge hclk);
    ahb_active = 1;
    hsel = 1;
    haddr = addresses[0];
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'd2;
    @(negedge hclk);
    foreach (addresses[k]) begin
      hwdata = values[k];
      if (k + 1 < addresses.size()) begin
        haddr = addresses[k + 1];
        htrans = 2'b10;
        hsel = 1;
      end
      else begin
        haddr = $urandom;
        htrans = 2'b00;
        hsel = 0;
      end
      waits = 0;
      while (hreadyout !== 1'b1 && waits < 400) begin
        if (hresp !== 1'b0) begin
          fail($sformatf("pipelined write to %h answered ERROR", addresses[k]));
        end
        waits++;
        @(negedge hclk);
      end
      if (hresp !== 1'b0) begin
        fail($sformatf("pipelined write to %h answered ERROR", addresses[k]));
      end
      @(negedge hclk);
    end
    ahb_active = 0;
    ahb_lock = 0;
  endtask

  // addresses

  function automatic bit [31:0] channel_base(int ch);
    return 32'h0010_0000 + 32'h0001_0000 * ch;
  endfunction

  function automatic bit [31:0] bank_address(int ch, int bank, int word, int lane);
    return channel_base(ch) + 32'h4000 + 32'h1000 * bank + 16 * word + 4 * lane;
  endfunction

  function automatic bit [31:0] command_address(int ch, int entry, int lane);
    return channel_base(ch) + 32'h1000 + 8 * entry + 4 * lane;
  endfunction

  function automatic bit [31:0] table_address(int entry, int lane);
    return ADDRESS_TABLE + 8 * entry + 4 * lane;
  endfunction

  // transfers with a fixed expectation

  task automatic write_expect(bit [31:0] address, bit [31:0] data, response_t expected);
    bit [31:0] read_data;
    response_t response;
    ahb(1, address, data, 3'd2, read_data, response);
    if (expected != RESPONSE_EITHER && response != expected) begin
      fail($sformatf("write of %h to %h answered %s, expected %s", data, address, response.name(), expected.name()));
    end
  endtask

  task automatic read_expect(bit [31:0] address, response_t expected, output bit [31:0] data);
    response_t response;
    ahb(0, address, 0, 3'd2, data, response);
    if (expected != RESPONSE_EITHER && response != expected) begin
      fail($sformatf("read of %h answered %s, expected %s", address, response.name(), expected.name()));
    end
  endtask

  task automatic write_okay(bit [31:0] address, bit [31:0] data);
    write_expect(address, data, RESPONSE_OKAY);
  endtask

  task automatic read_check(bit [31:0] address);
    bit [31:0] data;
    read_expect(address, RESPONSE_OKAY, data);
  endtask

  // stimulus on clk_seq

  task automatic cycle_start();
    @(posedge fb_clk);
    #(period_ns * 0.25);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge fb_clk);
  endtask

  task automatic pulse_start(output longint cycle);
    cycle_start();
    start_strobe = 1;
    cycle = now_cycle();
    model.note_start(cycle);
    cycle_start();
    start_strobe = 0;
  endtask

  task automatic pulse_feedback(bit [31:0] state, output longint cycle);
    cycle_start();
    fb_valid = 1;
    fb_state = state;
    cycle = now_cycle();
    model.note_feedback(cycle, state);
    cycle_start();
    fb_valid = 0;
    fb_state = $urandom;
  endtask

  // polls ID until ready is 1, so the caller's next transfer starts in the next hclk cycle
  int ready_polls = 0;

  task automatic wait_ready();
    bit [31:0] id;
    for (int polls = 0; polls < 200; polls++) begin
      read_expect(32'h0000_0000, RESPONSE_OKAY, id);
      ready_polls++;
      if (id[4] === 1'b1) begin
        return;
      end
    end
    fail("ID never reads ready");
  endtask

  // memories

  function automatic bit [31:0] random_lane(bit positive);
    bit [15:0] in_phase;
    bit [15:0] quadrature;
    in_phase = positive ? 16'($urandom_range(2000, 30000)) : 16'($urandom);
    quadrature = 16'($urandom);
    return {quadrature, in_phase};
  endfunction

  task automatic load_bank(int ch, int bank, int first, int count, bit positive);
    for (int w = first; w < first + count; w++) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_okay(bank_address(ch, bank, w % 256, lane), random_lane(positive));
      end
    end
  endtask

  task automatic load_program(int ch, bit [63:0] commands [$], int first = 0);
    foreach (commands[i]) begin
      write_okay(command_address(ch, (first + i) % 256, 0), commands[i][31:0]);
      write_okay(command_address(ch, (first + i) % 256, 1), commands[i][63:32]);
    end
  endtask

  task automatic load_table(int entry, bit [63:0] value);
    write_okay(table_address(entry, 0), value[31:0]);
    write_okay(table_address(entry, 1), value[63:32]);
  endtask

  task automatic set_enable(int ch, bit value);
    write_okay(channel_base(ch), {31'b0, value});
  endtask

  task automatic stop_channel(int ch);
    write_okay(channel_base(ch) + 4, $urandom);
  endtask

  // polls STATUS until the channel is stopped and idle
  task automatic wait_idle(int ch);
    bit [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      read_expect(channel_base(ch) + 8, RESPONSE_OKAY, status);
      if (status[1:0] == 2'b00) begin
        return;
      end
    end
    fail($sformatf("channel %0d never became idle (model: running %b, entry %0d, waiting for feedback %b)", ch,
                   model.running[ch], model.pc[ch], model.waiting[ch]));
  endtask

  task automatic wait_all_idle();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      wait_idle(ch);
    end
  endtask

  task automatic power_up();
    bit [31:0] id;
    rst_n = 0;
    hresetn = 0;
    assert_edge = 1;
    fork
      begin
        repeat (2) @(posedge hclk);
        #1.0;
        hresetn = 1;
      end
      begin
        repeat (64) @(posedge clk_smp);
        #(period_ns * 0.25);
        rst_n = 1;
        e0_edge = smp_edges + 1;
        phase_reference = e0_edge;
        phase_known = 1;
        epoch_live = 1;
      end
    join
    @(posedge hclk);
    @(negedge hclk);
    transfer_first_edge = hclk_edges + 1;
    ahb_active = 1;
    hsel = 1;
    haddr = 0;
    htrans = 2'b10;
    hwrite = 0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    id = hrdata;
    transfer_last_edge = hclk_edges;
    @(posedge hclk);
    #0.5;
    ahb_active = 0;
    if (id[31:8] != 24'h4757_01 || id[7:5] != 0 || id[3:0] == 0 || id[3:0] > 4) begin
      fail($sformatf("ID reads %h", id));
    end
    if (ready_expected(transfer_first_edge, transfer_last_edge) != 2 &&
        id[4] != ready_expected(transfer_first_edge, transfer_last_edge)) begin
      fail($sformatf("ID reads ready %b at power-up", id[4]));
    end
    num_gen = int'(id[3:0]);
    model.num_gen = num_gen;
    model.reset();
    $display("run %s seed %0d: NUM_GEN %0d, clk_smp period %0.5f ns", test_name, seed, num_gen, period_ns);
    wait_ready();
  endtask

  task automatic finish_run();
    wait_cycles(MODEL_LAG + CHECK_LAG + 40);
    flush_epoch();
    if (model.errors > 0) begin
      errors += model.errors;
    end
    $display("words checked %0d, longest AHB wait %0d hclk cycles", words_checked, max_wait_states);
    $display("ID reads %0d while polling, ready fixed at 0 in %0d and at 1 in %0d", ready_polls, ready_checks[0],
             ready_checks[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // workload: every generator of every channel back to back

  task automatic test_workload();
    bit [63:0] commands [$];
    longint start_cycle;
    int words;
    int repeats;
    real least;
    words = 8;
    repeats = 110;
    for (int entry = 0; entry < 16; entry++) begin
      load_table(entry, {32'($urandom), 32'($urandom_range(0, 32'h0800_0000))});
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        load_bank(ch, bank, 0, words, 0);
      end
      commands.delete();
      for (int g = 0; g < num_gen; g++) begin
        commands.push_back(cmd_setfreq(g, 4 * ch + g));
        commands.push_back(cmd_setamp(g, $urandom_range(0, 1) ? $urandom_range(16'h4000, 16'h7fff)
                                                               : -$urandom_range(16'h4000, 16'h7fff)));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        commands.push_back(cmd_play(bank, 0, words));
      end
      commands.push_back(cmd_loop(0, repeats, commands.size() - BANKS));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end
    write_okay(ADDRESS_SWAP, 1);
    pulse_start(start_cycle);
    wait_cycles(200);
    read_check(ADDRESS_RUN_STATUS);
    read_check(ADDRESS_TIME);
    wait_cycles(repeats * words * BANKS / num_gen);
    wait_all_idle();
    wait_cycles(MODEL_LAG + CHECK_LAG + 40);
    flush_epoch();
    least = 1.0e9;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      real figure;
      if (window_cycles[ch] < 400 || window_broken[ch]) begin
        fail($sformatf("channel %0d has no sustained window (%0d stream cycles, broken %b)", ch, window_cycles[ch],
                       window_broken[ch]));
        figure = 0.0;
      end
      else begin
        figure = real'(window_matches[ch]) / (2.0 * real'(window_cycles[ch]));
      end
      $display("channel %0d: window stream cycles %0d to %0d, %0d matching samples, %0.4f per clk_smp cycle", ch,
               window_first[ch], window_last[ch], window_matches[ch], figure);
      if (figure < least) begin
        least = figure;
      end
    end
    $display("FIGURE channel_samples_per_smp_cycle %0.3f", least);

    // a second play issued two, one and no cycles before the first one's last word is read
    for (int ch = 0; ch < CHANNELS; ch++) begin
      commands.delete();
      for (int gap = 1; gap <= 3; gap++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          commands.push_back(cmd_play(bank, 0, words));
        end
        commands.push_back(cmd_wait(gap));
        for (int bank = 0; bank < BANKS; bank++) begin
          commands.push_back(cmd_play(bank, gap, 3));
        end
        commands.push_back(cmd_wait(20));
      end
      commands.push_back(cmd_halt());
      load_program(ch, commands);
    end
    pulse_start(start_cycle);
    wait_all_idle();
  endtask

  // feedback latency from fb_valid at the pins to the first changed DAC word

  function automatic longint first_nonzero_word(int ch, longint after_cycle);
    foreach (observed_word_index[ch][i]) begin
      if (2 * observed_word_index[ch][i] > after_cycle && observed_word[ch][i] != '0) begin
        return 2 * observed_word_index[ch][i];
      end
    end
    return -1;
  endfunction

  task automatic test_feedback();
    bit [63:0] commands [$];
    longint start_cycle;
    longint feedback_cycle;
    longint worst;
    longint latency;
    bit [31:0] state;
    worst = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_bank(ch, 0, 0, 8, 1);
      load_bank(ch, 1, 0, 4, 1);
      commands.delete();
      commands.push_back(cmd_setamp(0, 16'h7fff));
      commands.push_back(cmd_setamp(1, 16'h6000));
      commands.push_back(cmd_branch(1, 1, 5, 4));
      commands.push_back(cmd_halt());
      commands.push_back(cmd_play(0, 0, 8));
      commands.push_back(cmd_branch(1, 0, 9, 7));
      commands.push_back(cmd_halt());
      commands.push_back(cmd_play(0, 2, 6));
      commands.push_back(cmd_branch(0, 1, 17, 10));
      commands.push_back(cmd_halt());
      commands.push_back(cmd_play(1, 0, 4));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end

    // even and odd feedback cycles
    for (int trial = 0; trial < 4; trial++) begin
      pulse_start(start_cycle);
      wait_cycles(24 + trial);
      state = $urandom;
      state[5] = 1;
      pulse_feedback(state, feedback_cycle);
      wait_cycles(30);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        latency = first_nonzero_word(ch, feedback_cycle) - feedback_cycle;
        if (first_nonzero_word(ch, feedback_cycle) < 0) begin
          fail($sformatf("channel %0d shows no word after feedback in cycle %0d", ch, feedback_cycle));
        end
        else begin
          $display("channel %0d: feedback in cycle %0d, first changed DAC word in cycle %0d, latency %0d", ch,
                   feedback_cycle, feedback_cycle + latency, latency);
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
      wait_cycles(10 + trial);
      state = $urandom;
      state[9] = 0;
      state[17] = trial[0];
      pulse_feedback(state, feedback_cycle);
      wait_all_idle();
    end

    // a feedback three cycles before the waiting branch counts, four before does not
    for (int offset = 3; offset <= 7; offset++) begin
      pulse_start(start_cycle);
      while (now_cycle() < start_cycle + 9 - offset) begin
        cycle_start();
      end
      state = $urandom;
      state[5] = offset[0];
      pulse_feedback(state, feedback_cycle);
      wait_cycles(20);
      state[5] = 0;
      pulse_feedback(state, feedback_cycle);
      wait_cycles(20);
      state[9] = 1;
      pulse_feedback(state, feedback_cycle);
      wait_all_idle();
    end

    $display("FIGURE feedback_latency_cycles %0d", worst);
    if (worst > 18) begin
      fail($sformatf("feedback latency %0d cycles is above the limit of 18", worst));
    end

    // every state bit at 0 and at 1, each deciding whether one play is skipped
    for (int ch = 0; ch < CHANNELS; ch++) begin
      commands.delete();
      commands.push_back(cmd_setamp(0, 16'h7fff));
      for (int b = 0; b < 32; b++) begin
        commands.push_back(cmd_branch(0, b % 2, b, 2 * b + 3));
        commands.push_back(cmd_play(0, b % 8, 1));
      end
      commands.push_back(cmd_halt());
      load_program(ch, commands);
    end
    state = $urandom;
    for (int trial = 0; trial < 2; trial++) begin
      pulse_feedback(trial == 0 ? state : ~state, feedback_cycle);
      pulse_start(start_cycle);
      wait_all_idle();
    end
  endtask

  // programs that keep every channel playing for a while

  task automatic load_long_play(int repeats);
    bit [63:0] commands [$];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_bank(ch, 0, 0, 8, 1);
      load_bank(ch, 1, 0, 8, 0);
      commands.delete();
      commands.push_back(cmd_setamp(0, 16'h7fff));
      commands.push_back(cmd_setamp(1, $urandom_range(16'h2000, 16'h7fff)));
      commands.push_back(cmd_play(0, 0, 8));
      commands.push_back(cmd_play(1, 0, 8));
      commands.push_back(cmd_loop(0, repeats, 2));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end
  endtask

  // resolves a bank word that a reset may or may not have written
  // outcome: OKAY written, ERROR unchanged, EITHER one of them
  task automatic resolve_bank_word(int ch, int bank, int word, int lane, bit [31:0] written, response_t outcome);
    bit [31:0] value;
    bit [127:0] image;
    image = model.image_bank[ch][bank][word];
    for (int l = 0; l < 4; l++) begin
      resolving = 1;
      read_expect(bank_address(ch, bank, word, l), RESPONSE_OKAY, value);
      resolving = 0;
      if (l == lane) begin
        if ((outcome == RESPONSE_OKAY && value != written) || (outcome == RESPONSE_ERROR && value != image[32 * l +: 32]) ||
            (value != written && value != image[32 * l +: 32])) begin
          fail($sformatf("channel %0d bank %0d word %0d lane %0d reads %h after a reset, written %h, old %h, outcome %s",
                         ch, bank, word, l, value, written, image[32 * l +: 32], outcome.name()));
        end
        image[32 * l +: 32] = value;
      end
      else if (value != image[32 * l +: 32]) begin
        fail($sformatf("channel %0d bank %0d word %0d lane %0d changed to %h by a write to lane %0d", ch, bank, word, l,
                       value, lane));
      end
    end
    model.force_bank(ch, bank, word, image);
  endtask

  task automatic resolve_table_word(int entry, int lane, bit [31:0] written);
    bit [31:0] value;
    bit [63:0] image;
    int shadow;
    shadow = int'(!model.now_active);
    image = model.image_table[shadow][entry];
    resolving = 1;
    read_expect(table_address(entry, lane), RESPONSE_OKAY, value);
    resolving = 0;
    if (value != written && value != image[32 * lane +: 32]) begin
      fail($sformatf("table entry %0d lane %0d reads %h after an AHB reset, written %h, old %h", entry, lane, value,
                     written, image[32 * lane +: 32]));
    end
    image[32 * lane +: 32] = value;
    model.force_table(shadow, entry, image);
  endtask

  // sample reset alone

  task automatic test_sample_reset();
    bit [63:0] commands [$];
    int answered_okay;
    int written_after_error;
    int epoch;
    longint start_cycle;
    longint cycle;
    bit [31:0] data;
    response_t response;

    // in mid-play, with a transfer at the reset and one in the first cycle after it
    load_table_block();
    load_long_play(40);
    pulse_start(start_cycle);
    wait_cycles(150);
    epoch = epoch_count;
    fork
      begin
        sample_reset(64);
        wait_ready();
        write_okay(bank_address(0, 2, 0, 0), 32'h1234_5678);
      end
      begin
        wait_cycles(4);
        read_expect(channel_base(1), RESPONSE_EITHER, data);
        while (epoch_count == epoch || !epoch_live) begin
          read_expect(32'h0000_0000, RESPONSE_OKAY, data);
        end
      end
    join
    read_check(bank_address(0, 2, 0, 0));
    read_check(channel_base(0));
    read_check(ADDRESS_SWAP);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_check(channel_base(ch) + 8);
    end

    // a long reset with transfers well inside it
    fork
      sample_reset(240);
      begin
        wait_cycles(8);
        read_expect(channel_base(3) + 8, RESPONSE_ERROR, data);
        write_expect(table_address(9, 1), $urandom, RESPONSE_ERROR);
        read_expect(ADDRESS_TIME, RESPONSE_EITHER, data);
        read_check(32'h0000_0000);
      end
    join
    wait_ready();
    read_check(table_address(9, 1));

    // feedback and start while tile_ready is low are ignored
    sample_reset(64);
    while (now_cycle() < 0) begin
      @(posedge clk_smp);
    end
    #(period_ns * 0.25);
    for (int i = 0; i < 2; i++) begin
      if (i > 0) begin
        cycle_start();
      end
      fb_valid = 1;
      fb_state = '1;
      start_strobe = 1;
      model.note_feedback(now_cycle(), '1);
      model.note_start(now_cycle());
    end
    cycle_start();
    fb_valid = 0;
    start_strobe = 0;
    wait_ready();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      commands.delete();
      commands.push_back(cmd_setamp(0, 16'h7fff));
      commands.push_back(cmd_branch(0, 1, 3, 3));
      commands.push_back(cmd_play(0, 0, 4));
      commands.push_back(cmd_play(0, 4, 4));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end
    pulse_start(start_cycle);
    wait_all_idle();

    // in mid-load, asserted in each clk_seq cycle of the transfer
    answered_okay = 0;
    written_after_error = 0;
    for (int step = 0; step < 40; step++) begin
      bit uncertain;
      int ch;
      int word;
      int lane;
      bit [31:0] written;
      ch = step % CHANNELS;
      word = $urandom_range(0, 7);
      lane = $urandom_range(0, 3);
      written = $urandom;
      fork
        begin
          bit [31:0] read_data;
          ahb(1, bank_address(ch, 1, word, lane), written, 3'd2, read_data, response);
          uncertain = last_uncertain;
        end
        begin
          repeat (2 * step + 1) @(posedge clk_smp);
          sample_reset(64);
        end
      join
      wait_ready();
      if (uncertain && response == RESPONSE_ERROR) begin
        resolve_bank_word(ch, 1, word, lane, written, RESPONSE_EITHER);
      end
      else begin
        resolve_bank_word(ch, 1, word, lane, written, response);
      end
      if (response == RESPONSE_OKAY) begin
        answered_okay++;
      end
      else if (model.image_bank[ch][1][word][32 * lane +: 32] == written) begin
        written_after_error++;
      end
    end
    $display("reset sweep over a load: %0d answered OKAY, %0d answered ERROR with the word written, %0d without",
             answered_okay, written_after_error, 40 - answered_okay - written_after_error);

    // the channels play correctly after all of it
    load_long_play(3);
    pulse_start(start_cycle);
    wait_all_idle();
  endtask

  // AHB reset alone, in mid-traffic while every channel plays

  task automatic load_table_block();
    for (int entry = 0; entry < 16; entry++) begin
      load_table(entry, {32'($urandom), 32'($urandom)});
    end
  endtask

  task automatic test_ahb_reset();
    longint start_cycle;
    load_table_block();
    load_long_play(60);
    pulse_start(start_cycle);
    wait_cycles(20);
    for (int step = 0; step < 12; step++) begin
      int entry;
      int lane;
      bit [31:0] written;
      bit [31:0] read_data;
      response_t response;
      bit aborted;
      entry = $urandom_range(0, 15);
      lane = $urandom_range(0, 1);
      written = $urandom;
      aborted = 0;
      fork
        begin
          if (step % 3 == 2) begin
            ahb(0, channel_base(step % 4) + 8, 0, 3'd2, read_data, response);
          end
          else begin
            ahb(1, table_address(entry, lane), written, 3'd2, read_data, response);
          end
          aborted = response == RESPONSE_ABORTED;
        end
        begin
          repeat (step) @(posedge hclk);
          ahb_reset(2);
          if (step % 2 == 0) begin
            read_check(32'h0000_0000);
          end
          read_check(ADDRESS_TIME);
        end
      join
      if (step % 3 != 2) begin
        if (aborted) begin
          resolve_table_word(entry, lane, written);
        end
        else begin
          read_check(table_address(entry, lane));
        end
      end
      read_check(channel_base(step % 4) + 8);
    end
    read_check(ADDRESS_RUN_STATUS);
    wait_all_idle();
  endtask

  // both resets together

  task automatic test_both_resets();
    longint start_cycle;
    bit [31:0] data;
    load_table_block();
    load_long_play(30);
    pulse_start(start_cycle);
    wait_cycles(60);
    for (int step = 0; step < 6; step++) begin
      bit [31:0] written;
      response_t response;
      int entry;
      entry = $urandom_range(0, 15);
      written = $urandom;
      fork
        begin
          bit [31:0] read_data;
          ahb(1, table_address(entry, 0), written, 3'd2, read_data, response);
        end
        begin
          repeat (3 * step) @(posedge clk_smp);
          fork
            sample_reset(64);
            begin
              ahb_reset(2);
              read_expect(32'h0000_0000, RESPONSE_OKAY, data);
              read_expect(channel_base(step % 4), RESPONSE_EITHER, data);
            end
          join
        end
      join
      wait_ready();
      read_check(ADDRESS_TIME);
      resolve_table_word(entry, 0, written);
      load_long_play(4);
      pulse_start(start_cycle);
      wait_cycles(40 + 7 * step);
    end
    wait_all_idle();
  endtask

  // start strobe at every cycle offset of a memory load

  task automatic test_start_load();
    bit [63:0] commands [$];
    longint start_cycle;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_bank(ch, 0, 0, 16, 0);
      commands.delete();
      commands.push_back(cmd_setamp(0, 16'h7fff));
      commands.push_back(cmd_play(0, 0, 8));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end
    for (int offset = -24; offset <= 40; offset++) begin
      int ch;
      int word;
      int lane;
      bit [31:0] address;
      bit [31:0] written;
      ch = (offset + 24) % CHANNELS;
      if (offset % 2 == 0) begin
        bit [63:0] command;
        command = model.image_command[ch][1];
        command[55:48] = command[55:48] ^ 8'h08;
        address = command_address(ch, 1, 1);
        written = command[63:32];
      end
      else begin
        word = $urandom_range(0, 7);
        lane = $urandom_range(0, 3);
        address = bank_address(ch, 0, word, lane);
        written = $urandom;
      end
      fork
        begin
          bit [31:0] read_data;
          response_t response;
          wait_cycles(24);
          ahb(1, address, written, 3'd2, read_data, response);
        end
        begin
          wait_cycles(24 + offset);
          pulse_start(start_cycle);
        end
      join
      wait_all_idle();
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_check(command_address(ch, 1, 1));
      for (int word = 0; word < 8; word++) begin
        read_check(bank_address(ch, 0, word, $urandom_range(0, 3)));
      end
    end
  endtask

  // load, run, halt, reload, run, and the stop register

  task automatic test_stop_halt();
    bit [63:0] commands [$];
    longint start_cycle;
    longint feedback_cycle;
    bit [31:0] data;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_bank(ch, 0, 0, 8, 1);
      load_bank(ch, 1, 0, 8, 0);
      commands.delete();
      commands.push_back(cmd_setamp(0, 16'h7fff));
      commands.push_back(cmd_setamp(1, 16'h5000));
      commands.push_back(cmd_play(0, 0, 8));
      commands.push_back(cmd_play(1, 0, 8));
      commands.push_back(cmd_loop(0, 3, 2));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end
    pulse_start(start_cycle);
    wait_all_idle();

    // reload while stopped and run again
    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_bank(ch, 0, 2, 4, 1);
      commands.delete();
      commands.push_back(cmd_setamp(1, 16'h7000));
      commands.push_back(cmd_play(1, 0, 8));
      commands.push_back(cmd_wait(5 + ch));
      commands.push_back(cmd_play(0, 1, 7));
      commands.push_back(cmd_play(1, 3, 2));
      commands.push_back(cmd_loop(ch % 2, 0, 0));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
    end
    pulse_start(start_cycle);
    wait_all_idle();

    // stop in mid-play; memory refused while running
    for (int ch = 0; ch < CHANNELS; ch++) begin
      commands.delete();
      commands.push_back(cmd_setamp(0, 16'h7fff));
      commands.push_back(cmd_play(0, 0, 8));
      commands.push_back(cmd_loop(0, 200, 1));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
    end
    pulse_start(start_cycle);
    wait_cycles(40);
    write_expect(bank_address(1, 0, 3, 2), $urandom, RESPONSE_ERROR);
    read_expect(command_address(2, 1, 0), RESPONSE_ERROR, data);
    read_check(channel_base(0) + 8);
    stop_channel(0);
    wait_cycles(30);
    read_check(channel_base(0) + 8);
    read_check(ADDRESS_RUN_STATUS);
    stop_channel(2);
    wait_cycles(17);
    stop_channel(1);
    stop_channel(3);
    wait_cycles(40);
    read_check(ADDRESS_RUN_STATUS);
    write_okay(bank_address(1, 0, 3, 2), $urandom);

    // a start after a stop begins from entry 0 with cleared loop counters
    pulse_start(start_cycle);
    wait_cycles(100);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      stop_channel(ch);
    end
    wait_all_idle();

    // refused while generators are still busy after a halt
    load_bank(0, 2, 0, 32, 1);
    commands.delete();
    commands.push_back(cmd_setamp(2, 16'h7fff));
    commands.push_back(cmd_play(2, 0, 32));
    commands.push_back(cmd_play(2, 0, 32));
    commands.push_back(cmd_halt());
    load_program(0, commands);
    for (int ch = 1; ch < CHANNELS; ch++) begin
      set_enable(ch, 0);
    end
    pulse_start(start_cycle);
    wait_cycles(14);
    write_expect(bank_address(0, 1, 5, 1), $urandom, RESPONSE_ERROR);
    read_check(channel_base(0) + 8);
    wait_idle(0);
    write_okay(bank_address(0, 1, 5, 1), $urandom);

    // command address of a wait and of a branch that waits for feedback
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int target;
      target = ch == 0 ? 8'h5A : ch == 1 ? 8'hA5 : ch == 2 ? 8'h3C : 8'hC3;
      commands.delete();
      commands.push_back(cmd_branch(0, 0, 31, target));
      load_program(ch, commands);
      commands.delete();
      commands.push_back(cmd_wait(260));
      commands.push_back(cmd_branch(1, 1, 4 + ch, 0));
      commands.push_back(cmd_halt());
      load_program(ch, commands, target);
      set_enable(ch, 1);
    end
    pulse_start(start_cycle);
    wait_cycles(30);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_check(channel_base(ch) + 8);
    end
    wait_cycles(300);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_check(channel_base(ch) + 8);
    end
    pulse_feedback(32'h0, feedback_cycle);
    wait_all_idle();
  endtask

  // table latency in every slot phase, swap at a start, refusal while armed

  // eight entries that set and clear every index bit
  function automatic int table_entry(int i);
    return (37 * i) % 256;
  endfunction

  task automatic test_table();
    bit [63:0] commands [$];
    longint start_cycle;
    bit [31:0] data;
    for (int entry = 0; entry < 8; entry++) begin
      load_table(table_entry(entry), {32'($urandom), 32'($urandom)});
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_bank(ch, 0, 0, 8, 0);
      load_bank(ch, 1, 0, 8, 0);
      commands.delete();
      commands.push_back(cmd_setfreq(0, table_entry(ch)));
      commands.push_back(cmd_setamp(0, 16'h7fff));
      commands.push_back(cmd_play(0, 0, 8));
      commands.push_back(cmd_setfreq(1, table_entry(4 + ch)));
      commands.push_back(cmd_setamp(1, 16'h9000));
      commands.push_back(cmd_play(1, 0, 8));
      commands.push_back(cmd_setfreq(0, table_entry(7 - ch)));
      commands.push_back(cmd_play(0, 0, 8));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end

    // refused while a swap is armed
    write_okay(ADDRESS_SWAP, 1);
    read_check(ADDRESS_SWAP);
    read_expect(table_address(table_entry(3), 1), RESPONSE_ERROR, data);
    write_expect(table_address(table_entry(3), 0), $urandom, RESPONSE_ERROR);
    write_okay(ADDRESS_SWAP, 0);
    read_check(ADDRESS_SWAP);
    read_check(table_address(table_entry(3), 0));
    write_okay(ADDRESS_SWAP, 1);

    // the start swaps the banks; then every slot phase
    for (int phase = 0; phase < 8; phase++) begin
      while ((now_cycle() + 1) % 4 != phase % 4) begin
        cycle_start();
      end
      pulse_start(start_cycle);
      if (phase == 0) begin
        wait_cycles(20);
        read_check(ADDRESS_SWAP);
        for (int entry = 0; entry < 8; entry++) begin
          write_okay(table_address(table_entry(entry), $urandom_range(0, 1)), $urandom);
        end
      end
      if (phase == 4) begin
        for (int entry = 0; entry < 8; entry++) begin
          load_table(table_entry(entry), {32'($urandom), 32'($urandom)});
        end
        write_okay(ADDRESS_SWAP, 1);
      end
      wait_all_idle();
      wait_cycles($urandom_range(0, 5));
    end
    read_check(ADDRESS_SWAP);
  endtask

  // lanes, read back, and AHB errors

  task automatic test_lanes();
    bit [63:0] commands [$];
    longint start_cycle;
    bit [31:0] data;
    response_t response;
    int order [$];
    bit [31:0] unmapped [$];

    // lanes in any order, then single-lane patches
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int word = 0; word < 4; word++) begin
        order = {0, 1, 2, 3};
        order.shuffle();
        for (int i = 0; i < 4; i++) begin
          write_okay(bank_address(ch, word % 4, word, order[i]), random_lane(0));
        end
      end
      for (int word = 0; word < 4; word++) begin
        write_okay(bank_address(ch, word % 4, word, $urandom_range(0, 3)), random_lane(0));
        for (int lane = 0; lane < 4; lane++) begin
          read_check(bank_address(ch, word % 4, word, lane));
        end
      end
      for (int entry = 10; entry < 13; entry++) begin
        write_okay(command_address(ch, entry, 1), $urandom);
        write_okay(command_address(ch, entry, 0), $urandom);
        write_okay(command_address(ch, entry, $urandom_range(0, 1)), $urandom);
        read_check(command_address(ch, entry, 0));
        read_check(command_address(ch, entry, 1));
      end
    end
    for (int entry = 0; entry < 4; entry++) begin
      int lane;
      lane = $urandom_range(0, 1);
      write_okay(table_address(entry, lane), $urandom);
      write_okay(table_address(entry, 1 - lane), $urandom);
      write_okay(table_address(entry, lane), $urandom);
      read_check(table_address(entry, 0));
      read_check(table_address(entry, 1));
    end

    // pipelined writes land as single transfers
    for (int ch = 0; ch < CHANNELS; ch++) begin
      bit [31:0] addresses [$];
      bit [31:0] values [$];
      for (int i = 0; i < 6; i++) begin
        int lane;
        lane = $urandom_range(0, 3);
        addresses.push_back(bank_address(ch, 0, 0, lane));
        values.push_back(random_lane(0));
      end
      addresses.push_back(table_address(2, 1));
      values.push_back($urandom);
      addresses.push_back(command_address(ch, 11, 0));
      values.push_back($urandom);
      ahb_pipelined_writes(addresses, values);
      foreach (addresses[i]) begin
        target_t target;
        int target_channel;
        int bank;
        int index;
        int lane;
        awg_model::decode(addresses[i], target, target_channel, bank, index, lane);
        model.note_store(now_cycle(), target == TARGET_BANK ? STORE_BANK : target == TARGET_TABLE ? STORE_TABLE : STORE_COMMAND,
                         ch, target == TARGET_TABLE ? int'(!model.now_active) : bank, index, lane, values[i]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        read_check(bank_address(ch, 0, 0, lane));
      end
      read_check(table_address(2, 1));
      read_check(command_address(ch, 11, 0));
    end

    // play the patched words so that the lane order reaches the DAC, then the top
    // words of every bank, wrapping to word 0, so every bank address bit is seen high
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        load_bank(ch, bank, 254, 3, 0);
      end
      commands.delete();
      for (int g = 0; g < num_gen; g++) begin
        commands.push_back(cmd_setamp(g, 16'h7fff));
      end
      for (int word = 0; word < 4; word++) begin
        commands.push_back(cmd_play(word % 4, word, 1));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        commands.push_back(cmd_play(bank, 254, 3));
      end
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end
    pulse_start(start_cycle);
    wait_all_idle();

    // bad sizes and misaligned addresses change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb(1, bank_address(0, 0, 0, 0), $urandom, 3'(size), data, response);
      ahb(0, bank_address(1, 1, 1, 1), 0, 3'(size), data, response);
      ahb(0, 32'h0000_0000, 0, 3'(size), data, response);
      ahb(1, channel_base(2), 32'h1, 3'(size), data, response);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb(1, bank_address(2, 2, 2, 1) + offset, $urandom, 3'd2, data, response);
      ahb(0, channel_base(3) + offset, 0, 3'd2, data, response);
      ahb(1, table_address(1, 0) + offset, $urandom, 3'd2, data, response);
      ahb(0, 32'h0000_0000 + offset, 0, 3'd2, data, response);
    end
    read_check(bank_address(0, 0, 0, 0));
    read_check(bank_address(2, 2, 2, 1));
    read_check(table_address(1, 0));
    read_check(channel_base(2));

    // unmapped addresses
    unmapped = '{32'h0000_0004, 32'h0000_0008, 32'h0000_000C, 32'h0000_001C, 32'h0000_0020, 32'h0000_FFFC,
                 32'h0001_0800, 32'h0002_0000, 32'h000F_FFFC, 32'h0014_0000, 32'h0010_000C, 32'h0011_0010,
                 32'h0012_0800, 32'h0013_1800, 32'h0010_2000, 32'h0011_3FFC, 32'h0012_8000, 32'h0013_FFFC,
                 32'h8010_0000, 32'h4011_4000, 32'h0101_0000, 32'hFFFF_FFFC, 32'h0030_0000, 32'h1000_0010};
    foreach (unmapped[i]) begin
      ahb(0, unmapped[i], 0, 3'd2, data, response);
      ahb(1, unmapped[i], $urandom, 3'd2, data, response);
    end

    // read-only registers
    ahb(1, 32'h0000_0000, $urandom, 3'd2, data, response);
    ahb(1, ADDRESS_TIME, $urandom, 3'd2, data, response);
    ahb(1, ADDRESS_RUN_STATUS, $urandom, 3'd2, data, response);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      ahb(1, channel_base(ch) + 8, $urandom, 3'd2, data, response);
      read_check(channel_base(ch) + 4);
      read_check(channel_base(ch) + 8);
      write_okay(channel_base(ch), ch % 2);
      read_check(channel_base(ch));
    end
    read_check(ADDRESS_TIME);
    read_check(ADDRESS_RUN_STATUS);
    read_check(32'h0000_0000);

    // IDLE and BUSY get a zero-wait OKAY, an unselected transfer is ignored
    for (int kind = 0; kind < 3; kind++) begin
      @(negedge hclk);
      ahb_active = 1;
      hsel = kind < 2;
      htrans = kind == 0 ? 2'b00 : kind == 1 ? 2'b01 : 2'b10;
      haddr = bank_address(0, 0, 0, 0);
      hwrite = 1;
      @(negedge hclk);
      hsel = 0;
      htrans = 2'b00;
      hwdata = $urandom;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("htrans %0d with hsel %b got hreadyout %b hresp %b", kind, kind < 2, hreadyout, hresp));
      end
      @(posedge hclk);
      #0.5;
      ahb_active = 0;
    end
    read_check(bank_address(0, 0, 0, 0));
  endtask

  // sequencer commands and requests that meet

  task automatic test_sequencer();
    bit [63:0] commands [$];
    longint start_cycle;
    longint feedback_cycle;
    bit [31:0] state;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_bank(ch, 0, 0, 8, 1);
      load_bank(ch, 1, 0, 4, 0);
      commands.delete();
      for (int i = 0; i < 256; i++) begin
        commands.push_back(cmd_halt());
      end
      commands[0] = cmd_setamp(0, 16'h7fff);
      commands[1] = cmd_loop(1, 1, 253);
      commands[2] = cmd_setamp(1, 16'hA000 + ch);
      commands[3] = cmd_play(0, 0, 8);
      commands[4] = cmd_play(0, 0, 8);
      commands[5] = cmd_play(0, 2, 5);
      commands[6] = cmd_play(1, 0, 4);
      commands[7] = cmd_play(1, 1, 3);
      commands[8] = cmd_wait(3 + ch);
      commands[9] = cmd_loop(1, 1, 7);
      commands[10] = cmd_loop(0, 2, 7);
      commands[11] = cmd_branch(0, 1, 2, 13);
      commands[12] = cmd_play(0, 0, 2);
      commands[13] = cmd_branch(1, 0, 7, 15);
      commands[14] = cmd_play(1, 0, 2);
      commands[15] = cmd_play(0, 4, 4);
      commands[16] = cmd_branch(0, 0, 2, 18);
      commands[17] = cmd_play(1, 2, 2);
      commands[18] = 64'h9000_0000_0000_0000 | 64'($urandom);
      commands[253] = cmd_play(0, 5, 3);
      commands[254] = cmd_wait(2);
      commands[255] = cmd_play(1, 3, 1);
      for (int i = 0; i < 256; i++) begin
        if (i < 19 || i > 252) begin
          commands[i] = cmd_noise(commands[i], {$urandom, $urandom});
        end
      end
      commands = commands[0:18];
      load_program(ch, commands);
      commands.delete();
      commands.push_back(cmd_noise(cmd_play(0, 5, 3), {$urandom, $urandom}));
      commands.push_back(cmd_noise(cmd_wait(2), {$urandom, $urandom}));
      commands.push_back(cmd_noise(cmd_play(1, 3, 1), {$urandom, $urandom}));
      load_program(ch, commands, 253);
      set_enable(ch, 1);
    end

    // feedback bit 2 set before the first branch, bit 7 later for the waiting one
    for (int trial = 0; trial < 2; trial++) begin
      state = $urandom;
      state[2] = trial[0];
      pulse_feedback(state, feedback_cycle);
      pulse_start(start_cycle);
      wait_cycles(30);
      pulse_start(start_cycle);
      wait_cycles(90);
      state = $urandom;
      state[7] = trial[0];
      state[2] = ~trial[0];
      pulse_feedback(state, feedback_cycle);
      wait_all_idle();
    end

    // stop and start meet, stop and halt meet
    stop_loose = 1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      commands.delete();
      commands.push_back(cmd_setamp(0, 16'h7fff));
      commands.push_back(cmd_play(0, 0, 8));
      commands.push_back(cmd_wait(ch));
      commands.push_back(cmd_halt());
      load_program(ch, commands);
    end
    for (int offset = -6; offset <= 34; offset += 2) begin
      int ch;
      ch = ((offset + 6) / 2) % CHANNELS;
      fork
        begin
          wait_cycles(8);
          stop_channel(ch);
        end
        begin
          wait_cycles(8 + offset);
          pulse_start(start_cycle);
        end
      join
      wait_all_idle();
      wait_cycles(MODEL_LAG);
    end
    stop_loose = 0;
  endtask

  // lane phases exactly on a sine index boundary and one below it

  // {phase, frequency}; the lane adders are 1 = phase + F, 2 = phase + 2F, 3 = lane 1 + 2F
  function automatic bit [63:0] boundary_entry(int setting);
    bit [31:0] frequency;
    bit [31:0] phase;
    case (setting)
      // word 0 lane 3 on a boundary, lanes 0 to 2 above it, word 1 below it
      0: begin
        frequency = 32'h003F_FFFF;
        phase = {10'd254, 22'd3};
      end
      // the same for word 1, which the generator takes from its active play
      1: begin
        frequency = 32'h003F_FFFF;
        phase = {10'd254, 22'd7};
      end
      // every lane of every word one below a boundary
      2: begin
        frequency = 32'h0040_0000;
        phase = {10'd254, 22'h3F_FFFF};
      end
      // lane 1 on a boundary, with the phase bits set
      3: begin
        frequency = 32'h0040_0001;
        phase = {10'd254, 22'h3F_FFFF};
      end
      // lane 1 one below, with the phase bits clear
      4: begin
        frequency = 32'h003F_FFFF;
        phase = {10'd766, 22'd0};
      end
      // lane 3 on a boundary, with the bits of lane 1 set
      5: begin
        frequency = 32'h0040_0001;
        phase = {10'd766, 22'h3F_FFFD};
      end
      // lane 3 one below, with the bits of lane 1 clear
      6: begin
        frequency = 32'h003F_FFFF;
        phase = {10'd254, 22'd2};
      end
      // a step of -1 sets the upper frequency bits as well
      7: begin
        frequency = 32'hFFFF_FFFF;
        phase = {10'd768, 22'd3};
      end
      // a random step, lane 3 on a boundary
      default: begin
        frequency = {10'($urandom), 22'h3F_FFFF};
        phase = {10'd256, 22'd0} - 3 * frequency;
      end
    endcase
    return {phase, frequency};
  endfunction

  task automatic test_phase_boundary();
    localparam int SETTINGS = 9;
    localparam int ENTRY_BASE = 40;
    bit [63:0] commands [$];
    longint start_cycle;

    for (int setting = 0; setting < SETTINGS; setting++) begin
      load_table(ENTRY_BASE + setting, boundary_entry(setting));
    end
    // the cosine is steepest at indices 256 and 768, so I alone moves the sample by about 150 an index step
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int word = 0; word < 2; word++) begin
          for (int lane = 0; lane < 4; lane++) begin
            write_okay(bank_address(ch, bank, word, lane), {16'h2000, 16'h6000});
          end
        end
      end
      commands.delete();
      for (int g = 0; g < num_gen; g++) begin
        commands.push_back(cmd_setamp(g, 16'h7fff));
      end
      for (int setting = 0; setting < SETTINGS; setting++) begin
        for (int g = 0; g < num_gen; g++) begin
          commands.push_back(cmd_setfreq(g, ENTRY_BASE + setting));
          commands.push_back(cmd_play(g, 0, 2));
        end
      end
      commands.push_back(cmd_halt());
      load_program(ch, commands);
      set_enable(ch, 1);
    end
    write_okay(ADDRESS_SWAP, 1);
    pulse_start(start_cycle);
    wait_all_idle();
  endtask

  // watchdog

  initial begin
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", limit_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #0;
    void'($urandom(seed));
    power_up();
    case (test_name)
      "workload": test_workload();
      "feedback": test_feedback();
      "sample_reset": test_sample_reset();
      "ahb_reset": test_ahb_reset();
      "both_resets": test_both_resets();
      "start_load": test_start_load();
      "stop_halt": test_stop_halt();
      "table": test_table();
      "lanes": test_lanes();
      "sequencer": test_sequencer();
      "phase_boundary": test_phase_boundary();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
