module seq_core #(
  parameter int NUM_GEN = awg_pkg::NUM_GEN
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic               ctrl_enable,
  input  logic               stop_now,
  input  logic [31:0]        fb_state,
  input  logic               fb_valid,
  input  logic [NUM_GEN-1:0] play_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        table_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               table_enable,
  output logic [7:0]         table_address,
  output logic               running,
  output logic               start_taken,
  output logic [7:0]         address,
  output logic               play_issue,
  output logic [1:0]         play_gen,
  output logic [1:0]         play_bank,
  output logic [7:0]         play_first,
  output logic [7:0]         play_last,
  output logic               amp_issue,
  output logic [1:0]         amp_gen,
  output logic [15:0]        amp_value,
  output logic               freq_issue,
  output logic [1:0]         freq_gen,
  output logic [7:0]         freq_entry
);

  import awg_pkg::*;

  logic        start_q;
  logic        fetched;
  logic [3:0]  start_pipe;
  logic [7:0]  address_q;
  logic        continuing;
  logic [31:0] wait_count;
  logic        wait_last;
  logic [1:0]  loop_active;
  logic [15:0] loop_count [2];
  logic [1:0]  loop_zero;

  logic [3:0]  opcode;
  logic        live;
  logic        is_halt;
  logic        is_play;
  logic        is_wait;
  logic        is_branch;
  logic        is_loop;
  logic        is_setamp;
  logic        is_setfreq;
  logic [3:0]  ready_by_gen;
  logic        play_allowed;
  logic        branch_bit;
  logic        branch_wait;
  logic        branch_match;
  logic        loop_select;
  logic        loop_done;
  logic        loop_repeats_zero;
  logic        timed;
  logic [31:0] initial_count;
  logic [31:0] remaining;
  logic        remaining_zero;
  logic        hold;
  logic        taken;
  logic        fetch;
  logic [7:0]  next_address;

  function automatic logic [1:0] generator_of(input logic [1:0] field);
    return 2'(32'(field) % NUM_GEN);
  endfunction

  // start pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  // decode of the command at the table output; a stop write only gates the effects,
  // so the load port decode stays off the next-address path
  assign opcode     = table_data[63:60];
  assign live       = fetched && !stop_now;
  assign is_play    = fetched && (opcode == OP_PLAY);
  assign is_wait    = fetched && (opcode == OP_WAIT);
  assign is_branch  = fetched && (opcode == OP_BRANCH);
  assign is_loop    = fetched && (opcode == OP_LOOP);
  assign is_setamp  = fetched && (opcode == OP_SETAMP);
  assign is_setfreq = fetched && (opcode == OP_SETFREQ);
  assign is_halt    = fetched && ((opcode == OP_HALT) || (opcode > OP_SETFREQ));

  assign play_gen     = generator_of(table_data[57:56]);
  assign ready_by_gen = 4'(play_ready);
  assign play_allowed = ready_by_gen[play_gen];

  assign branch_wait  = table_data[59];
  assign branch_bit   = fb_state[table_data[52:48]];
  assign branch_match = (branch_bit == table_data[58]);

  assign loop_select = table_data[56];
  assign loop_repeats_zero = (table_data[23:8] == 16'd0);
  assign loop_done   = loop_active[loop_select] ? loop_zero[loop_select] : loop_repeats_zero;

  // wait and set-frequency count down the same register
  assign timed          = is_wait || is_setfreq;
  assign initial_count  = is_setfreq ? SETFREQ_HOLD : table_data[31:0];
  assign remaining      = continuing ? wait_count : initial_count;
  assign remaining_zero = continuing ? wait_last : (initial_count == 32'd0);

  // next address, one cycle from the feedback register to the table pins
  assign hold = (is_play && !play_allowed)
             || (is_branch && branch_wait && !fb_valid)
             || (timed && !remaining_zero);

  assign taken = (is_branch && branch_match && (!branch_wait || fb_valid))
              || (is_loop && !loop_done);

  always_comb begin
    if (start_pipe[3]) begin
      next_address = 8'd0;
    end else if (hold) begin
      next_address = address_q;
    end else if (taken) begin
      next_address = table_data[7:0];
    end else begin
      next_address = address_q + 8'd1;
    end
  end

  assign fetch         = start_pipe[3] || (live && !is_halt);
  assign table_enable  = fetch;
  assign table_address = next_address;

  // run state
  assign start_taken = start_q && ctrl_enable && !running && !stop_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      running    <= 1'b0;
      fetched    <= 1'b0;
      start_pipe <= '0;
      address_q  <= '0;
    end else begin
      if (stop_now || is_halt) begin
        running <= 1'b0;
      end else if (start_taken) begin
        running <= 1'b1;
      end
      fetched <= fetch && !stop_now;
      if (stop_now) begin
        start_pipe <= '0;
      end else begin
        start_pipe <= {start_pipe[2:0], start_taken};
      end
      if (fetch) begin
        address_q <= next_address;
      end
    end
  end

  assign address = address_q;

  // wait and set-frequency counter
  always_ff @(posedge clk) begin
    if (reset) begin
      continuing <= 1'b0;
      wait_count <= '0;
      wait_last  <= 1'b0;
    end else if (timed && !stop_now) begin
      continuing <= !remaining_zero;
      wait_count <= remaining - 32'd1;
      wait_last  <= (remaining == 32'd1);
    end else begin
      continuing <= 1'b0;
    end
  end

  // loop counters; the zero flags keep the count compare off the next-address path
  always_ff @(posedge clk) begin
    if (reset || start_taken) begin
      loop_active   <= '0;
      loop_count[0] <= '0;
      loop_count[1] <= '0;
      loop_zero     <= '1;
    end else if (is_loop && !stop_now) begin
      if (!loop_active[loop_select]) begin
        if (!loop_repeats_zero) begin
          loop_active[loop_select] <= 1'b1;
          loop_count[loop_select]  <= table_data[23:8] - 16'd1;
          loop_zero[loop_select]   <= (table_data[23:8] == 16'd1);
        end
      end else if (loop_done) begin
        loop_active[loop_select] <= 1'b0;
      end else begin
        loop_count[loop_select] <= loop_count[loop_select] - 16'd1;
        loop_zero[loop_select]  <= (loop_count[loop_select] == 16'd1);
      end
    end
  end

  // issue to the generators and the table client
  assign play_issue = is_play && play_allowed && !stop_now;
  assign play_bank  = table_data[57:56];
  assign play_first = table_data[55:48];
  assign play_last  = table_data[47:40];

  assign amp_issue = is_setamp && !stop_now;
  assign amp_gen   = generator_of(table_data[57:56]);
  assign amp_value = table_data[15:0];

  assign freq_issue = is_setfreq && !continuing && !stop_now;
  assign freq_gen   = generator_of(table_data[57:56]);
  assign freq_entry = table_data[7:0];

endmodule
