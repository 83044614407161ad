// Clock gate, a latch-based gating cell on the chip and a clock enable on the prototype.
module c2c_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic clk_enable                // qualifies every register on gated_clk
);

`ifdef C2C_TAPEOUT
  // The library's integrated gating cell takes the place of this latch and AND gate.
  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = enable;
  end

  assign gated_clk  = clk & enable_latched;
  assign clk_enable = 1'b1;
`else
  assign gated_clk  = clk;
  assign clk_enable = enable;
`endif

endmodule
