// A long shift register on one clock, for the hold check of place and route.
module hold_shift #(
  parameter int STAGES = 1024
) (
  input  logic clk,
  input  logic din,
  output logic dout
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) stage <= {stage[STAGES-2:0], din};

  assign dout = stage[STAGES-1];

endmodule
