`timescale 1ns / 1ps

module vu_small_tb;

  localparam int LANES = 2;
  localparam int MEM_WIDTH = 64;

  logic clk_core, rst_core_n, clk_mem, rst_mem_n;
  logic cmd_valid, cmd_ready, rsp_valid, rsp_ready, rsp_error;
  logic [35+LANES:0] cmd_word;
  logic [31:0] rsp_data;
  logic mem_req_valid, mem_req_ready, mem_req_write, mem_load_valid, mem_load_ready;
  logic [15:0] mem_req_addr;
  logic [LANES-1:0] mem_req_mask;
  logic [MEM_WIDTH-1:0] mem_req_data, mem_load_data;

  vu_small dut (.*);

  vu_driver #(.LANES(LANES)) driver (.*);

endmodule
