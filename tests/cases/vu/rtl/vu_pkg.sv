package vu_pkg;

  localparam int ADDRESS_WIDTH = 16;

  // opcodes
  localparam logic [3:0] OP_MAC = 4'd0;
  localparam logic [3:0] OP_MACI = 4'd1;
  localparam logic [3:0] OP_MOVI = 4'd2;
  localparam logic [3:0] OP_SLIDE = 4'd3;
  localparam logic [3:0] OP_READ = 4'd4;
  localparam logic [3:0] OP_SUM = 4'd5;
  localparam logic [3:0] OP_LOAD = 4'd6;
  localparam logic [3:0] OP_STORE = 4'd7;

  // lane write sources
  localparam logic [1:0] SOURCE_MAC = 2'd0;
  localparam logic [1:0] SOURCE_SLIDE = 2'd1;
  localparam logic [1:0] SOURCE_LOAD = 2'd2;
  localparam logic [1:0] SOURCE_VALUE = 2'd3;

  function automatic int ceil_log2(input int n);
    int bits;
    bits = 0;
    while ((1 << bits) < n) bits++;
    return bits;
  endfunction

endpackage
