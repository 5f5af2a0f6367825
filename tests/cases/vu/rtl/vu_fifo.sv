module vu_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 3,
  parameter int SYNC_STAGES = 4
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_live,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_live,
  output logic             read_valid,
  output logic             read_more,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // a full fifo's gray pointers differ in exactly the two top bits
  localparam logic [DEPTH_LOG2:0] FULL_FLIP = (DEPTH_LOG2 + 1)'(3) << (DEPTH_LOG2 - 1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH_LOG2:0] write_binary, write_gray, write_gray_at_read;
  logic [DEPTH_LOG2:0] read_binary, read_gray, read_gray_at_write;
  logic [DEPTH_LOG2:0] write_binary_next, read_binary_next;
  logic write_push, read_pop;
  logic write_pending;
  logic [DEPTH_LOG2-1:0] write_address;
  logic [WIDTH-1:0] write_word;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // write side
  assign write_ready = write_live && (to_gray(write_binary) != (read_gray_at_write ^ FULL_FLIP));
  assign write_push = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  // The storage is written one cycle after the push, from flops that change only at clock edges, so that an
  // asynchronous reset cannot corrupt the write address or enable of an entry that the reader may still take.
  // The gray pointer follows the binary count a cycle later, so that it never shows an entry before it is written,
  // and shares no flop with it.
  // Pointers return to zero while the link is down, so both sides agree when it comes back.
  always_ff @(posedge write_clk) begin
    if (!write_reset_n || !write_live) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      if (write_push) write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary);
    end
    write_pending <= write_reset_n && write_push;
    write_address <= write_binary[DEPTH_LOG2-1:0];
    write_word <= write_data;
  end

  always_ff @(posedge write_clk) begin
    if (write_pending) storage[write_address] <= write_word;
  end

  vu_sync #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(SYNC_STAGES)) sync_read_pointer (
    .clk(write_clk), .reset_n(write_reset_n), .in(read_gray), .out(read_gray_at_write));

  // read side
  // the read pointer is kept in gray code alone, so no binary flop can be merged with a bit that crosses
  assign read_binary = from_gray(read_gray);
  assign read_valid = read_live && (read_gray != write_gray_at_read);
  assign read_binary_next = read_binary + 1'b1;
  assign read_more = read_valid && to_gray(read_binary_next) != write_gray_at_read;
  assign read_pop = read_valid && read_ready;
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) read_gray <= '0;
    else if (!read_live) read_gray <= '0;
    else if (read_pop) read_gray <= to_gray(read_binary_next);
  end

  vu_sync #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(SYNC_STAGES)) sync_write_pointer (
    .clk(read_clk), .reset_n(read_reset_n), .in(write_gray), .out(write_gray_at_read));

endmodule
