// A counter on a gated clock and a toggle on a divided clock, for the clock source check.
module gate_top (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  output logic [7:0] count,
  output logic       toggle
);

  logic gated_clk, gated_clk_en;
  logic divided_clk, divided_clk_en;

  c2c_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable || rst),
    .gated_clk (gated_clk),
    .clk_enable(gated_clk_en)
  );

  always_ff @(posedge gated_clk) begin
    if (gated_clk_en) count <= rst ? 8'd0 : count + 8'd1;
  end

  c2c_clock_divider #(.RATIO(4)) u_divider (
    .clk        (clk),
    .rst        (rst),
    .divided_clk(divided_clk),
    .clk_enable (divided_clk_en)
  );

  always_ff @(posedge divided_clk or posedge rst) begin
    if (rst)                 toggle <= 1'b0;
    else if (divided_clk_en) toggle <= !toggle;
  end

endmodule
