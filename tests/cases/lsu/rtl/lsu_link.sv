module lsu_link #(
  parameter int REQUEST_STAGES = 2,
  parameter int ACKNOWLEDGE_STAGES = 4
) (
  input  logic clk_vu,
  input  logic vu_reset_n,
  output logic vu_live,
  input  logic clk_mem,
  input  logic mem_reset_n,
  output logic mem_live
);

  logic vu_request, vu_acknowledge, vu_waiting;
  logic mem_request, mem_acknowledge, mem_waiting;
  logic mem_request_at_vu, mem_acknowledge_at_vu;
  logic vu_request_at_mem, vu_acknowledge_at_mem;

  // crossings
  lsu_sync #(.STAGES(REQUEST_STAGES)) sync_mem_request (
    .clk(clk_vu), .reset_n(vu_reset_n), .in(mem_request), .out(mem_request_at_vu));
  lsu_sync #(.STAGES(ACKNOWLEDGE_STAGES)) sync_mem_acknowledge (
    .clk(clk_vu), .reset_n(vu_reset_n), .in(mem_acknowledge), .out(mem_acknowledge_at_vu));
  lsu_sync #(.STAGES(REQUEST_STAGES)) sync_vu_request (
    .clk(clk_mem), .reset_n(mem_reset_n), .in(vu_request), .out(vu_request_at_mem));
  lsu_sync #(.STAGES(ACKNOWLEDGE_STAGES)) sync_vu_acknowledge (
    .clk(clk_mem), .reset_n(mem_reset_n), .in(vu_acknowledge), .out(vu_acknowledge_at_mem));

  // reset requests are set by the local reset, so they rise asynchronously
  // together with the local fifo pointers
  // A side waits for the acknowledge of its own request to fall and then stops looking at it: when the other side
  // is reset in the middle of the handshake, it acknowledges the same request a second time, and that late
  // acknowledge must not take the link down on one side only.
  always_ff @(posedge clk_vu or negedge vu_reset_n) begin
    if (!vu_reset_n) begin
      vu_request <= 1'b1;
      vu_acknowledge <= 1'b0;
      vu_waiting <= 1'b1;
    end else begin
      if (mem_acknowledge_at_vu) vu_request <= 1'b0;
      if (!vu_request && !mem_acknowledge_at_vu) vu_waiting <= 1'b0;
      vu_acknowledge <= mem_request_at_vu;
    end
  end

  always_ff @(posedge clk_mem or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      mem_request <= 1'b1;
      mem_acknowledge <= 1'b0;
      mem_waiting <= 1'b1;
    end else begin
      if (vu_acknowledge_at_mem) mem_request <= 1'b0;
      if (!mem_request && !vu_acknowledge_at_mem) mem_waiting <= 1'b0;
      mem_acknowledge <= vu_request_at_mem;
    end
  end

  assign vu_live = !vu_request && !(vu_waiting && mem_acknowledge_at_vu) && !vu_acknowledge && !mem_request_at_vu;
  assign mem_live = !mem_request && !(mem_waiting && vu_acknowledge_at_mem) && !mem_acknowledge && !vu_request_at_mem;

endmodule
