`timescale 1ns / 1ps

package awg_model_pkg;

  localparam int CHANNELS = 4;
  localparam int BANKS = 4;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // busy slack allowed around a stop
  localparam int STOP_SLACK = 12;

  // stream cycles after the stop cycle that may still carry samples
  localparam int STOP_DRAIN = 7;

  // status slack allowed around an AHB window
  localparam int STATUS_SLACK = 12;

  typedef enum int {
    RESPONSE_OKAY = 0,
    RESPONSE_ERROR = 1,
    RESPONSE_EITHER = 2,
    RESPONSE_ABORTED = 3
  } response_t;

  typedef enum int {
    TARGET_ID,
    TARGET_SWAP,
    TARGET_TIME,
    TARGET_RUN_STATUS,
    TARGET_TABLE,
    TARGET_CTRL,
    TARGET_STOP,
    TARGET_STATUS,
    TARGET_COMMAND,
    TARGET_BANK,
    TARGET_UNMAPPED
  } target_t;

  typedef enum int {
    STORE_BANK,
    STORE_COMMAND,
    STORE_TABLE,
    STORE_ENABLE,
    STORE_ARM
  } store_t;

  // the words of a play are taken from the bank when it is issued
  class play_t;
    int generator;
    int bank;
    int first_word;
    int words;
    longint issue;
    longint first_stream;
    longint cut;
    bit cut_pending;
    bit [31:0] frequency;
    bit [31:0] phase;
    bit [15:0] amplitude;
    bit [127:0] data [];
  endclass

  typedef struct {
    longint stamp;
    store_t kind;
    int channel;
    int bank;
    int index;
    int lane;
    bit [31:0] data;
  } store_entry_t;

  typedef struct {
    int channel;
    longint low;
    longint high;
    bit loose;
  } stop_entry_t;

  // command encoding

  function automatic bit [63:0] cmd_halt();
    return 64'h0;
  endfunction

  function automatic bit [63:0] cmd_play(int bank, int first_word, int words);
    bit [63:0] command;
    command = '0;
    command[63:60] = 4'h1;
    command[57:56] = 2'(bank);
    command[55:48] = 8'(first_word);
    command[47:40] = 8'(words - 1);
    return command;
  endfunction

  function automatic bit [63:0] cmd_wait(longint count);
    bit [63:0] command;
    command = '0;
    command[63:60] = 4'h2;
    command[31:0] = 32'(count);
    return command;
  endfunction

  function automatic bit [63:0] cmd_branch(bit wait_flag, bit polarity, int bit_index, int target);
    bit [63:0] command;
    command = '0;
    command[63:60] = 4'h3;
    command[59] = wait_flag;
    command[58] = polarity;
    command[52:48] = 5'(bit_index);
    command[7:0] = 8'(target);
    return command;
  endfunction

  function automatic bit [63:0] cmd_loop(int counter, int repeats, int target);
    bit [63:0] command;
    command = '0;
    command[63:60] = 4'h4;
    command[56] = 1'(counter);
    command[23:8] = 16'(repeats);
    command[7:0] = 8'(target);
    return command;
  endfunction

  function automatic bit [63:0] cmd_setamp(int generator, int amplitude);
    bit [63:0] command;
    command = '0;
    command[63:60] = 4'h5;
    command[57:56] = 2'(generator);
    command[15:0] = 16'(amplitude);
    return command;
  endfunction

  function automatic bit [63:0] cmd_setfreq(int generator, int entry);
    bit [63:0] command;
    command = '0;
    command[63:60] = 4'h6;
    command[57:56] = 2'(generator);
    command[7:0] = 8'(entry);
    return command;
  endfunction

  // fill the bits that a command ignores
  function automatic bit [63:0] cmd_noise(bit [63:0] command, bit [63:0] noise);
    bit [63:0] used;
    case (command[63:60])
      4'h1: used = 64'hF3FF_FF00_0000_0000;
      4'h2: used = 64'hF000_0000_FFFF_FFFF;
      4'h3: used = 64'hFC1F_0000_0000_00FF;
      4'h4: used = 64'hF100_0000_00FF_FFFF;
      4'h5: used = 64'hF300_0000_0000_FFFF;
      4'h6: used = 64'hF300_0000_0000_00FF;
      default: used = 64'hF000_0000_0000_0000;
    endcase
    return (command & used) | (noise & ~used);
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int sine_value(int index);
    real x;
    x = 32767.0 * $sin(2.0 * 3.14159265358979323846 * real'(index) / 1024.0);
    if (x >= 0.0) begin
      return $rtoi($floor(x + 0.5));
    end
    return -$rtoi($floor(-x + 0.5));
  endfunction

  int sine_table [1024];
  bit sine_ready = 0;

  function automatic longint generator_sample(bit [31:0] lane_value, int n, bit [31:0] frequency,
                                              bit [31:0] phase, bit [15:0] amplitude);
    bit [31:0] theta;
    int index;
    longint sine;
    longint cosine;
    longint in_phase;
    longint quadrature;
    longint rotated;
    longint scaled;
    theta = phase + 32'(n) * frequency;
    index = int'(theta[31:22]);
    if (!sine_ready) begin
      for (int i = 0; i < 1024; i++) begin
        sine_table[i] = sine_value(i);
      end
      sine_ready = 1;
    end
    sine = longint'(sine_table[index]);
    cosine = longint'(sine_table[(index + 256) % 1024]);
    in_phase = longint'($signed(lane_value[15:0]));
    quadrature = longint'($signed(lane_value[31:16]));
    rotated = sat16((in_phase * cosine - quadrature * sine) >>> 15);
    scaled = sat16((rotated * longint'($signed(amplitude))) >>> 15);
    return scaled;
  endfunction

  class awg_model;

    int num_gen;
    int errors;
    bit trace;
    longint model_time;

    // memories as the bench sees them now
    bit [127:0] image_bank [CHANNELS][BANKS][256];
    bit [63:0] image_command [CHANNELS][256];
    bit [63:0] image_table [2][256];
    bit now_active;
    bit now_armed;
    bit now_enable [CHANNELS];

    // memories on the model timeline
    bit [127:0] bank_memory [CHANNELS][BANKS][256];
    bit [63:0] command_memory [CHANNELS][256];
    bit [63:0] table_memory [2][256];
    bit table_active;
    bit swap_armed;
    bit enable [CHANNELS];

    // event logs in clk_seq cycles at the tile pins
    bit start_log [longint];
    bit [31:0] feedback_log [longint];
    store_entry_t store_log [$];
    stop_entry_t stop_log [$];

    // sequencers
    bit running [CHANNELS];
    longint next_issue [CHANNELS];
    bit [7:0] pc [CHANNELS];
    bit waiting [CHANNELS];
    longint wait_from [CHANNELS];
    bit loop_active [CHANNELS][2];
    int loop_count [CHANNELS][2];
    bit [31:0] feedback_register;
    longint last_issue [CHANNELS];

    // generators
    bit [15:0] amplitude [CHANNELS][BANKS];
    bit [31:0] frequency [CHANNELS][BANKS];
    bit [31:0] phase [CHANNELS][BANKS];
    longint last_start [CHANNELS][BANKS];
    longint last_end [CHANNELS][BANKS];
    play_t plays [CHANNELS][$];

    // status history; an entry of -1 is any entry (starting)
    longint entry_from [CHANNELS][$];
    int entry_value [CHANNELS][$];
    longint run_from [CHANNELS][$];
    longint run_to [CHANNELS][$];
    longint busy_from [CHANNELS][$];
    longint busy_to [CHANNELS][$];

    // stop inference
    bit cut_open [CHANNELS];
    longint cut_window_end [CHANNELS];
    longint cut_low [CHANNELS];
    longint cut_high [CHANNELS];

    function new(int generators);
      num_gen = generators;
      errors = 0;
      trace = $test$plusargs("trace");
      reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL model: %s", text);
    endfunction

    function void reset();
      model_time = -1;
      now_active = 0;
      now_armed = 0;
      table_active = 0;
      swap_armed = 0;
      feedback_register = '0;
      start_log.delete();
      feedback_log.delete();
      store_log.delete();
      stop_log.delete();
      bank_memory = image_bank;
      command_memory = image_command;
      table_memory = image_table;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        now_enable[ch] = 0;
        enable[ch] = 0;
        running[ch] = 0;
        next_issue[ch] = NEVER;
        pc[ch] = 0;
        waiting[ch] = 0;
        last_issue[ch] = -100;
        cut_open[ch] = 0;
        cut_window_end[ch] = -1;
        for (int counter = 0; counter < 2; counter++) begin
          loop_active[ch][counter] = 0;
          loop_count[ch][counter] = 0;
        end
        for (int g = 0; g < BANKS; g++) begin
          amplitude[ch][g] = 0;
          frequency[ch][g] = 0;
          phase[ch][g] = 0;
          last_start[ch][g] = -100;
          last_end[ch][g] = -100;
        end
        plays[ch].delete();
        entry_from[ch].delete();
        entry_value[ch].delete();
        run_from[ch].delete();
        run_to[ch].delete();
        busy_from[ch].delete();
        busy_to[ch].delete();
      end
    endfunction

    // memory words that a sample reset may or may not have written
    function void force_bank(int ch, int bank, int word, bit [127:0] value);
      image_bank[ch][bank][word] = value;
      bank_memory[ch][bank][word] = value;
    endfunction

    function void force_command(int ch, int entry, bit [63:0] value);
      image_command[ch][entry] = value;
      command_memory[ch][entry] = value;
    endfunction

    function void force_table(int bank, int entry, bit [63:0] value);
      image_table[bank][entry] = value;
      table_memory[bank][entry] = value;
    endfunction

    // inputs at the tile pins

    function void note_start(longint cycle);
      if (cycle < 2) begin
        return;
      end
      if (trace) begin
        $display("model: start strobe in cycle %0d", cycle);
      end
      start_log[cycle] = 1;
      if (now_armed) begin
        now_active = ~now_active;
        now_armed = 0;
      end
    endfunction

    function void note_feedback(longint cycle, bit [31:0] state);
      if (cycle < 2) begin
        return;
      end
      feedback_log[cycle] = state;
    endfunction

    function void note_store(longint stamp, store_t kind, int ch, int bank, int index, int lane, bit [31:0] data);
      store_entry_t entry;
      entry.stamp = stamp;
      entry.kind = kind;
      entry.channel = ch;
      entry.bank = bank;
      entry.index = index;
      entry.lane = lane;
      entry.data = data;
      store_log.push_back(entry);
      case (kind)
        STORE_BANK: image_bank[ch][bank][index][32 * lane +: 32] = data;
        STORE_COMMAND: image_command[ch][index][32 * lane +: 32] = data;
        STORE_TABLE: image_table[bank][index][32 * lane +: 32] = data;
        STORE_ENABLE: now_enable[ch] = data[0];
        STORE_ARM: now_armed = data[0];
        default: ;
      endcase
    endfunction

    function void note_stop(int ch, longint low, longint high, bit loose);
      stop_entry_t entry;
      entry.channel = ch;
      entry.low = low;
      entry.high = high;
      entry.loose = loose;
      stop_log.push_back(entry);
      if (trace) begin
        $display("model: stop of channel %0d in cycles %0d to %0d, loose %b", ch, low, high, loose);
      end
    endfunction

    // model timeline

    function void apply_stores(longint t);
      for (int i = 0; i < store_log.size(); i++) begin
        if (store_log[i].stamp <= t) begin
          store_entry_t entry;
          entry = store_log[i];
          case (entry.kind)
            STORE_BANK: bank_memory[entry.channel][entry.bank][entry.index][32 * entry.lane +: 32] = entry.data;
            STORE_COMMAND: command_memory[entry.channel][entry.index][32 * entry.lane +: 32] = entry.data;
            STORE_TABLE: table_memory[entry.bank][entry.index][32 * entry.lane +: 32] = entry.data;
            STORE_ENABLE: enable[entry.channel] = entry.data[0];
            STORE_ARM: swap_armed = entry.data[0];
            default: ;
          endcase
          store_log.delete(i);
          i--;
        end
      end
    endfunction

    function void open_cut(int ch, longint low, longint high);
      for (int p = 0; p < plays[ch].size(); p++) begin
        if (plays[ch][p].cut == NEVER) begin
          plays[ch][p].cut_pending = 1;
        end
      end
      cut_open[ch] = 1;
      cut_low[ch] = low;
      cut_high[ch] = high;
    endfunction

    // a strict stop ends the sequencer at the end of its window; a loose one only cuts the plays
    function void apply_stops(longint t);
      for (int i = 0; i < stop_log.size(); i++) begin
        stop_entry_t entry;
        int ch;
        entry = stop_log[i];
        ch = entry.channel;
        if (t == entry.low) begin
          open_cut(ch, entry.low + 1, entry.loose ? NEVER : entry.high + STOP_DRAIN + 1);
          cut_window_end[ch] = entry.loose ? entry.high + STOP_SLACK : entry.high;
        end
        if (t == entry.high && !entry.loose) begin
          if (running[ch]) begin
            running[ch] = 0;
            run_to[ch][run_to[ch].size() - 1] = t;
          end
          waiting[ch] = 0;
          next_issue[ch] = NEVER;
          for (int g = 0; g < BANKS; g++) begin
            if (last_end[ch][g] > t) begin
              last_end[ch][g] = t;
            end
            if (last_start[ch][g] > t) begin
              last_start[ch][g] = t;
            end
          end
          for (int b = 0; b < busy_to[ch].size(); b++) begin
            if (busy_to[ch][b] > t + STOP_SLACK) begin
              busy_to[ch][b] = t + STOP_SLACK;
            end
          end
        end
        if (t >= entry.high) begin
          stop_log.delete(i);
          i--;
        end
      end
    endfunction

    function longint store_stamp(int ch, longint low, longint high);
      longint stamp;
      stamp = high;
      for (longint s = low - 3; s <= high; s++) begin
        if (start_log.exists(s) && s + 2 < stamp) begin
          stamp = s + 2;
        end
      end
      return stamp;
    endfunction

    function void advance(longint target);
      while (model_time < target) begin
        model_time++;
        step(model_time);
      end
    endfunction

    function void step(longint t);
      apply_stores(t);
      if (feedback_log.exists(t - 3)) begin
        feedback_register = feedback_log[t - 3];
      end
      if (start_log.exists(t) && swap_armed) begin
        table_active = ~table_active;
        swap_armed = 0;
      end
      apply_stops(t);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (start_log.exists(t - 3) && enable[ch] && !running[ch]) begin
          running[ch] = 1;
          pc[ch] = 0;
          next_issue[ch] = t + 5;
          waiting[ch] = 0;
          loop_active[ch][0] = 0;
          loop_active[ch][1] = 0;
          run_from[ch].push_back(t);
          run_to[ch].push_back(NEVER);
          note_entry(ch, t, -1);
        end
        if (running[ch] && waiting[ch]) begin
          longint f;
          f = t - 4;
          if (f >= wait_from[ch] && feedback_log.exists(f)) begin
            bit [63:0] command;
            command = command_memory[ch][pc[ch]];
            waiting[ch] = 0;
            if (feedback_log[f][command[52:48]] == command[58]) begin
              pc[ch] = command[7:0];
            end
            else begin
              pc[ch] = pc[ch] + 1;
            end
            next_issue[ch] = t;
          end
        end
        if (running[ch] && !waiting[ch] && next_issue[ch] <= t) begin
          execute(ch, t);
        end
      end
    endfunction

    function void execute(int ch, longint t);
      bit [63:0] command;
      int g;
      command = command_memory[ch][pc[ch]];
      g = int'(command[57:56]) % num_gen;
      if (trace) begin
        $display("model: channel %0d cycle %0d entry %0d command %h", ch, t, pc[ch], command);
      end
      note_entry(ch, t, int'(pc[ch]));
      case (command[63:60])
        4'h1: begin
          play_t play;
          if (last_start[ch][g] > t + 10) begin
            next_issue[ch] = t + 1;
            return;
          end
          play = new();
          play.generator = g;
          play.bank = int'(command[57:56]);
          play.first_word = int'(command[55:48]);
          play.words = int'(command[47:40]) + 1;
          play.issue = t;
          play.first_stream = (t + 10 > last_end[ch][g] + 1) ? t + 10 : last_end[ch][g] + 1;
          play.cut = NEVER;
          play.cut_pending = cut_open[ch] && t <= cut_window_end[ch];
          play.frequency = frequency[ch][g];
          play.phase = phase[ch][g];
          play.amplitude = amplitude[ch][g];
          play.data = new[play.words];
          for (int j = 0; j < play.words; j++) begin
            play.data[j] = bank_memory[ch][play.bank][(play.first_word + j) % 256];
          end
          plays[ch].push_back(play);
          last_start[ch][g] = play.first_stream;
          last_end[ch][g] = play.first_stream + play.words - 1;
          // a STATUS read in the issue cycle shows the entry of this play but not yet its busy
          busy_from[ch].push_back(t + 1);
          busy_to[ch].push_back(last_end[ch][g]);
          pc[ch] = pc[ch] + 1;
          next_issue[ch] = t + 1;
        end
        4'h2: begin
          pc[ch] = pc[ch] + 1;
          next_issue[ch] = t + longint'(command[31:0]) + 1;
        end
        4'h3: begin
          if (command[59]) begin
            waiting[ch] = 1;
            wait_from[ch] = t - 3;
            next_issue[ch] = NEVER;
          end
          else begin
            if (feedback_register[command[52:48]] == command[58]) begin
              pc[ch] = command[7:0];
            end
            else begin
              pc[ch] = pc[ch] + 1;
            end
            next_issue[ch] = t + 1;
          end
        end
        4'h4: begin
          int counter;
          counter = int'(command[56]);
          if (!loop_active[ch][counter]) begin
            loop_active[ch][counter] = 1;
            loop_count[ch][counter] = int'(command[23:8]);
          end
          if (loop_count[ch][counter] > 0) begin
            loop_count[ch][counter]--;
            pc[ch] = command[7:0];
          end
          else begin
            loop_active[ch][counter] = 0;
            pc[ch] = pc[ch] + 1;
          end
          next_issue[ch] = t + 1;
        end
        4'h5: begin
          amplitude[ch][g] = command[15:0];
          pc[ch] = pc[ch] + 1;
          next_issue[ch] = t + 1;
        end
        4'h6: begin
          bit [63:0] entry;
          entry = table_memory[table_active][command[7:0]];
          frequency[ch][g] = entry[31:0];
          phase[ch][g] = entry[63:32];
          pc[ch] = pc[ch] + 1;
          next_issue[ch] = t + 12;
        end
        default: begin
          running[ch] = 0;
          run_to[ch][run_to[ch].size() - 1] = t;
          next_issue[ch] = NEVER;
        end
      endcase
      last_issue[ch] = t;
    endfunction

    // samples

    function void stream_samples(int ch, longint u, output bit [63:0] full, output bit [63:0] reduced,
                                 output int active_generators);
      longint sum_full [4];
      longint sum_reduced [4];
      active_generators = 0;
      for (int k = 0; k < 4; k++) begin
        sum_full[k] = 0;
        sum_reduced[k] = 0;
      end
      foreach (plays[ch][p]) begin
        play_t play;
        play = plays[ch][p];
        if (u >= play.first_stream && u < play.first_stream + play.words && u < play.cut) begin
          longint j;
          bit [127:0] word;
          j = u - play.first_stream;
          word = play.data[j];
          active_generators++;
          for (int k = 0; k < 4; k++) begin
            longint y;
            y = generator_sample(word[32 * k +: 32], 4 * int'(j) + k, play.frequency, play.phase, play.amplitude);
            sum_full[k] += y;
            if (!play.cut_pending) begin
              sum_reduced[k] += y;
            end
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        full[16 * k +: 16] = 16'(sat16(sum_full[k]));
        reduced[16 * k +: 16] = 16'(sat16(sum_reduced[k]));
      end
    endfunction

    // compares one stream cycle, narrowing an open stop cut; returns matching samples or -1
    function int check_stream(int ch, longint u, bit [63:0] got, output bit [63:0] expected);
      bit [63:0] full;
      bit [63:0] reduced;
      int active;
      int matching;
      stream_samples(ch, u, full, reduced, active);
      expected = full;
      if (cut_open[ch] && cut_high[ch] == NEVER && model_time > cut_window_end[ch] && !pending_after(ch, u)) begin
        close_cut(ch, NEVER);
      end
      if (cut_open[ch]) begin
        if (u >= cut_high[ch]) begin
          close_cut(ch, cut_high[ch]);
          stream_samples(ch, u, full, reduced, active);
          expected = full;
        end
        else if (u >= cut_low[ch] && full != reduced) begin
          if (got == full) begin
            cut_low[ch] = u + 1;
          end
          else if (got == reduced) begin
            close_cut(ch, u);
            expected = reduced;
          end
        end
        else if (u >= cut_low[ch] && got == full && got == reduced) begin
          expected = full;
        end
      end
      matching = 0;
      for (int k = 0; k < 4; k++) begin
        if (got[16 * k +: 16] == expected[16 * k +: 16]) begin
          matching++;
        end
      end
      if (matching != 4) begin
        return -1;
      end
      return matching;
    endfunction

    function bit pending_after(int ch, longint u);
      foreach (plays[ch][p]) begin
        if (plays[ch][p].cut_pending && plays[ch][p].first_stream + plays[ch][p].words > u) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void close_cut(int ch, longint cut);
      for (int p = 0; p < plays[ch].size(); p++) begin
        if (plays[ch][p].cut_pending) begin
          plays[ch][p].cut = cut;
          plays[ch][p].cut_pending = 0;
        end
      end
      cut_open[ch] = 0;
    endfunction

    function int active_in_stream(int ch, longint u);
      bit [63:0] full;
      bit [63:0] reduced;
      int active;
      stream_samples(ch, u, full, reduced, active);
      return active;
    endfunction

    function void prune(int ch, longint u);
      for (int p = 0; p < plays[ch].size(); p++) begin
        if (!plays[ch][p].cut_pending && plays[ch][p].first_stream + plays[ch][p].words < u - 4) begin
          plays[ch].delete(p);
          p--;
        end
      end
    endfunction

    // status

    function bit running_at(int ch, longint t);
      for (int i = 0; i < run_from[ch].size(); i++) begin
        if (t >= run_from[ch][i] && t <= run_to[ch][i]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit busy_at(int ch, longint t);
      for (int i = 0; i < busy_from[ch].size(); i++) begin
        if (t >= busy_from[ch][i] && t <= busy_to[ch][i]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit [1:0] status_at(int ch, longint t);
      return {busy_at(ch, t), running_at(ch, t)};
    endfunction

    // entry issued or waiting from cycle t on
    function void note_entry(int ch, longint t, int entry);
      int last;
      last = entry_value[ch].size() - 1;
      if (last >= 0 && entry_value[ch][last] == entry) begin
        return;
      end
      if (last >= 0 && entry_from[ch][last] == t) begin
        entry_value[ch][last] = entry;
        return;
      end
      entry_from[ch].push_back(t);
      entry_value[ch].push_back(entry);
    endfunction

    function int entry_at(int ch, longint t);
      for (int i = entry_from[ch].size() - 1; i >= 0; i--) begin
        if (entry_from[ch][i] <= t) begin
          return entry_value[ch][i];
        end
      end
      return -1;
    endfunction

    // true when the status value is seen somewhere in the window; while running, with its entry
    function bit status_possible(int ch, longint low, longint high, bit [1:0] value, int entry = -1);
      for (longint t = low - STATUS_SLACK; t <= high + STATUS_SLACK; t++) begin
        if (status_at(ch, t) == value && (!value[0] || entry < 0 || entry_at(ch, t) < 0 || entry_at(ch, t) == entry)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // RESPONSE_OKAY when idle throughout, RESPONSE_ERROR when never idle, else either
    function response_t access_expected(int ch, longint low, longint high);
      int idle;
      int total;
      idle = 0;
      total = 0;
      for (longint t = low - STATUS_SLACK; t <= high + STATUS_SLACK; t++) begin
        total++;
        if (status_at(ch, t) == 2'b00) begin
          idle++;
        end
      end
      for (longint s = low - 8; s <= high + 2; s++) begin
        if (start_log.exists(s) && enable[ch]) begin
          return RESPONSE_EITHER;
        end
      end
      if (idle == total) begin
        return RESPONSE_OKAY;
      end
      idle = 0;
      for (longint t = low; t <= high; t++) begin
        if (status_at(ch, t) == 2'b00) begin
          idle++;
        end
      end
      if (idle == 0) begin
        return RESPONSE_ERROR;
      end
      return RESPONSE_EITHER;
    endfunction

    // address map

    static function void decode(bit [31:0] address, output target_t target, output int ch, output int bank,
                                output int index, output int lane);
      bit [15:0] offset;
      ch = 0;
      bank = 0;
      index = 0;
      lane = 0;
      target = TARGET_UNMAPPED;
      offset = address[15:0];
      if (address == 32'h0000_0000) begin
        target = TARGET_ID;
      end
      else if (address == 32'h0000_0010) begin
        target = TARGET_SWAP;
      end
      else if (address == 32'h0000_0014) begin
        target = TARGET_TIME;
      end
      else if (address == 32'h0000_0018) begin
        target = TARGET_RUN_STATUS;
      end
      else if (address[31:11] == 21'(32'h0001_0000 >> 11)) begin
        target = TARGET_TABLE;
        index = int'(address[10:3]);
        lane = int'(address[2]);
      end
      else if (address >= 32'h0010_0000 && address < 32'h0014_0000) begin
        ch = int'(address[17:16]);
        if (offset == 16'h0000) begin
          target = TARGET_CTRL;
        end
        else if (offset == 16'h0004) begin
          target = TARGET_STOP;
        end
        else if (offset == 16'h0008) begin
          target = TARGET_STATUS;
        end
        else if (offset[15:11] == 5'b00010) begin
          target = TARGET_COMMAND;
          index = int'(offset[10:3]);
          lane = int'(offset[2]);
        end
        else if (offset[15:14] == 2'b01) begin
          target = TARGET_BANK;
          bank = int'(offset[13:12]);
          index = int'(offset[11:4]);
          lane = int'(offset[3:2]);
        end
      end
    endfunction

    static function bit read_only(target_t target);
      return target == TARGET_ID || target == TARGET_TIME || target == TARGET_RUN_STATUS || target == TARGET_STATUS;
    endfunction

  endclass

endpackage
