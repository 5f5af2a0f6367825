module vu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n,
  output logic clear_n,
  output logic running
);

  logic [1:0] stage, clear_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) stage <= '0;
    else stage <= {stage[0], 1'b1};
  end

  assign reset_n = stage[1];

  // the reset synchronized on assertion as well, for logic that must change only at clock edges
  always_ff @(posedge clk) clear_stage <= {clear_stage[0], reset_n};

  assign clear_n = clear_stage[1];

  // goes high one cycle after the local reset ends
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) running <= 1'b0;
    else running <= 1'b1;
  end

endmodule
