module planted_fifo #(
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [31:0] data,
  input  logic [1:0]  read_pointer,
  output logic [31:0] read_data
);

  logic [31:0] storage [4];
  logic [1:0] pointer;
  logic write;

  if (ASYNC_RESET) begin : cleared
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pointer <= '0;
        write <= 1'b0;
      end else begin
        pointer <= pointer + 2'(push);
        write <= push;
      end
    end
  end else begin : synchronous
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pointer <= '0;
        write <= 1'b0;
      end else begin
        pointer <= pointer + 2'(push);
        write <= push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) storage[pointer] <= data;
  end

  assign read_data = storage[read_pointer];

endmodule

module planted #(
  parameter bit ASYNC_RESET = 1'b0,
  parameter bit FROM_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  input  logic [1:0]  read_pointer,
  output logic [31:0] sram_data,
  output logic [31:0] fifo_data
);

  logic men, wen;
  logic [7:0] addr;
  logic [31:0] din;

  if (ASYNC_RESET) begin : cleared
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) {men, wen, addr, din} <= '0;
      else {men, wen, addr, din} <= {enable, write, address, data};
    end
  end else begin : synchronous
    always_ff @(posedge clk) begin
      if (!reset_n) {men, wen, addr, din} <= '0;
      else {men, wen, addr, din} <= {enable, write, address, data};
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist register_file (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(FROM_PORT ? write : wen),
    .A_REN(men && !wen),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(sram_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  planted_fifo #(.ASYNC_RESET(ASYNC_RESET)) fifo (
    .clk, .reset_n, .push(enable), .data, .read_pointer, .read_data(fifo_data));

endmodule
