// Two registers in a row, one of them clocked through a chain of LUT buffers.
module hold_derived (
  input  logic clk,
  input  logic din,
  output logic dout
);

  // CLOCK DELAY CHAIN
  logic [8:0] tap;

  assign tap[0] = clk;

  for (genvar i = 0; i < 8; i++) begin : gen_buffer
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1]));
  end

  // REGISTERS
  logic clk_launch, clk_capture;
  logic first, second;

`ifdef LAUNCH_LATE
  assign clk_launch  = tap[8];
  assign clk_capture = clk;
`else
  assign clk_launch  = clk;
  assign clk_capture = tap[8];
`endif

  always_ff @(posedge clk_launch)  first  <= din;
  always_ff @(posedge clk_capture) second <= first;

  assign dout = second;

endmodule
