module planted_stages #(
  parameter bit BEHIND_ASYNC = 1'b0,
  parameter bit DRIVING_CLEAR = 1'b0,
  parameter bit BEHIND_PORT = 1'b0,
  parameter bit FAR_ASYNC = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_bus_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  output logic        running,
  output logic [31:0] sram_data
);

  // reset synchronizer
  logic [1:0] sync;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sync <= '0;
    else sync <= {sync[0], 1'b1};
  end

  assign reset_n = sync[1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) running <= 1'b0;
    else running <= 1'b1;
  end

  // clear pipeline
  logic clear_early, clear;

  if (FAR_ASYNC) begin : far_cleared
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) clear_early <= 1'b1;
      else clear_early <= 1'b0;
    end
  end else begin : far_plain
    always_ff @(posedge clk) clear_early <= !reset_n;
  end

  if (BEHIND_PORT) begin : bus_reset
    always_ff @(posedge clk) clear <= clear_early || !rst_bus_n;
  end else begin : core_reset
    always_ff @(posedge clk) clear <= clear_early;
  end

  // request registers
  logic request_enable, request_write;
  logic [7:0] request_address;

  if (BEHIND_ASYNC) begin : request_cleared
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) {request_enable, request_write, request_address} <= '0;
      else {request_enable, request_write, request_address} <= {enable, write, address};
    end
  end else begin : request_plain
    always_ff @(posedge clk) {request_enable, request_write, request_address} <= {enable, write, address};
  end

  // the write data lie outside the rule, so this register may keep its asynchronous reset
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) request_data <= '0;
    else request_data <= data;
  end

  // register file pins
  logic sram_clear;
  logic men, wen;
  logic [7:0] addr;
  logic [31:0] din;

  if (DRIVING_CLEAR) begin : direct_clear
    assign sram_clear = !reset_n;
  end else begin : piped_clear
    assign sram_clear = clear;
  end

  always_ff @(posedge clk) begin
    if (sram_clear) {men, wen, addr} <= '0;
    else {men, wen, addr} <= {request_enable, request_write, request_address};
    din <= request_data;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist register_file (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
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

endmodule
