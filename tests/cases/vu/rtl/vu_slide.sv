module vu_slide
  import vu_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [LANES*32-1:0]        elements,
  input  logic [ceil_log2(LANES)-1:0] amount,
  output logic [LANES*32-1:0]        slid
);

  localparam int LEVELS = ceil_log2(LANES);

  logic [LEVELS:0][LANES*32-1:0] level;

  assign level[0] = elements;

  // lane i takes lane (i + amount) mod LANES
  for (genvar s = 0; s < LEVELS; s++) begin : rotate
    for (genvar i = 0; i < LANES; i++) begin : lane
      assign level[s+1][i*32 +: 32] = amount[s] ? level[s][((i + (1 << s)) % LANES)*32 +: 32]
                                                : level[s][i*32 +: 32];
    end
  end

  assign slid = level[LEVELS];

endmodule
