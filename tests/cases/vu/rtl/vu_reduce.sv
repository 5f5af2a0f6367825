module vu_reduce #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [LANES*32-1:0] elements,
  input  logic [LANES-1:0]    mask,
  output logic [31:0]         sum
);

  // heap order: node 1 is the root, lanes are the leaves
  logic [31:0] node [1:2*LANES-1];

  for (genvar i = 0; i < LANES; i++) begin : leaf
    assign node[LANES+i] = mask[i] ? elements[i*32 +: 32] : 32'd0;
  end

  for (genvar n = 1; n < LANES; n++) begin : adder
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) node[n] <= '0;
      else node[n] <= node[2*n] + node[2*n+1];
    end
  end

  assign sum = node[1];

endmodule
