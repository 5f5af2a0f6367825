`ifndef VU_DROP_LANE
`define VU_DROP_LANE -1
`endif

module vu
  import vu_pkg::*;
#(
  parameter int LANES = 8,
  parameter int MEM_WIDTH = 32 * LANES,
  parameter int FIFO_DEPTH_LOG2 = 2,
  // the lane whose multiply-add is signed and saturates (the netlist drop), or -1 for none
  parameter int DROP_LANE = `VU_DROP_LANE,
  localparam int COMMAND_WIDTH = 36 + LANES
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_mem,
  input  logic                     rst_mem_n,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [COMMAND_WIDTH-1:0] cmd_word,
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [31:0]              rsp_data,
  output logic                     rsp_error,

  output logic                     mem_req_valid,
  input  logic                     mem_req_ready,
  output logic                     mem_req_write,
  output logic [ADDRESS_WIDTH-1:0] mem_req_addr,
  output logic [LANES-1:0]         mem_req_mask,
  output logic [MEM_WIDTH-1:0]     mem_req_data,
  input  logic                     mem_load_valid,
  output logic                     mem_load_ready,
  input  logic [MEM_WIDTH-1:0]     mem_load_data
);

  localparam int REQUEST_WIDTH = 1 + ADDRESS_WIDTH + LANES;
  localparam int LANE_BITS = ceil_log2(LANES);

  logic core_reset_n, core_clear_n, core_running, core_live;
  logic mem_reset_n, mem_running, mem_live;

  logic sram_enable, sram_read, capture_a, capture_b, capture_c, b_from_value, write_load;
  logic [LANES-1:0] sram_write, mask;
  logic [7:0] sram_address;
  logic [15:0] value;
  logic [1:0] write_source;
  logic [LANE_BITS-1:0] slide_amount;
  logic [LANES*32-1:0] elements, slid;
  logic [31:0] sum;

  logic core_request_valid, core_request_ready, mem_request_valid, mem_request_ready;
  logic [REQUEST_WIDTH-1:0] core_request_data, mem_request_data;
  logic core_store_valid, core_store_ready, mem_store_valid, mem_store_ready;
  logic [MEM_WIDTH-1:0] mem_store_data;
  logic core_load_valid, core_load_more, core_load_ready, mem_load_push_valid, mem_load_push_ready;
  logic [MEM_WIDTH-1:0] core_load_data;

  // resets
  vu_reset_sync reset_core (
    .clk(clk_core), .reset_in_n(rst_core_n), .reset_n(core_reset_n), .clear_n(core_clear_n), .running(core_running));
  vu_reset_sync reset_mem (
    .clk(clk_mem), .reset_in_n(rst_mem_n), .reset_n(mem_reset_n), .clear_n(), .running(mem_running));

  vu_link link (
    .clk_core(clk_core), .core_reset_n(core_reset_n), .core_live(core_live),
    .clk_mem(clk_mem), .mem_reset_n(mem_reset_n), .mem_live(mem_live));

  // issue
  vu_issue #(.LANES(LANES)) issue (
    .clk(clk_core), .clear_n(core_clear_n), .running(core_running), .link_live(core_live),
    .cmd_valid, .cmd_ready, .cmd_word, .rsp_valid, .rsp_ready, .rsp_data, .rsp_error,
    .sram_enable, .sram_read, .sram_write, .sram_address,
    .capture_a, .capture_b, .capture_c, .b_from_value, .value, .write_load, .write_source,
    .mask, .slide_amount, .elements, .sum,
    .request_valid(core_request_valid), .request_ready(core_request_ready),
    .request_data(core_request_data),
    .store_valid(core_store_valid), .store_ready(core_store_ready),
    .load_valid(core_load_valid), .load_more(core_load_more), .load_ready(core_load_ready));

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : lane
    vu_lane #(.SATURATE(i == DROP_LANE)) unit (
      .clk(clk_core), .reset_n(core_reset_n),
      .sram_enable, .sram_read, .sram_write(sram_write[i]), .sram_address,
      .capture_a, .capture_b, .capture_c, .b_from_value, .value, .write_load, .write_source,
      .load_word(core_load_data[i*32 +: 32]),
      .slide_word(slid[i*32 +: 32]),
      .element(elements[i*32 +: 32]));
  end

  vu_slide #(.LANES(LANES)) slide (.elements, .amount(slide_amount), .slid);

  vu_reduce #(.LANES(LANES)) reduce (
    .clk(clk_core), .reset_n(core_reset_n), .elements, .mask, .sum);

  // crossings
  vu_fifo #(.WIDTH(REQUEST_WIDTH), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) request_fifo (
    .write_clk(clk_core), .write_reset_n(core_reset_n), .write_live(core_live),
    .write_valid(core_request_valid), .write_ready(core_request_ready),
    .write_data(core_request_data),
    .read_clk(clk_mem), .read_reset_n(mem_reset_n), .read_live(mem_live),
    .read_valid(mem_request_valid), .read_more(), .read_ready(mem_request_ready),
    .read_data(mem_request_data));

  vu_fifo #(.WIDTH(MEM_WIDTH), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) store_fifo (
    .write_clk(clk_core), .write_reset_n(core_reset_n), .write_live(core_live),
    .write_valid(core_store_valid), .write_ready(core_store_ready),
    .write_data(elements),
    .read_clk(clk_mem), .read_reset_n(mem_reset_n), .read_live(mem_live),
    .read_valid(mem_store_valid), .read_more(), .read_ready(mem_store_ready),
    .read_data(mem_store_data));

  vu_fifo #(.WIDTH(MEM_WIDTH), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) load_fifo (
    .write_clk(clk_mem), .write_reset_n(mem_reset_n), .write_live(mem_live),
    .write_valid(mem_load_push_valid), .write_ready(mem_load_push_ready),
    .write_data(mem_load_data),
    .read_clk(clk_core), .read_reset_n(core_reset_n), .read_live(core_live),
    .read_valid(core_load_valid), .read_more(core_load_more), .read_ready(core_load_ready),
    .read_data(core_load_data));

  // memory side
  vu_mem_side #(.LANES(LANES), .MEM_WIDTH(MEM_WIDTH), .PENDING_WIDTH(FIFO_DEPTH_LOG2 + 2)) mem_side (
    .clk(clk_mem), .reset_n(mem_reset_n), .running(mem_running), .link_live(mem_live),
    .request_valid(mem_request_valid), .request_ready(mem_request_ready),
    .request_data(mem_request_data),
    .store_valid(mem_store_valid), .store_ready(mem_store_ready), .store_data(mem_store_data),
    .load_valid(mem_load_push_valid), .load_ready(mem_load_push_ready),
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_addr, .mem_req_mask, .mem_req_data,
    .mem_load_valid, .mem_load_ready);

endmodule
