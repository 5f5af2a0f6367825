module vu_lane
  import vu_pkg::*;
#(
  // a signed multiply-add that saturates to 32 bits in place of the unsigned one that wraps
  parameter bit SATURATE = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        sram_enable,
  input  logic        sram_read,
  input  logic        sram_write,
  input  logic [7:0]  sram_address,

  input  logic        capture_a,
  input  logic        capture_b,
  input  logic        capture_c,
  input  logic        b_from_value,
  input  logic [15:0] value,
  input  logic        write_load,
  input  logic [1:0]  write_source,
  input  logic [31:0] load_word,
  input  logic [31:0] slide_word,

  output logic [31:0] element
);

  logic [31:0] sram_data_out, write_data, operand_c, addend, source_word;
  logic [15:0] operand_b;
  logic [23:0] product_low, product_high;

  // register file
  RM_IHPSG13_1P_256x32_c2_bm_bist register_file (
    .A_CLK(clk),
    .A_MEN(sram_enable),
    .A_WEN(sram_write),
    .A_REN(sram_read),
    .A_ADDR(sram_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(sram_data_out),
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

  // operands
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      element <= '0;
      operand_b <= '0;
      operand_c <= '0;
    end else begin
      if (capture_a) element <= sram_data_out;
      if (capture_b) operand_b <= b_from_value ? value : sram_data_out[15:0];
      if (capture_c) operand_c <= sram_data_out;
    end
  end

  // multiply, split into two 16 x 8 halves
  if (!SATURATE) begin : wrapping
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        product_low <= '0;
        product_high <= '0;
        addend <= '0;
      end else begin
        product_low <= element[15:0] * operand_b[7:0];
        product_high <= element[15:0] * operand_b[15:8];
        addend <= operand_c;
      end
    end
  end else begin : saturating
    logic signed [24:0] signed_low;
    logic signed [23:0] signed_high;
    logic signed [32:0] sum;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        signed_low <= '0;
        signed_high <= '0;
        addend <= '0;
      end else begin
        signed_low <= $signed(element[15:0]) * $signed({1'b0, operand_b[7:0]});
        signed_high <= $signed(element[15:0]) * $signed(operand_b[15:8]);
        addend <= operand_c;
      end
    end

    // the unsigned products are left unused, so that synthesis does not compare them with the signed ones
    assign product_low = '0;
    assign product_high = '0;
    assign sum = 33'(signed'({signed_high, 8'd0})) + 33'(signed_low) + 33'(signed'(addend));
  end

  // write data
  always_comb begin
    case (write_source)
      SOURCE_MAC: source_word = {8'd0, product_low} + {product_high, 8'd0} + addend;
      SOURCE_SLIDE: source_word = slide_word;
      SOURCE_LOAD: source_word = load_word;
      default: source_word = {16'd0, value};
    endcase
  end

  // With SATURATE, the multiply-add takes element[15:0], operand_b and addend as signed and limits its result to the
  // 32-bit range; the other sources are unchanged. The write data has no reset, so that it changes only at clock
  // edges like the register file's controls.
  if (!SATURATE) begin : wrapping_write
    always_ff @(posedge clk) begin
      if (write_load) write_data <= source_word;
    end
  end else begin : saturating_write
    always_ff @(posedge clk) begin
      if (write_load) begin
        if (write_source != SOURCE_MAC) write_data <= source_word;
        else if (saturating.sum[32] == saturating.sum[31]) write_data <= saturating.sum[31:0];
        else write_data <= {saturating.sum[32], {31{!saturating.sum[32]}}};
      end
    end
  end

endmodule
