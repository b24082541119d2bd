module mem_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         ld_req,
  input  logic         ld_write,
  input  logic [13:0]  ld_addr,
  input  logic [31:0]  ld_wdata,
  output logic         ld_done,
  output logic         ld_error,
  output logic [31:0]  ld_rdata,
  input  logic         running,
  input  logic         busy,
  input  logic         start_taken,
  input  logic [7:0]   command_address,
  output logic         ctrl_enable,
  output logic         stop_now,
  output logic         sts_running,
  output logic         sts_busy,
  output logic         table_select,
  output logic         table_enable,
  output logic         table_write,
  output logic [63:0]  table_write_data,
  input  logic [63:0]  table_read_data,
  output logic [3:0]   bank_select,
  output logic [3:0]   bank_enable,
  output logic         bank_write,
  output logic [127:0] bank_write_data,
  input  logic [127:0] bank_read_data [4],
  output logic [7:0]   memory_address
);

  import awg_pkg::*;

  logic         req_q;
  logic         write_q;
  logic [13:0]  addr_q;
  logic [31:0]  wdata_q;

  logic         is_ctrl;
  logic         is_stop;
  logic         is_status;
  logic         is_table;
  logic         is_bank;
  logic         memory_free;
  logic         accept;

  logic         read_step;
  logic         write_step;
  logic         target_table;
  logic [1:0]   target_bank;
  logic [1:0]   target_lane;
  logic         target_write;
  logic [7:0]   target_entry;
  logic [31:0]  target_data;

  logic [127:0] old_word;
  logic [31:0]  old_lane;
  logic [127:0] new_word;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= ld_req;
      if (ld_req) begin
        write_q <= ld_write;
        addr_q  <= ld_addr;
        wdata_q <= ld_wdata;
      end
    end
  end

  // address decode
  assign is_ctrl   = (addr_q == ADDR_CTRL);
  assign is_stop   = (addr_q == ADDR_STOP);
  assign is_status = (addr_q == ADDR_STATUS);
  assign is_table  = (addr_q[13:9] == TABLE_PAGE);
  assign is_bank   = (addr_q[13:12] == BANK_PAGE);

  // memory access rule, decided with the run state; a start this cycle wins
  assign memory_free = !running && !busy && !start_taken;
  assign accept      = req_q && (is_table || is_bank) && memory_free;
  assign stop_now    = req_q && write_q && is_stop;

  // control register
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
    end else if (req_q && write_q && is_ctrl) begin
      ctrl_enable <= wdata_q[0];
    end
  end

  // read-modify-write steps
  always_ff @(posedge clk) begin
    if (reset) begin
      read_step    <= 1'b0;
      write_step   <= 1'b0;
      target_table <= 1'b0;
      target_bank  <= '0;
      target_lane  <= '0;
      target_write <= 1'b0;
      target_entry <= '0;
      target_data  <= '0;
    end else begin
      read_step  <= accept;
      write_step <= read_step;
      if (accept) begin
        target_table <= is_table;
        target_write <= write_q;
        target_data  <= wdata_q;
        if (is_table) begin
          target_entry <= addr_q[8:1];
          target_lane  <= {1'b0, addr_q[0]};
          target_bank  <= '0;
        end else begin
          target_entry <= addr_q[9:2];
          target_lane  <= addr_q[1:0];
          target_bank  <= addr_q[11:10];
        end
      end
    end
  end

  // lane merge
  assign old_word = target_table ? {64'd0, table_read_data} : bank_read_data[target_bank];

  always_comb begin
    old_lane = '0;
    new_word = old_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (target_lane == 2'(lane)) begin
        old_lane = old_word[32 * lane +: 32];
        new_word[32 * lane +: 32] = target_data;
      end
    end
  end

  // memory ports, read in the first step and write back in the second
  assign memory_address   = target_entry;
  assign table_select     = target_table && (read_step || write_step);
  assign table_enable     = table_select;
  assign table_write      = target_table && write_step && target_write;
  assign table_write_data = new_word[63:0];
  assign bank_write       = !target_table && write_step && target_write;
  assign bank_write_data  = new_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_select[b] = !target_table && (target_bank == 2'(b)) && (read_step || write_step);
  end

  assign bank_enable = bank_select;

  // response
  always_ff @(posedge clk) begin
    if (reset) begin
      ld_done  <= 1'b0;
      ld_error <= 1'b0;
      ld_rdata <= '0;
    end else begin
      ld_done  <= 1'b0;
      ld_error <= 1'b0;
      ld_rdata <= '0;
      if (write_step) begin
        ld_done <= 1'b1;
        if (!target_write) begin
          ld_rdata <= old_lane;
        end
      end else if (req_q && !accept) begin
        ld_done <= 1'b1;
        if (is_ctrl) begin
          ld_rdata <= {31'd0, ctrl_enable};
        end else if (is_stop) begin
          ld_rdata <= '0;
        end else if (is_status && !write_q) begin
          ld_rdata <= {16'd0, command_address, 6'd0, busy, running};
        end else begin
          ld_error <= 1'b1;
        end
      end
    end
  end

  // status pins
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_running <= 1'b0;
      sts_busy    <= 1'b0;
    end else begin
      sts_running <= running;
      sts_busy    <= busy;
    end
  end

endmodule
