module vu_link #(
  parameter int REQUEST_STAGES = 2,
  parameter int ACKNOWLEDGE_STAGES = 4
) (
  input  logic clk_core,
  input  logic core_reset_n,
  output logic core_live,
  input  logic clk_mem,
  input  logic mem_reset_n,
  output logic mem_live
);

  logic core_request, core_acknowledge, core_waiting;
  logic mem_request, mem_acknowledge, mem_waiting;
  logic mem_request_at_core, mem_acknowledge_at_core;
  logic core_request_at_mem, core_acknowledge_at_mem;

  // crossings
  vu_sync #(.STAGES(REQUEST_STAGES)) sync_mem_request (
    .clk(clk_core), .reset_n(core_reset_n), .in(mem_request), .out(mem_request_at_core));
  vu_sync #(.STAGES(ACKNOWLEDGE_STAGES)) sync_mem_acknowledge (
    .clk(clk_core), .reset_n(core_reset_n), .in(mem_acknowledge), .out(mem_acknowledge_at_core));
  vu_sync #(.STAGES(REQUEST_STAGES)) sync_core_request (
    .clk(clk_mem), .reset_n(mem_reset_n), .in(core_request), .out(core_request_at_mem));
  vu_sync #(.STAGES(ACKNOWLEDGE_STAGES)) sync_core_acknowledge (
    .clk(clk_mem), .reset_n(mem_reset_n), .in(core_acknowledge), .out(core_acknowledge_at_mem));

  // reset requests are set by the local reset, so they rise asynchronously
  // together with the local fifo pointers
  // A side waits for the acknowledge of its own request to fall and then stops looking at it: when the other side
  // is reset in the middle of the handshake, it acknowledges the same request a second time, and that late
  // acknowledge must not take the link down on one side only.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_request <= 1'b1;
      core_acknowledge <= 1'b0;
      core_waiting <= 1'b1;
    end else begin
      if (mem_acknowledge_at_core) core_request <= 1'b0;
      if (!core_request && !mem_acknowledge_at_core) core_waiting <= 1'b0;
      core_acknowledge <= mem_request_at_core;
    end
  end

  always_ff @(posedge clk_mem or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      mem_request <= 1'b1;
      mem_acknowledge <= 1'b0;
      mem_waiting <= 1'b1;
    end else begin
      if (core_acknowledge_at_mem) mem_request <= 1'b0;
      if (!mem_request && !core_acknowledge_at_mem) mem_waiting <= 1'b0;
      mem_acknowledge <= core_request_at_mem;
    end
  end

  assign core_live = !core_request && !(core_waiting && mem_acknowledge_at_core) && !core_acknowledge && !mem_request_at_core;
  assign mem_live = !mem_request && !(mem_waiting && core_acknowledge_at_mem) && !mem_acknowledge && !core_request_at_mem;

endmodule
