module vu_mem_side
  import vu_pkg::*;
#(
  parameter int LANES = 8,
  parameter int MEM_WIDTH = 256,
  parameter int PENDING_WIDTH = 5,
  localparam int REQUEST_WIDTH = 1 + ADDRESS_WIDTH + LANES
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     running,
  input  logic                     link_live,

  input  logic                     request_valid,
  output logic                     request_ready,
  input  logic [REQUEST_WIDTH-1:0] request_data,
  input  logic                     store_valid,
  output logic                     store_ready,
  input  logic [MEM_WIDTH-1:0]     store_data,
  output logic                     load_valid,
  input  logic                     load_ready,

  output logic                     mem_req_valid,
  input  logic                     mem_req_ready,
  output logic                     mem_req_write,
  output logic [ADDRESS_WIDTH-1:0] mem_req_addr,
  output logic [LANES-1:0]         mem_req_mask,
  output logic [MEM_WIDTH-1:0]     mem_req_data,
  input  logic                     mem_load_valid,
  output logic                     mem_load_ready
);

  logic [PENDING_WIDTH-1:0] pending, pending_next, stale;
  logic request_fire, read_fire, load_fire, discard;

  assign {mem_req_write, mem_req_addr, mem_req_mask} = request_data;
  assign mem_req_data = store_data;

  // a read is held back once the pending count would overflow
  assign mem_req_valid = request_valid && (mem_req_write ? store_valid : !(&pending));
  assign request_fire = mem_req_valid && mem_req_ready;
  assign read_fire = request_fire && !mem_req_write;
  assign request_ready = request_fire;
  assign store_ready = request_fire && mem_req_write;

  // load beats owed to a core that has since been reset are taken and dropped,
  // and so is any beat that arrives while the link is down
  assign discard = !link_live || stale != '0;
  assign mem_load_ready = running && (discard || load_ready);
  assign load_valid = mem_load_valid && !discard;
  assign load_fire = mem_load_valid && mem_load_ready;

  always_comb begin
    pending_next = pending;
    if (read_fire) pending_next = pending_next + 1'b1;
    if (load_fire && pending != '0) pending_next = pending_next - 1'b1;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
      stale <= '0;
    end else begin
      pending <= pending_next;
      if (!link_live) stale <= pending_next;
      else if (load_fire && discard) stale <= stale - 1'b1;
    end
  end

endmodule
