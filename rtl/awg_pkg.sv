package awg_pkg;

  localparam int NUM_GEN = 4;

  // command opcodes, bits [63:60]; 0x7 to 0xF run as halt
  localparam logic [3:0] OP_HALT    = 4'h0;
  localparam logic [3:0] OP_PLAY    = 4'h1;
  localparam logic [3:0] OP_WAIT    = 4'h2;
  localparam logic [3:0] OP_BRANCH  = 4'h3;
  localparam logic [3:0] OP_LOOP    = 4'h4;
  localparam logic [3:0] OP_SETAMP  = 4'h5;
  localparam logic [3:0] OP_SETFREQ = 4'h6;

  // a set-frequency command holds the sequencer for this many cycles after its first
  localparam logic [31:0] SETFREQ_HOLD = 32'd11;

  // channel window, word addresses (byte offset / 4)
  localparam logic [13:0] ADDR_CTRL   = 14'h0000;
  localparam logic [13:0] ADDR_STOP   = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;

  // command table words 0x400 to 0x5FF, waveform banks 0x1000 to 0x1FFF
  localparam logic [4:0] TABLE_PAGE = 5'b00010;
  localparam logic [1:0] BANK_PAGE  = 2'b01;

  // one play in a generator queue; count is the number of words left minus one
  typedef struct packed {
    logic [1:0]  bank;
    logic [7:0]  address;
    logic [7:0]  count;
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [15:0] amplitude;
  } play_t;

endpackage
