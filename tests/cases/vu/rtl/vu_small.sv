module vu_small
  import vu_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_mem,
  input  logic                     rst_mem_n,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [37:0]              cmd_word,
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [31:0]              rsp_data,
  output logic                     rsp_error,

  output logic                     mem_req_valid,
  input  logic                     mem_req_ready,
  output logic                     mem_req_write,
  output logic [ADDRESS_WIDTH-1:0] mem_req_addr,
  output logic [1:0]               mem_req_mask,
  output logic [63:0]              mem_req_data,
  input  logic                     mem_load_valid,
  output logic                     mem_load_ready,
  input  logic [63:0]              mem_load_data
);

  vu #(.LANES(2), .MEM_WIDTH(64), .FIFO_DEPTH_LOG2(1)) core (.*);

endmodule
