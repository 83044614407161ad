// A counter on a clock gated by an AND gate and a toggle on a flop-divided clock.
module gated_clock (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  output logic [7:0] count,
  output logic       toggle
);

  logic       enable_q;
  logic [1:0] divider;
  logic       gated_clk;

  always_ff @(negedge clk) enable_q <= enable || rst;

  assign gated_clk = clk & enable_q;

  always_ff @(posedge gated_clk) count <= rst ? 8'd0 : count + 8'd1;

  always_ff @(posedge clk) divider <= rst ? 2'd0 : divider + 2'd1;

  always_ff @(posedge divider[1] or posedge rst) begin
    if (rst) toggle <= 1'b0;
    else     toggle <= !toggle;
  end

endmodule
