// Clock divider by a power of two, a divided clock on the chip and a clock enable on the prototype.
module c2c_clock_divider #(
  parameter int RATIO = 8
) (
  input  logic clk,
  input  logic rst,
  output logic divided_clk,
  output logic clk_enable                // qualifies every register on divided_clk
);

  localparam int COUNT_W = $clog2(RATIO);

  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) count <= '0;
    else     count <= count + 1'b1;
  end

  // The divided clock rises on the source edge that takes the count to RATIO / 2, and the
  // prototype enables its registers on that same edge.
`ifdef C2C_TAPEOUT
  assign divided_clk = count[COUNT_W-1];
  assign clk_enable  = 1'b1;
`else
  assign divided_clk = clk;
  assign clk_enable  = count == COUNT_W'(RATIO / 2 - 1);
`endif

endmodule
